#!/usr/bin/env python3
"""Worst slack of each port group in sign-off's timing, as an RST table.

Reads sta.tsv of every mode and corner under a sign-off folder
(build/signoff/NAME/timing/MODE/CORNER/sta.tsv), where sign-off lists the
worst path of every endpoint with its startpoint. A port's figure is the
worst of the paths that start at an input port or end at an output port.
Stops on a missing file or a slack row that it cannot read.

    python3 scripts/port_timing.py build/signoff/bolero_spt "Route-9 at 870 MHz"
"""

import re
import sys
from pathlib import Path

# Port groups: label, pattern on the port name, direction
GROUPS = [
    ("``in_*`` inputs", r"in_(?!ready)", "input"),
    ("``in_ready``", r"in_ready$", "output"),
    ("``rq_*`` outputs", r"rq_(?!ready)", "output"),
    ("``rq_ready``", r"rq_ready$", "input"),
    ("``core_rst_n``", r"core_rst_n$", "input"),
    ("``match_data``, ``match_valid``", r"match_(data|valid)", "output"),
    ("``match_ready``", r"match_ready$", "input"),
    ("``ev_rst_n``", r"ev_rst_n$", "input"),
    ("``scan_in``", r"scan_in\[", "input"),
    ("``scan_out``", r"scan_out\[", "output"),
    ("``scan_en``", r"scan_en$", "input"),
]

COLUMNS = [("setup, SS", "max", "SS"), ("setup, FF", "max", "FF"),
           ("hold, SS", "min", "SS"), ("hold, FF", "min", "FF")]

SLACK = re.compile(r"^slack\t(max|min)\t[^\t]*\t\S*\t(-?[0-9.]+)\t([^\t]+)\t([^\t]+)$")


def read_mode(folder, mode):
    """Worst slack (ps) and port, by (group, check, corner)."""
    worst = {}
    for corner in ("SS", "FF"):
        path = folder / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"port_timing: no {path}")
        lines = path.read_text().splitlines()
        directions = {}
        for line in lines:
            if line.startswith("port\t"):
                fields = line.split("\t")
                directions[fields[1]] = fields[2]
        rows = 0
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            match = SLACK.match(line)
            if not match:
                sys.exit(f"port_timing: cannot read {path}: {line[:120]}")
            rows += 1
            check, slack, end, start = match.groups()
            slack_ps = float(slack) * 1000.0
            for label, pattern, direction in GROUPS:
                port = start if direction == "input" else end
                if not re.match(pattern, port) or directions.get(port) != direction:
                    continue
                key = (label, check, corner)
                if key not in worst or slack_ps < worst[key][0]:
                    worst[key] = (slack_ps, port)
        if rows == 0 or not directions:
            sys.exit(f"port_timing: no slack or port rows in {path}")
    return worst


def cell(worst, key):
    if key not in worst:
        return "not in the report"
    slack, port = worst[key]
    return f"{slack:,.1f} (``{port}``)"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    title = sys.argv[2] if len(sys.argv) == 3 else folder.name
    print(f".. list-table:: {title}, worst slack (ps); from scripts/port_timing.py")
    print("   :header-rows: 1")
    print()
    print("   * - ports")
    for name, _, _ in COLUMNS:
        print(f"     - {name}")
    for mode in ("func", "shift"):
        worst = read_mode(folder, mode)
        for label, _, _ in GROUPS:
            if mode == "shift" and "scan" not in label:
                continue
            suffix = ", shift mode" if mode == "shift" else ""
            print(f"   * - {label}{suffix}")
            for _, check, corner in COLUMNS:
                print(f"     - {cell(worst, (label, check, corner))}")


if __name__ == "__main__":
    main()
