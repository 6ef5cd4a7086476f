import unittest

import bsc_model as model
from bsc_model import Group, LaneWord, Settings, Timing


def pack(i0, q0, i1, q1):
    return (q1 & 0xFFFF) << 48 | (i1 & 0xFFFF) << 32 | (q0 & 0xFFFF) << 16 | (i0 & 0xFFFF)


def flat_words(values, length=model.FULL_WORDS):
    words = []
    for n in range(length):
        w = n % 32
        words.append(pack(*values[2 * w], *values[2 * w + 1]))
    return words


def flat_group(values, symbol_start=False, settings=None, short=False):
    length = model.SHORT_WORDS if short else model.FULL_WORDS
    return Group(flat_words(values, length), symbol_start, short, settings)


def one_strong_beam(beam, strong=(1000, 0), weak=(1, 0)):
    return [strong if b == beam else weak for b in range(model.BEAMS)]


def mask_of(beams):
    return sum(1 << beam for beam in beams)


def timing_word(frame, subframe, slot, symbol):
    return model.TIMING << 56 | frame << 16 | subframe << 12 | slot << 6 | symbol


class Compression(unittest.TestCase):
    def test_exponent_steps(self):
        cases = [
            (0, 0), (255, 0), (256, 1), (-256, 0), (-257, 1),
            (511, 1), (512, 2), (-512, 1), (-513, 2),
            (16383, 6), (16384, 7), (-16384, 6), (-16385, 7),
            (32767, 7), (-32768, 7),
        ]
        for value, e in cases:
            with self.subTest(value=value):
                self.assertEqual(model.exponent([value] + [0] * 23), e)

    def test_all_zero(self):
        self.assertEqual(model.mantissas([0] * 24), (0, [0] * 24))
        self.assertEqual(model.compress_prb([(0, 0)] * 12), bytes(28))

    def test_mantissas_round_down(self):
        values = [-32768, 32767, -1, 1, 0, 256, -257, 128] + [0] * 16
        e, parts = model.mantissas(values)
        self.assertEqual(e, 7)
        self.assertEqual(parts[:8], [-256, 255, -1, 0, 0, 2, -3, 1])

    def test_mantissa_at_exponent_one(self):
        e, parts = model.mantissas([-257, 257, -2, 3] + [0] * 20)
        self.assertEqual(e, 1)
        self.assertEqual(parts[:4], [-129, 128, -1, 1])

    def test_prb_bit_order(self):
        samples = [(0, 0)] * 12
        samples[0] = (1, 0)
        samples[11] = (0, -1)
        packed = model.compress_prb(samples)
        expected = bytearray(28)
        expected[2] = 0x80
        expected[26] = 0x01
        expected[27] = 0xFF
        self.assertEqual(packed, bytes(expected))

    def test_prb_of_minimum(self):
        packed = model.compress_prb([(-32768, -32768)] * 12)
        stripe = bytes([0x80, 0x40, 0x20, 0x10, 0x08, 0x04, 0x02, 0x01, 0x00])
        self.assertEqual(packed, bytes([0x07]) + stripe * 3)

    def test_second_mantissa_position(self):
        samples = [(0, 0)] * 12
        samples[0] = (0, 255)
        packed = model.compress_prb(samples)
        self.assertEqual(packed[1:4], bytes([0x00, 0x3F, 0xC0]))

    def test_payload_byte_order(self):
        self.assertEqual(model.payload_words(bytes(range(16))), [0x0001020304050607, 0x08090A0B0C0D0E0F])

    def test_sample_word_layout(self):
        word = 0x8000_7FFF_FFFF_0001
        self.assertEqual(model.sample(word, 0), (1, -1))
        self.assertEqual(model.sample(word, 1), (32767, -32768))


class Header(unittest.TestCase):
    def decode(self, word):
        return model.field(word, 31, 9), model.field(word, 30, 1), model.field(word, 21, 9), model.field(word, 19, 2)

    def test_whole_word(self):
        self.assertEqual(model.header(Timing(3, 7, 1, 5), 136, True), 0x0370_4544_2208_C910)
        self.assertEqual(model.header(Timing(255, 9, 1, 13), 0, False), 0xFF90_4D00_0010_C910)

    def test_group_fields(self):
        cases = [
            (0, False, 0, 0, 2),
            (135, False, 0, 270, 2),
            (136, True, 0, 272, 1),
            (137, False, 1, 0, 2),
            (272, False, 1, 270, 2),
            (273, True, 1, 272, 1),
        ]
        for group, short, carrier, start, count in cases:
            with self.subTest(group=group):
                word = model.header(Timing(), group, short)
                self.assertEqual(self.decode(word), (group, carrier, start, count))
                self.assertEqual(word & 0x7FFFF, 0x0C910)


class TimingAdvance(unittest.TestCase):
    def test_advance(self):
        cases = [
            (Timing(3, 7, 1, 5), Timing(3, 7, 1, 6)),
            (Timing(3, 7, 0, 13), Timing(3, 7, 1, 0)),
            (Timing(3, 7, 1, 13), Timing(3, 8, 0, 0)),
            (Timing(3, 9, 1, 13), Timing(4, 0, 0, 0)),
            (Timing(255, 9, 1, 13), Timing(0, 0, 0, 0)),
        ]
        for before, after in cases:
            with self.subTest(before=before):
                self.assertEqual(before.advanced(), after)

    def test_advance_out_of_range(self):
        for timing in (Timing(0, 10, 0, 0), Timing(0, 0, 2, 0), Timing(0, 0, 0, 14)):
            with self.subTest(timing=timing):
                with self.assertRaises(ValueError):
                    timing.advanced()

    def test_table_timing(self):
        decode = model.ControlDecode()
        self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 0))
        self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 1))
        decode.word(0x0100_0000_00FF_904D, True)
        self.assertEqual(decode.symbol_start().timing, Timing(255, 9, 1, 13))
        self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 0))

    def test_first_symbol_after_timing(self):
        decode = model.ControlDecode()
        decode.word(0x0100_0000_0003_7045, True)
        self.assertEqual(decode.symbol_start().timing, Timing(3, 7, 1, 5))

    def test_last_values_in_range(self):
        for timing in (Timing(255, 9, 0, 0), Timing(0, 0, 1, 0), Timing(0, 0, 0, 13), Timing(7, 9, 1, 13)):
            with self.subTest(timing=timing):
                decode = model.ControlDecode()
                decode.word(timing_word(timing.frame, timing.subframe, timing.slot, timing.symbol), True)
                self.assertEqual(decode.symbol_start().timing, timing)

    def test_out_of_range_packet_ignored(self):
        for fields in ((7, 10, 0, 0), (7, 0, 2, 0), (7, 0, 0, 14), (7, 15, 63, 63)):
            with self.subTest(fields=fields):
                decode = model.ControlDecode()
                decode.word(timing_word(*fields), True)
                self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 0))
                decode.word(timing_word(*fields), True)
                self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 1))

    def test_last_in_range_packet_counts(self):
        decode = model.ControlDecode()
        decode.word(timing_word(8, 3, 1, 5), True)
        decode.word(timing_word(9, 3, 1, 14), True)
        self.assertEqual(decode.symbol_start().timing, Timing(8, 3, 1, 5))
        decode.word(timing_word(10, 3, 2, 5), True)
        decode.word(timing_word(11, 4, 0, 7), True)
        self.assertEqual(decode.symbol_start().timing, Timing(11, 4, 0, 7))

    def test_out_of_range_packet_with_config(self):
        decode = model.ControlDecode()
        decode.word(timing_word(12, 5, 1, 2), True)
        decode.word(0x0200_0000_0000_0412, True)
        decode.word(timing_word(13, 15, 1, 2), True)
        self.assertEqual(decode.symbol_start(), Settings(Timing(12, 5, 1, 2), 18, 4, False))

    def test_out_of_range_packet_of_two_words(self):
        decode = model.ControlDecode()
        decode.word(timing_word(20, 11, 0, 0), False)
        decode.word(timing_word(21, 1, 1, 1), True)
        self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 0))


class Rank(unittest.TestCase):
    def test_ties_to_lower_beam(self):
        self.assertEqual(model.select([7] * 64), list(range(model.K)))
        keys = [0] * 64
        for beam in range(model.K - 1):
            keys[beam + 20] = 100
        keys[41] = 50
        keys[40] = 50
        self.assertEqual(model.select(keys), list(range(20, 19 + model.K)) + [40])

    def test_equal_group_takes_lowest_beams(self):
        section = model.Slice(0).take(flat_group([(5, -5)] * 64, True, Settings()))
        self.assertEqual(section[1], mask_of(range(model.K)))

    def test_metric_saturation(self):
        self.assertEqual(model.metric(100, 0), 100)
        self.assertEqual(model.metric((65536 << 20) - 1, 20), 65535)
        self.assertEqual(model.metric(65536 << 20, 20), 65535)
        self.assertEqual(model.metric(2 ** 36 - 1, 0), 65535)
        self.assertEqual(model.metric(2 ** 36 - 1, 31), 31)

    def test_saturated_beams_tie(self):
        values = [(1, 0)] * 64
        for beam in range(40, 64):
            values[beam] = (200 + 10 * beam, 0)
        section = model.Slice(0).take(flat_group(values, True, Settings(metric_shift=0)))
        self.assertEqual(section[1], mask_of(range(40, 40 + model.K)))
        section = model.Slice(0).take(flat_group(values, True, Settings(metric_shift=10)))
        self.assertEqual(section[1], mask_of(range(64 - model.K, 64)))

    def test_energy(self):
        samples = model.group_samples(flat_words([(-32768, 1000)] * 64), 9)
        self.assertEqual(model.energy(samples), 24 * (2 ** 30 + 1000 ** 2))


class History(unittest.TestCase):
    def test_smooth(self):
        self.assertEqual(model.smooth(10, 3, 2), 8)
        self.assertEqual(model.smooth(3, 10, 2), 4)
        self.assertEqual(model.smooth(1, 0, 1), 0)
        self.assertEqual(model.smooth(65535, 0, 15), 65533)
        self.assertEqual(model.smooth(0, 65535, 0), 65535)
        self.assertEqual(model.smooth(100, 37, 4), 96)

    def test_history_moves_rank(self):
        lane_slice = model.Slice(2)
        settings = Settings(metric_shift=0, history_shift=0)
        lane_slice.take(flat_group(one_strong_beam(63), True, settings))
        section = lane_slice.take(flat_group([(1, 0)] * 64, True, settings))
        self.assertEqual(section[1], mask_of(list(range(model.K - 1)) + [63]))

    def test_negative_difference_rounds_down(self):
        lane_slice = model.Slice(0)
        settings = Settings(metric_shift=0, history_shift=1)
        values = [(1, 0)] * 64
        values[63] = (2, 0)
        lane_slice.take(flat_group(values, True, settings))
        self.assertEqual(lane_slice.history[0][63], 48)
        self.assertEqual(lane_slice.history[0][62], 12)
        lane_slice.take(flat_group([(0, 0)] * 64, True, settings))
        self.assertEqual(lane_slice.history[0][63], 24)
        lane_slice.take(flat_group([(0, 0)] * 64, True, Settings(metric_shift=0, history_shift=5)))
        self.assertEqual(lane_slice.history[0][63], 23)

    def test_clear(self):
        settings = Settings(metric_shift=0, history_shift=0)
        cleared = Settings(metric_shift=0, history_shift=0, history_clear=True)
        equal = [(1, 0)] * 64

        lane_slice = model.Slice(0)
        lane_slice.take(flat_group(one_strong_beam(63), True, settings))
        lane_slice.take(flat_group(one_strong_beam(62), False))
        first = lane_slice.take(flat_group(equal, True, cleared))
        second = lane_slice.take(flat_group(equal, False))
        self.assertEqual(first[1], mask_of(range(model.K)))
        self.assertEqual(second[1], mask_of(range(model.K)))

        lane_slice = model.Slice(0)
        lane_slice.take(flat_group(one_strong_beam(63), True, settings))
        lane_slice.take(flat_group(one_strong_beam(62), False))
        first = lane_slice.take(flat_group(equal, True, settings))
        second = lane_slice.take(flat_group(equal, False))
        self.assertEqual(first[1], mask_of(list(range(model.K - 1)) + [63]))
        self.assertEqual(second[1], mask_of(list(range(model.K - 1)) + [62]))

    def test_group_number_and_timing(self):
        lane_slice = model.Slice(4)
        lane_slice.take(flat_group([(2, 0)] * 64, True, Settings(Timing(1, 2, 1, 3), 0, 2)))
        second = lane_slice.take(flat_group([(2, 0)] * 64))
        self.assertEqual(second[0] >> 40, 0x012043)
        self.assertEqual(model.field(second[0], 31, 9), 12)


class Section(unittest.TestCase):
    def test_sizes(self):
        lane_slice = model.Slice(0)
        full = lane_slice.take(flat_group([(3, 4)] * 64, True, Settings()))
        short = lane_slice.take(flat_group([(3, 4)] * 64, short=True))
        self.assertEqual(len(full), 2 + 7 * model.K)
        self.assertEqual(len(short), 2 + 4 * model.K)

    def test_short_beam_payload(self):
        lane_slice = model.Slice(0)
        section = lane_slice.take(flat_group([(-32768, -32768)] * 64, True, Settings(), short=True))
        beam = bytes([0x07]) + bytes([0x80, 0x40, 0x20, 0x10, 0x08, 0x04, 0x02, 0x01, 0x00]) * 3 + bytes(4)
        self.assertEqual(section[2:6], model.payload_words(beam))
        self.assertEqual(section[5] & 0xFFFFFFFF, 0)

    def test_full_beam_payload(self):
        values = [(0, 0)] * 64
        values[5] = (1, 0)
        section = model.Slice(0).take(flat_group(values, True, Settings()))
        self.assertEqual(section[1], mask_of(range(model.K)))
        self.assertEqual(section[2:2 + 7 * 5], [0] * 35)
        self.assertEqual(section[37], 0x0000_8000_2000_0800)
        self.assertEqual(section[40], 0x0800_0200_0000_8000)

    def test_drops_until_symbol_start(self):
        lane_slice = model.Slice(0)
        self.assertIsNone(lane_slice.take(flat_group([(1, 1)] * 64)))
        self.assertIsNotNone(lane_slice.take(flat_group([(1, 1)] * 64, True, Settings())))


def control(data, last=True):
    return LaneWord(data, last, control=True)


def lane_group(symbol_start, length=model.FULL_WORDS):
    return [LaneWord(0, n == length - 1, symbol_start=symbol_start and n == 0) for n in range(length)]


class Spine(unittest.TestCase):
    def test_reset_values(self):
        self.assertEqual(model.ControlDecode().symbol_start(), Settings(Timing(0, 0, 0, 0), 20, 2, False))

    def test_last_one_wins(self):
        decode = model.ControlDecode()
        decode.word(0x0200_0000_0001_030A, True)
        decode.word(0x0200_0000_0000_0C0C, True)
        decode.word(0x0100_0000_0001_0000, True)
        decode.word(0x0100_0000_0002_0000, True)
        entry = decode.symbol_start()
        self.assertEqual(entry, Settings(Timing(2, 0, 0, 0), 12, 12, True))
        entry = decode.symbol_start()
        self.assertEqual(entry, Settings(Timing(2, 0, 0, 1), 12, 12, False))

    def test_further_words_and_unknown_types(self):
        decode = model.ControlDecode()
        decode.word(0x0200_0000_0000_0313, False)
        decode.word(0x0200_0000_0001_0405, False)
        decode.word(0x0100_0000_0005_0000, True)
        decode.word(0x0300_0000_0001_0506, True)
        decode.word(0x0000_0000_0001_0506, True)
        decode.word(0xFF00_0000_0001_0506, True)
        self.assertEqual(decode.symbol_start(), Settings(Timing(), 19, 3, False))

    def test_short_group_count(self):
        for lane, count in ((0, 18), (1, 35)):
            pipe = model.LanePipe(lane, [], model.ControlDecode())
            for j in range(count):
                length = model.SHORT_WORDS if j == count - 1 else model.FULL_WORDS
                for word in lane_group(j == 0, length):
                    pipe.take(word)
            self.assertEqual([group.short for group in pipe.groups], [False] * (count - 1) + [True])

    def test_control_on_other_lanes_dropped(self):
        lanes = [[] for _ in range(model.LANES)]
        lanes[0] = lane_group(True) + lane_group(True)
        lanes[3] = [control(0x0200_0000_0001_0000)] + lane_group(True)
        lanes[3] += [control(0x0200_0000_0001_0000)] + lane_group(True)
        top = model.Top()
        sections = top.run(lanes)
        self.assertEqual(top.entries, [Settings(), Settings(Timing(0, 0, 0, 1))])
        self.assertEqual(len(sections[3]), 2)

    def test_drop_until_symbol_start(self):
        decode = model.ControlDecode()
        pipe = model.LanePipe(0, [], decode)
        for word in lane_group(False)[500:]:
            pipe.take(word)
        pipe.take(control(0x0200_0000_0000_0315))
        for word in lane_group(True):
            pipe.take(word)
        self.assertEqual(len(pipe.groups), 1)
        self.assertEqual(pipe.groups[0].settings.metric_shift, 21)

    def test_lanes_share_entries(self):
        lanes = [[] for _ in range(model.LANES)]
        lanes[0] = [control(0x0100_0000_0009_200C)] + lane_group(True)
        lanes[0] += [control(0x0200_0000_0001_0412)] + lane_group(True)
        lanes[5] = lane_group(True) + lane_group(True)
        sections = model.Top().run(lanes)
        headers = [section[0] >> 40 for section in sections[5]]
        self.assertEqual(headers, [0x09200C, 0x09200D])
        self.assertEqual(model.field(sections[5][1][0], 31, 9), 5)
        self.assertEqual(sections[1], [])


if __name__ == "__main__":
    unittest.main()
