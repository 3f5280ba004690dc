"""Bit-exact integer datapath: CORDIC index, actuator, error, capture words, covariance rows, psi ROM, tables.

Complex integer streams are int64 arrays of shape (n, 2) holding (I, Q). Every function here is exact.
"""
import math

import numpy as np

N_INDEX = 512
N_BRANCH = 8
N_ORDER = 5
CAPTURE_LENGTH = 8192
FIRST_SUM_SAMPLE = 7
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(8))
DEFAULT_LAYOUT = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0))

# psi ROM design point
PSI_RMS_DBFS = -12.0
PSI_HOLD_MAGNITUDE = 0.8
PSI_ONE = 65536


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def symmetric_saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high, high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round14(value):
    return (value + (1 << 13)) >> 14


def as_iq(samples):
    """Accept (n, 2) integers or a complex array with integer parts; return int64 (n, 2)."""
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        samples = np.stack([samples.real, samples.imag], axis=-1)
    return np.asarray(samples, dtype=np.int64).reshape(-1, 2)


def delay(samples, lag):
    """x(n - lag) with zeros before the first sample."""
    if lag == 0:
        return samples
    out = np.zeros_like(samples)
    out[lag:] = samples[:-lag]
    return out


def check_layout(layout):
    layout = tuple((int(d), int(m)) for d, m in layout)
    if len(layout) != N_BRANCH:
        raise ValueError("layout needs 8 branches")
    for d, m in layout:
        if not (0 <= d <= 7 and 0 <= m <= 7):
            raise ValueError(f"lag out of range 0..7: {(d, m)}")
    return layout


def constant_owner(layout):
    """True for the branch that keeps the k = 0 term of its signal lag (lowest branch number wins)."""
    seen = set()
    owner = []
    for d, _ in layout:
        owner.append(d not in seen)
        seen.add(d)
    return owner


# CORDIC magnitude index

def mag_index(i, q=None):
    if q is None:
        iq = as_iq(i)
        i, q = iq[:, 0], iq[:, 1]
    x = np.abs(np.asarray(i, dtype=np.int64)) << 2
    y = np.abs(np.asarray(q, dtype=np.int64)) << 2
    for step in range(8):
        up = y >= 0
        x, y = (np.where(up, x + (y >> step), x - (y >> step)),
                np.where(up, y - (x >> step), y + (x >> step)))
    return np.minimum(511, x >> 9)


def index_magnitude():
    """Magnitude r_i (full-scale units) that index i stands for."""
    return (np.arange(N_INDEX) + 0.5) / (256.0 * CORDIC_GAIN)


# psi ROM

def psi_weight(rms_dbfs=PSI_RMS_DBFS):
    """r^2 times the Rayleigh amplitude density of a complex Gaussian at the given RMS, at every index."""
    r = index_magnitude()
    power = 10.0 ** (rms_dbfs / 10.0)
    return r * r * (2.0 * r / power) * np.exp(-r * r / power)


def psi_design(rms_dbfs=PSI_RMS_DBFS, hold=PSI_HOLD_MAGNITUDE):
    """psi_0..psi_4 before rounding, float (5, 512) in ROM units.

    The magnitude is first held at its value at the last index with r <= hold (index 336 for hold 0.8), so every
    psi_k is flat above it and the ROM range is spent where the stimulus lives. psi_1..psi_4 are the monomials
    r..r^4 of that held magnitude, orthogonalized (Gram-Schmidt in order) under psi_weight over all 512 indices,
    each scaled so that its peak is 131071 with a positive value at the hold.
    """
    weight = psi_weight(rms_dbfs)
    magnitude = index_magnitude()
    last = int(np.nonzero(magnitude <= hold)[0][-1])
    r = np.minimum(magnitude, magnitude[last])
    basis = []
    for order in range(N_ORDER):
        v = r ** order
        for u in basis:
            v = v - (weight * v * u).sum() / (weight * u * u).sum() * u
        basis.append(v)
    design = np.zeros((N_ORDER, N_INDEX))
    design[0] = PSI_ONE
    for order in range(1, N_ORDER):
        v = basis[order] * (131071.0 / np.abs(basis[order]).max())
        design[order] = -v if v[last] < 0 else v
    return design


def psi_rom(rms_dbfs=PSI_RMS_DBFS, hold=PSI_HOLD_MAGNITUDE):
    """The psi ROM, int64 (5, 512) Q1.16: psi_design rounded to nearest."""
    return np.rint(psi_design(rms_dbfs, hold)).astype(np.int64)


# table generator

def generate_tables(coefficients, psi):
    """G_b[i] = sat18((sum_k a(b,k) psi_k[i] + 2^15) >> 16); coefficients int (8, 5, 2) Q2.15 -> (8, 512, 2)."""
    a = np.asarray(coefficients, dtype=np.int64)
    if np.any(a > 131071) or np.any(a < -131072):
        raise ValueError("generator coefficient outside 18 bits")
    tables = np.einsum("bkc,ki->bic", a, psi)
    return saturate(round_shift(tables, 16), 18)


def passthrough_tables():
    tables = np.zeros((N_BRANCH, N_INDEX, 2), dtype=np.int64)
    tables[0, :, 0] = 32768
    return tables


# actuator

def actuator(x, tables, layout=DEFAULT_LAYOUT, mute=False):
    """Per-antenna GMP actuator; x (n, 2) int16 values, tables (8, 512, 2) Q2.15 -> DAC words (n, 2)."""
    x = as_iq(x)
    layout = check_layout(layout)
    tables = np.asarray(tables, dtype=np.int64)
    if mute:
        return np.zeros_like(x)
    index = mag_index(x[:, 0], x[:, 1])
    total = np.zeros_like(x)
    for b, (d, m) in enumerate(layout):
        xd = delay(x, d)
        gain = tables[b][delay(index, m)]
        total[:, 0] += xd[:, 0] * gain[:, 0] - xd[:, 1] * gain[:, 1]
        total[:, 1] += xd[:, 0] * gain[:, 1] + xd[:, 1] * gain[:, 0]
    return saturate(round_shift(total, 15), 16)


# error and capture words

def error(x, y):
    """e = symsat18((y - 4x + 1) >> 1), Q2.16."""
    return symmetric_saturate((as_iq(y) - 4 * as_iq(x) + 1) >> 1, 18)


def capture_words(x, y):
    """36-bit capture words: x as {4'b0, I[15:0], Q[15:0]}, y as {I[17:0], Q[17:0]}."""
    x = as_iq(x)
    y = as_iq(y)
    x_word = ((x[:, 0] & 0xFFFF) << 16) | (x[:, 1] & 0xFFFF)
    y_word = ((y[:, 0] & 0x3FFFF) << 18) | (y[:, 1] & 0x3FFFF)
    return x_word, y_word


def _signed(value, bits):
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def capture_from_words(x_word, y_word):
    x_word = np.asarray(x_word, dtype=np.int64)
    y_word = np.asarray(y_word, dtype=np.int64)
    x = np.stack([_signed((x_word >> 16) & 0xFFFF, 16), _signed(x_word & 0xFFFF, 16)], axis=-1)
    y = np.stack([_signed((y_word >> 18) & 0x3FFFF, 18), _signed(y_word & 0x3FFFF, 18)], axis=-1)
    return x, y


# covariance rows

def covariance_rows(layout=DEFAULT_LAYOUT):
    """The 192 rows (u, du, v, dv, k, mu, mv, kind) in array order."""
    layout = check_layout(layout)
    rows = []
    for b in range(N_BRANCH):
        for b2 in range(b, N_BRANCH):
            for k in range(N_ORDER):
                rows.append(("x", layout[b][0], "x", layout[b2][0], k, layout[b][1], layout[b2][1], "basis"))
    for b in range(N_BRANCH):
        rows.append(("x", layout[b][0], "e", 0, 0, layout[b][1], layout[b][1], "basis"))
    for u, v in (("x", "x"), ("e", "e"), ("y", "y"), ("x", "y")):
        rows.append((u, 0, v, 0, 0, 0, 0, "power"))
    return rows


GRAM_ROWS = 180
CROSS_ROWS = 8
ROW_SX, ROW_SE, ROW_SY, ROW_CXY = 188, 189, 190, 191


def exact_lane_sums(lanes, product):
    """Exact sum over n of lanes[j, n] * product[c, n] as Python ints (5, c).

    product is split into a signed high part and an 18-bit low part so that both int64 dot products stay below
    2^63 for 8,192 terms of 36-bit by 18-bit products.
    """
    high = product >> 18
    low = product & ((1 << 18) - 1)
    high_sum = lanes @ high.T
    low_sum = lanes @ low.T
    out = np.empty(high_sum.shape, dtype=object)
    for position in np.ndindex(high_sum.shape):
        out[position] = (int(high_sum[position]) << 18) + int(low_sum[position])
    return out


def covariance(x, y, layout=DEFAULT_LAYOUT, psi=None):
    """Array results for a capture: object array (192, 5, 2) of Python ints (re, im) in 66-bit range."""
    x = as_iq(x)
    y = as_iq(y)
    if psi is None:
        psi = psi_rom()
    streams = {"x": x, "y": y, "e": error(x, y)}
    index = mag_index(x[:, 0], x[:, 1])
    n = np.arange(FIRST_SUM_SAMPLE, len(x))
    lanes = [np.ascontiguousarray(psi[:, index[n - lag]]) for lag in range(8)]
    rows = covariance_rows(layout)
    result = np.empty((len(rows), N_ORDER, 2), dtype=object)
    for row, (u, du, v, dv, k, mu, mv, kind) in enumerate(rows):
        a = streams[u][n - du]
        b = streams[v][n - dv]
        z_re = a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1]
        z_im = a[:, 0] * b[:, 1] - a[:, 1] * b[:, 0]
        if kind == "power":
            result[row] = 0
            result[row, 0] = (int(z_re.sum()), int(z_im.sum()))
            continue
        weight = lanes[mu][k]
        product = np.stack([round14(z_re * weight), round14(z_im * weight)])
        result[row] = exact_lane_sums(lanes[mv], product)
    return result


def powers(x, y):
    """Power rows alone (Sx, Se, Sy, Cxy) as Python ints; Cxy is an (re, im) pair."""
    x = as_iq(x)
    y = as_iq(y)
    e = error(x, y)
    a, b, c = x[FIRST_SUM_SAMPLE:], y[FIRST_SUM_SAMPLE:], e[FIRST_SUM_SAMPLE:]
    return (int((a * a).sum()), int((c * c).sum()), int((b * b).sum()),
            (int((a * b).sum()), int((a[:, 0] * b[:, 1] - a[:, 1] * b[:, 0]).sum())))


def gram_and_cross(result, layout=DEFAULT_LAYOUT):
    """Full Hermitian R (40 x 40) and p (40) as Python complex-int pairs, indexed b*5 + k.

    Returned as object arrays of Python ints with a trailing (re, im) axis.
    """
    rows = covariance_rows(layout)
    size = N_BRANCH * N_ORDER
    gram = np.empty((size, size, 2), dtype=object)
    for row in range(GRAM_ROWS):
        _, _, _, _, k, _, _, _ = rows[row]
        b, b2 = _pair_of_row(row)
        if b == b2:
            continue
        for j in range(N_ORDER):
            re, im = result[row, j]
            gram[b * 5 + k, b2 * 5 + j] = (re, im)
            gram[b2 * 5 + j, b * 5 + k] = (re, -im)
    # Diagonal blocks take lanes j >= k and mirror them, because round14 makes the two halves differ slightly.
    for b in range(N_BRANCH):
        base = _first_row_of_pair(b, b)
        for k in range(N_ORDER):
            for j in range(k, N_ORDER):
                re, im = result[base + k, j]
                gram[b * 5 + k, b * 5 + j] = (re, im)
                gram[b * 5 + j, b * 5 + k] = (re, -im)
    cross = np.empty((size, 2), dtype=object)
    for b in range(N_BRANCH):
        for j in range(N_ORDER):
            cross[b * 5 + j] = result[GRAM_ROWS + b, j]
    return gram, cross


def _first_row_of_pair(b, b2):
    before = sum(N_BRANCH - c for c in range(b))
    return (before + (b2 - b)) * N_ORDER


def _pair_of_row(row):
    pair = row // N_ORDER
    for b in range(N_BRANCH):
        width = N_BRANCH - b
        if pair < width:
            return b, b + pair
        pair -= width
    raise ValueError(row)
