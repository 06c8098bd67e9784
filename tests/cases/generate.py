#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import channel  # noqa: E402
from model import iqc_model as iqc  # noqa: E402

ONE = 16384
LOWPASS = [1, 4, -17, 21, 22, -128, 252, 717, 252, -128, 22, 21, -17, 4, 1]
FIT_RAILS = [[1.000, 0.990], [1.020, 1.015], [0.985, 1.005], [1.010, 0.980]]
FIT_IMAGE = channel.polar(0.04, 30.0)


# STIMULUS
def uniform_samples(rng, count, low=-2048, high=2047):
    return np.array([[rng.randint(low, high), rng.randint(low, high)] for _ in range(count)], dtype=np.int64)


def band_limited(rng, count, rms):
    """Complex samples from lowpass-filtered integer noise, rms per rail in codes, clipped to 12 bits."""
    taps = np.array(LOWPASS, dtype=np.int64)
    extra = len(taps) - 1
    noise = np.array([[sum(rng.randint(-2048, 2047) for _ in range(4)) for _ in range(2)]
                      for _ in range(count + extra)], dtype=np.int64)
    filtered = np.stack([np.convolve(noise[:, rail], taps, mode="valid") for rail in range(2)], axis=-1)

    # four uniform draws give an rms of 2 x 4096 / sqrt(12) before the filter
    source_rms = 2 * 4096 / math.sqrt(12) * math.sqrt(int(np.sum(taps * taps)))
    scale = int(round(rms * (1 << 20) / source_rms))
    return iqc.saturate(iqc.round_shift(filtered * scale, 20), 12)


def stimulus_lines(vectors, valid, frame):
    values = [(int(f) << 193) | (int(v) << 192) | iqc.pack_vector(vec) for vec, v, f in zip(vectors, valid, frame)]
    return iqc.hex_lines(values, 200)


def vector_lines(vectors):
    return iqc.hex_lines([iqc.pack_vector(vec) for vec in vectors], 192)


def tap_lines(fields):
    return iqc.hex_lines([iqc.pack_tap_word(f) for f in np.asarray(fields).reshape(-1, 4).tolist()], 64)


# TAP WORDS
def tie_fields(rng, low, high):
    """Fields whose four sums all end in exactly half a Q2.8 LSB."""
    while True:
        a, b, c, d = (64 * rng.randint(low, high) + 32 for _ in range(4))
        fields = [(a + d) // 2, (c - b) // 2, (a - d) // 2, (c + b) // 2]
        if all(-32768 <= f <= 32767 for f in fields):
            return fields


def extreme_fields(rng):
    return [rng.choice([-32768, -32767, -16384, 0, 16384, 32767]) for _ in range(4)]


def random_fields(rng, limit):
    return [rng.randint(-limit, limit - 1) for _ in range(4)]


def near_identity(rng, h_spread, g_spread, outer):
    lane = []
    for tap in range(iqc.TAPS):
        if tap == iqc.history():
            lane.append([ONE + rng.randint(-h_spread, h_spread), rng.randint(-h_spread, h_spread),
                         rng.randint(-g_spread, g_spread), rng.randint(-g_spread, g_spread)])
        else:
            lane.append(random_fields(rng, outer))
    return lane


def filter_set(rng):
    identity = [[ONE, 0, 0, 0] if tap == iqc.history() else [0, 0, 0, 0] for tap in range(iqc.TAPS)]
    inverted = [[-32768, 0, 0, 0] if tap == iqc.history() else random_fields(rng, 2048) for tap in range(iqc.TAPS)]
    lanes = [
        identity,
        near_identity(rng, 800, 700, 300),
        [random_fields(rng, 32768) for _ in range(iqc.TAPS)],
        [extreme_fields(rng) for _ in range(iqc.TAPS)],
        [random_fields(rng, 8192) for _ in range(iqc.TAPS)],
        [tie_fields(rng, -520, 520) for _ in range(iqc.TAPS)],
        inverted,
        [random_fields(rng, 32768) for _ in range(iqc.TAPS)],
    ]
    dc = [[0, 0], [rng.randint(-40, 40), rng.randint(-40, 40)], [2047, -2048], [-2048, 2047],
          [rng.randint(-2048, 2047), rng.randint(-2048, 2047)], [rng.randint(-200, 200), rng.randint(-200, 200)],
          [0, 0], [rng.randint(-2048, 2047), rng.randint(-2048, 2047)]]
    return np.array(lanes, dtype=np.int64), np.array(dc, dtype=np.int64)


# FILTER CASE
def filter_case():
    rng = random.Random(1)
    fields, dc = filter_set(rng)
    count = 400
    samples = np.zeros((count, iqc.LANES, 2), dtype=np.int64)
    valid = np.ones(count, dtype=bool)

    def put(first, last, values):
        samples[first:last] = np.asarray(values).reshape(last - first, iqc.LANES, 2)

    put(0, 50, uniform_samples(rng, 50 * 8))
    put(50, 100, band_limited(rng, 50 * 8, 700))
    put(100, 140, [[rng.choice([-2048, 2047]), rng.choice([-2048, 2047])] for _ in range(40 * 8)])
    put(140, 160, np.full((20 * 8, 2), -2048))
    put(160, 180, np.full((20 * 8, 2), 2047))
    put(180, 200, np.zeros((20 * 8, 2)))
    for first in range(200, count, 25):
        if rng.random() < 0.5:
            put(first, first + 25, uniform_samples(rng, 25 * 8))
        else:
            put(first, first + 25, band_limited(rng, 25 * 8, rng.choice([300, 1000, 1600])))

    # invalid vectors carry data that must be ignored
    valid[250:260] = False
    for t in range(200, count):
        if rng.random() < 0.08:
            valid[t] = False
    valid[count - 1] = False
    frame = np.zeros(count, dtype=bool)
    frame[::128] = True

    dac = iqc.filter_vectors(samples, valid, iqc.convert_taps(fields), dc)
    return {
        "filter/tap_words.hex": tap_lines(fields),
        "filter/dc.hex": iqc.hex_lines([iqc.pack_dc_word(x) for x in dc.tolist()], 24),
        "filter/smp.hex": stimulus_lines(samples, valid, frame),
        "filter/dac.hex": vector_lines(dac),
    }


# CONVERSION CASE
def convert_case():
    rng = random.Random(2)
    fields = [tie_fields(rng, -520, 520) for _ in range(8)]
    fields += [extreme_fields(rng) for _ in range(8)]
    fields += [random_fields(rng, 32768) for _ in range(48)]
    words = [iqc.pack_tap_word(f) for f in fields]
    return {
        "convert/tap_words.hex": iqc.hex_lines(words, 64),
        "convert/coef_words.hex": iqc.hex_lines([iqc.convert_word(w) for w in words], 40),
    }


# FIT CASES
def drift_start(seed, level):
    """Start set near identity and a random stimulus row within +-level."""
    rng = random.Random(seed)
    fields = np.array([near_identity(rng, 600, 400, 200) for _ in range(iqc.LANES)], dtype=np.int64)
    row = uniform_samples(rng, iqc.LANES, -level, level)
    return fields, row


def q14(value):
    return int(np.clip(value * ONE, -32768, 32767))


def correlated_start(seed):
    """Full-scale row of random signs, with taps that add every window sample in phase with the centre."""
    rng = random.Random(seed)
    row = np.array([[rng.choice([-2048, 2047]) for _ in range(2)] for _ in range(iqc.LANES)], dtype=np.int64)
    signs = np.sign(row)
    fields = np.zeros((iqc.LANES, iqc.TAPS, 4), dtype=np.int64)
    for lane in range(iqc.LANES):
        centre = complex(*signs[lane])
        for tap in range(iqc.TAPS):
            other = complex(*signs[(lane - iqc.history() + tap) % iqc.LANES])

            # h = 2 x_centre / x_other, so every tap adds twice the centre sample
            h = centre * other.conjugate()
            fields[lane, tap, 0:2] = [q14(h.real), q14(h.imag)]

            # From lane 4 on, g starts at 0.25 along its own gradient, so the fit saturates it.
            if lane >= iqc.LANES // 2:
                g = -centre * other / 8
                fields[lane, tap, 2:4] = [q14(g.real), q14(g.imag)]
    return fields, row


def inside_start(seed, level):
    """Correlated taps under a row of +-level, and DC words that put every DAC rail one code inside full scale."""
    fields, row = correlated_start(seed)
    row = np.sign(row) * level
    vectors = np.repeat(row[None], 3, axis=0)
    plain = iqc.filter_vectors(vectors, np.ones(3, dtype=bool), iqc.convert_taps(fields),
                               np.zeros((iqc.LANES, 2), dtype=np.int64))[0]

    # DC adds whole codes after the rounding, so it moves each rail by exactly its own value.
    target = np.where(row > 0, 2046, -2047)
    return fields, row, target - plain


def fit_case(name, start, gain, delay, mu_shift):
    fields, row = start[0:2]
    dc = start[2] if len(start) > 2 else np.zeros((iqc.LANES, 2), dtype=np.int64)
    vectors = np.repeat(row[None], 3, axis=0)
    d_row = iqc.filter_vectors(vectors, np.ones(3, dtype=bool), iqc.convert_taps(fields), dc)[0]

    # the loopback row is the channel output, delayed by whole samples within the period
    u_row = np.roll(channel.loopback(d_row, gain, FIT_RAILS, FIT_IMAGE), delay, axis=0)
    d = np.tile(d_row, (iqc.ROWS, 1))
    u = np.tile(u_row, (iqc.ROWS, 1))
    gain_word = iqc.pack_gain(channel.gain_word_fields(gain))
    words = [iqc.pack_tap_word(f) for f in fields.reshape(-1, 4).tolist()]
    new_words, lag = iqc.fit_words(words, d, u, gain_word, mu_shift)
    files = {
        name + "/smp_row.hex": vector_lines([row]),
        name + "/d_row.hex": vector_lines([d_row]),
        name + "/u_row.hex": vector_lines([u_row]),
        name + "/start_words.hex": iqc.hex_lines(words, 64),
        name + "/gain.hex": iqc.hex_lines([gain_word], 32),
        name + "/mu_shift.hex": iqc.hex_lines([mu_shift], 4),
        name + "/expected_lag.hex": iqc.hex_lines([iqc.lag_field(lag)], 8),
        name + "/expected_words.hex": iqc.hex_lines(new_words, 64),
    }
    if len(start) > 2:
        files[name + "/dc.hex"] = iqc.hex_lines([iqc.pack_dc_word(x) for x in dc.tolist()], 24)
    return files


# WORD MAP
def wordmap_case():
    rng = random.Random(6)
    set_index = iqc.sets() - 1
    fields = [random_fields(rng, 32768) for _ in range(iqc.LANES * iqc.TAPS)]
    places = [iqc.word_index(set_index, lane, tap) for lane in range(iqc.LANES) for tap in range(iqc.TAPS)]
    return {
        "wordmap/tap_words.hex": tap_lines(fields),
        "wordmap/bank.hex": iqc.hex_lines([iqc.bank_location(w)[0] for w in places], 4),
        "wordmap/row.hex": iqc.hex_lines([iqc.bank_location(w)[1] for w in places], 8),
        "wordmap/address.hex": iqc.hex_lines([iqc.tap_window_address(w) for w in places], 16),
    }


# WORKLOAD
def workload_case():
    rng = random.Random(4)
    count = 2000
    samples = band_limited(rng, count * iqc.LANES, 1024).reshape(count, iqc.LANES, 2)
    frame = np.zeros(count, dtype=bool)
    frame[::256] = True
    return {"workload/smp.hex": stimulus_lines(samples, np.ones(count, dtype=bool), frame)}


def build():
    files = {}
    files.update(filter_case())
    files.update(convert_case())
    files.update(fit_case("fit", drift_start(3, 1800), channel.polar(0.5, 40.0), 3, 6))
    files.update(fit_case("fit2", drift_start(5, 700), channel.polar(2.0, -20.0), 6, 3))
    files.update(fit_case("fit3", correlated_start(11), channel.polar(0.5, 40.0), 4, 8))
    files.update(fit_case("fit4", inside_start(11, 170), channel.polar(0.5, 48.0), 4, 8))
    files.update(wordmap_case())
    files.update(workload_case())
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    args = parser.parse_args()
    for name, lines in build().items():
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
