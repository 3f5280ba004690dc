#!/usr/bin/env python3
"""Meter vectors: pair streams at the meter's inputs and the model's sums per physical bank and bin.

    meter_case.py OUT_DIR [--case NAME ...] [--list] [--corrupt]
"""
import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from dpd import aligner, firmware, fixed, stimulus  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402

THRESHOLDS = firmware.Thresholds()
PERIOD = THRESHOLDS.meter_period
GUARD = THRESHOLDS.meter_guard
LOOK_AHEAD = 2
BINS = fixed.N_INDEX >> THRESHOLDS.meter_bin_shift
PREROLL = 1024
# end causes, and 3 for a run that an adaptation-domain reset stops without an end report
CAUSE = {"complete": 0, "deadline": 1, "aborted": 2, "adapt reset": 3}


@dataclass
class Run:
    """One meter run. Its stream starts at the run's sample 0, the first pair that the meter's start covers."""
    active: int = 0
    antenna: int = 0
    delay: int = 9
    floor: int = THRESHOLDS.window_floor
    deadline: int = THRESHOLDS.meter_deadline
    x: np.ndarray = None
    y: np.ndarray = None
    valid: np.ndarray = None
    tag: np.ndarray = None
    # (sample, action) inside the run: abort, reset LENGTH (sample domain), adapt_reset LENGTH, start (refused)
    actions: list = field(default_factory=list)
    outcome: str = "complete"
    # a start in the first cycle after a reset: the run either takes it or refuses it
    after_reset: bool = False


# streams

def traffic(length, seed, rms_dbfs=-12.0, tdd=None, phase=0):
    return stimulus.ofdm(length, rms_dbfs, seed, tdd=tdd, tdd_phase=phase).astype(np.int64)


def schedule(length, active, delay):
    """Bank of the pair at each run sample: the interleave starts with the active bank on sample 0 of x and
    reaches the meter's inputs delay samples later, so the first delay pairs still carry the active bank."""
    n = np.arange(length) - delay
    other = ((np.maximum(n, 0) // PERIOD) % 2 == 1)
    return np.where(other, 1 - active, active).astype(np.int64)


def feedback(x, tag, seed, distortion=(0.92, 0.85)):
    """Observed y = 4 x through a compressive stage whose depth depends on the bank, plus noise, in 18 bits."""
    rng = np.random.default_rng(seed)
    z = (x[:, 0] + 1j * x[:, 1]) / 32768.0
    depth = np.where(tag == 0, distortion[0], distortion[1])
    out = 4 * 32768.0 * z * (1 - (1 - depth) * np.abs(z) ** 2) * np.exp(0.05j * np.abs(z) ** 2)
    out += rng.normal(0, 12, len(z)) + 1j * rng.normal(0, 12, len(z))
    y = np.stack([np.round(out.real), np.round(out.imag)], axis=1)
    return np.clip(y, -(1 << 17), (1 << 17) - 1).astype(np.int64)


def steady_run(length, seed, active=0, delay=9, rms_dbfs=-12.0, tdd=None, phase=0, **options):
    x = traffic(length, seed, rms_dbfs, tdd, phase)
    tag = schedule(length, active, delay)
    return Run(active=active, delay=delay, x=x, y=feedback(x, tag, seed + 100), valid=np.ones(length, bool),
               tag=tag, **options)


# the model's meter on a given pair stream

class PairEngine(FixedEngine):
    """The bit-exact engine with the aligner reduced to its delay, so that x_cap(n) = x(n - D) is zero before the
    meter's start as in the model, and y is the pair's y as the meter receives it."""

    def align(self, x, y_obs, setting):
        return fixed.delay(x, setting.delay), y_obs

    def meter_powers(self, x_cap, y, keep_old, keep_new, bin_shift):
        self.last_pair = int(np.flatnonzero(keep_old | keep_new)[-1])
        return super().meter_powers(x_cap, y, keep_old, keep_new, bin_shift)


class PairPlant:
    """Hands a run to firmware.Adapter.meter_sums as actuator input x(m) = x_cap(m + D), feedback and flag per pair
    and the bank selection of x(m), which the model delays by D to the tag of pair m + D."""

    def __init__(self, run):
        d = run.delay
        self.run = run
        self.x = np.concatenate([run.x[d:], np.zeros((d, 2), np.int64)])
        self.selected = np.concatenate([run.tag[d:], np.full(d, run.tag[-1])]) == run.active

    def interleaved(self, antenna, n, new_tables, old_tables, period, offset):
        part = slice(offset, offset + n)
        if offset + n > len(self.run.x):
            raise ValueError(f"run stream of {len(self.run.x)} samples is shorter than the model reads")
        return self.x[part], self.run.y[part], self.run.valid[part], self.selected[part]


def model_sums(run):
    """(sums, end, last) of the model's meter: sums [bank 0, bank 1] of (Se, pairs) per bin, the pair at which the
    2^18-th counted pair is decided and that pair, or None for all three when the model's meter reaches its
    deadline. meter_sums reads whole windows that end at least two samples before its data, so the end is the
    look-ahead of the last sample in that pair's window."""
    thresholds = replace(THRESHOLDS, window_floor=run.floor, meter_deadline=run.deadline)
    engine = PairEngine()
    adapter = firmware.Adapter(engine, PairPlant(run), thresholds, antennas=1)
    adapter.alignment[0] = aligner.Setting(run.delay)
    sums = adapter.meter_sums(0, None, None)
    if sums is None:
        return None, None, None
    old, new = sums
    width = THRESHOLDS.window
    end = (engine.last_pair // width + 1) * width + LOOK_AHEAD - 1
    return ([new, old] if run.active == 0 else [old, new]), end, engine.last_pair


# cases

def steady():
    return [steady_run(300_000, 11, active=0)]


def steady_bank_one():
    return [steady_run(300_000, 12, active=1, antenna=1, delay=40)]


def long_delay():
    # a feedback delay longer than a bank's block
    return [steady_run(300_000, 26, active=1, delay=aligner.MAX_DELAY)]


def tdd_gaps():
    # LTE TDD configuration 0 with its edges inside 256-sample windows: uplink windows miss the floor
    return [steady_run(1_400_000, 13, tdd=stimulus.TDD_CONFIG0, phase=92_160 * 5 - 70_001,
                       antenna=1)]


def near_floor():
    # traffic 39 dB down, where about half of the windows miss the default floor
    run = steady_run(700_000, 14, rms_dbfs=-39.0)
    return [run]


def floor_edge(offset):
    """The floor set to the power of one window (which must then count) or one above it (which must not)."""
    def build():
        run = steady_run(400_000, 15, delay=3, rms_dbfs=-22.0)
        words = fixed.as_iq(run.x[:256_000])
        powers = (words * words).sum(axis=1).reshape(-1, THRESHOLDS.window).sum(axis=1)
        run.floor = int(np.sort(powers[1:])[len(powers) // 10]) + offset
        return [run]
    return build


def invalid_pairs():
    run = steady_run(360_000, 16, delay=17)
    rng = np.random.default_rng(16)
    single = rng.choice(np.arange(100, 350_000), 400, replace=False)
    run.valid[single] = False
    for start in rng.choice(np.arange(100, 340_000), 40, replace=False):
        run.valid[start:start + rng.integers(2, 900)] = False
    # a run of low flags across a bank change
    run.valid[PERIOD * 20 + run.delay - 5:PERIOD * 20 + run.delay + 5] = False
    return [run]


def guard_edges():
    """Flag drops and bank glitches placed 33, 32, 2 and 3 samples from pairs in the middle of a bank's block."""
    run = steady_run(320_000, 17, delay=5)
    for block in range(4, 400, 4):
        middle = block * PERIOD + run.delay + PERIOD // 2
        # pair `middle` counts only without a drop 32 before (kept at 33) and 2 after (kept at 3)
        shift = (block // 4) % 4
        if shift == 0:
            run.valid[middle - GUARD - 1] = False
        elif shift == 1:
            run.valid[middle - GUARD] = False
        elif shift == 2:
            run.valid[middle + LOOK_AHEAD] = False
        else:
            run.valid[middle + LOOK_AHEAD + 1] = False
        # one pair tagged with the other bank
        glitch = middle + 100 + shift
        run.tag[glitch] = 1 - run.tag[glitch]
    return [run]


def limits():
    """x and y near their rails, so that e saturates and every bin is visited, and Se reaches its upper word."""
    length = 300_000
    rng = np.random.default_rng(18)
    x = rng.integers(-32768, 32768, size=(length, 2))
    rails = rng.random(length) < 0.3
    x[rails] = rng.choice([-32768, 32767], size=(rails.sum(), 2))
    y = rng.choice([-131072, 131071], size=(length, 2))
    mixed = rng.random(length) < 0.3
    y[mixed] = rng.integers(-131072, 131072, size=(mixed.sum(), 2))
    tag = schedule(length, 1, 0)
    return [Run(active=1, antenna=1, delay=0, x=x.astype(np.int64), y=y.astype(np.int64), valid=np.ones(length, bool),
                tag=tag, floor=(1 << 32) - 1)]


def deadline_edge(margin):
    """The shortest deadline at which the model completes, and one sample less."""
    def build():
        run = steady_run(300_000, 19, delay=9, antenna=1)
        _, end, _ = model_sums(run)
        run.deadline = end + 1 - margin
        run.outcome = "complete" if margin == 0 else "deadline"
        return [run]
    return build


def deadline_zero():
    run = steady_run(4096, 27, outcome="deadline")
    run.deadline = 0
    return [run]


def deadline_one():
    # no window can be decided after one sample, so the meter fails at once
    run = steady_run(4096, 27, outcome="deadline")
    run.deadline = 1
    return [run]


def early_window():
    """Strong pairs before D and weak ones after it in the first window. The model's x_cap is zero before D, so
    that window misses the floor although the pairs at the meter's input before D would lift it over."""
    run = steady_run(300_000, 28, delay=100)
    run.x[run.delay:256] //= 64
    run.y[run.delay:256] //= 64
    words = fixed.as_iq(run.x[:256])
    power = (words * words).sum(axis=1)
    if not power[run.delay:].sum() < run.floor <= power.sum():
        raise SystemExit("early-window: the first window does not straddle the floor")
    return [run]


def no_downlink():
    # uplink only with the flag high: every window misses the floor and the meter ends at its deadline
    length = THRESHOLDS.meter_deadline + 4096
    x = np.zeros((length, 2), np.int64)
    tag = schedule(length, 0, 9)
    rng = np.random.default_rng(20)
    y = rng.integers(-200, 200, size=(length, 2))
    return [Run(active=0, x=x, y=y, valid=np.ones(length, bool), tag=tag, outcome="deadline")]


def abort_then_restart():
    first = steady_run(120_000, 21, actions=[(100_000, "abort")], outcome="aborted")
    return [first, steady_run(300_000, 22, active=0)]


def reset_then_start():
    first = steady_run(200_000, 23, active=1, antenna=1, actions=[(150_000, "reset 20")], outcome="aborted")
    return [first, steady_run(300_000, 24, active=1, antenna=1, after_reset=True)]


def adapt_reset_then_start():
    first = steady_run(200_000, 29, antenna=1, actions=[(120_000, "adapt_reset 12")], outcome="adapt reset")
    return [first, steady_run(300_000, 30, antenna=1, after_reset=True)]


def refused_start():
    return [steady_run(300_000, 25, actions=[(40_000, "start"), (200_000, "start")])]


CASES = {
    "steady": steady,
    "steady-bank-one": steady_bank_one,
    "long-delay": long_delay,
    "tdd-gaps": tdd_gaps,
    "near-floor": near_floor,
    "floor-equal": floor_edge(0),
    "floor-above": floor_edge(1),
    "invalid-pairs": invalid_pairs,
    "guard-edges": guard_edges,
    "limits": limits,
    "deadline-exact": deadline_edge(0),
    "deadline-short": deadline_edge(1),
    "deadline-zero": deadline_zero,
    "deadline-one": deadline_one,
    "early-window": early_window,
    "no-downlink": no_downlink,
    "abort-then-restart": abort_then_restart,
    "reset-then-start": reset_then_start,
    "adapt-reset-then-start": adapt_reset_then_start,
    "refused-start": refused_start,
}


# files

def stream_lines(run):
    """One line per sample: {valid, tag, x I[15:0] Q[15:0], y I[17:0] Q[17:0]} as 70-bit hex (18 digits)."""
    x_word, y_word = fixed.capture_words(run.x, run.y)
    flags = (run.valid.astype(np.int64) << 1) | run.tag
    return [f"{int(f):x}{int(xw):08x}{int(yw):09x}" for f, xw, yw in zip(flags, x_word, y_word)]


def preroll_lines(run, seed):
    """Traffic before the start with the active bank and the flag high, which no counted pair may reach."""
    x = traffic(PREROLL, seed)
    tag = np.full(PREROLL, run.active)
    pre = Run(active=run.active, x=x, y=feedback(x, tag, seed), valid=np.ones(PREROLL, bool), tag=tag)
    return stream_lines(pre)


def write_case(name, out, corrupt=False):
    folder = Path(out) / name
    folder.mkdir(parents=True, exist_ok=True)
    runs = CASES[name]()
    header = "// generated by tb/meter/meter_case.py"
    control = [f"runs {len(runs)}"]
    for index, run in enumerate(runs):
        if not 0 <= run.floor < 1 << 32 or not 0 <= run.deadline < 1 << 24:
            raise SystemExit(f"{name}: run {index} floor or deadline does not fit its register")
        sums, end, last = model_sums(run) if run.outcome == "complete" else (None, None, -1)
        if run.outcome == "complete" and sums is None:
            raise SystemExit(f"{name}: run {index} does not complete in the model")
        if sums is not None and sum(count for bank in sums for _, count in bank) != THRESHOLDS.meter_samples:
            raise SystemExit(f"{name}: run {index} counts other than {THRESHOLDS.meter_samples} pairs")
        if run.outcome == "deadline":
            if model_sums(run)[0] is not None:
                raise SystemExit(f"{name}: run {index} completes in the model, expected its deadline")
            end = run.deadline - 1
        if run.outcome in ("aborted", "adapt reset"):
            end = -1
        lines = preroll_lines(run, 1000 + index) + stream_lines(run)
        (folder / f"run{index}.hex").write_text("\n".join([header] + lines) + "\n")
        control.append(f"run {index} samples {len(run.x)} preroll {PREROLL} antenna {run.antenna} active {run.active} "
                       f"delay {run.delay} end {end} last {last} "
                       f"floor {run.floor} deadline {run.deadline} outcome {CAUSE[run.outcome]} "
                       f"after_reset {int(run.after_reset)} actions {len(run.actions)}")
        for sample, action in run.actions:
            control.append(f"action {sample} {action}")
        expected = []
        if sums is not None:
            for bank in range(2):
                for j, (se, count) in enumerate(sums[bank]):
                    expected.append(f"{bank} {j} {se & 0xFFFFFFFF} {se >> 32} {count}")
            if corrupt and index == 0:
                bank, j, low, high, count = expected[5].split()
                expected[5] = f"{bank} {j} {int(low) ^ 1} {high} {count}"
        control.append(f"sums {len(expected)}")
        control += expected
    (folder / "control.txt").write_text("\n".join(control) + "\n")
    return name, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--case", action="append")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected Se word of run 0")
    args = parser.parse_args()
    if args.list:
        print("\n".join(CASES))
        return
    for name in args.case or list(CASES):
        if name not in CASES:
            raise SystemExit(f"unknown case {name}")
        _, runs = write_case(name, args.out, args.corrupt)
        print(f"wrote {name}: " + ", ".join(f"{len(run.x)} samples {run.outcome}" for run in runs))


if __name__ == "__main__":
    main()
