import numpy as np

# PARAMETERS
TAPS = 6
LANES = 8
BANKS = 5
ROWS = 128
SAMPLES = ROWS * LANES
LAG_LIMIT = 12
LAG_FIRST = 16
LAG_LAST = 139
FIT_FIRST = 2
FIT_LAST = 125
DAC_WINDOW = 0x8000
LOOP_WINDOW = 0xA000


def history(taps=TAPS):
    return taps // 2


def ahead(taps=TAPS):
    return taps - 1 - history(taps)


def sets(taps=TAPS):
    return 1280 // (LANES * taps)


# FORMATS
def to_signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


# PACKING
def pack_fields(fields, bits):
    word = 0
    for field in fields:
        word = (word << bits) | to_unsigned(field, bits)
    return word


def unpack_fields(word, bits, count):
    return [to_signed((word >> (bits * (count - 1 - i))), bits) for i in range(count)]


def pack_vector(samples):
    word = 0
    for k, (real, imag) in enumerate(samples):
        word |= pack_fields((real, imag), 12) << (24 * k)
    return word


def unpack_vector(word, count=LANES):
    return np.array([unpack_fields(word >> (24 * k), 12, 2) for k in range(count)], dtype=np.int64)


def pack_tap_word(fields):
    return pack_fields(fields, 16)


def unpack_tap_word(word):
    return unpack_fields(word, 16, 4)


def pack_coef_word(coefs):
    return pack_fields(coefs, 10)


def unpack_coef_word(word):
    return unpack_fields(word, 10, 4)


def pack_dc_word(dc):
    return pack_fields(dc, 12)


def unpack_dc_word(word):
    return unpack_fields(word, 12, 2)


def pack_gain(gain):
    return pack_fields(gain, 16)


def lag_field(lag):
    return to_unsigned(lag, 6)


# COMPLEX PRODUCTS
def cmul(x, y):
    return np.stack((x[..., 0] * y[..., 0] - x[..., 1] * y[..., 1],
                     x[..., 0] * y[..., 1] + x[..., 1] * y[..., 0]), axis=-1)


def cmul_conj(x, y):
    return np.stack((x[..., 0] * y[..., 0] + x[..., 1] * y[..., 1],
                     x[..., 1] * y[..., 0] - x[..., 0] * y[..., 1]), axis=-1)


def round21(product):
    return round_shift(product, 8)


# TAP CONVERSION
def convert_taps(fields):
    fields = np.asarray(fields, dtype=np.int64)
    h_re, h_im, g_re, g_im = (fields[..., i] for i in range(4))
    sums = np.stack((h_re + g_re, g_im - h_im, h_im + g_im, h_re - g_re), axis=-1)
    return saturate(round_shift(sums, 6), 10)


def convert_word(word):
    return pack_coef_word(convert_taps(unpack_tap_word(word)).tolist())


# LANE FILTER
def lane_filter(window, coefs, dc):
    window = np.asarray(window, dtype=np.int64)
    coefs = np.asarray(coefs, dtype=np.int64)
    dc = np.asarray(dc, dtype=np.int64)
    x_i = window[..., 0]
    x_q = window[..., 1]
    acc_i = np.sum(coefs[..., 0] * x_i + coefs[..., 1] * x_q, axis=-1)
    acc_q = np.sum(coefs[..., 2] * x_i + coefs[..., 3] * x_q, axis=-1)
    y_i = saturate(round_shift(acc_i + (dc[..., 0] << 8), 8), 12)
    y_q = saturate(round_shift(acc_q + (dc[..., 1] << 8), 8), 12)
    return np.stack((y_i, y_q), axis=-1)


# WINDOW DISTRIBUTION
def sample_stream(vectors, valid):
    vectors = np.asarray(vectors, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    return np.where(valid[:, None, None], vectors, 0).reshape(-1, 2)


def windows(vectors, valid, taps=TAPS):
    """Windows of every lane for vectors 1 to T-2, shape (T-2, LANES, taps, 2)."""
    stream = sample_stream(vectors, valid)
    centre = LANES * np.arange(1, len(vectors) - 1)[:, None] + np.arange(LANES)[None, :]
    index = centre[..., None] - history(taps) + np.arange(taps)
    return stream[index]


def window_word(window):
    return pack_vector(window)


def filter_vectors(vectors, valid, coefs, dc):
    """DAC output for vectors 1 to T-2; vectors 0 and T-1 only give context."""
    coefs = np.asarray(coefs, dtype=np.int64)
    return lane_filter(windows(vectors, valid, coefs.shape[1]), coefs, dc)


# WORD MAP
def word_index(set_index, lane, tap, taps=TAPS):
    return (set_index * LANES + lane) * taps + tap


def bank_location(word):
    return word % BANKS, word // BANKS


def tap_window_address(word):
    return 0x4000 + 8 * word


# CAPTURES
def capture_rows(vectors, start):
    rows = np.asarray(vectors, dtype=np.int64)[start:start + ROWS]
    if len(rows) != ROWS:
        raise ValueError("capture runs past the end of the vectors")
    return rows


def capture_samples(rows):
    return np.asarray(rows, dtype=np.int64).reshape(SAMPLES, 2)


def loop_capture(vectors, valid, start):
    """Loopback rows from vector start on, and the invalid mark."""
    rows = capture_rows(vectors, start)
    invalid = not bool(np.all(np.asarray(valid, dtype=bool)[start:start + ROWS]))
    return rows, invalid


def capture_bank_words(row_word):
    return [(row_word >> (64 * bank)) & ((1 << 64) - 1) for bank in range(3)]


def capture_address(base, row, bank):
    return base + 24 * row + 8 * bank


# LAG SEARCH
def lag_metrics(d, u):
    d = np.asarray(d, dtype=np.int64)
    u = np.asarray(u, dtype=np.int64)
    n = np.arange(LAG_FIRST, LAG_LAST + 1)
    lags = np.arange(-LAG_LIMIT, LAG_LIMIT + 1)
    products = round21(cmul_conj(d[n][None] << 4, u[n[None, :] + lags[:, None]]))
    sums = saturate(np.sum(products, axis=1), 28)
    return lags, np.abs(sums[:, 0]) + np.abs(sums[:, 1])


def lag_search(d, u):
    lags, metrics = lag_metrics(d, u)
    # argmax keeps the first maximum, which is the lowest lag
    return int(lags[np.argmax(metrics)])


# GAIN SCALING
def scale_loopback(u, gain, lag, index):
    u = np.asarray(u, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    return saturate(round_shift(cmul(gain, u[index + lag]), 14), 12)


# LMS FIT
def fit_terms(fields, d, u, gain, lag):
    """Errors, windows and gradients of one fit for every lane."""
    fields = np.asarray(fields, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    taps = fields.shape[1]
    centre = LANES * np.arange(FIT_FIRST, FIT_LAST + 1)[:, None] + np.arange(LANES)[None, :]
    index = centre[..., None] - history(taps) + np.arange(taps)
    v = scale_loopback(u, gain, lag, index)

    # error with the taps read at the start
    h = fields[..., 0:2]
    g = fields[..., 2:4]
    y = np.sum(round21(cmul(h, v)) + round21(cmul_conj(g, v)), axis=2)
    e = saturate((((d[centre] << 6) - y) + 4) >> 3, 16)

    # gradients over the 124 vectors
    # The accumulator saturates on every add, but no partial sum reaches 2^27, so one clip is the same.
    grad_h = saturate(np.sum(round21(cmul_conj(e[:, :, None, :], v)), axis=0), 28)
    grad_g = saturate(np.sum(round21(cmul(e[:, :, None, :], v)), axis=0), 28)
    return e, v, np.concatenate((grad_h, grad_g), axis=-1)


def fit(fields, d, u, gain, mu_shift):
    """One fit of a set, fields shape (LANES, taps, 4); returns new fields and the lag."""
    if not 0 <= mu_shift <= 15:
        raise ValueError("mu_shift is 0 to 15")
    lag = lag_search(d, u)
    _, _, grad = fit_terms(fields, d, u, gain, lag)
    step = (grad + (1 << (2 + mu_shift))) >> (3 + mu_shift)
    return saturate(np.asarray(fields, dtype=np.int64) + step, 16), lag


def fit_words(words, d, u, gain_word, mu_shift, taps=TAPS):
    fields = np.array([unpack_tap_word(w) for w in words], dtype=np.int64).reshape(LANES, taps, 4)
    gain = unpack_fields(gain_word, 16, 2)
    new, lag = fit(fields, d, u, gain, mu_shift)
    return [pack_tap_word(f) for f in new.reshape(-1, 4).tolist()], lag


# HEX FILES
def hex_lines(values, bits):
    digits = (bits + 3) // 4
    return ["%0*x" % (digits, value) for value in values]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def mismatches(expected, actual):
    """Indices where two lists of values differ, a length difference included."""
    found = [i for i, (a, b) in enumerate(zip(expected, actual)) if a != b]
    if len(expected) != len(actual):
        found.append(min(len(expected), len(actual)))
    return found
