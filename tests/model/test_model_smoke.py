# Smoke tests of the bit-exact model against plain-integer loops
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from dpd import fixed, link  # noqa: E402


def slow_index(i, q):
    x, y = abs(i) << 2, abs(q) << 2
    for step in range(8):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return min(511, x >> 9)


def slow_row(streams, index, psi, row, length):
    u, du, v, dv, k, mu, mv, kind = row
    lanes = [[0, 0] for _ in range(5)]
    for n in range(7, length):
        a = streams[u][n - du]
        b = streams[v][n - dv]
        z = (int(a[0]) * int(b[0]) + int(a[1]) * int(b[1]), int(a[0]) * int(b[1]) - int(a[1]) * int(b[0]))
        if kind == "power":
            lanes[0][0] += z[0]
            lanes[0][1] += z[1]
            continue
        weight = int(psi[k][index[n - mu]])
        product = [(c * weight + (1 << 13)) >> 14 for c in z]
        for j in range(5):
            for c in range(2):
                lanes[j][c] += product[c] * int(psi[j][index[n - mv]])
    return lanes


def test_index_full_scale_and_random():
    rng = np.random.default_rng(3)
    values = rng.integers(-32768, 32768, size=(500, 2))
    got = fixed.mag_index(values)
    assert [slow_index(int(i), int(q)) for i, q in values] == got.tolist()
    assert fixed.mag_index(np.array([[32767, 0], [-32768, 0]])).tolist() == [421, 421]


def test_covariance_matches_integer_loops():
    rng = np.random.default_rng(4)
    length = 40
    x = rng.integers(-32768, 32768, size=(length, 2))
    y = rng.integers(-131072, 131072, size=(length, 2))
    layout = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (7, 2), (2, 7))
    psi = fixed.psi_rom()
    result = fixed.covariance(x, y, layout, psi)
    streams = {"x": x, "y": y, "e": fixed.error(x, y)}
    index = fixed.mag_index(x)
    rows = fixed.covariance_rows(layout)
    assert len(rows) == 192
    for number in list(range(0, 192, 7)) + [180, 187, 188, 189, 190, 191]:
        expected = slow_row(streams, index, psi, rows[number], length)
        assert [list(lane) for lane in result[number]] == expected, number


def test_saturated_cross_row_stays_within_66_bits():
    x = np.tile([[-32768, -32768]], (8192, 1))
    y = np.tile([[131071, 131071]], (8192, 1))
    result = fixed.covariance(x, y)
    for value in result.reshape(-1):
        assert -(1 << 65) <= value < (1 << 65)


def test_passthrough_actuator_and_tables():
    rng = np.random.default_rng(5)
    x = rng.integers(-32768, 32768, size=(300, 2))
    assert (fixed.actuator(x, fixed.passthrough_tables()) == x).all()
    coefficients = np.zeros((8, 5, 2), dtype=np.int64)
    coefficients[0, 0] = (32768, 0)
    assert (fixed.generate_tables(coefficients, fixed.psi_rom()) == fixed.passthrough_tables()).all()
    assert not fixed.actuator(x, fixed.passthrough_tables(), mute=True).any()


def test_link_round_trip():
    rng = np.random.default_rng(6)
    streams = [rng.integers(-32768, 32768, size=(30, 2)) for _ in range(2)]
    frames = link.pack(*streams)
    assert frames.shape == (10, 12)
    back = link.unpack(link.deserialize(link.serialize(frames)))
    assert all((a == b).all() for a, b in zip(streams, back))
    assert link.stuck_lanes(link.idle_frames(64)) == []
    assert link.stuck_lanes(np.zeros((20, 12), dtype=np.uint16)) == list(range(12))
