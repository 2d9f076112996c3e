"""Ideal floating-point delay-and-sum of the study's echoes."""

import math

import numpy as np

from model import echo

# distance unit L: half a modulator bit of round trip
UNIT = echo.SPEED_OF_SOUND / (2 * echo.SAMPLE_RATE)


BEFORE, AFTER = "before", "after"


def transmit_distance(x, z, source=None, branch=None):
    """Transmit distance in metres to the points (x, z) for beams from the
    array centre.

    With no source this is the range from the array centre. A source behind
    the aperture (z below 0) gives |P - S| - |S|. For a source in front a
    point lies before the focus of its own beam line when it is nearer the
    centre than the point of that line closest to S, which holds inside the
    circle on the diameter from the centre to S, and then gets |S| - |P - S|.
    Every other point gets |S| + |P - S|. branch (BEFORE or AFTER) gives one
    of the two to every point.
    """
    x, z = np.broadcast_arrays(np.asarray(x, dtype=float), np.asarray(z, dtype=float))
    if source is None:
        return np.hypot(x, z)
    source_x, source_z = source
    to_source = np.hypot(x - source_x, z - source_z)
    reach = math.hypot(source_x, source_z)
    if source_z < 0:
        return to_source - reach
    if branch is None:
        before = x * x + z * z <= x * source_x + z * source_z
    else:
        before = np.full(x.shape, branch == BEFORE)
    return np.where(before, reach - to_source, reach + to_source)


def closest_range(steer_rad, source):
    """Range in L of the point of a beam line from the array centre closest
    to a source in front, where its transmit distance jumps."""
    return (source[0] * math.sin(steer_rad) + source[1] * math.cos(steer_rad)) / UNIT


def echo_signals(scatterers, samples, source=None, level=1.0):
    """Per-element echoes as model.echo.echo_signals, with the transmit
    distance of a virtual source in place of the range."""
    elements = echo.element_positions()
    signals = np.zeros((elements.size, samples))
    extent = echo.PULSE_EXTENT * echo.envelope_sigma()
    for scatterer in scatterers:
        x, z = scatterer.position
        delays = (transmit_distance(x, z, source) + np.hypot(x - elements, z)) \
            / echo.SPEED_OF_SOUND
        for channel, delay in enumerate(delays):
            first = max(0, int(np.floor((delay - extent) * echo.SAMPLE_RATE)))
            last = min(samples, int(np.ceil((delay + extent) * echo.SAMPLE_RATE)) + 1)
            if first >= last:
                continue
            time = np.arange(first, last) / echo.SAMPLE_RATE - delay
            signals[channel, first:last] += level * scatterer.amplitude * echo.pulse(time)
    return signals


def hann(argument):
    """Von Hann weight over the aperture, argument 1 at its edge."""
    argument = np.asarray(argument, dtype=float)
    return np.where(argument < 1.0, 0.5 * (1.0 + np.cos(np.pi * argument)), 0.0)


def cubic_sample(signals, index):
    """Four-point Lagrange interpolation of each row at fractional indices.

    signals is (channels, samples) and index (channels, points). Points whose
    neighbourhood leaves the record read as zero.
    """
    channels, samples = signals.shape
    base = np.floor(index).astype(np.int64)
    fraction = index - base
    taps = (
        -fraction * (fraction - 1) * (fraction - 2) / 6,
        (fraction + 1) * (fraction - 1) * (fraction - 2) / 2,
        -(fraction + 1) * fraction * (fraction - 2) / 2,
        (fraction + 1) * fraction * (fraction - 1) / 6,
    )
    rows = np.arange(channels)[:, None]
    result = np.zeros(index.shape)
    for offset, tap in zip((-1, 0, 1, 2), taps):
        position = base + offset
        inside = (position >= 0) & (position < samples)
        values = signals[rows, np.clip(position, 0, samples - 1)]
        result += np.where(inside, tap * values, 0.0)
    return result


def beam_line(signals, elements, steer_rad, f_number, ranges, rounded=False, source=None,
              transmit_units=None, branch=None):
    """Summed RF of one beam from the array centre at the given ranges (in L).

    The transmit distance is that of the source (see transmit_distance), the
    range itself with none. The receive distance is exact, and every element
    is weighted by the constant-f-number von Hann window of its offset across
    the beam. With rounded set, integer ranges read the whole sample
    (u + v + 1) div 2 with v rounded to L, as the trackers do, and nothing
    else is quantized. u is then the range, or transmit_units where given
    (the compiled integer transmit distance at each range). branch selects
    one branch of a source in front for every range.
    """
    ranges = np.asarray(ranges, dtype=float)
    distance = ranges * UNIT
    x = distance * np.sin(steer_rad)
    z = distance * np.cos(steer_rad)
    receive = np.hypot(x[None, :] - elements[:, None], z[None, :])
    if rounded and source is not None and transmit_units is None:
        raise ValueError("a rounded line with a source needs the compiled transmit distance")
    if rounded:
        receive_units = np.floor(receive / UNIT + 0.5)
        transmit = ranges if transmit_units is None else np.asarray(transmit_units, dtype=float)
        index = np.floor((transmit[None, :] + receive_units + 1) / 2)
    else:
        if source is not None:
            distance = transmit_distance(x, z, source, branch)
        index = (distance[None, :] + receive) / echo.SPEED_OF_SOUND * echo.SAMPLE_RATE
    samples = cubic_sample(signals, index)

    across = np.abs(elements * np.cos(steer_rad)) / UNIT
    with np.errstate(divide="ignore"):
        argument = 2 * f_number * across[:, None] / ranges[None, :]
    weights = hann(argument)
    return np.sum(weights * samples, axis=0)


def envelope(line_of_branch, ranges, jump_range=None):
    """Envelope of a line. A line that jumps is two signals, so each branch
    gets the envelope of its own line continued across the jump, because an
    analytic signal taken over the step would peak there. line_of_branch
    maps None, or BEFORE and AFTER, to the summed RF."""
    if jump_range is None:
        return np.abs(analytic(line_of_branch(None)))
    before = np.abs(analytic(line_of_branch(BEFORE)))
    after = np.abs(analytic(line_of_branch(AFTER)))
    return np.where(np.asarray(ranges) <= jump_range, before, after)


def analytic(line, upsample=1):
    """Analytic signal by FFT, optionally interpolated by an integer factor."""
    line = np.asarray(line, dtype=float)
    count = line.size
    spectrum = np.fft.fft(line)
    half = count // 2
    analytic_spectrum = np.zeros(count * upsample, dtype=complex)
    analytic_spectrum[0] = spectrum[0]
    analytic_spectrum[1:half + (count % 2)] = 2 * spectrum[1:half + (count % 2)]
    if count % 2 == 0:
        analytic_spectrum[half] = spectrum[half]
    return np.fft.ifft(analytic_spectrum) * upsample
