import random
import unittest

from model import frames
from model.frames import EmissionRecord, FrameAssembler, LinkError, Slot, SlotReceiver


def crc_by_division(value, bits=36):
    """Remainder of value x^6 divided by x^6 + x + 1, over GF(2)."""
    remainder = value << 6
    for position in range(bits + 5, 5, -1):
        if remainder >> position & 1:
            remainder ^= 0b1000011 << (position - 6)
    return remainder


def sync_imitators():
    """Payloads with as many ones as the format allows."""
    return [Slot(True, True, True, True, -1, 0xFFFF),
            Slot(True, True, False, True, 32767, 0xFFFF),
            Slot(True, False, False, False, -32767, 0),
            Slot(aux_valid=True, first=True, aux=0xFFFF),
            Slot(True, True, True, False, -2, 0xFFFE)]


def stream_with_offset(slots, offset, seed):
    generator = random.Random(seed)
    prefix = [generator.randint(0, 1) for _ in range(offset)]
    bits = prefix
    for slot in slots:
        bits = bits + slot.bits()
    return bits


def decode_problems(slots, bits):
    receiver = SlotReceiver()
    decoded = receiver.push(bits)
    problems = []
    if receiver.crc_errors:
        problems.append("crc errors %d" % receiver.crc_errors)
    wanted = [s.payload() for s in slots]
    got = [s.payload() if s.crc_ok else None for s in decoded]
    if not got or got != wanted[len(wanted) - len(got):]:
        problems.append("decoded slots differ")
    elif len(got) < len(wanted) - 1:
        problems.append("lock took %d slots" % (len(wanted) - len(got)))
    return problems


class CrcTest(unittest.TestCase):
    def test_against_division(self):
        generator = random.Random(1)
        for _ in range(500):
            value = generator.getrandbits(36)
            self.assertEqual(frames.crc6(value), crc_by_division(value))
        self.assertEqual(frames.crc6(0), 0)
        self.assertEqual(frames.crc6(1), 0b000011)

    def test_corruption_is_caught(self):
        slot = Slot(True, False, False, False, 1234, 0)
        payload = slot.payload()
        for position in range(42):
            self.assertFalse(Slot.from_payload(payload ^ (1 << position)).crc_ok, position)


class SlotTest(unittest.TestCase):
    def test_layout(self):
        bits = Slot(True, True, True, True, -1, 0xFFFF).bits()
        self.assertEqual(len(bits), 64)
        self.assertEqual(bits[:16], [1] * 16)
        self.assertEqual([bits[16 + 8 * g] for g in range(6)], [0] * 6)
        runs = "".join(map(str, bits[16:])).split("0")
        self.assertLessEqual(max(len(r) for r in runs), 7)
        payload = frames.slot_payload(bits)
        self.assertEqual(payload >> 38, 0b1111)
        self.assertEqual((payload >> 22) & 0xFFFF, 0xFFFF)

    def test_encoder_refuses_bad_fields(self):
        with self.assertRaises(LinkError):
            Slot(True, sample=-32768).payload()
        with self.assertRaises(LinkError):
            Slot(aux=5).payload()
        with self.assertRaises(LinkError):
            Slot(aux_valid=True, aux=0x10000).payload()

    def test_decoder_from_every_offset(self):
        generator = random.Random(7)
        for offset in range(0, 140):
            slots = sync_imitators() + [Slot(True, False, False, False, generator.randint(-32767, 32767))
                                        for _ in range(4)] + sync_imitators()
            bits = stream_with_offset(slots, offset, offset)
            self.assertEqual(decode_problems(slots, bits), [], offset)

    def test_ones_before_the_sync(self):
        slots = sync_imitators() * 2
        bits = [1] * 40 + sum((s.bits() for s in slots), [])
        self.assertEqual(decode_problems(slots, bits), [])

    def test_decoder_rejects_broken_sync(self):
        slots = sync_imitators() * 3
        bits = stream_with_offset(slots, 5, 1)
        broken = list(bits)
        for k in range(len(slots)):
            broken[5 + 64 * k + 3] = 0
        receiver = SlotReceiver()
        self.assertEqual(receiver.push(broken), [])
        self.assertFalse(receiver.locked)
        self.assertNotEqual(decode_problems(slots, broken), [])

    def test_lock_lost_and_regained(self):
        slots = sync_imitators() * 3
        bits = stream_with_offset(slots, 9, 2)
        bits = bits[:9 + 64 * 6] + bits[9 + 64 * 6 + 1:]
        receiver = SlotReceiver()
        decoded = receiver.push(bits)
        self.assertEqual(receiver.lock_count, 2)
        self.assertTrue(receiver.locked)
        self.assertEqual([s.payload() for s in decoded[-3:]], [s.payload() for s in slots[-3:]])

    def test_link_words(self):
        generator = random.Random(3)
        streams = [[generator.randint(0, 1) for _ in range(128)] for _ in range(4)]
        words = frames.link_words(streams)
        self.assertEqual(len(words), 32)
        self.assertEqual(words[0] & 1, streams[0][0])
        self.assertEqual((words[0] >> 13) & 1, streams[3][1])
        for pair in range(4):
            self.assertEqual(frames.pair_stream(words, pair), streams[pair])
        swapped = [w ^ 0x3 if i == 5 else w for i, w in enumerate(words)]
        self.assertNotEqual(frames.pair_stream(swapped, 0), streams[0])
        with self.assertRaises(LinkError):
            frames.link_words(streams[:3])


class FrameTest(unittest.TestCase):
    def test_header(self):
        record = EmissionRecord(number=0x12345, set_index=300, beam=2, pulse_mode=True,
                                window=1664, side_status=0xA)
        words = record.header()
        self.assertEqual(words[:7], [0x2345, 0x0001, 300 | 2 << 12 | 1 << 14, 0xA0, 1664, 1600, 1664])
        check = 0
        for word in words[:7]:
            check ^= word
        self.assertEqual(words[7], check)
        again = EmissionRecord.from_header(words)
        self.assertEqual((again.number, again.set_index, again.beam, again.pulse_mode, again.window),
                         (0x12345, 300, 2, True, 1664))

    def test_bad_header_is_refused(self):
        words = EmissionRecord(number=5, set_index=1, beam=0, window=8).header()
        words[3] ^= 1
        with self.assertRaises(LinkError):
            EmissionRecord.from_header(words)

    def test_assembler_with_overlap(self):
        first = EmissionRecord(number=1, set_index=3, beam=1, window=2, samples=[1, -2, 3, 32767])
        second = EmissionRecord(number=2, set_index=4, beam=1, window=2, samples=[5, 6, 7, -32767])
        dropped = EmissionRecord(number=3, set_index=5, beam=1, dropped=True, cause=1, window=2)
        one, two, three = frames.frame_slots(first), frames.frame_slots(second), frames.frame_slots(dropped)
        sequence = one[:8] + one[8:10]
        for header_slot, sample_slot in zip(two[:8], one[10:] + [frames.IDLE] * 6):
            merged = Slot(sample_slot.sample_valid, True, header_slot.first, sample_slot.last,
                          sample_slot.sample, header_slot.aux)
            sequence.append(merged)
        sequence += three + two[8:]
        bits = sum((s.bits() for s in [frames.IDLE] * 3 + sequence), [])
        receiver, assembler = SlotReceiver(), FrameAssembler()
        done = assembler.push(receiver.push(bits))
        self.assertEqual(assembler.errors, 0)
        self.assertEqual([r.number for r in done], [1, 2, 3])
        self.assertEqual(done[0].samples, first.samples)
        self.assertEqual(done[1].samples, second.samples)
        self.assertTrue(done[2].dropped)

    def test_assembler_counts_faults(self):
        assembler = FrameAssembler()
        assembler.push([Slot(True, sample=4)])
        assembler.push([Slot(aux_valid=True, aux=1)])
        self.assertEqual(assembler.errors, 2)


if __name__ == "__main__":
    unittest.main()
