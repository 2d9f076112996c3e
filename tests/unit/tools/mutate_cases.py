#!/usr/bin/env python3
"""Runs tools/mutate.py on made-up trees and tables."""

import csv
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

LINE = 'FREQUENCY PORT "osc_clk" 25.0 MHz;'
TABLE = ('id,file,line,operator,original,mutated,status\n'
         'M01,constraints/bf_top.lpf,1,constraint-frequency,"FREQUENCY PORT ""osc_clk"" 25.0 MHz;",'
         '"FREQUENCY PORT ""osc_clk"" 12.5 MHz;",listed\n')

# a stand-in for the constraints check that fails on the halved clock
MAKEFILE = "check-constraints:\n\tgrep -q 'osc_clk\" 25.0 MHz' constraints/bf_top.lpf\n"

CONSTRAINTS = {
    "moved": ['LOCATE COMP "osc_clk" SITE "A1";', 'IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;', LINE, ""],
    "gone": ['LOCATE COMP "osc_clk" SITE "A1";', 'FREQUENCY PORT "osc_clk" 24.0 MHz;', ""],
    "copied": [LINE, 'LOCATE COMP "osc_clk" SITE "A1";', LINE, ""],
}


def run(case):
    with tempfile.TemporaryDirectory() as tree:
        os.makedirs(os.path.join(tree, "constraints"))
        with open(os.path.join(tree, "constraints", "bf_top.lpf"), "w") as handle:
            handle.write("\n".join(CONSTRAINTS[case]))
        with open(os.path.join(tree, "Makefile"), "w") as handle:
            handle.write(MAKEFILE)
        with open(os.path.join(tree, "table.csv"), "w") as handle:
            handle.write(TABLE)
        subprocess.run(["git", "init", "-q"], cwd=tree, check=True)
        work = os.path.join(tree, "work")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "mutate.py"), "--table", "table.csv",
                                 "run", "--work", work], cwd=tree, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="")
        if case == "moved":
            copy = os.path.join(work, "M01", "constraints", "bf_top.lpf")
            mutated = open(copy).read().split("\n") if os.path.exists(copy) else []
            return (result.returncode == 0 and "M01 line moved from 1 to 3" in result.stdout
                    and "M01 caught" in result.stdout and mutated[2:3] == [LINE.replace("25.0", "12.5")])
        if case == "gone":
            return result.returncode == 1 and "M01 LINE GONE" in result.stdout
        return result.returncode == 1 and "M01 LINE NOT UNIQUE (2 copies)" in result.stdout


def mutate(tree, *arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "tools", "mutate.py")] + list(arguments), cwd=tree,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def commit_tree(tree):
    for command in (["init", "-q"], ["add", "-A"],
                    ["-c", "user.name=test", "-c", "user.email=test@localhost", "commit", "-q", "-m", "tree"]):
        subprocess.run(["git"] + command, cwd=tree, check=True)
    return subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=tree, check=True,
                          capture_output=True, text=True).stdout.strip()


def design_tree(tree, table=TABLE.split("\n")[0] + "\n"):
    for folder in ("rtl/bridge", "rtl/host"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
    with open(os.path.join(tree, "table.csv"), "w") as handle:
        handle.write(table)


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def draw_under():
    """Rows alternate between the folders, the seed and commit are logged, and the draw repeats."""
    drawn = []
    for _ in range(2):
        with tempfile.TemporaryDirectory() as tree:
            design_tree(tree)
            commit = commit_tree(tree)
            result = mutate(tree, "--table", "table.csv", "draw", "--count", "4", "--seed", "11",
                            "--under", "rtl/bridge", "rtl/host")
            print(result.stdout, end="")
            if result.returncode != 0:
                return False
            rows = read_rows(os.path.join(tree, "table.csv"))
            log = read_rows(os.path.join(tree, "draws.csv"))
            folders = [row["file"].rsplit("/", 1)[0] for row in rows]
            if ([row["id"] for row in rows] != ["M01", "M02", "M03", "M04"]
                    or folders != ["rtl/bridge", "rtl/host", "rtl/bridge", "rtl/host"]
                    or any(row["operator"] not in ("swap-operator", "off-by-one", "invert-condition") for row in rows)
                    or log != [{"rows": "M01 M02 M03 M04", "seed": "11", "count": "4",
                                "under": "rtl/bridge rtl/host", "exclude": "", "commit": commit}]):
                return False
            drawn.append([(row["file"], row["original"], row["mutated"]) for row in rows])
    return drawn[0] == drawn[1]


def draw_exclude():
    """Excluded files give no row and are logged, and an exclusion that names no pool file stops the draw."""
    excluded = ["rtl/bridge/bf_link_tx.sv", "rtl/bridge/bf_training.sv", "rtl/bridge/bf_replay_core.sv"]
    with tempfile.TemporaryDirectory() as tree:
        design_tree(tree)
        commit_tree(tree)
        result = mutate(tree, "--table", "table.csv", "draw", "--count", "12", "--seed", "7",
                        "--under", "rtl/bridge", "--exclude", *excluded)
        print(result.stdout, end="")
        rows = read_rows(os.path.join(tree, "table.csv"))
        log = read_rows(os.path.join(tree, "draws.csv"))
        if (result.returncode != 0 or len(rows) != 12 or any(row["file"] in excluded for row in rows)
                or log[0]["exclude"] != " ".join(excluded)):
            return False
        typo = mutate(tree, "--table", "table.csv", "draw", "--count", "1", "--seed", "7",
                      "--under", "rtl/bridge", "--exclude", "rtl/bridge/bf_link.sv")
        print(typo.stdout, end="")
        return typo.returncode != 0 and len(read_rows(os.path.join(tree, "table.csv"))) == 12


def draw_uncommitted():
    """A pool file changed after the last commit stops the draw and leaves the table alone."""
    with tempfile.TemporaryDirectory() as tree:
        design_tree(tree)
        commit_tree(tree)
        with open(os.path.join(tree, "rtl/host/bf_regs.sv"), "a") as handle:
            handle.write("\n")
        result = mutate(tree, "--table", "table.csv", "draw", "--count", "2", "--seed", "11", "--under", "rtl/host")
        print(result.stdout, end="")
        return (result.returncode != 0 and "commit them before drawing" in result.stdout
                and read_rows(os.path.join(tree, "table.csv")) == []
                and not os.path.exists(os.path.join(tree, "draws.csv")))


def draw_numbers():
    """A row that has left the table keeps its number: the log names M02, so the next row is M03."""
    with tempfile.TemporaryDirectory() as tree:
        design_tree(tree, TABLE)
        with open(os.path.join(tree, "draws.csv"), "w") as handle:
            handle.write("rows,seed,count,under,exclude,commit\nM01 M02,5,2,,,0123456789ab\n")
        commit_tree(tree)
        result = mutate(tree, "--table", "table.csv", "draw", "--count", "1", "--seed", "3", "--under", "rtl/bridge")
        print(result.stdout, end="")
        rows = read_rows(os.path.join(tree, "table.csv"))
        return result.returncode == 0 and [row["id"] for row in rows] == ["M01", "M03"]


# stand-in checks: elaboration fails on a fault marked BROKEN, the capture check on a fault marked
# CAUGHT or when it is not told its benches
STAND_IN = ("elaborate:\n\t! grep -rq BROKEN rtl\n"
            "capture-smoke:\n\ttest \"$(CAPTURE_BENCHES)\" = \"tb_monitor tb_replay\"\n\t! grep -rq CAUGHT rtl\n"
            "host-smoke:\n\ttrue\n")


def verdicts():
    """Caught, missed, not elaborated and unmapped rows; only a table of caught rows passes."""
    line = "  assign full = count == DEPTH;"
    rows = [("M01", "rtl/bridge/bf_example.sv", "  assign full = count != DEPTH; // CAUGHT"),
            ("M02", "rtl/host/bf_example.sv", "  assign full = count != DEPTH;"),
            ("M03", "rtl/bridge/bf_example.sv", "  assign full = count != DEPTH BROKEN;"),
            ("M04", "rtl/top/bf_example.sv", "  assign full = count != DEPTH;"),
            ("M05", "rtl/bridge/bf_example.sv", "  assign full = count != DEPTH;")]
    table = TABLE.split("\n")[0] + "\n" + "".join(
        '%s,%s,2,swap-operator,%s,%s,listed\n' % (name, path, line, mutated) for name, path, mutated in rows)
    expected = {"all": (1, ["M01 caught by capture-smoke", "M02 MISSED by host-smoke", "M03 DOES NOT ELABORATE",
                            "M04 NO CHECK for rtl/top/bf_example.sv",
                            "M05 MISSED by capture-smoke CAPTURE_BENCHES='tb_monitor tb_replay'",
                            "mutants: 1 caught, 3 missed, 0 line gone, 1 not elaborated"]),
                "caught": (0, ["M01 caught by capture-smoke", "mutants: 1 caught, 0 missed"])}
    for name, (status, messages) in expected.items():
        with tempfile.TemporaryDirectory() as tree, tempfile.TemporaryDirectory() as work:
            for folder in ("rtl/bridge", "rtl/host", "rtl/top"):
                os.makedirs(os.path.join(tree, folder))
                with open(os.path.join(tree, folder, "bf_example.sv"), "w") as handle:
                    handle.write("module bf_example;\n%s\nendmodule\n" % line)
            with open(os.path.join(tree, "Makefile"), "w") as handle:
                handle.write(STAND_IN)
            with open(os.path.join(tree, "table.csv"), "w") as handle:
                handle.write(table)
            commit_tree(tree)
            only = ["--only", "M01"] if name == "caught" else []
            result = mutate(tree, "--table", "table.csv", "run", "--work", work, "--jobs", "2", *only)
            print(result.stdout, end="")
            if result.returncode != status or any(message not in result.stdout for message in messages):
                return False
    return True


def mapping():
    """Bridge rows go to the capture testbenches, host rows to the host testbench, the link transmitter to its own."""
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import mutate as runner
    expected = {"rtl/bridge/bf_training.sv": "capture-smoke CAPTURE_BENCHES=tb_capture",
                "rtl/bridge/bf_replay_core.sv": "capture-smoke CAPTURE_BENCHES='tb_monitor tb_replay'",
                "rtl/bridge/bf_link_tx.sv": "unit-link", "rtl/host/bf_regs.sv": "host-smoke",
                "rtl/host/bf_fetch.sv": "host-smoke", "rtl/core/bf_loader.sv": "unit-track",
                "constraints/bf_top.lpf": "check-constraints", "rtl/top/bf_top.sv": None}
    wrong = {path: runner.check_target(path) for path, target in expected.items()
             if runner.check_target(path) != target}
    pooled = [path for path in runner.SOURCES["rtl"] if path.startswith(("rtl/bridge/", "rtl/host/"))]
    unmapped = [path for path in pooled if runner.check_target(path) is None]
    for path, target in wrong.items():
        print("%s goes to %s" % (path, target))
    for path in unmapped:
        print("%s has no check" % path)
    return not wrong and not unmapped and len(pooled) >= 20


CASES = {"draw_under": draw_under, "draw_exclude": draw_exclude, "draw_uncommitted": draw_uncommitted,
         "draw_numbers": draw_numbers,
         "verdicts": verdicts, "mapping": mapping}


if __name__ == "__main__":
    case = sys.argv[1]
    sys.exit(0 if (CASES[case]() if case in CASES else run(case)) else 1)
