#!/usr/bin/env python3
"""The table "What the chip's tree must balance to" of doc/integration.rst.

Usage: scripts/mean_table.py build/signoff/prml_top/report.json [OLD.json]

Reads the mean clock arrival of each clock's port registers at each corner
from the items of the top sign-off's ``clocks`` check (func for the
functional clocks, capture for the test clocks) and prints the table in
reStructuredText; with a second report, its means follow in brackets.
Fails on a missing item or an unparsed text.
"""
import json
import re
import sys

ROWS = [("clk_sample", "func", "top's own registers"), ("clk_fabric", "func", "top's own registers"),
        ("clk_scan", "capture", "its own registers"), ("scan_top", "capture", "top's own registers")]
ROWS += [(f"scan_part{k}", "capture", "bypass registers") for k in range(4)]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def means(path):
    items = json.load(open(path))["checks"]["clocks"]["items"]
    found = {}
    for item in items:
        parts = item["name"].split("/")
        if parts[0] != "port_skew":
            continue
        match = re.search(r", mean ([0-9.]+);", item["text"])
        if not match:
            sys.exit(f"mean_table: no mean in {item['name']}: {item['text']}")
        found[(parts[3], parts[1], parts[2])] = float(match.group(1))
    return found


new = means(sys.argv[1])
old = means(sys.argv[2]) if len(sys.argv) > 2 else None
lines = []
for clock, mode, group in ROWS:
    cells = []
    for corner in CORNERS:
        key = (clock, mode, corner)
        if key not in new or (old is not None and key not in old):
            sys.exit(f"mean_table: no mean for {clock} in {mode} at {corner}")
        cells.append(f"{new[key]:.3f}" + (f" ({old[key]:.3f})" if old else ""))
    lines.append([f"``{clock}``", group] + cells)
header = ["clock", "counted over", "slow (ns)", "typical (ns)", "fast (ns)"]
widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(5)]
rule = "  ".join("=" * w for w in widths)
print(rule)
print("  ".join(h.ljust(widths[i]) for i, h in enumerate(header)).rstrip())
print(rule)
for line in lines:
    print("  ".join(c.ljust(widths[i]) for i, c in enumerate(line)).rstrip())
print(rule)
