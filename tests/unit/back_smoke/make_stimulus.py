"""Per-cycle stimulus and expected outputs of bf_backend from the model's
stage files of one case folder (tests/cases/<case>)."""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model.core import CORE_LATENCY  # noqa: E402
from model.geometry import IMAGE_LAG, SET_WORDS  # noqa: E402

GAP = 16
BANK_HOLD = IMAGE_LAG + 80
RESTART_STEP = IMAGE_LAG + 2
HEADER_CYCLE = RESTART_STEP + 1
FIRST_SAMPLE_CYCLE = RESTART_STEP + 10
FIRST_WRITE = 16


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def emission_word(number, set_index, buffer, window, parity):
    """bf_pkg::emission_t packed, number in the top bits."""
    value = number
    value = (value << 10) | set_index
    value = (value << 1) | buffer
    value = (value << 11) | window
    value = (value << 1) | parity
    value = (value << 1) | 0
    value = (value << 4) | 0
    return value


def bank_word(buffer, address, data):
    return (1 << 27) | (buffer << 26) | (address << 16) | data


def build(case_folder, repeats, corrupt):
    with open(os.path.join(case_folder, "case.json")) as handle:
        case = json.load(handle)
    window = case["window"]
    window_bits = window * 16
    samples = window * 2
    if case["latency"] != CORE_LATENCY:
        raise ValueError("case latency %d, RTL latency %d" % (case["latency"], CORE_LATENCY))

    sets = {}
    for index in case["sets"]:
        words = [int(w[0], 16) for w in read_lines(os.path.join(case_folder, "set_%d.hex" % index))]
        if len(words) != SET_WORDS:
            raise ValueError("set %d has %d words" % (index, len(words)))
        sets[index] = words

    # repeat a single emission with every restart phase modulo 8
    records = case["emissions"]
    plan = []
    for k in range(max(repeats, len(records))):
        record = records[k % len(records)]
        plan.append({"number": k, "source": record["number"], "set": record["set_index"],
                     "buffer": k % 2, "parity": k % 2, "extra": (3 * k) % 8 + (k // 8) * 5})

    # a bank is rewritten only once its previous emission has let it go, and a marker that waits
    # for its bank moves by whole decimation periods, so the restart phases stay those of the plan
    port_free = FIRST_WRITE
    release = [0, 0]
    content = [None, None]
    writes = []
    marker = 0
    for entry in plan:
        buffer = entry["buffer"]
        if content[buffer] != entry["set"]:
            start = max(port_free, release[buffer])
            port_free = start + SET_WORDS
            content[buffer] = entry["set"]
            writes.append((start, entry))
            while marker <= port_free:
                marker += 8
        entry["marker"] = marker
        release[buffer] = marker + window_bits + BANK_HOLD
        marker += window_bits + GAP + entry["extra"]
    total = plan[-1]["marker"] + CORE_LATENCY + 8 * samples + 64

    bank = [0] * total
    nonzero = [0] * total
    positive = [0] * total
    du = [0] * total
    restart = [0] * total
    emission = [0] * total
    header = [0] * total
    valid = [0] * total
    last = [0] * total
    out = [0] * total
    dec_checks = []
    y_checks = []

    for start, entry in writes:
        for address, data in enumerate(sets[entry["set"]]):
            if bank[start + address]:
                raise ValueError("bank writes overlap")
            bank[start + address] = bank_word(entry["buffer"], address, data)

    for entry in plan:
        source = entry["source"]
        m = entry["marker"]
        stages = os.path.join(case_folder, "stages")
        for n, (nz, pos, beam_du) in enumerate(read_lines(os.path.join(stages, "x_%d.hex" % source))):
            nz, pos = int(nz, 16), int(pos, 16)
            if nonzero[m + n + 2] & nz:
                raise ValueError("emissions overlap at cycle %d" % (m + n + 2))
            nonzero[m + n + 2] |= nz
            positive[m + n + 2] |= pos
            du[m + n + 2] |= int(beam_du, 16)
        restart[m + RESTART_STEP] = 1
        word = emission_word(entry["number"], entry["set"], entry["buffer"], window,
                             entry["parity"])
        emission[m + RESTART_STEP] = word
        header[m + HEADER_CYCLE] = 1
        emission_expected = word

        dec = read_lines(os.path.join(stages, "dec_%d.hex" % source))
        beam = read_lines(os.path.join(stages, "beam_%d.hex" % source))
        expected = read_lines(os.path.join(case_folder, "expected_%d.hex" % source))
        if len(dec) != samples or len(beam) != samples or len(expected) != samples:
            raise ValueError("stage files of emission %d have the wrong length" % source)
        for j in range(samples):
            value = 0
            for t, text in enumerate(dec[j]):
                value |= int(text, 16) << (11 * t)
            dec_checks.append((m + FIRST_SAMPLE_CYCLE + 8 * j, value))
            y = 0
            for b in range(4):
                y |= (int(beam[j][4 * b + 1], 16) & 0x3FFFF) << (18 * b)
            y_checks.append(y)
            cycle = m + CORE_LATENCY + 8 * j
            valid[cycle] = 1
            last[cycle] = int(j == samples - 1)
            sample = int(expected[j][0], 16)
            if corrupt and entry["number"] == len(plan) - 1 and j == samples // 2:
                sample ^= 1
            out[cycle] = sample
        entry["emission_word"] = emission_expected

    return {"window": window, "plan": plan, "total": total, "bank": bank,
            "nonzero": nonzero, "positive": positive, "du": du, "restart": restart,
            "emission": emission, "header": header, "valid": valid, "last": last,
            "out": out, "dec": dec_checks, "y": y_checks}


def write(stimulus, folder):
    os.makedirs(folder, exist_ok=True)
    total = stimulus["total"]
    header_emission = {}
    for entry in stimulus["plan"]:
        header_emission[entry["marker"] + HEADER_CYCLE] = entry["emission_word"]
    with open(os.path.join(folder, "drive.hex"), "w") as handle:
        for c in range(total):
            handle.write("%07x %032x %032x %x %x %016x\n" % (
                stimulus["bank"][c], stimulus["nonzero"][c], stimulus["positive"][c],
                stimulus["du"][c], stimulus["restart"][c], stimulus["emission"][c]))
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for c in range(total):
            handle.write("%x %016x %x %x %016x\n" % (
                stimulus["header"][c], header_emission.get(c, 0), stimulus["valid"][c],
                stimulus["last"][c], stimulus["out"][c]))
    with open(os.path.join(folder, "dec.hex"), "w") as handle:
        for cycle, value in stimulus["dec"]:
            handle.write("%08x %0352x\n" % (cycle, value))
    with open(os.path.join(folder, "y.hex"), "w") as handle:
        for value in stimulus["y"]:
            handle.write("%018x\n" % value)
    with open(os.path.join(folder, "plan.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (total, len(stimulus["dec"]), len(stimulus["y"]),
                                        len(stimulus["plan"])))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder with case.json and stages/")
    parser.add_argument("output", help="folder for drive.hex, expect.hex, dec.hex, y.hex")
    parser.add_argument("--repeats", type=int, default=1,
                        help="emissions to play, cycling through the case's own")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected output bit (the check must then fail)")
    args = parser.parse_args(argv)
    write(build(args.case, args.repeats, args.corrupt), args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
