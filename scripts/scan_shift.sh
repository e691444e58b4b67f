#!/usr/bin/env bash
# Scan shift simulation through every chain of a gate-level netlist
# usage: scripts/scan_shift.sh [NETLIST]
set -u -o pipefail

repository=$(realpath -s "$(dirname "$0")/..")
netlist=${1:+$(realpath -m -s --relative-to="$repository" "$1")}
cd "$repository"
netlist=${netlist:-build/flow/results/asap7/bolero_spt/base/6_final.v}
build=${SCAN_BUILD:-build/scan}
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}

fail() {
    echo "scan shift: $*"
    echo "scan shift: FAIL"
    exit 1
}

elapsed() {
    echo "scan shift: $1 took $((SECONDS - $2)) s"
}

# Tools and netlist
for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
work=$build/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"

# Cell models
# Functional models of every TT cell come from the Liberty. Yosys skips the
# clock gate, whose model is kept in tb/models, and the physical-only cells.
cells=$build/cells_TT.v
if [ ! -s "$cells" ]; then
    scripts/cell_models.sh "$cells" "$build" || fail "no cell models"
fi

# Chains in the netlist
start=$SECONDS
trace=$(python3 scripts/scan_chains.py trace "$netlist" --models "$cells" tb/models/*.v \
        --stubs "$work/stubs.v" --chains "$work/chains.json") || fail "the netlist cannot be simulated"
eval "$trace"
elapsed "chain trace" $start

# Simulation build
start=$SECONDS
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -GCHAINS="$chains" \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o scan_shift_sim \
    tb/scan_shift_tb.sv tb/models/*.v "$work/stubs.v" "$cells" "$netlist" \
    > "$work/build.log" 2>&1 || fail "verilator build failed (log in $work/build.log)"
elapsed "simulation build" $start

# Shift
start=$SECONDS
"$work/obj/scan_shift_sim" +ev_chains="$ev_chains" +seed="$seed" +result="$work/result.txt" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/sim.log" 2>&1 \
    || fail "simulation stopped (log in $work/sim.log)"
elapsed "shift" $start

echo "scan shift: $netlist"
python3 scripts/scan_chains.py report "$work/chains.json" "$work/result.txt"
