#!/bin/bash
# Four-state simulation of bolero_spt in Icarus
# usage: scripts/xcheck.sh [RTL_DIR [BUILD_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=${2:-$root/build/xcheck}

cd "$root" || exit 1
mkdir -p "$build/rtl" || exit 1
rm -f "$build"/rtl/*.v "$build/xcheck.vvp" "$build/xcheck.log"

# Sources
for file in "$rtl"/*.v tb/models/*.v tb/xcheck_tb.sv tests/cases/reset_core.stim; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing $file"
        exit 1
    fi
done
cp "$rtl"/*.v "$build/rtl/"

# Compile
if ! iverilog -g2012 -I tb -o "$build/xcheck.vvp" -s xcheck_tb tb/models/*.v "$build"/rtl/*.v tb/xcheck_tb.sv \
        > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "FAIL: Icarus could not compile the design"
    exit 1
fi

# Run
vvp -n "$build/xcheck.vvp" +case=tests/cases/reset_core.stim > "$build/xcheck.log" 2>&1
status=$?
grep -v "Not enough words\|\$finish called" "$build/xcheck.log"
if [ $status -ne 0 ] || ! tail -n 3 "$build/xcheck.log" | grep -q "^PASS: "; then
    echo "FAIL: four-state simulation, log in $build/xcheck.log"
    exit 1
fi
exit 0
