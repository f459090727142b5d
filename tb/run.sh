#!/bin/sh
# Build the top-level testbench in Verilator and run every entry; tb/run.sh [ENTRY...]
# TB_START=ones or TB_START=random starts every register and memory from all ones or at random,
# as the gate-level runs do; the default is Verilator's zeros.
# TB_BUILD sets the build folder, build/tb by default.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$build"

entries="+test=workload
+test=regs
+test=window
+test=traffic
+test=mode
+test=reset
+test=reset_transfer
+test=fft8k
+test=alias
+test=reference
+test=late_pilots
+test=status
+test=testmode"
if [ $# -gt 0 ]; then
  entries=$(printf '%s\n' "$@")
fi

# packages first, then every other module of rtl/
if [ -n "${TB_RTL:-}" ]; then
  rtl=$TB_RTL
else
  rtl="$(find rtl -name '*_pkg.sv' | sort) $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)"
fi

obj=$build/obj
start_args=
xinit=
case "${TB_START:-}" in
  ones) obj=$build/obj-ones; xinit="--x-initial unique --x-assign unique"; start_args="+verilator+rand+reset+1" ;;
  random) obj=$build/obj-random; xinit="--x-initial unique --x-assign unique"; start_args="+verilator+rand+reset+2 +verilator+seed+${TB_SEED:-5}" ;;
esac

# The three kit cells that the RTL places come from tb/kit_cells.sv: with the kit's own models
# (sg13g2_stdcell.v and its primitives) every run of this build ended on the watchdog, because the
# divided and gated clocks never ran.
# The test-mode run has a build of its own, in which scan_mode is driven (TB_SCAN_MODE); the other
# runs tie it low, which keeps the clock muxes out of their evaluation.
build_bench() {
  # shellcheck disable=SC2086
  verilator --binary --timing -j 3 $xinit --output-split-cfuncs 1000 --output-groups 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -DFUNCTIONAL $2 -Itb --top-module anabatic_sync_tb -Mdir "$1" \
    tb/anabatic_sync_tb.sv $rtl \
    tb/kit_cells.sv \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    > "$1.log" 2>&1 || { tail -40 "$1.log"; exit 1; }
}

if printf '%s\n' "$entries" | grep -q -v 'test=testmode'; then
  build_bench "$obj" ""
fi
if printf '%s\n' "$entries" | grep -q 'test=testmode'; then
  build_bench "$obj-scan" "-DTB_SCAN_MODE"
fi
# TB_BUILD_ONLY=1 stops after the builds, for runs of the binaries elsewhere
if [ -n "${TB_BUILD_ONLY:-}" ]; then
  exit 0
fi

rm -f "$build/failed"
total_start=$(date +%s.%N)
printf '%s\n' "$entries" | while read -r entry; do
  name=$(printf '%s' "$entry" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
  start=$(date +%s.%N)
  binary=$obj/Vanabatic_sync_tb
  case "$entry" in
    *test=testmode*) binary=$obj-scan/Vanabatic_sync_tb ;;
  esac
  # shellcheck disable=SC2086
  "$binary" $start_args $entry +period_ns=7.8125 > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v -E '^(FIGURE |- (Verilator|S i m|.*: Verilog ))' "$build/$name.log" | sed '/^[[:space:]]*$/d' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    echo "$name" >> "$build/failed"
  fi
  printf '%-24s %-5s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep '^FIGURE' "$build/$name.log" | grep -v '^FIGURE cycles' | tr '\n' ' ')"
done
total_end=$(date +%s.%N)
printf 'all runs %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
if [ -f "$build/failed" ]; then
  rm -f "$build/failed"
  exit 1
fi
