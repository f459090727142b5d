#!/usr/bin/env bash
# Release: the full sign-off, sign-off's release bars at both levels and on ECO 1's configuration,
# then the hand-off views (the partition and the ECO'd top) and their read-back. Prints one line
# per step; a failed step does not stop the next. Exits 0 only when every step passes and every
# release run says SIGNOFF PASS.
set -u
cd "$(dirname "$0")/.."

logs=build/release
mkdir -p "$logs"
rm -f "$logs"/*.log
failed=0

step() {
    local name=$1 verdict=$2
    shift 2
    local started=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - started))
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

step signoff "" make signoff

# The top's check of levels reads the latest partition run, so the partition goes first
step release_sync_branch verdict \
    signoff run signoff/sync_branch.toml --release --out build/signoff/release_sync_branch
step release_anabatic_sync verdict \
    signoff run signoff/anabatic_sync.toml --release --out build/signoff/release_anabatic_sync
step release_anabatic_sync_eco1 verdict \
    signoff run signoff/anabatic_sync_eco1.toml --release --out build/signoff/release_anabatic_sync_eco1

step handoff "" make handoff
step handoff_check "" make -j4 handoff-check
step handoff_check_case "" make handoff-check-case

echo "$failed failed"
[ "$failed" -eq 0 ]
