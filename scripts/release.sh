#!/usr/bin/env bash
# Release: the full sign-off, sign-off's release bars on both levels of both products, then the
# hand-off views of both products and their read-back. Prints one line per step; a failed step does not stop the next.
# Exits 0 only when every step passes and every release run says SIGNOFF PASS.
set -u
cd "$(dirname "$0")/.."

logs=build/release
mkdir -p "$logs"
rm -f "$logs"/*.log
failed=0

# $1 name, $2 "verdict" when the log must end in SIGNOFF PASS, $3 exit status, $4 seconds
report() {
    local name=$1 verdict=$2 status=$3 seconds=$4
    if [ "$verdict" = "verdict" ]; then
        local line
        line=$(grep -o 'SIGNOFF [A-Z]*' "$logs/$name.log" | tail -1)
        [ "$line" = "SIGNOFF PASS" ] && status=0 || status=1
    fi
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1 verdict=$2
    shift 2
    local started=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    report "$name" "$verdict" $? $((SECONDS - started))
}

step signoff "" make signoff

# One step in a background chain, with its status kept for a later wait_step
chain_step() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - started))" > "$logs/$name.status"
}

wait_step() {
    local name=$1 verdict=$2
    while [ ! -f "$logs/$name.status" ]; do sleep 10; done
    local status seconds
    read -r status seconds < "$logs/$name.status"
    report "$name" "$verdict" "$status" "$seconds"
}

# T4's release runs beside the 8-tap product's. The top's check of levels reads the latest partition
# run, so each product's partition goes first.
rm -f "$logs"/*.status
t4_release() {
    chain_step release_sync_branch_t4 \
        signoff run signoff/sync_branch_t4.toml --release --out build/signoff/release_sync_branch_t4
    chain_step release_anabatic_sync_t4 \
        signoff run signoff/anabatic_sync_t4.toml --release --out build/signoff/release_anabatic_sync_t4
}
t4_release &
step release_sync_branch verdict \
    signoff run signoff/sync_branch.toml --release --out build/signoff/release_sync_branch
step release_anabatic_sync verdict \
    signoff run signoff/anabatic_sync.toml --release --out build/signoff/release_anabatic_sync
wait_step release_sync_branch_t4 verdict
wait_step release_anabatic_sync_t4 verdict

step handoff "" make handoff
step handoff_check "" make -j4 handoff-check
step handoff_check_case "" make handoff-check-case
step t4_handoff "" make t4-handoff
step t4_handoff_check "" make -j4 t4-handoff-check
step t4_handoff_check_case "" make t4-handoff-check-case

echo "$failed failed"
[ "$failed" -eq 0 ]
