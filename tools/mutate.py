#!/usr/bin/env python3
"""Planted bugs: draw design lines, give each a fault from a fixed list of
operators, and check that the test suite catches every one.

draw appends rows to the table and never edits existing rows. run applies
each listed fault to a copy of the tree, runs the check of its area, and
fails unless every fault is caught. run finds a row's line by its original
text, so a line that has only moved keeps its row; the line number in the
table is where the line was drawn. A row whose text is gone or no longer
unique is reported as such and must be removed from the table by hand, in a
commit of its own.
"""

import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants/table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "status"]

# area checks: the first pattern that matches the file gives the make target
CHECKS = [
    (r"^constraints/", "check-constraints"),
    (r"^rtl/core/bf_(tracker|loader|delay_line|track_array|tx_term)\.sv$", "unit-track"),
    (r"^rtl/tech/", "unit-track"),
    (r"^rtl/core/bf_(decimator|comb|apodizer|comp_filter|out_format|backend)\.sv$", "unit-backend"),
    (r"^rtl/bridge/bf_link_tx\.sv$", "unit-link"),
]

SOURCES = {
    "rtl": ["rtl/core/bf_tracker.sv", "rtl/core/bf_loader.sv", "rtl/core/bf_delay_line.sv",
            "rtl/core/bf_tx_term.sv", "rtl/core/bf_decimator.sv", "rtl/core/bf_comb.sv", "rtl/core/bf_apodizer.sv",
            "rtl/core/bf_comp_filter.sv", "rtl/core/bf_out_format.sv", "rtl/bridge/bf_link_tx.sv"],
    "constraints": ["constraints/bf_top.lpf"],
}


def swap_operator(line):
    code = line.split("//")[0]
    for old, new in ((" + ", " - "), (" - ", " + "), (" >= ", " < "), (" < ", " >= "),
                     (" == ", " != "), (" != ", " == "), (" & ", " | "), (" | ", " & ")):
        if old in code:
            return line.replace(old, new, 1)
    return None


def off_by_one(line):
    code = line.split("//")[0]
    if "<=" not in code and "=" not in code:
        return None
    match = re.search(r"(?<![\w'\[:])(\d+)(?![\w'\]:])", code)
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start(1)] + str(value + 1) + line[match.end(1):]


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)(\s*(begin)?\s*)$", line.split("//")[0])
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def constraint_frequency(line):
    match = re.match(r'(FREQUENCY (PORT|NET) "[^"]+" )([0-9.]+)( MHz;.*)', line)
    if not match:
        return None
    return match.group(1) + "%.1f" % (float(match.group(3)) / 2) + match.group(4)


def constraint_standard(line):
    match = re.match(r'(IOBUF PORT "[^"]+" IO_TYPE=)(LVDS|LVCMOS25|LVCMOS33)(.*)', line)
    if not match:
        return None
    other = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}[match.group(2)]
    return match.group(1) + other + match.group(3)


OPERATORS = {
    "swap-operator": ("rtl", swap_operator),
    "off-by-one": ("rtl", off_by_one),
    "invert-condition": ("rtl", invert_condition),
    "constraint-frequency": ("constraints", constraint_frequency),
    "constraint-standard": ("constraints", constraint_standard),
}


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def candidates(kind, operator):
    found = []
    for path in SOURCES[kind]:
        lines = open(path).read().split("\n")
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue

            # run finds a line by its text, so only a line that occurs once can be drawn
            if lines.count(line) != 1:
                continue
            mutated = operator(line)
            if mutated is not None and mutated != line:
                found.append((path, number, line, mutated))
    return found


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["original"]) for row in rows}
    highest = max((int(row["id"][1:]) for row in rows), default=0)
    generator = random.Random(args.seed)
    names = sorted(OPERATORS)
    drawn = []
    plan = [name for name in names if OPERATORS[name][0] == "constraints"][:1]
    while len(plan) < args.count:
        plan.append(generator.choice(names))
    for name in plan:
        kind, operator = OPERATORS[name]
        pool = [c for c in candidates(kind, operator) if (c[0], c[2]) not in taken]
        if not pool:
            raise SystemExit("no line left for operator %s" % name)
        path, number, line, mutated = generator.choice(pool)
        taken.add((path, line))
        # numbers are never reused, also after a row has left the table
        highest += 1
        identifier = "M%02d" % highest
        drawn.append({"id": identifier, "file": path, "line": str(number), "operator": name,
                      "original": line, "mutated": mutated, "status": "listed"})
    write_table(args.table, rows + drawn)
    for row in drawn:
        print("%s %s:%s %s" % (row["id"], row["file"], row["line"], row["operator"]))
    return 0


def check_target(path):
    for pattern, target in CHECKS:
        if re.search(pattern, path):
            return target
    raise SystemExit("no check for %s" % path)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                            text=True, check=True).stdout.split("\n")
    for name in listed:
        if not name or not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = read_table(args.table)
    if not rows:
        print("mutants: table %s is empty" % args.table)
        return 1
    caught = missed = gone = equivalent = 0
    for row in rows:
        if row["status"] == "equivalent":
            equivalent += 1
            print("%s equivalent (listed, not run)" % row["id"])
            continue
        lines = open(row["file"]).read().split("\n")
        found = [index for index, line in enumerate(lines) if line == row["original"]]
        if len(found) != 1:
            gone += 1
            print("%s LINE %s %s (drawn at line %s)" % (row["id"], "GONE" if not found else
                                                      "NOT UNIQUE (%d copies)" % len(found), row["file"], row["line"]))
            continue
        number = found[0] + 1
        if str(number) != row["line"]:
            print("%s line moved from %s to %d" % (row["id"], row["line"], number))
        workspace = os.path.join(args.work, row["id"])
        copy_tree(workspace)
        lines[number - 1] = row["mutated"]
        with open(os.path.join(workspace, row["file"]), "w") as handle:
            handle.write("\n".join(lines))
        target = check_target(row["file"])
        started = time.time()
        result = subprocess.run(["make", "-C", workspace, "BUILD=%s/build" % os.path.abspath(workspace), target],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - started
        digest = hashlib.sha256(result.stdout.encode()).hexdigest()[:8]
        with open(os.path.join(args.work, row["id"] + ".log"), "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            caught += 1
            print("%s caught by %s in %.0f s (%s:%d %s, log %s)" % (row["id"], target, seconds, row["file"],
                                                                    number, row["operator"], digest))
        else:
            missed += 1
            print("%s MISSED by %s (%s:%d %s)" % (row["id"], target, row["file"], number, row["operator"]))
    print("mutants: %d caught, %d missed, %d line gone, %d equivalent" % (caught, missed, gone, equivalent))
    return 0 if missed == 0 and gone == 0 and caught > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, default=4)
    drawing.add_argument("--seed", type=int, required=True)
    running = sub.add_parser("run")
    running.add_argument("--work", default="build/mutants")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
