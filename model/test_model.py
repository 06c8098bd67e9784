import sys
import unittest
from pathlib import Path

import numpy as np

from model import channel
from model import iqc_model as iqc

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(CASES))

import generate  # noqa: E402

RAILS = [[1.000, 0.990], [1.020, 1.015], [0.985, 1.005], [1.010, 0.980]]
IMAGE = channel.polar(0.04, 30.0)
LOOP_GAIN = channel.polar(0.5, 40.0)


def identity_fields(tap=None, taps=iqc.TAPS):
    fields = np.zeros((iqc.LANES, taps, 4), dtype=np.int64)
    fields[:, iqc.history(taps) if tap is None else tap, 0] = 16384
    return fields


def check_filter_case(directory, expected=None):
    """Mismatching lines of dac.hex against the model."""
    words = iqc.read_hex(directory / "tap_words.hex")
    fields = np.array([iqc.unpack_tap_word(w) for w in words]).reshape(iqc.LANES, iqc.TAPS, 4)
    dc = np.array([iqc.unpack_dc_word(w) for w in iqc.read_hex(directory / "dc.hex")])
    stimulus = iqc.read_hex(directory / "smp.hex")
    vectors = np.array([iqc.unpack_vector(w) for w in stimulus])
    valid = np.array([(w >> 192) & 1 for w in stimulus], dtype=bool)
    output = iqc.filter_vectors(vectors, valid, iqc.convert_taps(fields), dc)
    if expected is None:
        expected = iqc.read_hex(directory / "dac.hex")
    return iqc.mismatches(expected, [iqc.pack_vector(v) for v in output])


def image_rejection(fields):
    """Wanted over image power of a tone through the taps and the transmit path, in dB."""
    length = 1024
    tone_bin = 37
    n = np.arange(length + 2 * iqc.LANES)
    tone = channel.quantize(0.5 * np.exp(2j * np.pi * tone_bin * n / length)).reshape(-1, iqc.LANES, 2)
    dac = iqc.filter_vectors(tone, np.ones(len(tone), dtype=bool), iqc.convert_taps(fields),
                             np.zeros((iqc.LANES, 2), dtype=np.int64))
    spectrum = np.abs(np.fft.fft(channel.transmit(dac.reshape(-1, 2)[:length], RAILS, IMAGE))) ** 2
    return 10 * np.log10(spectrum[tone_bin] / spectrum[-tone_bin])


class ModelTest(unittest.TestCase):

    def test_tap_conversion(self):
        self.assertEqual(iqc.convert_taps([16384, 0, 0, 0]).tolist(), [256, 0, 0, 256])
        self.assertEqual(iqc.convert_taps([32, 0, 0, 0]).tolist(), [1, 0, 0, 1])
        self.assertEqual(iqc.convert_taps([-32, 0, 0, 0]).tolist(), [0, 0, 0, 0])
        self.assertEqual(iqc.convert_taps([0, -1000, 0, 3000]).tolist(), [0, 63, 31, 0])
        self.assertEqual(iqc.convert_taps([32767, -32768, 32767, -32768]).tolist(), [511, 0, -512, 0])
        word = iqc.pack_tap_word([16384, -1, 0, -32768])
        self.assertEqual(word, 0x4000FFFF00008000)
        self.assertEqual(iqc.convert_word(word), iqc.pack_coef_word([256, -512, -512, 256]))

    def test_filter_against_float(self):
        rng = np.random.default_rng(11)
        vectors = rng.integers(-2048, 2048, (60, iqc.LANES, 2))
        valid = rng.random(60) > 0.1
        fields = rng.integers(-12000, 12000, (iqc.LANES, iqc.TAPS, 4))
        dc = rng.integers(-2048, 2048, (iqc.LANES, 2))
        coefs = iqc.convert_taps(fields)
        output = iqc.filter_vectors(vectors, valid, coefs, dc)

        window = iqc.windows(vectors, valid) / 2048.0
        scaled = coefs / 256.0
        y_i = np.sum(scaled[..., 0] * window[..., 0] + scaled[..., 1] * window[..., 1], axis=-1) + dc[:, 0] / 2048.0
        y_q = np.sum(scaled[..., 2] * window[..., 0] + scaled[..., 3] * window[..., 1], axis=-1) + dc[:, 1] / 2048.0
        reference = np.clip(np.stack((y_i, y_q), axis=-1) * 2048, -2048, 2047)
        self.assertLessEqual(np.max(np.abs(output - reference)), 0.5)

    def test_window_distribution(self):
        rng = np.random.default_rng(12)
        vectors = rng.integers(-2048, 2048, (10, iqc.LANES, 2))
        valid = np.array([1, 1, 0, 1, 1, 1, 0, 0, 1, 1], dtype=bool)
        stream = iqc.sample_stream(vectors, valid)
        zero_dc = np.zeros((iqc.LANES, 2), dtype=np.int64)
        for taps in (4, 5, 6):
            for tap in range(taps):
                output = iqc.filter_vectors(vectors, valid, iqc.convert_taps(identity_fields(tap, taps)), zero_dc)
                for t in range(1, 9):
                    for lane in range(iqc.LANES):
                        sample = stream[8 * t + lane - iqc.history(taps) + tap]
                        self.assertEqual(output[t - 1, lane].tolist(), sample.tolist())

    def test_word_map(self):
        self.assertEqual((iqc.sets(), iqc.sets(5), iqc.sets(4)), (26, 32, 40))
        self.assertEqual((iqc.history(4), iqc.history(5), iqc.history(6)), (2, 2, 3))
        self.assertEqual((iqc.ahead(4), iqc.ahead(5), iqc.ahead(6)), (1, 2, 2))
        for taps in (4, 5, 6):
            words = [iqc.word_index(s, lane, tap, taps)
                     for s in range(iqc.sets(taps)) for lane in range(iqc.LANES) for tap in range(taps)]
            self.assertEqual(words, list(range(len(words))))
            places = [iqc.bank_location(w) for w in words]
            self.assertLess(max(row for _, row in places), 256)
            for first in range(len(places) - iqc.BANKS + 1):
                self.assertEqual(len({bank for bank, _ in places[first:first + iqc.BANKS]}), iqc.BANKS)

        # at TAPS = 5 a lane is one row of all five banks
        for set_index in (0, 7, 31):
            for lane in range(iqc.LANES):
                places = [iqc.bank_location(iqc.word_index(set_index, lane, tap, 5)) for tap in range(5)]
                self.assertEqual({row for _, row in places}, {8 * set_index + lane})

        # at TAPS = 6 the sixth word shares the bank of the first, one row on
        for lane in range(iqc.LANES):
            first = iqc.bank_location(iqc.word_index(25, lane, 0))
            sixth = iqc.bank_location(iqc.word_index(25, lane, 5))
            self.assertEqual(sixth, (first[0], first[1] + 1))

    def test_packing_and_captures(self):
        self.assertEqual(iqc.history() + iqc.ahead(), iqc.TAPS - 1)
        self.assertEqual(iqc.unpack_coef_word(iqc.pack_coef_word([-512, 511, -1, 0])), [-512, 511, -1, 0])
        self.assertEqual(iqc.window_word([[1, -1], [0, 0], [0, 0], [0, 0], [-2048, 2047]]),
                         0x8007FF << 96 | 0x001FFF)
        self.assertEqual(iqc.tap_window_address(iqc.word_index(25, 7, 5)), 0x66F8)
        self.assertEqual(iqc.tap_window_address(iqc.word_index(31, 7, 4, 5)), 0x4000 + 8 * 1279)

        rng = np.random.default_rng(16)
        vectors = rng.integers(-2048, 2048, (140, iqc.LANES, 2))
        rows = iqc.capture_rows(vectors, 5)
        self.assertEqual(iqc.capture_samples(rows)[8 * 3 + 6].tolist(), vectors[8, 6].tolist())
        row_word = iqc.pack_vector(rows[127])
        banks = iqc.capture_bank_words(row_word)
        self.assertEqual(banks[0] | banks[1] << 64 | banks[2] << 128, row_word)
        self.assertEqual(iqc.capture_address(iqc.DAC_WINDOW, 127, 2), 0x8BF8)
        self.assertEqual(iqc.capture_address(iqc.LOOP_WINDOW, 1, 1), 0xA020)
        valid = np.ones(140, dtype=bool)
        valid[5 + 127] = False
        self.assertTrue(iqc.loop_capture(vectors, valid, 5)[1])
        self.assertFalse(iqc.loop_capture(vectors, valid, 4)[1])
        with self.assertRaises(ValueError):
            iqc.capture_rows(vectors, 13)

    def test_lag_search(self):
        rng = np.random.default_rng(13)
        stream = rng.integers(-1500, 1500, (iqc.SAMPLES + 40, 2))
        loop = channel.loopback(stream, LOOP_GAIN, RAILS, IMAGE)
        for lag in range(-iqc.LAG_LIMIT, iqc.LAG_LIMIT + 1):
            d = stream[20:20 + iqc.SAMPLES]
            u = loop[20 - lag:20 - lag + iqc.SAMPLES]
            self.assertEqual(iqc.lag_search(d, u), lag)

        # a period of one vector ties L with L + 8 and L - 8
        row = rng.integers(-1500, 1500, (iqc.LANES, 2))
        d = np.tile(row, (iqc.ROWS, 1))
        u = np.tile(np.roll(channel.loopback(row, LOOP_GAIN, RAILS, IMAGE), 3, axis=0), (iqc.ROWS, 1))
        self.assertEqual(iqc.lag_search(d, u), -5)

    def test_fit_against_float(self):
        for taps in (4, 5, 6):
            with self.subTest(taps=taps):
                self.check_fit_against_float(taps)

    def check_fit_against_float(self, taps):
        rng = np.random.default_rng(14)
        stream = rng.integers(-1200, 1200, (iqc.SAMPLES + 40, 2))
        loop = channel.loopback(stream, LOOP_GAIN, RAILS, IMAGE)
        d = stream[20:20 + iqc.SAMPLES]
        u = loop[18:18 + iqc.SAMPLES]
        gain = channel.gain_word_fields(LOOP_GAIN)
        fields = identity_fields(taps=taps) + rng.integers(-300, 300, (iqc.LANES, taps, 4))
        mu_shift = 8
        new, lag = iqc.fit(fields, d, u, gain, mu_shift)
        self.assertEqual(lag, 2)

        # floating-point gradient step on the same aligned loopback
        _, v, _ = iqc.fit_terms(fields, d, u, gain, lag)
        v = (v[..., 0] + 1j * v[..., 1]) / 2048.0
        h = (fields[..., 0] + 1j * fields[..., 1]) / 16384.0
        g = (fields[..., 2] + 1j * fields[..., 3]) / 16384.0
        centre = iqc.LANES * np.arange(iqc.FIT_FIRST, iqc.FIT_LAST + 1)[:, None] + np.arange(iqc.LANES)
        target = channel.to_complex(d[centre])
        error = target - np.sum(h * v + g * np.conj(v), axis=2)
        step = 2.0 ** -mu_shift
        h_new = h + step * np.sum(error[:, :, None] * np.conj(v), axis=0)
        g_new = g + step * np.sum(error[:, :, None] * v, axis=0)
        reference = np.stack((h_new.real, h_new.imag, g_new.real, g_new.imag), axis=-1) * 16384
        self.assertLessEqual(np.max(np.abs(new - reference)), 1.0)
        self.assertGreater(np.max(np.abs(new - fields)), 50)

    def test_repeated_fits_converge(self):
        rng = np.random.default_rng(15)
        gain = channel.gain_word_fields(LOOP_GAIN)
        fields = identity_fields()
        rejection = [image_rejection(fields)]
        for _ in range(3):
            signal = 0.5 * (rng.normal(size=140 * 8) + 1j * rng.normal(size=140 * 8)) / np.sqrt(2)
            vectors = channel.quantize(signal).reshape(140, iqc.LANES, 2)
            dac = iqc.filter_vectors(vectors, np.ones(140, dtype=bool), iqc.convert_taps(fields),
                                     np.zeros((iqc.LANES, 2), dtype=np.int64))

            # the loopback lags the DAC by five samples
            loop = channel.loopback(dac.reshape(-1, 2), LOOP_GAIN, RAILS, IMAGE)
            loop = np.concatenate((np.zeros((5, 2), dtype=np.int64), loop[:-5])).reshape(dac.shape)
            loop_rows, invalid = iqc.loop_capture(loop, np.ones(len(loop), dtype=bool), 2)
            self.assertFalse(invalid)
            d = iqc.capture_samples(iqc.capture_rows(dac, 2))
            fields, lag = iqc.fit(fields, d, iqc.capture_samples(loop_rows), gain, 5)
            self.assertEqual(lag, 5)
            rejection.append(image_rejection(fields))
        self.assertLess(rejection[0], 30.0)
        self.assertGreater(rejection[-1], 55.0)

    def test_vectors_up_to_date(self):
        for name, lines in generate.build().items():
            with self.subTest(name=name):
                self.assertEqual((CASES / name).read_text().split(), lines)

    def test_filter_case_check(self):
        directory = CASES / "filter"
        self.assertEqual(check_filter_case(directory), [])

        # the same check must flag a corrupted expectation
        expected = iqc.read_hex(directory / "dac.hex")
        expected[100] ^= 1 << 150
        self.assertEqual(check_filter_case(directory, expected), [100])
        truncated = iqc.read_hex(directory / "dac.hex")[:-1]
        self.assertEqual(check_filter_case(directory, truncated), [len(truncated)])

    def test_fit_cases(self):
        for name, lag in (("fit", -5), ("fit2", -10), ("fit3", -12)):
            directory = CASES / name
            d = np.tile(iqc.unpack_vector(iqc.read_hex(directory / "d_row.hex")[0]), (iqc.ROWS, 1))
            u = np.tile(iqc.unpack_vector(iqc.read_hex(directory / "u_row.hex")[0]), (iqc.ROWS, 1))
            words, found = iqc.fit_words(iqc.read_hex(directory / "start_words.hex"), d, u,
                                         iqc.read_hex(directory / "gain.hex")[0],
                                         iqc.read_hex(directory / "mu_shift.hex")[0])
            self.assertEqual(found, lag)
            self.assertEqual(iqc.read_hex(directory / "expected_lag.hex"), [iqc.lag_field(lag)])
            self.assertEqual(iqc.mismatches(iqc.read_hex(directory / "expected_words.hex"), words), [])

    def test_largest_gradient(self):
        # one sum term is at most 2^19, so 124 of them stay below half the 28-bit limit
        term = iqc.round21(iqc.cmul_conj(np.array([-32768, -32768]), np.array([-2048, -2048])))
        self.assertEqual(term.tolist(), [1 << 19, 0])
        bound = (iqc.FIT_LAST - iqc.FIT_FIRST + 1) << 19
        self.assertLess(bound, 1 << 26)

        # fit3 reaches that bound with every error saturated
        directory = CASES / "fit3"
        fields = np.array([iqc.unpack_tap_word(w) for w in iqc.read_hex(directory / "start_words.hex")])
        d = np.tile(iqc.unpack_vector(iqc.read_hex(directory / "d_row.hex")[0]), (iqc.ROWS, 1))
        u = np.tile(iqc.unpack_vector(iqc.read_hex(directory / "u_row.hex")[0]), (iqc.ROWS, 1))
        gain = iqc.unpack_fields(iqc.read_hex(directory / "gain.hex")[0], 16, 2)
        e, _, grad = iqc.fit_terms(fields.reshape(iqc.LANES, iqc.TAPS, 4), d, u, gain, -12)
        self.assertTrue(np.all((e == 32767) | (e == -32768)))
        self.assertEqual(np.max(np.abs(grad)), bound)

    def test_wordmap_case(self):
        directory = CASES / "wordmap"
        words = iqc.read_hex(directory / "tap_words.hex")
        banks = iqc.read_hex(directory / "bank.hex")
        rows = iqc.read_hex(directory / "row.hex")
        addresses = iqc.read_hex(directory / "address.hex")
        self.assertEqual(len(set(words)), iqc.LANES * iqc.TAPS)
        self.assertEqual(addresses[0], 0x4000 + 8 * iqc.LANES * iqc.TAPS * (iqc.sets() - 1))
        self.assertEqual(addresses[-1], 0x4000 + 8 * (iqc.LANES * iqc.TAPS * iqc.sets() - 1))
        for line, (bank, row, address) in enumerate(zip(banks, rows, addresses)):
            self.assertEqual(address, 0x4000 + 8 * (iqc.BANKS * row + bank))
            if line % iqc.TAPS == 0:
                self.assertEqual(len(set(banks[line:line + iqc.BANKS])), iqc.BANKS)


if __name__ == "__main__":
    unittest.main()
