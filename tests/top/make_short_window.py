#!/usr/bin/env python3
"""Expected samples of the core_short emission captured with a shorter
window, for the top-level tests that lower WINDOW. Writes expected_0.hex in
the layout of model.gen_cases into the given folder.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import core  # noqa: E402
from model.gen_cases import read_emission, read_set, twos, write_lines  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", type=pathlib.Path, help="the core_short case folder")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--window", type=int, default=core.WINDOW_MIN)
    arguments = parser.parse_args()

    bits = read_emission(arguments.case / "emission_0.hex")[:, :arguments.window * 16]
    pset = read_set(arguments.case / "set_0.hex")
    out = core.run_emission(bits, pset, arguments.window)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    write_lines(str(arguments.folder / "expected_0.hex"),
                ["%016x" % sum(twos(out[b, j], 16) << (16 * b) for b in range(4))
                 for j in range(out.shape[1])])
    print("window %d: %d samples written to %s" % (arguments.window, out.shape[1], arguments.folder))


if __name__ == "__main__":
    main()
