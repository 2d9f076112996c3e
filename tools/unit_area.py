#!/usr/bin/env python3
"""Logic cells of the tracking unit from a hierarchical Yosys statistics report.

Usage: python3 tools/unit_area.py STAT [--base STAT] [--limit PERCENT]

STAT is the output of `stat` after synth_ecp5 with the tracking unit's modules
kept as hierarchy (flow/unit_area.tcl). Logic cells are counted as nextpnr
counts LUT positions: a LUT4 is one, a CCU2C or a TRELLIS_DPR16X4 is two.
With --base the growth against the base report is given, and the script fails
when the tracking unit grows by more than --limit percent.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}

# module name prefix, the unit it is counted in
GROUPS = [
    ("bf_clock_gate", "trackers"),
    ("bf_tracker", "trackers"),
    ("bf_delay_line", "read ports"),
    ("bf_tx_term", "transmit-term generators"),
    ("bf_loader", "loaders"),
    ("bf_sram_1024x18", "delay-line SRAM wrappers"),
]
UNIT = ("trackers", "read ports", "transmit-term generators")


def parse(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (\S+) ===\s*$", line)
            if header:
                name = header.group(1).lstrip("\\")
                modules[name] = defaultdict(int)
                continue
            count = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if name is not None and count and (count.group(2) in CELL_WEIGHT or count.group(2) == "TRELLIS_FF"):
                modules[name][count.group(2)] += int(count.group(1))
    if not modules:
        raise SystemExit("%s: no module statistics found" % path)
    return modules


def totals(modules):
    groups = defaultdict(lambda: defaultdict(int))
    for name, cells in modules.items():
        for prefix, group in GROUPS:
            if name.startswith(prefix):
                groups[group]["modules"] += 1
                groups[group]["cells"] += sum(CELL_WEIGHT.get(kind, 0) * count for kind, count in cells.items())
                groups[group]["ff"] += cells.get("TRELLIS_FF", 0)
                break
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--base")
    parser.add_argument("--limit", type=float, default=10.0)
    arguments = parser.parse_args()

    current = totals(parse(arguments.stat))
    base = totals(parse(arguments.base)) if arguments.base else None
    for group in UNIT:
        if current[group]["modules"] == 0:
            raise SystemExit("%s: no %s found (were they kept as hierarchy?)" % (arguments.stat, group))

    print("%-26s %8s %10s %10s %10s" % ("unit", "modules", "cells", "base", "growth"))
    rows = [group for _, group in GROUPS if group != "trackers"]
    rows = ["trackers"] + [group for group in dict.fromkeys(rows)]
    unit_now = unit_base = 0
    for group in rows:
        now = current[group]["cells"]
        before = base[group]["cells"] if base else None
        if group in UNIT:
            unit_now += now
            unit_base += before or 0
        print("%-26s %8d %10d %10s %10s" % (group, current[group]["modules"], now,
                                            "-" if before is None else before,
                                            "-" if before is None else "%+d" % (now - before)))
    if base is None:
        print("%-26s %8s %10d" % ("tracking unit", "", unit_now))
        return 0
    growth = 100.0 * (unit_now - unit_base) / unit_base
    print("%-26s %8s %10d %10d %+9.1f%%" % ("tracking unit", "", unit_now, unit_base, growth))
    if growth > arguments.limit:
        print("FAIL: the tracking unit grows by %.1f %%, more than %.1f %%" % (growth, arguments.limit))
        return 1
    print("PASS: the tracking unit grows by %.1f %%, at most %.1f %%" % (growth, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
