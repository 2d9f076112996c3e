import math
import unittest

from model import training

LANE_WIDTHS = [1740.0 + 60.0 * i for i in range(7)]
TRIGGER_WIDTHS = [2040.0 + 60.0 * i for i in range(7)]
TAPS_PS = (22.5, 25.0, 27.5)
SKEWS = [training.BIT_PS * i / 800 for i in range(801)]


def sweep(stream, widths, **rule):
    """Every skew of the grid: (failing width, tap, skew, eye) for each eye that passes."""
    for failing in widths:
        for tap_ps in TAPS_PS:
            for skew in SKEWS:
                taps = training.failing_taps(skew, failing, tap_ps)
                yield failing, tap_ps, skew, training.sampling_point(taps, stream, **rule)


def nearer_than_centre(stream, widths, **rule):
    worse = []
    for failing, tap_ps, skew, eye in sweep(stream, widths, **rule):
        point = training.distance_ps(skew, failing, tap_ps, eye.tap)
        centre = training.distance_ps(skew, failing, tap_ps, eye.centre)
        if point < centre:
            worse.append((failing, tap_ps, skew, eye.tap, eye.centre))
    return worse


def worst_distance(stream, failing, tap_ps, which):
    return min(training.distance_ps(skew, failing, tap_ps, getattr(training.sampling_point(
        training.failing_taps(skew, failing, tap_ps), stream), which)) for skew in SKEWS)


class ConstantsTest(unittest.TestCase):
    def test_constants_follow_the_slowest_tap(self):
        self.assertEqual(training.BIT_TAPS_MIN, math.floor(training.BIT_PS / training.SLOW_TAP_PS))
        for stream, width in training.FAILING_WIDTH_PS.items():
            self.assertEqual(training.EYE_TAPS_MIN[stream], training.eye_taps_min(width))
        self.assertEqual(training.EYE_TAPS_MIN, {"lane": 105, "trigger": 94})

    def test_package_constants(self):
        with open("rtl/bridge/bf_bridge_pkg.sv") as package:
            text = package.read()
        for name, value in (("BIT_TAPS_MIN", training.BIT_TAPS_MIN),
                            ("EYE_TAPS_MIN_LANE", training.EYE_TAPS_MIN["lane"]),
                            ("EYE_TAPS_MIN_TRIGGER", training.EYE_TAPS_MIN["trigger"])):
            self.assertIn(f"localparam int {name} = {value};", text)


class SamplingPointTest(unittest.TestCase):
    def test_eye_inside_and_full(self):
        failing = [tap < 51 or tap > 79 for tap in range(128)]
        eye = training.sampling_point(failing)
        self.assertEqual((eye.tap, eye.low_margin, eye.high_margin), (65, 14, 14))
        self.assertFalse(eye.low_estimated or eye.high_estimated)
        eye = training.sampling_point([False] * 128)
        self.assertEqual((eye.tap, eye.low_margin, eye.high_margin), (64, 64, 63))

    def test_cut_above_with_a_truncated_run(self):
        eye = training.sampling_point([tap <= 100 for tap in range(128)])
        self.assertEqual((eye.centre, eye.tap, eye.low_margin, eye.high_margin), (114, 127, 26, 52))
        self.assertTrue(eye.high_estimated and not eye.low_estimated)

    def test_cut_below_trigger(self):
        eye = training.sampling_point([tap >= 20 for tap in range(128)], "trigger")
        self.assertEqual((eye.centre, eye.tap, eye.low_margin, eye.high_margin), (10, 0, 52, 19))
        self.assertTrue(eye.low_estimated and not eye.high_estimated)

    def test_measured_failing_run(self):
        # 70 failing taps inside the range give E = 110, so s = b - 54 clamps at 0
        eye = training.sampling_point([29 <= tap < 99 for tap in range(128)])
        self.assertEqual((eye.start, eye.end, eye.tap, eye.low_margin, eye.high_margin), (0, 28, 0, 81, 28))

    def test_first_run_on_a_tie(self):
        eye = training.sampling_point([tap in (10, 11, 12, 50) or tap > 60 for tap in range(128)])
        self.assertEqual((eye.start, eye.end), (13, 49))

    def test_narrow_eye_fails(self):
        self.assertIsNone(training.sampling_point([not 40 <= tap < 43 for tap in range(128)]))
        self.assertIsNotNone(training.sampling_point([not 40 <= tap < 44 for tap in range(128)]))


class SweepTest(unittest.TestCase):
    def test_never_nearer_than_the_centre(self):
        self.assertEqual(nearer_than_centre("lane", LANE_WIDTHS), [])
        self.assertEqual(nearer_than_centre("trigger", TRIGGER_WIDTHS), [])

    def test_rule_without_the_cap_is_caught(self):
        # a bit of 200 taps and the truncated run taken as measured puts some points
        # nearer a failing part than the centre of the run
        worse = nearer_than_centre("trigger", TRIGGER_WIDTHS, bit_taps_min=200, eye_taps_min=200)
        self.assertNotEqual(worse, [])

    def test_budget_worst_case(self):
        # jitter tail 80 ps, drift 200 ps and half a tap leave 0.42 ns of 0.71 ns
        lane = worst_distance("lane", 1740.0, 25.0, "tap")
        self.assertEqual(lane, 712.5)
        self.assertGreaterEqual(lane - 80.0 - 200.0 - 12.5, 400.0)
        self.assertEqual(worst_distance("lane", 1740.0, 25.0, "centre"), 356.25)
        self.assertEqual(worst_distance("trigger", 2040.0, 25.0, "tap"), 562.5)

    def test_margins_reach_the_failing_parts(self):
        # a measured margin ends at the last passing tap
        for failing, tap_ps, skew, eye in sweep("lane", [1740.0, 2100.0]):
            taps = training.failing_taps(skew, failing, tap_ps)
            if not eye.low_estimated:
                self.assertFalse(taps[eye.tap - eye.low_margin])
                self.assertTrue(eye.tap - eye.low_margin == 0 or taps[eye.tap - eye.low_margin - 1])
            if not eye.high_estimated:
                self.assertFalse(taps[eye.tap + eye.high_margin])
                self.assertTrue(eye.tap + eye.high_margin == 127 or taps[eye.tap + eye.high_margin + 1])
            self.assertEqual(eye.low_estimated or eye.high_estimated, (eye.start == 0) != (eye.end == 127))


if __name__ == "__main__":
    unittest.main()
