import math
import random
import unittest

import numpy as np

from model import core
from model.geometry import (IMAGE_LAG, Beam, BeamSettings, GeometryError, ParameterSet, Probe, StartEntry,
                            UNIT_L, compile_beam, receive_distance, start_state,
                            transmit_distance)

WINDOW_BITS = 4096


def pointer_mismatches(settings, window_bits=WINDOW_BITS):
    """Steps where the tracker recurrence differs from (u + v + 1) div 2 with
    v rounded from the exact distance."""
    pset = ParameterSet(0, [settings] * 4)
    bits = np.zeros((32, window_bits), dtype=np.uint8)
    _, pointer = core.run_trackers(bits, pset, window_bits)
    mismatches = 0
    for entry in settings.entries:
        c = entry.channel
        steps = np.arange(entry.start_step, IMAGE_LAG + window_bits)
        rho = steps - IMAGE_LAG
        u = (settings.tx_phase + settings.tx_rate * rho) >> 16
        v = np.array([receive_distance(int(r), settings.a8[c], settings.h8[c]) for r in rho])
        mismatches += int(np.sum(pointer[steps, c] != (u + v + 1) // 2))
    return mismatches


def pointer_problems(track, first_step):
    """Backward or double steps, and steps that break the lag rule."""
    problems = []
    steps = np.diff(track)
    if np.any((steps != 0) & (steps != 1)):
        problems.append("pointer step")
    lag = first_step + np.arange(track.size) - track
    if lag.min() < 48 + 12:
        problems.append("lag %d" % lag.min())
    return problems


def random_beams(count, seed=11):
    generator = random.Random(seed)
    beams = []
    while len(beams) < count:
        steer = math.radians(generator.uniform(-45, 45))
        f_number = generator.uniform(1.0, 4.0)
        if abs(math.tan(steer)) > 2 * f_number:
            continue
        beams.append(Beam(steer, f_number, generator.randint(0, 65536), generator.randint(0, 65535),
                          generator.uniform(-0.4e-3, 0.4e-3)))
    return beams


class DistanceTest(unittest.TestCase):
    def test_receive_distance_rounds_half_up(self):
        generator = random.Random(3)
        for _ in range(2000):
            rho, a8, h8 = generator.randint(0, 30000), generator.randint(-5000, 5000), generator.randint(-5000, 5000)
            v = receive_distance(rho, a8, h8)
            square = (8 * rho - a8) ** 2 + h8 ** 2
            self.assertTrue(16 * (2 * v - 1) ** 2 <= square < 16 * (2 * v + 1) ** 2 or (v == 0 and square < 16))
            self.assertEqual(v, math.floor(math.sqrt(square) / 8 + 0.5))

    def test_start_state_is_exact(self):
        sum0, g0, d0, k0 = start_state(100, 80, 400, 65536, 0)
        dist2 = (100 - 10) ** 2 + 50 ** 2
        v = math.floor(math.sqrt(dist2) + 0.5)
        self.assertEqual(sum0, 100 + v)
        self.assertEqual(g0, math.floor(4 * dist2 - (2 * v + 1) ** 2))
        self.assertEqual(d0, 8 * 90 + 4)
        self.assertEqual(k0, d0 - 8 * v - 8)


class RecurrenceTest(unittest.TestCase):
    def test_against_direct_rounding(self):
        probe = Probe()
        beams = random_beams(12) + [Beam(math.radians(45), 1.0), Beam(math.radians(-45), 1.0),
                                    Beam(0.0, 1.0), Beam(0.0, 0.5)]
        for beam in beams:
            settings = compile_beam(probe, beam)
            self.assertEqual(pointer_mismatches(settings), 0, beam)

    def test_wrong_start_state_is_caught(self):
        settings = compile_beam(Probe(), Beam(math.radians(20), 1.5))
        entry = settings.entries[5]
        entry.g0 += 4 * entry.d0
        self.assertGreater(pointer_mismatches(settings), 0)

    def test_pointer_monotonic_and_lag(self):
        probe = Probe()
        for beam in random_beams(6, seed=5):
            settings = compile_beam(probe, beam)
            pset = ParameterSet(0, [settings] * 4)
            _, pointer = core.run_trackers(np.zeros((32, WINDOW_BITS), np.uint8), pset, WINDOW_BITS)
            for entry in settings.entries:
                if entry.start_step >= IMAGE_LAG + WINDOW_BITS:
                    continue
                track = pointer[entry.start_step:IMAGE_LAG + WINDOW_BITS, entry.channel]
                self.assertEqual(pointer_problems(track, entry.start_step), [])

    def test_bad_pointer_is_caught(self):
        track = np.array([100, 101, 101, 100, 102])
        self.assertEqual(pointer_problems(track, 200), ["pointer step"])
        self.assertEqual(pointer_problems(np.array([100, 101, 102]), 159), ["lag 59"])

    def test_tied_entries_move_later(self):
        settings = compile_beam(Probe(), Beam(0.0, 1.0))
        steps = [e.start_step for e in settings.entries]
        self.assertEqual(steps, sorted(set(steps)))
        first, second = settings.entries[0], settings.entries[1]
        self.assertEqual({first.channel, second.channel}, {15, 16})
        self.assertEqual(second.start_step, first.start_step + 1)
        c = second.channel
        self.assertEqual((second.sum0, second.g0, second.d0, second.k0),
                         start_state(second.start_step - IMAGE_LAG, settings.a8[c], settings.h8[c], 65536, 0))


class HostRuleTest(unittest.TestCase):
    def test_steering_rule(self):
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(math.radians(40), 0.4))
        compile_beam(Probe(), Beam(math.radians(40), 0.42))

    def test_lag_rule(self):
        from model.gen_cases import MIN_LAG_F_NUMBER, MIN_LAG_OFFSET_EIGHTHS, lag_margin
        offset = MIN_LAG_OFFSET_EIGHTHS * UNIT_L / 8
        settings = compile_beam(Probe(), Beam(math.radians(45), MIN_LAG_F_NUMBER, lateral_offset_m=offset))
        self.assertEqual(lag_margin(settings), 0)
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(math.radians(45), MIN_LAG_F_NUMBER,
                                       lateral_offset_m=offset + 4 * UNIT_L / 8))

    def test_widths(self):
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(0.0, 7.0))
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(0.0, 1.0, tx_rate=65537))
        with self.assertRaises(GeometryError):
            compile_beam(Probe(), Beam(0.0, 1.0, tx_phase=65536))
        settings = compile_beam(Probe(), Beam(0.0, 1.0))
        settings.entries[3].k0 = -9000
        with self.assertRaises(GeometryError):
            settings.validate()

    def test_start_order_and_channels(self):
        settings = compile_beam(Probe(), Beam(0.0, 1.0))
        settings.entries[4].start_step = settings.entries[3].start_step
        with self.assertRaises(GeometryError):
            settings.validate()
        settings = compile_beam(Probe(), Beam(0.0, 1.0))
        settings.entries[4].channel = settings.entries[3].channel
        with self.assertRaises(GeometryError):
            settings.validate()


class WordsTest(unittest.TestCase):
    def test_round_trip(self):
        probe = Probe()
        pset = ParameterSet(777, [compile_beam(probe, b) for b in random_beams(4, seed=8)])
        pset.beams[2].disabled[7] = True
        words = pset.to_words()
        self.assertEqual(len(words), 1024)
        again = ParameterSet.from_words(words)
        self.assertEqual(again.index, 777)
        self.assertEqual(again.to_words(), words)
        self.assertTrue(again.beams[2].disabled[7])
        self.assertEqual(words[256 + 3], 777)
        self.assertEqual(words[512 + 196 + 7] >> 15, 1)

    def test_entry_fields(self):
        entry = StartEntry(start_step=0x7ABC, channel=21, sum0=0xBEEF, g0=-3, d0=0x3FFFF, k0=-8192)
        value = entry.to_int()
        self.assertEqual(value & 0x7FFF, 0x7ABC)
        self.assertEqual((value >> 15) & 0x1F, 21)
        self.assertEqual((value >> 20) & 0xFFFF, 0xBEEF)
        self.assertEqual((value >> 36) & 0xFFFFF, (1 << 20) - 3)
        self.assertEqual((value >> 56) & 0x3FFFF, 0x3FFFF)
        self.assertEqual((value >> 74) & 0x3FFF, 0x2000)
        self.assertEqual(StartEntry.from_int(value), entry)

    def test_bad_words_are_refused(self):
        words = ParameterSet(1, [compile_beam(Probe(), Beam(0.0, 1.0))] * 4).to_words()
        for position in (1, 3, 230, 256 + 4 + 5, 512 + 196):
            bad = list(words)
            bad[position] |= 0x4000 if position != 1 else 0x0002
            with self.assertRaises(GeometryError, msg=str(position)):
                ParameterSet.from_words(bad)
        mixed = list(words)
        mixed[256 + 3] = 2
        with self.assertRaises(GeometryError):
            ParameterSet.from_words(mixed)


if __name__ == "__main__":
    unittest.main()
