#!/bin/bash
# Functions of the kit's TT cells (LVT, RVT, SLVT) from its Liberty, written
# as Verilog by Yosys. Yosys skips the clock gate and the physical-only cells.
# usage: scripts/cell_models.sh OUTPUT.v WORK_DIR
set -u

output=$1
work=$2
liberty=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

mkdir -p "$work/lib" || exit 1
commands=""
for file in "$liberty"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{L,R,SL}VT_TT_nldm_2*.lib*; do
    if [ ! -f "$file" ]; then
        echo "cell models: missing $file"
        exit 1
    fi
    copy=$work/lib/$(basename "$file" .gz)
    case $file in
        *.gz) zcat "$file" > "$copy" ;;
        *) cp "$file" "$copy" ;;
    esac
    commands+="read_liberty -ignore_miss_func $copy; "
done
if ! yosys -q -l "$work/cells.log" -p "${commands}write_verilog -noattr $output.new" > /dev/null; then
    echo "cell models: yosys could not read the Liberty (log in $work/cells.log)"
    exit 1
fi
mv "$output.new" "$output"
