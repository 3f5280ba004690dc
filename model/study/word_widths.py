#!/usr/bin/env python3
"""Word-width study of the array, psi ROM, tables and solver; prints the tables of runs/model-word-widths.md."""
import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from dpd import fixed, firmware, loop, solver, stimulus  # noqa: E402
from dpd.double import DoubleEngine  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402

EXACT = solver.Arithmetic(120)
LAYOUT = fixed.DEFAULT_LAYOUT


def capture_x(rms_dbfs, seed):
    x = stimulus.ofdm(fixed.CAPTURE_LENGTH + 4096, rms_dbfs, seed)[4096:]
    return np.asarray(x, dtype=np.int64)


def gram_cut18(x, layout, psi):
    """Gram rows with z and A rounded to 18 bits (z >> 14, A = z18 * psi >> 17), lanes exact."""
    index = fixed.mag_index(x)
    n = np.arange(fixed.FIRST_SUM_SAMPLE, len(x))
    result = np.zeros((fixed.GRAM_ROWS + 12, fixed.N_ORDER, 2), dtype=object)
    for row, (u, du, v, dv, k, mu, mv, kind) in enumerate(fixed.covariance_rows(layout)[:fixed.GRAM_ROWS]):
        a, b = x[n - du], x[n - dv]
        z = [fixed.round_shift(a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1], 14),
             fixed.round_shift(a[:, 0] * b[:, 1] - a[:, 1] * b[:, 0], 14)]
        weight = psi[k][index[n - mu]]
        product = np.stack([fixed.saturate(fixed.round_shift(c * weight, 17), 18) for c in z])
        result[row] = fixed.exact_lane_sums(np.ascontiguousarray(psi[:, index[n - mv]]), product)
    result[fixed.ROW_SX, 0] = (int((x[7:] ** 2).sum()), 0)
    return result


def pivots(result, layout):
    """Undamped pivots of the scaled Gram (120-bit arithmetic) and the least eigenvalue (float64)."""
    gram, cross = fixed.gram_and_cross(result, layout)
    index = solver.unknowns(layout)
    _, upper, _ = solver.scaled_system(EXACT, gram, cross, index)
    _, _, _, found = solver.ldl(EXACT, upper, record_only=True)
    values = np.array([EXACT.value(p) for p in found])
    n = len(index)
    dense = np.zeros((n, n), dtype=complex)
    for i in range(n):
        for j in range(i, n):
            dense[i, j] = EXACT.value(upper[i][j][0]) + 1j * EXACT.value(upper[i][j][1])
            dense[j, i] = np.conj(dense[i, j])
    return values, float(np.linalg.eigvalsh(dense)[0])


def section_gram(seeds):
    print("\n## Gram matrix of the array, default layout, undamped scaled pivots\n")
    print("| drive (dBFS RMS) | seed | z, A widths | negative pivots | least pivot | least eigenvalue |")
    print("|---|---|---|---|---|---|")
    psi = fixed.psi_rom()
    for rms in (-20.0, -12.0):
        for seed in seeds:
            x = capture_x(rms, seed)
            exact = fixed.covariance(x, 4 * x, LAYOUT, psi)
            cut = gram_cut18(x, LAYOUT, psi)
            for label, result in (("exact z, 36-bit A", exact), ("18-bit z and A", cut)):
                values, eigen = pivots(result, LAYOUT)
                print(f"| {rms:.0f} | {seed} | {label} | {int((values < 0).sum())} | {values.min():.3e} | "
                      f"{eigen:.3e} |")


def section_psi(seed):
    print("\n## psi ROM width at -20 dBFS\n")
    print("| ROM bits | psi_4 quantization SNR (dB, stimulus-weighted) | least pivot | negative pivots |")
    print("|---|---|---|---|")
    design = fixed.psi_design()
    weight = fixed.psi_weight()
    x = capture_x(-20.0, seed)
    for bits in (18, 16, 14, 12):
        step = 1 << (18 - bits)
        psi = (np.rint(design / step) * step).astype(np.int64)
        psi[0] = fixed.PSI_ONE
        error = psi[4] - design[4]
        snr = 10 * np.log10((weight * design[4] ** 2).sum() / (weight * error ** 2).sum())
        values, _ = pivots(fixed.covariance(x, 4 * x, LAYOUT, psi), LAYOUT)
        print(f"| {bits} | {snr:.1f} | {values.min():.3e} | {int((values < 0).sum())} |")


def section_tables(seed):
    print("\n## Table width: actuator output against float64 tables (same index, -12 dBFS)\n")
    print("| table format | DAC output error against float tables (dB below signal) |")
    print("|---|---|")
    rng = np.random.default_rng(seed)
    coefficients = rng.normal(size=(8, 5)) * 0.05 + 1j * rng.normal(size=(8, 5)) * 0.05
    coefficients[0, 0] = 1.0
    double = DoubleEngine(LAYOUT)
    float_tables = double.tables(coefficients.reshape(-1))
    x = np.asarray(stimulus.ofdm(65536, -12.0, seed), dtype=np.int64)
    value = x[:, 0] + 1j * x[:, 1]
    index = fixed.mag_index(x)
    reference = sum(fixed.delay(value, d) * float_tables[b][fixed.delay(index, m)]
                    for b, (d, m) in enumerate(LAYOUT))
    psi = fixed.psi_rom()
    for fraction, bits in ((15, 18), (13, 16), (11, 14)):
        a = np.stack([coefficients.real, coefficients.imag], axis=-1) * 2 ** 15
        tables = fixed.generate_tables(np.rint(a).astype(np.int64), psi)
        if fraction < 15:
            tables = fixed.round_shift(tables, 15 - fraction) << (15 - fraction)
        out = fixed.actuator(x, tables, LAYOUT)
        error = out[:, 0] + 1j * out[:, 1] - reference
        print(f"| Q2.{fraction} ({bits} bits) | "
              f"{10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2)):.1f} |")


def section_mantissa(models, iterations):
    print("\n## Solver mantissa: step error against float64 on converged captures\n")
    print("| PA model | drive (dBFS RMS) | mantissa | relative step error | worst coefficient error (Q2.29 LSB) "
          "| least pivot |")
    print("|---|---|---|---|---|---|")
    for model_id, rms in [(m, r) for m in models for r in (-12.0, -20.0)]:
        engine = FixedEngine(LAYOUT)
        plant = loop.Plant(engine, model_id, 1, rms)
        adapter = firmware.Adapter(engine, plant)
        adapter.estimate_alignment(0)
        for _ in range(iterations):
            adapter.slot(0)
        captured = adapter.capture(0, fixed.CAPTURE_LENGTH)
        result = engine.accumulate(*captured)
        gram, cross = fixed.gram_and_cross(result, LAYOUT)
        index = solver.unknowns(LAYOUT)
        r = np.array([[complex(int(gram[i, j][0]), int(gram[i, j][1])) for j in index] for i in index])
        p = np.array([complex(int(cross[i][0]), int(cross[i][1])) for i in index])
        shift = np.array([(int(gram[i, i][0]).bit_length() - 1) >> 1 for i in index])
        scale = 2.0 ** -shift
        lam = 2.0 ** solver.Settings().lambda_floor_log2
        reference = np.linalg.solve(r * np.outer(scale, scale) + lam * np.eye(len(index)), p * scale / 2) * scale
        for mantissa in (34, 51):
            solution = solver.solve(result, LAYOUT, solver.Settings().lambda_floor_log2,
                                    solver.Settings(mantissa=mantissa))
            arith = solver.Arithmetic(mantissa)
            step = np.array([arith.value(solution.step[i][0]) + 1j * arith.value(solution.step[i][1])
                             for i in index])
            error = np.linalg.norm(step - reference) / np.linalg.norm(reference)
            lsb = np.abs(step - reference).max() * 0.75 * 2 ** 29
            print(f"| {model_id} | {rms:.0f} | {mantissa} | {error:.2e} | {lsb:.2f} | {min(solution.pivots):.3e} |")


def section_tau(models, iterations):
    settings = solver.Settings()
    noise = 36 * 2.0 ** -settings.mantissa
    print(f"\n## Rank threshold: tau = 2^{settings.tau_log2} = {2.0 ** settings.tau_log2:.2e}, "
          f"n*u = 36 * 2^-{settings.mantissa} = {noise:.2e}\n")
    print("| PA model | drive (dBFS RMS) | slots | rank flags | least undamped pivot over all slots "
          "| margin over tau |")
    print("|---|---|---|---|---|---|")
    for model_id in models:
        for rms in (-12.0, -20.0):
            engine = FixedEngine(LAYOUT)
            plant = loop.Plant(engine, model_id, 2, rms)
            adapter = firmware.Adapter(engine, plant)
            for antenna in (0, 1):
                adapter.estimate_alignment(antenna)
            least = np.inf
            for _ in range(iterations):
                for antenna in (0, 1):
                    record = adapter.slot(antenna)
                    if record.min_pivot == record.min_pivot:
                        least = min(least, record.min_pivot)
            flags = sum(s.rank_flags for s in adapter.states)
            print(f"| {model_id} | {rms:.0f} | {2 * iterations} | {flags} | {least:.3e} | "
                  f"{least / 2.0 ** settings.tau_log2:.0f}x |")


def tone():
    phase = 2 * np.pi * 0.0123 * np.arange(fixed.CAPTURE_LENGTH)
    return np.rint(np.stack([np.cos(phase), np.sin(phase)], axis=-1) * 8231).astype(np.int64)


def least_recorded_pivot(samples, layout, mantissa):
    result = fixed.covariance(samples, 4 * samples, layout)
    gram, cross = fixed.gram_and_cross(result, layout)
    arith = solver.Arithmetic(mantissa)
    _, upper, _ = solver.scaled_system(arith, gram, cross, solver.unknowns(layout))
    try:
        _, _, _, found = solver.ldl(arith, upper, record_only=True)
    except solver.RankDeficient:
        return 0.0
    return min(abs(arith.value(p)) for p in found)


def section_flags(seed):
    print("\n## Rank flag on a duplicated (d, m) pair and on an all-zero capture\n")
    print("| case | solver outcome (51-bit mantissa, tau 2^-32) |")
    print("|---|---|")
    x = capture_x(-12.0, seed)
    duplicated = LAYOUT[:7] + (LAYOUT[6],)
    cases = (("default layout", LAYOUT, x), ("branch 7 repeats branch 6 (0,2)", duplicated, x),
             ("GMP layout sharing signal lag 0: (0,0) (0,1) (0,2) ... ", ((0, 0), (0, 1), (0, 2), (0, 3),
                                                                        (1, 0), (1, 1), (2, 0), (2, 2)), x),
             ("all-zero capture", LAYOUT, np.zeros_like(x)),
             ("constant envelope (tone at -12 dBFS)", LAYOUT, tone()))
    for label, layout, samples in cases:
        result = fixed.covariance(samples, 4 * samples, layout)
        solution = solver.solve(result, layout, solver.Settings().lambda_floor_log2)
        outcome = solution.flag or f"solved, least pivot {min(solution.pivots):.3e}"
        print(f"| {label} | {outcome} |")
    print("\nThe smallest pivot magnitude that each mantissa computes on the deficient cases is the arithmetic "
          "noise that tau must clear:\n")
    print("| case | 34-bit mantissa | 51-bit mantissa |")
    print("|---|---|---|")
    for label, layout, samples in (("repeated branch", duplicated, x), ("constant envelope", LAYOUT, tone())):
        print(f"| {label} | {least_recorded_pivot(samples, layout, 34):.3e} | "
              f"{least_recorded_pivot(samples, layout, 51):.3e} |")


def section_lambda(models, iterations):
    print("\n## Lambda floor: ACPR after the iterations (bit-exact, -12 dBFS, worse antenna)\n")
    floors = (-24, -20, -16, -12, -8)
    print("| PA model | " + " | ".join(f"floor 2^{f}" for f in floors) + " |")
    print("|---|" + "---|" * len(floors))
    for model_id in models:
        cells = []
        for floor in floors:
            engine = FixedEngine(LAYOUT, solver.Settings(lambda_floor_log2=floor))
            report = loop.run(model_id, engine, iterations, -12.0, 65536, 1)
            cells.append(f"{max(report['after']):.2f}")
        print(f"| {model_id} | " + " | ".join(cells) + " |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iterations", type=int, default=10)
    parser.add_argument("--models", default="0,1,2")
    parser.add_argument("--sections", default="gram,psi,tables,mantissa,tau,flags,lambda")
    args = parser.parse_args()
    models = [int(m) for m in args.models.split(",")]
    began = time.time()
    sections = args.sections.split(",")
    if "gram" in sections:
        section_gram((1, 2, 3))
    if "psi" in sections:
        section_psi(1)
    if "tables" in sections:
        section_tables(1)
    if "mantissa" in sections:
        section_mantissa(models, args.iterations)
    if "tau" in sections:
        section_tau(models, args.iterations)
    if "flags" in sections:
        section_flags(1)
    if "lambda" in sections:
        section_lambda(models, args.iterations)
    print(f"\n(study ran {time.time() - began:.0f} s)")


if __name__ == "__main__":
    main()
