#!/usr/bin/env python3
"""Focusing study: peak sidelobe level of the bit-exact chain against an
ideal floating-point delay-and-sum, for point targets from 1 to 10 cm, with
a diverging wave from the array centre and with virtual transmit sources."""

import argparse
import csv
import math
import multiprocessing
import os
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import core, echo, geometry, modulator, tables  # noqa: E402
from study import das, measure  # noqa: E402

WINDOW = 1664
WINDOW_BITS = WINDOW * core.WINDOW_UNIT
DEPTHS_CM = tuple(range(1, 11))
STEERING_DEG = (0.0, 30.0)
F_NUMBERS = (1.0, 2.0)
SWEEP_STEP_DEG = 0.25
SWEEP_HALF_SPAN = 60
DEPTH_HALF_WINDOW = 260
SEGMENT_MARGIN = 512
UPSAMPLE = 8
BAR_DB = 2.0
HELD_RULES = (core.HELD_ZERO, core.HELD_REPEAT)
CIC_ORDERS = (3, 4)
PLOT_DEPTHS_CM = (1, 5, 10)

# 90 % of the modulator's stable range leaves room for the Q1.15 rounding
ECHO_LEVEL = 0.9 * modulator.STABLE_LIMIT / modulator.FULL_SCALE

# receive lines at the two-way Nyquist spacing in sin(angle), from the upper
# band edge and the whole array, because the transmit wave has no aperture
BAND_EDGE = echo.CENTRE_FREQUENCY * (1 + echo.FRACTIONAL_BANDWIDTH / 2)
LINE_SPACING = echo.SPEED_OF_SOUND / BAND_EDGE / (echo.ELEMENTS * echo.PITCH)
LINE_OFFSETS = (-1.5, -0.5, 0.5, 1.5)

# the steepest set ends on the compiler's 45 degree limit
TRANSMIT_SINES = (0.0, math.sin(math.radians(22.5)),
                  math.sin(geometry.MAX_STEER_RAD) - 1.5 * LINE_SPACING)
FRONT_CM = (2, 4, 6, 8, 9.5)
BEHIND_CM = (1, 2)
COVERAGE_FRONT_CM = tuple(range(1, 10)) + (9.5, 10)
LINE_COVERAGE_FROM_CM = 8
SOURCE_F_NUMBER = 1.0
NEAR_FOCUS_M = 0.6e-3
TARGET_STEP = LINE_SPACING / 5
TARGET_STEPS = 12
PULSE_HALF_WIDTH = 16
SOURCE_COMBINATIONS = ((core.HELD_ZERO, 3), (core.HELD_REPEAT, 3))
PLANE, FRONT, BEHIND = "plane", "front", "behind"

_shared = {}


def sweep_angles(steering_deg):
    return steering_deg + SWEEP_STEP_DEG * np.arange(-SWEEP_HALF_SPAN, SWEEP_HALF_SPAN + 1)


def emission_groups(angles_deg):
    """Four beams per emission. The last set is filled up with its own last
    beam, because the sector may already end at the 45 degree limit."""
    groups = []
    for first in range(0, len(angles_deg), geometry.BEAMS):
        group = list(angles_deg[first:first + geometry.BEAMS])
        group += [group[-1]] * (geometry.BEAMS - len(group))
        groups.append(group)
    return groups


def depth_units(depth_cm):
    return depth_cm * 1e-2 / das.UNIT


def phantom(steering_deg):
    scatterers = [echo.Scatterer(depth_cm * 1e-2, math.radians(steering_deg))
                  for depth_cm in DEPTHS_CM]
    signals = echo.echo_signals(scatterers, WINDOW_BITS, level=ECHO_LEVEL)
    echo.check_range(signals, modulator.STABLE_LIMIT / modulator.FULL_SCALE)
    bits = modulator.modulate_signal(signals)
    return signals, bits


def bit_exact_ranges(cic_order):
    """Range in L of every point of an upsampled output line.

    Sample j closes with the x of step A + 8j + 7. The sinc filter delays by
    3.5 steps per order and the 11-tap filter by 5 samples.
    """
    spacing = core.DECIMATION / UPSAMPLE
    first = core.DECIMATION - 1 - 3.5 * cic_order - 5 * core.DECIMATION
    count = WINDOW_BITS // core.DECIMATION * UPSAMPLE
    return first + spacing * np.arange(count)


def repeat_output(bits, pointer):
    """Tracker output with the held rule REPEAT, from the pointers of any run.

    REPEAT shows the addressed bit on every step, so the output follows from
    the pointer alone, which the held rule does not change.
    """
    channel = np.tile(np.arange(geometry.CHANNELS), geometry.BEAMS)
    inside = (pointer >= 0) & (pointer < bits.shape[1])
    values = bits[channel[None, :], np.clip(pointer, 0, bits.shape[1] - 1)].astype(np.int8)
    return np.where(inside, 2 * values - 1, 0).astype(np.int8)


def chain_outputs(bits, pset, combinations, pointers=None, gain_span=core.GAIN_SPAN,
                  ungained=False, levels=None):
    """Output samples of every (held rule, CIC order) from one tracker run.

    The chains of the held rule ZERO take the advance gain over gain_span
    steps, and None leaves it out. Every chain equals model.core.run_emission
    with the same held rule, order and advance_gain_span, so (ZERO, 3) with
    core.GAIN_SPAN is run_emission with its defaults, the RTL's chain. A
    chain of the rule REPEAT equals run_emission with advance_gain_span=None,
    because REPEAT has no zeros for the gain to make up. With ungained, each
    chain of ZERO is also given without the gain under (held rule, order,
    None). The pointers of the run are appended to pointers, and the largest
    |y| after the gain of each chain that takes it to levels.
    """
    window_bits = bits.shape[1]
    zero, pointer = core.run_trackers(bits, pset, window_bits, core.HELD_ZERO)
    if pointers is not None:
        pointers.append(pointer)
    tracks = {core.HELD_ZERO: zero}
    if any(held == core.HELD_REPEAT for held, _ in combinations):
        tracks[core.HELD_REPEAT] = repeat_output(bits, pointer)
    outputs = {}
    for held, order in combinations:
        samples = core.decimate(tracks[held], window_bits, order)
        fir = tables.FIR if order == 3 else tables.design_fir(order)
        weight = core.apodization_weights(pset, samples.shape[0])
        gain = None
        if held == core.HELD_ZERO and gain_span is not None:
            gain = core.advance_gain(pset, samples.shape[0], gain_span)
        scaled = np.zeros((geometry.BEAMS, samples.shape[0]), dtype=np.int64)
        out = core.beam_output(samples, weight, fir, gain, scaled)[3].astype(np.int16)
        outputs[(held, order)] = out
        if gain is not None and levels is not None:
            levels.append(int(np.abs(scaled).max()))
        if ungained and held == core.HELD_ZERO:
            if gain is not None:
                out = core.beam_output(samples, weight, fir)[3].astype(np.int16)
            outputs[(held, order, None)] = out
    return outputs


def run_bit_exact(task):
    f_number, steering_index, group_index = task
    bits = _shared["bits"][steering_index]
    probe = geometry.Probe()
    angles = _shared["groups"][steering_index][group_index]
    beams = [geometry.compile_beam(probe, geometry.Beam(math.radians(angle), f_number))
             for angle in angles]
    pset = geometry.ParameterSet(group_index, beams)
    outputs = chain_outputs(bits, pset, _shared["combinations"], gain_span=_shared["gain_span"])

    maxima = {}
    for (held, order), out in outputs.items():
        ranges = bit_exact_ranges(order)
        values = np.zeros((geometry.BEAMS, len(DEPTHS_CM)))
        for beam in range(geometry.BEAMS):
            envelope = np.abs(das.analytic(out[beam].astype(float), UPSAMPLE))
            for target, depth_cm in enumerate(DEPTHS_CM):
                values[beam, target] = measure.window_maximum(
                    envelope, ranges, depth_units(depth_cm), DEPTH_HALF_WINDOW)
        maxima[(held, order)] = values
    return task, maxima


def run_ideal(task):
    f_number, steering_index, angle_deg = task
    signals = _shared["signals"][steering_index]
    elements = echo.element_positions()
    maxima = np.zeros((2, len(DEPTHS_CM)))
    for target, depth_cm in enumerate(DEPTHS_CM):
        centre = depth_units(depth_cm)
        half = DEPTH_HALF_WINDOW + SEGMENT_MARGIN
        ranges = np.arange(math.floor(centre) - half, math.ceil(centre) + half + 1)
        for rounded in (False, True):
            line = das.beam_line(signals, elements, math.radians(angle_deg), f_number, ranges,
                                 rounded)
            envelope = np.abs(das.analytic(line))
            maxima[int(rounded), target] = measure.window_maximum(
                envelope, ranges, centre, DEPTH_HALF_WINDOW)
    return task, maxima


@dataclass(frozen=True)
class SourceCase:
    """One emission of four receive lines around a transmit line, with a
    plane wave, a source in front of the aperture or one behind it."""

    model: str
    distance_cm: float
    steering: int

    @property
    def transmit_rad(self):
        return math.asin(TRANSMIT_SINES[self.steering])

    @property
    def source(self):
        if self.model == PLANE:
            return None
        distance = self.distance_cm * 1e-2 * (1 if self.model == FRONT else -1)
        return (distance * math.sin(self.transmit_rad), distance * math.cos(self.transmit_rad))

    @property
    def lines(self):
        sine = TRANSMIT_SINES[self.steering]
        return tuple(math.asin(sine + offset * LINE_SPACING) for offset in LINE_OFFSETS)

    @property
    def focus_units(self):
        return self.distance_cm * 1e-2 / das.UNIT if self.model == FRONT else None

    @property
    def targets(self):
        """(range in metres, line) of every target. The integer depths take
        the lines in turn, and a source in front gets one target 0.6 mm
        before and one 0.6 mm after its focal depth on the two outer lines,
        which pass farthest from the focus. An integer focal depth has no
        target of its own. Every two targets lie more than the depth window
        apart in range, so no profile sees a second target's main lobe."""
        targets = [(depth_cm * 1e-2, (depth_cm + self.steering) % geometry.BEAMS)
                   for depth_cm in DEPTHS_CM
                   if not (self.model == FRONT and depth_cm == self.distance_cm)]
        if self.model == FRONT:
            before, after = (0, 3) if self.steering % 2 == 0 else (3, 0)
            focus = self.distance_cm * 1e-2
            targets += [(focus - NEAR_FOCUS_M, before), (focus + NEAR_FOCUS_M, after)]
        return targets

    def label(self):
        if self.model == PLANE:
            return f"plane, {math.degrees(self.transmit_rad):.1f} deg"
        return (f"{self.model} {centimetres(self.distance_cm)} cm, "
                f"{math.degrees(self.transmit_rad):.1f} deg")


def centimetres(value):
    return f"{value:g}"


def source_cases():
    cases = [SourceCase(FRONT, distance, steering)
             for distance in FRONT_CM for steering in range(len(TRANSMIT_SINES))]
    cases += [SourceCase(BEHIND, distance, steering)
              for distance in BEHIND_CM for steering in range(len(TRANSMIT_SINES))]
    return cases


def coverage_cases():
    cases = [SourceCase(PLANE, 0, steering) for steering in range(len(TRANSMIT_SINES))]
    cases += [SourceCase(FRONT, distance, steering)
              for distance in COVERAGE_FRONT_CM for steering in range(len(TRANSMIT_SINES))]
    cases += [SourceCase(BEHIND, distance, steering)
              for distance in BEHIND_CM for steering in range(len(TRANSMIT_SINES))]
    return cases


def compile_case(case):
    """Parameter set of the four lines. Raises GeometryError."""
    probe = geometry.Probe()
    beams = []
    for line in case.lines:
        if case.model == PLANE:
            beam = geometry.Beam(line, SOURCE_F_NUMBER)
        else:
            beam = geometry.Beam(line, SOURCE_F_NUMBER, source_m=case.source)
        beams.append(geometry.compile_beam(probe, beam))
    return geometry.ParameterSet(0, beams)


def moved_scatterers(case, shift, group=None):
    """The case's targets, or those of one group, each moved by shift in
    sin(angle)."""
    targets = case.targets if group is None else [case.targets[t] for t in group]
    return [echo.Scatterer(range_m, math.asin(math.sin(case.lines[line]) + shift))
            for range_m, line in targets]


def target_groups(case):
    """Target indices of a case split into groups that share emissions.

    Two targets of one group lie more than the depth window and the pulse's
    half width apart in arrival on every element at every step of the
    profile. Below a deep focus a moved target arrives much later than its
    range suggests, and its echo would otherwise meet another target's echo
    and its depth window.
    """
    arrivals = np.array([[arrival_bits(scatterer, case.source)
                          for scatterer in moved_scatterers(case, TARGET_STEP * step)]
                         for step in range(-TARGET_STEPS, TARGET_STEPS + 1)])
    separation = DEPTH_HALF_WINDOW + echo.PULSE_EXTENT * echo.envelope_sigma() * echo.SAMPLE_RATE
    groups = []
    for target in range(len(case.targets)):
        for group in groups:
            if all(np.abs(arrivals[:, target] - arrivals[:, other]).min() > separation
                   for other in group):
                group.append(target)
                break
        else:
            groups.append([target])
    return groups


def image_range(line_rad, scatterer, source):
    """Range in L on the line whose round trip through the array centre
    equals the scatterer's, so the depth window follows a moved target."""
    x, z = scatterer.position
    arrival = (das.transmit_distance(x, z, source) + math.hypot(x, z)) / das.UNIT
    ranges = np.arange(WINDOW_BITS + SEGMENT_MARGIN, dtype=float)
    distance = ranges * das.UNIT
    line = das.transmit_distance(distance * math.sin(line_rad), distance * math.cos(line_rad),
                                 source) / das.UNIT + ranges
    return float(np.interp(arrival, line, ranges))


def arrival_bits(scatterer, source):
    """Arrival of the scatterer's echo peak at every element, in bits."""
    x, z = scatterer.position
    elements = echo.element_positions()
    return ((das.transmit_distance(x, z, source) + np.hypot(x - elements, z))
            / echo.SPEED_OF_SOUND * echo.SAMPLE_RATE)


def echo_bits(scatterer, source):
    """First and last bit of the scatterer's echo over the 32 elements,
    pulse included, as das.echo_signals writes it."""
    x, z = scatterer.position
    elements = echo.element_positions()
    delays = ((das.transmit_distance(x, z, source) + np.hypot(x - elements, z))
              / echo.SPEED_OF_SOUND)
    extent = echo.PULSE_EXTENT * echo.envelope_sigma()
    first = math.floor((float(delays.min()) - extent) * echo.SAMPLE_RATE)
    last = math.ceil((float(delays.max()) + extent) * echo.SAMPLE_RATE)
    return first, last


def inside_window(scatterer, source):
    first, last = echo_bits(scatterer, source)
    return first >= 0 and last < WINDOW_BITS


def depth_peak(envelope, ranges, centre, last_range):
    """window_peak over the image points up to last_range. A depth window
    wholly past them has no response."""
    ranges = np.asarray(ranges)
    formed = ranges <= last_range
    if not np.any(formed & (np.abs(ranges - centre) <= DEPTH_HALF_WINDOW)):
        return 0.0, math.nan
    return measure.window_peak(envelope[formed], ranges[formed], centre, DEPTH_HALF_WINDOW)


def compiled_transmit(settings, count):
    """Integer transmit distance of each branch at ranges 0 to count - 1,
    keyed as das.envelope takes it, and the last range before the jump."""
    if settings.tx_model != geometry.TX_FRONT:
        return {None: settings.transmit(np.arange(count))}, None
    distances = settings.source_distances(count)
    constant = settings.transmit_constant(distances)
    return {das.BEFORE: constant - distances, das.AFTER: constant + distances}, settings.jump_rho


def run_source(task):
    """Envelope maxima, their ranges and the window centres of every target
    of one group of a case with its targets moved by one step, and the
    largest |y| after the advance gain. The columns are ideal, tracker
    delays, each chain of SOURCE_COMBINATIONS, then the first chain without
    the advance gain, as it is and with the gain of the held rule ZERO
    divided out."""
    case_index, group_index, step_index = task
    case = _shared["cases"][case_index]
    pset = _shared["source_sets"][case_index]
    transmit = _shared["source_transmit"][case_index]
    group = _shared["target_groups"][case_index][group_index]
    scatterers = moved_scatterers(case, TARGET_STEP * (step_index - TARGET_STEPS), group)
    signals = das.echo_signals(scatterers, WINDOW_BITS, case.source, ECHO_LEVEL)
    echo.check_range(signals, modulator.STABLE_LIMIT / modulator.FULL_SCALE)
    bits = modulator.modulate_signal(signals)
    pointers, levels = [], []
    outputs = chain_outputs(bits, pset, SOURCE_COMBINATIONS, pointers, _shared["gain_span"],
                            ungained=True, levels=levels)
    advance = pointer_advance(pointers[0], pset)
    outputs["ungained"] = outputs.pop(SOURCE_COMBINATIONS[0] + (None,))

    envelopes = {combination: [np.abs(das.analytic(out[beam].astype(float), UPSAMPLE))
                               for beam in range(geometry.BEAMS)]
                 for combination, out in outputs.items()}
    elements = echo.element_positions()
    columns = 4 + len(SOURCE_COMBINATIONS)
    maxima = np.zeros((len(scatterers), columns))
    peaks = np.zeros((len(scatterers), columns))
    centres = np.zeros(len(scatterers))
    ranges = bit_exact_ranges(SOURCE_COMBINATIONS[0][1])
    last_range = ranges[-1]
    for target, scatterer in enumerate(scatterers):
        line = case.targets[group[target]][1]
        line_rad = case.lines[line]
        centre = image_range(line_rad, scatterer, case.source)
        centres[target] = centre

        # a moved target imaged past the last output sample gives no response in either chain
        if centre - DEPTH_HALF_WINDOW > last_range:
            peaks[target] = math.nan
            continue

        half = DEPTH_HALF_WINDOW + SEGMENT_MARGIN
        segment = np.arange(max(0, math.floor(centre) - half),
                            min(math.ceil(centre) + half, math.floor(last_range) + SEGMENT_MARGIN)
                            + 1)
        units, jump_rho = transmit[line]
        jump_range = das.closest_range(line_rad, case.source) if jump_rho is not None else None

        def ideal(branch):
            return das.beam_line(signals, elements, line_rad, SOURCE_F_NUMBER, segment,
                                 source=case.source, branch=branch)

        def rounded(branch):
            return das.beam_line(signals, elements, line_rad, SOURCE_F_NUMBER, segment,
                                 rounded=True, source=case.source,
                                 transmit_units=units[branch][segment])

        for column, (line_of_branch, switch) in enumerate(((ideal, jump_range),
                                                           (rounded, jump_rho))):
            maxima[target, column], peaks[target, column] = depth_peak(
                das.envelope(line_of_branch, segment, switch), segment, centre, last_range)
        for column, chain in enumerate(list(SOURCE_COMBINATIONS) + ["ungained"], start=2):
            order = SOURCE_COMBINATIONS[0][1] if chain == "ungained" else chain[1]
            maxima[target, column], peaks[target, column] = depth_peak(
                envelopes[chain][line], bit_exact_ranges(order), centre, last_range)

        # the chain without the advance gain, with the gain of the held rule ZERO divided out
        plain = envelopes["ungained"][line]
        maxima[target, -1], peaks[target, -1] = depth_peak(
            plain / zero_gain(advance[line], ranges), ranges, centre, last_range)
    return task, maxima, peaks, centres, max(levels, default=0)


def run_coverage(case):
    """Largest pointer of every line at every range and the mean pointer
    advance of its running trackers in the step after, from a tracker run
    on zero bits, or the compiler's refusal."""
    try:
        pset = compile_case(case)
    except geometry.GeometryError as error:
        return case, None, None, str(error)
    bits = np.zeros((geometry.CHANNELS, WINDOW_BITS), dtype=np.uint8)
    _, pointer = core.run_trackers(bits, pset, WINDOW_BITS)
    rows = pointer[geometry.IMAGE_LAG:geometry.IMAGE_LAG + WINDOW_BITS]
    rows = rows.reshape(WINDOW_BITS, geometry.BEAMS, geometry.CHANNELS)
    reach = rows.max(axis=2).T.astype(np.int32)
    return case, reach, pointer_advance(pointer, pset), ""


def pointer_advance(pointer, pset):
    """Mean pointer advance of the running trackers of every line in the
    step after each range, without the jump, as (lines, ranges)."""
    rows = pointer[geometry.IMAGE_LAG:geometry.IMAGE_LAG + WINDOW_BITS + 1]
    rows = rows.reshape(WINDOW_BITS + 1, geometry.BEAMS, geometry.CHANNELS)
    step = (rows[1:] - rows[:-1]).astype(float)
    for beam, settings in enumerate(pset.beams):
        if settings.tx_model == geometry.TX_FRONT and settings.jump_rho < WINDOW_BITS:
            step[settings.jump_rho, beam] -= settings.jump_w
    running = (rows[1:] >= 0) & (rows[:-1] >= 0)
    with np.errstate(invalid="ignore"):
        advance = (np.where(running, step, 0).sum(axis=2) / running.sum(axis=2)).T
    return advance.astype(np.float32)


def zero_gain(advance, ranges):
    """Gain of the held rule ZERO at the given ranges of one line: the mean
    pointer advance over the pulse."""
    width = 2 * PULSE_HALF_WIDTH + 1
    smooth = np.convolve(np.nan_to_num(advance, nan=1.0), np.ones(width) / width, mode="same")
    return np.interp(ranges, np.arange(smooth.size), smooth)


def mean_advance(advance, centre):
    """Mean pointer advance over the pulse about a range, the gain of the
    held rule ZERO there."""
    low = max(0, int(round(centre)) - PULSE_HALF_WIDTH)
    return float(np.nanmean(advance[low:int(round(centre)) + PULSE_HALF_WIDTH + 1]))


def first_past_window(reach):
    """Smallest range at which some channel of some line reads bit
    WINDOW_BITS or later, or None."""
    past = np.flatnonzero((reach >= WINDOW_BITS).any(axis=0))
    return int(past[0]) if past.size else None


def figures(profile_ideal, profile_exact, angles_deg, bounds, profile_rounded=None):
    """One row's measured values. A profile that cannot be judged is a miss."""
    angles_rad = np.radians(angles_deg)
    try:
        ideal = measure.peak_sidelobe(profile_ideal, angles_rad, *bounds)
    except measure.ProfileError as error:
        return {"difference_db": "", "result": f"miss (ideal profile: {error})"}
    row = {"ideal_psl_db": f"{ideal.psl_db:.2f}",
           "ideal_sidelobe_deg": f"{angles_deg[ideal.sidelobe_index]:.2f}"}
    if profile_rounded is not None:
        try:
            rounded = measure.peak_sidelobe(profile_rounded, angles_rad, *bounds)
            excess, _ = measure.sidelobe_excess(profile_ideal, profile_rounded, angles_rad,
                                                *bounds)
            row.update(rounded_psl_db=f"{rounded.psl_db:.2f}",
                       rounded_excess_db=f"{excess:+.2f}")
        except measure.ProfileError:
            row.update(rounded_psl_db="", rounded_excess_db="")
    try:
        exact = measure.peak_sidelobe(profile_exact, angles_rad, *bounds)
        excess, rms = measure.sidelobe_excess(profile_ideal, profile_exact, angles_rad, *bounds)
    except measure.ProfileError as error:
        row.update(bit_exact_psl_db="", bit_exact_sidelobe_deg="", difference_db="",
                   excess_db="", rms_db="", result=f"miss ({error})")
        return row
    difference = exact.psl_db - ideal.psl_db
    row.update(bit_exact_psl_db=f"{exact.psl_db:.2f}",
               bit_exact_sidelobe_deg=f"{angles_deg[exact.sidelobe_index]:.2f}",
               difference_db=f"{difference:+.2f}",
               excess_db=f"{excess:+.2f}", rms_db=f"{rms:.2f}",
               result="pass" if abs(difference) <= BAR_DB else "miss")
    return row


def plot(path, angles, profiles_ideal, profiles_rounded, profiles_exact, f_number, label):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    figure, axes = plt.subplots(len(STEERING_DEG), len(PLOT_DEPTHS_CM),
                                figsize=(10, 5.6), sharey=True)
    for row, steering in enumerate(STEERING_DEG):
        for column, depth_cm in enumerate(PLOT_DEPTHS_CM):
            target = DEPTHS_CM.index(depth_cm)
            axis = axes[row][column]
            ideal = profiles_ideal[(f_number, row)][:, target]
            rounded = profiles_rounded[(f_number, row)][:, target]
            exact = profiles_exact[(f_number, row)][:, target]
            axis.plot(angles[row], 20 * np.log10(ideal / ideal.max()),
                      color="0.3", linewidth=1.4, label="ideal DAS")
            axis.plot(angles[row], 20 * np.log10(rounded / rounded.max()),
                      color="tab:blue", linewidth=0.8,
                      label="DAS, tracker delays")
            axis.plot(angles[row], 20 * np.log10(exact / exact.max()),
                      color="tab:red", linewidth=0.9, linestyle="--", label=label)
            axis.set_title(f"{depth_cm} cm, {steering:g} deg, F = {f_number:g}", fontsize=9)
            axis.set_ylim(-40, 2)
            axis.grid(linewidth=0.3)
            axis.tick_params(labelsize=8)
            if row == len(STEERING_DEG) - 1:
                axis.set_xlabel("beam angle (deg)", fontsize=8)
            if column == 0:
                axis.set_ylabel("envelope maximum (dB)", fontsize=8)
    axes[0][0].legend(fontsize=7, loc="lower left")
    figure.tight_layout()
    figure.savefig(path, dpi=80)
    plt.close(figure)


def chosen_table(rows, combination):
    lines = ["| F | Steering (deg) | Depth (cm) | Ideal PSL (dB) | Bit-exact PSL (dB) "
             "| Difference (dB) | Result |",
             "|---:|---:|---:|---:|---:|---:|---|"]
    for row in rows:
        if (row["held_rule"], row["cic_order"]) == combination:
            lines.append("| {f_number:g} | {steering_deg:g} | {depth_cm} | {ideal_psl_db} "
                         "| {bit_exact_psl_db} | {difference_db} | {result} |".format(**row))
    return "\n".join(lines)


def others_table(rows, combinations):
    heading = "| F | Steering (deg) | Depth (cm) | Ideal PSL (dB) |"
    rule = "|---:|---:|---:|---:|"
    for held, order in combinations:
        heading += f" {held} CIC{order} (dB) |"
        rule += "---|"
    lines = [heading, rule]
    keyed = {(r["f_number"], r["steering_deg"], r["depth_cm"], r["held_rule"], r["cic_order"]): r
             for r in rows}
    targets = sorted({(r["f_number"], r["steering_deg"], r["depth_cm"]) for r in rows})
    for target in targets:
        first = keyed[target + combinations[0]]
        line = f"| {target[0]:g} | {target[1]:g} | {target[2]} | {first['ideal_psl_db']} |"
        for combination in combinations:
            row = keyed[target + combination]
            mark = "" if row["result"] == "pass" else " miss"
            line += f" {row['bit_exact_psl_db']} ({row['difference_db']}){mark} |"
        lines.append(line)
    return "\n".join(lines)


def summary_table(rows, combinations):
    lines = ["| Held rule | CIC order | Pass | Miss | Largest difference (dB) "
             "| Mean difference (dB) | Largest excess (dB) | Mean RMS excess (dB) |",
             "|---|---:|---:|---:|---:|---:|---:|---:|"]
    for combination in combinations:
        selected = [r for r in rows if (r["held_rule"], r["cic_order"]) == combination]
        judged = [r for r in selected if r["difference_db"]]
        passed = sum(r["result"] == "pass" for r in selected)
        differences = [abs(float(r["difference_db"])) for r in judged]
        excesses = [float(r["excess_db"]) for r in judged]
        spreads = [float(r["rms_db"]) for r in judged]
        lines.append(f"| {combination[0]} | {combination[1]} | {passed} "
                     f"| {len(selected) - passed} | {max(differences, default=math.nan):.2f} "
                     f"| {np.mean(differences) if differences else math.nan:.2f} "
                     f"| {max(excesses, default=math.nan):+.2f} "
                     f"| {np.mean(spreads) if spreads else math.nan:.2f} |")
    return "\n".join(lines)


def excess_table(rows, combination):
    lines = ["| F | Steering (deg) | Depth (cm) | Bit-exact excess (dB) "
             "| Tracker-delay excess (dB) |",
             "|---:|---:|---:|---:|---:|"]
    for row in rows:
        if ((row["held_rule"], row["cic_order"]) == combination and row["excess_db"]
                and float(row["excess_db"]) > 1.5):
            lines.append("| {f_number:g} | {steering_deg:g} | {depth_cm} | {excess_db} "
                         "| {rounded_excess_db} |".format(**row))
    return "\n".join(lines)


def source_plot(path, rows, profiles, offsets, label):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    judged = [r for r in rows if r["difference_db"]]
    judged.sort(key=lambda r: -abs(float(r["difference_db"])))
    shown = judged[:6]
    figure, axes = plt.subplots(2, 3, figsize=(10, 5.6), sharey=True)
    for axis, row in zip(axes.flat, shown):
        key = row["key"]
        for values, colour, width, style, name in (
                (profiles["ideal"][key], "0.3", 1.4, "-", "ideal DAS"),
                (profiles["rounded"][key], "tab:blue", 0.8, "-", "DAS, tracker delays"),
                (profiles[SOURCE_COMBINATIONS[0]][key], "tab:red", 0.9, "--", label),
                (profiles["ungained"][key], "tab:green", 0.8, ":",
                 "bit-exact without the advance gain")):
            with np.errstate(divide="ignore"):
                level = 20 * np.log10(values / values.max())
            axis.plot(offsets[key], level, color=colour, linewidth=width, linestyle=style,
                      label=name)
        axis.set_title(f"{row['model']} {row['source_cm']} cm, {row['transmit_deg']} deg, "
                       f"{row['target_cm']} cm on line {row['line']}", fontsize=8)
        axis.set_ylim(-40, 2)
        axis.grid(linewidth=0.3)
        axis.tick_params(labelsize=8)
        axis.set_xlabel("target offset from the line (deg)", fontsize=8)
    for axis in axes[:, 0]:
        axis.set_ylabel("envelope maximum (dB)", fontsize=8)
    axes[0][0].legend(fontsize=7, loc="lower left")
    figure.tight_layout()
    figure.savefig(path, dpi=80)
    plt.close(figure)


def worst_row(rows, column):
    """Row with the largest absolute value in column, or None."""
    judged = [r for r in rows if r.get(column)]
    return max(judged, key=lambda r: abs(float(r[column])), default=None)


def judged(row):
    return not row["result"].startswith("not judged")


def within_bar(row, column):
    return bool(row.get(column)) and abs(float(row[column])) <= BAR_DB


def near_focus(row):
    return (row["model"] == FRONT
            and abs(float(row["target_cm"]) - float(row["source_cm"])) < 0.1)


def source_place(row):
    return (f"{row['model']} {row['source_cm']} cm, {row['transmit_deg']} deg, "
            f"{row['target_cm']} cm on line {row['line']}")


def source_table(rows):
    lines = ["| Source | Transmit (deg) | Targets | Judged | Pass | Largest difference (dB) | At "
             "| Pass without gain | Without gain (dB) | REPEAT (dB) | Gain removed (dB) "
             "| Peak shift (L) | Least advance | Least window margin (bits) |",
             "|---|---:|---:|---:|---:|---:|---|---:|---:|---:|---:|---:|---:|---:|"]
    cases = []
    for row in rows:
        if (row["model"], row["source_cm"], row["transmit_deg"]) not in cases:
            cases.append((row["model"], row["source_cm"], row["transmit_deg"]))

    def largest(selected, column):
        worst = worst_row(selected, column)
        return f"{abs(float(worst[column])):.2f}" if worst else ""

    for model, distance, transmit in cases:
        selected = [r for r in rows if (r["model"], r["source_cm"], r["transmit_deg"])
                    == (model, distance, transmit)]
        worst = worst_row(selected, "difference_db")
        shifts = [int(r["peak_shift"]) for r in selected if r.get("peak_shift")]
        advances = [r["advance"] for r in selected if r.get("advance")]
        margins = [int(r["window_margin_bits"]) for r in selected if r["window_margin_bits"] != ""]
        where = f"{worst['target_cm']} cm, line {worst['line']}" if worst else ""
        lines.append(f"| {model} {distance} cm | {transmit} | {len(selected)} "
                     f"| {sum(judged(r) for r in selected)} "
                     f"| {sum(r['result'] == 'pass' for r in selected)} "
                     f"| {worst['difference_db'] if worst else ''} | {where} "
                     f"| {sum(within_bar(r, 'ungained_difference_db') for r in selected)} "
                     f"| {largest(selected, 'ungained_difference_db')} "
                     f"| {largest(selected, 'repeat_difference_db')} "
                     f"| {largest(selected, 'gain_removed_difference_db')} "
                     f"| {min(shifts, default='')} to {max(shifts, default='')} "
                     f"| {min(advances, default='')} | {min(margins, default='')} |")
    return "\n".join(lines)


def group_table(groups):
    """Pass count and largest difference of each group of source targets,
    with and without the advance gain and with the held rule REPEAT."""
    lines = ["| Targets | Count | Judged | Pass | Largest difference (dB) | At "
             "| Pass without gain | Without gain (dB) | Pass with REPEAT | REPEAT (dB) |",
             "|---|---:|---:|---:|---:|---|---:|---:|---:|---:|"]
    for label, selected in groups:
        worst = worst_row(selected, "difference_db")
        cells = [label, str(len(selected)), str(sum(judged(r) for r in selected)),
                 str(sum(r["result"] == "pass" for r in selected)),
                 worst["difference_db"] if worst else "", source_place(worst) if worst else ""]
        for column in ("ungained_difference_db", "repeat_difference_db"):
            worst = worst_row(selected, column)
            cells += [str(sum(within_bar(r, column) for r in selected)),
                      worst[column] if worst else ""]
        lines.append("| " + " | ".join(cells) + " |")
    return "\n".join(lines)


def near_focus_table(rows):
    lines = ["| Source | Transmit (deg) | Target (cm) | Line | Jump from target (L) "
             "| Advance along the profile | With gain (dB) | Without gain (dB) | REPEAT (dB) "
             "| Gain divided out (dB) | Result |",
             "|---|---:|---:|---:|---:|---|---:|---:|---:|---:|---|"]
    for row in rows:
        if near_focus(row) and "key" in row:
            lines.append("| {model} {source_cm} cm | {transmit_deg} | {target_cm} | {line} "
                         "| {jump_offset} | {advance_profile} | {difference_db} "
                         "| {ungained_difference_db} | {repeat_difference_db} "
                         "| {gain_removed_difference_db} | {result} |".format(
                             **{"jump_offset": "", **row}))
    return "\n".join(lines)


def line_coverage_table(rows, from_cm):
    lines = ["| Transmit | Transmit (deg) | Line 0 | Line 1 | Line 2 | Line 3 |",
             "|---|---:|---|---|---|---|"]
    for row in rows:
        if row["model"] != FRONT or float(row["source_cm"]) < from_cm or row["refused"]:
            continue
        cells = []
        for line in range(geometry.BEAMS):
            covered = row[f"line{line}_past_rho"]
            if covered == "none":
                cells.append("whole window")
                continue
            below = (covered * das.UNIT - float(row["source_cm"]) * 1e-2) * 1e3
            cells.append(f"{covered * das.UNIT * 100:.2f} ({below:+.2f})")
        lines.append(f"| {row['label']} | {row['transmit_deg']} | " + " | ".join(cells) + " |")
    return "\n".join(lines)


def coverage_table(rows):
    lines = ["| Transmit | Transmit (deg) | First range past the window (L) | (cm) "
             "| Below the focus (mm) |",
             "|---|---:|---:|---:|---:|"]
    for row in rows:
        if row["refused"]:
            lines.append(f"| {row['label']} | {row['transmit_deg']} | refused: "
                         f"{row['refused']} | | |")
        else:
            lines.append(f"| {row['label']} | {row['transmit_deg']} | {row['first_past_rho']} "
                         f"| {row['first_past_cm']} | {row['below_focus_mm']} |")
    return "\n".join(lines)


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=ROOT / "runs" / "focusing-study")
    parser.add_argument("--scratch", type=Path,
                        default=Path(os.environ.get("BUILD", ROOT / "build")) / "study")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--advance-gain", type=int, default=core.GAIN_SPAN, metavar="STEPS",
                        help="span of the advance gain of beams with a source in front, a "
                             "multiple of 8 (default %(default)s, as in the RTL); 0 leaves "
                             "the gain out")
    arguments = parser.parse_args(argv)
    if arguments.advance_gain < 0 or arguments.advance_gain % core.DECIMATION:
        parser.error("--advance-gain must be 0 or a positive multiple of 8")
    arguments.gain_span = arguments.advance_gain or None
    return arguments


def main(argv=None):
    arguments = parse_arguments(argv)
    _shared["gain_span"] = arguments.gain_span
    started = time.time()

    # echoes and bits of the plane-wave sectors, shared by every emission
    angles = [sweep_angles(steering) for steering in STEERING_DEG]
    _shared["groups"] = [emission_groups(a) for a in angles]
    _shared["signals"], _shared["bits"] = [], []
    for steering in STEERING_DEG:
        signals, bits = phantom(steering)
        _shared["signals"].append(signals)
        _shared["bits"].append(bits)
    print(f"echoes and modulator: {time.time() - started:.1f} s", flush=True)

    combinations = [(held, order) for held in HELD_RULES for order in CIC_ORDERS]
    _shared["combinations"] = combinations
    configurations = [(f, s) for f in F_NUMBERS for s in range(len(STEERING_DEG))]
    ideal_tasks = [(f, s, angle) for f, s in configurations for angle in angles[s]]
    exact_tasks = [(f, s, g) for f, s in configurations
                   for g in range(len(_shared["groups"][s]))]

    # source cases, compiled once; a refused case stays in the record
    cases = source_cases()
    _shared["cases"] = cases
    _shared["source_sets"], _shared["source_transmit"] = [], []
    refused = {}
    for index, case in enumerate(cases):
        try:
            pset = compile_case(case)
        except geometry.GeometryError as error:
            pset = None
            refused[index] = str(error)
        _shared["source_sets"].append(pset)
        _shared["source_transmit"].append(
            None if pset is None else
            [compiled_transmit(beam, WINDOW_BITS + 2 * SEGMENT_MARGIN) for beam in pset.beams])
    _shared["target_groups"] = [target_groups(case) for case in cases]
    for case, groups in zip(cases, _shared["target_groups"]):
        for group in groups[1:]:
            ranges = ", ".join(f"{case.targets[t][0] * 100:.2f}" for t in group)
            print(f"{case.label()}: targets at {ranges} cm in emissions of their own")
    source_tasks = [(c, g, step) for c in range(len(cases)) if c not in refused
                    for g in range(len(_shared["target_groups"][c]))
                    for step in range(2 * TARGET_STEPS + 1)]

    # workers inherit the echoes and sets through fork
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.jobs) as pool:
        ideal_results = pool.map(run_ideal, ideal_tasks)
        print(f"ideal DAS, {len(ideal_tasks)} beams: {time.time() - started:.1f} s", flush=True)
        exact_results = pool.map(run_bit_exact, exact_tasks)
        print(f"bit-exact chain, {len(exact_tasks)} emissions, {len(combinations)} chains each: "
              f"{time.time() - started:.1f} s", flush=True)
        coverage_results = pool.map(run_coverage, coverage_cases())
        print(f"window coverage, {len(coverage_results)} sets: {time.time() - started:.1f} s",
              flush=True)
        source_results = pool.map(run_source, source_tasks, chunksize=1)
        print(f"virtual sources, {len(source_tasks)} emissions: "
              f"{time.time() - started:.1f} s", flush=True)

    # profiles per configuration, beam and target
    profiles_ideal = {c: np.zeros((len(angles[c[1]]), len(DEPTHS_CM))) for c in configurations}
    profiles_rounded = {c: np.zeros((len(angles[c[1]]), len(DEPTHS_CM))) for c in configurations}
    for (f, s, angle), maxima in ideal_results:
        index = list(angles[s]).index(angle)
        profiles_ideal[(f, s)][index] = maxima[0]
        profiles_rounded[(f, s)][index] = maxima[1]
    profiles_exact = {k: {c: np.zeros((len(angles[c[1]]), len(DEPTHS_CM)))
                          for c in configurations} for k in combinations}
    for (f, s, g), maxima in exact_results:
        for combination, values in maxima.items():
            for beam in range(geometry.BEAMS):
                index = g * geometry.BEAMS + beam
                if index < len(angles[s]):
                    profiles_exact[combination][(f, s)][index] = values[beam]

    # figures per target and combination
    elements = echo.element_positions()
    rows = []
    for f, s in configurations:
        steering = STEERING_DEG[s]
        for target, depth_cm in enumerate(DEPTHS_CM):
            bounds = measure.main_lobe(elements, depth_units(depth_cm),
                                       math.radians(steering), f)
            for held, order in combinations:
                row = {"f_number": f, "steering_deg": steering, "depth_cm": depth_cm,
                       "held_rule": held, "cic_order": order,
                       "null_left_deg": f"{math.degrees(bounds[0]):.2f}",
                       "null_right_deg": f"{math.degrees(bounds[1]):.2f}"}
                row.update(figures(profiles_ideal[(f, s)][:, target],
                                   profiles_exact[(held, order)][(f, s)][:, target],
                                   angles[s], bounds, profiles_rounded[(f, s)][:, target]))
                first, last = echo_bits(echo.Scatterer(depth_cm * 1e-2, math.radians(steering)),
                                        None)
                if first < 0 or last >= WINDOW_BITS:
                    row["result"] = (f"not judged (echo at bits {first} to {last}, "
                                     "outside the window)")
                rows.append(row)

    # window coverage per transmit
    reaches, advances = {}, {}
    coverage_rows = []
    for case, reach, advance, refusal in coverage_results:
        reaches[case], advances[case] = reach, advance
        row = {"label": case.label().rsplit(",", 1)[0], "model": case.model,
               "source_cm": centimetres(case.distance_cm),
               "transmit_deg": f"{math.degrees(case.transmit_rad):.1f}",
               "first_past_rho": "", "first_past_cm": "", "below_focus_mm": "",
               "refused": refusal}
        if reach is not None:
            for line in range(geometry.BEAMS):
                covered = first_past_window(reach[line:line + 1])
                row[f"line{line}_past_rho"] = "none" if covered is None else covered
            first = first_past_window(reach)
            if first is None:
                row["first_past_rho"] = "none"
            else:
                row["first_past_rho"] = first
                row["first_past_cm"] = f"{first * das.UNIT * 100:.2f}"
                if case.focus_units is not None:
                    row["below_focus_mm"] = f"{(first - case.focus_units) * das.UNIT * 1e3:.2f}"
        coverage_rows.append(row)

    # source profiles per case and target
    steps = 2 * TARGET_STEPS + 1
    shifts = TARGET_STEP * (np.arange(steps) - TARGET_STEPS)
    kinds = ["ideal", "rounded"] + list(SOURCE_COMBINATIONS) + ["ungained", "gain_removed"]
    profiles = {kind: {} for kind in kinds}
    peak_ranges, centres = {}, {}
    for (c, g, step), maxima, peaks, window_centres, _ in source_results:
        for index, target in enumerate(_shared["target_groups"][c][g]):
            for column, kind in enumerate(kinds):
                profiles[kind].setdefault((c, target), np.zeros(steps))[step] = \
                    maxima[index, column]
            centres.setdefault((c, target), np.zeros(steps))[step] = window_centres[index]
            if step == TARGET_STEPS:
                peak_ranges[(c, target)] = peaks[index]

    source_rows = []
    offsets = {}
    chosen_source = SOURCE_COMBINATIONS[0]
    for c, case in enumerate(cases):
        for target, (range_m, line) in enumerate(case.targets):
            line_rad = case.lines[line]
            row = {"model": case.model, "source_cm": centimetres(case.distance_cm),
                   "transmit_deg": f"{math.degrees(case.transmit_rad):.1f}", "line": line,
                   "line_deg": f"{math.degrees(line_rad):.2f}",
                   "target_cm": f"{range_m * 100:.2f}"}
            if c in refused:
                row.update(result=f"miss (refused by the compiler: {refused[c]})",
                           difference_db="", ungained_difference_db="", repeat_difference_db="",
                           gain_removed_difference_db="", window_margin_bits="")
                source_rows.append(row)
                continue

            key = (c, target)
            offsets[key] = np.degrees(np.arcsin(np.sin(line_rad) + shifts) - line_rad)

            # judged only if the echo in the target's own position lies inside the window
            first, last = echo_bits(echo.Scatterer(range_m, line_rad), case.source)
            row["echo_last_bit"] = last
            row["positions_past_window"] = sum(
                not inside_window(scatterer, case.source)
                for scatterer in (echo.Scatterer(range_m, math.asin(math.sin(line_rad) + shift))
                                  for shift in shifts))
            if first < 0 or last >= WINDOW_BITS:
                where = (f"starts at bit {first}, before the window" if first < 0 else
                         f"ends at bit {last}, past the last bit of the window, {WINDOW_BITS - 1}")
                row.update(result=f"not judged (echo {where})",
                           difference_db="", ungained_difference_db="", repeat_difference_db="",
                           gain_removed_difference_db="", window_margin_bits="")
                source_rows.append(row)
                continue

            bounds = measure.target_main_lobe(elements, range_m / das.UNIT, line_rad,
                                              SOURCE_F_NUMBER)
            bounds = (bounds[0] - line_rad, bounds[1] - line_rad)
            row.update({"null_left_deg": f"{math.degrees(bounds[0]):.2f}",
                        "null_right_deg": f"{math.degrees(bounds[1]):.2f}"})
            row.update(figures(profiles["ideal"][key], profiles[chosen_source][key],
                               offsets[key], bounds, profiles["rounded"][key]))
            row["peak_shift"] = f"{peak_ranges[key][2] - peak_ranges[key][0]:+.0f}"
            try:
                ideal = measure.peak_sidelobe(profiles["ideal"][key], np.radians(offsets[key]),
                                              *bounds)
            except measure.ProfileError:
                ideal = None
            for kind, name in ((SOURCE_COMBINATIONS[1], "repeat"), ("ungained", "ungained"),
                               ("gain_removed", "gain_removed")):
                try:
                    if ideal is None:
                        raise measure.ProfileError("no ideal PSL")
                    other = measure.peak_sidelobe(profiles[kind][key], np.radians(offsets[key]),
                                                  *bounds)
                    row[f"{name}_psl_db"] = f"{other.psl_db:.2f}"
                    row[f"{name}_difference_db"] = f"{other.psl_db - ideal.psl_db:+.2f}"
                except measure.ProfileError as error:
                    row[f"{name}_psl_db"], row[f"{name}_difference_db"] = f"({error})", ""

            # the image points of the depth window against the end of the window
            reach = reaches[case][line]
            centre = int(round(range_m / das.UNIT))
            low = max(0, centre - DEPTH_HALF_WINDOW)
            high = min(WINDOW_BITS, centre + DEPTH_HALF_WINDOW + 1)
            margin = WINDOW_BITS - 1 - int(reach[low:high].max()) if high > low else -1
            row["window_margin_bits"] = margin

            # held rule ZERO weights each image point by its pointer advance
            advance = advances[case][line]
            row["advance"] = f"{mean_advance(advance, range_m / das.UNIT):.2f}"
            along = [mean_advance(advance, window) for window in centres[key]
                     if window < advance.size]
            row["advance_profile"] = f"{min(along):.2f} to {max(along):.2f}"
            jump_rho = _shared["source_transmit"][c][line][1]
            if jump_rho is not None and abs(jump_rho - range_m / das.UNIT) <= DEPTH_HALF_WINDOW:
                row["jump_offset"] = f"{jump_rho - range_m / das.UNIT:+.0f}"
            if margin < 0:
                row["result"] = f"miss (reads {-margin} bits past the window)"
            row["key"] = key
            source_rows.append(row)

    # record
    arguments.output.mkdir(parents=True, exist_ok=True)
    arguments.scratch.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "figures.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    fields = ["model", "source_cm", "transmit_deg", "line", "line_deg", "target_cm",
              "null_left_deg", "null_right_deg", "ideal_psl_db", "ideal_sidelobe_deg",
              "rounded_psl_db", "rounded_excess_db", "bit_exact_psl_db",
              "bit_exact_sidelobe_deg", "difference_db", "excess_db", "rms_db",
              "ungained_psl_db", "ungained_difference_db", "repeat_psl_db",
              "repeat_difference_db", "gain_removed_psl_db", "gain_removed_difference_db",
              "peak_shift", "advance", "advance_profile", "jump_offset", "window_margin_bits",
              "echo_last_bit", "positions_past_window", "result"]
    with open(arguments.output / "sources.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(source_rows)
    with open(arguments.output / "coverage.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["model", "source_cm", "transmit_deg",
                                                    "first_past_rho", "first_past_cm",
                                                    "below_focus_mm", "line0_past_rho",
                                                    "line1_past_rho", "line2_past_rho",
                                                    "line3_past_rho", "refused"],
                                extrasaction="ignore")
        writer.writeheader()
        writer.writerows(coverage_rows)

    arrays = {"angles": np.array(angles)}
    for f, s in configurations:
        arrays[f"ideal_f{f:g}_s{STEERING_DEG[s]:g}"] = profiles_ideal[(f, s)]
        arrays[f"rounded_f{f:g}_s{STEERING_DEG[s]:g}"] = profiles_rounded[(f, s)]
        for held, order in combinations:
            arrays[f"{held}_cic{order}_f{f:g}_s{STEERING_DEG[s]:g}"] = \
                profiles_exact[(held, order)][(f, s)]
    for (c, target), values in profiles["ideal"].items():
        name = f"source{c}_target{target}"
        arrays[f"{name}_offsets"] = offsets[(c, target)]
        for kind in kinds:
            label = kind if isinstance(kind, str) else f"{kind[0]}_cic{kind[1]}"
            arrays[f"{name}_{label}"] = profiles[kind][(c, target)]
    np.savez_compressed(arguments.scratch / "profiles.npz", **arrays)

    chosen = (core.HELD_RULE, core.CIC_ORDER)
    plot(arguments.output / "profiles.png", angles, profiles_ideal, profiles_rounded,
         profiles_exact[chosen], F_NUMBERS[-1], f"bit-exact ({chosen[0]}, CIC{chosen[1]})")
    gain_note = (f", advance gain over {arguments.gain_span} steps" if arguments.gain_span
                 else ", without the advance gain")
    source_plot(arguments.output / "sources.png", [r for r in source_rows if "key" in r],
                profiles, offsets,
                f"bit-exact ({chosen_source[0]}, CIC{chosen_source[1]}{gain_note})")

    others = [c for c in combinations if c != chosen]
    print()
    print(summary_table(rows, combinations))
    print()
    print(f"held rule {chosen[0]}, CIC order {chosen[1]}")
    print(chosen_table(rows, chosen))
    print()
    print("other combinations: bit-exact PSL (difference)")
    print(others_table(rows, others))
    print()

    print("sidelobe excess above 1.5 dB, with the tracker delays alone")
    print(excess_table(rows, chosen))
    print()

    print(f"virtual sources, held rule {chosen_source[0]}, CIC order {chosen_source[1]}"
          f"{gain_note}")
    print(source_table(source_rows))
    print()
    print(group_table([("away from a focus", [r for r in source_rows if not near_focus(r)]),
                       ("0.6 mm from a focus", [r for r in source_rows if near_focus(r)])]))
    print()
    by_source = {}
    for row in source_rows:
        by_source.setdefault(f"{row['model']} {row['source_cm']} cm", []).append(row)
    print(group_table(list(by_source.items())))
    print()
    print("targets 0.6 mm from a focus")
    print(near_focus_table(source_rows))
    print()
    if arguments.gain_span:
        level = max(result[-1] for result in source_results)
        print(f"largest |y| after the advance gain: {level} of {core.SCALED_LIMIT - 1}")
        print()
    print("first range at which a line reads past the window")
    print(coverage_table(coverage_rows))
    print()
    print("covered depth of each line below a deep focus, cm (mm below the focus)")
    print(line_coverage_table(coverage_rows, LINE_COVERAGE_FROM_CM))
    print()

    chosen_rows = [r for r in rows if (r["held_rule"], r["cic_order"]) == chosen]
    failed = [r for r in chosen_rows if r["result"] != "pass" and judged(r)]
    for row in failed:
        print(f"MISS F {row['f_number']:g} {row['steering_deg']:g} deg "
              f"{row['depth_cm']} cm: {row['result']}")
    failed_sources = [r for r in source_rows if r["result"] != "pass" and judged(r)]
    for row in failed_sources:
        print(f"MISS {row['model']} {row['source_cm']} cm {row['transmit_deg']} deg, "
              f"{row['target_cm']} cm on line {row['line']}: {row['difference_db']} dB, "
              f"{row['result']}")
    refused_coverage = [r for r in coverage_rows if r["refused"] and r["model"] == FRONT]
    for row in refused_coverage:
        print(f"MISS coverage {row['label']}, {row['transmit_deg']} deg: refused, "
              f"{row['refused']}")
    left_out = [r for r in chosen_rows + source_rows if not judged(r)]
    for row in left_out:
        place = (f"{row['model']} {row['source_cm']} cm {row['transmit_deg']} deg, "
                 f"{row['target_cm']} cm on line {row['line']}" if "model" in row else
                 f"F {row['f_number']:g} {row['steering_deg']:g} deg {row['depth_cm']} cm")
        print(f"NOT JUDGED {place}: {row['result']}")
    print(f"run time {time.time() - started:.0f} s on {arguments.jobs} processes")
    problems = failed or failed_sources or refused_coverage
    print(("FAIL" if problems else "PASS")
          + f": {chosen[0]} held bits, CIC{chosen[1]}, {len(failed)} of "
          f"{sum(judged(r) for r in chosen_rows)} plane-wave targets and "
          f"{len(failed_sources)} of {sum(judged(r) for r in source_rows)} judged source targets "
          f"outside {BAR_DB:g} dB, {len(left_out)} not judged, "
          f"{len(refused_coverage)} refused coverage sets{gain_note}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
