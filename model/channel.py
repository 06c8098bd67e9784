import numpy as np

FULL_SCALE = 2048


def to_complex(samples):
    samples = np.asarray(samples, dtype=np.float64)
    return (samples[..., 0] + 1j * samples[..., 1]) / FULL_SCALE


def quantize(signal):
    codes = np.floor(np.stack((signal.real, signal.imag), axis=-1) * FULL_SCALE + 0.5)
    return np.clip(codes, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def transmit(samples, rail_gains, image, first=0):
    """DAC stream seen at the loopback before its gain, sample n on sub-DAC n mod 4."""
    signal = to_complex(samples)
    sub_dac = (first + np.arange(len(signal))) % 4
    rail_gains = np.asarray(rail_gains)
    signal = signal.real * rail_gains[sub_dac, 0] + 1j * signal.imag * rail_gains[sub_dac, 1]
    return signal + image * np.conj(signal)


def loopback(samples, gain, rail_gains, image, first=0):
    return quantize(gain * transmit(samples, rail_gains, image, first))


def polar(magnitude, degrees):
    return magnitude * np.exp(1j * np.deg2rad(degrees))


def gain_word_fields(gain):
    """Q2.14 LB_GAIN that takes out a loopback gain."""
    inverse = 1.0 / gain
    return [int(np.floor(inverse.real * 16384 + 0.5)), int(np.floor(inverse.imag * 16384 + 0.5))]
