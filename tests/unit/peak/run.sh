#!/bin/sh
# Peak search unit test in the simulator: run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/peak}
seed=${1:-1}

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
  --top-module peak_search_tb --Mdir "$build" -o peak_search_tb \
  "$root/rtl/common/cordic_vector.sv" "$root/rtl/top/peak_search.sv" \
  "$root/tests/unit/peak/peak_search_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/peak_search_tb" +verilator+seed+"$seed" +vectors="$root/tests/cases"
