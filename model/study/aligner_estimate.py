#!/usr/bin/env python3
"""Aligner estimate with the PA on and off; prints the margin table of runs/model-aligner-estimate.md."""
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from dpd import aligner, fixed, loop  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402

LEVELS = (-24.0, -18.0, -12.0, -9.0)
SEEDS = (1, 2, 3)
CASES = {"on": (1, -75.0), "off": (0, -75.0), "off, noise -30 dBFS": (0, -30.0)}
MAX_LAG = 64
LENGTH = 4096


def figures(x, y_obs):
    """Peak over the far-lag mean of |c|^2 in dB, and log2 of the feedback power over the correlation window."""
    power = np.array([float(re) ** 2 + float(im) ** 2
                      for re, im in aligner.correlation(x, y_obs, range(MAX_LAG), MAX_LAG, LENGTH)])
    peak = int(np.argmax(power))
    far = power[np.abs(np.arange(MAX_LAG) - peak) > aligner.PEAK_GUARD]
    window = y_obs[MAX_LAG:MAX_LAG + LENGTH].astype(float)
    return 10 * np.log10(power[peak] / far.mean()), np.log2((window * window).sum())


def main():
    engine = FixedEngine()
    print("| PA model | PA | estimates | refused | peak over floor (dB) | log2 feedback power | refusals |")
    print("|---|---|---|---|---|---|---|")
    for model_id in (0, 1, 2):
        results = {case: [] for case in CASES}
        for level in LEVELS:
            for seed in SEEDS:
                plant = loop.Plant(engine, model_id, seed, level, length=1 << 16)
                for antenna in (0, 1):
                    chain = plant.chains[antenna]
                    for case, (enable, noise) in CASES.items():
                        chain.set("enable", enable)
                        chain.set("noise_dbfs", noise)
                        x, y_obs, _ = plant.burst(antenna, 16384, fixed.passthrough_tables())
                        found = engine.estimate_alignment(x, y_obs)
                        results[case].append((found, *figures(x, y_obs)))
        for case, rows in results.items():
            refusals = sorted({found for found, *_ in rows if isinstance(found, str)})
            refused = sum(isinstance(found, str) for found, *_ in rows)
            ratios = [ratio for _, ratio, _ in rows]
            powers = [power for _, _, power in rows]
            print(f"| {model_id} | {case} | {len(rows)} | {refused} | "
                  f"{min(ratios):.1f} to {max(ratios):.1f} | {min(powers):.1f} to {max(powers):.1f} | "
                  f"{', '.join(refusals) or 'none'} |")
    print(f"thresholds: peak over floor {10 * np.log10(aligner.PEAK_TO_FLOOR):.1f} dB, "
          f"log2 feedback floor {aligner.FEEDBACK_FLOOR.bit_length() - 1}")


if __name__ == "__main__":
    main()
