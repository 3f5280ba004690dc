#!/usr/bin/env python3
"""Rollback check study on the model tests' plant; prints the tables of runs/model-rollback.md."""
import argparse
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT / "model"), str(ROOT / "tests" / "model")]

from dpd import firmware, fixed, loop, solver  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402
from harness import closed_loop  # noqa: E402

DECISIONS = ("step", "accept", "rollback", "check deferred", "aligner estimated")


def db(value):
    return 10 * np.log10(value)


def converged(model_id, level, slots):
    plant, adapter = closed_loop(FixedEngine(), model_id)
    plant.level = lambda antenna, count: level
    for _ in range(slots):
        adapter.slot(0)
    return plant, adapter


def masked_ratio(first, second, limit):
    """Se/Sx ratio of two captures leaving out samples within 8 of an index at or above limit."""
    values = []
    for x, y in (first, second):
        e = fixed.error(x, y)[fixed.FIRST_SUM_SAMPLE:]
        x = x[fixed.FIRST_SUM_SAMPLE:]
        hot = (fixed.mag_index(x) >= limit).astype(int)
        keep = np.convolve(hot, np.ones(17, dtype=int), "same") == 0
        values.append((e[keep] ** 2).sum() / (x[keep] ** 2).sum())
    return db(values[0] / values[1])


def section_spread(pairs):
    print(f"\n## Spread of the check: {pairs} pairs of 8,192-sample captures with the same tables\n")
    print("| PA model | traffic (dB) | NMSE (dB) | Se/Sx ratio RMS (dB) | worst (dB) | Sx ratio RMS (dB) "
          "| ratio RMS without samples near index >= 300 (dB) |")
    print("|---|---|---|---|---|---|---|")
    for model_id, level in ((0, 3.0), (0, 0.0), (0, -3.0), (1, 0.0), (2, 0.0)):
        _, adapter = converged(model_id, level, 5)
        state = adapter.states[0]
        state.accepted = state.active
        ratios, drives, masked, nmse = [], [], [], []
        for _ in range(pairs):
            first, second = adapter.capture(0, 8192), adapter.capture(0, 8192)
            a, b = adapter.engine.powers(*first), adapter.engine.powers(*second)
            ratios.append(db(a[1] * b[0] / (b[1] * a[0])))
            drives.append(db(a[0] / b[0]))
            masked.append(masked_ratio(first, second, 300))
            nmse.append(a[1] / a[0] / 4)
        ratios = np.array(ratios)
        print(f"| {model_id} | {level:+.0f} | {db(np.mean(nmse)):.1f} | {ratios.std():.2f} | "
              f"{np.abs(ratios).max():.2f} | {np.std(drives):.2f} | {np.std(masked):.2f} |")


def section_level(bursts):
    levels = (-3.0, -1.0, -0.5, 0.0, 0.5, 1.0, 3.0)
    print(f"\n## Merit of a pending step against the drive it is judged at ({bursts} bursts of 32,768 samples)\n")
    print("Merit is Se/Sx of the new tables over Se/Sx of the accepted ones, fitted at 0 dB; the columns give its "
          "change from 0 dB.\n")
    print("| PA model | slots | merit at 0 dB | " + " | ".join(f"{d:+g} dB" for d in levels) + " |")
    print("|---|---|---|" + "---|" * len(levels))
    for model_id in (0, 1, 2):
        for slots in (3, 7):
            plant, adapter = converged(model_id, 0.0, slots)
            state = adapter.states[0]

            def nmse(tables, level):
                plant.level = lambda antenna, count: level
                total = np.zeros(2)
                for _ in range(bursts):
                    x, y_obs, _ = plant.burst(0, 32768, tables)
                    x_cap, y = adapter.engine.align(x, y_obs, adapter.alignment[0])
                    powers = adapter.engine.powers(x_cap[64:], y[64:])
                    total += (powers[1], powers[0])
                return total[0] / total[1]
            merit = {d: db(nmse(state.tables[state.active], d) / nmse(state.tables[state.accepted], d))
                     for d in levels}
            print(f"| {model_id} | {slots} | {merit[0.0]:+.2f} | " +
                  " | ".join(f"{merit[d] - merit[0.0]:+.2f}" for d in levels) + " |")


def section_search():
    print("\n## Capture search with every validity flag cleared, until the deadline\n")
    print("| deadline (samples) | time (s) |")
    print("|---|---|")
    for deadline in (65536, 131072, 262144, 552960):
        engine = FixedEngine()
        plant = loop.Plant(engine, 0, 3, -12.0, length=1 << 17)
        adapter = firmware.Adapter(engine, plant, firmware.Thresholds(deadline=deadline))
        adapter.estimate_alignment(0)
        plant.ok = lambda antenna, position: np.zeros(len(position), dtype=bool)
        began = time.time()
        if adapter.capture(0, 8192) is not None:
            raise RuntimeError("a capture was found with every flag cleared")
        print(f"| {deadline} | {time.time() - began:.2f} |")


def trace(records):
    return " / ".join(", ".join(e for e in r.events if e in DECISIONS or e.startswith("invalid")) for r in records)


def section_traces():
    print("\n## Slot traces of the model test cases\n")
    _, adapter = closed_loop(FixedEngine(settings=solver.Settings(mu_numerator=5, mu_log2=-1)), 1)
    records = [adapter.slot(0) for _ in range(10)]
    print(f"mu 5/2: {trace(records)}")
    print(f"  lambda above floor {[r.lam_log2 + 16 for r in records]}, shift {[r.step_shift for r in records]}")
    print(f"  NMSE {[round(float(db(r.normalized_error)), 1) for r in records]}")

    plant, adapter = closed_loop(FixedEngine(), 1)
    for _ in range(2):
        adapter.slot(0)
    chain = plant.chains[0]
    chain.set("loop_phase", chain.get("loop_phase") + 180)
    records = [adapter.slot(0) for _ in range(8)]
    print(f"loop turned by 180 degrees with a step pending: {trace(records)}")
    print(f"  NMSE {[round(float(db(r.normalized_error)), 1) for r in records]}")

    for model_id in (0, 1, 2):
        plant, adapter = closed_loop(FixedEngine(), model_id)
        level = [0.0]
        plant.level = lambda antenna, count: level[0]
        records = []
        for number in range(10):
            level[0] = 3.0 if number % 2 == 0 else -3.0
            records.append(adapter.slot(0))
        state = adapter.states[0]
        print(f"PA {model_id}, traffic +3/-3 dB by slot: steps {state.steps} rollbacks {state.rollbacks}: "
              f"{trace(records)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", type=int, default=40)
    parser.add_argument("--bursts", type=int, default=16)
    args = parser.parse_args()
    section_traces()
    section_search()
    section_spread(args.pairs)
    section_level(args.bursts)


if __name__ == "__main__":
    main()
