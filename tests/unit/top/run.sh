#!/bin/sh
# Unit tests of the top's control logic in the simulator: run.sh [seed] [bench ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/top}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${1:-1}
[ $# -gt 0 ] && shift
benches=${*:-"clock_divider_tb reset_control_tb register_port_tb status_tb accumulators_tb slot_vectors_tb mode_shadow_tb"}
mkdir -p "$build"

common="$root/rtl/common/clock_gate.sv $root/rtl/common/sync_2ff.sv $root/rtl/common/reset_sync.sv"
top="$root/rtl/top"
cell_models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for bench in $benches; do
  arguments=""
  case $bench in
    clock_divider_tb)
      files="$top/clock_divider.sv $top/slot_phase_generator.sv" ;;
    reset_control_tb)
      files="$top/clock_divider.sv $top/slot_phase_generator.sv $top/reset_control.sv" ;;
    register_port_tb)
      files="$top/clock_divider.sv $top/slot_phase_generator.sv $top/reset_control.sv \
             $top/register_port_host.sv $top/register_port_core.sv $top/register_file.sv $top/event_counter.sv" ;;
    status_tb)
      files="$top/register_file.sv $top/event_counter.sv $top/report_registers.sv $top/read_join.sv \
             $top/combiner_loops.sv $top/mean_divider.sv $top/loop_filter.sv" ;;
    accumulators_tb)
      files="$top/clock_divider.sv $top/slot_phase_generator.sv $top/reset_control.sv $top/control_crossing.sv \
             $top/slot_accumulators.sv $top/window_counter.sv $top/broadcast_launch.sv $top/estimate_output.sv" ;;
    slot_vectors_tb)
      files="$top/slot_accumulators.sv $top/window_counter.sv $top/broadcast_launch.sv"
      python3 "$root/tests/unit/top/make_slot_vectors.py" "$build/slot_vectors.txt" --seed "$seed"
      arguments="+vectors=$build/slot_vectors.txt" ;;
    mode_shadow_tb)
      files="$root/rtl/branch/farrow_coeffs_pkg.sv $(ls "$top"/*.sv) \
             $(ls "$root"/rtl/branch/*.sv | grep -v _pkg.sv) $root/rtl/common/cordic_vector.sv \
             $root/rtl/common/sram_512x32.sv $root/rtl/common/sram_512x64.sv \
             $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" ;;
    *)
      echo "unknown bench $bench"; exit 1 ;;
  esac
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 3 \
    --x-assign unique --x-initial unique \
    --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
    $common $cell_models $files "$root/tests/unit/top/$bench.sv" > "$build/$bench.log" 2>&1 \
    || { cat "$build/$bench.log"; exit 1; }
  "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 $arguments | tee "$build/$bench.out"
  if grep -q "%Error\|^FAIL" "$build/$bench.out" || ! grep -q "^PASS $bench" "$build/$bench.out"; then
    echo "$bench failed"
    exit 1
  fi
done
