#!/bin/bash
# Four-state simulation of bolero_spt in Icarus, on the RTL or a netlist
# usage: scripts/xcheck.sh [RTL_DIR | NETLIST.v [BUILD_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/rtl}
build=${2:-$root/build/xcheck}

fail() {
    echo "FAIL: $*"
    exit 1
}

cd "$root" || exit 1
mkdir -p "$build" || exit 1
rm -rf "$build/rtl" "$build/stubs.v" "$build/xcheck.vvp" "$build/xcheck.log"

# Sources
for file in tb/models/*.v tb/xcheck_tb.sv tests/cases/reset_core.stim; do
    [ -f "$file" ] || fail "missing $file"
done
if [ -d "$design" ]; then
    mkdir -p "$build/rtl"
    ls "$design"/*.v > /dev/null 2>&1 || fail "no RTL in $design"
    cp "$design"/*.v "$build/rtl/"
    sources=("$build"/rtl/*.v tb/models/*.v)
else
    [ -s "$design" ] || fail "missing $design"

    # Cell models
    # The functions of every TT cell are read from the kit's Liberty, with
    # flops that load by nonblocking assignment. The kit's Verilog models
    # update a flop in the same time step as its clock edge, so a flop behind
    # clock buffers takes its neighbour's new value in a zero-delay run.
    cells=$build/cells_TT.v
    if [ ! -s "$cells" ]; then
        scripts/cell_models.sh "$cells" "$build" || fail "no cell models"
    fi

    # Cells that the Liberty gives no function: every clock gate size takes
    # the model of ICGx1, and cells without pins (taps, fill) are empty.
    python3 - "$design" "$build/stubs.v" "$cells" tb/models/*.v <<'EOF' || fail "no model for some cells of $design"
import re
import sys

netlist, stubs, models = sys.argv[1], sys.argv[2], sys.argv[3:]
defined = set()
for path in models:
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
masters = {}
for cell, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(([^;]*)\)\s*;", open(netlist).read(), re.M):
    if cell not in ("module", "input", "output", "inout", "wire", "assign"):
        masters[cell] = masters.get(cell, False) or bool(pins.strip())
text = []
missing = []
for cell, has_pins in sorted(masters.items()):
    if cell in defined:
        continue
    if re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|R|SL)", cell):
        text.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                    "  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
    elif not has_pins:
        text.append(f"module {cell} ();\nendmodule\n")
    else:
        missing.append(cell)
for cell in missing:
    print(f"no model for {cell}")
open(stubs, "w").write("\n".join(text))
sys.exit(1 if missing else 0)
EOF
    sources=("$cells" "$build/stubs.v" tb/models/*.v "$design")
fi

# Compile
if ! iverilog -g2012 -I tb -o "$build/xcheck.vvp" -s xcheck_tb "${sources[@]}" tb/xcheck_tb.sv \
        > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    fail "Icarus could not compile $design"
fi

# Run
vvp -n "$build/xcheck.vvp" +case=tests/cases/reset_core.stim > "$build/xcheck.log" 2>&1
status=$?
grep -v "Not enough words\|\$finish called" "$build/xcheck.log"
if [ $status -ne 0 ] || ! tail -n 3 "$build/xcheck.log" | grep -q "^PASS: "; then
    fail "four-state simulation of $design, log in $build/xcheck.log"
fi
echo "four-state simulation of $design passed"
exit 0
