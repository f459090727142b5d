#!/usr/bin/env bash
# Every check of a landing, in order; prints one line per step and the count at the end
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

report() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    report "$name" $? $((SECONDS - started))
}

# In the background, reported by a later wait_step
start_step() {
    local name=$1
    shift
    rm -f "build/ci/$name.status"
    ( started=$SECONDS; "$@" > "build/ci/$name.log" 2>&1; echo "$? $((SECONDS - started))" > "build/ci/$name.status" ) &
}

wait_step() {
    local name=$1
    while [ ! -f "build/ci/$name.status" ]; do sleep 5; done
    read -r status seconds < "build/ci/$name.status"
    report "$name" "$status" "$seconds"
}

# One step of a chain that runs in the background, with its status kept for a later wait_step
chain_step() {
    local name=$1
    shift
    rm -f "build/ci/$name.status"
    local started=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - started))" > "build/ci/$name.status"
}

# Derivative T4 beside the released levels, on four threads: its patched copy, its layout through
# detailed routing with the floorplan and scan check and the same layout checks, --early on the
# placed levels and the equivalence of the routed netlists, then bench, coverage and mutants at
# both levels
T4_STEPS="t4_apply t4_flow t4_floorplan t4_route layout_sync_branch_t4 layout_anabatic_sync_t4
early_sync_branch_t4 early_anabatic_sync_t4 t4_equivalence signoff_sync_branch_t4 signoff_anabatic_sync_t4"
t4_chain() {
    chain_step t4_apply make t4-apply
    chain_step t4_flow make t4-place FLOW_THREADS=4
    chain_step t4_floorplan make t4-check-floorplan
    chain_step t4_route make t4-final-sync_branch t4-final-anabatic_sync FLOW_THREADS=4
    for level in sync_branch anabatic_sync; do
        chain_step "layout_${level}_t4" signoff run "signoff/${level}_t4.toml" \
            --only macros,grid,routing,antenna,constrained,exceptions,sdc,slack \
            --out "build/signoff/ci_layout_${level}_t4"
    done
    for level in sync_branch anabatic_sync; do
        chain_step "early_${level}_t4" signoff run "signoff/${level}_t4.toml" \
            --early "build/t4/flow/$level/$level.placed.def" --out "build/signoff/ci_early_${level}_t4"
    done
    chain_step t4_equivalence make t4-equivalence
    for level in sync_branch anabatic_sync; do
        chain_step "signoff_${level}_t4" signoff run "signoff/${level}_t4.toml" \
            --only lock,design,bench,coverage,mutants --out "build/signoff/ci_${level}_t4"
    done
}
t4_chain &

# Reference model
step model /usr/bin/python3 -m pytest -q tests/model

# Unit benches
for script in tests/unit/*/run.sh; do
    unit=$(basename "$(dirname "$script")")
    step "unit_$unit" sh "$script"
done

# Sign-off: lock, design description, bench, coverage (from the RTL freeze on) and mutants at
# both levels, beside the layout steps below. Each run of the benches pays the partitions' drain
# of 4.6 ms after every reset, so these take longer than the layout.
for level in anabatic_sync sync_branch; do
    start_step "signoff_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        --out "build/signoff/ci_$level"
done

# Each top configuration's bench at two seeds besides sign-off's seed 1, on three threads beside
# the layout steps; make signoff runs every configuration at seeds 1 to 20
start_step seeds make seed-sweep SEED_FIRST=2 SEED_LAST=3 SEED_JOBS=3 SEED_OUT=build/ci/seeds \
    SEED_CONFIGS="anabatic_sync anabatic_sync_t4"

# Layout at full size through placement, then the floorplan check and its failing case
step flow make place
step floorplan make check-floorplan
step floorplan_case make check-floorplan-case

# Clock trees, routing and final views of both levels, then the layout's own sign-off checks:
# an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected
# supply, an unrouted net, a router violation or a negative slack fails unless signoff/pending
# lists it
step route make final-sync_branch final-anabatic_sync
for level in sync_branch anabatic_sync; do
    step "layout_$level" signoff run "signoff/$level.toml" \
        --only macros,grid,routing,antenna,constrained,exceptions,sdc,slack \
        --out "build/signoff/ci_layout_$level"
done

# Constraints and taps of each placed level
step early_sync_branch signoff run signoff/sync_branch.toml \
    --early build/flow/sync_branch/sync_branch.placed.def --out build/signoff/ci_early_sync_branch
step early_anabatic_sync signoff run signoff/anabatic_sync.toml \
    --early build/flow/anabatic_sync/anabatic_sync.placed.def --out build/signoff/ci_early_anabatic_sync

# Own checks on the placed levels: scan flush, four-state run after reset, equivalence with the RTL,
# and the cases that the first two must fail
step scan_flush make scan-flush
step scan_flush_case make scan-flush-case
step four_state make four-state
step four_state_case make four-state-case
step equivalence make equivalence

# The strict antenna check's own cases; the check itself reads a top's whole GDS for about 20
# minutes and runs by hand (make antenna-strict)
step antenna_strict_case make antenna-strict-case

wait_step seeds
for level in anabatic_sync sync_branch; do
    wait_step "signoff_$level"
done
for name in $T4_STEPS; do
    wait_step "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
