#!/bin/sh
# Combiner and loop filter unit test in the simulator: run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/loops}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${1:-1}

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 3 \
  --top-module combiner_loops_tb --Mdir "$build" -o combiner_loops_tb \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/top/mean_divider.sv" "$root/rtl/top/loop_filter.sv" "$root/rtl/top/combiner_loops.sv" \
  "$root/tests/unit/loops/combiner_loops_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/combiner_loops_tb" +verilator+seed+"$seed" +vectors="$root/tests/cases/combiner_loops.txt"
