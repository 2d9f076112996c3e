#!/usr/bin/env python3
"""Run bf_track_array on the model's core cases and compare the tracker
outputs with stages/x_<k>.hex cycle for cycle.

Usage: python3 tests/unit/track_smoke/run_array.py [--sim iverilog|verilator]
       [--asic] [--gap N] [--lead N] [--build DIR] [--bad] [CASE ...]

Without CASE every tests/cases/core_* folder is run. --lead sets the idle
cycles before the first emission, which moves its marker along the ring. --bad flips one
expected bit of the first case, and the run must then fail.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.geometry import IMAGE_LAG as LAG  # noqa: E402

RTL = [
    "rtl/core/bf_pkg.sv",
    "rtl/tech/bf_clock_gate.sv",
    "rtl/tech/bf_clock_divider.sv",
    "rtl/tech/bf_sram_1024x18.sv",
    "rtl/core/bf_tracker.sv",
    "rtl/core/bf_tx_term.sv",
    "rtl/core/bf_loader.sv",
    "rtl/core/bf_delay_line.sv",
    "rtl/core/bf_track_array.sv",
]
TESTBENCH = "tests/unit/track_smoke/tb_track_array.sv"


def read_words(path):
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def emission_word(number, set_index, buffer, window, parity):
    return number << 28 | set_index << 18 | buffer << 17 | window << 6 | parity << 5


def build_stimulus(case_folder, gap, lead=20):
    """Per-cycle lines and the marker cycle of every emission."""
    case = json.loads((case_folder / "case.json").read_text())
    window = case["window"]
    lines = []

    def cycle(reset=0, marker=0, bits=0, emission=0, write=0):
        lines.append(f"{reset:x} {marker:x} {bits:08x} {emission:015x} {write:07x}")

    for _ in range(4):
        cycle(reset=1)

    def write_set(buffer, set_index):
        words = [int(fields[0], 16) for fields in read_words(case_folder / f"set_{set_index}.hex")]
        for address, data in enumerate(words):
            cycle(write=1 << 27 | buffer << 26 | address << 16 | data)

    # bank writes, each buffer gets the set of its first emission
    loaded = {}
    for record in case["emissions"]:
        if record["buffer"] not in loaded:
            loaded[record["buffer"]] = record["set_index"]
            write_set(record["buffer"], record["set_index"])
    for _ in range(lead):
        cycle()

    # a buffer that plays another set later is rewritten once the emissions before have drained
    markers = []
    for record in case["emissions"]:
        if loaded[record["buffer"]] != record["set_index"]:
            for _ in range(LAG + 120):
                cycle()
            loaded[record["buffer"]] = record["set_index"]
            write_set(record["buffer"], record["set_index"])
            for _ in range(lead):
                cycle()
        rows = [int(fields[0], 16) for fields in read_words(case_folder / f"emission_{record['number']}.hex")]
        assert len(rows) == window * 4
        emission = emission_word(record["number"], record["set_index"], record["buffer"], window, record["parity"])
        markers.append(len(lines))
        for index, row in enumerate(rows):
            for i in range(4):
                bits = 0
                for c in range(32):
                    bits |= ((row >> (4 * c + i)) & 1) << c
                marker = 1 if index == 0 and i == 0 else 0
                cycle(marker=marker, bits=bits, emission=emission if marker else 0)
        for _ in range(gap):
            cycle()
    for _ in range(LAG + 120):
        cycle()
    return case, lines, markers


def compile_simulator(sim, asic, build):
    build.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / f) for f in RTL + [TESTBENCH]]
    defines = ["BF_TECH_ASIC"] if asic else []
    if sim == "iverilog":
        binary = build / "tb_track_array.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_track_array"]
        command += [f"-D{d}" for d in defines] + sources
        subprocess.run(command, check=True)
        return ["vvp", "-n", str(binary)]
    folder = build / "verilator"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Werror-USERFATAL", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", "tb_track_array", "-Mdir", str(folder),
               "-o", "tb", "-j", "8"]
    command += [f"-D{d}" for d in defines] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(folder / "tb")]


def read_dump(path):
    rows = {}
    assertion_errors = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "assertion_errors":
            assertion_errors = int(fields[1])
            continue
        rows[int(fields[0])] = (int(fields[1], 16), int(fields[2], 16), int(fields[3]), int(fields[4], 16))
    return rows, assertion_errors


def check_case(case_folder, case, markers, rows, assertion_errors, bad):
    errors = []
    if assertion_errors is None:
        errors.append("dump has no assertion count")
    elif assertion_errors:
        errors.append(f"{assertion_errors} assertion errors")
    window_bits = case["window"] * 16
    covered = set()
    last_line = -1
    for record, marker in zip(case["emissions"], markers):
        expected = read_words(case_folder / "stages" / f"x_{record['number']}.hex")
        if len(expected) != LAG + window_bits + 16:
            errors.append(f"x_{record['number']}.hex has {len(expected)} rows")
        if bad and record is case["emissions"][0]:
            nonzero, positive, du = expected[LAG + 100]
            expected[LAG + 100] = [f"{int(nonzero, 16) ^ 1 << 37:032x}", positive, du]
        # the early rows of an emission overlap the tail of the one before, which owns the outputs
        for n, (nonzero, positive, _) in enumerate(expected):
            line = marker + n + 1
            if line <= last_line:
                continue
            covered.add(line)
            if line not in rows:
                errors.append(f"emission {record['number']} step {n}: no dump line {line}")
                break
            got = rows[line]
            want = (int(nonzero, 16), int(positive, 16))
            if got[:2] != want:
                differ = (got[0] ^ want[0]) | (got[1] ^ want[1])
                trackers = [t for t in range(128) if differ >> t & 1]
                errors.append(f"emission {record['number']} step {n}: trackers {trackers[:8]} differ")
        last_line = marker + len(expected)
        restart_line = marker + LAG + 1
        emission = emission_word(record["number"], record["set_index"], record["buffer"],
                                 case["window"], record["parity"])
        if rows.get(restart_line, (0, 0, 0, 0))[2:] != (1, emission):
            errors.append(f"emission {record['number']}: no dec_restart with its context at marker + {LAG + 2}")
    restarts = sum(1 for line, row in rows.items() if row[2])
    if restarts != len(markers):
        errors.append(f"{restarts} dec_restart pulses for {len(markers)} emissions")
    for line, row in rows.items():
        if line not in covered and (row[0] or row[1]):
            errors.append(f"nonzero tracker output at dump line {line}, outside every emission")
            break
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", default="iverilog", choices=["iverilog", "verilator"])
    parser.add_argument("--asic", action="store_true")
    parser.add_argument("--gap", type=int, default=16)
    parser.add_argument("--lead", type=int, default=20)
    parser.add_argument("--build", default=str(ROOT / "build" / "rtl-track" / "array"))
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    folders = [ROOT / "tests" / "cases" / c for c in args.cases] if args.cases else \
        sorted(p for p in (ROOT / "tests" / "cases").glob("core_*") if (p / "case.json").exists())
    if not folders:
        print("FAIL: no core cases found")
        return 1
    build = Path(args.build) / f"{args.sim}{'_asic' if args.asic else ''}"
    run = compile_simulator(args.sim, args.asic, build)

    failed = 0
    for number, folder in enumerate(folders):
        case, lines, markers = build_stimulus(folder, args.gap, args.lead)
        stimulus = build / f"{folder.name}.stim"
        dump = build / f"{folder.name}.dump"
        stimulus.write_text("\n".join(lines) + "\n")
        if dump.exists():
            dump.unlink()
        result = subprocess.run(run + [f"+stimulus={stimulus}", f"+dump={dump}"],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not dump.exists():
            print(f"FAIL {folder.name}: simulator exit {result.returncode}")
            print(result.stdout[-2000:], result.stderr[-2000:])
            failed += 1
            continue
        rows, assertion_errors = read_dump(dump)
        errors = check_case(folder, case, markers, rows, assertion_errors, args.bad and number == 0)
        if errors:
            failed += 1
            print(f"FAIL {folder.name}: {len(errors)} errors")
            for error in errors[:10]:
                print("  " + error)
        else:
            print(f"PASS {folder.name}: {len(case['emissions'])} emissions, window {case['window']}")
    print(f"{'FAIL' if failed else 'PASS'} track array {args.sim}{' asic' if args.asic else ''}: "
          f"{len(folders) - failed} of {len(folders)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
