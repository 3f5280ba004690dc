# Datapath units against plain-integer references written from the data formats
import math

import numpy as np
import pytest

from dpd import fixed

FULL_SCALE_INDEX = 421
PSI_ONE = 65536


def reference_index(i, q):
    x, y = abs(i) << 2, abs(q) << 2
    for shift in range(8):
        if y >= 0:
            x, y = x + (y >> shift), y - (x >> shift)
        else:
            x, y = x - (y >> shift), y + (x >> shift)
    return min(511, x >> 9)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def symsat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def reference_error(x, y):
    return [[symsat((int(yc) - 4 * int(xc) + 1) >> 1, 18) for xc, yc in zip(a, b)] for a, b in zip(x, y)]


def random_iq(rng, n, bits=16):
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=(n, 2))


def random_layout(rng):
    pairs = [(d, m) for d in range(8) for m in range(8)]
    chosen = rng.choice(len(pairs), size=8, replace=False)
    return tuple(pairs[c] for c in chosen)


# CORDIC index

CORNERS = (-32768, -32767, -16384, -1, 0, 1, 16384, 32767)


def test_index_corners():
    pairs = np.array([(i, q) for i in CORNERS for q in CORNERS], dtype=np.int64)
    expected = [reference_index(int(i), int(q)) for i, q in pairs]
    assert fixed.mag_index(pairs).tolist() == expected
    assert fixed.mag_index(pairs[:, 0], pairs[:, 1]).tolist() == expected


def test_index_full_scale_is_421():
    axis = np.array([(-32768, 0), (0, -32768), (32767, 0), (0, 32767)], dtype=np.int64)
    assert fixed.mag_index(axis).tolist() == [FULL_SCALE_INDEX] * 4
    assert fixed.mag_index(np.array([[-32768, -32768]])).tolist() == [511]
    assert fixed.mag_index(np.array([[0, 0]])).tolist() == [0]


def test_index_random():
    rng = np.random.default_rng(101)
    values = np.concatenate([random_iq(rng, 20000), rng.integers(-600, 600, size=(2000, 2))])
    expected = [reference_index(int(i), int(q)) for i, q in values]
    assert fixed.mag_index(values).tolist() == expected


def test_index_represents_magnitude():
    # Index i stands for r_i = (i + 0.5) / (256 K); a sample's magnitude lies within a bin and a half of it.
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(8))
    rng = np.random.default_rng(102)
    values = random_iq(rng, 5000) // 2
    index = fixed.mag_index(values)
    magnitude = np.hypot(values[:, 0], values[:, 1]) / 32768
    centre = (index + 0.5) / (256 * gain)
    assert np.abs(magnitude - centre).max() < 1.5 / (256 * gain)
    assert np.allclose(fixed.index_magnitude(), (np.arange(512) + 0.5) / (256 * gain), rtol=0, atol=1e-15)


# psi ROM

def rayleigh_weight(r, rms_dbfs=-12.0):
    power = 10 ** (rms_dbfs / 10)
    return r ** 2 * (2 * r / power) * np.exp(-r ** 2 / power)


def test_psi_rom_shape_and_range():
    psi = fixed.psi_rom()
    assert psi.shape == (5, 512)
    assert (psi[0] == PSI_ONE).all()
    assert psi.min() >= -(1 << 17) and psi.max() <= (1 << 17) - 1
    for k in range(1, 5):
        assert np.abs(psi[k]).max() > 0.9 * (1 << 17), k


def test_psi_rom_polynomials_of_rising_degree():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(8))
    r = (np.arange(512) + 0.5) / (256 * gain)
    inside = r <= 0.8
    psi = fixed.psi_rom().astype(float)
    for k in range(1, 5):
        exact = np.polynomial.polynomial.Polynomial.fit(r[inside], psi[k, inside], k)
        assert np.abs(exact(r[inside]) - psi[k, inside]).max() <= 1.0, k
        lower = np.polynomial.polynomial.Polynomial.fit(r[inside], psi[k, inside], k - 1)
        assert np.abs(lower(r[inside]) - psi[k, inside]).max() > 1000.0, k


def test_psi_rom_near_orthogonal():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(8))
    r = (np.arange(512) + 0.5) / (256 * gain)
    weight = rayleigh_weight(r)
    psi = fixed.psi_rom().astype(float)
    inner = (psi[:, None, :] * psi[None, :, :] * weight).sum(axis=2)
    norm = np.sqrt(np.diag(inner))
    cosine = inner / np.outer(norm, norm)
    assert np.abs(cosine - np.eye(5)).max() < 1e-3


def test_psi_rom_image_matches_model():
    import pathlib
    image = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "gen" / "psi_rom.hex"
    lines = [line for line in image.read_text().splitlines() if line and not line.startswith("//")]
    assert len(lines) == 512
    psi = fixed.psi_rom()
    for index, line in enumerate(lines):
        word = int(line, 16)
        for k in (1, 2, 3, 4):
            field = (word >> (18 * (k - 1))) & 0x3FFFF
            assert field - (field >> 17 << 18) == psi[k, index], (index, k)


# table generator

def reference_tables(coefficients, psi):
    tables = np.zeros((8, 512, 2), dtype=np.int64)
    for b in range(8):
        for i in range(512):
            for c in range(2):
                total = sum(int(coefficients[b][k][c]) * int(psi[k][i]) for k in range(5))
                tables[b, i, c] = sat((total + (1 << 15)) >> 16, 18)
    return tables


def test_table_generator_random():
    rng = np.random.default_rng(103)
    psi = fixed.psi_rom()
    coefficients = rng.integers(-(1 << 17), 1 << 17, size=(8, 5, 2)) >> rng.integers(0, 12, size=(8, 5, 2))
    coefficients[0, :, :] = [[131071, -131072], [131071, 131071], [131071, -131072], [131071, 131071],
                             [131071, -131072]]
    got = fixed.generate_tables(coefficients, psi)
    expected = reference_tables(coefficients, psi)
    assert (got == expected).all()
    assert expected[0, :, 0].max() == (1 << 17) - 1 and expected[0, :, 1].min() == -(1 << 17)


def test_table_generator_random_psi_and_ties():
    rng = np.random.default_rng(104)
    psi = rng.integers(-(1 << 17), 1 << 17, size=(5, 512))
    psi[0] = PSI_ONE
    coefficients = rng.integers(-(1 << 17), 1 << 17, size=(8, 5, 2)) >> 4
    # a(b,0) alone with odd values lands exactly on a half: (a * 2^16 + 2^15) >> 16 = a
    coefficients[7, 1:] = 0
    coefficients[7, 0] = (3, -3)
    got = fixed.generate_tables(coefficients, psi)
    assert (got == reference_tables(coefficients, psi)).all()
    assert (got[7, :, 0] == 3).all() and (got[7, :, 1] == -3).all()


def test_table_generator_refuses_wide_coefficients():
    coefficients = np.zeros((8, 5, 2), dtype=np.int64)
    coefficients[2, 3, 1] = 1 << 17
    with pytest.raises(ValueError):
        fixed.generate_tables(coefficients, fixed.psi_rom())


# actuator

def reference_actuator(x, tables, layout):
    x = [(int(i), int(q)) for i, q in x]
    index = [reference_index(i, q) for i, q in x]
    out = []
    for n in range(len(x)):
        total_re = total_im = 0
        for b, (d, m) in enumerate(layout):
            xi, xq = x[n - d] if n >= d else (0, 0)
            gi, gq = (int(v) for v in tables[b][index[n - m] if n >= m else 0])
            total_re += xi * gi - xq * gq
            total_im += xi * gq + xq * gi
        out.append((sat((total_re + (1 << 14)) >> 15, 16), sat((total_im + (1 << 14)) >> 15, 16)))
    return out


@pytest.mark.parametrize("seed", [105, 106, 107])
def test_actuator_random_lags(seed):
    rng = np.random.default_rng(seed)
    layout = random_layout(rng)
    x = random_iq(rng, 240)
    x[:4] = [(-32768, -32768), (-32768, 32767), (32767, -32768), (0, -32768)]
    tables = rng.integers(-(1 << 17), 1 << 17, size=(8, 512, 2)) >> rng.integers(2, 6)
    got = fixed.actuator(x, tables, layout)
    assert got.tolist() == [list(v) for v in reference_actuator(x, tables, layout)]


def test_actuator_saturates_and_mutes():
    rng = np.random.default_rng(108)
    layout = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0))
    x = random_iq(rng, 120)
    tables = np.full((8, 512, 2), (1 << 17) - 1, dtype=np.int64)
    tables[3::2, :, 1] = -(1 << 17)
    got = fixed.actuator(x, tables, layout)
    expected = reference_actuator(x, tables, layout)
    assert got.tolist() == [list(v) for v in expected]
    assert {-32768, 32767} <= set(got.reshape(-1).tolist())
    assert not fixed.actuator(x, tables, layout, mute=True).any()


def test_actuator_zero_before_first_sample():
    # One sample of full scale at n = 0 through a branch with signal lag 7 appears at n = 7 only
    layout = ((7, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0))
    tables = np.zeros((8, 512, 2), dtype=np.int64)
    tables[0, :, 0] = 32768
    x = np.zeros((12, 2), dtype=np.int64)
    x[0] = (12345, -23456)
    got = fixed.actuator(x, tables, layout)
    assert got[7].tolist() == [12345, -23456]
    assert not np.delete(got, 7, axis=0).any()


# error and capture words

def test_error_corners():
    x = np.array([(32767, -32768), (-32768, 32767), (0, 0), (1, -1), (-32768, -32768)], dtype=np.int64)
    y = np.array([(-131072, 131071), (131071, -131072), (-1, 1), (3, -3), (-131072, 131071)], dtype=np.int64)
    expected = reference_error(x, y)
    assert fixed.error(x, y).tolist() == expected
    assert expected[0] == [-131070, 131071] and expected[1] == [131071, -131070]


def test_capture_word_round_trip():
    rng = np.random.default_rng(109)
    x = random_iq(rng, 300)
    y = random_iq(rng, 300, 18)
    x[0], y[0] = (-32768, 32767), (-131072, 131071)
    x_word, y_word = fixed.capture_words(x, y)
    assert int(x_word[0]) == (0x8000 << 16) | 0x7FFF
    assert int(y_word[0]) == (0x20000 << 18) | 0x1FFFF
    assert (np.asarray(x_word) >> 32 == 0).all() and (np.asarray(y_word) >> 36 == 0).all()
    back_x, back_y = fixed.capture_from_words(x_word, y_word)
    assert (back_x == x).all() and (back_y == y).all()


# covariance rows

def reference_rows(layout):
    rows = []
    for b in range(8):
        for b2 in range(b, 8):
            for k in range(5):
                rows.append(("x", layout[b][0], "x", layout[b2][0], k, layout[b][1], layout[b2][1], "basis"))
    for b in range(8):
        rows.append(("x", layout[b][0], "e", 0, 0, layout[b][1], layout[b][1], "basis"))
    for u, v in (("x", "x"), ("e", "e"), ("y", "y"), ("x", "y")):
        rows.append((u, 0, v, 0, 0, 0, 0, "power"))
    return rows


def reference_covariance(x, y, layout, psi, rows=None):
    """Exact sums with Python ints; n runs from 7 to the end of the capture."""
    e = np.array(reference_error(x, y), dtype=np.int64)
    streams = {"x": np.asarray(x, dtype=np.int64), "y": np.asarray(y, dtype=np.int64), "e": e}
    index = np.array([reference_index(int(i), int(q)) for i, q in x], dtype=np.int64)
    n = np.arange(7, len(x))
    table = reference_rows(layout)
    out = {}
    for row in (range(len(table)) if rows is None else rows):
        u, du, v, dv, k, mu, mv, kind = table[row]
        a, b = streams[u][n - du], streams[v][n - dv]
        z_re = a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1]
        z_im = a[:, 0] * b[:, 1] - a[:, 1] * b[:, 0]
        if kind == "power":
            out[row] = [(sum(z_re.tolist()), sum(z_im.tolist()))] + [(0, 0)] * 4
            continue
        weight = psi[k][index[n - mu]]
        product = [(z * weight + (1 << 13)) >> 14 for z in (z_re, z_im)]
        assert max(np.abs(p).max() for p in product) < 1 << 35
        lanes = []
        for j in range(5):
            other = psi[j][index[n - mv]]
            lanes.append(tuple(sum((p * other).tolist()) for p in product))
        out[row] = lanes
    return out


def compare_rows(result, expected):
    assert result.shape == (192, 5, 2)
    for row, lanes in expected.items():
        got = [tuple(int(v) for v in result[row, j]) for j in range(5)]
        assert got == lanes, row


def test_covariance_row_list():
    layout = fixed.DEFAULT_LAYOUT
    assert [tuple(r) for r in fixed.covariance_rows(layout)] == reference_rows(layout)
    assert len(reference_rows(layout)) == 192


@pytest.mark.parametrize("seed", [110, 111])
def test_covariance_short_random(seed):
    rng = np.random.default_rng(seed)
    layout = random_layout(rng)
    x = random_iq(rng, 48)
    y = random_iq(rng, 48, 18)
    x[10], y[10] = (-32768, -32768), (131071, 131071)
    psi = fixed.psi_rom()
    compare_rows(fixed.covariance(x, y, layout, psi), reference_covariance(x, y, layout, psi))


def test_covariance_full_length():
    rng = np.random.default_rng(112)
    layout = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (7, 7), (5, 3))
    level = rng.uniform(0.05, 1.0, size=(8192, 1))
    x = np.clip(np.rint(rng.standard_normal((8192, 2)) * 9000 * level), -32768, 32767).astype(np.int64)
    y = np.clip(4 * x + rng.integers(-3000, 3000, size=(8192, 2)), -131072, 131071)
    x[100:140] = (-32768, -32768)
    y[100:140] = (131071, 131071)
    psi = fixed.psi_rom()
    result = fixed.covariance(x, y, layout, psi)
    compare_rows(result, reference_covariance(x, y, layout, psi))
    for value in result.reshape(-1):
        assert -(1 << 65) <= int(value) < 1 << 65
