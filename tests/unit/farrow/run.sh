#!/bin/sh
# Farrow unit test in the simulator: every tap count on random stimulus, then the model's
# vectors at 4, 8 and 10 taps; run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/farrow}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${1:-1}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 3 \
  --top-module farrow_tb --Mdir "$build" -o farrow_tb \
  "$root/rtl/branch/farrow_coeffs_pkg.sv" "$root/rtl/common/clock_gate.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$root/rtl/branch/input_stage.sv" "$root/rtl/branch/farrow.sv" \
  "$root/tests/unit/farrow/farrow_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/farrow_tb" +verilator+seed+"$seed" +stretch_share=8
for taps in 4 8 10; do
  "$build/farrow_tb" +verilator+seed+"$seed" +stretch_share=6 \
    +vectors="$root/tests/cases/farrow_taps$taps.txt" +taps=$taps
done
