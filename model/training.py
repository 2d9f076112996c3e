"""PRBS-7 (x^7 + x^6 + 1) source and checker for lane training, and the
sampling point that training picks from the taps that pass. Lane alignment is
not modelled yet."""

import math
from dataclasses import dataclass
from typing import List, Optional, Sequence

PRBS7_PERIOD = 127
PRBS7_SEED = 0x7F


def prbs7(count: int, seed: int = PRBS7_SEED) -> List[int]:
    """count bits of PRBS-7 from a 7-bit nonzero seed."""
    if not 0 < seed < 1 << 7:
        raise ValueError("PRBS-7 seed is 7 bits and nonzero")
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def prbs7_errors(bits: List[int]) -> int:
    """Bits that break b(n) = b(n-7) xor b(n-6), after the first seven."""
    return sum(1 for n in range(7, len(bits)) if bits[n] != bits[n - 7] ^ bits[n - 6])


TAPS = 128
MIN_EYE = 4
BIT_PS = 5000.0
SLOW_TAP_PS = 27.5
BIT_TAPS_MIN = 181
FAILING_WIDTH_PS = {"lane": 2100.0, "trigger": 2400.0}
EYE_TAPS_MIN = {"lane": 105, "trigger": 94}


@dataclass
class Eye:
    start: int
    end: int
    width: int
    centre: int
    tap: int
    low_margin: int
    high_margin: int
    low_estimated: bool
    high_estimated: bool


def longest_run(failing: Sequence[bool]):
    """(width, start, end) of the longest run of passing taps, the first on a tie."""
    best = (0, 0, 0)
    start = None
    for tap, fails in enumerate(failing):
        if fails:
            start = None
            continue
        if start is None:
            start = tap
        if tap - start + 1 > best[0]:
            best = (tap - start + 1, start, tap)
    return best


def sampling_point(failing: Sequence[bool], stream: str = "lane",
                   bit_taps_min: int = BIT_TAPS_MIN, eye_taps_min: Optional[int] = None) -> Optional[Eye]:
    """Sampling point and margins of one stream, None where the eye fails."""
    if len(failing) != TAPS:
        raise ValueError(f"a delay sweep has {TAPS} taps")
    if eye_taps_min is None:
        eye_taps_min = EYE_TAPS_MIN[stream]
    width, start, end = longest_run(failing)
    if width < MIN_EYE:
        return None
    centre = start + width // 2
    cut_above = end == TAPS - 1 and start > 0
    cut_below = start == 0 and end < TAPS - 1
    if not (cut_above or cut_below):
        return Eye(start, end, width, centre, centre, centre - start, end - centre, False, False)

    # the failing run beside the measured edge, truncated where it reaches the end of the range
    step = -1 if cut_above else 1
    tap = start - 1 if cut_above else end + 1
    seen = 0
    while 0 <= tap < TAPS and failing[tap]:
        seen += 1
        tap += step
    expected = bit_taps_min - seen - 1
    if not 0 <= tap < TAPS:
        expected = min(eye_taps_min, expected)

    if cut_above:
        point = max(centre, min(TAPS - 1, start + (expected - 1) // 2))
        return Eye(start, end, width, centre, point, point - start,
                   max(end, start + expected - 1) - point, False, True)
    point = min(centre, max(0, end - (expected - 1) // 2))
    return Eye(start, end, width, centre, point, point - min(0, end + 1 - expected),
               end - point, True, False)


def failing_taps(skew_ps: float, failing_ps: float, tap_ps: float) -> List[bool]:
    """Taps of a sweep that fall into the failing parts [skew + m bit, skew + m bit + failing)."""
    return [((tap * tap_ps - skew_ps) % BIT_PS) < failing_ps for tap in range(TAPS)]


def distance_ps(skew_ps: float, failing_ps: float, tap_ps: float, tap: int) -> float:
    """Distance of a tap from the nearest failing part, 0 inside one."""
    phase = (tap * tap_ps - skew_ps) % BIT_PS
    if phase < failing_ps:
        return 0.0
    return min(phase - failing_ps, BIT_PS - phase)


def eye_taps_min(failing_ps: float) -> int:
    """Expected eye left by a failing width at the slowest tap."""
    return math.floor((BIT_PS - failing_ps) / SLOW_TAP_PS)
