import json
import math
import os
import unittest

from model.geometry import Beam, GeometryError, ParameterSet, Probe, UNIT_L, compile_beam
from model.gen_cases import read_expected
from test_source import FRONT, Reference, read_words

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                     "tests", "cases")
LAG = 1536
TOP_BIT = 1 << 11

# largest w_j of the study's four lines around the 40.1 degree transmit line
DEEP_FOCUS_M = 0.095
DEEP_W_J = 2092
TEN_CM_W_J = 2202

LIMIT_SOURCE_EIGHTHS = (21206, 45478)
LIMIT_WINDOW = 480


def study_beams(focus_m):
    """Lines 1/24 apart in sin(angle), the outer one at 45 degrees, with the
    source on the transmit line between the middle two."""
    transmit = math.sin(math.radians(45)) - 1.5 / 24
    source = (focus_m * transmit, focus_m * math.sqrt(1 - transmit ** 2))
    return [Beam(math.asin(transmit + k / 24), 1.0, source_m=source) for k in (-1.5, -0.5, 0.5, 1.5)]


def limit_beam(xs8):
    zs8 = LIMIT_SOURCE_EIGHTHS[1]
    return Beam(math.radians(45), 1.0, source_m=(xs8 * UNIT_L / 8, zs8 * UNIT_L / 8))


def case_window(name):
    with open(os.path.join(CASES, name, "case.json")) as handle:
        return json.load(handle)["window"]


class DeepFocusTest(unittest.TestCase):
    def test_largest_w_j(self):
        for focus_m, widest in ((DEEP_FOCUS_M, DEEP_W_J), (0.10, TEN_CM_W_J)):
            references = [Reference(beam) for beam in study_beams(focus_m)]
            self.assertEqual(max(reference.w_j for reference in references), widest, focus_m)
            self.assertTrue(all(reference.holds_rules() for reference in references), focus_m)
        self.assertTrue(DEEP_W_J & TOP_BIT)

    def test_committed_set(self):
        words = read_words(os.path.join(CASES, "core_deep_focus", "set_95.hex"))
        compiled = ParameterSet(95, [compile_beam(Probe(), beam) for beam in study_beams(DEEP_FOCUS_M)])
        self.assertEqual(words, compiled.to_words())
        self.assertEqual(max(words[256 * b + 238] for b in range(4)), DEEP_W_J)
        self.assertEqual(case_window("core_deep_focus"), 1664)

    def test_samples_after_every_jump(self):
        out = read_expected(os.path.join(CASES, "core_deep_focus", "expected_0.hex"))
        for b, beam in enumerate(study_beams(DEEP_FOCUS_M)):
            first = Reference(beam).rho_j // 8 + 1
            self.assertGreater(out.shape[1] - first, 200, b)
            self.assertGreater(abs(out[b, first:]).max(), 100, b)


class LagLimitTest(unittest.TestCase):
    def test_limit_and_one_step_beyond(self):
        xs8 = LIMIT_SOURCE_EIGHTHS[0]
        limit, beyond = Reference(limit_beam(xs8)), Reference(limit_beam(xs8 - 1))
        self.assertEqual((limit.model, limit.jump_margin()), (FRONT, 0))
        self.assertEqual(beyond.jump_margin(), -1)
        self.assertGreater(beyond.preload_margin(), 0)
        self.assertTrue(limit.w_j & TOP_BIT)
        self.assertEqual(compile_beam(Probe(), limit_beam(xs8)).jump_w, limit.w_j)
        with self.assertRaisesRegex(GeometryError, "lag rule after the jump"):
            compile_beam(Probe(), limit_beam(xs8 - 1))

    def test_committed_set_plays_the_limit(self):
        words = read_words(os.path.join(CASES, "core_lag_limit", "set_96.hex"))
        self.assertEqual(words[:256], compile_beam(Probe(), limit_beam(LIMIT_SOURCE_EIGHTHS[0])).block_words(96))
        self.assertEqual(case_window("core_lag_limit"), LIMIT_WINDOW)
        limit = Reference(limit_beam(LIMIT_SOURCE_EIGHTHS[0]))
        reads = [limit.pointer(c, limit.rho_j + 1) for c in limit.running_at_jump()]
        self.assertEqual(max(reads), LAG + limit.rho_j + 1 - 48)
        self.assertLess(max(reads) + 256, 16 * LIMIT_WINDOW)


class WindowModelsTest(unittest.TestCase):
    def test_every_beam_changes_model(self):
        sets = [ParameterSet.from_words(read_words(os.path.join(CASES, "core_window_models", "set_%d.hex" % index)))
                for index in (60, 61)]
        changes = set()
        for b in range(4):
            first, second = (pset.beams[b].tx_model for pset in sets)
            self.assertNotEqual(first, second, b)
            changes |= {(first, second), (second, first)}
        self.assertEqual(len(changes), 6)
        self.assertEqual(case_window("core_window_models"), 92)


if __name__ == "__main__":
    unittest.main()
