#!/usr/bin/env python3
"""Write the playback plan that the core testbenches follow.

The plan places the emissions of one or more model case folders on the core
cycle axis, with the bank writes that each emission needs, and names the
stimulus and expected files of every emission.

  python3 tests/lib/case_plan.py --output FILE [options] CASE_DIR ...
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.core import CORE_LATENCY  # noqa: E402
from model.geometry import IMAGE_LAG, SET_WORDS  # noqa: E402

PLAYBACK_GAP = 16
BANK_HOLD = IMAGE_LAG + 80
FIRST_WRITE = 16

# the last sample leaves CORE_LATENCY - 8 cycles after the last replay bit
TAIL = CORE_LATENCY + 112
STAGE_KINDS = ("emission", "x", "dec", "beam", "expected")


class PlanError(ValueError):
    pass


def case_emissions(folder):
    description = json.loads((folder / "case.json").read_text())
    window = int(description["window"])
    for emission in sorted(description["emissions"], key=lambda e: e["number"]):
        k = emission["number"]
        files = {
            "emission": folder / f"emission_{k}.hex",
            "x": folder / "stages" / f"x_{k}.hex",
            "dec": folder / "stages" / f"dec_{k}.hex",
            "beam": folder / "stages" / f"beam_{k}.hex",
            "expected": folder / f"expected_{k}.hex",
        }
        for path in files.values():
            if not path.is_file():
                raise PlanError(f"{path} is missing")
        yield {
            "number": k,
            "set_index": int(emission["set_index"]),
            "set_file": folder / f"set_{emission['set_index']}.hex",
            "buffer": int(emission["buffer"]),
            "parity": int(emission["parity"]),
            "window": window,
            "files": files,
        }


def corrupt_copy(source, target, kind):
    lines = source.read_text().splitlines()
    if kind == "start":
        # the first entry after the jump of the first beam with a source in front starts at
        # n_j + 12, where the second window would be filled without it
        for beam in range(4):
            base = 256 * beam
            if int(lines[base + 228], 16) != 2:
                continue
            jump = int(lines[base + 237], 16)
            for index in range(32):
                first = base + 4 + 6 * index
                entry = sum(int(lines[first + i], 16) << (16 * i) for i in range(6))
                if entry & 0x7FFF > jump:
                    entry = entry & ~0x7FFF | (jump + 12)
                    for i in range(6):
                        lines[first + i] = f"{(entry >> (16 * i)) & 0xFFFF:04x}"
                    target.write_text("\n".join(lines) + "\n")
                    return first
        raise SystemExit(f"{source}: no beam with a source in front")
    if kind == "w_j":
        # bit 11 of the largest w_j inverted
        words = [base + 238 for base in range(0, 1024, 256) if int(lines[base + 228], 16) == 2]
        if not words:
            raise SystemExit(f"{source}: no beam with a source in front")
        index = max(words, key=lambda i: int(lines[i], 16))
        lines[index] = f"{int(lines[index], 16) ^ 0x800:04x}"
        target.write_text("\n".join(lines) + "\n")
        return index
    if kind == "set":
        # first start entry of beam 0 read 2,000 bits ahead, which breaks the lag rule
        entry = sum(int(lines[4 + i], 16) << (16 * i) for i in range(6))
        entry += 4000 << 20
        for i in range(6):
            lines[4 + i] = f"{(entry >> (16 * i)) & 0xFFFF:04x}"
        target.write_text("\n".join(lines) + "\n")
        return 4
    if kind == "x":
        # first line with a running tracker, positive flag of its lowest tracker flipped
        index = next(i for i, line in enumerate(lines) if int(line.split()[0], 16))
        nonzero, positive, du = (int(field, 16) for field in lines[index].split())
        lowest = nonzero & -nonzero
        lines[index] = f"{nonzero:032x} {positive ^ lowest:032x} {du:x}"
    else:
        index = min(10, len(lines) - 1)
        fields = lines[index].split()
        width = len(fields[-1])
        fields[-1] = f"{int(fields[-1], 16) ^ 1:0{width}x}"
        lines[index] = " ".join(fields)
    target.write_text("\n".join(lines) + "\n")
    return index


def build(arguments):
    sequence = []
    for _ in range(arguments.repeat):
        for folder in arguments.cases:
            sequence += list(case_emissions(Path(folder).resolve()))
    if not sequence:
        raise PlanError("no emissions")

    gaps = [int(g) for g in arguments.gaps.split(",")]
    if min(gaps) < PLAYBACK_GAP:
        raise PlanError(f"a gap below {PLAYBACK_GAP} cycles cannot occur")

    port_free = FIRST_WRITE
    bank_release = [0, 0]
    bank_content = [None, None]
    previous_end = None
    events = []
    parity = sequence[0]["parity"]

    for position, emission in enumerate(sequence):
        if arguments.swap_sets:
            emission = dict(emission, set_file=sequence[(position + 1) % len(sequence)]["set_file"])
        if arguments.corrupt in ("set", "start", "w_j") and position == 0:
            target = Path(arguments.output).with_suffix(f".bad_{arguments.corrupt}.hex")
            corrupt_copy(emission["set_file"], target, arguments.corrupt)
            emission = dict(emission, set_file=target)
            print(f"corrupted a copy of the set into {emission['set_file']} ({arguments.corrupt})")
        buffer = position % 2 if arguments.alternate else emission["buffer"]
        bits = emission["window"] * 16
        earliest = 0 if previous_end is None else previous_end + gaps[(position - 1) % len(gaps)]

        # bank write, only once the bank's previous emission has let it go
        if bank_content[buffer] != emission["set_file"]:
            start = max(port_free, bank_release[buffer])
            port_free = start + SET_WORDS
            bank_content[buffer] = emission["set_file"]
            events.append((start, f"bank {start} {buffer} {emission['set_file']}"))
            earliest = max(earliest, port_free + 1)

        marker = earliest
        if previous_end is not None and marker - previous_end < PLAYBACK_GAP:
            raise PlanError("playback gap below the minimum")
        bank_release[buffer] = marker + bits + BANK_HOLD
        previous_end = marker + bits

        number = emission["number"] if arguments.first_number is None else arguments.first_number + position
        pulse_mode = position % 2
        side_status = (3 + 7 * position) % 16
        files = dict(emission["files"])
        if arguments.corrupt in STAGE_KINDS and position == 0:
            target = Path(arguments.output).with_suffix(f".bad_{arguments.corrupt}.hex")
            line = corrupt_copy(files[arguments.corrupt], target, arguments.corrupt)
            files[arguments.corrupt] = target
            print(f"corrupted line {line} of {emission['files'][arguments.corrupt]} into {target}")
        names = " ".join(str(files[kind]) for kind in STAGE_KINDS)
        events.append((marker, f"emission {marker} {number} {emission['set_index']} {buffer} {parity} "
                               f"{emission['window']} {pulse_mode} {side_status} {names}"))
        parity ^= 1

    end = previous_end + TAIL
    lines = [text for _, text in sorted(events, key=lambda e: e[0])]
    lines.append(f"end {end}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return len(sequence), end


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="+", help="model case folders, played in this order")
    parser.add_argument("--output", required=True)
    parser.add_argument("--repeat", type=int, default=1, help="play the case list this many times")
    parser.add_argument("--gaps", default=str(PLAYBACK_GAP),
                        help="comma-separated gaps in cycles after each emission, used in turn")
    parser.add_argument("--alternate", action="store_true",
                        help="use buffers A and B in turn instead of the buffers of case.json")
    parser.add_argument("--first-number", type=lambda text: int(text, 0),
                        help="number the emissions from this value instead of case.json")
    parser.add_argument("--corrupt", choices=STAGE_KINDS[1:] + ("set", "start", "w_j"),
                        help="point the first emission at a copy of this file with one bit flipped, "
                             "or of its set with a start entry that breaks the lag rule, or with the "
                             "top bit of its largest w_j inverted")
    parser.add_argument("--swap-sets", action="store_true",
                        help="play each emission with the set of the one after it, while its own "
                             "expected files stay")
    arguments = parser.parse_args(argv)
    try:
        count, end = build(arguments)
    except (PlanError, OSError, StopIteration, KeyError) as error:
        print(f"case_plan: {error!r}", file=sys.stderr)
        return 1
    print(f"{arguments.output}: {count} emissions, {end} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
