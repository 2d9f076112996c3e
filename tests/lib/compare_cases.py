#!/usr/bin/env python3
"""Compare core case folders written at an earlier image-point lag with the
committed ones.

  git archive 558268e tests/cases | tar -x -C /tmp/release-2.0
  python3 tests/lib/compare_cases.py --old /tmp/release-2.0/tests/cases --shift 512 \\
      --same core_short core_steep --model core_jump

A case named with --same must be the old case moved by the shift: every start
step and jump step of its sets, every line of its tracker outputs and its
latency, with the set's lag word added, and every other file equal. A case
named with --model may have another window. Its old sets, moved by the shift,
are run through the current model at the old window length, and the samples
must equal the old expected files. The committed files of such a case are
compared sample by sample where the windows overlap, for information.
"""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import core, geometry, tables  # noqa: E402
from model.gen_cases import read_emission, read_expected  # noqa: E402

BLOCK = geometry.BEAM_BLOCK_WORDS
JUMP_STEP_WORD = geometry.GENERATOR_OFFSET + 9


def read_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def moved_set(words, shift):
    """The words of an old set with its start and jump steps moved and the lag word written."""
    words = list(words)
    for b in range(geometry.BEAMS):
        base = b * BLOCK
        for i in range(geometry.CHANNELS):
            first = base + geometry.ENTRY_OFFSET + geometry.ENTRY_WORDS * i
            step = (words[first] & 0x7FFF) + shift
            if step >> geometry.STEP_BITS:
                raise ValueError("start step %d does not fit 15 bits" % step)
            words[first] = words[first] & 0x8000 | step
        if words[base + geometry.GENERATOR_OFFSET] == geometry.TX_FRONT:
            words[base + JUMP_STEP_WORD] += shift
        words[base + geometry.LAG_WORD] = geometry.IMAGE_LAG
    return words


def compare_same(old, new, shift):
    """Differences between an old case moved by the shift and the new one."""
    problems = []
    old_case = json.loads((old / "case.json").read_text())
    new_case = json.loads((new / "case.json").read_text())
    if new_case["latency"] != old_case["latency"] + shift:
        problems.append("latency %d against %d" % (new_case["latency"], old_case["latency"]))
    for key in ("window", "held_rule", "cic_order", "sets", "emissions"):
        if old_case[key] != new_case[key]:
            problems.append("case.json %s differs" % key)

    for index in old_case["sets"]:
        name = "set_%d.hex" % index
        old_words = [int(line, 16) for line in read_lines(old / name)]
        new_words = [int(line, 16) for line in read_lines(new / name)]
        wrong = [w for w, (a, b) in enumerate(zip(moved_set(old_words, shift), new_words)) if a != b]
        if wrong or len(old_words) != len(new_words):
            problems.append("%s: words %s differ" % (name, wrong[:8]))

    for emission in old_case["emissions"]:
        k = emission["number"]
        for name in ("emission_%d.hex" % k, "expected_%d.hex" % k, "stages/dec_%d.hex" % k,
                     "stages/beam_%d.hex" % k):
            if read_lines(old / name) != read_lines(new / name):
                problems.append("%s differs" % name)
        old_x = read_lines(old / "stages" / ("x_%d.hex" % k))
        new_x = read_lines(new / "stages" / ("x_%d.hex" % k))
        idle = "%032x %032x 0" % (0, 0)
        if new_x[:shift] != [idle] * shift:
            problems.append("x_%d.hex: tracker outputs in the first %d steps" % (k, shift))
        if new_x[shift:] != old_x:
            wrong = next((n for n, (a, b) in enumerate(zip(old_x, new_x[shift:])) if a != b),
                         min(len(old_x), len(new_x) - shift))
            problems.append("x_%d.hex: step %d of the old case differs from step %d"
                            % (k, wrong, wrong + shift))
    return problems


def model_samples(bits, pset, window_bits, span=core.GAIN_SPAN):
    """run_emission without its WINDOW limits, so that an old window can be rerun."""
    x, _ = core.run_trackers(bits, pset, window_bits)
    s = core.decimate(x, window_bits)
    weight = core.apodization_weights(pset, s.shape[0])
    gain = core.advance_gain(pset, s.shape[0], span)
    return core.beam_output(s, weight, tables.FIR, gain)[3]


def compare_model(old, new, shift):
    """(problems, notes) of a case rerun through the current model at its old window."""
    problems, notes = [], []
    old_case = json.loads((old / "case.json").read_text())
    new_case = json.loads((new / "case.json").read_text())
    window_bits = old_case["window"] * 16
    sets = {}
    for index in old_case["sets"]:
        words = [int(line, 16) for line in read_lines(old / ("set_%d.hex" % index))]
        sets[index] = geometry.ParameterSet.from_words(moved_set(words, shift))

    for emission in old_case["emissions"]:
        k = emission["number"]
        bits = read_emission(old / ("emission_%d.hex" % k))
        expected = read_expected(old / ("expected_%d.hex" % k))
        out = model_samples(bits, sets[emission["set_index"]], window_bits)
        wrong = int(np.count_nonzero(out != expected))
        if wrong or out.shape != expected.shape:
            problems.append("emission %d: %d of %d samples differ from the old case"
                            % (k, wrong, expected.size))
        else:
            notes.append("emission %d: %d samples equal at the old window of %d bits"
                         % (k, expected.size, window_bits))

        committed = read_expected(new / ("expected_%d.hex" % k))
        length = min(committed.shape[1], expected.shape[1])
        equal = committed[:, :length] == expected[:, :length]
        first = [int(np.argmin(row)) if not row.all() else length for row in equal]
        notes.append("emission %d: committed WINDOW %d equals the old WINDOW %d in %d of %d "
                     "overlapping samples, first difference per beam at %s"
                     % (k, new_case["window"], old_case["window"], int(equal.sum()), equal.size, first))
    return problems, notes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, type=Path, help="folder of the old case folders")
    parser.add_argument("--new", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--shift", type=int, required=True, help="lag increase in steps")
    parser.add_argument("--same", nargs="*", default=[], help="cases that must be equal after the shift")
    parser.add_argument("--model", nargs="*", default=[], help="cases rerun through the model")
    arguments = parser.parse_args(argv)
    if not arguments.same and not arguments.model:
        parser.error("name at least one case")

    failures = 0
    for name in arguments.same + arguments.model:
        old, new = arguments.old / name, arguments.new / name
        try:
            if name in arguments.same:
                problems, notes = compare_same(old, new, arguments.shift), []
            else:
                problems, notes = compare_model(old, new, arguments.shift)
        except (OSError, ValueError, KeyError) as error:
            problems, notes = ["cannot compare: %s" % error], []
        for note in notes:
            print("%s: %s" % (name, note))
        for problem in problems:
            print("%s: FAIL %s" % (name, problem))
        if not problems and name in arguments.same:
            print("%s: equal to the old case moved by %d steps" % (name, arguments.shift))
        failures += bool(problems)

    print("%d of %d cases differ" % (failures, len(arguments.same) + len(arguments.model)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
