#!/bin/bash
# Seven-engine build of the bench, run on the engines7 case from several power-up states
# and on the engines7_busy and engines7_full cases once
# usage: scripts/engines7.sh [RTL_DIR [BUILD_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${2:-$root/build/engines7}

cd "$root" || exit 1
mkdir -p "$build" || exit 1
rm -rf "$build/obj" "$build"/run.*.log "$build/compile.log"

# Sources
for file in "$rtl"/bolero_spt.v tb/models/*.v tb/bolero_spt_tb.sv tb/bolero_spt_dut.svh \
        tb/engines7/bolero_spt_dut.svh tests/cases/engines7.stim tests/cases/engines7.expect \
        tests/cases/engines7.rescan tests/cases/engines7.cfg tests/cases/engines7_busy.stim \
        tests/cases/engines7_busy.expect tests/cases/engines7_busy.rescan tests/cases/engines7_busy.cfg \
        tests/cases/engines7_full.stim tests/cases/engines7_full.expect tests/cases/engines7_full.rescan \
        tests/cases/engines7_full.cfg tb/probes/handoff_probes.svh; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing $file"
        exit 1
    fi
done

# Compile
# tb/engines7 comes first on the include path, so the bench's own include of
# the ports and instance picks up the copy that sets NUM_ENGINES to 7.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
        --Mdir "$build/obj" --top-module bolero_spt_tb -o bench \
        -Itb/engines7 -Itb tb/models/*.v "$rtl"/*.v tb/bolero_spt_tb.sv > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "FAIL: Verilator could not build the seven-engine bench"
    exit 1
fi
engines=$(grep -o "g_engine__BRA__[0-9]*" "$build"/obj/*.h | sed 's/.*__BRA__//' | sort -un | wc -l)
if [ "$engines" != 7 ]; then
    echo "FAIL: the build has $engines engines, not 7"
    exit 1
fi

# Runs
# The hang depends on the state at power-up, so the case runs from all zeros
# and from seven random states. The bench's own watchdog ends a hung run, and
# the time-out covers a simulator that stops making progress.
failed=0
for seed in 0 1 2 3 4 5 6 7; do
    if [ "$seed" = 0 ]; then
        start="+verilator+rand+reset+0"
    else
        start="+verilator+rand+reset+2 +verilator+seed+$seed"
    fi
    log="$build/run.$seed.log"
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/bench" $start +test=engines7 +period_ns=1.149 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && tail -n 8 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
        echo "power-up $seed: pass, $(grep "^FIGURE cycles" "$log" | cut -d' ' -f3) core cycles"
    else
        failed=$((failed + 1))
        echo "power-up $seed: FAIL (exit $status): $(grep -m1 "BENCH FAIL" "$log" || tail -n 1 "$log")"
    fi
done

# Handoff cases, each run once
# Prints the case's timing lines and its verdict, and returns 1 if it failed.
run_case() {
    local label=$1 case_name=$2 lines=$3
    shift 3
    local log="$build/run.$case_name.log"
    timeout 600 "$build/obj/bench" +verilator+rand+reset+0 +test="$case_name" "$@" +period_ns=1.149 > "$log" 2>&1
    local status=$?
    grep "$lines" "$log"
    if [ $status -eq 0 ] && tail -n 8 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
        echo "$label: pass"
        return 0
    fi
    echo "$label: FAIL (exit $status): $(grep -m1 "BENCH FAIL" "$log" || tail -n 1 "$log")"
    return 1
}

# Six engines busy, then all seven
# In the second case the probes time each pair at the lookups and the match
# FIFO, and the locked event clock times it at the port with no crossing
# allowance.
run_case "busy engines" engines7_busy "^[0-9]* back-to-back pairs with"
busy=$?
run_case "all engines busy" engines7_full "^probed pairs:\|^timed cells:" +ev_locked
full=$?

if [ $failed -ne 0 ] || [ $busy -ne 0 ] || [ $full -ne 0 ]; then
    echo "FAIL: $failed of 8 power-ups of the seven-engine bench failed, the busy-engine case $([ $busy -eq 0 ] && echo passed || echo failed), the all-busy case $([ $full -eq 0 ] && echo passed || echo failed), logs in $build"
    exit 1
fi
echo "PASS: seven engines, 8 of 8 power-ups, the busy-engine case and the all-busy case"
exit 0
