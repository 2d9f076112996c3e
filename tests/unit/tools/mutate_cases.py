#!/usr/bin/env python3
"""Runs tools/mutate.py on a made-up tree whose listed line has moved, gone or been copied."""

import os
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


if __name__ == "__main__":
    sys.exit(0 if run(sys.argv[1]) else 1)
