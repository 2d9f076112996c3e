import math
import os
import shutil
import tempfile
import unittest
from fractions import Fraction

import numpy as np

from model import core, gen_cases, tables
from model.geometry import Beam, ParameterSet, Probe, UNIT_L, compile_beam

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
LAG = 1536
BLOCK = 8
SPAN = 24
SCALED_MAX = 131071
SCALED_MIN = -131072

# four receive lines at the two-way Nyquist spacing past a focus 1 cm deep
LINE_STEERS_DEG = (-2.7, -0.9, 0.9, 2.7)
LINE_SOURCE_M = (0.3e-3, 10e-3)
LINE_WINDOW = 200


def eighths(metres):
    return int(math.floor(8 * metres / UNIT_L + 0.5))


class Transmit:
    """du of one beam from its transmit model."""

    def __init__(self, beam):
        self.beam = beam
        self.model = "plane"
        if beam.source_m is None:
            return
        xs, zs = beam.source_m
        sine, cosine = math.sin(beam.steer_rad), math.cos(beam.steer_rad)
        self.a8s = eighths((xs - beam.lateral_offset_m) * sine + zs * cosine)
        self.h8s = eighths((xs - beam.lateral_offset_m) * cosine - zs * sine)
        self.model = "front" if zs > 0 else "behind"
        self.rho_j = (self.a8s + 4) // 8

    def w(self, rho):
        return (math.isqrt((8 * rho - self.a8s) ** 2 + self.h8s ** 2) + 4) // 8

    def u_plane(self, rho):
        return (self.beam.tx_phase + self.beam.tx_rate * rho) >> 16

    def du(self, rho):
        if self.model == "plane":
            return self.u_plane(rho + 1) - self.u_plane(rho)
        grow = self.w(rho + 1) - self.w(rho)
        if self.model == "front" and rho < self.rho_j:
            return -grow
        return grow

    def increments(self, steps):
        return np.array([self.du(rho) for rho in range(steps)], dtype=np.int64)


def counts(du, samples, before=1, shift=0):
    """c(j): du = 1 steps among steps A + 8j - 16 to A + 8j + 7."""
    result = []
    for j in range(samples):
        steps = range(BLOCK * j - 16 + shift, BLOCK * j + 8 + shift)
        result.append(sum(before if rho < 0 else int(du[rho]) for rho in steps))
    return np.array(result, dtype=np.int64)


def factor(count):
    return math.floor(Fraction(2 * SPAN * 16384, SPAN + count) + Fraction(1, 2))


def factors(count_array):
    return np.array([factor(int(c)) for c in count_array], dtype=np.int64)


def scaled(y, g):
    return min(SCALED_MAX, max(SCALED_MIN, (int(y) * int(g) + 8192) // 16384))


def scaled_toward_zero(y, g):
    total = int(y) * int(g) + 8192
    quotient = abs(total) // 16384
    return min(SCALED_MAX, max(SCALED_MIN, quotient if total >= 0 else -quotient))


def gained(y, g, rounding=scaled):
    return np.array([rounding(a, b) for a, b in zip(y, g)], dtype=np.int64)


def filtered(y_in):
    z = np.zeros(len(y_in), dtype=object)
    for j in range(len(y_in)):
        z[j] = sum(h * int(y_in[j - i]) for i, h in enumerate(tables.FIR) if j - i >= 0)
    out = [min(32767, max(-32767, (int(v) + 32768) // 65536)) for v in z]
    return np.array(z, dtype=np.int64), np.array(out, dtype=np.int64)


def line_beams():
    return [Beam(math.radians(steer), 1.5, source_m=LINE_SOURCE_M) for steer in LINE_STEERS_DEG]


def gain_beams():
    beams = [Beam(0.0, gen_cases.GAIN_F_NUMBER, lateral_offset_m=offset, source_m=source)
             for source, offset in gen_cases.GAIN_SOURCES_M]
    return beams + [Beam(0.0, gen_cases.GAIN_F_NUMBER),
                    Beam(0.0, gen_cases.GAIN_F_NUMBER, source_m=gen_cases.GAIN_BEHIND_M)]


def mixed_beams():
    return [Beam(math.radians(-4), 1.2, tx_rate=61000, tx_phase=30000),
            Beam(math.radians(4), 1.2, source_m=(0.2e-3, -4e-3)),
            Beam(math.radians(1), 1.2, source_m=(-0.3e-3, 2.5e-3)),
            Beam(0.0, 1.2, source_m=(0.0, 2.5e-3))]


def random_bits(seed, window):
    return np.random.default_rng(seed).integers(0, 2, (32, window * 16), dtype=np.uint8)


def emission(beams, index, bits, window, **options):
    pset = ParameterSet(index, [compile_beam(Probe(), beam) for beam in beams])
    return core.run_emission(bits, pset, window, stages=True, **options)


class GainReferenceTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.runs = {}
        plans = (("lines", line_beams(), LINE_WINDOW),
                 ("gain", gain_beams(), gen_cases.SOURCE_WINDOW),
                 ("mixed", mixed_beams(), 92))
        for seed, (name, beams, window) in enumerate(plans):
            bits = random_bits(seed, window)
            _, stages = emission(beams, 60 + seed, bits, window)
            cls.runs[name] = (beams, bits, window, stages)

    def front_beams(self):
        for name, (beams, _, window, stages) in self.runs.items():
            for b, beam in enumerate(beams):
                transmit = Transmit(beam)
                if transmit.model == "front":
                    yield name, b, transmit, transmit.increments(window * 16), stages

    def test_increments(self):
        shifted = 0
        for beams, _, window, stages in self.runs.values():
            steps = window * 16
            self.assertFalse(stages["du"][:LAG].any())
            for b, beam in enumerate(beams):
                du = Transmit(beam).increments(steps + 1)
                model = stages["du"][LAG:LAG + steps, b]
                self.assertEqual(np.flatnonzero(du[:steps] != model).tolist(), [])
                shifted += int(np.any(du[1:] != model))
        self.assertGreater(shifted, 0)

    def test_front_counts_and_factors(self):
        lowest = {}
        for name, b, _, du, stages in self.front_beams():
            samples = stages["y"].shape[1]
            expected = factors(counts(du, samples))
            self.assertEqual(np.flatnonzero(stages["gain"][b] != expected).tolist(), [], (name, b))
            lowest[name, b] = int(counts(du, samples).min())

            if np.all(expected == 16384):
                continue
            wrong = {"shifted": factors(counts(np.append(du, [1] * BLOCK), samples, shift=BLOCK)),
                     "before A as 0": factors(counts(du, samples, before=0))}
            for label, values in wrong.items():
                self.assertFalse(np.array_equal(values, stages["gain"][b]), (name, b, label))
        self.assertLessEqual(min(lowest["lines", 0], lowest["lines", 3]), 2)
        self.assertEqual(lowest["gain", 1], 0)

    def test_jump_is_no_step(self):
        caught = 0
        for _, b, transmit, du, stages in self.front_beams():
            counted = du.copy()
            counted[transmit.rho_j] = 1
            samples = stages["y"].shape[1]
            caught += int(not np.array_equal(factors(counts(counted, samples)), stages["gain"][b]))
        self.assertGreater(caught, 0)

    def test_front_samples(self):
        truncated = 0
        for name, b, _, du, stages in self.front_beams():
            g = stages["gain"][b]
            y_gained = gained(stages["y"][b], g)
            self.assertEqual(np.flatnonzero(y_gained != stages["y_gained"][b]).tolist(), [],
                             (name, b))
            z, out = filtered(y_gained)
            self.assertTrue(np.array_equal(z, stages["z"][b]), (name, b))
            self.assertTrue(np.array_equal(out, stages["out"][b]), (name, b))
            truncated += int(np.any(gained(stages["y"][b], g, scaled_toward_zero) != y_gained))
        self.assertGreater(truncated, 0)

    def test_first_samples_count_steps_before_lag(self):
        beams, _, _, stages = self.runs["gain"]
        du = Transmit(beams[1]).increments(16)
        self.assertEqual(stages["gain"][1, 0], factor(16 + du[:8].sum()))
        self.assertEqual(stages["gain"][1, 1], factor(8 + du[:16].sum()))
        self.assertEqual(stages["gain"][1, 0], 16384)
        self.assertNotEqual(factor(du[:8].sum()), 16384)

    def test_factor_range(self):
        self.assertEqual(factor(0), 32768)
        self.assertEqual(factor(24), 16384)
        values = [factor(c) for c in range(25)]
        self.assertEqual(values, sorted(values, reverse=True))
        self.assertEqual(values[1], 31457)
        self.assertEqual(values[7], 25369)
        self.assertEqual(values[12], 21845)

        stages = self.runs["gain"][3]
        self.assertIn(32768, stages["gain"][1].tolist())
        self.assertIn(16384, stages["gain"][1].tolist())

    def test_plane_and_behind_unchanged(self):
        scaled_beams = changed = 0
        for name, (beams, bits, window, stages) in self.runs.items():
            plain = emission(beams, 70, bits, window, advance_gain_span=None)[0]
            for b, beam in enumerate(beams):
                if Transmit(beam).model == "front":
                    scaled_beams += int(np.any(stages["gain"][b] != 16384))
                    changed += int(np.any(plain[b] != stages["out"][b]))
                    continue
                self.assertTrue(np.array_equal(stages["y_gained"][b], stages["y"][b]), (name, b))
                self.assertTrue(np.all(stages["gain"][b] == 16384), (name, b))
                self.assertTrue(np.array_equal(plain[b], stages["out"][b]), (name, b))
        self.assertEqual(changed, scaled_beams)

        # the line of mixed beam 3 passes through its source, so du = 1 on every step
        self.assertEqual(scaled_beams, 7)


class ClampTest(unittest.TestCase):
    def beam_values(self, targets):
        """s and w for 32 channels whose y is exactly each target."""
        samples = len(targets)
        s = np.zeros((samples, 128), dtype=np.int64)
        weight = np.zeros((samples, 128), dtype=np.int64)
        for b in range(4):
            weight[:, 32 * b:32 * b + 31] = 7 * 4096
            weight[:, 32 * b + 31] = 4096
        for j, target in enumerate(targets):
            sign = 1 if target >= 0 else -1
            sevens, rest = divmod(abs(target), 7)
            for c in range(31):
                share = min(512, sevens)
                sevens -= share
                s[j, c::32] = sign * share
            s[j, 31::32] = sign * rest
            self.assertEqual(sevens, 0)
        return s, weight

    def run_stage(self, targets, gains, corrected=(True, True, False, False)):
        s, weight = self.beam_values(targets)
        factor_array = np.tile(np.array(gains, dtype=np.int64), (4, 1))
        result = np.zeros((4, len(targets)), dtype=np.int64)
        _, y, _, _ = core.beam_output(s, weight, gain=(factor_array, np.array(corrected)),
                                      gained=result)
        self.assertEqual(y[0].tolist(), list(targets))
        return result

    def test_limits(self):
        targets = [65535, 65536, 100000, -65536, -65537, -100000, 0, 110000, -1, 1, 2, -2]
        result = self.run_stage(targets, [32768] * len(targets))
        self.assertEqual(result[0].tolist(),
                         [131070, 131071, 131071, -131072, -131072, -131072, 0, 131071, -2, 2,
                          4, -4])
        self.assertEqual(result[0].tolist(), [scaled(y, 32768) for y in targets])
        self.assertEqual(result[1].tolist(), result[0].tolist())
        self.assertEqual(result[2].tolist(), targets)
        self.assertEqual(result[3].tolist(), targets)
        self.assertNotEqual(result[0].tolist(),
                            [(y * 32768 + 8192) // 16384 for y in targets])

    def test_rounding(self):
        targets = [-3, 3, -1, 1, -8192, 8192, -12345, 54321, -54321, -5, 5, 0]
        gains = [16385, 16385, 24576, 24576, 16385, 16385, 31457, 17096, 17096, 19661, 19661,
                 32768]
        result = self.run_stage(targets, gains)
        self.assertEqual(result[0].tolist(), [scaled(y, g) for y, g in zip(targets, gains)])
        self.assertEqual(result[0, :4].tolist(), [-3, 3, -1, 2])
        self.assertNotEqual(result[0].tolist(),
                            [scaled_toward_zero(y, g) for y, g in zip(targets, gains)])

    def test_clamp_in_emission(self):
        bits = gen_cases.read_emission(os.path.join(CASES, "core_gain", "emission_0.hex"))
        _, stages = emission(gain_beams(), 50, bits, gen_cases.SOURCE_WINDOW)
        unclamped = (stages["y"] * stages["gain"] + 8192) // 16384
        self.assertTrue(np.array_equal(np.clip(unclamped, SCALED_MIN, SCALED_MAX),
                                       stages["y_gained"]))
        self.assertEqual(np.flatnonzero(unclamped[0] > SCALED_MAX).tolist(), [94])
        self.assertEqual(np.flatnonzero(unclamped[1] < SCALED_MIN).tolist(), [101, 141, 149])
        self.assertEqual(stages["y_gained"][0, 94], SCALED_MAX)
        self.assertEqual(stages["y_gained"][1, 101], SCALED_MIN)


class GainCaseTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.mkdtemp(prefix="gain-case-")
        for name, description, window, sets, emissions in gen_cases.gain_case_definitions(Probe()):
            gen_cases.write_case(os.path.join(cls.scratch, name), name, description, window,
                                 sets, emissions)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.scratch)

    def read_beams(self, folder):
        rows = gen_cases.read_hex(os.path.join(folder, "stages", "beam_0.hex"))
        values = np.array([[int(field, 16) for field in row] for row in rows], dtype=object)

        def signed(column, bits):
            data = values[:, column::4].T.astype(np.int64)
            return np.where(data >> (bits - 1), data - (1 << bits), data)

        return signed(1, 20), signed(2, 36), signed(3, 16)

    def test_committed_files(self):
        for name in ("core_gain", os.path.join("core_gain", "no_gain")):
            for file in ("case.json", "set_50.hex", "emission_0.hex", "expected_0.hex",
                         "stages/x_0.hex", "stages/dec_0.hex", "stages/beam_0.hex"):
                with open(os.path.join(CASES, name, file)) as committed, \
                        open(os.path.join(self.scratch, name, file)) as written:
                    self.assertEqual(committed.read(), written.read(), (name, file))

    def test_filter_input_from_files(self):
        folder = os.path.join(CASES, "core_gain")
        transmits = [Transmit(beam) for beam in gain_beams()]
        rows = gen_cases.read_hex(os.path.join(folder, "stages", "x_0.hex"))
        steps = gen_cases.SOURCE_WINDOW * 16
        column = np.array([int(row[2], 16) for row in rows], dtype=np.int64)
        y, z, out = self.read_beams(folder)
        _, no_gain_z, no_gain_out = self.read_beams(os.path.join(folder, "no_gain"))
        expected = gen_cases.read_expected(os.path.join(folder, "expected_0.hex"))
        for b, transmit in enumerate(transmits):
            du = transmit.increments(steps)
            self.assertTrue(np.array_equal((column[LAG:LAG + steps] >> b) & 1, du), b)
            g = [16384] * y.shape[1]
            if transmit.model == "front":
                g = factors(counts(du, y.shape[1]))
            filter_z, filter_out = filtered(gained(y[b], g))
            self.assertTrue(np.array_equal(filter_z, z[b]), b)
            self.assertTrue(np.array_equal(filter_out, out[b]), b)
            self.assertTrue(np.array_equal(filter_out, expected[b]), b)
            plain_z, _ = filtered(y[b])
            self.assertTrue(np.array_equal(plain_z, no_gain_z[b]), b)
            self.assertEqual(np.array_equal(no_gain_out[b], out[b]), transmit.model != "front", b)


if __name__ == "__main__":
    unittest.main()
