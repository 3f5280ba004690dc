#!/usr/bin/env python3
"""ACPR of each PA chain without DPD and after a few direct-learning GMP steps."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dpd import acpr, pa, stimulus  # noqa: E402

SETTLE = 1000

# (signal lag, envelope lag) per branch; orders 0..4 of |x| on each
LAYOUT = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0)]


def gmp_basis(x):
    columns = []
    for signal_lag, envelope_lag in LAYOUT:
        delayed = np.r_[np.zeros(signal_lag), x[:x.size - signal_lag]]
        envelope = np.abs(np.r_[np.zeros(envelope_lag), x[:x.size - envelope_lag]])
        columns += [delayed * envelope ** k for k in range(5)]
    return np.stack(columns, axis=1)


def direct_learning(model, words, steps, step_size=0.7, seed=5, settings=None):
    """Worst ACPR of the PA output before each of steps + 1 updates a <- a - step_size * lstsq(basis(x), y - x).

    The PA output without loop delay or noise serves as feedback, so this judges the PA alone.
    """
    x = acpr.as_complex(words)
    basis = gmp_basis(x)
    coefficients = np.zeros(basis.shape[1], complex)
    coefficients[0] = 1.0
    chain = pa.PAChain(model, seed)
    for name, value in (settings or {}).items():
        chain.set(name, value)
    gain = 10 ** (chain.get("gain_db") / 20)
    history = []
    for _ in range(steps + 1):
        chain.reset()
        _, out = chain.process(basis @ coefficients)
        history.append(acpr.acpr(out[SETTLE:]).worst)
        error = out / gain - x
        update = np.linalg.lstsq(basis[SETTLE:], error[SETTLE:], rcond=None)[0]
        coefficients -= step_size * update
    return history


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=100000)
    parser.add_argument("--steps", type=int, default=10)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    print("| model | drive (dBFS RMS) | PA output ACPR (dBc) | ADC ACPR (dBc) | after %d steps (dBc) |" % args.steps)
    print("|---|---|---|---|---|")
    for model in pa.MODELS:
        for level in (-12.0, -20.0):
            words = stimulus.ofdm(args.samples, level, args.seed)
            adc, out = pa.PAChain(model, 5).process(words)
            corrected = direct_learning(model, words, args.steps)[-1]
            print(f"| {model} | {level:.0f} | {acpr.acpr(out[SETTLE:]).worst:.1f} | "
                  f"{acpr.acpr(adc[SETTLE:]).worst:.1f} | {corrected:.1f} |")


if __name__ == "__main__":
    main()
