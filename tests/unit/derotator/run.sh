#!/bin/sh
# Derotator and FFT output stage unit test in the simulator: random stimulus, then the model's
# vectors; run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/derotator}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${1:-1}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 3 \
  --top-module derotator_tb --Mdir "$build" -o derotator_tb \
  "$root/rtl/common/clock_gate.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$root/rtl/branch/derotator.sv" "$root/rtl/branch/fft_output.sv" \
  "$root/tests/unit/derotator/derotator_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/derotator_tb" +verilator+seed+"$seed" +stretch_share=8
"$build/derotator_tb" +verilator+seed+"$seed" +stretch_share=6 +vectors="$root/tests/cases/derotator.txt"
