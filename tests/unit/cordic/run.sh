#!/bin/sh
# Vectoring CORDIC unit test in the simulator: edges, the model's vectors and random values;
# run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/cordic}
seed=${1:-1}
mkdir -p "$(dirname "$build")"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
  --top-module cordic_tb --Mdir "$build" -o cordic_tb \
  tests/unit/cordic/cordic_reference_pkg.sv rtl/common/cordic_vector.sv \
  tests/unit/cordic/cordic_tb.sv > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/cordic_tb" +verilator+seed+"$seed" | tee "$build.run.log"
grep -q "^BENCH PASS" "$build.run.log"
