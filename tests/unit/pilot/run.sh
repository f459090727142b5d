#!/bin/sh
# Pilot unit test in the simulator: directed symbols of 45, 89 and 177 pilots, the model's
# vectors, the partition's pilot-to-report latency and its reset drain; run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/pilot}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${1:-1}
mkdir -p "$build"
cd "$root"

# The SRAM models' behavioural core is compiled under FUNCTIONAL
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
unit="rtl/common/clock_gate.sv rtl/common/sram_512x32.sv rtl/common/cordic_vector.sv rtl/branch/pilot_unit.sv"
branch="rtl/branch/farrow_coeffs_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_512x64.sv
  rtl/common/sram_512x32.sv rtl/common/cordic_vector.sv rtl/branch/input_stage.sv rtl/branch/farrow.sv
  rtl/branch/derotator.sv rtl/branch/fft_output.sv rtl/branch/conf_shadow.sv rtl/branch/cp_correlator.sv
  rtl/branch/pilot_unit.sv rtl/branch/report_output.sv rtl/branch/sync_branch.sv"

run() {
  bench=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL -j 3 \
    --top-module $bench --Mdir "$build/$bench" -o $bench \
    $models "$@" tests/unit/pilot/$bench.sv > "$build.$bench.log" 2>&1 || { cat "$build.$bench.log"; exit 1; }
  "$build/$bench/$bench" +verilator+seed+"$seed" | tee "$build.$bench.run.log"
  grep -q "^BENCH PASS" "$build.$bench.run.log"
}

run pilot_tb tests/unit/cordic/cordic_reference_pkg.sv $unit
run pilot_vectors_tb $unit
run branch_latency_tb $branch
run branch_reset_tb $branch
