import filecmp
import hashlib
import math
import os
import random
import shutil
import tempfile
import unittest

import numpy as np

from model import core, frames, gen_cases, geometry
from model.geometry import (Beam, GeometryError, ParameterSet, Probe, UNIT_L, compile_beam,
                            generator_steps, generator_words, receive_distance)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                     "tests", "cases")
SOURCE_CASES = ("core_models", "core_jump", "core_jump/corrupt_w_j", "core_min_window")
LAG = 1536
PLANE, BEHIND, FRONT = 0, 1, 2
PITCH_M = 154e-6
EIGHTH_M = UNIT_L / 8

# four receive lines at 1 degree spacing past a focus at 2.3 mm, 0.8 mm to the left
LINE_STEERS_DEG = (-0.5, 0.5, 1.5, 2.5)
LINE_SOURCE_M = (-0.8e-3, 2.3e-3)

# 45 degree beam whose outer tracker lands exactly on the lag limit after the jump
LIMIT_SOURCE_EIGHTHS = (127579, 154941)

# The origin lies 2,700 L left of the centre, outside the array, so that every element is well
# ahead of it along a 45 degree beam. Only then can a beam pass 4,095 L from the focus within the
# lag rule without an early start reading before the trigger bit. From about 2,900 L on, K0 of the
# farthest elements no longer fits its 14 bits.
WIDE_ORIGIN_M = -2700 * UNIT_L
WIDE_SOURCE_EIGHTHS = {4095: (14021, 81953), 4096: (14013, 81953)}

# release 1.0 samples, tracker outputs from step A and set words of plane_set() and plane_bits(),
# from the model of commit 1425ea7 at WINDOW 92
PLANE_OUT_SHA256 = "0eb0ff434085305a293d7c45d8961ee07d4773d50d208945674b369a30818ff7"
PLANE_X_SHA256 = "94f0365f13d8c55f26de6b5fefaffba255627cf53a405453e582601b73cae89f"
PLANE_WORDS_SHA256 = "fa5895c9ccbc3be0312bd87f2b8b4e15ddb73f843f60e60bc156f8b2d0b1ba32"
RELEASE_1_LAG = 512


def eighths(metres):
    return int(math.floor(8 * metres / UNIT_L + 0.5))


def source_at(xs8, zs8):
    return (xs8 * EIGHTH_M, zs8 * EIGHTH_M)


class Reference:
    """Delay model of one beam worked out from the rules alone: source
    offsets, u, the jump, the start plan and the lag."""

    def __init__(self, beam):
        self.beam = beam
        sine, cosine = math.sin(beam.steer_rad), math.cos(beam.steer_rad)
        self.a8, self.h8 = [], []
        for c in range(32):
            relative = ((c - 15.5) * PITCH_M - beam.lateral_offset_m) / UNIT_L
            self.a8.append(int(math.floor(8 * relative * sine + 0.5)))
            self.h8.append(int(math.floor(8 * relative * cosine + 0.5)))
        self.model, self.rho_j, self.w_j = PLANE, None, 0
        if beam.source_m is not None:
            xs, zs = beam.source_m
            self.model = FRONT if zs > 0 else BEHIND
            self.c = receive_distance(0, eighths(xs), eighths(zs))
            self.a8s = eighths((xs - beam.lateral_offset_m) * sine + zs * cosine)
            self.h8s = eighths((xs - beam.lateral_offset_m) * cosine - zs * sine)
            if self.model == FRONT:
                self.rho_j = (self.a8s + 4) // 8
                self.w_j = self.w(self.rho_j)
        self.plan = self.start_plan()

    def w(self, rho):
        return receive_distance(rho, self.a8s, self.h8s)

    def u(self, rho):
        if self.model == PLANE:
            return (self.beam.tx_phase + self.beam.tx_rate * rho) >> 16
        if self.model == BEHIND:
            return self.w(rho) - self.c
        return self.c - self.w(rho) if rho <= self.rho_j else self.c + self.w(rho)

    def v(self, channel, rho):
        return receive_distance(rho, self.a8[channel], self.h8[channel])

    def pointer(self, channel, rho):
        return (self.u(rho) + self.v(channel, rho) + 1) // 2

    def start_plan(self, moves=True):
        """(channel, rho0) in start order."""
        entry = [max(0, math.ceil(2 * self.beam.f_number * abs(h) / 8)) for h in self.h8]
        plan, previous = [], None
        for c in sorted(range(32), key=lambda k: (entry[k], k)):
            rho = entry[c]
            if previous is not None and rho <= previous:
                rho = previous + 1
            if moves and self.rho_j is not None and self.rho_j - 15 <= rho <= self.rho_j + 12:
                rho = self.rho_j + 13
                if previous is not None and rho <= previous:
                    rho = previous + 1
            previous = rho
            plan.append((c, rho))
        return plan

    def state(self, channel, rho):
        """(S0, G0, D0, K0) at range rho."""
        a8, h8 = self.a8[channel], self.h8[channel]
        v = self.v(channel, rho)
        g0 = ((8 * rho - a8) ** 2 + h8 ** 2 - 16 * (2 * v + 1) ** 2) // 16
        d0 = 8 * rho - a8 + 4
        return self.u(rho) + v, g0, d0, d0 - 8 * v - 8

    def running_at_jump(self):
        return [c for c, rho in self.plan if rho <= self.rho_j]

    def jump_margin(self):
        """n_j + 1 - 48 - p(n_j + 1), least over the trackers running at n_j."""
        return min((LAG + self.rho_j + 1 - 48 - self.pointer(c, self.rho_j + 1)
                    for c in self.running_at_jump()), default=None)

    def holds_rules(self):
        if min(self.state(c, rho)[0] for c, rho in self.plan) < 0:
            return False
        if self.model == BEHIND:
            return self.a8s <= 4 and self.preload_margin() >= 0
        if self.model == FRONT:
            margin = self.jump_margin()
            return (16 <= self.rho_j and self.w_j <= 4095 and self.preload_margin() >= 0
                    and (margin is None or margin >= 0))
        return self.preload_margin() >= 0

    def preload_margin(self):
        return min(LAG + rho - 12 - 48 - (self.state(c, rho)[0] + 1) // 2 for c, rho in self.plan)

    def generator_start(self):
        return generator_start(self.a8s, self.h8s)


def generator_start(a8s, h8s):
    w0 = receive_distance(0, a8s, h8s)
    return w0, (a8s ** 2 + h8s ** 2 - 16 * (2 * w0 + 1) ** 2) // 16, 4 - a8s


def block_generator(a8s, h8s, model):
    """(model, E0, D0, K0, K_j, n_j, w_j) of a source, K0 in the shrinking
    form in front and the growing form behind."""
    w0, e0, d0 = generator_start(a8s, h8s)
    if model == BEHIND:
        return BEHIND, e0, d0, d0 - 8 * w0 - 8, 0, 0, 0
    rho_j = (a8s + 4) // 8
    w_j = receive_distance(rho_j, a8s, h8s)
    return FRONT, e0, d0, d0 + 8 * w0, d0 + 8 * rho_j - 8 * w_j - 8, LAG + rho_j, w_j


def run_generator(fields, count):
    """w (None for a plane wave) and du for rho = 0 to count - 1 by the E, D, K
    recurrence of the generator, and the bound that E, D and K stay below
    in two's complement (they fit 20 bits when it is at most 2^19)."""
    model, e, d, k, k_jump, n_j, _ = fields
    growing = model != FRONT
    w = {PLANE: None, BEHIND: (d - k - 8) // 8, FRONT: (k - d) // 8}[model]
    distances, increments, largest = [], [], 0
    for rho in range(count):
        if model == FRONT and rho == n_j - LAG:
            k, growing = k_jump, True
        distances.append(w)
        largest = max(largest, e + 1, d + 1, k + 1, -e, -d, -k)
        s1, s2 = e + d, e + k
        change = s1 >= 0 if growing else s2 < 0
        e = s2 if change else s1
        if model != PLANE:
            d += 8
            if not change:
                k += 8
            elif growing:
                w += 1
            else:
                w -= 1
        increments.append(int(change))
    return distances, increments, largest


def distance_mismatches(a8s, h8s, steps):
    w = list(generator_steps(*generator_start(a8s, h8s), steps))
    return sum(int(w[rho]) != receive_distance(rho, a8s, h8s) for rho in range(steps)) \
        + abs(len(w) - steps)


def line_beams():
    return [Beam(math.radians(steer), 1.0, source_m=LINE_SOURCE_M) for steer in LINE_STEERS_DEG]


def pointer_problems(reference, track, window_bits):
    """Steps where a beam's pointers differ from (u + v + 1) div 2, or
    where a running tracker is missing or a stopped one shows a pointer."""
    problems = []
    for channel, rho0 in reference.plan:
        for rho in range(window_bits):
            expected = reference.pointer(channel, rho) if rho >= rho0 else -1
            if int(track[LAG + rho, channel]) != expected:
                problems.append((channel, rho))
    return problems


def plane_set():
    beams = [Beam(math.radians(45), 1.0),
             Beam(math.radians(-30), 1.2, tx_rate=60000, tx_phase=12345),
             Beam(math.radians(10), 2.0, lateral_offset_m=0.3e-3),
             Beam(0.0, 1.0, tx_rate=0, tx_phase=65535)]
    return ParameterSet(5, [compile_beam(Probe(), beam) for beam in beams])


def plane_bits(window):
    generator = random.Random(2)
    return np.array([[generator.getrandbits(1) for _ in range(window * 16)] for _ in range(32)],
                    dtype=np.uint8)


def digest(array, kind):
    return hashlib.sha256(np.ascontiguousarray(array).astype(kind).tobytes()).hexdigest()


class GeneratorTest(unittest.TestCase):
    def test_equals_distance_in_front_and_behind(self):
        generator = random.Random(17)
        shapes = [(0, 0), (4, 0), (-4, 0), (12, 3), (800, 0), (-800, 1)]
        for _ in range(150):
            shapes.append((generator.randint(1, 220000), generator.randint(-20000, 20000)))
            shapes.append((generator.randint(-220000, 0), generator.randint(-20000, 20000)))
        for a8s, h8s in shapes:
            self.assertEqual(distance_mismatches(a8s, h8s, 1200), 0, (a8s, h8s))

    def test_across_the_closest_point(self):
        for h8s in (0, 5, 160, 16000):
            a8s = 8 * 500 + 3
            self.assertEqual(distance_mismatches(a8s, h8s, 1000), 0, h8s)

    def test_three_register_form(self):
        generator = random.Random(29)
        shapes = [(4, 0), (-4, 7), (8 * 40 + 3, 0), (8 * 40 - 4, 160), (8 * 40 + 4, 160)]
        for _ in range(60):
            shapes.append((generator.randint(130, 60000), generator.randint(-20000, 20000)))
            shapes.append((generator.randint(-220000, 4), generator.randint(-20000, 20000)))
        for a8s, h8s in shapes:
            model = FRONT if a8s > 4 else BEHIND
            fields = block_generator(a8s, h8s, model)
            rho_j, w_j = fields[5] - LAG, fields[6]
            steps = max(1200, rho_j + 200)
            distances, increments, _ = run_generator(fields, steps + 1)
            exact = [receive_distance(rho, a8s, h8s) for rho in range(steps + 1)]
            self.assertEqual(distances, exact, (a8s, h8s))

            # u less c, and du with the jump of 2 w_j taken out
            if model == FRONT:
                u = [-w if rho <= rho_j else w for rho, w in enumerate(exact)]
            else:
                u = exact
            du = [u[rho + 1] - u[rho] - (2 * w_j if rho == rho_j else 0) for rho in range(steps)]
            self.assertEqual(increments[:steps], du, (a8s, h8s))

    def test_plane_form_is_the_carry(self):
        generator = random.Random(31)
        settings = [(0, 0), (65536, 0), (65536, 65535), (1, 65535), (32768, 32768)]
        settings += [(generator.randint(0, 65536), generator.randint(0, 65535)) for _ in range(20)]
        for rate, phase in settings:
            _, increments, _ = run_generator((PLANE, phase - 65536, rate, rate - 65536, 0, 0, 0), 3000)
            self.assertEqual(increments, [((phase + rate * (rho + 1)) >> 16) - ((phase + rate * rho) >> 16)
                                          for rho in range(3000)], (rate, phase))

    def test_wrong_start_is_caught(self):
        w0, e0, d0 = generator_start(5000, 1200)
        good = list(generator_steps(w0, e0, d0, 900))
        bad = list(generator_steps(w0, e0 - 8 * w0 - 8, d0, 900))
        self.assertNotEqual(good, bad)
        self.assertNotEqual(list(generator_steps(w0, e0, d0 + 8, 900)), good)
        fields = block_generator(5000, 1200, FRONT)
        exact = [receive_distance(rho, 5000, 1200) for rho in range(900)]
        self.assertEqual(run_generator(fields, 900)[0], exact)
        wrong = fields[:4] + (fields[4] + 8,) + fields[5:]
        self.assertNotEqual(run_generator(wrong, 900)[0], exact)

    def test_compiled_start_states(self):
        generator = random.Random(23)
        beams = [Beam(math.radians(steer), 1.0, source_m=LINE_SOURCE_M) for steer in (-20, 0, 30)]
        while len(beams) < 14:
            steer = math.radians(generator.uniform(-40, 40))
            depth = generator.choice((1, -1)) * generator.uniform(1e-3, 6e-2)
            beam = Beam(steer, generator.uniform(1.0, 3.0),
                        source_m=(generator.uniform(-1e-2, 1e-2), depth),
                        lateral_offset_m=generator.uniform(-0.5e-3, 0.5e-3))
            if Reference(beam).holds_rules():
                beams.append(beam)
        for beam in beams:
            settings = compile_beam(Probe(), beam)
            reference = Reference(beam)
            self.assertEqual((settings.a8s, settings.h8s, settings.c),
                             (reference.a8s, reference.h8s, reference.c), beam)
            self.assertEqual(settings.tx_model, reference.model)
            w0, e0, d0 = reference.generator_start()
            self.assertEqual((settings.source_w0, settings.source_e0, settings.source_d0), (w0, e0, d0))
            self.assertTrue(-8 * w0 <= e0 < 0)
            self.assertEqual((settings.tx_rate, settings.tx_phase), (0, 0))
            fields = block_generator(reference.a8s, reference.h8s, reference.model)
            self.assertEqual(tuple(generator_words(settings)), fields)
            if reference.model == FRONT:
                self.assertEqual((settings.jump_step, settings.jump_w), (LAG + reference.rho_j, reference.w_j))
                steps = generator_steps(w0, e0, d0, reference.rho_j + 1)
                self.assertEqual(int(steps[reference.rho_j]), reference.w_j)
            else:
                self.assertEqual((settings.jump_step, settings.jump_w), (0, 0))
            distances, increments, largest = run_generator(fields, 26624 + 17)
            self.assertLessEqual(largest, 1 << 19)
            window = 2000
            du, _, jump_w = settings.transmit_increments(window)
            self.assertEqual(increments[:window], [int(d) for d in du])
            self.assertEqual(distances[:window], [reference.w(rho) for rho in range(window)])


class TransmitTest(unittest.TestCase):
    def transmit(self, beam, points):
        return [int(u) for u in compile_beam(Probe(), beam).transmit(np.array(points))]

    def test_plane(self):
        beam = Beam(0.0, 1.0, tx_rate=60000, tx_phase=12345)
        self.assertEqual(self.transmit(beam, [0, 1, 100, 1000]), [0, 1, 91, 915])
        beam = Beam(0.0, 1.0, tx_rate=1, tx_phase=65535)
        self.assertEqual(self.transmit(beam, [0, 1, 2, 70000]), [0, 1, 1, 2])

    def test_in_front(self):
        # |S| = 50, the beam passes 30 L from S at rho 40
        beam = Beam(0.0, 1.0, source_m=(30 * UNIT_L, 40 * UNIT_L))
        self.assertEqual(self.transmit(beam, [0, 20, 40, 41, 80]), [0, 14, 20, 80, 100])
        settings = compile_beam(Probe(), beam)
        self.assertEqual((settings.tx_model, settings.jump_step, settings.jump_w), (FRONT, LAG + 40, 30))

    def test_behind(self):
        beam = Beam(0.0, 1.0, source_m=(-30 * UNIT_L, -40 * UNIT_L))
        self.assertEqual(self.transmit(beam, [0, 10, 60, 200]), [0, 8, 54, 192])
        moved = Beam(0.0, 1.0, source_m=(0.0, -40 * UNIT_L), lateral_offset_m=30 * UNIT_L)
        self.assertEqual(self.transmit(moved, [0, 60]), [10, 64])
        self.assertEqual(compile_beam(Probe(), moved).tx_model, BEHIND)

    def test_increments(self):
        window_bits = 960
        # the last source lies 3/8 L beyond step n_j on the beam line, so w grows in the update of n_j
        on_line = Beam(0.0, 1.0, source_m=(0.0, (8 * 136 + 3) * EIGHTH_M))
        beams = line_beams() + [Beam(math.radians(-20), 1.5, source_m=(1e-3, -4e-3)),
                                Beam(math.radians(30), 1.0, tx_rate=50000, tx_phase=999), on_line]
        reference = Reference(on_line)
        self.assertEqual((reference.rho_j, reference.w_j, reference.w(137)), (136, 0, 1))
        for beam in beams:
            reference = Reference(beam)
            du, jump_step, jump_w = compile_beam(Probe(), beam).transmit_increments(window_bits)
            expected = [reference.u(rho + 1) - reference.u(rho) for rho in range(window_bits)]
            if reference.model == FRONT:
                rho_j = reference.rho_j
                expected[rho_j] = reference.w(rho_j + 1) - reference.w(rho_j)
                self.assertEqual((jump_step, jump_w), (LAG + rho_j, reference.w_j))
                self.assertEqual(expected[rho_j] + 2 * jump_w, reference.u(rho_j + 1) - reference.u(rho_j))
            else:
                self.assertIsNone(jump_step)
            self.assertEqual([int(d) for d in du], expected, beam)
            self.assertTrue(set(expected) <= {0, 1})


class JumpTest(unittest.TestCase):
    window_bits = 960

    @classmethod
    def setUpClass(cls):
        cls.beams = line_beams()
        cls.references = [Reference(beam) for beam in cls.beams]
        cls.pset = ParameterSet(9, [compile_beam(Probe(), beam) for beam in cls.beams])
        bits = np.ones((32, cls.window_bits), dtype=np.uint8)
        cls.x, cls.pointer = core.run_trackers(bits, cls.pset, cls.window_bits)

    def test_geometry_has_both_kinds(self):
        for reference in self.references:
            self.assertGreaterEqual(len(reference.running_at_jump()), 4)
            self.assertLess(reference.rho_j + 13, self.window_bits)
            self.assertGreater(reference.w_j, 150)

    def test_running_trackers_jump_by_w_j(self):
        steps = set()
        for b, reference in enumerate(self.references):
            n_j = LAG + reference.rho_j
            for c in reference.running_at_jump():
                before, after = int(self.pointer[n_j, 32 * b + c]), int(self.pointer[n_j + 1, 32 * b + c])
                step = after - before - reference.w_j
                self.assertIn(step, (0, 1), (b, c))
                steps.add(step)

                # the jump is no advance for the held-bit rule
                self.assertEqual(int(self.x[n_j + 1, 32 * b + c]), step, (b, c))
        self.assertEqual(steps, {0, 1})

    def test_pointers_follow_the_delay_model(self):
        for b, reference in enumerate(self.references):
            track = self.pointer[:, 32 * b:32 * b + 32]
            self.assertEqual(pointer_problems(reference, track, self.window_bits), [], b)

    def test_later_starts_do_not_jump(self):
        for b, reference in enumerate(self.references):
            later = [(c, rho) for c, rho in reference.plan if reference.rho_j < rho < self.window_bits]
            self.assertGreater(len(later), 3)
            for c, rho in later:
                self.assertEqual(int(self.pointer[LAG + rho, 32 * b + c]), reference.pointer(c, rho))

    def test_missing_jump_is_caught(self):
        reference = self.references[0]
        track = self.pointer[:, :32].copy()
        c = reference.running_at_jump()[0]
        track[LAG + reference.rho_j + 1:, c] -= reference.w_j
        self.assertTrue(pointer_problems(reference, track, self.window_bits))
        track = self.pointer[:, :32].copy()
        later = [c for c, rho in reference.plan if rho > reference.rho_j][0]
        track[LAG + reference.rho_j + 13:, later] += reference.w_j
        self.assertTrue(pointer_problems(reference, track, self.window_bits))


def edge_beams():
    """Broadside beams whose plans put the tied entries 120 and 121 at n_j - 16
    and n_j - 15, and 200 and 201 at n_j + 12 and n_j + 13."""
    return [Beam(0.0, 1.0, source_m=(50 * UNIT_L, depth * UNIT_L)) for depth in (136, 188)]


class MovedStartTest(unittest.TestCase):
    def test_plan_and_states(self):
        beams = line_beams() + edge_beams() + [Beam(math.radians(45), 1.0,
                                                    source_m=source_at(*LIMIT_SOURCE_EIGHTHS))]
        for beam in beams:
            reference = Reference(beam)
            settings = compile_beam(Probe(), beam)
            n_j = LAG + reference.rho_j
            self.assertEqual([(e.channel, e.start_step) for e in settings.entries],
                             [(c, LAG + rho) for c, rho in reference.plan], beam)
            for entry in settings.entries:
                self.assertFalse(n_j - 15 <= entry.start_step <= n_j + 12, entry)
                self.assertEqual((entry.sum0, entry.g0, entry.d0, entry.k0),
                                 reference.state(entry.channel, entry.start_step - LAG), entry)

    def test_entries_at_one_and_twelve_after_the_jump(self):
        plain = {}
        for b, beam in enumerate(line_beams()):
            reference = Reference(beam)
            settings = compile_beam(Probe(), beam)
            steps = {e.channel: e.start_step for e in settings.entries}
            for c, rho in reference.start_plan(moves=False):
                offset = rho - reference.rho_j
                if -15 <= offset <= 12:
                    self.assertGreaterEqual(steps[c], LAG + reference.rho_j + 13)
                    plain.setdefault(offset, []).append((b, c))
            self.assertIn(LAG + reference.rho_j + 13, steps.values())
        self.assertIn(1, plain)
        self.assertIn(12, plain)

    def test_edges_of_the_moved_range(self):
        before, after = (Reference(beam) for beam in edge_beams())
        plain = [rho - before.rho_j for _, rho in before.start_plan(moves=False)]
        self.assertTrue({-16, -15} <= set(plain))
        moved = [rho - before.rho_j for _, rho in before.plan]
        self.assertIn(-16, moved)
        self.assertNotIn(-15, moved)
        plain = [rho - after.rho_j for _, rho in after.start_plan(moves=False)]
        self.assertTrue({12, 13} <= set(plain))
        self.assertTrue({13, 14} <= {rho - after.rho_j for _, rho in after.plan})

    def test_unmoved_plan_is_caught(self):
        reference = Reference(line_beams()[0])
        moved = [(e.channel, e.start_step) for e in compile_beam(Probe(), line_beams()[0]).entries]
        self.assertNotEqual(moved, [(c, LAG + rho) for c, rho in reference.start_plan(moves=False)])


class RejectionTest(unittest.TestCase):
    def test_lag_after_the_jump(self):
        xs8, zs8 = LIMIT_SOURCE_EIGHTHS
        limit = Beam(math.radians(45), 1.0, source_m=source_at(xs8, zs8))
        beyond = Beam(math.radians(45), 1.0, source_m=source_at(xs8 - 1, zs8))
        self.assertEqual(Reference(limit).jump_margin(), 0)
        self.assertEqual(Reference(beyond).jump_margin(), -1)
        self.assertGreater(Reference(beyond).preload_margin(), 0)
        compile_beam(Probe(), limit)
        with self.assertRaisesRegex(GeometryError, "lag"):
            compile_beam(Probe(), beyond)

    def test_w_j_width(self):
        for w_j, (xs8, zs8) in WIDE_SOURCE_EIGHTHS.items():
            beam = Beam(math.radians(45), 1.0, source_m=source_at(xs8, zs8),
                        lateral_offset_m=WIDE_ORIGIN_M)
            reference = Reference(beam)
            self.assertEqual(reference.w_j, w_j)
            self.assertGreater(reference.jump_margin(), 0)
            self.assertGreater(reference.preload_margin(), 0)
            if w_j == 4095:
                self.assertEqual(compile_beam(Probe(), beam).jump_w, 4095)
            else:
                with self.assertRaisesRegex(GeometryError, "w_j"):
                    compile_beam(Probe(), beam)

    def test_source_behind_past_the_origin(self):
        # beam at 30 degrees, S 100 L deep: a8s = 4 at 1,394 eighths across, 5 at 1,395
        for xs8, a8s in ((1394, 4), (1395, 5)):
            beam = Beam(math.radians(30), 1.0, source_m=(xs8 * EIGHTH_M, -100 * UNIT_L))
            self.assertEqual(Reference(beam).a8s, a8s)
            if a8s == 4:
                self.assertEqual(compile_beam(Probe(), beam).tx_model, BEHIND)
            else:
                with self.assertRaises(GeometryError):
                    compile_beam(Probe(), beam)

    def test_early_jump(self):
        for zs8, rho_j in ((128, 16), (123, 15)):
            beam = Beam(0.0, 1.0, source_m=(10 * UNIT_L, zs8 * EIGHTH_M))
            self.assertEqual(Reference(beam).rho_j, rho_j)
            if rho_j == 16:
                self.assertEqual(compile_beam(Probe(), beam).jump_step, LAG + 16)
            else:
                with self.assertRaises(GeometryError):
                    compile_beam(Probe(), beam)

    def test_generator_range(self):
        # D and E reach 20 bits at the end of the longest window for a source about 15 cm behind
        compile_beam(Probe(), Beam(0.0, 1.0, source_m=(0.0, -0.14)))
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(0.0, 1.0, source_m=(0.0, -0.16)))

    def test_source_on_the_array_and_transmit_settings(self):
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(0.0, 1.0, source_m=(1e-3, 0.0)))
        for rate, phase in ((60000, 0), (65536, 1)):
            with self.assertRaises(GeometryError):
                compile_beam(Probe(), Beam(0.0, 1.0, tx_rate=rate, tx_phase=phase, source_m=(0.0, 2e-3)))
        settings = compile_beam(Probe(), Beam(0.0, 1.0, source_m=(0.0, 2e-3)))
        settings.tx_rate = 65536
        with self.assertRaises(GeometryError):
            settings.validate()


def mixed_set():
    beams = [line_beams()[1], Beam(math.radians(-20), 1.5, source_m=(1e-3, -4e-3)),
             Beam(math.radians(30), 1.0, tx_rate=50000, tx_phase=999),
             Beam(math.radians(45), 1.0, source_m=source_at(*LIMIT_SOURCE_EIGHTHS))]
    return beams, ParameterSet(12, [compile_beam(Probe(), beam) for beam in beams])


def twenty_bits(value):
    value &= 0xFFFFF
    return [value & 0xFFFF, value >> 16]


class WordsTest(unittest.TestCase):
    def test_generator_words(self):
        beams, pset = mixed_set()
        words = pset.to_words()
        for b, beam in enumerate(beams):
            block = words[256 * b:256 * (b + 1)]
            reference = Reference(beam)
            if reference.model == PLANE:
                fields = (PLANE, beam.tx_phase - 65536, beam.tx_rate, beam.tx_rate - 65536, 0, 0, 0)
                self.assertEqual(block[0:3], [beam.tx_rate & 0xFFFF, beam.tx_rate >> 16, beam.tx_phase])
            else:
                fields = block_generator(reference.a8s, reference.h8s, reference.model)
                self.assertEqual(block[0:3], [0, 0, 0])
            expected = [fields[0]] + sum((twenty_bits(value) for value in fields[1:5]), []) + list(fields[5:])
            self.assertEqual(block[228:239], expected, b)
            self.assertEqual(block[239], LAG)
            self.assertEqual(block[240:256], [0] * 16)

    def test_round_trip(self):
        _, pset = mixed_set()
        words = pset.to_words()
        again = ParameterSet.from_words(words)
        self.assertEqual(again.to_words(), words)
        for original, read in zip(pset.beams, again.beams):
            self.assertEqual(generator_words(read), generator_words(original))
            self.assertEqual((read.tx_model, read.jump_step, read.jump_w),
                             (original.tx_model, original.jump_step, original.jump_w))

    def test_reserved_bits_refused(self):
        _, pset = mixed_set()
        words = pset.to_words()
        front, behind, plane = 0, 256, 512
        cases = [(front + 228, 1 << 2), (front + 228, 1 << 15), (front + 230, 1 << 4), (front + 232, 1 << 4),
                 (front + 234, 1 << 4), (front + 236, 1 << 4), (front + 237, 1 << 15), (front + 238, 1 << 11),
                 (front + 239, 1), (front + 255, 1 << 15), (behind + 235, 1 << 3), (behind + 237, 1),
                 (behind + 238, 1), (plane + 235, 1 << 3), (plane + 237, 1), (plane + 238, 1)]
        for position, bit in cases:
            bad = list(words)
            bad[position] ^= bit
            with self.assertRaises(GeometryError, msg=(position, bit)):
                ParameterSet.from_words(bad)
        bad = list(words)
        bad[front + 228] = 3
        with self.assertRaises(GeometryError):
            ParameterSet.from_words(bad)

    def test_other_lag_refused(self):
        _, pset = mixed_set()
        words = pset.to_words()
        self.assertEqual([words[256 * b + 239] for b in range(4)], [LAG] * 4)
        for blocks, lag in (((2,), 1024), ((0, 1, 2, 3), 0)):
            bad = list(words)
            for b in blocks:
                bad[256 * b + 239] = lag
            with self.assertRaisesRegex(GeometryError, "lag", msg=(blocks, lag)):
                ParameterSet.from_words(bad)
        ParameterSet.from_words(words)

    def test_inconsistent_generator_refused(self):
        _, pset = mixed_set()
        words = pset.to_words()
        front, plane = 0, 512
        for position, change in ((front + 238, 1), (front + 238, -1), (front + 235, 8), (front + 235, -8),
                                 (plane + 229, 1), (plane + 231, 1), (plane + 233, 1)):
            bad = list(words)
            bad[position] += change
            with self.assertRaises(GeometryError, msg=(position, change)):
                ParameterSet.from_words(bad)
        ParameterSet.from_words(words)

    def test_corrupted_w_j_refused(self):
        beams, _ = mixed_set()
        for delta in (1, -1):
            settings = compile_beam(Probe(), beams[0])
            settings.jump_w += delta
            with self.assertRaises(GeometryError):
                settings.validate()
        compile_beam(Probe(), beams[0]).validate()


class PlaneWaveTest(unittest.TestCase):
    def test_constants(self):
        self.assertEqual((geometry.IMAGE_LAG, geometry.MIN_WINDOW), (1536, 92))
        self.assertEqual((geometry.TX_PLANE, geometry.TX_BEHIND, geometry.TX_FRONT), (0, 1, 2))
        self.assertEqual((geometry.JUMP_W_BITS, geometry.LAG_WORD), (12, 239))
        self.assertEqual(core.CORE_LATENCY, 1600)
        self.assertEqual(frames.CORE_LATENCY, 1600)

    def test_window_limits(self):
        pset = plane_set()
        for window in (91, 1665):
            with self.assertRaises(ValueError):
                core.run_emission(np.zeros((32, window * 16), np.uint8), pset, window)
        self.assertEqual(core.run_emission(plane_bits(92), pset, 92).shape, (4, 184))

    def test_same_as_release_1(self):
        window = 92
        pset = plane_set()
        out, stages = core.run_emission(plane_bits(window), pset, window, stages=True)
        x = stages["x"]
        self.assertEqual(digest(out, "<i2"), PLANE_OUT_SHA256)
        self.assertEqual(digest(x[LAG:LAG + window * 16], "<i1"), PLANE_X_SHA256)
        self.assertFalse(x[:LAG].any())
        for settings in pset.beams:
            self.assertEqual(settings.tx_model, PLANE)
            self.assertIsNone(settings.transmit_increments(window * 16)[1])

        words = pset.to_words()
        for b, settings in enumerate(pset.beams):
            generator = [PLANE] + twenty_bits(settings.tx_phase - 65536) + twenty_bits(settings.tx_rate)
            generator += twenty_bits(settings.tx_rate - 65536) + [0] * 4
            self.assertEqual(words[256 * b + 228:256 * b + 240], generator + [LAG])
            words[256 * b + 228:256 * b + 240] = [0] * 12
            for i in range(32):
                base = 256 * b + 4 + 6 * i
                self.assertGreaterEqual(words[base] & 0x7FFF, LAG)
                words[base] -= LAG - RELEASE_1_LAG
        self.assertEqual(digest(np.array(words), "<u2"), PLANE_WORDS_SHA256)

    def test_changed_sample_is_caught(self):
        out = core.run_emission(plane_bits(92), plane_set(), 92)
        out[2, 50] ^= 1
        self.assertNotEqual(digest(out, "<i2"), PLANE_OUT_SHA256)


def changed_files(left, right):
    left_files = {os.path.relpath(os.path.join(folder, name), left)
                  for folder, _, names in os.walk(left) for name in names}
    right_files = {os.path.relpath(os.path.join(folder, name), right)
                   for folder, _, names in os.walk(right) for name in names}
    return sorted((left_files ^ right_files)
                  | {name for name in left_files & right_files
                     if not filecmp.cmp(os.path.join(left, name), os.path.join(right, name), shallow=False)})


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


class SourceCaseTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.mkdtemp(prefix="source-cases-")
        for name in SOURCE_CASES:
            gen_cases.main(["--output", cls.scratch, "--only", name])

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.scratch)

    def test_committed_cases_regenerate(self):
        for name in ("core_models", "core_jump", "core_min_window"):
            self.assertEqual(changed_files(os.path.join(CASES, name), os.path.join(self.scratch, name)), [],
                             name)

    def test_changed_case_is_caught(self):
        copy = os.path.join(self.scratch, "changed")
        shutil.copytree(os.path.join(self.scratch, "core_jump"), copy)
        with open(os.path.join(copy, "stages", "x_0.hex"), "a") as handle:
            handle.write("0\n")
        self.assertEqual(changed_files(os.path.join(self.scratch, "core_jump"), copy), ["stages/x_0.hex"])

    def test_corrupted_set(self):
        good = read_words(os.path.join(CASES, "core_jump", "set_30.hex"))
        bad = read_words(os.path.join(CASES, "core_jump", "corrupt_w_j", "set_30.hex"))
        self.assertEqual([i for i in range(1024) if good[i] != bad[i]], [256 + 238])
        self.assertEqual(bad[256 + 238], good[256 + 238] + 1)
        ParameterSet.from_words(good)
        with self.assertRaises(GeometryError):
            ParameterSet.from_words(bad)
        for name in ("emission_0.hex", "expected_0.hex", "stages/x_0.hex"):
            self.assertTrue(filecmp.cmp(os.path.join(CASES, "core_jump", name),
                                        os.path.join(CASES, "core_jump", "corrupt_w_j", name), shallow=False))

    def test_models_change_on_every_beam(self):
        changes = set()
        models = []
        for index in (20, 21, 22):
            pset = ParameterSet.from_words(read_words(os.path.join(CASES, "core_models", "set_%d.hex" % index)))
            models.append([settings.tx_model for settings in pset.beams])
        for b in range(4):
            sequence = [models[k][b] for k in range(3)]
            self.assertEqual(sorted(sequence), [PLANE, BEHIND, FRONT])
            changes |= set(zip(sequence, sequence[1:]))
        self.assertEqual(len(changes), 6)

    def test_jump_cases(self):
        pset = ParameterSet.from_words(read_words(os.path.join(CASES, "core_jump", "set_30.hex")))
        _, pointer = core.run_trackers(np.zeros((32, 960), np.uint8), pset, 960)
        landing = crossing = 0
        for b, settings in enumerate(pset.beams):
            n_j = settings.jump_step
            for t in range(32 * b, 32 * b + 32):
                before, after = pointer[n_j, t], pointer[n_j + 1, t]
                if before >= 0:
                    landing += after % 16 == 15
                    crossing += before % 16 == 15 and after - before - settings.jump_w == 1
            self.assertIn(n_j + 13, [entry.start_step for entry in settings.entries])
        self.assertGreater(landing, 0)
        self.assertGreater(crossing, 0)

        bits = 92 * 16
        first = ParameterSet.from_words(read_words(os.path.join(CASES, "core_min_window", "set_40.hex")))
        _, pointer = core.run_trackers(np.zeros((32, bits), np.uint8), first, bits)
        n_j = first.beams[0].jump_step
        self.assertEqual(pointer[n_j + 1, :32].max(), n_j + 1 - 48)
        self.assertGreater(pointer[LAG + bits - 1].max(), bits + 16)
        self.assertLess(pointer[LAG + bits - 1].max(), 2 * (bits + 16))


if __name__ == "__main__":
    unittest.main()
