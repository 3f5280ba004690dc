# Solve, rank test, k = 0 rule and layout refusal against the decisions and a float64 least-squares fit
import numpy as np
import pytest

from dpd import fixed, solver
from dpd.double import DoubleEngine
from dpd.engine import FixedEngine

from harness import traffic

DEFAULT = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0))
SHARED = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 0), (2, 2), (3, 3))


def kept_unknowns(layout):
    """k = 0 kept on the lowest branch of each signal lag, every k > 0 kept."""
    kept = []
    for b, (d, _) in enumerate(layout):
        for k in range(5):
            if k > 0 or all(layout[c][0] != d for c in range(b)):
                kept.append(b * 5 + k)
    return kept


def compressed(x, seed=0):
    """y (Q1.17) of a mildly compressing PA with one sample of memory, rounded."""
    value = (x[:, 0] + 1j * x[:, 1]) / 32768
    previous = np.concatenate([[0], value[:-1]])
    out = value * (1 - 0.25 * np.abs(value) ** 2) * np.exp(0.3j * np.abs(value) ** 2) + 0.05 * previous * np.abs(
        previous) ** 2
    return np.rint(np.stack([out.real, out.imag], axis=-1) * 131072).astype(np.int64)


def basis_matrix(x, layout, unknowns):
    index = fixed.mag_index(x)
    value = (x[:, 0] + 1j * x[:, 1]) / 32768
    psi = fixed.psi_rom() / 65536
    n = np.arange(7, len(x))
    columns = []
    for u in unknowns:
        b, k = divmod(u, 5)
        d, m = layout[b]
        columns.append(value[n - d] * psi[k][index[n - m]])
    return np.stack(columns, axis=1)


def step_values(solution, unknowns):
    arith = solver.Arithmetic()
    return np.array([arith.value(solution.step[u][0]) + 1j * arith.value(solution.step[u][1]) for u in unknowns])


def test_default_layout_is_the_decided_one():
    assert tuple(fixed.DEFAULT_LAYOUT) == DEFAULT
    assert FixedEngine().layout == DEFAULT


@pytest.mark.parametrize("layout", [DEFAULT, SHARED, tuple((0, m) for m in range(8))])
def test_k0_kept_once_per_signal_lag(layout):
    assert solver.unknowns(layout) == kept_unknowns(layout)
    coefficients = solver.identity_coefficients(layout)
    assert coefficients[0] == (1 << 29, 0) and all(c == (0, 0) for c in coefficients[1:])


@pytest.mark.parametrize("layout", [DEFAULT, SHARED])
def test_step_is_the_least_squares_fit(layout):
    x = traffic(8192, 11)
    y = compressed(x)
    result = fixed.covariance(x, y, layout)
    unknowns = kept_unknowns(layout)
    phi = basis_matrix(x, layout, unknowns)
    # e is rounded to Q2.16 as the array sees it
    e = np.clip((y - 4 * x + 1) >> 1, -131071, 131071)[7:] / 65536
    e = e[:, 0] + 1j * e[:, 1]
    reference = np.linalg.lstsq(phi, e, rcond=None)[0]

    nearly_undamped = step_values(solver.solve(result, layout, -44), unknowns)
    assert np.abs(nearly_undamped - reference).max() < 1e-5 * np.abs(reference).max()

    solution = solver.solve(result, layout, -16)
    assert solution.flag == ""
    damped = step_values(solution, unknowns)
    fitted, wanted = phi @ damped, phi @ reference
    assert np.linalg.norm(fitted - wanted) < 1e-2 * np.linalg.norm(wanted)
    excluded = set(range(40)) - set(unknowns)
    assert all(solution.step[u] == ((0, 0), (0, 0)) for u in excluded)


def test_step_moves_coefficients_by_mu():
    x = traffic(8192, 12)
    result = fixed.covariance(x, compressed(x), DEFAULT)
    solution = solver.solve(result, DEFAULT, -16)
    before = solver.identity_coefficients(DEFAULT)
    after = solver.apply_step(before, solution.step)
    arith = solver.Arithmetic()
    for u in range(40):
        for c in range(2):
            delta = arith.value(solution.step[u][c])
            assert abs((before[u][c] - after[u][c]) / 2 ** 29 - 0.75 * delta) <= 2 ** -29, (u, c)


def test_equal_pairs_refused():
    duplicated = DEFAULT[:7] + (DEFAULT[3],)
    with pytest.raises(ValueError):
        solver.check_distinct(duplicated)
    with pytest.raises(ValueError):
        FixedEngine(duplicated)
    with pytest.raises(ValueError):
        DoubleEngine(duplicated)
    assert solver.check_distinct(SHARED) == SHARED


def test_duplicated_pair_raises_rank_flag():
    x = traffic(8192, 13)
    duplicated = DEFAULT[:7] + (DEFAULT[3],)
    solution = solver.solve(fixed.covariance(x, compressed(x), duplicated), duplicated, -16)
    assert solution.flag.startswith("pivot below tau"), solution.flag
    assert solution.step is None


def test_zero_capture_raises_rank_flag():
    zero = np.zeros((8192, 2), dtype=np.int64)
    solution = solver.solve(fixed.covariance(zero, zero), DEFAULT, -16)
    assert solution.flag.startswith("energy floor"), solution.flag
    assert solution.step is None


def test_shared_lags_need_the_k0_rule(monkeypatch):
    x = traffic(8192, 14)
    result = fixed.covariance(x, compressed(x), SHARED)
    assert solver.solve(result, SHARED, -16).flag == ""
    monkeypatch.setattr(solver, "unknowns", lambda layout: list(range(40)))
    assert solver.solve(result, SHARED, -16).flag.startswith("pivot below tau")
