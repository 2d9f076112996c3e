"""Host-side parameter compiler: probe and beam geometry to tracker start
entries, apodization entries and the 1,024-word parameter set.

Distances are in the unit L (half a modulator bit of round trip, 3.85 um).
Element offsets are quantized to 1/8 L and carried as integers in eighths
(``a8``, ``h8``), so every start value is computed exactly in integers.

Typical use::

    probe = Probe()
    beams = [compile_beam(probe, Beam(math.radians(angle), 1.5, source_m=(0.0, 0.04)))
             for angle in (-1.5, -0.5, 0.5, 1.5)]
    words = ParameterSet(3, beams).to_words()
"""

import math
from dataclasses import dataclass, field
from typing import List, Optional, Sequence, Tuple

import numpy as np

SPEED_OF_SOUND = 1540.0
BIT_PERIOD = 5e-9
UNIT_L = SPEED_OF_SOUND * BIT_PERIOD / 2.0

CHANNELS = 32
BEAMS = 4
IMAGE_LAG = 1536
PRELOAD_LEAD = 12
MIN_READ_LAG = 48
RING_BITS = 16384
MAX_READ_BEHIND = 16320
WINDOW_MAX_BITS = 26624
MIN_WINDOW = 92
MAX_STEER_RAD = math.pi / 4

TX_ONE = 65536
STEP_BITS = 15
CHANNEL_BITS = 5
S0_BITS = 16
G_BITS = 20
D_BITS = 18
K_BITS = 14
EC_BITS = 13
SET_INDEX_BITS = 10

SET_WORDS = 1024
BEAM_BLOCK_WORDS = 256
ENTRY_WORDS = 6
ENTRY_OFFSET = 4
APOD_OFFSET = 196
APOD_DISABLE = 1 << 15
GENERATOR_OFFSET = 228
GENERATOR_WORDS = 11
LAG_WORD = 239

TX_PLANE = 0
TX_BEHIND = 1
TX_FRONT = 2
W0_BITS = 16
GENERATOR_BITS = 20
JUMP_W_BITS = 12
JUMP_LEAD = 16
CLEAR_BEFORE_JUMP = 15
CLEAR_AFTER_JUMP = 12


class GeometryError(ValueError):
    """A beam or parameter set breaks a host rule or a field width."""


def _check_unsigned(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise GeometryError("%s = %d does not fit %d unsigned bits" % (name, value, bits))


def _check_signed(name, value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise GeometryError("%s = %d does not fit %d signed bits" % (name, value, bits))


def transmit_distance(rate, phase, rho):
    """u(rho) = floor((phase + rate rho) / 65,536), in L."""
    return (phase + rate * rho) >> 16


def rounded_distance(square):
    """floor(sqrt(square) / 8 + 1/2) for a square in 1/64 L^2, exactly."""
    square = max(square, 0)
    v = (math.isqrt(square) + 4) // 8
    while 16 * (2 * v + 1) ** 2 <= square:
        v += 1
    while v > 0 and 16 * (2 * v - 1) ** 2 > square:
        v -= 1
    return v


def receive_distance(rho, a8, h8):
    """v = floor(dist + 1/2) in L for dist^2 = (rho - a)^2 + h^2, exactly."""
    return rounded_distance((8 * rho - a8) ** 2 + h8 ** 2)


def receive_state(rho, a8, h8):
    """(v, G0, D0, K0) of a tracker whose image point is at range rho."""
    v = receive_distance(rho, a8, h8)
    square = (8 * rho - a8) ** 2 + h8 ** 2
    g0 = (square - 16 * (2 * v + 1) ** 2) // 16
    d0 = 8 * rho - a8 + 4
    return v, g0, d0, d0 - 8 * v - 8


def start_state(rho, a8, h8, rate, phase):
    """(S0, G0, D0, K0) of a plane-wave tracker whose image point is at range rho."""
    v, g0, d0, k0 = receive_state(rho, a8, h8)
    return transmit_distance(rate, phase, rho) + v, g0, d0, k0


def generator_start(a8s, h8s):
    """(w0, E0, D0) of the source-distance generator at rho = 0."""
    w0 = receive_distance(0, a8s, h8s)
    return w0, (a8s ** 2 + h8s ** 2 - 16 * (2 * w0 + 1) ** 2) // 16, 4 - a8s


def generator_words(settings):
    """(model, E0, D0, K0, K_j, n_j, w_j) as the generator loads them: the state
    of rho = 0 in its starting form, and K in the growing form at rho_j."""
    if settings.tx_model == TX_PLANE:
        return (TX_PLANE, settings.tx_phase - TX_ONE, settings.tx_rate, settings.tx_rate - TX_ONE,
                0, 0, 0)
    d0 = settings.source_d0
    if settings.tx_model == TX_BEHIND:
        return TX_BEHIND, settings.source_e0, d0, d0 - 8 * settings.source_w0 - 8, 0, 0, 0
    rho_j = settings.jump_step - IMAGE_LAG
    return (TX_FRONT, settings.source_e0, d0, d0 + 8 * settings.source_w0,
            d0 + 8 * rho_j - 8 * settings.jump_w - 8, settings.jump_step, settings.jump_w)


def generator_steps(w0, e0, d0, count):
    """Source distance w at rho = 0 to count - 1 from the generator's start
    state, by the midpoint recurrence of the transmit-term generator."""
    w, e, d = int(w0), int(e0), int(d0)
    distances = []
    for _ in range(count):
        distances.append(w)
        t = e + d
        d += 8
        if t >= 0:
            e = t - 8 * w - 8
            w += 1
        elif t < -8 * w:
            e = t + 8 * w
            w -= 1
        else:
            e = t
    return np.array(distances, dtype=np.int64)


def tracker_distance(entry, v0, rho):
    """v of a running tracker at range rho from its start entry and v0. The
    entry fixes the square of the distance up to its value modulo 16, which
    no threshold of the recurrence can see."""
    rho0 = entry.start_step - IMAGE_LAG
    a8 = 8 * rho0 + 4 - entry.d0
    square = 16 * entry.g0 + 16 * (2 * v0 + 1) ** 2 + (8 * rho - a8) ** 2 - (8 * rho0 - a8) ** 2
    return max(v0, rounded_distance(square))


def source_transmit(model, rho, w, c, jump_rho):
    """u of a source beam from the source distance w at range rho."""
    if model == TX_BEHIND:
        return w - c
    return np.where(rho <= jump_rho, c - w, c + w)


@dataclass
class Probe:
    """A linear array with element x positions symmetric about its centre."""

    elements: int = CHANNELS
    pitch_m: float = 154e-6

    def positions_m(self) -> List[float]:
        centre = (self.elements - 1) / 2.0
        return [(c - centre) * self.pitch_m for c in range(self.elements)]


@dataclass
class Beam:
    """One receive beam.

    steer_rad is the angle from the array normal, positive toward +x.
    tx_rate (17 bits, 65,536 = 1.0) and tx_phase (16 bits) set the plane-wave
    transmit term u(rho) = floor((tx_phase + tx_rate rho) / 65,536).
    source_m = (xs, zs) selects a virtual transmit source instead, in the
    transmit frame (origin at the array centre, z the depth), in front of
    the aperture for zs > 0 and behind it for zs < 0. lateral_offset_m moves
    the beam origin along the array, for parallel beams. Channels in
    disabled get the apodization disable bit.
    """

    steer_rad: float
    f_number: float
    tx_rate: int = TX_ONE
    tx_phase: int = 0
    lateral_offset_m: float = 0.0
    disabled: Tuple[int, ...] = ()
    source_m: Optional[Tuple[float, float]] = None


@dataclass
class StartEntry:
    start_step: int
    channel: int
    sum0: int
    g0: int
    d0: int
    k0: int

    def to_int(self) -> int:
        return (self.start_step
                | self.channel << 15
                | self.sum0 << 20
                | (self.g0 & ((1 << G_BITS) - 1)) << 36
                | self.d0 << 56
                | (self.k0 & ((1 << K_BITS) - 1)) << 74)

    @classmethod
    def from_int(cls, value: int) -> "StartEntry":
        if value >> 88:
            raise GeometryError("start entry bits 95:88 must be 0")

        def signed(field_value, bits):
            return field_value - (1 << bits) if field_value >> (bits - 1) else field_value

        return cls(start_step=value & 0x7FFF,
                   channel=(value >> 15) & 0x1F,
                   sum0=(value >> 20) & 0xFFFF,
                   g0=signed((value >> 36) & 0xFFFFF, G_BITS),
                   d0=(value >> 56) & 0x3FFFF,
                   k0=signed((value >> 74) & 0x3FFF, K_BITS))


@dataclass
class BeamSettings:
    """Compiled settings of one beam, as held in its block of a set.

    entries are the 32 start entries in start order. entry_range[c] and
    disabled[c] are the apodization fields of channel c. tx_model selects
    the transmit term. A source beam holds the generator's start state
    (source_w0, source_e0, source_d0) and, for a source in front, the jump
    step n_j and width w_j. a8 and h8 are the element offsets along and
    across the beam in eighths of L, and a8s, h8s and c the source's offsets
    and its rounded distance from the array centre, all kept from the
    compiler for reference (None when read back from words).
    """

    tx_rate: int
    tx_phase: int
    entries: List[StartEntry]
    entry_range: List[int]
    disabled: List[bool]
    a8: Optional[List[int]] = None
    h8: Optional[List[int]] = None
    tx_model: int = TX_PLANE
    source_w0: int = 0
    source_e0: int = 0
    source_d0: int = 0
    jump_step: int = 0
    jump_w: int = 0
    a8s: Optional[int] = None
    h8s: Optional[int] = None
    c: Optional[int] = None

    def entry_of_channel(self, channel: int) -> StartEntry:
        for entry in self.entries:
            if entry.channel == channel:
                return entry
        raise KeyError(channel)

    @property
    def jump_rho(self) -> Optional[int]:
        return self.jump_step - IMAGE_LAG if self.tx_model == TX_FRONT else None

    def source_distances(self, count: int) -> np.ndarray:
        """Source distance w at rho = 0 to count - 1, from the generator."""
        return generator_steps(self.source_w0, self.source_e0, self.source_d0, count)

    def transmit_constant(self, distances: Optional[np.ndarray] = None) -> int:
        """c of a source beam. Settings read back from words do not hold it,
        so it is taken from the first start entry, whose S0 = u0 + v0 and
        K0 = D0 - 8 v0 - 8 give u0."""
        if self.c is not None:
            return self.c
        entry = self.entries[0]
        rho = entry.start_step - IMAGE_LAG
        if rho < 0:
            raise GeometryError("channel %d starts at step %d, before step %d"
                                % (entry.channel, entry.start_step, IMAGE_LAG))
        v0, remainder = divmod(entry.d0 - entry.k0 - 8, 8)
        if remainder:
            raise GeometryError("channel %d has D0 - K0 - 8 = %d, not a multiple of 8"
                                % (entry.channel, entry.d0 - entry.k0 - 8))
        if distances is None or rho >= len(distances):
            distances = self.source_distances(rho + 1)
        w = int(distances[rho])
        u0 = entry.sum0 - v0
        if self.tx_model == TX_BEHIND:
            c = w - u0
        elif rho <= self.jump_rho:
            c = u0 + w
        else:
            c = u0 - w
        if c < 0:
            raise GeometryError("the start entries give the source a distance of %d" % c)
        return c

    def transmit(self, rho) -> np.ndarray:
        """u at every range in rho, exactly, in L."""
        rho = np.asarray(rho, dtype=np.int64)
        if self.tx_model == TX_PLANE:
            return (self.tx_phase + self.tx_rate * rho) >> 16
        distances = self.source_distances(int(rho.max(initial=0)) + 1)
        return source_transmit(self.tx_model, rho, distances[rho],
                               self.transmit_constant(distances), self.jump_rho)

    def transmit_increments(self, window_bits: int):
        """(du, n_j, w_j) of steps A to A + window bits - 1. du of step n_j is
        taken on the branch after the jump, and the jump adds w_j to every
        running pointer in that step. n_j is None for a beam without a jump."""
        rho = np.arange(window_bits + 1, dtype=np.int64)
        if self.tx_model == TX_PLANE:
            return np.diff(self.transmit(rho)), None, 0
        steps = np.diff(self.source_distances(window_bits + 1))
        if self.tx_model == TX_BEHIND:
            return steps, None, 0
        return np.where(rho[:-1] < self.jump_rho, -steps, steps), self.jump_step, self.jump_w

    def _validate_source(self) -> None:
        if self.tx_rate or self.tx_phase:
            raise GeometryError("a source beam must have transmit rate and phase 0")
        _check_unsigned("w0", self.source_w0, W0_BITS)
        _check_signed("E0", self.source_e0, GENERATOR_BITS)
        _check_signed("D0", self.source_d0, GENERATOR_BITS)
        if not -max(8 * self.source_w0, 1) <= self.source_e0 < 0:
            raise GeometryError("E0 = %d outside [-8 w0, 0) for w0 = %d"
                                % (self.source_e0, self.source_w0))
        # E0 floors ((a8s^2 + h8s^2) / 16), so h8s^2 lies in 16 below a known bound
        a8s = 4 - self.source_d0
        lowest = 16 * (self.source_e0 + (2 * self.source_w0 + 1) ** 2) - a8s ** 2
        root = math.isqrt(max(lowest + 15, 0))
        if lowest + 15 < 0 or root * root < lowest:
            raise GeometryError("E0 = %d with w0 = %d and D0 = %d gives no source offset across the beam"
                                % (self.source_e0, self.source_w0, self.source_d0))
        d_end = self.source_d0 + 8 * (WINDOW_MAX_BITS - 1)
        if not -(1 << (GENERATOR_BITS - 1)) <= self.source_d0 or d_end >> (GENERATOR_BITS - 1):
            raise GeometryError("generator D = %d to %d over the longest window does not fit %d "
                                "signed bits" % (self.source_d0, d_end, GENERATOR_BITS))
        rho = np.arange(WINDOW_MAX_BITS, dtype=np.int64)
        distances = self.source_distances(WINDOW_MAX_BITS)
        difference = self.source_d0 + 8 * rho
        growing = difference - 8 * distances - 8
        shrinking = difference + 8 * distances
        if self.tx_model == TX_FRONT:
            correction = np.where(rho < max(self.jump_step - IMAGE_LAG, 0), shrinking, growing)
        else:
            correction = growing
        limit = 1 << (GENERATOR_BITS - 1)
        if correction.min() < -limit or correction.max() >= limit:
            raise GeometryError("generator K = %d to %d over the longest window does not fit %d "
                                "signed bits" % (correction.min(), correction.max(), GENERATOR_BITS))

        if self.tx_model == TX_BEHIND:
            if self.jump_step or self.jump_w:
                raise GeometryError("a source behind the aperture must have n_j and w_j 0")
            if self.source_d0 < 0:
                raise GeometryError("source behind the aperture lies %d/8 L along the beam, "
                                    "beyond 4/8 L, so u would fall along the beam"
                                    % (4 - self.source_d0))
            return

        _check_unsigned("n_j", self.jump_step, STEP_BITS)
        _check_unsigned("w_j", self.jump_w, JUMP_W_BITS)
        closest = (8 - self.source_d0) // 8
        if self.jump_step != IMAGE_LAG + closest:
            raise GeometryError("n_j = %d is not the step %d of the point closest to the source"
                                % (self.jump_step, IMAGE_LAG + closest))
        if closest < JUMP_LEAD:
            raise GeometryError("the jump at rho_j = %d comes less than 16 steps after step %d"
                                % (closest, IMAGE_LAG))

    def validate(self) -> None:
        """Raise GeometryError on any host rule or width that is broken."""
        if self.tx_model == TX_PLANE:
            _check_unsigned("transmit rate", self.tx_rate, 17)
            if self.tx_rate > TX_ONE:
                raise GeometryError("transmit rate %d above 65,536" % self.tx_rate)
            _check_unsigned("transmit phase", self.tx_phase, 16)
            if any((self.source_w0, self.source_e0, self.source_d0, self.jump_step, self.jump_w)):
                raise GeometryError("a plane-wave beam must have its source fields 0")
        elif self.tx_model in (TX_BEHIND, TX_FRONT):
            self._validate_source()
        else:
            raise GeometryError("transmit model %d is refused" % self.tx_model)
        if len(self.entries) != CHANNELS or len(self.entry_range) != CHANNELS:
            raise GeometryError("a beam needs 32 start entries and 32 apodization entries")
        if sorted(e.channel for e in self.entries) != list(range(CHANNELS)):
            raise GeometryError("every channel must appear once in the start entries")

        # transmit term of the longest window
        last_rho = WINDOW_MAX_BITS - 1
        jump_rho = self.jump_rho
        jump_inside = jump_rho is not None and jump_rho < last_rho
        if self.tx_model == TX_PLANE:
            def transmit(rho):
                return transmit_distance(self.tx_rate, self.tx_phase, rho)
        else:
            count = max([WINDOW_MAX_BITS, (jump_rho or 0) + 2]
                        + [e.start_step - IMAGE_LAG + 1 for e in self.entries])
            distances = self.source_distances(count)
            if jump_rho is not None and distances[jump_rho] != self.jump_w:
                raise GeometryError("w_j = %d differs from the generator's w = %d at step n_j"
                                    % (self.jump_w, distances[jump_rho]))
            if distances[last_rho] >> W0_BITS:
                raise GeometryError("source distance %d at the end of the longest window does "
                                    "not fit 16 bits" % distances[last_rho])
            constant = self.transmit_constant(distances)

            def transmit(rho):
                return int(source_transmit(self.tx_model, rho, int(distances[rho]), constant, jump_rho))

        previous = None
        for entry in self.entries:
            name = "channel %d" % entry.channel
            _check_unsigned(name + " start step", entry.start_step, STEP_BITS)
            _check_unsigned(name + " S0", entry.sum0, S0_BITS)
            _check_signed(name + " G0", entry.g0, G_BITS)
            _check_unsigned(name + " D0", entry.d0, D_BITS)
            _check_signed(name + " K0", entry.k0, K_BITS)
            if entry.start_step < IMAGE_LAG:
                raise GeometryError("%s starts at step %d, before step %d"
                                    % (name, entry.start_step, IMAGE_LAG))
            if previous is not None and entry.start_step <= previous:
                raise GeometryError("%s start step %d is not after %d"
                                    % (name, entry.start_step, previous))
            previous = entry.start_step
            if (jump_rho is not None
                    and -CLEAR_BEFORE_JUMP <= entry.start_step - self.jump_step <= CLEAR_AFTER_JUMP):
                raise GeometryError("%s starts at step %d, inside steps n_j - 15 to n_j + 12 "
                                    "of the jump at %d" % (name, entry.start_step, self.jump_step))

            # lag rule at the preload step
            preload = entry.start_step - PRELOAD_LEAD
            pointer = (entry.sum0 + 1) // 2
            if pointer > preload - MIN_READ_LAG:
                raise GeometryError("%s breaks the lag rule: p = %d > n - 48 = %d at preload"
                                    % (name, pointer, preload - MIN_READ_LAG))

            # start state consistent with the recurrence
            rho = entry.start_step - IMAGE_LAG
            u0 = transmit(rho)
            v0 = entry.sum0 - u0
            if v0 < 0:
                raise GeometryError("%s has S0 below u0" % name)
            if entry.d0 - 8 * v0 - 8 != entry.k0:
                raise GeometryError("%s has K0 != D0 - 8 v0 - 8" % name)
            if not -(8 * v0 + 8) <= entry.g0 < 0:
                raise GeometryError("%s has G0 = %d outside [-8 v0 - 8, 0)" % (name, entry.g0))
            if entry.k0 > 0:
                raise GeometryError("%s has K0 = %d above 0" % (name, entry.k0))

            # D never wraps over the longest window
            if entry.d0 + 8 * (last_rho - rho) >= 1 << D_BITS:
                raise GeometryError("%s D overflows within the window" % name)

            # lag rule right after the jump
            running_at_jump = jump_inside and rho <= jump_rho
            if running_at_jump:
                after = jump_rho + 1
                pointer = (transmit(after) + tracker_distance(entry, v0, after) + 1) // 2
                if pointer > self.jump_step + 1 - MIN_READ_LAG:
                    raise GeometryError("%s breaks the lag rule after the jump: p = %d > n - 48 = %d"
                                        % (name, pointer, self.jump_step + 1 - MIN_READ_LAG))

            # far side of the ring, with v bounded below by rho - a - 1/2
            offset8 = 8 * rho + 4 - entry.d0
            deepest = [last_rho] + ([jump_rho] if running_at_jump else [])
            for end in deepest:
                v_low = max(v0, -(-(8 * end - offset8 - 4) // 8))
                behind = IMAGE_LAG + end - (transmit(end) + v_low + 1) // 2
                if behind > MAX_READ_BEHIND:
                    raise GeometryError("%s reads %d bits behind in step %d"
                                        % (name, behind, IMAGE_LAG + end))

        for channel, (entry_range, disabled) in enumerate(zip(self.entry_range, self.disabled)):
            _check_unsigned("channel %d Ec" % channel, entry_range, EC_BITS)

    def block_words(self, set_index: int) -> List[int]:
        words = [0] * BEAM_BLOCK_WORDS
        words[0] = self.tx_rate & 0xFFFF
        words[1] = self.tx_rate >> 16
        words[2] = self.tx_phase
        words[3] = set_index
        for i, entry in enumerate(self.entries):
            value = entry.to_int()
            for w in range(ENTRY_WORDS):
                words[ENTRY_OFFSET + ENTRY_WORDS * i + w] = (value >> (16 * w)) & 0xFFFF
        for channel in range(CHANNELS):
            words[APOD_OFFSET + channel] = (self.entry_range[channel]
                                            | (APOD_DISABLE if self.disabled[channel] else 0))

        model, e0, d0, k0, k_jump, jump_step, jump_w = generator_words(self)
        words[GENERATOR_OFFSET] = model
        for i, value in enumerate((e0, d0, k0, k_jump)):
            _check_signed(("E0", "D0", "K0", "K_j")[i], value, GENERATOR_BITS)
            value &= (1 << GENERATOR_BITS) - 1
            words[GENERATOR_OFFSET + 1 + 2 * i] = value & 0xFFFF
            words[GENERATOR_OFFSET + 2 + 2 * i] = value >> 16
        words[GENERATOR_OFFSET + 9] = jump_step
        words[GENERATOR_OFFSET + 10] = jump_w
        words[LAG_WORD] = IMAGE_LAG
        return words

    @classmethod
    def from_block_words(cls, words: Sequence[int]) -> Tuple["BeamSettings", int]:
        if len(words) != BEAM_BLOCK_WORDS:
            raise GeometryError("a beam block has 256 words")
        if words[1] >> 1 or words[3] >> SET_INDEX_BITS:
            raise GeometryError("reserved bits set in the beam header")
        generator = words[GENERATOR_OFFSET:GENERATOR_OFFSET + GENERATOR_WORDS]
        high = GENERATOR_BITS - 16
        field_bits = (2, 16, high, 16, high, 16, high, 16, high, STEP_BITS, JUMP_W_BITS)
        for i, (word, bits) in enumerate(zip(generator, field_bits)):
            if word >> bits:
                raise GeometryError("reserved bits set in word %d of a beam block"
                                    % (GENERATOR_OFFSET + i))
        if words[LAG_WORD] != IMAGE_LAG:
            raise GeometryError("the set was compiled for an image-point lag of %d, the core's is %d"
                                % (words[LAG_WORD], IMAGE_LAG))
        if any(words[LAG_WORD + 1:]):
            raise GeometryError("words 240 to 255 of a beam block must be 0")
        entries = []
        for i in range(CHANNELS):
            base = ENTRY_OFFSET + ENTRY_WORDS * i
            value = sum(words[base + w] << (16 * w) for w in range(ENTRY_WORDS))
            entries.append(StartEntry.from_int(value))
        apod = words[APOD_OFFSET:APOD_OFFSET + CHANNELS]
        if any(word & 0x6000 for word in apod):
            raise GeometryError("apodization entry bits 14:13 must be 0")

        def signed(value, bits):
            return value - (1 << bits) if value >> (bits - 1) else value

        model = generator[0]
        e0, d0, k0, k_jump = (signed(generator[1 + 2 * i] | generator[2 + 2 * i] << 16, GENERATOR_BITS)
                              for i in range(4))
        jump_step, jump_w = generator[9], generator[10]
        settings = cls(tx_rate=words[0] | (words[1] << 16), tx_phase=words[2], entries=entries,
                       entry_range=[word & 0x1FFF for word in apod],
                       disabled=[bool(word & APOD_DISABLE) for word in apod], tx_model=model)
        if model in (TX_BEHIND, TX_FRONT):
            w0, remainder = divmod(k0 - d0 if model == TX_FRONT else d0 - k0 - 8, 8)
            if remainder or w0 < 0:
                raise GeometryError("K0 = %d and D0 = %d give no source distance w0" % (k0, d0))
            settings.source_w0, settings.source_e0, settings.source_d0 = w0, e0, d0
            settings.jump_step, settings.jump_w = jump_step, jump_w
        if model in (TX_PLANE, TX_BEHIND, TX_FRONT):
            expected = generator_words(settings)
            if (model, e0, d0, k0, k_jump, jump_step, jump_w) != expected:
                raise GeometryError("generator words %s of a beam do not match its model, which "
                                    "gives %s" % ((model, e0, d0, k0, k_jump, jump_step, jump_w),
                                                  expected))
        return settings, words[3]


def element_offsets(probe: Probe, beam: Beam) -> Tuple[List[int], List[int]]:
    """Offsets (a8, h8) of every element along and across the beam, in L/8."""
    a8, h8 = [], []
    sine, cosine = math.sin(beam.steer_rad), math.cos(beam.steer_rad)
    for x in probe.positions_m():
        relative = (x - beam.lateral_offset_m) / UNIT_L
        a8.append(int(math.floor(8 * relative * sine + 0.5)))
        h8.append(int(math.floor(8 * relative * cosine + 0.5)))
    return a8, h8


def source_offsets(beam: Beam) -> Tuple[int, int, int]:
    """(a8s, h8s, c): the source's offsets along and across the beam in L/8,
    and its distance from the array centre rounded to L."""
    xs, zs = beam.source_m
    sine, cosine = math.sin(beam.steer_rad), math.cos(beam.steer_rad)
    along = (xs - beam.lateral_offset_m) * sine + zs * cosine
    across = (xs - beam.lateral_offset_m) * cosine - zs * sine

    def eighths(metres):
        return int(math.floor(8 * metres / UNIT_L + 0.5))

    return eighths(along), eighths(across), receive_distance(0, eighths(xs), eighths(zs))


def compile_beam(probe: Probe, beam: Beam) -> BeamSettings:
    """Start entries, apodization entries and transmit settings of one beam.

    Every tracker starts at the step where its element enters the
    constant-f-number aperture (rho >= 2F |h|, rounded up). Entries that
    tie are moved one step later each, with the start state taken at the
    later step. For a source in front of the aperture, entries that would
    start from 15 steps before to 12 steps after the jump are moved to 13
    steps after it. Raises GeometryError on any broken host rule or width.
    """
    if probe.elements != CHANNELS:
        raise GeometryError("the core has 32 channels")
    if beam.f_number <= 0:
        raise GeometryError("f-number must be positive")
    if abs(beam.steer_rad) > MAX_STEER_RAD + 1e-12:
        raise GeometryError("steering beyond 45 degrees")
    if abs(math.tan(beam.steer_rad)) > 2 * beam.f_number:
        raise GeometryError("tan(steer) = %.4f exceeds 2F = %.4f"
                            % (abs(math.tan(beam.steer_rad)), 2 * beam.f_number))
    _check_unsigned("transmit rate", beam.tx_rate, 17)
    if beam.tx_rate > TX_ONE:
        raise GeometryError("transmit rate above 65,536")
    _check_unsigned("transmit phase", beam.tx_phase, 16)

    # transmit model
    tx_rate, tx_phase = beam.tx_rate, beam.tx_phase
    model, a8s, h8s, source_c, jump_rho = TX_PLANE, None, None, None, None
    w0 = e0 = d0s = jump_step = jump_w = 0
    if beam.source_m is not None:
        if (tx_rate, tx_phase) != (TX_ONE, 0):
            raise GeometryError("a source beam takes no transmit rate or phase")
        a8s, h8s, source_c = source_offsets(beam)
        depth8 = int(math.floor(8 * beam.source_m[1] / UNIT_L + 0.5))
        if depth8 == 0:
            raise GeometryError("source depth %g m rounds to 0, neither in front of nor behind "
                                "the aperture" % beam.source_m[1])
        model = TX_FRONT if depth8 > 0 else TX_BEHIND
        tx_rate = tx_phase = 0
        w0, e0, d0s = generator_start(a8s, h8s)
        if model == TX_BEHIND and a8s > 4:
            raise GeometryError("source behind the aperture lies %d/8 L along the beam, beyond "
                                "4/8 L, so u would fall along the beam" % a8s)
        if model == TX_FRONT:
            jump_rho = (a8s + 4) // 8
            if jump_rho < JUMP_LEAD:
                raise GeometryError("the jump at rho_j = %d comes less than 16 steps after step %d"
                                    % (jump_rho, IMAGE_LAG))
            jump_step = IMAGE_LAG + jump_rho
            jump_w = receive_distance(jump_rho, a8s, h8s)
            if jump_w >> JUMP_W_BITS:
                raise GeometryError("w_j = %d does not fit %d bits" % (jump_w, JUMP_W_BITS))

    def transmit(rho):
        if model == TX_PLANE:
            return transmit_distance(tx_rate, tx_phase, rho)
        return int(source_transmit(model, rho, receive_distance(rho, a8s, h8s), source_c, jump_rho))

    a8, h8 = element_offsets(probe, beam)
    two_f = 2.0 * beam.f_number
    entry_range = [int(math.floor(two_f * abs(h) / 8.0 + 0.5)) for h in h8]
    entry_rho = [max(0, int(math.ceil(two_f * abs(h) / 8.0))) for h in h8]

    # start order, ties broken by channel and moved later one step each
    order = sorted(range(CHANNELS), key=lambda c: (entry_rho[c], c))
    start_rho = []
    previous = None
    for channel in order:
        rho = entry_rho[channel]
        if previous is not None and rho <= previous:
            rho = previous + 1
        previous = rho
        start_rho.append(rho)

    # no start near the jump, so every tracker open during the second-window fill is running
    if model == TX_FRONT:
        previous = None
        for i, rho in enumerate(start_rho):
            if jump_rho - CLEAR_BEFORE_JUMP <= rho <= jump_rho + CLEAR_AFTER_JUMP:
                rho = jump_rho + CLEAR_AFTER_JUMP + 1
            if previous is not None and rho <= previous:
                rho = previous + 1
            previous = start_rho[i] = rho

    entries = []
    for channel, rho in zip(order, start_rho):
        v0, g0, d0, k0 = receive_state(rho, a8[channel], h8[channel])
        if d0 < 0:
            raise GeometryError("channel %d enters before its closest point (D0 = %d)"
                                % (channel, d0))
        sum0 = transmit(rho) + v0
        if sum0 < 0:
            raise GeometryError("channel %d would read before the trigger bit at its start "
                                "(S0 = %d)" % (channel, sum0))
        entries.append(StartEntry(rho + IMAGE_LAG, channel, sum0, g0, d0, k0))

    disabled = [c in beam.disabled for c in range(CHANNELS)]
    settings = BeamSettings(tx_rate, tx_phase, entries, entry_range, disabled, a8, h8,
                            tx_model=model, source_w0=w0, source_e0=e0, source_d0=d0s,
                            jump_step=jump_step, jump_w=jump_w, a8s=a8s, h8s=h8s, c=source_c)
    settings.validate()
    return settings


@dataclass
class ParameterSet:
    """One parameter set: its index and the settings of the four beams."""

    index: int
    beams: List[BeamSettings] = field(default_factory=list)

    def to_words(self) -> List[int]:
        """The 1,024 16-bit words of the set, word 0 first."""
        _check_unsigned("set index", self.index, SET_INDEX_BITS)
        if len(self.beams) != BEAMS:
            raise GeometryError("a set has four beams")
        words = []
        for settings in self.beams:
            settings.validate()
            words += settings.block_words(self.index)
        return words

    @classmethod
    def from_words(cls, words: Sequence[int]) -> "ParameterSet":
        if len(words) != SET_WORDS:
            raise GeometryError("a set has 1,024 words")
        if any(not 0 <= w <= 0xFFFF for w in words):
            raise GeometryError("set words are 16 bits")
        beams, indices = [], set()
        for b in range(BEAMS):
            settings, index = BeamSettings.from_block_words(
                words[b * BEAM_BLOCK_WORDS:(b + 1) * BEAM_BLOCK_WORDS])
            settings.validate()
            beams.append(settings)
            indices.add(index)
        if len(indices) != 1:
            raise GeometryError("beam blocks carry different set indices")
        return cls(indices.pop(), beams)
