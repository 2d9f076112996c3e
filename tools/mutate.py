#!/usr/bin/env python3
"""Planted bugs in copies of the tree, as described in tests/mutants/README.md."""

import argparse
import concurrent.futures
import csv
import hashlib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants/table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "status"]
LOG_FIELDS = ["rows", "seed", "count", "under", "exclude", "commit"]

# area checks: the first pattern that matches the file gives the make target and its settings.
# Only the capture bench sees the lanes, the right FIFO and the training, and it is by far the
# longest, so the other bridge files run the monitor and replay benches alone.
CHECKS = [
    (r"^constraints/", "check-constraints"),
    (r"^rtl/core/bf_(tracker|loader|delay_line|track_array|tx_term)\.sv$", "unit-track"),
    (r"^rtl/tech/", "unit-track"),
    (r"^rtl/core/bf_(decimator|comb|apodizer|comp_filter|out_format|backend)\.sv$", "unit-backend"),
    (r"^rtl/bridge/bf_link_tx\.sv$", "unit-link"),
    (r"^rtl/bridge/bf_(capture_side|right_fifo|lane_align|training)\.sv$", "capture-smoke CAPTURE_BENCHES=tb_capture"),
    (r"^rtl/bridge/", "capture-smoke CAPTURE_BENCHES='tb_monitor tb_replay'"),
    (r"^rtl/host/", "host-smoke"),
]

SOURCES = {
    "rtl": ["rtl/core/bf_tracker.sv", "rtl/core/bf_loader.sv", "rtl/core/bf_delay_line.sv",
            "rtl/core/bf_tx_term.sv", "rtl/core/bf_decimator.sv", "rtl/core/bf_comb.sv", "rtl/core/bf_apodizer.sv",
            "rtl/core/bf_comp_filter.sv", "rtl/core/bf_out_format.sv", "rtl/bridge/bf_link_tx.sv",
            "rtl/bridge/bf_capture_side.sv", "rtl/bridge/bf_clock_monitor.sv", "rtl/bridge/bf_event_fifo.sv",
            "rtl/bridge/bf_lane_align.sv", "rtl/bridge/bf_replay_buffers.sv", "rtl/bridge/bf_replay_core.sv",
            "rtl/bridge/bf_replay_left.sv", "rtl/bridge/bf_right_fifo.sv", "rtl/bridge/bf_training.sv",
            "rtl/bridge/bf_trigger_rx.sv",
            "rtl/host/bf_fetch.sv", "rtl/host/bf_host.sv", "rtl/host/bf_host_fifo.sv", "rtl/host/bf_hram_arbiter.sv",
            "rtl/host/bf_hram_ctrl.sv", "rtl/host/bf_hram_host.sv", "rtl/host/bf_reg_bridge.sv",
            "rtl/host/bf_regs.sv", "rtl/host/bf_trace.sv", "rtl/host/bf_usb_port.sv"],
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


def read_table(path, fields=FIELDS):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is not None and reader.fieldnames != fields:
            raise SystemExit("%s: columns %s, expected %s" % (path, ",".join(reader.fieldnames), ",".join(fields)))
        return list(reader)


def write_table(path, rows, fields=FIELDS):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields)
        writer.writeheader()
        writer.writerows(rows)


def inside(path, prefixes):
    return any(path == prefix.rstrip("/") or path.startswith(prefix.rstrip("/") + "/") for prefix in prefixes)


def pool_files(kind, under=None, exclude=()):
    return [path for path in SOURCES[kind] if (not under or inside(path, under)) and not inside(path, exclude)]


def candidates(kind, operator, files):
    found = []
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit("pool file %s is missing" % path)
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


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def draw(args):
    rows = read_table(args.table)
    log = read_table(args.log, LOG_FIELDS)
    taken = {(row["file"], row["original"]) for row in rows}

    # numbers are never reused, also after a row has left the table
    numbers = [int(row["id"][1:]) for row in rows]
    numbers += [int(name[1:]) for entry in log for name in entry["rows"].split()]
    highest = max(numbers, default=0)

    areas = args.under or [None]
    exclude = args.exclude or []
    names = sorted(OPERATORS)
    pooled = [path for kind in SOURCES for path in SOURCES[kind]]
    for prefix in exclude:
        if not any(inside(path, [prefix]) for path in pooled):
            raise SystemExit("nothing to exclude: no pool file under %s" % prefix)
    files = set()
    for area in areas:
        found = [path for kind in SOURCES for path in pool_files(kind, [area] if area else None, exclude)]
        if not found:
            raise SystemExit("no pool file under %s" % area)
        files.update(found)

    # the seed reproduces a draw only on the same files, so they must be committed
    changed = git("status", "--porcelain", "--untracked-files=all", "--", *sorted(files))
    if changed.strip():
        raise SystemExit("pool files differ from the last commit, commit them before drawing:\n" + changed)
    commit = git("rev-parse", "--short=12", "HEAD").strip()

    generator = random.Random(args.seed)
    if args.under:
        plan = []
        for index in range(args.count):
            area = areas[index % len(areas)]
            usable = [name for name in names if pool_files(OPERATORS[name][0], [area], exclude)]
            plan.append((area, generator.choice(usable)))
    else:
        plan = [(None, name) for name in names if OPERATORS[name][0] == "constraints"][:1]
        while len(plan) < args.count:
            plan.append((None, generator.choice(names)))

    drawn = []
    for area, name in plan:
        kind, operator = OPERATORS[name]
        pool = [c for c in candidates(kind, operator, pool_files(kind, [area] if area else None, exclude))
                if (c[0], c[2]) not in taken]
        if not pool:
            raise SystemExit("no line left for operator %s%s" % (name, " under %s" % area if area else ""))
        path, number, line, mutated = generator.choice(pool)
        taken.add((path, line))
        highest += 1
        identifier = "M%02d" % highest
        drawn.append({"id": identifier, "file": path, "line": str(number), "operator": name,
                      "original": line, "mutated": mutated, "status": "listed"})

    write_table(args.table, rows + drawn)
    entry = {"rows": " ".join(row["id"] for row in drawn), "seed": str(args.seed), "count": str(args.count),
             "under": " ".join(args.under or []), "exclude": " ".join(exclude), "commit": commit}
    write_table(args.log, log + [entry], LOG_FIELDS)
    for row in drawn:
        print("%s %s:%s %s" % (row["id"], row["file"], row["line"], row["operator"]))
    print("seed %d on commit %s logged in %s" % (args.seed, commit, args.log))
    return 0


def check_target(path):
    for pattern, target in CHECKS:
        if re.search(pattern, path):
            return target
    return None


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


def make(workspace, target):
    started = time.time()
    command = ["make", "-C", workspace, "BUILD=%s/build" % os.path.abspath(workspace)] + shlex.split(target)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout, time.time() - started


def plant(row, work):
    """Apply one row in its own copy of the tree and judge it; returns the verdict and its line."""
    if not os.path.isfile(row["file"]):
        return "gone", "%s LINE GONE %s (file missing, drawn at line %s)" % (row["id"], row["file"], row["line"])
    lines = open(row["file"]).read().split("\n")
    found = [index for index, line in enumerate(lines) if line == row["original"]]
    if len(found) != 1:
        return "gone", "%s LINE %s %s (drawn at line %s)" % (
            row["id"], "GONE" if not found else "NOT UNIQUE (%d copies)" % len(found), row["file"], row["line"])
    number = found[0] + 1
    moved = "" if str(number) == row["line"] else "%s line moved from %s to %d\n" % (row["id"], row["line"], number)
    target = check_target(row["file"])
    if target is None:
        return "missed", "%s NO CHECK for %s" % (row["id"], row["file"])

    workspace = os.path.join(work, row["id"])
    copy_tree(workspace)
    lines[number - 1] = row["mutated"]
    with open(os.path.join(workspace, row["file"]), "w") as handle:
        handle.write("\n".join(lines))

    # a design fault that does not elaborate would fail every check without being caught
    output = ""
    if OPERATORS[row["operator"]][0] == "rtl":
        status, output, _ = make(workspace, "elaborate")
        if status != 0:
            with open(os.path.join(work, row["id"] + ".log"), "w") as handle:
                handle.write(output)
            return "broken", "%s DOES NOT ELABORATE (%s:%d %s, log %s.log)" % (
                row["id"], row["file"], number, row["operator"], row["id"])

    status, checked, seconds = make(workspace, target)
    output += checked
    digest = hashlib.sha256(checked.encode()).hexdigest()[:8]
    with open(os.path.join(work, row["id"] + ".log"), "w") as handle:
        handle.write(output)
    if status != 0:
        return "caught", "%s%s caught by %s in %.0f s (%s:%d %s, log %s)" % (
            moved, row["id"], target, seconds, row["file"], number, row["operator"], digest)
    return "missed", "%s%s MISSED by %s in %.0f s (%s:%d %s)" % (
        moved, row["id"], target, seconds, row["file"], number, row["operator"])


def run(args):
    rows = read_table(args.table)
    if args.only:
        unknown = sorted(set(args.only) - {row["id"] for row in rows})
        if unknown:
            print("mutants: no row %s in %s" % (" ".join(unknown), args.table))
            return 1
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print("mutants: table %s is empty" % args.table)
        return 1
    os.makedirs(args.work, exist_ok=True)

    counts = {"caught": 0, "missed": 0, "gone": 0, "broken": 0, "equivalent": 0}
    planted = []
    for row in rows:
        if row["status"] == "equivalent":
            counts["equivalent"] += 1
            print("%s equivalent (listed, not run)" % row["id"])
        else:
            planted.append(row)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for verdict, line in pool.map(lambda row: plant(row, args.work), planted):
            counts[verdict] += 1
            print(line, flush=True)

    print("mutants: %(caught)d caught, %(missed)d missed, %(gone)d line gone, %(broken)d not elaborated, "
          "%(equivalent)d equivalent" % counts)
    failed = counts["missed"] + counts["gone"] + counts["broken"]
    return 0 if failed == 0 and counts["caught"] > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, default=4)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--under", nargs="+", metavar="FOLDER",
                         help="draw only from pool files under these folders, one row from each in turn")
    drawing.add_argument("--exclude", nargs="+", metavar="PATH", help="leave these pool files or folders out")
    drawing.add_argument("--log", help="draw log, by default draws.csv beside the table")
    running = sub.add_parser("run")
    running.add_argument("--work", default="build/mutants")
    running.add_argument("--only", nargs="+", metavar="ID")
    running.add_argument("--jobs", type=int, default=1, help="rows run side by side")
    args = parser.parse_args()
    if args.command == "draw":
        if args.log is None:
            args.log = os.path.join(os.path.dirname(args.table), "draws.csv")
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
