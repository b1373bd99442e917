"""Tests of the reference model and of the committed cases."""

import os
import random
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import lce_model as lce  # noqa: E402
from lce_model import Beat, Config, Record  # noqa: E402


def uniform_entries(count=31):
    freq = (1 << 16) // count
    return [(freq * i, freq) for i in range(count)] + [(0xFFFF, 1)] * (lce.SYMBOLS - count)


def flat_config(**fields):
    theta = [[8] * lce.BUCKETS for _ in range(lce.LAMBDAS)]
    return Config(theta=theta, cdf=uniform_entries() * lce.BUCKETS, **fields)


def beat_of(records, last=False):
    return Beat(tuple(records), last)


class QuantizerTest(unittest.TestCase):

    def test_examples(self):
        # (latent, mean, weight code, q_left, theta, q), worked by hand from the formula
        examples = [
            (0x013, 0, 0, 0, 8, 1),        # 1.1875 + 0.5 -> 1
            (-19, 0, 0, 0, 8, -1),
            (0x010, 0, 2, 3, 8, -1),       # 1 - 1.5 = -0.5, 0.5 + 0.5 -> -1
            (0x010, 0, 2, 3, 7, 0),        # 0.5 + 0.4375 -> 0
            (40, 0, 1, -2, 0, 3),          # 2.5 + 0.5 = 3.0
            (-8, 0, 0, 0, 8, -1),
            (-8, 0, 0, 0, 7, 0),
            (0, 0, 3, 0, 15, 0),
            (1, 0, 0, 0, 15, 1),           # 0.0625 + 0.9375 -> 1
            (-1, 0, 0, 0, 0, 0),
            (100, -100, 3, 10, 4, 5),      # 12.5 - 7.5 = 5.0, + 0.25 -> 5
            (2047, -2048, 0, 0, 0, 255),   # 255.9375 -> 255
            (2047, -2048, 0, 0, 1, 255),   # 256.0 held at 255
            (-2048, 2047, 0, 0, 15, -255), # -255.9375 - 0.9375 -> -256 held
            (2047, -2048, 3, 255, 0, 64),  # 255.9375 - 191.25 = 64.6875
            (2047, -2048, 3, -255, 0, 255),
        ]
        for latent, mean, weight, q_left, theta, q in examples:
            with self.subTest(latent=latent, mean=mean, weight=weight, q_left=q_left, theta=theta):
                self.assertEqual(lce.quantize(latent, mean, weight, q_left, theta), q)
                if abs(q) < 255:
                    self.assertEqual(lce.quantize_rational(latent, mean, weight, q_left, theta), q)
                    self.assertEqual(lce.quantize_datapath(latent - mean, weight, q_left, theta), q)

    def test_unheld_values(self):
        self.assertEqual(lce.quantize_datapath(4095, 0, 0, 1), 256)
        self.assertEqual(lce.quantize_datapath(4095, 3, -255, 15), 448)
        self.assertEqual(lce.quantize_datapath(-4095, 3, 255, 15), -448)
        self.assertEqual(lce.quantize_datapath(-4095, 3, 255, 0), -447)
        self.assertEqual(lce.hold(448), 255)
        self.assertEqual(lce.hold(-448), -255)

    def test_forms_agree_exhaustively(self):
        # every D, weight code, q_left and theta; D runs as one integer array per combination
        import numpy
        d = numpy.arange(-4095, 4096, dtype=numpy.int64)
        for weight in range(4):
            for q_left in range(-255, 256):
                for theta in range(16):
                    datapath = lce.quantize_datapath(d, weight, q_left, theta)
                    reference = lce.quantize_sixteenths(d, weight, q_left, theta)
                    if not numpy.array_equal(datapath, reference):
                        bad = int(numpy.flatnonzero(datapath != reference)[0]) - 4095
                        self.fail(f"forms differ at D={bad} c={weight} q_left={q_left} T={theta}")

    def test_datapath_scalar_matches_array(self):
        import numpy
        rng = random.Random(7)
        for _ in range(2000):
            d, weight, q_left, theta = (rng.randrange(-4095, 4096), rng.randrange(4),
                                        rng.randrange(-255, 256), rng.randrange(16))
            array = lce.quantize_datapath(numpy.array([d], dtype=numpy.int64), weight, q_left, theta)
            self.assertEqual(int(array[0]), lce.quantize_datapath(d, weight, q_left, theta))

    def test_rational_form_on_every_residual(self):
        for r in range(-7155, 7156):
            q_left = max(-255, min(255, -(r // 12)))
            d = r + 12 * q_left
            mean = -((d + 1) // 2)
            latent = d + mean
            self.assertTrue(-4095 <= d <= 4095 and -2048 <= latent <= 2047 and -2048 <= mean <= 2047)
            for theta in range(16):
                self.assertEqual(lce.quantize_rational(latent, mean, 3, q_left, theta),
                                 lce.quantize_sixteenths(d, 3, q_left, theta), (r, theta))

    def test_neighbour_chain(self):
        theta = [5] * lce.BUCKETS
        records = [
            Record(latent=80, mean=0, bucket=0, row_start=0, weight=2),    # 5 - 0 -> 5
            Record(latent=80, mean=0, bucket=0, row_start=0, weight=2),    # 5 - 2.5 = 2.5 -> 2
            Record(latent=0, mean=-32, bucket=0, row_start=0, weight=3),   # 2 - 1.5 = 0.5 -> 0
            Record(latent=-48, mean=0, bucket=0, row_start=0, weight=1),   # -3 -> -3
            Record(latent=80, mean=0, bucket=0, row_start=1, weight=3),    # row start: 5
        ]
        self.assertEqual(lce.quantize_lane(records, theta, 0), [5, 2, 0, -3, 5])
        self.assertEqual(lce.quantize_lane(records[1:], theta, -8), [9, -5, -2, 5])


class SymbolTest(unittest.TestCase):

    def test_exp_golomb(self):
        self.assertEqual(lce.exp_golomb(0), (1, 0b1))
        self.assertEqual(lce.exp_golomb(4), (5, 0b00101))
        self.assertEqual(lce.exp_golomb(1), (3, 0b010))
        self.assertEqual(lce.exp_golomb(240), (15, 241))

    def test_symbols(self):
        self.assertEqual(lce.symbol_of(0), (15, 0, 0))
        self.assertEqual(lce.symbol_of(14), (29, 0, 0))
        self.assertEqual(lce.symbol_of(-14), (1, 0, 0))
        self.assertEqual(lce.symbol_of(15), (30, 1, 1))
        self.assertEqual(lce.symbol_of(-16), (0, 3, 2))
        self.assertEqual(lce.symbol_of(255), (30, 15, 241))
        self.assertEqual(lce.symbol_of(-255), (0, 15, 241))
        for q in range(-255, 256):
            index, _, value = lce.symbol_of(q)
            self.assertEqual(lce.q_of_symbol(index, value - 1 if value else 0), q)

    def test_escape_steps(self):
        self.assertEqual(lce.escape_steps(15, 0b000000011110001), [(8, 0b00000001), (7, 0b1110001)])
        self.assertEqual(lce.escape_steps(9, 0b000010110), [(8, 0b00001011), (1, 0)])
        self.assertEqual(lce.escape_steps(5, 0b00101), [(5, 0b00101)])


class CostTest(unittest.TestCase):

    def test_examples(self):
        self.assertEqual(lce.symbol_cost(0x8000), 16)
        self.assertEqual(lce.symbol_cost(0x0C00), 72)
        self.assertEqual(lce.symbol_cost(1), 256)
        self.assertEqual(lce.symbol_cost(3), 232)      # e = 1, m = 0b1000
        self.assertEqual(lce.symbol_cost(0xFFFF), 1)
        self.assertEqual(lce.symbol_cost(0x0013), 16 * 12 - 3)   # e = 4, m = 0b0011
        self.assertEqual(lce.escape_cost(lce.exp_golomb(4)[0]), 80)

    def test_group_total(self):
        config = flat_config()
        records = [Record(latent=16 * q, mean=0, bucket=0, row_start=1, weight=0) for q in (0, 15, -20)]
        # uniform freq 2114: e = 11, m = bits 10..7 = 0b0000 -> 80; escapes v = 0 and v = 5
        self.assertEqual(lce.pass_cost(config, records, [0, 15, -20]), 80 + 80 + 16 + 80 + 16 * 5)


class RateTest(unittest.TestCase):

    def test_steps(self):
        budget, dead_band, beats = 100, 40, 10
        self.assertEqual(lce.decide_lambda(3, 1000 + 40 + 1, beats, budget, dead_band), 4)
        self.assertEqual(lce.decide_lambda(3, 1000 + 40, beats, budget, dead_band), 3)
        self.assertEqual(lce.decide_lambda(3, 1000 - 40, beats, budget, dead_band), 3)
        self.assertEqual(lce.decide_lambda(3, 1000 - 41, beats, budget, dead_band), 2)
        self.assertEqual(lce.decide_lambda(3, 1000, beats, budget, 0), 3)

    def test_saturation(self):
        self.assertEqual(lce.decide_lambda(7, 1 << 19, 256, 0, 0), 7)
        self.assertEqual(lce.decide_lambda(0, 0, 256, 0xFFFF, 0xFFFF), 0)
        self.assertEqual(lce.decide_lambda(0, 1, 1, 0, 0), 1)
        self.assertEqual(lce.decide_lambda(7, 0, 1, 1, 0), 6)

    def test_budget_width(self):
        # 0xFFFF per beat over 256 beats is 24 bits
        self.assertEqual(lce.decide_lambda(4, 507904, 256, 0xFFFF, 0xFFFF), 3)
        self.assertEqual(lce.decide_lambda(4, 507904, 1, 0xFFFF, 0xFFFF), 5)

    def test_lambda_sequence_of_case(self):
        config, beats, results, _ = gen_cases.build("lambda")
        previous = None
        for result in results:
            expected = config.lambda_init if result.first else previous
            self.assertEqual(result.lambda_first, expected)
            self.assertEqual(result.lam, lce.decide_lambda(expected, result.total, result.beats,
                                                           config.group_budget, config.dead_band))
            previous = result.lam
        lambdas = [result.lam for result in results]
        self.assertIn(7, lambdas)
        self.assertIn(0, lambdas)
        self.assertTrue(any(r.lambda_first == 7 and r.lam == 7 for r in results))
        self.assertTrue(any(r.lambda_first == 0 and r.lam == 0 for r in results))


class CoderTest(unittest.TestCase):

    def roundtrip(self, entries, symbols):
        encoder = lce.RangeEncoder()
        for index, escape in symbols:
            encoder.encode(*entries[index])
            if index in (lce.ESCAPE_LOW, lce.ESCAPE_HIGH):
                encoder.escape(*lce.exp_golomb(escape))
        data = encoder.flush()
        decoder = lce.RangeDecoder(data)
        for index, escape in symbols:
            self.assertEqual(decoder.decode(entries), index)
            if index in (lce.ESCAPE_LOW, lce.ESCAPE_HIGH):
                self.assertEqual(decoder.escape(), escape)
        self.assertEqual(decoder.position, len(data))
        return encoder, data

    def test_empty_flush(self):
        self.assertEqual(lce.RangeEncoder().flush(), bytes(5))

    def test_hand_example(self):
        # r = 0xFFFF, low = 0xFFFE0001, range = 0xFFFF: the first shift holds 0xFF back, the second
        # releases the leading zero and it, the flush writes 0xFE and the rest of low
        encoder = lce.RangeEncoder()
        encoder.encode(0xFFFF, 1)
        self.assertEqual((encoder.low, encoder.range, encoder.cache, encoder.outstanding),
                         (0x00010000, 0xFFFF0000, 0xFE, 1))
        self.assertEqual(encoder.flush(), bytes([0x00, 0xFF, 0xFE, 0x00, 0x01, 0x00, 0x00]))

    def test_bypass_hand_example(self):
        encoder = lce.RangeEncoder()
        encoder.bypass(8, 0xFF)
        self.assertEqual((encoder.low, encoder.range), (0xFFFF0100, 0xFFFFFF00))
        self.assertEqual(bytes(encoder.output), bytes([0x00]))
        self.assertEqual(encoder.cache, 0xFE)

    def test_random_roundtrip(self):
        rng = random.Random(11)
        for trial in range(300):
            entries = gen_cases.random_entries(rng)
            symbols = []
            for _ in range(rng.randrange(0, 200)):
                index = rng.randrange(31)
                escape = rng.randrange(241) if index in (lce.ESCAPE_LOW, lce.ESCAPE_HIGH) else 0
                symbols.append((index, escape))
            with self.subTest(trial=trial):
                self.roundtrip(entries, symbols)

    def test_escape_lengths(self):
        entries = uniform_entries()
        for v in (0, 1, 2, 6, 7, 14, 15, 30, 31, 62, 63, 126, 127, 239, 240):
            self.roundtrip(entries, [(0, v), (30, v), (15, 0), (30, 240 - v)])

    def test_carry_runs(self):
        config = Config(theta=gen_cases.extreme_theta(), cdf=gen_cases.extreme_table())
        entries = config.cdf[gen_cases.STEER_BUCKET * lce.SYMBOLS:(gen_cases.STEER_BUCKET + 1) * lce.SYMBOLS]
        rng = random.Random(12)
        for pattern in ((8, 0xFF, 30, 0x80), (8, 0x00, 30, 0x40)):
            values = gen_cases.steered_q(config, pattern, 120, rng)
            symbols = [(lce.symbol_of(q)[0], abs(q) - 15 if abs(q) >= 15 else 0) for q in values]
            encoder, data = self.roundtrip(entries, symbols)
            if pattern[1] == 0xFF:
                self.assertGreaterEqual(encoder.longest_run, 20)
                self.assertIn(b"\xff" * 20, data)
            else:
                self.assertGreaterEqual(encoder.longest_carried_run, 20)
                self.assertIn(b"\x00" * 20, data)

    def test_carry_through_run(self):
        encoder = lce.RangeEncoder()
        encoder.cache, encoder.outstanding, encoder.low = 0x12, 6, 0x100000000
        encoder.shift_low()
        self.assertEqual(bytes(encoder.output), bytes([0x13, 0, 0, 0, 0, 0]))
        encoder = lce.RangeEncoder()
        encoder.cache, encoder.outstanding, encoder.low = 0x12, 6, 0x7F000000
        encoder.shift_low()
        self.assertEqual(bytes(encoder.output), bytes([0x12] + [0xFF] * 5))
        self.assertEqual((encoder.cache, encoder.outstanding), (0x7F, 1))


class BitstreamTest(unittest.TestCase):

    def test_trailer_layout(self):
        value = lce.trailer_value([1, 2, 3, 4, 5, 6, 7, 0xFFF], 5, 256, True, False, 0xBEEF)
        words = lce.trailer_words(value)
        self.assertEqual(words[0], (8, False, 0x6005004003002001))
        self.assertEqual(words[1], (8, True, 0x700 | 0xFFF << 20 | 5 << 32 | 256 << 35 | 1 << 44 | 0xBEEF << 46))
        fields = lce.parse_trailer(value)
        self.assertEqual(fields["byte_counts"], [1, 2, 3, 4, 5, 6, 7, 0xFFF])
        self.assertEqual((fields["lambda"], fields["beats"], fields["eof"], fields["abort"], fields["seq"]),
                         (5, 256, 1, 0, 0xBEEF))

    def test_abort_pair(self):
        self.assertEqual(lce.abort_pair(0x1234), [(8, False, 0), (8, True, 1 << 45 | 0x1234 << 46)])

    def test_packing(self):
        words = lce.pack_words(3, bytes(range(1, 12)))
        self.assertEqual(words, [(3, False, 0x0807060504030201), (3, False, 0x0B0A09)])

    def test_groups(self):
        record = Record(latent=0, mean=0, bucket=0, row_start=0, weight=0)
        beats = [beat_of([record] * 4, i in (0, 2, 259, 771)) for i in range(772)]
        groups = [(len(group), first, eof) for group, first, eof in lce.split_groups(beats)]
        self.assertEqual(groups, [(1, True, True), (2, True, True), (256, True, False), (1, False, True),
                                  (256, True, False), (256, False, True)])

    def test_substreams_of_short_group(self):
        config = flat_config()
        records = [Record(latent=16 * (lane + 1), mean=0, bucket=0, row_start=0, weight=0) for lane in range(4)]
        results = lce.encode_stream(config, [beat_of(records, True)], seq_start=0xFFFF)
        result = results[0]
        for k in range(1, 8, 2):
            self.assertEqual(result.substreams[k], bytes(5))
        self.assertEqual(result.seq, 0xFFFF)
        self.assertEqual(lce.parse_trailer(result.words[-2][2] | result.words[-1][2] << 64)["beats"], 1)

    def test_substream_assignment(self):
        config = flat_config()
        lanes = []
        for lane in range(4):
            lanes.append([Record(latent=16 * ((lane * 7 + p) % 29 - 14), mean=0, bucket=0, row_start=0, weight=0)
                          for p in range(9)])
        beats = [beat_of([lanes[k][p] for k in range(4)], p == 8) for p in range(9)]
        result = lce.encode_stream(config, beats)[0]
        entries = uniform_entries()
        for lane in range(4):
            for parity in range(2):
                decoder = lce.RangeDecoder(result.substreams[2 * lane + parity])
                expected = [lce.symbol_of(r.latent // 16)[0] for r in lanes[lane][parity::2]]
                self.assertEqual([decoder.decode(entries) for _ in expected], expected)

    def test_sequence_and_frames(self):
        config = flat_config(lambda_init=6, group_budget=0, dead_band=0)
        record = Record(latent=100, mean=0, bucket=0, row_start=0, weight=1)
        beats = [beat_of([record] * 4, i in (299, 300)) for i in range(301)]
        results = lce.encode_stream(config, beats, seq_start=0xFFFE)
        self.assertEqual([r.seq for r in results], [0xFFFE, 0xFFFF, 0])
        self.assertEqual([(r.lambda_first, r.lam) for r in results], [(6, 7), (7, 7), (6, 7)])
        # the second group continues the neighbour chain, the next frame restarts it
        self.assertEqual(results[1].q[0][0], lce.quantize(100, 0, 1, results[0].q[0][-1], 8))
        self.assertEqual(results[2].q[0][0], lce.quantize(100, 0, 1, 0, 8))

    def test_abort_in_stream(self):
        _, beats, results, _ = gen_cases.build("reset")
        frames = lce.frames_of(beats)
        cut = results[0].words + [w for w in results[1].words if w[0] < 8][:3]
        cut += [(8, False, 0x1234)]  # first word of a trailer cut by the reset
        cut += lce.abort_pair(1)
        config = gen_cases.build("reset")[0]
        second = lce.encode_stream(config, beats[len(frames[0]):], seq_start=2)
        decoded = lce.decode_stream(config, cut + lce.stream_words(second), frames)
        self.assertEqual([group.seq for group in decoded], [0, 2, 3])
        self.assertEqual([group.q for group in decoded], [results[0].q, results[2].q, results[3].q])


class RegisterTest(unittest.TestCase):

    def test_writes(self):
        theta = [[(5 * lam + 3 * bucket + bucket // 8) % 16 for bucket in range(32)] for lam in range(8)]
        config = Config(theta=theta, cdf=gen_cases.laplace_table(gen_cases.bucket_scale),
                        lambda_init=3, group_budget=0x1234, dead_band=0x56)
        writes = config.register_writes()
        self.assertEqual(len(writes), 32 + 1 + 1024 + 4)
        self.assertEqual([a for a, _ in writes[:32]], [0x100 + 4 * i for i in range(32)])
        self.assertEqual(writes[32], (0x020, 0x000F0000))
        self.assertTrue(all(a == 0x024 for a, _ in writes[33:33 + 1024]))
        self.assertEqual(writes[33 + 37], (0x024, config.cdf[37][1] << 16 | config.cdf[37][0]))
        self.assertEqual(writes[-4:], [(0x008, 3), (0x00C, 0x1234), (0x010, 0x56), (0x000, 1)])
        # lambda 1, bucket 9: THETA[5], bits 7:4; lambda 7, bucket 31: THETA[31], bits 31:28
        self.assertEqual((writes[5][1] >> 4) & 0xF, config.theta[1][9])
        self.assertEqual(writes[31][1] >> 28, config.theta[7][31])
        for i, (_, data) in enumerate(writes[:32]):
            for bucket in range(8 * (i % 4), 8 * (i % 4) + 8):
                self.assertEqual((data >> (4 * (bucket % 8))) & 0xF, theta[i // 4][bucket])
        self.assertEqual(Config.from_register_writes(writes), config)

    def test_sram_image(self):
        config = Config(theta=gen_cases.falling_theta(), cdf=gen_cases.laplace_table(gen_cases.bucket_scale))
        words = config.cdf_sram_words()
        bucket, index = 13, 22
        entry = bucket * 32 + index
        value = (words[entry >> 2] >> (32 * (entry & 3))) & 0xFFFFFFFF
        self.assertEqual(value, config.entry(bucket, index)[1] << 16 | config.entry(bucket, index)[0])


class CaseTest(unittest.TestCase):

    def read_case(self, name):
        folder = os.path.join(ROOT, "tests", "cases", name)
        texts = {}
        for file_name in ("cfg.hex", "in.hex", "out.hex"):
            with open(os.path.join(folder, file_name)) as handle:
                texts[file_name] = handle.read()
        return texts

    def test_files_match_generator(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                _, _, _, files = gen_cases.build(name)
                texts = self.read_case(name)
                for file_name, text in files.items():
                    self.assertTrue(text.startswith("// Generated by model/gen_cases.py"))
                    self.assertEqual(texts[file_name], text, f"{name}/{file_name} is stale")

    def test_cases_decode(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                texts = self.read_case(name)
                config = Config.from_register_writes(gen_cases.parse_cfg(texts["cfg.hex"]))
                beats = gen_cases.parse_in(texts["in.hex"])
                words = gen_cases.parse_out(texts["out.hex"])
                results = lce.encode_stream(config, beats)
                self.assertEqual(lce.stream_words(results), words)
                frames = lce.frames_of(beats)
                decoded = lce.decode_stream(config, words, frames)
                self.assertEqual([group.q for group in decoded], [result.q for result in results])
                self.assertEqual([group.seq for group in decoded], list(range(len(results))))
                records = [record for frame in frames for beat in frame for record in beat]
                rebuilt = []
                for group in decoded:
                    for position in range(group.beats):
                        rebuilt += [(group.reconstruction[lane][position], group.q[lane][position])
                                    for lane in range(lce.LANES)]
                for record, (value, q) in zip(records, rebuilt):
                    if abs(q) < lce.Q_HOLD:
                        self.assertLessEqual(abs(record.latent - value), 15)

    def test_case_coverage(self):
        _, _, results, _ = gen_cases.build("extreme")
        self.assertGreaterEqual(max(max(r.byte_counts) for r in results), 500)
        self.assertIn(1, [r.beats for r in results])
        _, beats, results, _ = gen_cases.build("short")
        self.assertEqual([len(frame) for frame in lce.frames_of(beats)], [1, 2, 37, 257])
        _, beats, results, _ = gen_cases.build("workload")
        self.assertEqual((len(results), len(beats)), (12, 3072))
        self.assertGreater(len({r.lam for r in results}), 1)


if __name__ == "__main__":
    unittest.main()
