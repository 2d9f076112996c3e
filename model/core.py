"""Bit-exact model of bf_core: trackers, decimators, apodization, beam sums,
compensation filter and output format, for one emission at a time.

Emissions do not interact in the core, because every per-emission state
restarts at the marker and the delay-line tag hides the bits of other
emissions, so an emission is modelled alone from its own bits and set.
"""

import numpy as np

from . import tables
from .geometry import BEAMS, CHANNELS, IMAGE_LAG, MIN_WINDOW, TX_FRONT, ParameterSet

HELD_ZERO = "zero"
HELD_REPEAT = "repeat"
HELD_RULE = HELD_ZERO
CIC_ORDER = 3

TRACKERS = BEAMS * CHANNELS
DECIMATION = 8
CORE_LATENCY = 1600
STAGE_TAIL = 16
SAMPLE_LIMIT = 32767
WINDOW_UNIT = 16
WINDOW_MIN = MIN_WINDOW
WINDOW_MAX = 1664
GAIN_ONE = 1 << 14
GAIN_SPAN = 24
SCALED_LIMIT = 1 << 17

_HANN = np.array(tables.HANN + (0,), dtype=np.int64)


def _start_arrays(pset):
    """Per-tracker start values, tracker index b * 32 + c."""
    start = np.zeros(TRACKERS, dtype=np.int64)
    sum0 = np.zeros(TRACKERS, dtype=np.int64)
    g0 = np.zeros(TRACKERS, dtype=np.int64)
    d0 = np.zeros(TRACKERS, dtype=np.int64)
    k0 = np.zeros(TRACKERS, dtype=np.int64)
    for b, settings in enumerate(pset.beams):
        for entry in settings.entries:
            t = b * CHANNELS + entry.channel
            start[t], sum0[t] = entry.start_step, entry.sum0
            g0[t], d0[t], k0[t] = entry.g0, entry.d0, entry.k0
    return start, sum0, g0, d0, k0


def run_trackers(bits, pset, window_bits, held_rule=HELD_RULE):
    """Tracker outputs x (steps A + window bits + 16, 128) as -1, 0 or +1,
    and the pointer p of every step (-1 while a tracker is not running)."""
    if held_rule not in (HELD_ZERO, HELD_REPEAT):
        raise ValueError("held_rule is 'zero' or 'repeat'")
    steps = IMAGE_LAG + window_bits + STAGE_TAIL
    x = np.zeros((steps, TRACKERS), dtype=np.int8)
    pointer = np.full((steps, TRACKERS), -1, dtype=np.int64)

    start, sum0, g0, d0, k0 = _start_arrays(pset)
    channel = np.tile(np.arange(CHANNELS, dtype=np.int64), BEAMS)
    flat = np.concatenate([bits.reshape(-1).astype(np.int8), np.zeros(1, dtype=np.int8)])
    outside = flat.size - 1
    increments = [s.transmit_increments(window_bits) for s in pset.beams]
    du = np.repeat(np.stack([step for step, _, _ in increments]), CHANNELS, axis=0)
    jump_step = np.repeat([-1 if n_j is None else n_j for _, n_j, _ in increments], CHANNELS)
    jump_w = np.repeat([w_j for _, _, w_j in increments], CHANNELS).astype(np.int64)

    g = np.zeros(TRACKERS, dtype=np.int64)
    d = np.zeros(TRACKERS, dtype=np.int64)
    k = np.zeros(TRACKERS, dtype=np.int64)
    p = np.zeros(TRACKERS, dtype=np.int64)
    q = np.zeros(TRACKERS, dtype=np.int64)
    running = np.zeros(TRACKERS, dtype=bool)
    moved = np.zeros(TRACKERS, dtype=bool)

    for n in range(IMAGE_LAG, IMAGE_LAG + window_bits):
        # start values enter through the adders' operands
        starting = start == n
        if starting.any():
            g = np.where(starting, g0, g)
            d = np.where(starting, d0, d)
            k = np.where(starting, k0, k)
            p = np.where(starting, (sum0 + 1) >> 1, p)
            q = np.where(starting, sum0 & 1, q)
            running |= starting

        # output of this step
        in_window = running & (p < window_bits)
        address = np.where(in_window, channel * window_bits + p, outside)
        value = 2 * flat[address] - 1
        show = in_window
        if held_rule == HELD_ZERO:
            show = show & (moved | starting)
        x[n] = np.where(show, value, 0)
        pointer[n] = np.where(running, p, -1)

        # recurrence
        s1 = g + d
        dv = s1 >= 0
        g = np.where(running, np.where(dv, g + k, s1), g)
        k = np.where(running & ~dv, k + 8, k)
        d = np.where(running, d + 8, d)
        delta = du[:, n - IMAGE_LAG] + dv
        advance = running & ((delta == 2) | ((delta == 1) & (q == 0)))
        q = np.where(running & (delta == 1), 1 - q, q)

        # the jump of 2 w_j in u moves p by w_j and keeps Q, and is no advance for the held bit
        p = p + advance + np.where(running & (jump_step == n), jump_w, 0)
        moved = advance
    return x, pointer


def decimate(x, window_bits, cic_order=CIC_ORDER):
    """sinc^N decimation by eight of the x of steps A and later, from a
    cleared state. Returns (samples, 128) int64.

    Order 3 gives [-512, 512], which the RTL's 11-bit wrapping registers
    hold exactly. Other orders exist for the focusing study only and are
    scaled by 8^(3 - N) with rounding to keep the same range.
    """
    data = x[IMAGE_LAG:IMAGE_LAG + window_bits].astype(np.int64)
    for _ in range(cic_order):
        data = np.cumsum(data, axis=0)
    data = data[DECIMATION - 1::DECIMATION]
    for _ in range(cic_order):
        data = np.diff(data, axis=0, prepend=np.zeros((1, data.shape[1]), dtype=np.int64))
    if cic_order > 3:
        shift = 3 * (cic_order - 3)
        data = (data + (1 << (shift - 1))) >> shift
    elif cic_order < 3:
        data = data << (3 * (3 - cic_order))
    return data


def apodization_weights(pset, samples):
    """w (samples, 128) from the apodization entries."""
    j = np.arange(samples, dtype=np.int64)
    inverse = np.minimum(tables.INV_MAX, tables.INV_NUMERATOR // (8 * j + 4))
    entry_range = np.array([r for s in pset.beams for r in s.entry_range], dtype=np.int64)
    disabled = np.array([f for s in pset.beams for f in s.disabled], dtype=bool)
    index = (entry_range[None, :] * inverse[:, None]) >> 16
    index = np.minimum(index, tables.HANN_SIZE)
    weight = _HANN[index]
    weight[:, disabled] = 0
    return weight


def advance_gain(pset, samples, span=GAIN_SPAN):
    """Q14 factor (4, samples) of every beam with a source in front, and the
    beams that take it.

    With the held rule ZERO the chain's gain is the fraction of steps whose
    pointer advances, about (1 + mean du) / 2 when v grows on nearly every
    step. The factor is its inverse from the count of du = 1 over the span
    of steps that ends with the block of each sample. Steps before A count
    as du = 1.
    """
    gain = np.full((BEAMS, samples), GAIN_ONE, dtype=np.int64)
    corrected = np.zeros(BEAMS, dtype=bool)
    for b, settings in enumerate(pset.beams):
        if settings.tx_model != TX_FRONT:
            continue
        du, _, _ = settings.transmit_increments(samples * DECIMATION)
        padded = np.concatenate([np.ones(span - DECIMATION, dtype=np.int64),
                                 du.astype(np.int64)])
        total = np.concatenate([[0], np.cumsum(padded)])
        first = DECIMATION * np.arange(samples)
        count = total[first + span] - total[first]
        gain[b] = (4 * span * GAIN_ONE + span + count) // (2 * (span + count))
        corrected[b] = True
    return gain, corrected


def beam_output(s, weight, fir=tables.FIR, gain=None, gained=None):
    """Y, y, z and out of the four beams, each (4, samples). gain is None or
    the pair that advance_gain returns, applied to y ahead of the filter, and
    y after it is stored in the array gained where one is given."""
    samples = s.shape[0]
    product = (weight * s).reshape(samples, BEAMS, CHANNELS)
    big_y = product.sum(axis=2).T
    small_y = (big_y + 2048) >> 12
    filter_in = small_y
    if gain is not None:
        factor, corrected = gain
        scaled = np.clip((small_y * factor + (GAIN_ONE >> 1)) >> 14,
                         -SCALED_LIMIT, SCALED_LIMIT - 1)
        filter_in = np.where(corrected[:, None], scaled, small_y)
    if gained is not None:
        gained[...] = filter_in
    z = np.zeros_like(small_y)
    for i, h in enumerate(fir):
        z[:, i:] += h * filter_in[:, :samples - i]
    out = np.clip((z + (1 << 15)) >> 16, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    return big_y, small_y, z, out


def run_emission(bits, pset, window, held_rule=HELD_RULE, cic_order=CIC_ORDER,
                 emission_parity=0, stages=False, advance_gain_span=GAIN_SPAN):
    """Output samples of one emission.

    bits is a (32, window * 16) array of 0/1, bit 0 being the trigger bit.
    pset is a ParameterSet. window is in units of 16 bits. Returns out as
    (4, window * 2) int16, and with stages=True also a dict of the internal
    values (p, x per step; s, w per sample and tracker; Y, y, z per beam).
    advance_gain_span (steps, a multiple of 8) scales y of every beam with a
    source in front by the inverse of its estimated advance fraction. The RTL's
    span is GAIN_SPAN, and None leaves y unscaled for the focusing study.
    """
    if not WINDOW_MIN <= window <= WINDOW_MAX:
        raise ValueError("window must be %d to %d" % (WINDOW_MIN, WINDOW_MAX))
    window_bits = window * WINDOW_UNIT
    bits = np.asarray(bits)
    if bits.shape != (CHANNELS, window_bits):
        raise ValueError("bits must have shape (32, %d)" % window_bits)
    if np.any((bits != 0) & (bits != 1)):
        raise ValueError("bits must be 0 or 1")
    if not isinstance(pset, ParameterSet):
        raise TypeError("pset must be a ParameterSet")
    for settings in pset.beams:
        settings.validate()

    x, pointer = run_trackers(bits, pset, window_bits, held_rule)
    s = decimate(x, window_bits, cic_order)
    fir = tables.FIR if cic_order == 3 else tables.design_fir(cic_order)
    weight = apodization_weights(pset, s.shape[0])
    gain = None
    if advance_gain_span is not None:
        if advance_gain_span < DECIMATION or advance_gain_span % DECIMATION:
            raise ValueError("advance_gain_span must be a positive multiple of 8")
        gain = advance_gain(pset, s.shape[0], advance_gain_span)
    gained = np.zeros((BEAMS, s.shape[0]), dtype=np.int64)
    big_y, small_y, z, out = beam_output(s, weight, fir, gain, gained)
    out = out.astype(np.int16)
    if not stages:
        return out
    result = {"p": pointer, "x": x, "s": s, "w": weight, "Y": big_y, "y": small_y,
              "y_gained": gained, "z": z, "out": out, "parity": emission_parity, "held_rule": held_rule,
              "cic_order": cic_order}
    du = np.zeros((x.shape[0], BEAMS), dtype=np.int8)
    for b, settings in enumerate(pset.beams):
        du[IMAGE_LAG:IMAGE_LAG + window_bits, b] = settings.transmit_increments(window_bits)[0]
    result["du"] = du
    if gain is not None:
        result["gain"] = gain[0]
    return out, result
