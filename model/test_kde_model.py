import fractions
import itertools
import random
import unittest

import numpy as np

import gen_cases
import kde_model as model


def brute_smooth(counts):
    grid = np.asarray(counts).reshape(8, 8, 8, 8)
    weight = {-1: 1, 0: 2, 1: 1}
    out = np.zeros_like(grid)
    for s, z, y, x in itertools.product(range(8), repeat=4):
        total = 0
        for dz, dy, dx in itertools.product((-1, 0, 1), repeat=3):
            zz, yy, xx = z + dz, y + dy, x + dx
            if 0 <= zz < 8 and 0 <= yy < 8 and 0 <= xx < 8:
                total += weight[dz] * weight[dy] * weight[dx] * int(grid[s, zz, yy, xx])
        out[s, z, y, x] = total
    return out.reshape(-1)


def stream(first, last, gate=None, seg=0):
    count = len(first)
    return model.Stream(test=np.zeros((count, 2, 3), dtype=np.int64),
                        ref=np.zeros((count, 2, 3), dtype=np.int64),
                        seg=np.full((count, 2), seg, dtype=np.int64),
                        first=np.asarray(first, dtype=np.int64),
                        last=np.asarray(last, dtype=np.int64),
                        tag=np.arange(count, dtype=np.int64),
                        gate=None if gate is None else np.asarray(gate, dtype=np.int64))


class NormalizerTest(unittest.TestCase):
    def test_unit_gain(self):
        self.assertEqual(model.normalize(110, 100, 0x400), 10)
        self.assertEqual(model.normalize(100, 110, 0x400), -10)
        self.assertEqual(model.normalize(611, 100, 0x400), 511)
        self.assertEqual(model.normalize(612, 100, 0x400), 511)
        self.assertEqual(model.normalize(100, 612, 0x400), -512)
        self.assertEqual(model.normalize(100, 613, 0x400), -512)

    def test_round_half_up(self):
        self.assertEqual(model.normalize(1, 0, 0x200), 1)
        self.assertEqual(model.normalize(0, 1, 0x200), 0)
        self.assertEqual(model.normalize(3, 0, 0x200), 2)
        self.assertEqual(model.normalize(0, 3, 0x200), -1)
        self.assertEqual(model.normalize(0, 2, 0x200), -1)
        self.assertEqual(model.normalize(512, 0, 0x001), 1)
        self.assertEqual(model.normalize(511, 0, 0x001), 0)
        self.assertEqual(model.normalize(0, 512, 0x001), 0)
        self.assertEqual(model.normalize(0, 513, 0x001), -1)
        self.assertEqual(model.normalize(5, 0, 0x300), 4)
        self.assertEqual(model.normalize(0, 5, 0x300), -4)

    def test_saturation(self):
        self.assertEqual(model.normalize(4095, 0, 0xFFF), 511)
        self.assertEqual(model.normalize(0, 4095, 0xFFF), -512)
        self.assertEqual(model.normalize(128, 0, 0xFFF), 511)
        self.assertEqual(model.normalize(127, 0, 0xFFF), 508)
        self.assertEqual(model.normalize(0, 128, 0xFFF), -512)
        self.assertEqual(model.normalize(4095, 0, 0), 0)

    def test_against_exact_rounding(self):
        rng = random.Random(11)
        for _ in range(2000):
            test, ref, gain = rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)
            exact = fractions.Fraction((test - ref) * gain, 1024) + fractions.Fraction(1, 2)
            expected = min(max(exact.__floor__(), -512), 511)
            self.assertEqual(int(model.normalize(test, ref, gain)), expected)


class QuantizerTest(unittest.TestCase):
    def test_reset_breakpoints(self):
        row = model.default_breakpoints()[0, 0]
        self.assertEqual(list(row), [-192, -128, -64, 0, 64, 128, 192])
        cases = {0: 4, -1: 3, 63: 4, 64: 5, -64: 3, -65: 2, -512: 0, 511: 7, 192: 7, 191: 6}
        for value, index in cases.items():
            self.assertEqual(model.quantize(value, row), index)

    def test_ties_and_order(self):
        self.assertEqual(model.quantize(0, [0] * 7), 7)
        self.assertEqual(model.quantize(-1, [0] * 7), 0)
        self.assertEqual(model.quantize(0, [192, 128, 64, 0, -64, -128, -192]), 4)
        self.assertEqual(model.quantize(5, [5, -3, 5, 100, -512, 511, 0]), 5)
        self.assertEqual(model.quantize(-512, [-512] * 7), 7)
        self.assertEqual(model.quantize(510, [511] * 7), 0)

    def test_order_does_not_matter(self):
        rng = random.Random(12)
        for _ in range(500):
            row = [rng.randrange(-512, 512) for _ in range(7)]
            value = rng.randrange(-512, 512)
            shuffled = row[:]
            rng.shuffle(shuffled)
            self.assertEqual(model.quantize(value, row), model.quantize(value, shuffled))

    def test_pixel_bin(self):
        config = model.Config()
        test = np.array([[[110, 200, 300], [0, 0, 4095]]])
        ref = np.array([[[100, 250, 300], [4095, 0, 0]]])
        seg = np.array([[2, 7]])
        bins = model.pixel_bins(test, ref, seg, config)
        self.assertEqual(bins[0, 0], 1308)
        self.assertEqual(bins[0, 1], 4064)

    def test_bin_fields(self):
        self.assertEqual(model.make_bin(5, 2, 7, 1), 2745)
        self.assertEqual(model.split_bin(2745), (5, 2, 7, 1))


class MapTest(unittest.TestCase):
    def test_bank_map(self):
        self.assertEqual(model.bank_map(model.make_bin(2, 6, 3, 5)), (3, 89, 1))
        self.assertEqual(model.bank_map(model.make_bin(0, 0, 0, 0)), (0, 0, 0))
        self.assertEqual(model.bank_map(model.make_bin(7, 7, 7, 7)), (3, 255, 3))
        self.assertEqual(model.bank_map(model.make_bin(1, 0, 2, 4)), (1, 33, 0))
        self.assertEqual(model.physical_bank(1, 2), 6)

    def test_lookup_map(self):
        self.assertEqual(model.lookup_map(model.make_bin(2, 6, 3, 5)), (89, 13))
        self.assertEqual(model.lookup_map(model.make_bin(2, 6, 2, 5)), (89, 5))
        self.assertEqual(model.lookup_map(model.make_bin(7, 7, 7, 7)), (255, 15))

    def test_bank_map_covers_every_bin_once(self):
        places = {model.bank_map(b) for b in range(model.BINS)}
        self.assertEqual(len(places), model.BINS)
        self.assertEqual({p[0] for p in places}, {0, 1, 2, 3})
        self.assertEqual({p[1] for p in places}, set(range(256)))

    def test_lookup_words_agree_with_bin_map(self):
        rng = np.random.default_rng(13)
        codes = rng.integers(0, 256, model.BINS)
        words = model.lookup_words(codes)
        self.assertEqual(len(words), 256)
        self.assertTrue(all(0 <= w < 1 << 128 for w in words))
        for bin_index in range(model.BINS):
            self.assertEqual(model.lookup_read(words, bin_index), codes[bin_index])
            address, byte = model.lookup_map(bin_index)
            bank, word, _ = model.bank_map(bin_index)
            self.assertEqual(address, word)
            self.assertEqual(byte >> 2, bank)

    def test_count_banks_agree_with_bin_map(self):
        rng = np.random.default_rng(14)
        counts = rng.integers(0, 1 << 16, model.BINS)
        banks = model.count_bank_words(counts)
        for bin_index in range(model.BINS):
            bank, word, lane = model.bank_map(bin_index)
            self.assertEqual((banks[bank][word] >> (16 * lane)) & 0xFFFF, counts[bin_index])


class SmoothTest(unittest.TestCase):
    def test_single_count(self):
        counts = np.zeros(model.BINS, dtype=np.int64)
        centre = model.make_bin(2, 3, 4, 5)
        counts[centre] = 1
        smoothed = model.smooth(counts)
        self.assertEqual(smoothed[centre], 8)
        self.assertEqual(smoothed[model.make_bin(2, 3, 4, 6)], 4)
        self.assertEqual(smoothed[model.make_bin(2, 2, 4, 5)], 4)
        self.assertEqual(smoothed[model.make_bin(2, 3, 5, 6)], 2)
        self.assertEqual(smoothed[model.make_bin(2, 4, 5, 6)], 1)
        self.assertEqual(smoothed[model.make_bin(2, 2, 3, 4)], 1)
        self.assertEqual(smoothed[model.make_bin(2, 3, 4, 7)], 0)
        self.assertEqual(int(np.count_nonzero(smoothed)), 27)
        self.assertEqual(int(smoothed.sum()), 64)

    def test_corner_and_segment_edge(self):
        counts = np.zeros(model.BINS, dtype=np.int64)
        counts[model.make_bin(3, 0, 0, 0)] = 5
        counts[model.make_bin(2, 7, 7, 7)] = 1
        smoothed = model.smooth(counts)
        self.assertEqual(int(smoothed[512 * 3:512 * 4].sum()), 5 * 27)
        self.assertEqual(int(np.count_nonzero(smoothed[512 * 3:512 * 4])), 8)
        self.assertEqual(smoothed[model.make_bin(3, 0, 0, 0)], 40)
        self.assertEqual(smoothed[model.make_bin(3, 1, 1, 1)], 5)
        self.assertEqual(smoothed[model.make_bin(2, 7, 7, 7)], 8)
        self.assertEqual(int(smoothed[512 * 2:512 * 3].sum()), 27)
        self.assertEqual(int(smoothed[:512 * 2].sum() + smoothed[512 * 4:].sum()), 0)

    def test_full_frame_on_one_bin(self):
        counts = np.zeros(model.BINS, dtype=np.int64)
        counts[model.make_bin(0, 4, 4, 4)] = 32768
        smoothed = model.smooth(counts)
        self.assertEqual(smoothed.max(), 1 << 18)
        self.assertEqual(model.log_code_scalar(1 << 18), 0x98)

    def test_linear(self):
        rng = np.random.default_rng(15)
        for _ in range(5):
            a = rng.integers(0, 200, model.BINS)
            b = rng.integers(0, 200, model.BINS)
            self.assertTrue(np.array_equal(model.smooth(a + b), model.smooth(a) + model.smooth(b)))

    def test_against_definition(self):
        rng = np.random.default_rng(16)
        counts = rng.integers(0, 100, model.BINS) * (rng.random(model.BINS) < 0.3)
        self.assertTrue(np.array_equal(model.smooth(counts), brute_smooth(counts)))


class LogCodeTest(unittest.TestCase):
    def test_hand_values(self):
        cases = {0: 0x00, 1: 0x08, 2: 0x10, 3: 0x14, 7: 0x1E, 8: 0x20, 9: 0x21, 15: 0x27,
                 16: 0x28, 24: 0x2C, 1 << 21: 0xB0, (1 << 21) - 1: 0xAF}
        for smoothed, code in cases.items():
            self.assertEqual(model.log_code_scalar(smoothed), code, smoothed)
            self.assertEqual(int(model.log_code(smoothed)), code, smoothed)
        self.assertEqual(int(model.level_of(0xB0)), 44)
        self.assertEqual(int(model.level_of(0x08)), 2)

    def test_vector_matches_scalar(self):
        rng = np.random.default_rng(17)
        values = np.concatenate([np.arange(5000), rng.integers(0, (1 << 21) + 1, 5000)])
        vector = model.log_code(values)
        for value, code in zip(values, vector):
            self.assertEqual(int(code), model.log_code_scalar(value))

    def test_monotonic(self):
        codes = model.log_code(np.arange(1 << 16))
        self.assertTrue(np.all(np.diff(codes) >= 0))


class ThresholdTest(unittest.TestCase):
    def test_hand_example(self):
        hist = np.zeros(model.LEVELS, dtype=np.int64)
        hist[8] = 10
        hist[12] = 30
        hist[20] = 60
        self.assertEqual(model.threshold_of(hist, 6553), 8)
        self.assertEqual(model.threshold_of(hist, 6554), 12)
        self.assertEqual(model.threshold_of(hist, 0), 8)
        self.assertEqual(model.threshold_of(hist, 26214), 12)
        self.assertEqual(model.threshold_of(hist, 26215), 20)
        self.assertEqual(model.threshold_of(hist, 0xFFFF), 20)
        self.assertEqual(model.threshold_of(np.zeros(model.LEVELS, dtype=np.int64), 0x8000), 0)

    def test_flags_of_a_frame(self):
        config = model.Config()
        config.fraction[0] = 0x4000
        config.fraction[1] = 0x3FFF
        bins = np.array([[model.make_bin(0, 4, 4, 4), model.make_bin(0, 4, 4, 4)],
                         [model.make_bin(0, 4, 4, 4), model.make_bin(0, 0, 0, 0)],
                         [model.make_bin(1, 4, 4, 4), model.make_bin(1, 4, 4, 4)],
                         [model.make_bin(1, 4, 4, 4), model.make_bin(1, 7, 0, 0)]])
        frame = model.process_frame(bins, config)
        self.assertEqual(frame.seg_pixels, [4, 4, 0, 0, 0, 0, 0, 0])
        self.assertEqual(frame.thresholds, [11, 8, 0, 0, 0, 0, 0, 0])
        codes, flags = model.flag_pixels(frame, bins)
        self.assertEqual(codes.tolist(), [[44, 44], [44, 32], [44, 44], [44, 32]])
        self.assertEqual(flags.tolist(), [[0, 0], [0, 1], [0, 0], [0, 0]])

    def test_bounds(self):
        rng = np.random.default_rng(18)
        for _ in range(50):
            counts = rng.integers(0, 40, model.BINS) * (rng.random(model.BINS) < 0.2)
            codes = model.log_code(model.smooth(counts))
            fraction = [int(f) for f in rng.integers(0, 1 << 16, 8)]
            hist = model.level_histograms(counts, codes)
            for seg, threshold in enumerate(model.thresholds(counts, codes, fraction)):
                total = int(hist[seg].sum())
                below = int(hist[seg][:threshold].sum())
                self.assertLessEqual(below * 65536, fraction[seg] * total)
                if total:
                    self.assertGreater((below + int(hist[seg][threshold])) * 65536,
                                       fraction[seg] * total)


class ConfigTest(unittest.TestCase):
    def test_register_writes(self):
        config = model.Config(frame_pairs=256)
        config.breakpoints[7, 2, 6] = -1
        writes = config.register_writes()
        self.assertEqual(writes[0], (0x010, 256))
        self.assertEqual(writes[1], (0x020, 0x400))
        self.assertEqual(writes[-1], (0x004, 1))
        self.assertIn((0x3F8, 0x3FF), writes)
        self.assertIn((0x100, 0x340), writes)
        self.assertEqual(len(writes), 1 + 3 + 8 + 168 + 1)
        self.assertEqual(model.id_value(8), 0x4B440508)
        self.assertEqual(model.to_signed(0x340, 10), -192)


class AccumulateProtocolTest(unittest.TestCase):
    def test_normal_frames(self):
        result = model.accumulate_protocol([1, 0, 0, 0, 1, 0, 0, 0], [0, 0, 0, 1, 0, 0, 0, 1], 4)
        self.assertEqual(result.frames, [[0, 1, 2, 3], [4, 5, 6, 7]])
        self.assertEqual(result.errors, 0)

    def test_missing_last(self):
        result = model.accumulate_protocol([1, 0, 0, 0, 0, 0, 1, 0], [0] * 7 + [1], 4)
        self.assertEqual(result.frames, [[0, 1, 2, 3], [6, 7]])
        self.assertEqual(result.discarded, [4, 5])
        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_ACC_DISCARD)

    def test_early_last(self):
        result = model.accumulate_protocol([1, 0, 0, 0], [0, 1, 0, 1], 4)
        self.assertEqual(result.frames, [[0, 1]])
        self.assertEqual(result.discarded, [2, 3])
        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_ACC_DISCARD)

    def test_first_inside_and_missing_first(self):
        result = model.accumulate_protocol([0, 0, 1, 0, 1, 0], [0, 1, 0, 0, 0, 1], 4)
        self.assertEqual(result.frames, [[2, 3, 4, 5]])
        self.assertEqual(result.discarded, [0, 1])
        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_ACC_DISCARD)

    def test_single_pair_frames(self):
        self.assertEqual(model.accumulate_protocol([1, 1], [1, 1], 1).errors, 0)
        self.assertEqual(model.accumulate_protocol([1, 1], [0, 0], 1).frames, [[0], [1]])
        self.assertEqual(model.accumulate_protocol([1, 1], [0, 0], 1).errors, model.ERROR_ACC_LENGTH)
        self.assertEqual(model.accumulate_protocol([1], [1], 4).errors, model.ERROR_ACC_LENGTH)

    def test_open_at_end(self):
        result = model.accumulate_protocol([1, 0], [0, 0], 4)
        self.assertEqual(result.frames, [])
        self.assertEqual(result.open_frame, [0, 1])


class LookupProtocolTest(unittest.TestCase):
    def test_drop_and_discard(self):
        first = [1, 0, 1, 0, 0, 1, 0]
        last = [0, 1, 0, 1, 0, 0, 1]
        gate = [0, 0, 1, 0, 0, 1, 0]
        result = model.lookup_protocol(first, last, gate, 2)
        self.assertEqual([r.accepted for r in result.replays], [False, True, True])
        self.assertEqual([r.beats for r in result.replays], [[0, 1], [2, 3], [5, 6]])
        self.assertEqual(result.discarded, [4])
        self.assertEqual(result.dropped, 1)
        self.assertEqual(result.errors, model.ERROR_DROP | model.ERROR_LKP_DISCARD)

    def test_length_errors(self):
        result = model.lookup_protocol([1, 1, 0, 0, 1], [0, 0, 0, 0, 1], [1, 0, 0, 0, 1], 3)
        self.assertEqual([r.beats for r in result.replays], [[0, 1, 2], [4]])
        self.assertEqual(result.discarded, [3])
        self.assertEqual(result.errors, model.ERROR_LKP_LENGTH | model.ERROR_LKP_DISCARD)


class CaseTest(unittest.TestCase):
    def test_replays_follow_frames(self):
        config = model.Config(frame_pairs=2)
        acc = stream([1, 0, 1, 0], [0, 1, 0, 1])
        acc.test[0:2, :, 0] = 300
        lkp = stream([1, 0, 1, 0, 1, 0], [0, 1, 0, 1, 0, 1], gate=[1, 0, 0, 0, 1, 0])
        lkp.test[:, 0, 0] = 300
        result = model.run_case(config, acc, lkp)
        self.assertEqual(result.errors, model.ERROR_DROP)
        self.assertEqual(result.dropped, 1)
        self.assertEqual(result.flags.tag.tolist(), [0, 1, 4, 5])
        self.assertEqual(result.flags.first.tolist(), [1, 0, 1, 0])
        self.assertEqual(result.flags.last.tolist(), [0, 1, 0, 1])
        self.assertEqual(result.flags.frame.tolist(), [0, 0, 1, 1])
        self.assertEqual(result.flags.code.tolist(), [[0x30, 0], [0x30, 0], [0, 0x30], [0, 0x30]])
        self.assertEqual(result.flags.flag.tolist(), [[0, 1], [0, 1], [1, 0], [1, 0]])
        self.assertEqual(model.expected_error(config, acc, lkp), model.ERROR_DROP)

    def test_too_many_replays(self):
        config = model.Config(frame_pairs=1)
        acc = stream([1], [1])
        lkp = stream([1, 1], [1, 1], gate=[1, 1])
        with self.assertRaises(ValueError):
            model.run_case(config, acc, lkp)


class VectorTest(unittest.TestCase):
    def test_word_layout(self):
        lkp = stream([1], [0], gate=[1], seg=5)
        lkp.test[0] = [[1, 2, 3], [4, 5, 6]]
        lkp.ref[0] = [[7, 8, 9], [10, 11, 0xFFF]]
        lkp.seg[0, 1] = 2
        lkp.tag[0] = 0xBEEF
        word = gen_cases.beat_word(lkp, 0)
        self.assertEqual(word & 0xFFF, 1)
        self.assertEqual((word >> 60) & 0xFFF, 6)
        self.assertEqual((word >> 72) & 0xFFF, 7)
        self.assertEqual((word >> 132) & 0xFFF, 0xFFF)
        self.assertEqual((word >> 144) & 7, 5)
        self.assertEqual((word >> 147) & 7, 2)
        self.assertEqual((word >> 150) & 3, 1)
        self.assertEqual((word >> 152) & 0xFFFF, 0xBEEF)
        self.assertEqual(word >> 168, 1)

    def test_generator_is_repeatable(self):
        a = gen_cases.case_single()
        b = gen_cases.case_single()
        self.assertTrue(np.array_equal(a.acc.test, b.acc.test))
        self.assertTrue(np.array_equal(a.lkp.gate, b.lkp.gate))



class ScalarReferenceTest(unittest.TestCase):
    """Recomputes every flag beat of small cases pixel by pixel with plain integers."""

    @staticmethod
    def pixel_bin(config, test, ref, seg):
        index = []
        for axis in range(3):
            value = ((test[axis] - ref[axis]) * config.gain[axis] + 512) // 1024
            value = min(max(value, -512), 511)
            index.append(sum(1 for b in config.breakpoints[seg][axis] if b <= value))
        return (seg << 9) | (index[2] << 6) | (index[1] << 3) | index[0]

    def check(self, case):
        config = case.config
        frame_pairs = config.frame_pairs
        bins = [[self.pixel_bin(config, [int(v) for v in case.acc.test[i, p]],
                                [int(v) for v in case.acc.ref[i, p]], int(case.acc.seg[i, p]))
                 for p in range(2)] for i in range(len(case.acc))]

        frames = []
        current = None
        for i in range(len(case.acc)):
            if current is None:
                if not case.acc.first[i]:
                    continue
                current = []
            current.append(i)
            if case.acc.last[i] or len(current) == frame_pairs:
                frames.append(current)
                current = None

        tables = []
        for pairs in frames:
            counts = [0] * 4096
            for i in pairs:
                for p in range(2):
                    counts[bins[i][p]] += 1
            smoothed = brute_smooth(np.array(counts))
            codes = [model.log_code_scalar(int(v)) for v in smoothed]
            limits = []
            for seg in range(8):
                hist = [0] * 46
                for b in range(seg * 512, seg * 512 + 512):
                    hist[codes[b] >> 2] += counts[b]
                total = sum(hist)
                limit = 0
                if total:
                    cumulative = 0
                    for level in range(46):
                        cumulative += hist[level]
                        if cumulative * 65536 > config.fraction[seg] * total:
                            limit = level
                            break
                limits.append(limit)
            tables.append((codes, limits))

        expected = []
        number = -1
        active = None
        for i in range(len(case.lkp)):
            if active is None:
                if not case.lkp.first[i]:
                    continue
                active = [bool(case.lkp.gate[i]), 0]
                if active[0]:
                    number += 1
            active[1] += 1
            closing = bool(case.lkp.last[i]) or active[1] == frame_pairs
            if active[0]:
                codes, limits = tables[number]
                beat = []
                for p in range(2):
                    b = self.pixel_bin(config, [int(v) for v in case.lkp.test[i, p]],
                                       [int(v) for v in case.lkp.ref[i, p]], int(case.lkp.seg[i, p]))
                    beat.append((int(codes[b] >> 2 < limits[b >> 9]), codes[b]))
                expected.append((beat, int(case.lkp.tag[i]), int(active[1] == 1), int(closing)))
            if closing:
                active = None

        result = model.run_case(config, case.acc, case.lkp)
        self.assertEqual(len(result.flags), len(expected))
        for index, (beat, tag, first, last) in enumerate(expected):
            self.assertEqual([(int(result.flags.flag[index, p]), int(result.flags.code[index, p]))
                              for p in range(2)], beat)
            self.assertEqual((int(result.flags.tag[index]), int(result.flags.first[index]),
                              int(result.flags.last[index])), (tag, first, last))

    def test_short(self):
        self.check(gen_cases.case_short())

    def test_markers(self):
        self.check(gen_cases.case_markers())

    def test_replay(self):
        self.check(gen_cases.case_replay())

    def test_corners(self):
        self.check(gen_cases.case_corners())


class CaseFileTest(unittest.TestCase):
    """Runs the model again on the stimulus read back from the committed vectors."""

    def assertSameLines(self, model_words, file_words):
        # Report the first mismatch only: a full list diff of 65,536 words takes hours
        for line, (ours, theirs) in enumerate(zip(model_words, file_words)):
            if ours != theirs:
                self.fail(f"word {line}: model {ours:x}, file {theirs:x}")
        self.assertEqual(len(model_words), len(file_words))

    def test_case_files(self):
        for build in gen_cases.CASES:
            name = build.__name__[len("case_"):]
            with self.subTest(case=name):
                base = gen_cases.CASES_DIR / name
                config = gen_cases.config_from_writes(gen_cases.read_hex(f"{base}.config.hex"))
                acc = gen_cases.stream_from_words(gen_cases.read_hex(f"{base}.acc.hex"))
                lkp = gen_cases.stream_from_words(gen_cases.read_hex(f"{base}.lkp.hex"))
                result = model.run_case(config, acc, lkp)
                flags = [gen_cases.flag_word(result.flags, i) for i in range(len(result.flags))]
                self.assertSameLines(flags, gen_cases.read_hex(f"{base}.expect.hex"))
                frames = [gen_cases.frame_word(frame) for frame in result.frames]
                self.assertSameLines(frames, gen_cases.read_hex(f"{base}.frames.hex"))
                status = (result.dropped << 16) | result.errors
                self.assertEqual([status], gen_cases.read_hex(f"{base}.status.hex"))
                self.assertEqual(status & 0x1F, model.expected_error(config, acc, lkp))
                self.assertEqual(config.register_writes(),
                                 [(w >> 32, w & 0xFFFFFFFF)
                                  for w in gen_cases.read_hex(f"{base}.config.hex")])

if __name__ == "__main__":
    unittest.main()
