#!/usr/bin/env python3
"""Line coverage of the synthesizable RTL by the top-level testbench."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CoverageError(Exception):
    pass


def read_tests(paths, groups):
    tests = []
    for path in paths:
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 5 or fields[3] not in ("pass", "fail"):
                raise CoverageError("%s:%d: unparsed line: %s" % (path, number, raw.rstrip()))
            name, bench, simulator, expect, test_groups = fields[:5]
            if set(test_groups.split(",")) & set(groups):
                tests.append({"name": name, "bench": bench, "simulator": simulator, "expect": expect})
    if not tests:
        raise CoverageError("no test of the groups %s in %s" % (",".join(groups), " ".join(paths)))
    return tests


def run_one(test, runner, build, log_dir):
    environment = dict(os.environ, COVERAGE="1", BUILD=build)
    log = os.path.join(log_dir, test["name"] + ".out")
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.call([runner, test["name"]], cwd=ROOT, env=environment,
                                     stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        text = open(log).read()
    except OSError as error:
        return False, "%s: %s" % (test["name"], error)
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    good = status == 0 and bool(summary) and summary[-1][1] == "0" and summary[-1][0] != "0"
    lines = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
    return good, "%s (%d s): %s" % (test["name"], time.time() - start, " | ".join(lines) or "no result line")


# The first run of each bench and simulator builds it and makes its inputs.
# The first runs of one bench go in turn and the others start after them, so
# that no two runs build into one folder.
def run_tests(tests, runner, build, log_dir, jobs):
    firsts, keys = {}, set()
    for test in tests:
        key = (test["bench"], test["simulator"])
        if key not in keys:
            keys.add(key)
            firsts.setdefault(test["bench"], []).append(test["name"])
    waits = {}
    for test in tests:
        chain = firsts[test["bench"]]
        waits[test["name"]] = chain[:chain.index(test["name"])] if test["name"] in chain else chain

    done = {test["name"]: threading.Event() for test in tests}
    passed = {}
    failures = []
    slots = threading.Semaphore(jobs)
    printing = threading.Lock()

    def task(test):
        for name in waits[test["name"]]:
            done[name].wait()
        if all(passed[name] for name in waits[test["name"]]):
            with slots:
                good, note = run_one(test, runner, build, log_dir)
        else:
            good, note = False, "%s: not run, an earlier run of its bench failed" % test["name"]
        with printing:
            print(("ok   " if good else "FAIL ") + note, flush=True)
            if not good:
                failures.append((test["name"], note))
        passed[test["name"]] = good
        done[test["name"]].set()

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(tests)) as pool:
        for future in [pool.submit(task, test) for test in tests]:
            future.result()
    return failures


def rtl_files(path):
    files = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not files:
        raise CoverageError("%s lists no file" % path)
    return files


# Verilator counts lines of procedural blocks only, so a file of declarations,
# continuous assignments and instances has no data. Only the branch of an
# `ifdef that is built is looked at (no macro is defined for the top bench).
def has_procedural_block(path):
    text = re.sub(r"/\*.*?\*/", "", open(os.path.join(ROOT, path)).read(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    kept, active = [], [True]
    for line in text.splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b", line)
        if not directive:
            if all(active):
                kept.append(line)
            continue
        word = directive.group(1)
        if word in ("ifdef", "ifndef"):
            active.append(word == "ifndef")
        elif word == "else":
            active[-1] = not active[-1]
        elif word == "elsif":
            raise CoverageError("%s: `elsif is not handled" % path)
        elif len(active) > 1:
            active.pop()
    return re.search(r"\b(always|always_ff|always_comb|always_latch|initial)\b", "\n".join(kept)) is not None


def merge(dat_files, out_dir):
    tool = shutil.which("verilator_coverage")
    if tool is None:
        raise CoverageError("verilator_coverage is not on PATH")
    info = os.path.join(out_dir, "merged.info")
    for arguments in (["--write", os.path.join(out_dir, "merged.dat")], ["--write-info", info],
                      ["--annotate", os.path.join(out_dir, "annotated")]):
        result = subprocess.run([tool] + arguments + dat_files, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise CoverageError("verilator_coverage %s failed: %s" % (arguments[0], result.stderr.strip()))
    return info


def read_info(path):
    counts = {}
    current = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if line.startswith("SF:"):
            current = os.path.normpath(os.path.join(ROOT, line[3:]))
            counts.setdefault(current, {})
        elif line.startswith("DA:"):
            if current is None:
                raise CoverageError("%s:%d: line record outside a file" % (path, number))
            fields = line[3:].split(",")
            line_number, count = int(fields[0]), int(fields[1])
            counts[current][line_number] = max(counts[current].get(line_number, 0), count)
        elif line == "end_of_record":
            current = None
        elif line and not line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN")):
            raise CoverageError("%s:%d: unparsed line: %s" % (path, number, line))
    return counts


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


def table(files, counts, merged_tests, notes, title):
    rows, missing, without_code = [], [], []
    total_lines = total_covered = 0
    for path in files:
        lines = counts.get(os.path.normpath(os.path.join(ROOT, path)), {})
        if not lines:
            if has_procedural_block(path):
                missing.append(path)
            else:
                without_code.append(path)
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((path, len(lines), covered, [n for n, count in lines.items() if count == 0]))
        total_lines += len(lines)
        total_covered += covered
    if missing:
        raise CoverageError("no coverage data for " + ", ".join(missing))

    width = max(len(path) for path in files)
    text = [title % len(merged_tests), ""]
    text.append("%-*s  %6s  %7s  %7s" % (width, "file", "lines", "covered", "percent"))
    for path, lines, covered, _ in rows:
        text.append("%-*s  %6d  %7d  %7.1f" % (width, path, lines, covered, 100.0 * covered / lines))
    text.append("%-*s  %6d  %7d  %7.1f" % (width, "total", total_lines, total_covered,
                                           100.0 * total_covered / total_lines))
    text.append("")
    if without_code:
        text.append("No procedural block, so no line counted: " + ", ".join(without_code))
    text.append("Tests merged: " + " ".join(merged_tests))
    text.extend(notes)
    text += ["", "Lines never reached"]
    for path, _, _, uncovered in rows:
        if uncovered:
            text.append("%s: %s" % (path, ranges(uncovered)))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", default="ci,review", help="groups of the test list, comma-separated")
    parser.add_argument("--list", action="append", help="test list, default every tests/top/*.list")
    parser.add_argument("--runner", default=os.path.join(ROOT, "tests/top/run.sh"))
    parser.add_argument("--files", default=os.path.join(ROOT, "rtl/files.f"))
    parser.add_argument("--build", default=os.environ.get("BUILD", os.path.join(ROOT, "build")))
    parser.add_argument("--output", help="table file, default BUILD/coverage/coverage.txt")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--no-run", action="store_true", help="merge the .dat files of an earlier run")
    options = parser.parse_args()

    build = os.path.abspath(options.build)
    output = options.output or os.path.join(build, "coverage", "coverage.txt")
    out_dir = os.path.dirname(os.path.abspath(output))
    dat_dir = os.path.join(build, "verif-top-coverage", "coverage")
    os.makedirs(out_dir, exist_ok=True)
    os.makedirs(dat_dir, exist_ok=True)

    try:
        lists = options.list or sorted(glob.glob(os.path.join(ROOT, "tests/top/*.list")))
        tests = read_tests(lists, options.groups.split(","))
        files = rtl_files(options.files)

        started = time.time()
        failures = []
        if not options.no_run:
            failures = run_tests(tests, os.path.abspath(options.runner), build, out_dir, options.jobs)
        failed = {name for name, _ in failures}

        # only passing Verilator runs count, and each must have left its own .dat; the table of a
        # run with failures is still written, and the run fails
        merged = [t["name"] for t in tests if t["simulator"] == "verilator" and t["expect"] == "pass"
                  and t["name"] not in failed]
        if not merged:
            raise CoverageError("no Verilator test that must pass in the groups %s" % options.groups)
        dat_files = []
        for name in merged:
            path = os.path.join(dat_dir, name + ".dat")
            if not os.path.isfile(path):
                raise CoverageError("%s has no coverage file %s" % (name, path))
            if not options.no_run and os.path.getmtime(path) < started:
                raise CoverageError("coverage file %s is older than this run" % path)
            dat_files.append(path)

        notes = []
        other = [t["name"] for t in tests if t["simulator"] != "verilator"]
        if other:
            notes.append("Run without coverage (not Verilator): " + " ".join(other))
        bad_input = [t["name"] for t in tests if t["simulator"] == "verilator" and t["expect"] == "fail"]
        if bad_input:
            notes.append("Run, not merged (must fail on a bad input): " + " ".join(bad_input))
        if failed:
            notes.append("Failed, not merged: " + " ".join(sorted(failed)))

        counts = read_info(merge(dat_files, out_dir))
        title = "Line coverage of %s by %%d tests of %s" % (os.path.relpath(options.files, ROOT),
                                                             " ".join(os.path.relpath(path, ROOT) for path in lists))
        text = table(files, counts, merged, notes, title)
    except (CoverageError, OSError, ValueError) as error:
        print("FAIL coverage: %s" % error)
        return 1

    open(output, "w").write(text)
    print(text, end="")
    print("coverage table written to %s" % output)
    if failures:
        print("FAIL coverage: %d of %d tests failed" % (len(failures), len(tests)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
