#!/bin/bash
# Handoff timing of tiny cells while seven engines are busy (case handoff_busy)
# usage: scripts/handoff_busy.sh [RTL_DIR [BUILD_DIR]]
# Exit 0 when every timed pair meets its limit, 1 on a miss, 2 when the run
# could not be judged.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${2:-$root/build/handoff_busy}
log=$build/run.log

broken() {
    echo "FAIL: $*"
    exit 2
}

cd "$root" || exit 2
mkdir -p "$build" || exit 2
rm -rf "$build/obj" "$build/compile.log" "$log"

# Sources
command -v verilator > /dev/null || broken "verilator not found"
ls "$rtl"/*.v > /dev/null 2>&1 || broken "no RTL in $rtl"
for file in tb/models/*.v tb/bolero_spt_tb.sv tb/bolero_spt_dut.svh tests/cases/handoff_busy.stim \
        tests/cases/handoff_busy.expect tests/cases/handoff_busy.rescan tests/cases/handoff_busy.cfg; do
    [ -f "$file" ] || broken "missing $file"
done

# Compile
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
        --Mdir "$build/obj" --top-module bolero_spt_tb -o bench \
        -Itb tb/models/*.v "$rtl"/*.v tb/bolero_spt_tb.sv > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    broken "Verilator could not build the bench"
fi

# Run
timeout 600 "$build/obj/bench" +test=handoff_busy +period_ns=1.149 > "$log" 2>&1
status=$?
[ $status -eq 124 ] && broken "run timed out after 600 s, log in $log"

# Verdict
# Only a run that reached the timing check is judged. Any other failure of
# the bench, such as a wrong or missing record, leaves the handoff unjudged.
summary=$(grep "^timed cells: " "$log")
pairs=$(sed -n 's/^timed cells: [0-9]* lone, \([0-9]*\) pairs with \([0-9]*\) misses.*/\1 \2/p' "$log")
[ -n "$pairs" ] || broken "the run did not reach the timing check (exit $status): \
$(grep -m1 "BENCH FAIL" "$log" || tail -n 1 "$log"), log in $log"
read -r total misses <<< "$pairs"
[ "$total" -gt 0 ] || broken "the case timed no pairs"

grep "^handoff miss: " "$log"
grep " timed pairs with .*-byte successors" "$log"
echo "$summary"
listed=$(grep -c "^handoff miss: " "$log")
# Verilator's own report follows the bench's last line, each of its lines
# starting with "- ".
last=$(grep -v "^- " "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$misses" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS: $total of $total timed pairs within the handoff limit"
    exit 0
fi
if [ "$misses" -gt 0 ] && [ "$listed" -eq "$misses" ] && grep -q "^BENCH FAIL: $misses of $total timed pairs late" "$log"; then
    echo "FAIL: $misses of $total timed pairs late, $(grep -m1 "^BENCH FAIL" "$log" | sed 's/.*(widest: \([^)]*\)).*/widest \1/')"
    exit 1
fi
broken "unexpected end of the run (exit $status, $misses misses counted, $listed listed): \
$(grep -m1 "BENCH FAIL" "$log" || tail -n 1 "$log"), log in $log"
