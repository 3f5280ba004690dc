# Solver number format against exact rational arithmetic
from fractions import Fraction

import numpy as np
import pytest

from dpd import solver

EXPONENT_LOW, EXPONENT_HIGH = -1022, 1023


def nearest_even(value, bits):
    """Round a nonzero Fraction to bits of mantissa, nearest with ties to even; returns (m, e)."""
    if value == 0:
        return (0, 0)
    magnitude = abs(value)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length() - bits
    while magnitude / Fraction(2) ** e >= 1 << bits:
        e += 1
    while magnitude / Fraction(2) ** e < 1 << (bits - 1):
        e -= 1
    m = round(magnitude / Fraction(2) ** e)
    if m == 1 << bits:
        m, e = m >> 1, e + 1
    return (m if value > 0 else -m, e)


def exact(x):
    return Fraction(x[0]) * Fraction(2) ** x[1]


def normalized(x, bits):
    return x == (0, 0) or (abs(x[0]).bit_length() == bits and EXPONENT_LOW <= x[1] + bits - 1 <= EXPONENT_HIGH)


def operands(rng, arith, count, spread=40):
    values = []
    for _ in range(count):
        m = max(1, int(rng.integers(1, 1 << 62)) >> int(rng.integers(0, 60)))
        m = -m if rng.integers(2) else m
        values.append(arith.round(m, int(rng.integers(-spread, spread))))
    return values


@pytest.mark.parametrize("bits", [4, 8, 34, 51])
def test_operations_match_fractions(bits):
    rng = np.random.default_rng(200 + bits)
    arith = solver.Arithmetic(bits)
    xs = operands(rng, arith, 600)
    ys = operands(rng, arith, 600)
    for x, y in zip(xs, ys):
        checks = (("mul", arith.mul(x, y), exact(x) * exact(y)),
                  ("add", arith.add(x, y), exact(x) + exact(y)),
                  ("sub", arith.sub(x, y), exact(x) - exact(y)),
                  ("div", arith.div(x, y), exact(x) / exact(y)))
        for name, got, value in checks:
            assert got == nearest_even(value, bits), (name, x, y)
            assert normalized(got, bits), (name, got)


@pytest.mark.parametrize("bits", [4, 34, 51])
def test_close_operands_cancel(bits):
    rng = np.random.default_rng(300 + bits)
    arith = solver.Arithmetic(bits)
    for x in operands(rng, arith, 300):
        neighbour = (x[0] + int(rng.integers(-3, 4)), x[1])
        y = arith.round(*neighbour)
        assert arith.sub(x, y) == nearest_even(exact(x) - exact(y), bits)
        assert normalized(arith.sub(x, y), bits)


def test_ties_to_even():
    arith = solver.Arithmetic(4)
    # 17 = 10001b needs five bits: halfway between 16 and 18, even mantissa 1000b wins
    assert arith.integer(17) == (8, 1)
    assert arith.integer(19) == (10, 1)
    assert arith.integer(-17) == (-8, 1)
    assert arith.integer(-19) == (-10, 1)
    assert arith.integer(31) == (8, 2)
    assert arith.add((9, 0), (1, -1)) == (10, 0) and arith.add((8, 0), (1, -1)) == (8, 0)
    assert arith.mul((9, 0), (9, 0)) == nearest_even(Fraction(81), 4) == (10, 3)
    rng = np.random.default_rng(301)
    arith = solver.Arithmetic(51)
    for _ in range(2000):
        m = int(rng.integers(1 << 50, 1 << 51))
        value = (m << 1) | 1
        assert arith.integer(value) == nearest_even(Fraction(value), 51)
        assert arith.integer(-value) == nearest_even(Fraction(-value), 51)
        assert arith.integer(value)[0] & 1 == 0


def test_wide_integer_conversion():
    rng = np.random.default_rng(302)
    for bits in (34, 51):
        arith = solver.Arithmetic(bits)
        for _ in range(3000):
            value = int(rng.integers(0, 1 << 62)) << 4 | int(rng.integers(0, 16))
            value = (value >> int(rng.integers(0, 60))) * (1 if rng.integers(2) else -1)
            assert arith.integer(value) == nearest_even(Fraction(value), bits)
        top = (1 << 65) - 1
        assert arith.integer(top) == nearest_even(Fraction(top), bits)
        assert arith.integer(-(1 << 65)) == nearest_even(Fraction(-(1 << 65)), bits)


def test_zero():
    arith = solver.Arithmetic(51)
    x = arith.integer(123456789)
    assert arith.integer(0) == (0, 0)
    assert arith.sub(x, x) == (0, 0)
    assert arith.add(x, (-x[0], x[1])) == (0, 0)
    assert arith.mul(x, (0, 0)) == (0, 0) and arith.mul((0, 0), x) == (0, 0)
    assert arith.div((0, 0), x) == (0, 0)
    assert arith.add((0, 0), x) == x and arith.add(x, (0, 0)) == x
    with pytest.raises(ZeroDivisionError):
        arith.div(x, (0, 0))


def test_exponent_range():
    arith = solver.Arithmetic(51)
    assert arith.round(1, EXPONENT_HIGH) == (1 << 50, EXPONENT_HIGH - 50)
    assert arith.round(1, EXPONENT_LOW) == (1 << 50, EXPONENT_LOW - 50)
    with pytest.raises(OverflowError):
        arith.round(1, EXPONENT_HIGH + 1)
    with pytest.raises(OverflowError):
        arith.round(1, EXPONENT_LOW - 1)
    big = arith.round(1, 600)
    with pytest.raises(OverflowError):
        arith.mul(big, big)


def test_to_fixed_and_compare():
    rng = np.random.default_rng(303)
    arith = solver.Arithmetic(51)
    for x in operands(rng, arith, 2000, spread=20):
        for fraction in (0, 15, 29):
            assert arith.to_fixed(x, fraction) == round(exact(x) * 2 ** fraction)
    assert arith.to_fixed((5, -1), 0) == 2 and arith.to_fixed((7, -1), 0) == 4
    assert arith.to_fixed((-5, -1), 0) == -2 and arith.to_fixed((-7, -1), 0) == -4
    xs, ys = operands(rng, arith, 500), operands(rng, arith, 500)
    for x, y in zip(xs, ys):
        assert arith.less(x, y) == (exact(x) < exact(y))
        assert arith.power_of_two(x, 7) == (x[0], x[1] + 7)


def test_complex_products_round_each_step():
    rng = np.random.default_rng(304)
    bits = 34
    arith = solver.Arithmetic(bits)
    values = operands(rng, arith, 800)
    for a, b, c, d in zip(values[0::4], values[1::4], values[2::4], values[3::4]):
        def rounded(v):
            return exact(nearest_even(v, bits))
        ar, ai, br, bi = (exact(v) for v in (a, b, c, d))
        expected = (nearest_even(rounded(ar * br) - rounded(ai * bi), bits),
                    nearest_even(rounded(ar * bi) + rounded(ai * br), bits))
        assert arith.cmul((a, b), (c, d)) == expected
        expected = (nearest_even(rounded(ar * br) + rounded(ai * bi), bits),
                    nearest_even(rounded(ai * br) - rounded(ar * bi), bits))
        assert arith.cmul_conj((a, b), (c, d)) == expected
