#!/bin/sh
# CP correlator unit test in the simulator: random stimulus over modes, mode changes and moved
# windows, then the model's vectors; run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/correlator}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${1:-1}
mkdir -p "$build"
cd "$root"

# The SRAM model's behavioural core is compiled under FUNCTIONAL
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
rtl="rtl/common/clock_gate.sv rtl/common/sram_512x64.sv rtl/branch/conf_shadow.sv rtl/branch/cp_correlator.sv"

for bench in correlator_tb correlator_vectors_tb; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL -j 3 \
    --top-module $bench --Mdir "$build/$bench" -o $bench \
    $models $rtl tests/unit/correlator/$bench.sv > "$build.$bench.log" 2>&1 || { cat "$build.$bench.log"; exit 1; }
  "$build/$bench/$bench" +verilator+seed+"$seed" | tee "$build.$bench.run.log"
  grep -q "^BENCH PASS" "$build.$bench.run.log"
done
