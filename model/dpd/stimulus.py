"""Seeded 20 MHz LTE-like OFDM stimulus at 92.16 Msps, as int16 (I, Q) words."""

import numpy as np

SAMPLE_RATE = 92.16e6
BASE_RATE = 30.72e6
FFT_SIZE = 2048
SUBCARRIERS = 1200
SLOT_SYMBOLS = 7
CP_FIRST = 160
CP_OTHER = 144
FULL_SCALE = 32768

MILLISECOND = 92160

# LTE TDD configuration 0 (D S U U U per half-frame) with special subframe configuration 0, the shortest
# downlink: one subframe and a DwPTS of 6592 Ts (three symbols) in every 5 ms
DWPTS = 6592 * 3
TDD_CONFIG0 = (MILLISECOND + DWPTS, 4 * MILLISECOND - DWPTS)


def kaiser_lowpass(taps, cutoff, beta):
    """Windowed-sinc low-pass with unit DC gain; cutoff in cycles per sample."""
    k = np.arange(taps) - (taps - 1) / 2
    h = 2 * cutoff * np.sinc(2 * cutoff * k) * np.kaiser(taps, beta)
    return h / np.sum(h)


# Channel filter at 30.72 Msps: flat to 9.0 MHz, at least 80 dB down from 10.5 MHz.
CHANNEL_FILTER = kaiser_lowpass(161, 9.75e6 / BASE_RATE, 8.0)

# Interpolator at 92.16 Msps: flat to 9.0 MHz, images from 20.22 MHz suppressed.
INTERPOLATOR = 3 * kaiser_lowpass(73, 15.36e6 / SAMPLE_RATE, 8.0)


def filter_same(x, h):
    return np.convolve(x, h)[(len(h) - 1) // 2:][:len(x)]


def qam_symbols(rng, count, bits):
    """Unit-power square QAM (bits = 2, 4 or 6) with uniform random symbols."""
    side = 1 << (bits // 2)
    levels = 2 * np.arange(side) - (side - 1)
    scale = np.sqrt(2 * (side * side - 1) / 3)
    return (rng.choice(levels, count) + 1j * rng.choice(levels, count)) / scale


def resource_block_symbols(rng, count):
    """QAM symbols for count subcarriers, the modulation (QPSK, 16QAM or 64QAM) drawn per block of 12."""
    bits = np.repeat(rng.choice([2, 4, 6], -(-count // 12)), 12)[:count]
    data = np.empty(count, complex)
    for b in (2, 4, 6):
        sel = bits == b
        data[sel] = qam_symbols(rng, int(sel.sum()), b)
    return data


def ofdm_base(rng, n_base):
    """CP-OFDM at 30.72 Msps, modulation drawn per resource block and symbol."""
    bins = np.concatenate([np.arange(-SUBCARRIERS // 2, 0), np.arange(1, SUBCARRIERS // 2 + 1)]) % FFT_SIZE
    pieces = []
    total = 0
    symbol = 0
    while total < n_base:
        data = resource_block_symbols(rng, SUBCARRIERS)
        grid = np.zeros(FFT_SIZE, complex)
        grid[bins] = data
        body = np.fft.ifft(grid)
        cp = CP_FIRST if symbol % SLOT_SYMBOLS == 0 else CP_OTHER
        pieces.append(np.concatenate([body[-cp:], body]))
        total += cp + FFT_SIZE
        symbol += 1
    return np.concatenate(pieces)[:n_base]


def reduce_crest(x, papr_db, passes=4, restore=None):
    """Clip the envelope at papr_db above RMS, then restore the spectrum with restore (the channel filter by
    default)."""
    for _ in range(passes):
        limit = np.sqrt(np.mean(np.abs(x) ** 2)) * 10 ** (papr_db / 20)
        magnitude = np.abs(x)
        over = magnitude > limit
        x = x.copy()
        x[over] *= limit / magnitude[over]
        x = filter_same(x, CHANNEL_FILTER) if restore is None else restore(x)
    return x


def tdd_mask(n_samples, tdd, phase=0):
    """True where the downlink is on; tdd is (on, off) in samples or a list of such pairs forming one period."""
    if tdd is None:
        return np.ones(n_samples, bool)
    pattern = [tdd] if np.ndim(tdd) == 1 else list(tdd)
    period = np.concatenate([np.r_[np.ones(on, bool), np.zeros(off, bool)] for on, off in pattern])
    position = (np.arange(n_samples) + phase) % period.size
    return period[position]


def quantize(x):
    """Complex full-scale values to int16 (I, Q) words, rounded and saturated."""
    words = np.stack([np.round(x.real * FULL_SCALE), np.round(x.imag * FULL_SCALE)], axis=1)
    return np.clip(words, -FULL_SCALE, FULL_SCALE - 1).astype(np.int16)


def ofdm(n_samples, rms_dbfs=-12.0, seed=0, papr_db=8.0, tdd=None, tdd_phase=0):
    """One antenna's stimulus as an (n_samples, 2) int16 array of I/Q words.

    rms_dbfs is the RMS level while the downlink is on (full scale 1.0 = 32768). papr_db is the
    clipping threshold of the crest factor reduction, None to skip it. tdd is (on, off) in samples
    (TDD_CONFIG0 for LTE TDD configuration 0) or a list of pairs, and tdd_phase shifts the pattern;
    samples in a gap are 0.
    """
    rng = np.random.default_rng(seed)

    # Filter start-up at both ends is generated and dropped
    margin = len(CHANNEL_FILTER)
    x = ofdm_base(rng, -(-n_samples // 3) + 2 * margin)
    x = filter_same(x, CHANNEL_FILTER)
    if papr_db is not None:
        x = reduce_crest(x, papr_db)

    upsampled = np.zeros(3 * x.size, complex)
    upsampled[::3] = x
    x = filter_same(upsampled, INTERPOLATOR)[3 * margin:][:n_samples]

    on = tdd_mask(n_samples, tdd, tdd_phase)
    x[~on] = 0
    if on.any():
        x *= 10 ** (rms_dbfs / 20) / np.sqrt(np.mean(np.abs(x[on]) ** 2))
    return quantize(x)


def two_antennas(n_samples, rms_dbfs=-12.0, seed=0, **options):
    """Independent streams for antennas 0 and 1, seeded from seed."""
    return antenna_pair(ofdm, n_samples, rms_dbfs, seed, options)


def antenna_pair(make, n_samples, rms_dbfs, seed, options):
    seeds = np.random.SeedSequence(seed).spawn(2)
    return tuple(make(n_samples, rms_dbfs, s, **options) for s in seeds)


def periodic_ofdm(n_samples, rms_dbfs=-12.0, seed=0, papr_db=8.0, passes=4):
    """A block of n_samples (I, Q) words that stays inside the 18 MHz channel when it is played in a loop.

    The block is one OFDM symbol of n_samples points with no cyclic prefix, so every subcarrier makes whole cycles
    in the block (15 kHz apart for 6,144 samples at 92.16 Msps). The crest factor is reduced as in ofdm, with the
    channel filter replaced by keeping only the occupied subcarriers, which leaves the block periodic.
    """
    rng = np.random.default_rng(seed)
    half = int(round(SUBCARRIERS * 15e3 / 2 * n_samples / SAMPLE_RATE))
    bins = np.concatenate([np.arange(-half, 0), np.arange(1, half + 1)]) % n_samples
    grid = np.zeros(n_samples, complex)
    grid[bins] = resource_block_symbols(rng, bins.size)
    x = np.fft.ifft(grid)

    def keep_bins(clipped):
        spectrum = np.fft.fft(clipped)
        kept = np.zeros(n_samples, complex)
        kept[bins] = spectrum[bins]
        return np.fft.ifft(kept)

    if papr_db is not None:
        x = reduce_crest(x, papr_db, passes, restore=keep_bins)

    x *= 10 ** (rms_dbfs / 20) / np.sqrt(np.mean(np.abs(x) ** 2))
    return quantize(x)


def periodic_two_antennas(n_samples, rms_dbfs=-12.0, seed=0, **options):
    """Independent periodic blocks for antennas 0 and 1, seeded from seed."""
    return antenna_pair(periodic_ofdm, n_samples, rms_dbfs, seed, options)
