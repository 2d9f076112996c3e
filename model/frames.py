"""Output link: 64-bit slots with in-band sync, CRC-6, frame headers, and
the back end's slot and frame decoder.

A slot is handled as a list of 64 bits in the order they are sent.
"""

from dataclasses import dataclass, field
from typing import Iterable, List, Optional

SYNC_BITS = 16
GROUPS = 6
GROUP_PAYLOAD = 7
PAYLOAD_BITS = GROUPS * GROUP_PAYLOAD
SLOT_BITS = SYNC_BITS + GROUPS * (GROUP_PAYLOAD + 1)
LOCK_SLOTS = 3
CRC_POLY = 0x03
CRC_BITS = 6
HEADER_WORDS = 8
CORE_LATENCY = 1600
SAMPLE_LIMIT = 32767
PAIRS = 4
BITS_PER_WORD = 4

CAUSES = ("NONE", "NO_BUFFER", "SIDE_DOWN", "DISABLED", "TRIGGER_FRAME", "SET_RANGE",
          "CLOCK_LOST", "FIFO_FAULT", "SIDE_RESET", "SET_NOT_READY", "SET_INVALID")


class LinkError(ValueError):
    """A field that cannot be encoded, or a stream that breaks the format."""


def crc6(value, bits=PAYLOAD_BITS - CRC_BITS):
    """CRC-6 (x^6 + x + 1, initial 0) of the top-first bits of value."""
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 5) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0x3F
        if feedback:
            crc ^= CRC_POLY
    return crc


@dataclass
class Slot:
    sample_valid: bool = False
    aux_valid: bool = False
    first: bool = False
    last: bool = False
    sample: int = 0
    aux: int = 0
    crc_ok: bool = True

    def payload(self) -> int:
        if not -SAMPLE_LIMIT <= self.sample <= SAMPLE_LIMIT:
            raise LinkError("sample %d outside plus or minus 32,767" % self.sample)
        if not 0 <= self.aux <= 0xFFFF:
            raise LinkError("aux word is 16 bits")
        if not self.aux_valid and (self.aux or self.first):
            raise LinkError("aux word or F without A")
        value = (int(self.sample_valid) << 41 | int(self.aux_valid) << 40
                 | int(self.first) << 39 | int(self.last) << 38
                 | (self.sample & 0xFFFF) << 22 | self.aux << 6)
        return value | crc6(value >> 6)

    def bits(self) -> List[int]:
        return payload_bits(self.payload())

    @classmethod
    def from_payload(cls, value: int) -> "Slot":
        sample = (value >> 22) & 0xFFFF
        if sample >= 0x8000:
            sample -= 0x10000
        return cls(sample_valid=bool(value >> 41 & 1), aux_valid=bool(value >> 40 & 1),
                   first=bool(value >> 39 & 1), last=bool(value >> 38 & 1), sample=sample,
                   aux=(value >> 6) & 0xFFFF, crc_ok=crc6(value >> 6) == value & 0x3F)


IDLE = Slot()


def payload_bits(payload: int) -> List[int]:
    """Sync, then six groups of a 0 and seven payload bits, top bit first."""
    bits = [1] * SYNC_BITS
    for group in range(GROUPS):
        bits.append(0)
        top = PAYLOAD_BITS - 1 - GROUP_PAYLOAD * group
        bits += [(payload >> (top - i)) & 1 for i in range(GROUP_PAYLOAD)]
    return bits


def slot_payload(bits: List[int]) -> Optional[int]:
    """Payload of 64 slot bits, or None if the sync or a group bit is wrong."""
    if len(bits) != SLOT_BITS or any(b != 1 for b in bits[:SYNC_BITS]):
        return None
    value = 0
    for group in range(GROUPS):
        base = SYNC_BITS + group * (GROUP_PAYLOAD + 1)
        if bits[base] != 0:
            return None
        for bit in bits[base + 1:base + 1 + GROUP_PAYLOAD]:
            value = value << 1 | bit
    return value


class SlotReceiver:
    """Back-end slot decoder of one pair.

    It searches for the end of a run of at least 16 ones, takes the slot to
    start 16 bits before it, and locks after three consecutive slots at one
    offset. Once locked it checks the sync only at slot boundaries and
    drops the lock on the first slot whose sync or group bits are wrong.
    """

    def __init__(self):
        self.position = 0
        self.ones = 0
        self.candidate = None
        self.count = 0
        self.locked = False
        self.lock_count = 0
        self.crc_errors = 0
        self.buffer: List[int] = []
        self.pending: List[int] = []

    def push(self, bits: Iterable[int]) -> List[Slot]:
        slots = []
        for bit in bits:
            slots += self._bit(bit)
        return slots

    def _bit(self, bit):
        position = self.position
        self.position += 1
        self.buffer.append(bit)

        if self.locked:
            if len(self.buffer) < SLOT_BITS:
                return []
            payload = slot_payload(self.buffer)
            self.buffer = []
            if payload is None:
                self.locked = False
                self.count = 0
                self.candidate = None
                self.ones = 0
                return []
            return [self._slot(payload)]

        # search
        self.buffer = self.buffer[-3 * SLOT_BITS:]
        if bit:
            self.ones += 1
            return []
        run, self.ones = self.ones, 0
        if run < SYNC_BITS:
            return []
        start = position - SYNC_BITS
        if self.candidate is not None and start == self.candidate + SLOT_BITS:
            self.count += 1
        else:
            self.count = 1
        self.candidate = start
        if self.count < LOCK_SLOTS:
            return []

        # decode the three slots that gave the lock
        self.locked = True
        self.lock_count += 1
        first = start - (LOCK_SLOTS - 1) * SLOT_BITS
        history = self.buffer[len(self.buffer) - (position + 1 - first):]
        slots = []
        while len(history) >= SLOT_BITS:
            payload = slot_payload(history[:SLOT_BITS])
            if payload is not None:
                slots.append(self._slot(payload))
            history = history[SLOT_BITS:]
        self.buffer = history
        return slots

    def _slot(self, payload):
        slot = Slot.from_payload(payload)
        if not slot.crc_ok:
            self.crc_errors += 1
        return slot


def header_words(number, set_index, beam, pulse_mode, dropped, cause, side_status,
                 sample_count, window, latency=CORE_LATENCY):
    """The eight aux words of a frame header."""
    if sample_count % 2:
        raise LinkError("sample count is even")
    words = [number & 0xFFFF, (number >> 16) & 0xFFFF,
             (set_index & 0x3FF) | (beam & 3) << 12 | int(pulse_mode) << 14 | int(dropped) << 15,
             (cause & 0xF) | (side_status & 0xF) << 4,
             0 if dropped else (sample_count // 2) & 0xFFFF,
             latency & 0xFFFF,
             window & 0xFFFF]
    check = 0
    for word in words:
        check ^= word
    return words + [check]


@dataclass
class EmissionRecord:
    """One frame: an emission as seen on one beam's pair."""

    number: int
    set_index: int
    beam: int
    pulse_mode: bool = False
    dropped: bool = False
    cause: int = 0
    side_status: int = 0
    window: int = 0
    latency: int = CORE_LATENCY
    samples: List[int] = field(default_factory=list)

    def sample_count(self) -> int:
        return 0 if self.dropped else 2 * self.window

    def header(self) -> List[int]:
        return header_words(self.number, self.set_index, self.beam, self.pulse_mode,
                            self.dropped, self.cause, self.side_status, self.sample_count(),
                            self.window, self.latency)

    @classmethod
    def from_header(cls, words: List[int]) -> "EmissionRecord":
        check = 0
        for word in words[:7]:
            check ^= word
        if len(words) != HEADER_WORDS or check != words[7]:
            raise LinkError("frame header check word wrong")
        record = cls(number=words[0] | words[1] << 16, set_index=words[2] & 0x3FF,
                     beam=(words[2] >> 12) & 3, pulse_mode=bool(words[2] >> 14 & 1),
                     dropped=bool(words[2] >> 15), cause=words[3] & 0xF,
                     side_status=(words[3] >> 4) & 0xF, window=words[6], latency=words[5])
        if words[4] != (0 if record.dropped else record.window):
            raise LinkError("frame sample count does not match its window")
        return record


def frame_slots(record: EmissionRecord) -> List[Slot]:
    """A plain slot sequence for one frame: header, then its samples."""
    slots = [Slot(aux_valid=True, first=i == 0, aux=word) for i, word in enumerate(record.header())]
    count = len(record.samples)
    slots += [Slot(sample_valid=True, last=i == count - 1, sample=value)
              for i, value in enumerate(record.samples)]
    return slots


class FrameAssembler:
    """Builds emission records from the decoded slots of one pair.

    Samples belong to the oldest frame whose header is complete and whose
    sample count is not yet reached. Faults are counted, never raised.
    """

    def __init__(self):
        self.header: Optional[List[int]] = None
        self.open: List[EmissionRecord] = []
        self.done: List[EmissionRecord] = []
        self.errors = 0

    def push(self, slots: Iterable[Slot]) -> List[EmissionRecord]:
        finished = []
        for slot in slots:
            if not slot.crc_ok:
                self.errors += 1
                continue
            if slot.aux_valid:
                self._aux(slot)
            if slot.sample_valid:
                self._sample(slot)
            while self.open and len(self.open[0].samples) == self.open[0].sample_count():
                finished.append(self.open.pop(0))
        self.done += finished
        return finished

    def _aux(self, slot):
        if slot.first:
            self.header = []
        if self.header is None:
            self.errors += 1
            return
        self.header.append(slot.aux)
        if len(self.header) == HEADER_WORDS:
            try:
                self.open.append(EmissionRecord.from_header(self.header))
            except LinkError:
                self.errors += 1
            self.header = None

    def _sample(self, slot):
        target = next((r for r in self.open if len(r.samples) < r.sample_count()), None)
        if target is None:
            self.errors += 1
            return
        target.samples.append(slot.sample)
        if slot.last != (len(target.samples) == target.sample_count()):
            self.errors += 1


def link_words(pair_bits: List[List[int]]) -> List[int]:
    """Pack the bit streams of the four pairs into 16-bit link words, pair p
    in bits 4p+3:4p with bit 4p sent first."""
    if len(pair_bits) != PAIRS or len({len(bits) for bits in pair_bits}) != 1:
        raise LinkError("four pair streams of one length")
    length = len(pair_bits[0])
    if length % BITS_PER_WORD:
        raise LinkError("pair streams are whole words")
    words = []
    for start in range(0, length, BITS_PER_WORD):
        word = 0
        for pair, bits in enumerate(pair_bits):
            for i in range(BITS_PER_WORD):
                word |= bits[start + i] << (BITS_PER_WORD * pair + i)
        words.append(word)
    return words


def pair_stream(words: Iterable[int], pair: int) -> List[int]:
    """Bits of one pair, in the order sent, from 16-bit link words."""
    return [(word >> (BITS_PER_WORD * pair + i)) & 1 for word in words for i in range(BITS_PER_WORD)]
