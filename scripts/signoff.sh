#!/usr/bin/env bash
# Full sign-off: both levels rebuilt to GDS, then derivative T4's two levels, signoff run whole at
# each, and the own checks. Prints one line per step; a failed step does not stop the next. Exits 0
# only when all four configurations say SIGNOFF PASS and every own check passes.
set -u
cd "$(dirname "$0")/.."

logs=build/make_signoff
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status
failed=0
open=0

# A failed own check is open when signoff/pending lists its key; a sign-off run ("verdict") passes
# only with SIGNOFF PASS and is open with SIGNOFF OPEN
listed() {
    grep -q "^$1[[:space:]]" signoff/pending
}

record() {
    local name=$1 status=$2 seconds=$3 key=${4:-}
    if [ "$key" = "verdict" ]; then
        local verdict
        verdict=$(grep -o 'SIGNOFF [A-Z]*' "$logs/$name.log" | tail -1)
        if [ "$verdict" = "SIGNOFF PASS" ]; then
            echo "PASS  $name ($seconds s)"
        elif [ "$verdict" = "SIGNOFF OPEN" ]; then
            open=$((open + 1))
            echo "OPEN  $name ($seconds s): SIGNOFF OPEN, every miss listed in signoff/pending"
        else
            failed=$((failed + 1))
            echo "FAIL  $name ($seconds s): ${verdict:-no verdict}, last lines of $logs/$name.log:"
            tail -15 "$logs/$name.log" | sed 's/^/      /'
        fi
    elif [ "$status" -eq 0 ]; then
        echo "PASS  $name ($seconds s)"
    elif [ -n "$key" ] && listed "$key"; then
        open=$((open + 1))
        echo "OPEN  $name ($seconds s), listed in signoff/pending as $key"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# $1 name, $2 pending key or "", then the command
step() {
    local name=$1 key=$2
    shift 2
    local started=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    record "$name" $? $((SECONDS - started)) "$key"
}

# In the background, with its status kept for a later wait_step
start_step() {
    local name=$1
    shift 2
    ( started=$SECONDS; "$@" > "$logs/$name.log" 2>&1; echo "$? $((SECONDS - started))" > "$logs/$name.status" ) &
}

wait_step() {
    local name=$1 key=$2
    while [ ! -f "$logs/$name.status" ]; do sleep 10; done
    read -r status seconds < "$logs/$name.status"
    record "$name" "$status" "$seconds" "$key"
}

verdict_of() {
    grep -o 'SIGNOFF [A-Z]*' "$logs/signoff_$1.log" | tail -1
}

# SIGNOFF_RECORD=1 has both runs write their figures to runs/signoff.csv
record_flag=${SIGNOFF_RECORD:+--record}

# Every configuration's benches at seeds 1 to 20, on four threads beside the layout, from the
# patched copies, which are made first so that no later step makes them again meanwhile
step apply "" make t4-apply
start_step seed_sweep "" make seed-sweep SEED_JOBS=4

# Derivative T4 in a chain of its own beside the 8-tap product's steps: both levels to GDS in their
# own variant, the partition's sign-off beside the own checks on the layout databases, then the
# top's, and the own timing checks on their netlists and parasitics. Its lines are printed after
# the 8-tap product's.
chain_step() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - started))" > "$logs/$name.status"
}
await_status() {
    while [ ! -f "$logs/$1.status" ]; do sleep 10; done
}
t4_chain() {
    chain_step t4_layout make t4-final-sync_branch t4-abstract-sync_branch t4-final-anabatic_sync
    chain_step signoff_sync_branch_t4 signoff run signoff/sync_branch_t4.toml $record_flag \
        --out build/signoff/sync_branch_t4 &
    chain_step t4_scan_flush make t4-scan-flush
    chain_step t4_four_state make t4-four-state
    chain_step t4_utilization make t4-check-utilization
    chain_step t4_equivalence make t4-equivalence
    await_status signoff_sync_branch_t4
    chain_step signoff_anabatic_sync_t4 signoff run signoff/anabatic_sync_t4.toml $record_flag \
        --out build/signoff/anabatic_sync_t4
    chain_step t4_clock_tree make t4-check-clocks &
    chain_step t4_flat_timing make -k -j4 t4-flat-timing
    await_status t4_clock_tree
    chain_step t4_crossing_report make t4-crossing-report
}
t4_chain &

# Layout of both levels to GDS, with the partition's abstract for the top
step layout "" make final-sync_branch abstract final-anabatic_sync

# The partition's sign-off beside the own checks that need only the layout databases
start_step signoff_sync_branch verdict signoff run signoff/sync_branch.toml $record_flag --out build/signoff/sync_branch
step scan_flush scan_flush make scan-flush
step four_state four_state make four-state
step utilization utilization make check-utilization
wait_step signoff_sync_branch verdict

# The top reads the partition's run for its check of levels
step signoff_anabatic_sync verdict signoff run signoff/anabatic_sync.toml $record_flag --out build/signoff/anabatic_sync

# Own timing checks on the sign-off runs' netlists and parasitics
start_step clock_tree "" make check-clocks
step flat_timing flat_timing make -k -j4 flat-timing
wait_step clock_tree clock_tree
step crossing_report crossing_report make crossing-report

wait_step t4_layout ""
for name in signoff_sync_branch_t4 t4_scan_flush t4_four_state t4_utilization t4_equivalence \
            signoff_anabatic_sync_t4 t4_clock_tree t4_flat_timing t4_crossing_report; do
    case $name in
        signoff_*) wait_step "$name" verdict ;;
        *) wait_step "$name" "$name" ;;
    esac
done

wait_step seed_sweep seed_sweep

echo "sync_branch: $(verdict_of sync_branch), anabatic_sync: $(verdict_of anabatic_sync)," \
    "sync_branch_t4: $(verdict_of sync_branch_t4), anabatic_sync_t4: $(verdict_of anabatic_sync_t4)"
echo "$failed failed, $open open"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
