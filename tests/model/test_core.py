import math
import time
import unittest

import numpy as np

from model import core, tables
from model.geometry import IMAGE_LAG, Beam, ParameterSet, Probe, compile_beam

WINDOW = 92
WINDOW_BITS = WINDOW * 16


def cic_kernel(order):
    kernel = np.ones(1, dtype=np.int64)
    for _ in range(order):
        kernel = np.convolve(kernel, np.ones(8, dtype=np.int64))
    return kernel


def decimator_mismatches(x, s, order=3):
    """Samples where s differs from a direct convolution of x."""
    data = x[IMAGE_LAG:IMAGE_LAG + WINDOW_BITS].astype(np.int64)
    kernel = cic_kernel(order)
    mismatches = 0
    for t in range(data.shape[1]):
        full = np.convolve(data[:, t], kernel)[7:WINDOW_BITS:8]
        mismatches += int(np.sum(full != s[:, t]))
    return mismatches


def wrapping_decimator(x_column):
    """11-bit wrapping integrators and combs, register by register."""
    def wrap(value):
        return ((value + 1024) % 2048) - 1024

    integrators = [0, 0, 0]
    delays = [0, 0, 0]
    out = []
    for n, value in enumerate(int(v) for v in x_column):
        integrators[0] = wrap(integrators[0] + value)
        integrators[1] = wrap(integrators[1] + integrators[0])
        integrators[2] = wrap(integrators[2] + integrators[1])
        if n % 8 == 7:
            stage = integrators[2]
            for i in range(3):
                stage, delays[i] = wrap(stage - delays[i]), stage
            out.append(stage)
    return out


def saturation_problems(out):
    problems = []
    if np.any(out == -32768):
        problems.append("0x8000 in a sample")
    if np.any(np.abs(out.astype(np.int64)) > 32767):
        problems.append("sample beyond 32,767")
    return problems


def sample_set():
    probe = Probe()
    return ParameterSet(0, [compile_beam(probe, Beam(math.radians(a), 1.0)) for a in (0, 20, -35, 45)])


def random_bits(seed, bits=WINDOW_BITS):
    return np.random.default_rng(seed).integers(0, 2, (32, bits)).astype(np.uint8)


def held_rule_problems(x, pointer, rule):
    """Tracker outputs that break the held-bit rule for an all-ones input."""
    running = (pointer >= 0) & (pointer < WINDOW_BITS)
    earlier = np.vstack([np.full((1, pointer.shape[1]), -1), pointer[:-1]])
    advanced = running & (pointer != earlier)
    expected = np.where(advanced if rule == core.HELD_ZERO else running, 1, 0)
    return int(np.sum(x != expected))


def weight_problems(pset, weight):
    problems = 0
    for j in range(weight.shape[0]):
        for t in range(128):
            settings = pset.beams[t // 32]
            i = settings.entry_range[t % 32] * tables.inv(j) // 65536
            w = tables.HANN[i] if i < 1024 else 0
            if settings.disabled[t % 32]:
                w = 0
            problems += int(weight[j, t] != w)
    return problems


class DecimatorTest(unittest.TestCase):
    def test_against_convolution(self):
        _, stages = core.run_emission(random_bits(1), sample_set(), WINDOW, stages=True)
        self.assertEqual(decimator_mismatches(stages["x"], stages["s"]), 0)
        self.assertLessEqual(np.abs(stages["s"]).max(), 512)

    def test_against_wrapping_registers(self):
        _, stages = core.run_emission(random_bits(2), sample_set(), WINDOW, stages=True)
        for t in (0, 17, 45, 90, 127):
            self.assertEqual(wrapping_decimator(stages["x"][IMAGE_LAG:IMAGE_LAG + WINDOW_BITS, t]),
                             list(stages["s"][:, t]))

    def test_full_scale_input(self):
        x = np.zeros((IMAGE_LAG + WINDOW_BITS + 16, 128), dtype=np.int8)
        x[IMAGE_LAG:IMAGE_LAG + WINDOW_BITS] = 1
        s = core.decimate(x, WINDOW_BITS)
        self.assertEqual(s[2:, 0].tolist(), [512] * (WINDOW * 2 - 2))
        self.assertEqual(s[:2, 0].tolist(), [120, 456])

    def test_wrong_order_is_caught(self):
        _, stages = core.run_emission(random_bits(1), sample_set(), WINDOW, stages=True)
        self.assertGreater(decimator_mismatches(stages["x"], stages["s"], order=2), 0)


class TrackerOutputTest(unittest.TestCase):
    def test_held_rules(self):
        pset = sample_set()
        bits = np.ones((32, WINDOW_BITS), dtype=np.uint8)
        x_zero, pointer = core.run_trackers(bits, pset, WINDOW_BITS, core.HELD_ZERO)
        x_repeat, _ = core.run_trackers(bits, pset, WINDOW_BITS, core.HELD_REPEAT)
        self.assertEqual(held_rule_problems(x_zero, pointer, core.HELD_ZERO), 0)
        self.assertEqual(held_rule_problems(x_repeat, pointer, core.HELD_REPEAT), 0)
        self.assertGreater(held_rule_problems(x_repeat, pointer, core.HELD_ZERO), 0)
        self.assertGreater(held_rule_problems(x_zero, pointer, core.HELD_REPEAT), 0)
        self.assertEqual(core.HELD_RULE, core.HELD_ZERO)
        self.assertEqual(core.CIC_ORDER, 3)

    def test_bits_outside_window_read_zero(self):
        pset = sample_set()
        bits = np.ones((32, WINDOW_BITS), dtype=np.uint8)
        x, pointer = core.run_trackers(bits, pset, WINDOW_BITS, core.HELD_REPEAT)
        beyond = pointer >= WINDOW_BITS
        self.assertTrue(beyond.any())
        self.assertTrue(np.all(x[beyond] == 0))
        self.assertTrue(np.all(x[IMAGE_LAG + WINDOW_BITS:] == 0))
        self.assertTrue(np.all(x[:IMAGE_LAG] == 0))

    def test_bad_arguments(self):
        with self.assertRaises(ValueError):
            core.run_emission(random_bits(1), sample_set(), WINDOW + 1)
        with self.assertRaises(ValueError):
            core.run_emission(random_bits(1) * 2, sample_set(), WINDOW)
        with self.assertRaises(ValueError):
            core.run_emission(random_bits(1), sample_set(), WINDOW, held_rule="hold")


class BackEndTest(unittest.TestCase):
    def test_weights_and_sums(self):
        pset = sample_set()
        pset.beams[1].disabled[9] = True
        out, stages = core.run_emission(random_bits(4), pset, WINDOW, stages=True)
        self.assertEqual(weight_problems(pset, stages["w"]), 0)
        wrong = stages["w"].copy()
        wrong[3, 32 + 9] = 5
        self.assertEqual(weight_problems(pset, wrong), 1)
        for j in (0, 5, 40, 63):
            for b in range(4):
                total = sum(int(stages["w"][j, 32 * b + c]) * int(stages["s"][j, 32 * b + c])
                            for c in range(32))
                self.assertEqual(stages["Y"][b, j], total)
                self.assertEqual(stages["y"][b, j], (total + 2048) // 4096)
        for b in range(4):
            z = np.convolve(stages["y"][b], np.array(tables.FIR, dtype=np.int64))[:WINDOW * 2]
            self.assertTrue(np.array_equal(z, stages["z"][b]))
            expected = np.clip((z + 32768) // 65536, -32767, 32767)
            self.assertTrue(np.array_equal(expected, out[b]))
        self.assertEqual(out.dtype, np.int16)
        self.assertEqual(out.shape, (4, WINDOW * 2))

    def test_saturation(self):
        weight = np.full((64, 128), 32767, dtype=np.int64)
        s = np.full((64, 128), -512, dtype=np.int64)
        s[20:40] = 512
        _, small_y, z, out = core.beam_output(s, weight)
        self.assertEqual(small_y.max(), 131068)
        self.assertEqual(out[:, 30].tolist(), [32767] * 4)
        self.assertEqual(out.max(), 32767)
        self.assertEqual(out.min(), -32767)
        self.assertGreater(((z + 32768) >> 16).max(), 32767)
        self.assertLess(((z + 32768) >> 16).min(), -32767)
        self.assertEqual(saturation_problems(out), [])

    def test_saturation_check_catches_bad_samples(self):
        self.assertIn("0x8000 in a sample", saturation_problems(np.array([0, -32768], dtype=np.int16)))
        self.assertEqual(saturation_problems(np.array([0, 40000], dtype=np.int64)),
                         ["sample beyond 32,767"])


class FullLengthTest(unittest.TestCase):
    def test_run_time(self):
        bits = random_bits(9, core.WINDOW_MAX * 16)
        start = time.perf_counter()
        out = core.run_emission(bits, sample_set(), core.WINDOW_MAX)
        elapsed = time.perf_counter() - start
        self.assertEqual(out.shape, (4, 3328))
        self.assertLess(elapsed, 60.0)
        print("\nfull-length emission through model.core: %.1f s" % elapsed)


if __name__ == "__main__":
    unittest.main()
