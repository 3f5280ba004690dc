"""Solver arithmetic: our floating-point format, scaling, rank test, damped LDL^H, substitution and step.

A number is a pair (m, e) of Python ints with value m * 2^e. A nonzero m is normalized to |m| in
[2^(M-1), 2^M) with M mantissa bits (51 by default). Every operation (add, subtract, multiply, divide, integer
conversion) is correctly rounded to nearest, ties to even, and the exponent E = e + M - 1 of a result must lie in
[-1022, 1023]. Scaling by 2^k only moves the exponent. Complex values are (re, im) pairs, and a complex product
rounds each real product and then the sum, as cmul and cmul_conj spell out.

The solve, for the unknowns u = b*5 + k in branch order (k = 0 only on the lowest branch of each signal lag):

1. Energy floor: R_uu < max(1, (Sx << 18) >> 30) raises the rank flag (Sx from the array's power row).
2. Conversion and scaling: t_u = floor(floor(log2 R_uu) / 2); A_uv = F(R_uv) 2^(-t_u - t_v) from the array's
   upper triangle (u <= v), conj for u > v; b_u = F(p_u) 2^(-t_u - 1). The diagonal of A lies in [1, 4).
3. Rank test: LDL^H of A without damping; a pivot below tau = 2^-32 raises the rank flag.
4. Damped factorization: LDL^H of A + lambda I, lambda = 2^L with L >= the floor -16.
5. Substitution: forward, times the pivot reciprocals, back (order in substitute); Delta_u = x_u 2^(-t_u).
6. Step: a_u <- sat32(a_u - Q2.29(mu 2^-s * Delta_u)) with mu = 3/4 and the firmware's step shift s (0 to 4),
   each product rounded in the format and then to Q2.29 (nearest, ties to even). The shift only moves the
   exponent of mu. The generator takes sat18((a + 2^13) >> 14) as Q2.15.

A rank flag writes nothing. Delta is in real units because R is scaled by 2^48 and p by 2^49 in the array.
"""
from dataclasses import dataclass

import numpy as np

from . import fixed

EXPONENT_LIMIT = 1023
COEFFICIENT_FRACTION = 29
COEFFICIENT_BITS = 32
GENERATOR_SHIFT = COEFFICIENT_FRACTION - 15


class RankDeficient(Exception):
    """Raised by the factorization when a pivot falls below the threshold."""

    def __init__(self, column, reason):
        super().__init__(f"{reason} at column {column}")
        self.column = column
        self.reason = reason


@dataclass(frozen=True)
class Settings:
    mantissa: int = 51
    tau_log2: int = -32
    lambda_floor_log2: int = -16
    mu_numerator: int = 3
    mu_log2: int = -2
    energy_floor_log2: int = -30


class Arithmetic:
    """Correctly rounded operations for one mantissa width."""

    def __init__(self, mantissa=51):
        self.bits = mantissa
        self.zero = (0, 0)

    def round(self, m, e=0, sticky=False):
        """Round the exact value (m + sticky fraction) * 2^e."""
        if m == 0 and not sticky:
            return (0, 0)
        negative = m < 0
        a = -m if negative else m
        if sticky:
            a = 2 * a + 1
            e -= 1
        shift = a.bit_length() - self.bits
        if shift <= 0:
            a <<= -shift
        else:
            q = a >> shift
            rest = a - (q << shift)
            half = 1 << (shift - 1)
            if rest > half or (rest == half and q & 1):
                q += 1
            if q >> self.bits:
                q >>= 1
                shift += 1
            a = q
        e += shift
        top = e + self.bits - 1
        if top > EXPONENT_LIMIT or top < -EXPONENT_LIMIT + 1:
            raise OverflowError(f"exponent {top} outside the format")
        return (-a if negative else a, e)

    def integer(self, value):
        return self.round(int(value), 0)

    def power_of_two(self, x, shift):
        return x if x[0] == 0 else (x[0], x[1] + shift)

    def add(self, x, y):
        if x[0] == 0:
            return y
        if y[0] == 0:
            return x
        e = min(x[1], y[1])
        return self.round((x[0] << (x[1] - e)) + (y[0] << (y[1] - e)), e)

    def sub(self, x, y):
        return self.add(x, (-y[0], y[1]))

    def mul(self, x, y):
        return self.round(x[0] * y[0], x[1] + y[1])

    def div(self, x, y):
        if y[0] == 0:
            raise ZeroDivisionError("solver division by zero")
        if x[0] == 0:
            return (0, 0)
        shift = max(0, self.bits + 3 + abs(y[0]).bit_length() - abs(x[0]).bit_length())
        q, rest = divmod(abs(x[0]) << shift, abs(y[0]))
        sign = -1 if (x[0] < 0) != (y[0] < 0) else 1
        return self.round(sign * q, x[1] - y[1] - shift, sticky=rest != 0)

    def less(self, x, y):
        return self.sub(x, y)[0] < 0

    def value(self, x):
        return x[0] * 2.0 ** x[1]

    def to_fixed(self, x, fraction):
        """Round x * 2^fraction to an integer, nearest with ties to even."""
        m, e = x
        e += fraction
        if e >= 0:
            return m << e
        a = abs(m)
        q = a >> -e
        rest = a - (q << -e)
        half = 1 << (-e - 1)
        if rest > half or (rest == half and q & 1):
            q += 1
        return -q if m < 0 else q

    # complex helpers: (re, im) pairs of numbers

    def cmul_conj(self, x, y):
        """x * conj(y): re = rnd(rnd(xr yr) + rnd(xi yi)), im = rnd(rnd(xi yr) - rnd(xr yi))."""
        re = self.add(self.mul(x[0], y[0]), self.mul(x[1], y[1]))
        im = self.sub(self.mul(x[1], y[0]), self.mul(x[0], y[1]))
        return (re, im)

    def cmul(self, x, y):
        """x * y: re = rnd(rnd(xr yr) - rnd(xi yi)), im = rnd(rnd(xr yi) + rnd(xi yr))."""
        re = self.sub(self.mul(x[0], y[0]), self.mul(x[1], y[1]))
        im = self.add(self.mul(x[0], y[1]), self.mul(x[1], y[0]))
        return (re, im)

    def csub(self, x, y):
        return (self.sub(x[0], y[0]), self.sub(x[1], y[1]))

    def cscale(self, x, real):
        return (self.mul(x[0], real), self.mul(x[1], real))


def ldl(arith, upper, tau=None, damping=None, record_only=False):
    """LDL^H of the Hermitian matrix whose upper triangle is upper[i][j] (j >= i), in the fixed order below.

    Column j: c_ij = A_ij - sum_{k<j} c_ik conj(L_jk) for i >= j, k ascending (only the real part for i = j);
    d_j = c_jj (+ damping, added once to A_jj before the sum); r_j = rnd(1 / d_j); L_ij = c_ij * r_j.
    A pivot d_j < tau (or d_j <= 0 when tau is None) raises RankDeficient; record_only keeps going past any
    nonzero pivot, for studies. A_ij for i > j is conj(upper[j][i]).
    Returns (L, c, reciprocal, pivots) where L[i][j] and c[i][j] hold column j below the diagonal.
    """
    n = len(upper)
    lower = [[None] * n for _ in range(n)]
    work = [[None] * n for _ in range(n)]
    pivots = []
    reciprocal = []
    for j in range(n):
        diagonal = upper[j][j][0]
        if damping is not None:
            diagonal = arith.add(diagonal, damping)
        for k in range(j):
            c, l = work[j][k], lower[j][k]
            diagonal = arith.sub(diagonal, arith.add(arith.mul(c[0], l[0]), arith.mul(c[1], l[1])))
        if diagonal[0] == 0 or (tau is None and diagonal[0] < 0 and not record_only) or \
                (tau is not None and arith.less(diagonal, tau) and not record_only):
            raise RankDeficient(j, "pivot below threshold")
        pivots.append(diagonal)
        r = arith.div((1, 0), diagonal)
        reciprocal.append(r)
        for i in range(j + 1, n):
            a = upper[j][i]
            acc = (a[0], (-a[1][0], a[1][1]))
            for k in range(j):
                acc = arith.csub(acc, arith.cmul_conj(work[i][k], lower[j][k]))
            work[i][j] = acc
            lower[i][j] = arith.cscale(acc, r)
    return lower, work, reciprocal, pivots


def substitute(arith, lower, reciprocal, rhs):
    """Solve L D L^H x = rhs: forward (k ascending), times 1/d, back (k ascending from i + 1)."""
    n = len(rhs)
    y = list(rhs)
    for i in range(n):
        acc = y[i]
        for k in range(i):
            acc = arith.csub(acc, arith.cmul(lower[i][k], y[k]))
        y[i] = acc
    z = [arith.cscale(y[i], reciprocal[i]) for i in range(n)]
    x = [None] * n
    for i in range(n - 1, -1, -1):
        acc = z[i]
        for k in range(i + 1, n):
            acc = arith.csub(acc, arith.cmul_conj(x[k], lower[k][i]))
        x[i] = acc
    return x


def unknowns(layout):
    """Indices b*5 + k that take part in the solve (k = 0 kept once per distinct signal lag)."""
    owner = fixed.constant_owner(layout)
    return [b * 5 + k for b in range(fixed.N_BRANCH) for k in range(fixed.N_ORDER) if k > 0 or owner[b]]


def check_distinct(layout):
    layout = fixed.check_layout(layout)
    if len(set(layout)) != len(layout):
        raise ValueError(f"layout repeats a (d, m) pair: {layout}")
    return layout


def scaled_system(arith, gram, cross, index):
    """Power-of-two scaling to a diagonal in [1, 4): A_ij = R_ij 2^(-t_i - t_j), b_i = p_i 2^(-t_i - 1).

    t_i = floor(floor(log2 R_ii) / 2). The extra 2^-1 on b undoes the array's p scale of 2^49 against 2^48.
    """
    n = len(index)
    shift = [(gram[i, i][0].bit_length() - 1) >> 1 for i in index]
    upper = [[None] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            re, im = gram[index[i], index[j]]
            upper[i][j] = (arith.power_of_two(arith.integer(re), -shift[i] - shift[j]),
                           arith.power_of_two(arith.integer(im), -shift[i] - shift[j]))
    rhs = []
    for i in range(n):
        re, im = cross[index[i]]
        rhs.append((arith.power_of_two(arith.integer(re), -shift[i] - 1),
                    arith.power_of_two(arith.integer(im), -shift[i] - 1)))
    return shift, upper, rhs


@dataclass
class Solution:
    flag: str = ""
    step: list = None
    pivots: list = None
    damped_pivots: list = None
    scale: list = None
    step_shift: int = 0


def solve(result, layout, lam_log2, settings=Settings()):
    """Rank test and damped Gauss-Newton step from array results.

    Returns a Solution whose step holds Delta (real units, one complex number per index b*5 + k, zero outside
    the solve) or whose flag names the rank test that failed.
    """
    arith = Arithmetic(settings.mantissa)
    gram, cross = fixed.gram_and_cross(result, layout)
    index = unknowns(layout)

    # energy floor on the diagonal
    sx = result[fixed.ROW_SX, 0][0]
    floor = max(1, (sx << 18) >> -settings.energy_floor_log2)
    diagonal = [gram[i, i][0] for i in index]
    for column, value in enumerate(diagonal):
        if value < floor:
            return Solution(flag=f"energy floor at unknown {index[column]}")

    shift, upper, rhs = scaled_system(arith, gram, cross, index)

    # undamped rank test, then the damped factorization
    tau = (1, settings.tau_log2)
    try:
        _, _, _, pivots = ldl(arith, upper, tau=tau)
    except RankDeficient as fault:
        return Solution(flag=f"pivot below tau at unknown {index[fault.column]}")
    try:
        lower, _, reciprocal, damped = ldl(arith, upper, damping=(1, lam_log2))
    except RankDeficient as fault:
        return Solution(flag=f"damped pivot not positive at unknown {index[fault.column]}")
    scaled = substitute(arith, lower, reciprocal, rhs)

    step = [((0, 0), (0, 0))] * (fixed.N_BRANCH * fixed.N_ORDER)
    for i, value in enumerate(scaled):
        step[index[i]] = (arith.power_of_two(value[0], -shift[i]), arith.power_of_two(value[1], -shift[i]))
    return Solution(step=step, pivots=[arith.value(p) for p in pivots],
                    damped_pivots=[arith.value(p) for p in damped], scale=shift)


def saturate_coefficient(value):
    high = (1 << (COEFFICIENT_BITS - 1)) - 1
    return max(-high - 1, min(high, value))


def apply_step(coefficients, step, settings=Settings(), step_shift=0):
    """a <- sat32(a - Q2.29(mu 2^-step_shift * Delta)); coefficients is a list of 40 (re, im) Q2.29 ints."""
    arith = Arithmetic(settings.mantissa)
    mu = (settings.mu_numerator, settings.mu_log2 - step_shift)
    updated = []
    for (re, im), (dre, dim) in zip(coefficients, step):
        updated.append((saturate_coefficient(re - arith.to_fixed(arith.mul(mu, dre), COEFFICIENT_FRACTION)),
                        saturate_coefficient(im - arith.to_fixed(arith.mul(mu, dim), COEFFICIENT_FRACTION))))
    return updated


def generator_coefficients(coefficients):
    """Q2.29 to the generator's Q2.15: sat18((a + 2^13) >> 14), as int (8, 5, 2)."""
    a = np.array(coefficients, dtype=np.int64).reshape(fixed.N_BRANCH, fixed.N_ORDER, 2)
    return fixed.saturate(fixed.round_shift(a, GENERATOR_SHIFT), 18)


def identity_coefficients(layout=fixed.DEFAULT_LAYOUT):
    """Pass-through: a(b0, 0) = 1 on the first branch with signal lag 0, else 0."""
    coefficients = [(0, 0)] * (fixed.N_BRANCH * fixed.N_ORDER)
    for b, (d, _) in enumerate(layout):
        if d == 0:
            coefficients[b * 5] = (1 << COEFFICIENT_FRACTION, 0)
            return coefficients
    raise ValueError("layout has no branch with signal lag 0")
