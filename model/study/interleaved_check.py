#!/usr/bin/env python3
"""Bank-interleaved rollback check: its resolution and the F1 bar; prints the tables of runs/model-interleaved-check.md.

    interleaved_check.py spread [--models 0,1,2] [--repeats 24]
    interleaved_check.py bar [--models 0,1,2] [--seeds 1,2,3]

spread runs the meter with the same tables in both banks after a few slots of adaptation, so every departure of
its statistic from 0 dB is the meter's own error. bar runs the closed loop of dpd.loop with the interleaved
check and, for every decision, measures the true change of Se/Sx between the new and the accepted tables on
2^18 samples of the same traffic through two fresh PA chains with the same seed. A step must not be accepted
when it raised Se/Sx by more than 0.5 dB, nor rolled back when it lowered it by more than 0.5 dB.
"""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dpd import firmware, fixed, loop  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402
from dpd.pa import PAChain  # noqa: E402

TRUE_LENGTH = 1 << 18


def db(value):
    return 10 * np.log10(value)


def true_ratio(plant, antenna, tables, setting, start, seed, model_id):
    """Se/Sx of one table set on TRUE_LENGTH samples from `start`, through a fresh chain."""
    chain = PAChain(model_id, seed * 16 + antenna)
    source = plant.stimulus[antenna]
    position = (start + np.arange(TRUE_LENGTH + loop.WARM_UP)) % len(source)
    x = np.asarray(source[position], dtype=np.int64)
    dac = plant.engine.actuator(x, tables)
    y_obs, _ = chain.process(np.asarray(dac).astype(np.int16))
    x_cap, y = plant.engine.align(x, y_obs.astype(np.int64), setting)
    skip = loop.WARM_UP + setting.delay + 8
    x_cap, y = fixed.as_iq(x_cap[skip:]), fixed.as_iq(y[skip:])
    e = fixed.error(x_cap, y)
    return (e ** 2).sum() / (x_cap ** 2).sum()


def meter_settings(args):
    return dict(meter_period=args.period, meter_guard=args.guard, meter_samples=args.samples)


def spread(models, repeats, settings):
    print("| PA model | meter runs | mean (dB) | RMS (dB) | worst (dB) |")
    print("|---|---|---|---|---|")
    for model_id in models:
        engine = FixedEngine()
        plant = loop.Plant(engine, model_id, 1, -12.0)
        adapter = firmware.Adapter(engine, plant, firmware.Thresholds(check_mode="interleaved", **settings))
        adapter.estimate_alignment(0)
        for _ in range(4):
            adapter.slot(0)
        state = adapter.states[0]
        tables = state.tables[state.active]
        values = []
        for _ in range(repeats):
            record = firmware.SlotRecord(0)
            adapter.meter_check_tables(0, tables, tables, record)
            values.append(float(record.events[-1].split()[1]))
        values = np.array(values)
        print(f"| {model_id} | {repeats} | {values.mean():+.3f} | {np.sqrt((values ** 2).mean()):.3f} | "
              f"{np.abs(values).max():.3f} |", flush=True)


def bar(models, seeds):
    rows = []
    for model_id in models:
        for seed in seeds:
            decisions = []

            # The meter's decision comes after the main capture's judgement, and no burst starts in between, so
            # the plant's last burst is the meter's.
            def hook(plant, adapter):
                judge = adapter.meter_decision

                def watched(sums, record):
                    antenna = record.antenna
                    state = adapter.states[antenna]
                    new, old = state.tables[state.active], state.tables[state.accepted]
                    outcome = judge(sums, record)
                    start = (plant.slot_count[antenna] * plant.stride) % len(plant.stimulus[antenna])
                    setting = adapter.alignment[antenna]
                    change = db(true_ratio(plant, antenna, new, setting, start, seed, model_id)
                                / true_ratio(plant, antenna, old, setting, start, seed, model_id))
                    meter = float(record.events[-1].split()[1])
                    decisions.append((antenna, outcome, change, meter))
                    return outcome
                adapter.meter_decision = watched

            report = loop.run(model_id, FixedEngine(), 10, -12.0, 131072, seed, check="interleaved", hook=hook)
            wrong = [d for d in decisions if (d[1] == "accept" and d[2] > 0.5) or (d[1] == "rollback" and d[2] < -0.5)]
            errors = [d[3] - d[2] for d in decisions]
            rows.append((model_id, seed, len(decisions), sum(d[1] == "rollback" for d in decisions),
                         max(d[2] for d in decisions if d[1] == "accept"), len(wrong),
                         float(np.abs(errors).max()), report["after"]))
            print(f"  PA {model_id} seed {seed}: " + ", ".join(f"a{d[0]} {d[1]} true {d[2]:+.2f} meter {d[3]:+.2f}"
                                                             for d in decisions), flush=True)
    print("| PA model | seed | checks | rollbacks | worst accepted true change (dB) | bar misses | "
          "worst meter minus true (dB) | ACPR after 10, antenna 0 / 1 (dBc) |")
    print("|---|---|---|---|---|---|---|---|")
    for model_id, seed, count, rollbacks, worst, wrong, error, after in rows:
        print(f"| {model_id} | {seed} | {count} | {rollbacks} | {worst:+.2f} | {wrong} | {error:.2f} | "
              f"{after[0]:.2f} / {after[1]:.2f} |")
    return sum(row[5] for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=("spread", "bar"))
    parser.add_argument("--models", default="0,1,2")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--repeats", type=int, default=24)
    parser.add_argument("--period", type=int, default=firmware.Thresholds.meter_period)
    parser.add_argument("--guard", type=int, default=firmware.Thresholds.meter_guard)
    parser.add_argument("--samples", type=int, default=firmware.Thresholds.meter_samples)
    args = parser.parse_args()
    models = [int(m) for m in args.models.split(",")]
    if args.study == "spread":
        print(f"period {args.period}, guard {args.guard}, {args.samples} samples")
        spread(models, args.repeats, meter_settings(args))
        return 0
    return 1 if bar(models, [int(s) for s in args.seeds.split(",")]) else 0


if __name__ == "__main__":
    sys.exit(main())
