#!/usr/bin/env python3
"""Emissions with virtual transmit sources for the top-level testbench.
Writes the case folders focus_short, models and window_min into the given
folder, each in the layout of model.gen_cases.
"""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import core, modulator  # noqa: E402
from model.gen_cases import ECHO_PEAK, along, beam_set, pulse, write_case  # noqa: E402
from model.geometry import (BIT_PERIOD, CHANNELS, SPEED_OF_SOUND, TX_BEHIND, TX_FRONT,  # noqa: E402
                            TX_PLANE, UNIT_L, Beam, Probe)

# two-way Nyquist spacing of four receive lines around a transmit line
LINE_SPACING_DEG = 1.79
MODEL_NAMES = {TX_PLANE: "plane", TX_BEHIND: "behind", TX_FRONT: "front"}

# the CI case and the smallest window
SHORT_WINDOW = core.WINDOW_MIN
SHORT_SET = 45

# one set per emission, the transmit model changing on every trigger
MODELS_WINDOW = 256
MODELS_FIRST_SET = 500
MODELS_SET_STEP = 11

WINDOW_MIN_FIRST_SET = 600


def source_at(angle_deg, range_m):
    """Virtual source on the line from the array centre at angle_deg."""
    angle = math.radians(angle_deg)
    return (range_m * math.sin(angle), range_m * math.cos(angle))


def lines_around(angle_deg, spacing_deg=LINE_SPACING_DEG):
    return [angle_deg + spacing_deg * k for k in (-1.5, -0.5, 0.5, 1.5)]


def focused(angles_deg, f_number, source):
    return [Beam(math.radians(a), f_number, source_m=source) for a in angles_deg]


def plane(angles_deg, f_number):
    return [Beam(math.radians(a), f_number) for a in angles_deg]


def transmit_path(x, z, source):
    """Transmit distance to (x, z) in metres: from the array centre for a
    plane wave, through the virtual source otherwise."""
    if source is None:
        return math.hypot(x, z)
    xs, zs = source
    focus = math.hypot(xs, zs)
    rest = math.hypot(x - xs, z - zs)
    if zs < 0:
        return rest - focus
    beyond = (x * xs + z * zs) > focus * focus
    return focus + rest if beyond else focus - rest


def source_echo_bits(probe, targets, window_bits, source):
    time_s = np.arange(window_bits) * BIT_PERIOD
    signal = np.zeros((CHANNELS, window_bits))
    for channel, element in enumerate(probe.positions_m()):
        for x, z, amplitude in targets:
            path = transmit_path(x, z, source) + math.hypot(x - element, z)
            signal[channel] += amplitude * pulse(time_s - path / SPEED_OF_SOUND)
    peak = np.abs(signal).max()
    if peak > 0:
        signal *= ECHO_PEAK / peak
    return modulator.modulate(modulator.quantize(signal))


def describe(pset, window):
    lines = []
    for b, settings in enumerate(pset.beams):
        text = "set %d beam %d: %s" % (pset.index, b, MODEL_NAMES[settings.tx_model])
        if settings.tx_model == TX_FRONT:
            rho_j = settings.jump_step - core.IMAGE_LAG
            running = sum(e.start_step <= settings.jump_step for e in settings.entries)
            text += ", n_j %d (rho %d, %s), w_j %d, %d trackers running at the jump" % (
                settings.jump_step, rho_j,
                "inside the window" if rho_j < window * core.WINDOW_UNIT else "past the window",
                settings.jump_w, running)
        lines.append(text)
    return lines


def require_jumps(pset, window, tail_samples):
    """Every beam in front must jump inside the window with tail_samples
    samples after the jump, or the case does not test what it is for."""
    for b, settings in enumerate(pset.beams):
        if settings.tx_model != TX_FRONT:
            continue
        rho_j = settings.jump_step - core.IMAGE_LAG
        if rho_j + core.DECIMATION * tail_samples > window * core.WINDOW_UNIT:
            sys.exit("set %d beam %d jumps at rho %d, too late for WINDOW %d"
                     % (pset.index, b, rho_j, window))


def short_case(probe):
    """Four lines past a source in front at 1.5 mm, at the smallest window.
    The lines pass 0.01 to 0.2 mm from the focus, so w_j runs from a few
    bits to more than a word."""
    source = (0.2e-3, 1.5e-3)
    beams = focused((-8.0, -3.0, 2.0, 7.0), 0.5, source)
    pset = beam_set(probe, SHORT_SET, beams)
    require_jumps(pset, SHORT_WINDOW, 32)
    targets = [(0.2e-3, 1.5e-3, 1.0), (0.0, 2.2e-3, 0.8), along(-8.0, 2.8e-3, amplitude=0.6),
               along(7.0, 1.1e-3, amplitude=0.5)]
    bits = source_echo_bits(probe, targets, SHORT_WINDOW * core.WINDOW_UNIT, source)
    return ("top_focus_short", "Four lines past a source in front at 1.5 mm, every jump inside "
            "the smallest window.", SHORT_WINDOW, [pset], [(SHORT_SET, bits)])


def model_sets(probe):
    """(beams, echo source) of every emission, the model changing each time."""
    mixed_front = source_at(-15.0, 4e-3)
    return [
        (plane((-20.0, -5.0, 5.0, 20.0), 1.5), None),
        (focused(lines_around(10.0), 1.0, source_at(10.0, 6e-3)), source_at(10.0, 6e-3)),
        (focused((-30.0, -10.0, 10.0, 30.0), 1.0, (0.0, -2e-3)), (0.0, -2e-3)),
        ([Beam(0.0, 1.5),
          Beam(math.radians(-15.0), 1.0, source_m=mixed_front),
          Beam(math.radians(20.0), 1.2, source_m=(1e-3, -1e-3)),
          Beam(0.0, 0.8, source_m=(0.6e-3, 8e-3))], mixed_front),
        (focused((-12.0, -4.0, 4.0, 12.0), 0.7, (0.0, 3e-3)), (0.0, 3e-3)),
        (focused((-25.0, -8.0, 8.0, 25.0), 1.0, (-1e-3, -10e-3)), (-1e-3, -10e-3)),
    ]


def models_case(probe):
    window = MODELS_WINDOW
    sets, emissions = [], []
    for number, (beams, source) in enumerate(model_sets(probe)):
        index = MODELS_FIRST_SET + MODELS_SET_STEP * number
        pset = beam_set(probe, index, beams)
        require_jumps(pset, window, 64)
        sets.append(pset)
        targets = []
        for k, beam in enumerate(beams):
            angle = math.degrees(beam.steer_rad)
            targets.append(along(angle, (2.5 + 2.0 * k + number % 2) * 1e-3, amplitude=1.0 - 0.1 * k))
        if source is not None and source[1] > 0:
            targets.append((source[0], source[1], 0.9))
        emissions.append((index, source_echo_bits(probe, targets, window * core.WINDOW_UNIT, source)))
    return ("top_models", "Six emissions, each with its own set, the transmit model changing "
            "on every trigger: plane, in front, behind, all three in one set (one line through "
            "the focus, so w_j = 0), in front, behind.",
            window, sets, emissions)


def window_min_case(probe):
    window = SHORT_WINDOW
    shallow = (0.0, 1.2e-3)
    definitions = [
        (focused((-6.0, -2.0, 2.0, 6.0), 0.6, shallow), shallow),
        (focused((-20.0, -5.0, 5.0, 20.0), 1.0, (0.0, -1e-3)), (0.0, -1e-3)),
        (plane((-10.0, 0.0, 10.0, 20.0), 0.8), None),
        ([Beam(math.radians(-4.0), 0.5, source_m=(0.3e-3, 1.6e-3)),
          Beam(math.radians(12.0), 1.0, source_m=(0.0, -0.5e-3)),
          Beam(0.0, 1.0),
          Beam(math.radians(4.0), 0.5, source_m=(0.3e-3, 1.6e-3))], (0.3e-3, 1.6e-3)),
    ]
    sets, emissions = [], []
    for number, (beams, source) in enumerate(definitions):
        index = WINDOW_MIN_FIRST_SET + number
        pset = beam_set(probe, index, beams)
        require_jumps(pset, window, 16)
        sets.append(pset)
        targets = [along(math.degrees(beams[number % 4].steer_rad), 1.8e-3),
                   along(math.degrees(beams[(number + 2) % 4].steer_rad), 2.6e-3, amplitude=0.7)]
        if source is not None and source[1] > 0:
            targets.append((source[0], source[1], 0.8))
        emissions.append((index, source_echo_bits(probe, targets, window * core.WINDOW_UNIT, source)))
    return ("top_window_min", "Four emissions at the smallest window, each with its own set: in "
            "front, behind, plane, and all three in one set.", window, sets, emissions)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    probe = Probe()
    for folder, case in (("focus_short", short_case(probe)), ("models", models_case(probe)),
                         ("window_min", window_min_case(probe))):
        name, description, window, sets, emissions = case
        write_case(str(arguments.folder / folder), name, description, window, sets, emissions)
        print("%s: %d emissions at WINDOW %d written to %s" % (name, len(emissions), window,
                                                             arguments.folder / folder))
        for pset in sets:
            for line in describe(pset, window):
                print("  " + line)


if __name__ == "__main__":
    main()
