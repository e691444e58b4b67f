#!/bin/bash
# Our own sign-off checks on the final database, beside the signoff command
# usage: scripts/own_checks.sh RESULTS_DIR CONFIG
# CONFIG names the sign-off configuration whose parasitics the clock tree
# report reads (bolero_spt or bolero_spt_900).
# A failing check whose key stands in signoff/pending is open; a listed check
# that passes fails, so that its row is removed.
set -u
cd "$(dirname "$0")/.."
results=${1:?usage: scripts/own_checks.sh RESULTS_DIR CONFIG}
config=${2:?usage: scripts/own_checks.sh RESULTS_DIR CONFIG}
logs=build/own_checks/$config
mkdir -p $logs
echo "own checks on $results/6_final.odb"
failed=0
passed=0
open=0

check() {
    local key=$1
    shift
    local log=$logs/$key.log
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

check scan_shift env SCAN_BUILD=build/scan/$config scripts/scan_shift.sh "$results/6_final.v"
check xcheck scripts/xcheck.sh "$results/6_final.v" build/xcheck/$config
check clock_tree env REPORT_DIR=build/clock_tree/$config scripts/clock_tree_report.sh "$results/6_final.odb" build/signoff/$config/parasitics
check targets env TARGET_DB="$results/6_final.odb" openroad -exit -no_init -no_splash scripts/check_targets.tcl

echo "own checks: $passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
