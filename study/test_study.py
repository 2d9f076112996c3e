import contextlib
import io
import math
import unittest

import numpy as np

from model import core, echo, geometry, modulator
from study import das, measure, run_study


class EchoTest(unittest.TestCase):

    def test_bandwidth(self):
        time = (np.arange(8192) - 4096) / echo.SAMPLE_RATE
        spectrum = np.abs(np.fft.rfft(echo.pulse(time)))
        frequency = np.fft.rfftfreq(time.size, 1 / echo.SAMPLE_RATE)
        relative = 20 * np.log10(spectrum / spectrum.max())
        inside = frequency[relative >= -6.0206]
        self.assertAlmostEqual(inside.min(), 2.5e6, delta=0.05e6)
        self.assertAlmostEqual(inside.max(), 7.5e6, delta=0.05e6)

    def test_arrival(self):
        scatterer = echo.Scatterer(0.02, math.radians(30))
        signals = echo.echo_signals([scatterer], 28000, level=0.4)
        expected = echo.round_trip(scatterer, echo.element_positions()) * echo.SAMPLE_RATE
        for channel in (0, 31):
            envelope = np.abs(das.analytic(signals[channel]))
            self.assertAlmostEqual(np.argmax(envelope), expected[channel], delta=1.0)
        self.assertLessEqual(np.abs(signals).max(), 0.4)

    def test_level_beyond_stable_range(self):
        signals = echo.echo_signals([echo.Scatterer(0.01)], 3000, level=0.6)
        with self.assertRaises(ValueError):
            echo.check_range(signals, modulator.STABLE_LIMIT / modulator.FULL_SCALE)


class SourceDelayTest(unittest.TestCase):

    front = (0.004, 0.03)
    behind = (-0.006, -0.01)

    def test_front_branches_on_the_source_line(self):
        reach = math.hypot(*self.front)
        direction = np.array(self.front) / reach
        for fraction in (0.3, 0.99, 1.01, 1.7):
            point = fraction * reach * direction
            to_source = abs(1 - fraction) * reach
            expected = reach - to_source if fraction <= 1 else reach + to_source
            self.assertAlmostEqual(float(das.transmit_distance(*point, self.front)), expected,
                                   delta=1e-12)

    def test_front_switches_at_closest_point_of_each_line(self):
        for angle in np.radians([-10.0, 2.0, 7.6, 20.0]):
            line = np.array([math.sin(angle), math.cos(angle)])
            closest = float(np.dot(self.front, line))
            near = das.transmit_distance(*((closest - 1e-7) * line), self.front)
            far = das.transmit_distance(*((closest + 1e-7) * line), self.front)
            miss = math.sqrt(math.hypot(*self.front) ** 2 - closest ** 2)
            self.assertAlmostEqual(float(far - near), 2 * miss, delta=1e-6)

    def test_behind(self):
        x = np.linspace(-0.01, 0.03, 9)
        z = np.linspace(0.005, 0.1, 9)
        expected = np.hypot(x - self.behind[0], z - self.behind[1]) - math.hypot(*self.behind)
        np.testing.assert_allclose(das.transmit_distance(x, z, self.behind), expected)
        self.assertTrue(np.all(das.transmit_distance(x, z, self.behind) <= np.hypot(x, z)))
        self.assertFalse(np.allclose(das.transmit_distance(x, z, self.behind), np.hypot(x, z)))

    def test_plane_echoes_equal_model(self):
        scatterers = [echo.Scatterer(0.004, math.radians(10)), echo.Scatterer(0.007)]
        np.testing.assert_array_equal(das.echo_signals(scatterers, 4000, level=0.4),
                                      echo.echo_signals(scatterers, 4000, level=0.4))

    def test_source_arrival(self):
        elements = echo.element_positions()
        for source in (self.front, self.behind):
            scatterer = echo.Scatterer(0.02, math.radians(12))
            x, z = scatterer.position
            signals = das.echo_signals([scatterer], 28000, source, level=0.4)
            expected = ((das.transmit_distance(x, z, source) + np.hypot(x - elements, z))
                        / echo.SPEED_OF_SOUND * echo.SAMPLE_RATE)
            plane = echo.round_trip(scatterer, elements) * echo.SAMPLE_RATE
            for channel in (0, 31):
                envelope = np.abs(das.analytic(signals[channel]))
                self.assertAlmostEqual(np.argmax(envelope), expected[channel], delta=1.0)
                self.assertGreater(abs(np.argmax(envelope) - plane[channel]), 10)

    def test_image_range_follows_the_arrival(self):
        line = math.radians(12)
        for source in (None, self.front, self.behind):
            on_line = echo.Scatterer(0.029, line)
            self.assertAlmostEqual(run_study.image_range(line, on_line, source), 0.029 / das.UNIT,
                                   delta=1.0)
        moved = echo.Scatterer(0.029, line + math.radians(2))
        self.assertAlmostEqual(run_study.image_range(line, moved, None), 0.029 / das.UNIT,
                               delta=1.0)
        self.assertGreater(abs(run_study.image_range(line, moved, self.front)
                               - 0.029 / das.UNIT), 50)


class SourceCaseTest(unittest.TestCase):

    def test_line_spacing(self):
        # 205.3 um at the band edge over a 4.928 mm aperture
        self.assertAlmostEqual(run_study.LINE_SPACING, 1 / 24, delta=1e-12)
        case = run_study.SourceCase(run_study.FRONT, 4, 1)
        sines = np.sin(case.lines)
        np.testing.assert_allclose(np.diff(sines), run_study.LINE_SPACING)
        self.assertAlmostEqual(np.mean(sines), math.sin(case.transmit_rad), delta=1e-12)

    def test_steepest_line_at_the_limit(self):
        steepest = max(max(case.lines) for case in run_study.source_cases())
        self.assertAlmostEqual(steepest, geometry.MAX_STEER_RAD, delta=1e-12)

    def test_targets_apart_by_more_than_the_depth_window(self):
        for case in run_study.source_cases():
            ranges = np.sort([r for r, _ in case.targets]) / das.UNIT
            self.assertGreater(np.diff(ranges).min(), run_study.DEPTH_HALF_WINDOW + 45,
                               case.label())
            if case.model == run_study.FRONT:
                near = [line for r, line in case.targets
                        if abs(r - case.distance_cm * 1e-2) <= 1e-3]
                self.assertEqual(sorted(near), [0, 3], case.label())

    def test_fractional_focus(self):
        case = run_study.SourceCase(run_study.FRONT, 9.5, 1)
        self.assertEqual(case.label(), "front 9.5 cm, 22.5 deg")
        self.assertEqual(run_study.centimetres(case.distance_cm), "9.5")
        self.assertEqual(run_study.centimetres(2), "2")
        ranges = sorted(round(r * 100, 2) for r, _ in case.targets)
        self.assertEqual(ranges, [1, 2, 3, 4, 5, 6, 7, 8, 9, 9.44, 9.56, 10])
        near = {round(r * 100, 2): line for r, line in case.targets
                if abs(r - 0.095) <= 1e-3}
        self.assertEqual(near, {9.44: 3, 9.56: 0})
        row = {"model": run_study.FRONT, "source_cm": "9.5", "target_cm": "9.56"}
        self.assertTrue(run_study.near_focus(row))
        self.assertFalse(run_study.near_focus(dict(row, target_cm="10.00")))

    def test_first_past_window(self):
        reach = np.zeros((geometry.BEAMS, run_study.WINDOW_BITS), dtype=np.int32)
        reach[:] = np.arange(run_study.WINDOW_BITS) + 100
        reach[2, 500:] += 30000
        self.assertEqual(run_study.first_past_window(reach), 500)
        self.assertIsNone(run_study.first_past_window(reach - 30200))


class DelayAndSumTest(unittest.TestCase):

    def test_focus_depth(self):
        depth = 0.02
        signals = echo.echo_signals([echo.Scatterer(depth)], 27000, level=0.4)
        centre = depth / das.UNIT
        ranges = np.arange(int(centre) - 400, int(centre) + 400)
        line = das.beam_line(signals, echo.element_positions(), 0.0, 1.0, ranges)
        envelope = np.abs(das.analytic(line))
        self.assertAlmostEqual(ranges[np.argmax(envelope)], centre, delta=1.0)
        self.assertAlmostEqual(envelope.max() / 32 / 0.4, 1.0, delta=0.05)

    def test_interpolation(self):
        samples = np.arange(400)
        tone = np.cos(2 * np.pi * 0.05 * samples)[None, :]
        index = np.array([[100.25, 200.5, 300.75]])
        exact = np.cos(2 * np.pi * 0.05 * index)
        np.testing.assert_allclose(das.cubic_sample(tone, index), exact, atol=2e-3)

    def test_hann(self):
        np.testing.assert_allclose(das.hann([0.0, 0.5, 1.0, 2.0]), [1.0, 0.5, 0.0, 0.0])

    def test_envelope_of_a_jumping_line(self):
        # a slow tone cut at its crest, as near the closest point of a line
        ranges = np.arange(600)
        tone = np.cos(2 * np.pi * 0.02 * (ranges - 300))

        def line(branch):
            if branch is None:
                return np.where(ranges <= 300, tone, 0.0)
            return tone if branch == das.BEFORE else np.zeros(ranges.size)

        self.assertGreater(das.envelope(line, ranges)[295:306].max(), 1.2)
        envelope = das.envelope(line, ranges, 300)
        self.assertLess(envelope.max(), 1.01)
        np.testing.assert_allclose(envelope[301:], 0.0)

    def test_upsampled_analytic(self):
        line = np.cos(2 * np.pi * 0.125 * np.arange(256))
        envelope = np.abs(das.analytic(line, 8))
        self.assertEqual(envelope.size, 2048)
        np.testing.assert_allclose(envelope, 1.0, atol=1e-9)


class MeasureTest(unittest.TestCase):

    angles = np.radians(np.arange(-15, 15.01, 0.25))
    bounds = (math.radians(-3.6), math.radians(3.6))

    def profile(self):
        u = 16 * np.sin(self.angles)
        return np.abs(np.sinc(u)) + 1e-3

    def test_broadside_null(self):
        left, right = measure.main_lobe(echo.element_positions(), 26000, 0.0, 1.0)
        null = math.degrees(math.asin(1 / 16))
        self.assertAlmostEqual(math.degrees(right), null, delta=0.02)
        self.assertAlmostEqual(math.degrees(left), -null, delta=0.02)

    def test_target_swept_null(self):
        null = math.degrees(math.asin(1 / 16))
        left, right = measure.target_main_lobe(echo.element_positions(), 26000, 0.0, 1.0)
        self.assertAlmostEqual(math.degrees(right), null, delta=0.02)
        self.assertAlmostEqual(math.degrees(left), -null, delta=0.02)
        left, right = measure.target_main_lobe(echo.element_positions(), 26000,
                                               math.radians(40), 1.0)
        self.assertAlmostEqual(math.sin(right) - math.sin(math.radians(40)), 1 / 16, delta=5e-4)

    def test_sinc_profile(self):
        result = measure.peak_sidelobe(self.profile(), self.angles, *self.bounds)
        self.assertAlmostEqual(result.psl_db, -13.26, delta=0.1)

    def test_raised_sidelobe_misses(self):
        ideal = self.profile()
        raised = ideal.copy()
        raised[np.argmin(np.abs(self.angles - math.radians(8)))] = 0.4
        row = run_study.figures(ideal, raised, np.degrees(self.angles), self.bounds)
        self.assertEqual(row["result"], "miss")
        row = run_study.figures(ideal, ideal, np.degrees(self.angles), self.bounds)
        self.assertEqual(row["result"], "pass")

    def test_peak_outside_main_lobe(self):
        shifted = np.roll(self.profile(), 30)
        with self.assertRaises(measure.ProfileError):
            measure.peak_sidelobe(shifted, self.angles, *self.bounds)
        row = run_study.figures(self.profile(), shifted, np.degrees(self.angles), self.bounds)
        self.assertTrue(row["result"].startswith("miss"))

    def test_sector_inside_main_lobe(self):
        narrow = np.radians(np.arange(-3, 3.01, 0.25))
        with self.assertRaises(measure.ProfileError):
            measure.peak_sidelobe(np.cos(narrow), narrow, *self.bounds)


class ChainTest(unittest.TestCase):
    """One 1 cm target on a short window, with a coarse sweep."""

    window = 200
    depth = 0.01
    angles = np.arange(-12, 12.01, 0.5)
    f_number = 1.0

    @classmethod
    def setUpClass(cls):
        window_bits = cls.window * core.WINDOW_UNIT
        cls.signals = echo.echo_signals([echo.Scatterer(cls.depth)], window_bits,
                                        level=run_study.ECHO_LEVEL)
        cls.bits = modulator.modulate_signal(cls.signals)
        cls.centre = cls.depth / das.UNIT
        cls.bounds = measure.main_lobe(echo.element_positions(), cls.centre, 0.0,
                                       cls.f_number)
        cls.ideal = np.array([cls.ideal_maximum(angle) for angle in cls.angles])

    @classmethod
    def ideal_maximum(cls, angle):
        ranges = np.arange(int(cls.centre) - 800, int(cls.centre) + 800)
        line = das.beam_line(cls.signals, echo.element_positions(), math.radians(angle),
                             cls.f_number, ranges)
        return measure.window_maximum(np.abs(das.analytic(line)), ranges, cls.centre,
                                      run_study.DEPTH_HALF_WINDOW)

    def bit_exact(self, bits):
        probe = geometry.Probe()
        ranges = run_study.bit_exact_ranges(core.CIC_ORDER)[:bits.shape[1]]
        maxima = []
        for group in run_study.emission_groups(self.angles):
            beams = [geometry.compile_beam(probe, geometry.Beam(math.radians(a), self.f_number))
                     for a in group]
            out = core.run_emission(bits, geometry.ParameterSet(0, beams), self.window)
            for beam in range(geometry.BEAMS):
                envelope = np.abs(das.analytic(out[beam].astype(float), run_study.UPSAMPLE))
                maxima.append(measure.window_maximum(envelope, ranges, self.centre,
                                                     run_study.DEPTH_HALF_WINDOW))
        return np.array(maxima[:self.angles.size])

    def test_bit_exact_within_bar(self):
        row = run_study.figures(self.ideal, self.bit_exact(self.bits), self.angles, self.bounds)
        self.assertEqual(row["result"], "pass", row)

    def test_chain_outputs_equal_run_emission(self):
        probe = geometry.Probe()
        beams = [geometry.compile_beam(probe, geometry.Beam(math.radians(a), self.f_number))
                 for a in (-20, -3, 0, 41)]
        pset = geometry.ParameterSet(0, beams)
        combinations = [(held, order) for held in run_study.HELD_RULES
                        for order in run_study.CIC_ORDERS]
        outputs = run_study.chain_outputs(self.bits, pset, combinations)
        for held, order in combinations:
            expected = core.run_emission(self.bits, pset, self.window, held_rule=held,
                                         cic_order=order)
            np.testing.assert_array_equal(outputs[(held, order)], expected)
        self.assertFalse(np.array_equal(outputs[(core.HELD_ZERO, 3)],
                                        outputs[(core.HELD_REPEAT, 3)]))

    def test_slipped_side_misses(self):
        # a 20 ns slip of the right-side lanes
        slipped = self.bits.copy()
        slipped[16:, 4:] = self.bits[16:, :-4]
        slipped[16:, :4] = 0
        row = run_study.figures(self.ideal, self.bit_exact(slipped), self.angles, self.bounds)
        self.assertEqual(row["result"], "miss", row)


class SourceChainTest(unittest.TestCase):
    """One target before the focus of a source in front at 1 cm, on the
    outer line, moved across it in coarse steps on a short window."""

    window = 200
    case = run_study.SourceCase(run_study.FRONT, 1, 0)
    line = 0
    depth = 0.008
    shifts = np.arange(-7, 8) * run_study.LINE_SPACING / 3

    @classmethod
    def setUpClass(cls):
        cls.window_bits = cls.window * core.WINDOW_UNIT
        cls.line_rad = cls.case.lines[cls.line]
        cls.scatterers = [echo.Scatterer(cls.depth, math.asin(math.sin(cls.line_rad) + shift))
                          for shift in cls.shifts]
        cls.signals = [das.echo_signals([s], cls.window_bits, cls.case.source,
                                        level=run_study.ECHO_LEVEL) for s in cls.scatterers]
        cls.bits = [modulator.modulate_signal(s) for s in cls.signals]
        cls.centres = [run_study.image_range(cls.line_rad, s, cls.case.source)
                       for s in cls.scatterers]
        cls.offsets = np.degrees(np.arcsin(np.sin(cls.line_rad) + cls.shifts) - cls.line_rad)
        left, right = measure.target_main_lobe(echo.element_positions(), cls.depth / das.UNIT,
                                               cls.line_rad, run_study.SOURCE_F_NUMBER)
        cls.bounds = (left - cls.line_rad, right - cls.line_rad)
        cls.ideal = np.array([cls.ideal_peak(i)[0] for i in range(cls.shifts.size)])
        cls.pset = run_study.compile_case(cls.case)

    @classmethod
    def ideal_peak(cls, index, signals=None, centre=None):
        signals = cls.signals[index] if signals is None else signals
        centre = cls.centres[index] if centre is None else centre
        ranges = np.arange(int(centre) - 800, int(centre) + 800)

        def line(branch):
            return das.beam_line(signals, echo.element_positions(), cls.line_rad,
                                 run_study.SOURCE_F_NUMBER, ranges, source=cls.case.source,
                                 branch=branch)

        envelope = das.envelope(line, ranges, das.closest_range(cls.line_rad, cls.case.source))
        return measure.window_peak(envelope, ranges, centre, run_study.DEPTH_HALF_WINDOW)

    def bit_exact_peak(self, bits, index, pset, centre=None):
        combination = (core.HELD_ZERO, 3)
        out = run_study.chain_outputs(bits, pset, [combination])[combination]
        envelope = np.abs(das.analytic(out[self.line].astype(float), run_study.UPSAMPLE))
        ranges = run_study.bit_exact_ranges(3)[:envelope.size]
        centre = self.centres[index] if centre is None else centre
        return measure.window_peak(envelope, ranges, centre, run_study.DEPTH_HALF_WINDOW)

    def test_within_bar(self):
        exact = [self.bit_exact_peak(b, i, self.pset)[0] for i, b in enumerate(self.bits)]
        row = run_study.figures(self.ideal, np.array(exact), self.offsets, self.bounds)
        self.assertEqual(row["result"], "pass", row)

    def test_slipped_side_misses(self):
        exact = []
        for index, bits in enumerate(self.bits):
            slipped = bits.copy()
            slipped[16:, 4:] = bits[16:, :-4]
            slipped[16:, :4] = 0
            exact.append(self.bit_exact_peak(slipped, index, self.pset)[0])
        row = run_study.figures(self.ideal, np.array(exact), self.offsets, self.bounds)
        self.assertEqual(row["result"], "miss", row)

    def test_peak_range_shows_the_transmit_model(self):
        # just past the focus, where u differs most from the range; the
        # profile cannot see a transmit error, which is common to the line
        scatterer = echo.Scatterer(0.0102, self.line_rad)
        signals = das.echo_signals([scatterer], self.window_bits, self.case.source,
                                   level=run_study.ECHO_LEVEL)
        bits = modulator.modulate_signal(signals)
        centre = run_study.image_range(self.line_rad, scatterer, self.case.source)
        ideal_range = self.ideal_peak(None, signals, centre)[1]
        exact_range = self.bit_exact_peak(bits, None, self.pset, centre)[1]
        self.assertLessEqual(abs(exact_range - ideal_range), 8)

        plane = run_study.compile_case(run_study.SourceCase(run_study.PLANE, 0, 0))
        plane_range = self.bit_exact_peak(bits, None, plane, centre)[1]
        self.assertGreater(abs(plane_range - ideal_range), 40)

    def test_chain_outputs_equal_run_emission(self):
        bits = self.bits[self.shifts.size // 2]
        combinations = [(core.HELD_ZERO, 3), (core.HELD_REPEAT, 3)]
        levels = []
        outputs = run_study.chain_outputs(bits, self.pset, combinations, ungained=True,
                                          levels=levels)
        out, stages = core.run_emission(bits, self.pset, self.window, stages=True)
        np.testing.assert_array_equal(outputs[(core.HELD_ZERO, 3)], out)
        self.assertEqual(levels, [int(np.abs(stages["y_gained"]).max())])

        ungained = core.run_emission(bits, self.pset, self.window, advance_gain_span=None)
        np.testing.assert_array_equal(outputs[(core.HELD_ZERO, 3, None)], ungained)
        self.assertFalse(np.array_equal(out, ungained))
        repeat = core.run_emission(bits, self.pset, self.window, held_rule=core.HELD_REPEAT,
                                   advance_gain_span=None)
        np.testing.assert_array_equal(outputs[(core.HELD_REPEAT, 3)], repeat)

    def test_compiled_branches(self):
        count = 3000
        for settings in self.pset.beams:
            units, jump = run_study.compiled_transmit(settings, count)
            rho = np.arange(count)
            u = np.where(rho <= jump, units[das.BEFORE], units[das.AFTER])
            np.testing.assert_array_equal(u, settings.transmit(rho))
        closest = das.closest_range(self.line_rad, self.case.source)
        self.assertLessEqual(abs(self.pset.beams[self.line].jump_rho - closest), 1.0)


class ArgumentTest(unittest.TestCase):

    def test_advance_gain(self):
        self.assertEqual(run_study.parse_arguments([]).gain_span, core.GAIN_SPAN)
        self.assertEqual(run_study.parse_arguments(["--advance-gain", "16"]).gain_span, 16)
        self.assertIsNone(run_study.parse_arguments(["--advance-gain", "0"]).gain_span)
        for span in ("12", "-8"):
            with contextlib.redirect_stderr(io.StringIO()), self.assertRaises(SystemExit):
                run_study.parse_arguments(["--advance-gain", span])


class CoverageTest(unittest.TestCase):

    def test_advance_stalls_at_the_focus(self):
        case = run_study.SourceCase(run_study.FRONT, 4, 0)
        _, reach, advance, refusal = run_study.run_coverage(case)
        self.assertEqual(refusal, "")
        closest = das.closest_range(case.lines[0], case.source)
        self.assertLess(run_study.mean_advance(advance[0], closest), 0.55)
        self.assertGreater(run_study.mean_advance(advance[0], closest - 3000), 0.95)
        self.assertGreater(run_study.mean_advance(advance[1], closest - 3000), 0.95)
        self.assertEqual(run_study.first_past_window(reach),
                         int(np.flatnonzero((reach >= run_study.WINDOW_BITS).any(axis=0))[0]))

    def test_zero_gain(self):
        advance = np.ones(1000)
        advance[400:600] = 0.5
        advance[700] = np.nan
        gain = run_study.zero_gain(advance, np.array([100.0, 500.0, 700.0, 399.5]))
        np.testing.assert_allclose(gain[:3], [1.0, 0.5, 1.0])
        self.assertAlmostEqual(gain[3], 0.75, delta=0.02)

    def test_refused_set_is_reported(self):
        # every set up to 10 cm compiles at A = 1,536, so the refused set lies at 20 cm
        case = run_study.SourceCase(run_study.FRONT, 20, 2)
        _, reach, advance, refusal = run_study.run_coverage(case)
        self.assertIsNone(reach)
        self.assertIn("w_j", refusal)

    def test_front_sets_compile_from_1_to_10_cm(self):
        for case in run_study.coverage_cases():
            run_study.compile_case(case)
        self.assertIn(9.5, run_study.COVERAGE_FRONT_CM)
        self.assertEqual(min(run_study.COVERAGE_FRONT_CM), 1)
        self.assertEqual(max(run_study.COVERAGE_FRONT_CM), 10)

        # steering between the study's transmit lines, at the deepest foci
        probe = geometry.Probe()
        for transmit_deg in (30.0, 35.0):
            sine = math.sin(math.radians(transmit_deg))
            for distance_cm in (8, 9.5, 10):
                source = (distance_cm * 1e-2 * sine,
                          distance_cm * 1e-2 * math.cos(math.radians(transmit_deg)))
                for offset in run_study.LINE_OFFSETS:
                    line = math.asin(sine + offset * run_study.LINE_SPACING)
                    geometry.compile_beam(probe, geometry.Beam(line, run_study.SOURCE_F_NUMBER,
                                                               source_m=source))

    def test_covered_depth_of_each_line(self):
        reach = np.zeros((geometry.BEAMS, run_study.WINDOW_BITS), dtype=np.int32)
        reach[:] = np.arange(run_study.WINDOW_BITS)
        reach[0, 25800:] += 1000
        reach[3, 26000:] += 1000
        covered = [run_study.first_past_window(reach[line:line + 1])
                   for line in range(geometry.BEAMS)]
        self.assertEqual(covered, [25800, None, None, 26000])
        row = {"model": run_study.FRONT, "source_cm": "10", "label": "front 10 cm",
               "transmit_deg": "0.0", "refused": "", "line0_past_rho": 25800,
               "line1_past_rho": "none", "line2_past_rho": "none", "line3_past_rho": 26000}
        table = run_study.line_coverage_table([row, dict(row, source_cm="6")], 8)
        self.assertEqual(len(table.splitlines()), 3)
        self.assertIn("| 9.93 (-0.67) | whole window | whole window | 10.01 (+0.10) |", table)


class WindowRuleTest(unittest.TestCase):
    """Which targets are judged: the echo in the target's own position,
    pulse included, on every element, inside bits 0 to 26,623."""

    def test_echo_bits_are_those_written(self):
        samples = run_study.WINDOW_BITS + 600
        for case, range_m, line in ((run_study.SourceCase(run_study.FRONT, 10, 0), 0.1006, 3),
                                    (run_study.SourceCase(run_study.FRONT, 4, 2), 0.0394, 0),
                                    (run_study.SourceCase(run_study.PLANE, 0, 2), 0.1, 3)):
            scatterer = echo.Scatterer(range_m, case.lines[line])
            signals = das.echo_signals([scatterer], samples, case.source, level=0.4)
            written = np.flatnonzero(np.any(signals != 0, axis=0))
            self.assertEqual(run_study.echo_bits(scatterer, case.source),
                             (written[0], written[-1]), case.label())

    def test_review_case_past_the_window(self):
        # 0.6 mm beyond a 10 cm focus on the 3.58 degree line
        case = run_study.SourceCase(run_study.FRONT, 10, 0)
        beyond = echo.Scatterer(0.1006, case.lines[3])
        arrival = run_study.arrival_bits(beyond, case.source)
        self.assertEqual((round(arrival.min()), round(arrival.max())), (26854, 26893))
        self.assertFalse(run_study.inside_window(beyond, case.source))
        before = echo.Scatterer(0.0994, case.lines[0])
        self.assertTrue(run_study.inside_window(before, case.source))

    def test_pulse_and_every_element_count(self):
        # every peak of this echo lies inside the window, so does the pulse
        # around the arrival at the array centre, but not around the last peak
        case = run_study.SourceCase(run_study.FRONT, 9.5, 1)
        target = echo.Scatterer(0.1, case.lines[3])
        arrival = run_study.arrival_bits(target, case.source)
        extent = echo.PULSE_EXTENT * echo.envelope_sigma() * echo.SAMPLE_RATE
        self.assertLess(arrival.max(), run_study.WINDOW_BITS)
        self.assertLess(arrival[15:17].mean() + extent, run_study.WINDOW_BITS)
        first, last = run_study.echo_bits(target, case.source)
        self.assertEqual(last, 26656)
        self.assertFalse(run_study.inside_window(target, case.source))

    def test_echo_before_the_window(self):
        target = echo.Scatterer(0.0002)
        self.assertLess(run_study.echo_bits(target, None)[0], 0)
        self.assertFalse(run_study.inside_window(target, None))

    def test_targets_left_out(self):
        left_out = []
        for case in run_study.source_cases():
            for range_m, line in case.targets:
                if not run_study.inside_window(echo.Scatterer(range_m, case.lines[line]),
                                               case.source):
                    left_out.append((case.label(), round(range_m * 100, 2), line))
        self.assertEqual(left_out, [("front 9.5 cm, 22.5 deg", 10, 3),
                                    ("front 9.5 cm, 40.1 deg", 10, 0)])
        for steering in run_study.STEERING_DEG:
            for depth_cm in run_study.DEPTHS_CM:
                self.assertTrue(run_study.inside_window(
                    echo.Scatterer(depth_cm * 1e-2, math.radians(steering)), None))


class TargetGroupTest(unittest.TestCase):

    def test_one_group_away_from_a_deep_focus(self):
        for case in run_study.source_cases():
            if case.distance_cm != 9.5:
                self.assertEqual(run_study.target_groups(case), [list(range(len(case.targets)))],
                                 case.label())

    def test_groups_keep_echoes_apart(self):
        case = run_study.SourceCase(run_study.FRONT, 9.5, 0)
        groups = run_study.target_groups(case)
        self.assertEqual([[round(case.targets[t][0] * 100, 2) for t in group]
                          for group in groups[1:]], [[9.44, 9.56]])
        self.assertEqual(sorted(sum(groups, [])), list(range(len(case.targets))))
        limit = modulator.STABLE_LIMIT / modulator.FULL_SCALE
        shift = -8 * run_study.TARGET_STEP
        for group in groups:
            signals = das.echo_signals(run_study.moved_scatterers(case, shift, group),
                                       run_study.WINDOW_BITS, case.source,
                                       run_study.ECHO_LEVEL)
            echo.check_range(signals, limit)

        # with all targets in one emission the 10 cm and 9.44 cm echoes meet
        signals = das.echo_signals(run_study.moved_scatterers(case, shift),
                                   run_study.WINDOW_BITS, case.source, run_study.ECHO_LEVEL)
        with self.assertRaises(ValueError):
            echo.check_range(signals, limit)


class DepthWindowTest(unittest.TestCase):

    def test_depth_window_past_the_line(self):
        ranges = np.arange(1000.0)
        envelope = np.sin(ranges / 100.0) + 2
        inside = run_study.depth_peak(envelope, ranges, 500.0, 999.0)
        self.assertEqual(inside, measure.window_peak(envelope, ranges, 500.0,
                                                     run_study.DEPTH_HALF_WINDOW))
        clipped = run_study.depth_peak(envelope, ranges, 900.0, 950.0)
        self.assertLessEqual(clipped[1], 950.0)
        value, peak = run_study.depth_peak(envelope, ranges, 1300.0, 999.0)
        self.assertEqual(value, 0.0)
        self.assertTrue(math.isnan(peak))

    def test_excess_leaves_out_beams_without_response(self):
        angles = np.radians(np.arange(-15, 15.01, 0.25))
        bounds = (math.radians(-3.6), math.radians(3.6))
        ideal = np.abs(np.sinc(16 * np.sin(angles))) + 1e-3
        exact = ideal * (1 + 0.2 * np.cos(3 * angles))
        expected = measure.sidelobe_excess(ideal[:-10], exact[:-10], angles[:-10], *bounds)
        cut_ideal, cut_exact = ideal.copy(), exact.copy()
        cut_ideal[-10:] = 0.0
        cut_exact[-10:] = 0.0
        self.assertEqual(measure.sidelobe_excess(cut_ideal, cut_exact, angles, *bounds),
                         expected)
        self.assertEqual(measure.peak_sidelobe(cut_exact, angles, *bounds).psl_db,
                         measure.peak_sidelobe(exact[:-10], angles[:-10], *bounds).psl_db)


if __name__ == "__main__":
    unittest.main()
