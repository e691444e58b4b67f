#!/bin/bash
# Our own sign-off checks on the final database, beside the signoff command
# usage: scripts/own_checks.sh RESULTS_DIR
# A failing check whose key stands in signoff/pending is open; a listed check
# that passes fails, so that its row is removed.
set -u
cd "$(dirname "$0")/.."
results=${1:?usage: scripts/own_checks.sh RESULTS_DIR}
mkdir -p build/own_checks
failed=0
passed=0
open=0

check() {
    local key=$1
    shift
    local log=build/own_checks/$key.log
    "$@" > "$log" 2>&1
    local status=$?
    local listed=0
    grep -q "^$key " signoff/pending 2>/dev/null && listed=1
    tail -n 4 "$log" | sed "s/^/  $key: /"
    if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
        echo "PASS  $key"
        passed=$((passed + 1))
    elif [ $status -ne 0 ] && [ $listed -eq 1 ]; then
        echo "OPEN  $key (listed in signoff/pending, log in $log)"
        open=$((open + 1))
    else
        [ $status -eq 0 ] && echo "FAIL  $key passes, but signoff/pending still lists it" \
                          || echo "FAIL  $key (log in $log)"
        failed=$((failed + 1))
    fi
}

check scan_shift scripts/scan_shift.sh "$results/6_final.v"
check xcheck scripts/xcheck.sh
check clock_tree scripts/clock_tree_report.sh "$results/6_final.odb" build/signoff/bolero_spt/parasitics
check targets env TARGET_DB="$results/6_final.odb" openroad -exit -no_init -no_splash scripts/check_targets.tcl

echo "own checks: $passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
