"""ACPR is the power in an 18 MHz channel centred at -20 or +20 MHz over the power in the 18 MHz main channel at 0 Hz, from a Welch PSD."""

from collections import namedtuple

import numpy as np

SAMPLE_RATE = 92.16e6
CHANNEL_WIDTH = 18e6
CHANNEL_SPACING = 20e6

Acpr = namedtuple("Acpr", "lower upper worst")


def as_complex(samples):
    """Complex samples in full-scale units from complex input or int16 (I, Q) pairs."""
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        return samples.astype(np.complex128)
    if samples.ndim == 2 and samples.shape[1] == 2:
        return (samples[:, 0] + 1j * samples[:, 1].astype(np.float64)) / 32768.0
    raise ValueError("expected a complex array or an (n, 2) array of I/Q words")


def welch_psd(samples, sample_rate=SAMPLE_RATE, segment=4096):
    """Two-sided PSD with a Hann window and 50 % overlap, frequencies in ascending order."""
    x = as_complex(samples)
    if x.size < segment:
        raise ValueError(f"need at least {segment} samples, got {x.size}")
    window = np.hanning(segment)
    step = segment // 2
    count = (x.size - segment) // step + 1
    power = np.zeros(segment)
    for k in range(count):
        block = x[k * step:k * step + segment] * window
        power += np.abs(np.fft.fft(block)) ** 2
    psd = power / (count * sample_rate * np.sum(window ** 2))
    freq = np.fft.fftfreq(segment, 1.0 / sample_rate)
    order = np.argsort(freq)
    return freq[order], psd[order]


def band_power(freq, psd, centre, width):
    inside = np.abs(freq - centre) <= width / 2
    return np.sum(psd[inside]) * (freq[1] - freq[0])


def acpr(samples, sample_rate=SAMPLE_RATE, segment=4096):
    """ACPR in dBc for the lower and upper adjacent channels and the worse of the two."""
    freq, psd = welch_psd(samples, sample_rate, segment)
    main = band_power(freq, psd, 0.0, CHANNEL_WIDTH)
    if main <= 0:
        raise ValueError("no power in the main channel")
    lower = 10 * np.log10(band_power(freq, psd, -CHANNEL_SPACING, CHANNEL_WIDTH) / main)
    upper = 10 * np.log10(band_power(freq, psd, CHANNEL_SPACING, CHANNEL_WIDTH) / main)
    return Acpr(float(lower), float(upper), float(max(lower, upper)))


def nmse_db(reference, measured):
    """Error power of measured against reference, relative to the reference power, in dB."""
    reference = as_complex(reference)
    measured = as_complex(measured)
    if reference.shape != measured.shape:
        raise ValueError("reference and measured differ in length")
    return float(10 * np.log10(np.sum(np.abs(measured - reference) ** 2) / np.sum(np.abs(reference) ** 2)))
