import filecmp
import json
import os
import shutil
import tempfile
import unittest

import numpy as np

from model import core, gen_cases
from model.gen_cases import read_emission, read_expected, read_hex, read_set

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
NAMES = ("core_short", "core_steep", "core_min_lag", "core_saturate", "core_back_to_back")
LAG = 1536


def tree_differences(left, right):
    """Files that differ or exist on one side only, by relative path."""
    differences = []
    for folder, _, files in os.walk(left):
        for name in files:
            path = os.path.join(folder, name)
            other = os.path.join(right, os.path.relpath(path, left))
            if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
                differences.append(os.path.relpath(path, left))
    for folder, _, files in os.walk(right):
        for name in files:
            path = os.path.join(folder, name)
            if not os.path.exists(os.path.join(left, os.path.relpath(path, right))):
                differences.append(os.path.relpath(path, right))
    return differences


def load_case(name):
    with open(os.path.join(CASES, name, "case.json")) as handle:
        return json.load(handle)


class ReproducibilityTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.mkdtemp(prefix="model-cases-")
        gen_cases.main(["--output", cls.scratch])

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.scratch)

    def test_identical_files(self):
        for name in NAMES:
            self.assertTrue(os.path.isdir(os.path.join(CASES, name)), name)
            self.assertEqual(tree_differences(os.path.join(CASES, name),
                                              os.path.join(self.scratch, name)), [], name)

    def test_changed_file_is_caught(self):
        copy = os.path.join(self.scratch, "changed")
        shutil.copytree(os.path.join(self.scratch, "core_short"), copy)
        path = os.path.join(copy, "expected_0.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[100] = "%016x\n" % (int(lines[100], 16) ^ 1)
        with open(path, "w") as handle:
            handle.writelines(lines)
        os.remove(os.path.join(copy, "README"))
        self.assertEqual(sorted(tree_differences(os.path.join(CASES, "core_short"), copy)),
                         ["README", "expected_0.hex"])
        shutil.rmtree(copy)


class ContentTest(unittest.TestCase):
    def test_files_match_model(self):
        for name in NAMES:
            case = load_case(name)
            folder = os.path.join(CASES, name)
            window = case["window"]
            self.assertEqual(case["latency"], 1600)
            self.assertEqual(case["held_rule"], core.HELD_RULE)
            for emission in case["emissions"]:
                k = emission["number"]
                pset = read_set(os.path.join(folder, "set_%d.hex" % emission["set_index"]))
                self.assertEqual(pset.index, emission["set_index"])
                bits = read_emission(os.path.join(folder, "emission_%d.hex" % k))
                self.assertEqual(bits.shape, (32, window * 16))
                out, stages = core.run_emission(bits, pset, window, stages=True)
                self.assertTrue(np.array_equal(out, read_expected(os.path.join(folder, "expected_%d.hex" % k))))
                rows = read_hex(os.path.join(folder, "stages", "x_%d.hex" % k))
                self.assertEqual(len(rows), LAG + window * 16 + 16)
                for n in range(0, len(rows), 97):
                    nonzero, positive = int(rows[n][0], 16), int(rows[n][1], 16)
                    for t in range(128):
                        value = stages["x"][n, t]
                        self.assertEqual((nonzero >> t) & 1, int(value != 0))
                        self.assertEqual((positive >> t) & 1, int(value > 0))
                dec = read_hex(os.path.join(folder, "stages", "dec_%d.hex" % k))
                self.assertEqual(len(dec), window * 2)
                self.assertEqual(len(dec[0]), 128)
                beam = read_hex(os.path.join(folder, "stages", "beam_%d.hex" % k))
                self.assertEqual(len(beam[0]), 16)

    def test_wrong_expectation_is_caught(self):
        case = load_case("core_short")
        folder = os.path.join(CASES, "core_short")
        pset = read_set(os.path.join(folder, "set_0.hex"))
        bits = read_emission(os.path.join(folder, "emission_0.hex"))
        bits[:, 1200:1208] ^= 1
        out = core.run_emission(bits, pset, case["window"])
        self.assertFalse(np.array_equal(out, read_expected(os.path.join(folder, "expected_0.hex"))))

    def test_case_purposes(self):
        saturate = read_expected(os.path.join(CASES, "core_saturate", "expected_0.hex"))
        self.assertEqual(saturate.max(), 32767)
        self.assertEqual(saturate.min(), -32767)
        pset = read_set(os.path.join(CASES, "core_min_lag", "set_2.hex"))
        self.assertEqual(gen_cases.lag_margin(pset.beams[0]), 0)
        back = load_case("core_back_to_back")
        self.assertEqual([(e["set_index"], e["buffer"], e["parity"]) for e in back["emissions"]],
                         [(7, 0, 0), (300, 1, 1)])
        steep = read_set(os.path.join(CASES, "core_steep", "set_1.hex"))
        self.assertGreater(steep.beams[3].entries[-1].start_step, LAG + 4000)
        for name in NAMES:
            out = read_expected(os.path.join(CASES, name, "expected_0.hex"))
            self.assertTrue(np.all(np.abs(out).max(axis=1) > 100), name)

    def test_total_size(self):
        total = 0
        for name in NAMES:
            for folder, _, files in os.walk(os.path.join(CASES, name)):
                total += sum(os.path.getsize(os.path.join(folder, f)) for f in files)
        self.assertLess(total, 5 * 1024 * 1024)


if __name__ == "__main__":
    unittest.main()
