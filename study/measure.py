"""Lateral profiles, main-lobe bounds and peak sidelobe level."""

from dataclasses import dataclass

import numpy as np

from model import echo
from study.das import UNIT, hann


class ProfileError(ValueError):
    pass


@dataclass
class Sidelobes:
    peak_index: int
    sidelobe_index: int
    psl_db: float


def window_peak(envelope, ranges, centre, half_width):
    """Largest envelope value with range within centre +- half_width, and
    its range."""
    ranges = np.asarray(ranges)
    inside = np.flatnonzero(np.abs(ranges - centre) <= half_width)
    if not inside.size:
        raise ProfileError(f"no sample within {half_width} L of range {centre}")
    peak = inside[np.argmax(envelope[inside])]
    return float(envelope[peak]), float(ranges[peak])


def window_maximum(envelope, ranges, centre, half_width):
    """Largest envelope value with range within centre +- half_width."""
    return window_peak(envelope, ranges, centre, half_width)[0]


def receive_pattern(elements, range_units, target_rad, steer_rad, f_number,
                    frequency=echo.CENTRE_FREQUENCY):
    """Centre-frequency receive response to a point at range_units along
    target_rad, for beams along steer_rad focused at the same range."""
    steer_rad = np.atleast_1d(steer_rad)
    distance = range_units * UNIT
    target = np.hypot(distance * np.sin(target_rad) - elements,
                      distance * np.cos(target_rad))
    focus_x = distance * np.sin(steer_rad)[:, None] - elements[None, :]
    focus = np.hypot(focus_x, distance * np.cos(steer_rad)[:, None])
    weights = hann(2 * f_number * np.abs(elements[None, :] * np.cos(steer_rad)[:, None])
                   / distance)
    wavenumber = 2 * np.pi * frequency / echo.SPEED_OF_SOUND
    phase = wavenumber * (target[None, :] - focus)
    return np.abs(np.sum(weights * np.exp(1j * phase), axis=1))


def target_pattern(elements, range_units, target_rad, line_rad, f_number,
                   frequency=echo.CENTRE_FREQUENCY):
    """Centre-frequency response of one beam along line_rad, focused at
    range_units, to points at the same range along target_rad."""
    target_rad = np.atleast_1d(target_rad)
    distance = range_units * UNIT
    target_x = distance * np.sin(target_rad)[:, None] - elements[None, :]
    target = np.hypot(target_x, distance * np.cos(target_rad)[:, None])
    focus = np.hypot(distance * np.sin(line_rad) - elements, distance * np.cos(line_rad))
    weights = hann(2 * f_number * np.abs(elements * np.cos(line_rad)) / distance)
    wavenumber = 2 * np.pi * frequency / echo.SPEED_OF_SOUND
    phase = wavenumber * (target - focus[None, :])
    return np.abs(np.sum(weights[None, :] * np.exp(1j * phase), axis=1))


def _nulls(pattern, offsets):
    centre = int(np.argmin(np.abs(offsets)))
    while 0 < centre < pattern.size - 1 and pattern[centre - 1] > pattern[centre]:
        centre -= 1
    while 0 < centre < pattern.size - 1 and pattern[centre + 1] > pattern[centre]:
        centre += 1

    left = centre
    while left > 0 and pattern[left - 1] < pattern[left]:
        left -= 1
    right = centre
    while right < pattern.size - 1 and pattern[right + 1] < pattern[right]:
        right += 1
    if left == 0 or right == pattern.size - 1:
        raise ProfileError("no null of the centre-frequency pattern within the span")
    return left, right


def main_lobe(elements, range_units, target_rad, f_number, span_rad=np.radians(20),
              step_rad=np.radians(0.005)):
    """Angles of the first nulls either side of the target.

    The broadband profile with its depth maximum fills the nulls of the beam,
    so the main lobe is bounded by the first minima of the centre-frequency
    pattern of the same aperture, weights and focus instead. Both chains are
    judged against the same bounds.
    """
    offsets = np.arange(-span_rad, span_rad + step_rad / 2, step_rad)
    pattern = receive_pattern(elements, range_units, target_rad,
                              target_rad + offsets, f_number)
    left, right = _nulls(pattern, offsets)
    return target_rad + offsets[left], target_rad + offsets[right]


def target_main_lobe(elements, range_units, line_rad, f_number, span=0.3, step=1e-4):
    """Target angles of the first nulls either side of a fixed beam, for a
    point moved across it at constant range in steps of sin(angle)."""
    offsets = np.arange(-span, span + step / 2, step)
    sines = np.clip(np.sin(line_rad) + offsets, -1.0, 1.0)
    pattern = target_pattern(elements, range_units, np.arcsin(sines), line_rad, f_number)
    left, right = _nulls(pattern, offsets)
    return float(np.arcsin(sines[left])), float(np.arcsin(sines[right]))


def peak_sidelobe(profile, angles, left_null, right_null):
    """PSL in dB of a lateral profile (linear envelope maxima per beam).

    Beams at or beyond a null are sidelobe beams. A profile whose peak lies
    outside the main lobe, or with no sidelobe beam on either side, cannot
    be judged and raises.
    """
    profile = np.asarray(profile, dtype=float)
    angles = np.asarray(angles, dtype=float)
    if profile.shape != angles.shape or profile.size < 3:
        raise ProfileError("profile and angles differ in size or are too short")
    if not np.all(np.isfinite(profile)) or profile.max() <= 0:
        raise ProfileError("profile is not finite or all zero")

    tolerance = 1e-9
    left_side = angles <= left_null + tolerance
    right_side = angles >= right_null - tolerance
    if not np.any(left_side) or not np.any(right_side):
        raise ProfileError("sector does not reach beyond both nulls")

    peak = int(np.argmax(profile))
    if left_side[peak] or right_side[peak]:
        raise ProfileError(f"profile peak at {np.degrees(angles[peak]):.2f} deg "
                           "is outside the main lobe")
    outside = np.flatnonzero(left_side | right_side)
    sidelobe = int(outside[np.argmax(profile[outside])])
    psl = 20 * np.log10(profile[sidelobe] / profile[peak])
    return Sidelobes(peak, sidelobe, float(psl))


def sidelobe_excess(profile_ideal, profile_exact, angles, left_null, right_null):
    """Largest and RMS excess in dB of the bit-exact profile over the ideal
    one on the sidelobe beams, each profile taken relative to its own peak.
    Beams where either profile has no response are left out."""
    angles = np.asarray(angles, dtype=float)
    profile_ideal = np.asarray(profile_ideal, dtype=float)
    profile_exact = np.asarray(profile_exact, dtype=float)
    tolerance = 1e-9
    side = (angles <= left_null + tolerance) | (angles >= right_null - tolerance)
    side &= (profile_ideal > 0) & (profile_exact > 0)
    if not np.any(side):
        raise ProfileError("sector does not reach beyond the nulls")
    ideal = 20 * np.log10(profile_ideal[side] / np.max(profile_ideal))
    exact = 20 * np.log10(profile_exact[side] / np.max(profile_exact))
    difference = exact - ideal
    return float(difference.max()), float(np.sqrt(np.mean(difference ** 2)))
