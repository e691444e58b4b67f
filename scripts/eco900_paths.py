#!/usr/bin/env python3
"""Sort the failing paths of a full report_checks file by cause."""
import re
import statistics
import sys

# Causes, first match wins. Each is a pattern on the startpoint and one on
# the endpoint, with flop suffixes such as $_DFF_P_ stripped.
CAUSES = [
    ("macro read", r"\.macro/", r"."),
    ("macro write", r".", r"\.macro/(wd_in|addr_in|we_in|ce_in)"),
    ("handoff select", r"u_engine\.(n_pick|a_pick)|u_dispatch\.dsc_from|u_handoff\.engine",
     r"u_engine\.(n_state|a_state|alt_q|loop_sel)"),
    ("byte pick", r".", r"u_engine\.(b_byte|feed_idx|feed_fresh|ent[01]_full|ent1_busy|b_end|c_class|m_valid)"
     r"|found_gate\.gate/ENA|ctree_gate_\d+/ENA"),
    ("sequence compare", r"u_engine\.(a_flow|rec_valid)|u_dispatch\.(dw_flow|pool)",
     r"u_dispatch\.(tracker|pool|s2_engine)|u_ingress\.(reserved|bank)"),
    ("config response", r"u_config\.", r"u_config\.response"),
    ("scan link", r".", r"/SI$"),
]


def strip(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


# Medians per cause: the data path, the clock skew against it (launch latency
# less capture latency less pessimism removal), the wire share and the depth.
# A path that cannot be read stops the script.
def parse(path):
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"clock": [], "wire": 0.0, "cells": 0, "fanout": 0}
                continue
            if current is None:
                continue
            if "clock network delay" in line:
                current["clock"].append(float(line.split()[0]))
            elif "clock reconvergence pessimism" in line:
                current["crpr"] = float(line.split()[0])
            elif "data arrival time" in line and "arrival" not in current:
                current["arrival"] = float(line.split()[0])
            elif re.search(r"slack \((VIOLATED|MET)\)", line):
                current["slack"] = float(line.split()[0])
                paths.append(current)
                current = None
            else:
                # Pin rows: fanout, cap and slew are blank on input pins,
                # whose delay is the wire's
                match = re.match(r"^\s+(?:(\d+)\s+[\d.]+\s+)?([\d.]+)\s+([-\d.]+)\s+([\d.]+) [v^] (\S+) \((\S+)\)", line)
                if match and "arrival" not in current and len(current["clock"]) == 1:
                    fanout, _, delay, _, pin, cell = match.groups()
                    current.setdefault("start", strip(pin))
                    current["end"] = strip(pin)
                    if fanout is None:
                        current["wire"] += float(delay)
                    else:
                        current["cells"] += 1
                        current["fanout"] = max(current["fanout"], int(fanout))
    for item in paths:
        if len(item["clock"]) != 2 or "end" not in item or "arrival" not in item:
            raise SystemExit(f"eco900_paths: cannot read the path that ends with slack {item['slack']}")
        item["data"] = item["arrival"] - item["clock"][0]
        item["skew"] = item["clock"][0] - item["clock"][1] - item.get("crpr", 0.0)
    return paths


def classify(item):
    for name, start, end in CAUSES:
        if re.search(start, item["start"]) and re.search(end, item["end"]):
            return name
    return "other"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: eco900_paths.py REPORT")
    paths = parse(sys.argv[1])
    if not paths:
        raise SystemExit("eco900_paths: no path in the report")
    groups = {}
    for item in paths:
        groups.setdefault(classify(item), []).append(item)
    print(f"{'cause':18} {'ends':>5} {'WNS':>7} {'TNS':>8} {'data':>7} {'skew':>6} {'wire':>5} {'cells':>5}")
    for name in [cause[0] for cause in CAUSES] + ["other"]:
        items = groups.get(name, [])
        if not items:
            continue
        print(f"{name:18} {len(items):5d} {min(i['slack'] for i in items):7.1f} "
              f"{sum(min(i['slack'], 0.0) for i in items):8.1f} "
              f"{statistics.median(i['data'] for i in items):7.1f} "
              f"{statistics.median(i['skew'] for i in items):6.1f} "
              f"{statistics.median(100 * i['wire'] / i['data'] for i in items):4.0f}% "
              f"{statistics.median(i['cells'] for i in items):5.0f}")
    print(f"{'all':18} {len(paths):5d} {min(i['slack'] for i in paths):7.1f} "
          f"{sum(min(i['slack'], 0.0) for i in paths):8.1f}")
    for item in groups.get("other", []):
        print(f"other: {item['slack']:.1f} {item['start']} -> {item['end']}")


if __name__ == "__main__":
    main()
