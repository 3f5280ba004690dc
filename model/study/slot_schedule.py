#!/usr/bin/env python3
"""Slot times that the hardware would take, from the model's schedule; prints the table of runs/model-slot-schedule.md.

    slot_schedule.py [--models 0,1,2] [--seeds 1,2,3] [--iterations 10] [--check interleaved|pairs] [--tdd]
                     [--phases 0]

runs the closed loop of dpd.loop (the first slot of each antenna estimates its aligner) and reports the longest
slot of each kind with its steps. --tdd gates the traffic with LTE TDD configuration 0 and its shortest special
subframe (1.21 ms of downlink in every 5 ms) over a stimulus of two whole frames, where every burst of the model's plant starts at another phase of
the frame, and --phases shifts the frame by each listed number of samples in turn. The run fails when a slot
takes more than 20 ms.
"""
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dpd import firmware, loop, stimulus  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402

SLOT_MICROSECONDS = 20000.0


def steps(record):
    """The slot's timeline with neighbouring steps of one name joined, in milliseconds."""
    joined = []
    for name, microseconds in record.timeline:
        if joined and joined[-1][0] == name:
            joined[-1][1] += microseconds
        else:
            joined.append([name, microseconds])
    return ", ".join(f"{name} {microseconds / 1000:.2f}" for name, microseconds in joined if microseconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default="0,1,2")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--iterations", type=int, default=10)
    parser.add_argument("--check", choices=("interleaved", "pairs"), default="interleaved")
    parser.add_argument("--tdd", action="store_true")
    parser.add_argument("--phases", default="0")
    args = parser.parse_args()
    tdd = stimulus.TDD_CONFIG0 if args.tdd else None

    worst = {}
    slots = 0
    runs = [(m, s, p) for m in args.models.split(",") for s in args.seeds.split(",") for p in args.phases.split(",")]
    for model_id, seed, phase in ((int(m), int(s), int(p)) for m, s, p in runs):
        report = loop.run(model_id, FixedEngine(), args.iterations, measure=0, seed=seed, check=args.check, tdd=tdd,
                          tdd_phase=phase, length=2 * sum(stimulus.TDD_CONFIG0) if tdd else 1 << 19)
        for record in report["slots"]:
            slots += 1
            kind = firmware.slot_kind(record)
            if kind not in worst or record.duration > worst[kind][0].duration:
                worst[kind] = (record, model_id, seed, phase)
        longest = firmware.longest_slots(report["slots"]).items()
        print(f"  PA {model_id} seed {seed} phase {phase}: " +
              ", ".join(f"{kind} {duration / 1000:.2f} ms" for kind, duration in longest), flush=True)

    print(f"{slots} slots, {args.check} check, " + ("TDD configuration 0" if tdd else "continuous traffic"))
    print("| Slot | Longest (ms) | PA model, seed, phase | Steps (ms) |")
    print("|---|---|---|---|")
    over = 0
    for kind, (record, model_id, seed, phase) in sorted(worst.items(), key=lambda item: -item[1][0].duration):
        over += record.duration > SLOT_MICROSECONDS
        print(f"| {kind} ({', '.join(record.events)}) | {record.duration / 1000:.2f} | {model_id}, {seed}, {phase} | "
              f"{steps(record)} |")
    if over:
        print(f"FAIL {over} slot kinds take more than {SLOT_MICROSECONDS / 1000:.0f} ms")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
