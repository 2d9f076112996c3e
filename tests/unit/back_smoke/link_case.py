"""Stimulus for bf_link_tx and the check of its link words against the
model's slot and frame decoder (model.frames)."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import frames  # noqa: E402
from model.geometry import SET_INDEX_BITS  # noqa: E402

WINDOW = 4
SAMPLES = 2 * WINDOW
GAP = 16
# bf_core sends the header 128 cycles ahead of the first sample
HEADER_CYCLE = frames.CORE_LATENCY - 128
# played (cause 0) or dropped with its cause, in emission order
FATES = [0, 1, 0, 0, 2, 9, 0, 1, 1, 0, 0, 0]
START = 200


def emission_fields(number, set_index, buffer, window, pulse_mode, side_status):
    value = number
    value = (value << 10) | set_index
    value = (value << 1) | buffer
    value = (value << 11) | window
    value = (value << 1) | (number & 1)
    value = (value << 1) | pulse_mode
    value = (value << 4) | side_status
    return value


def sample_value(number, j, beam):
    """Deterministic samples with full-scale values and runs of ones."""
    table = [32767, -32767, 0x7F7F, -1, 0, 1, -2, 0x3FFF]
    if (number + beam) % 3 == 0:
        return table[(j + beam) % len(table)]
    return ((number * 7919 + j * 104729 + beam * 15485863) % 65535) - 32767


def build():
    cycles = {}
    records = []

    def at(cycle):
        return cycles.setdefault(cycle, {"push": None, "header": None, "sample": None})

    marker = START + 700
    push_cycle = START
    for number, cause in enumerate(FATES):
        dropped = cause != 0
        set_index = (number * 37) % (1 << SET_INDEX_BITS)
        side_status = number % 16
        pulse_mode = number % 2
        word = emission_fields(number, set_index, number % 2, WINDOW, pulse_mode, side_status)
        at(push_cycle)["push"] = (word, int(dropped), cause)
        push_cycle += 13
        samples = []
        if not dropped:
            at(marker + HEADER_CYCLE)["header"] = word
            for j in range(SAMPLES):
                values = [sample_value(number, j, b) for b in range(4)]
                at(marker + frames.CORE_LATENCY + 8 * j)["sample"] = (values, int(j == SAMPLES - 1))
                samples.append(values)
            push_cycle = max(push_cycle, marker + 20)
            marker += 16 * WINDOW + GAP + (number % 8)
        records.append({"number": number, "set_index": set_index, "dropped": dropped,
                        "cause": cause, "side_status": side_status, "pulse_mode": pulse_mode,
                        "samples": samples})
    total = max(cycles) + 600
    return cycles, records, total


def write(folder):
    cycles, records, total = build()
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "link_drive.hex"), "w") as handle:
        handle.write("%d\n" % total)
        for c in range(total):
            entry = cycles.get(c, {"push": None, "header": None, "sample": None})
            push = entry["push"] or (0, 0, 0)
            header = entry["header"]
            sample = entry["sample"]
            packed = 0
            if sample:
                for b, v in enumerate(sample[0]):
                    packed |= (v & 0xFFFF) << (16 * b)
            handle.write("%x %016x %x %x %x %016x %x %x %016x\n" % (
                int(entry["push"] is not None), push[0], push[1], push[2],
                int(header is not None), header or 0, int(sample is not None),
                sample[1] if sample else 0, packed))


def check(folder, corrupt):
    _, records, _ = build()
    with open(os.path.join(folder, "link_words.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    # one bit in every 37th word of the middle half, so that some land in frame slots
    if corrupt:
        for index in range(len(words) // 4, 3 * len(words) // 4, 37):
            words[index] ^= 0x0010
    failures = []
    for beam in range(4):
        receiver = frames.SlotReceiver()
        assembler = frames.FrameAssembler()
        assembler.push(receiver.push(frames.pair_stream(words, beam)))
        got = assembler.done
        if receiver.crc_errors or assembler.errors:
            failures.append("pair %d: %d CRC errors, %d frame errors"
                            % (beam, receiver.crc_errors, assembler.errors))
        if len(got) != len(records):
            failures.append("pair %d: %d frames, expected %d" % (beam, len(got), len(records)))
        for record, frame in zip(records, got):
            expected = (record["number"], record["set_index"], beam, bool(record["pulse_mode"]),
                        record["dropped"], record["cause"], record["side_status"], WINDOW,
                        frames.CORE_LATENCY,
                        [s[beam] for s in record["samples"]])
            seen = (frame.number, frame.set_index, frame.beam, frame.pulse_mode, frame.dropped,
                    frame.cause, frame.side_status, frame.window, frame.latency, frame.samples)
            if seen != expected:
                failures.append("pair %d frame %d: %r, expected %r"
                                % (beam, record["number"], seen, expected))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("folder")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip link bits before decoding (the check must then fail)")
    args = parser.parse_args(argv)
    if args.action == "write":
        write(args.folder)
        return 0
    failures = check(args.folder, args.corrupt)
    for line in failures[:10]:
        print("error: %s" % line)
    print("%s link check: %d frames on each of 4 pairs" % ("FAIL" if failures else "PASS",
                                                          len(FATES)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
