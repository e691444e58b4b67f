#!/bin/bash
# Clock tree report at the slow and fast corners in both modes
set -u
project=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 DATABASE [SPEF_FOLDER]" >&2
    echo "  SPEF_FOLDER holds slow.spef and fast.spef, or SS.spef and FF.spef as sign-off's does." >&2
    echo "  REPORT_DIR (default build/clock_tree) gets a log for each corner and mode." >&2
    echo "  FUNC_SDC and SHIFT_SDC replace constraints/func.sdc and constraints/shift.sdc." >&2
    exit 2
fi
database=$(realpath "$1")
spef_folder=${2:+$(realpath "$2")}
report_dir=${REPORT_DIR:-$project/build/clock_tree}
func_sdc=$(realpath "${FUNC_SDC:-$project/constraints/func.sdc}")
shift_sdc=$(realpath "${SHIFT_SDC:-$project/constraints/shift.sdc}")
mkdir -p "$report_dir"
started=$(date +%s)

run() {
    local mode=$1 sdc=$2 corner=$3 spef=""
    if [ -n "$spef_folder" ]; then
        # Sign-off names its corners SS and FF.
        spef=$spef_folder/$corner.spef
        [ -e "$spef" ] || spef=$spef_folder/$([ $corner = slow ] && echo SS || echo FF).spef
    fi
    TREE_DB=$database CORNER=$corner MODE=$mode MODE_SDC=$sdc SPEF=$spef \
        openroad -threads 4 -exit -no_init -no_splash "$project/scripts/clock_tree_report.tcl" \
        > "$report_dir/$mode.$corner.log" 2>&1
}

# Two sessions at a time, one for each corner
for mode in func shift; do
    sdc=$func_sdc
    [ $mode = shift ] && sdc=$shift_sdc
    run $mode "$sdc" slow &
    run $mode "$sdc" fast &
    wait
done

failed=()
for mode in func shift; do
    for corner in slow fast; do
        log=$report_dir/$mode.$corner.log
        grep -E '^clock tree report:|^[^ ].*(sinks|PASS|FAIL|not checked)|^  (insertion|skew) +[0-9]' "$log"
        if ! grep -q "^clock tree $mode $corner: PASS" "$log"; then
            grep -q "^clock tree $mode $corner: FAIL" "$log" || echo "clock tree $mode $corner: no verdict, see $log"
            failed+=("$mode $corner")
        fi
    done
done

elapsed=$(( $(date +%s) - started ))
if [ ${#failed[@]} -gt 0 ]; then
    echo "clock_tree_report: FAIL in ${#failed[@]} of 4 runs ($(IFS=,; echo "${failed[*]}" | sed 's/,/, /g'); ${elapsed} s, logs in $report_dir)"
    exit 1
fi
echo "clock_tree_report: PASS at slow and fast, func and shift (${elapsed} s, logs in $report_dir)"
