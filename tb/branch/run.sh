#!/bin/sh
# Build the partition testbench in Verilator and run every entry; tb/branch/run.sh [FILE | +test=NAME ...]
# TB_START=ones or TB_START=random (seed TB_SEED) starts every register and memory as the
# gate-level runs do. TB_RTL names another folder holding rtl/ (a patched copy), TB_BUILD the
# build folder, build/branch_tb by default.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$root/build/branch_tb}
source_root=${TB_RTL:-$root}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$build"

# A vector file is replayed; +test=NAME runs one of the bench's own tests
entries="tests/cases/pilot_45.txt tests/cases/pilot_89.txt tests/cases/pilot_177.txt tests/cases/pilot_saturate.txt
  tests/cases/pilot_double.txt tests/cases/pilot_short.txt +test=missing_last +test=reset_drain"
if [ $# -gt 0 ]; then
  entries="$*"
fi

rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/sync_branch.json'))['files']))")
sources=
for file in $rtl; do
  sources="$sources $source_root/$file"
done

obj=$build/obj
start_args=
xinit=
case "${TB_START:-}" in
  ones) obj=$build/obj-ones; xinit="--x-initial unique --x-assign unique"; start_args="+verilator+rand+reset+1" ;;
  random) obj=$build/obj-random; xinit="--x-initial unique --x-assign unique"; start_args="+verilator+rand+reset+2 +verilator+seed+${TB_SEED:-5}" ;;
esac

# shellcheck disable=SC2086
verilator --binary --timing -j 3 $xinit -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module sync_branch_tb -Mdir "$obj" \
  tb/branch/sync_branch_tb.sv $sources \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
if [ -n "${TB_BUILD_ONLY:-}" ]; then
  exit 0
fi

failed=0
total_start=$(date +%s.%N)
for entry in $entries; do
  case "$entry" in
    +test=*) name=${entry#+test=}; args=$entry ;;
    *) name=$(basename "$entry" .txt); args=+vectors=$entry ;;
  esac
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$obj/Vsync_branch_tb" $start_args $args +period_ns=7.8125 > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$name.log" | sed '/^[[:space:]]*$/d' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-14s %-5s %5.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -m 1 'pilots,' "$build/$name.log" || grep -m 1 'BENCH FAIL' "$build/$name.log")"
done
total_end=$(date +%s.%N)
printf 'all runs %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $failed
