"""Delay sweeps for tb_training_rule and the check of its results against the model."""

import argparse
import random
import sys

from model import training

CASES = 40
STREAMS = 33


def random_runs(generator):
    while True:
        failing, state = [], generator.random() < 0.5
        while len(failing) < training.TAPS:
            failing += [state] * generator.randint(1, generator.choice((8, 40, 120)))
            state = not state
        failing = failing[:training.TAPS]
        if training.longest_run(failing)[0] >= training.MIN_EYE:
            return failing


def sweep_for(generator, stream):
    """Lane 0 always passes, and only the trigger (searched last) may fail the training."""
    if stream == 0:
        return [False] * training.TAPS
    kind = generator.random()
    if kind < 0.6:
        failing = generator.uniform(1740.0, 2400.0)
        return training.failing_taps(generator.uniform(0.0, training.BIT_PS), failing,
                                     generator.choice((22.5, 25.0, 27.5)))
    if kind < 0.9:
        return random_runs(generator)
    if stream != STREAMS - 1:
        return [False] * training.TAPS
    if kind < 0.95:
        return [True] * training.TAPS
    start, width = generator.randrange(training.TAPS), generator.randint(1, 6)
    return [not start <= tap < start + width for tap in range(training.TAPS)]


def write(seed, path):
    generator = random.Random(seed)
    with open(path, "w") as out:
        for _ in range(CASES * STREAMS):
            failing = sweep_for(generator, _ % STREAMS)
            out.write("%032x\n" % sum(1 << tap for tap, fails in enumerate(failing) if fails))


def check(seed, maps_path, results_path):
    sweeps = [[bool(int(line, 16) >> tap & 1) for tap in range(training.TAPS)]
              for line in open(maps_path)]
    streams = errors = 0
    for line in open(results_path):
        if line.startswith("end"):
            continue
        case, stream, tap, width, low, high, low_flag, high_flag, limit = map(int, line.split())
        failing = sweeps[case * STREAMS + stream]
        eye = training.sampling_point(failing, "trigger" if stream == STREAMS - 1 else "lane")
        if eye is None:
            expected = (0, training.longest_run(failing)[0], 0, 0, 0, 0, 0)
        else:
            expected = (eye.tap, eye.width, eye.low_margin, eye.high_margin, int(eye.low_estimated),
                        int(eye.high_estimated), int(eye.low_estimated or eye.high_estimated))
        got = (tap, width, low, high, low_flag, high_flag, limit)
        streams += 1
        if got != expected:
            errors += 1
            if errors <= 8:
                print(f"case {case} stream {stream}: tap, eye, margins, flags {got}, the model gives {expected}")
    if streams != CASES * STREAMS:
        print(f"{streams} streams reported, {CASES * STREAMS} expected")
        errors += 1
    print(f"seed {seed}: {streams} streams, {errors} differ from the model")
    return errors == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--maps", required=True)
    parser.add_argument("--results")
    args = parser.parse_args()
    if args.action == "write":
        write(args.seed, args.maps)
        return 0
    return 0 if check(args.seed, args.maps, args.results) else 1


if __name__ == "__main__":
    sys.exit(main())
