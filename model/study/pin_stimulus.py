#!/usr/bin/env python3
"""Closed loop on the top-level testbench's traffic block, played in a loop as tb/top plays it.

    pin_stimulus.py loop [--cases model,pins,...] [--pairs 0,1/2,0] [--samples 6144] [--meter-period 512]
                         [--phases P,...] [--iterations 10] [--seed 1] [--jobs 1]
    pin_stimulus.py phase [--cases pins,...] [--model 0] [--samples 6144] [--meter-period 512] [--seed 1]

loop runs the model's firmware (dpd.firmware.Adapter, interleaved check) on two antennas with the PA model pairs
of the testbench lines adapt_models_0_1 and adapt_models_2_0 and the testbench's PA seeds. For every check it
prints the meter's figure and the true change of Se/Sx between the new and the accepted tables on whole periods
of the traffic through a fresh PA chain, and after every slot the ACPR at the PA output and the true Se/Sx of
the active tables. With --phases every capture and meter run of a loop starts at that sample of the block, as
at the pins, where a slot of 20 ms is 300 blocks of 6,144 samples; one loop runs per phase. phase takes one
pending step of antenna 0 and runs the meter on it from 16 start phases of the block, and again with the
accepted tables in both banks.

Cases: model (the long stimulus of dpd.loop), pins (the testbench's block), plain (no burst), ramped (the
burst with 64-sample raised-cosine edges), burst-6 (the burst at -6 dBFS), periodic (a block that is band
limited when played in a loop, stimulus.periodic_two_antennas).
"""
import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dpd import acpr, firmware, fixed, loop, stimulus  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402
from dpd.pa import PAChain  # noqa: E402

BURST = slice(1000, 1192)
PERIODS = 8
# measurement window of the long stimulus, in place of a period
WINDOW = 6144
PHASES = 16


def db(value):
    return 10 * np.log10(value)


# traffic blocks

def testbench_block(seed, samples, burst_dbfs=-1.0, ramp=0):
    """The traffic of tb/top/vectors.py: -12 dBFS OFDM with a 192-sample burst spliced in at samples 1000 to 1191.

    A ramp > 0 crossfades into and out of the burst with raised-cosine edges of that many samples, and a burst
    level of None leaves the burst out."""
    blocks = [np.asarray(s, dtype=np.int64) for s in stimulus.two_antennas(samples, rms_dbfs=-12.0, seed=seed * 10)]
    if burst_dbfs is None:
        return blocks
    for antenna in range(2):
        burst = stimulus.ofdm(192, rms_dbfs=burst_dbfs, seed=seed * 10 + 5 + antenna).astype(np.int64)
        if ramp:
            edge = 0.5 - 0.5 * np.cos(np.pi * (np.arange(ramp) + 0.5) / ramp)
            weight = np.concatenate([edge, np.ones(192 - 2 * ramp), edge[::-1]])[:, None]
            burst = np.rint(weight * burst + (1 - weight) * blocks[antenna][BURST]).astype(np.int64)
        blocks[antenna][BURST] = burst
    return blocks


def case_blocks(name, seed, samples):
    """The two antennas' traffic, and whether it is a looped block (False for the long stimulus)."""
    if name == "model":
        return [np.asarray(s, dtype=np.int64) for s in stimulus.two_antennas(1 << 19, -12.0, seed)], False
    # the block of stim_periodic_*.hex in tb/top/vectors.py at samples 6656
    if name == "periodic":
        pair = stimulus.periodic_two_antennas(samples, -12.0, seed * 10 + 3)
        return [np.asarray(s, dtype=np.int64) for s in pair], True
    options = {"pins": {}, "plain": {"burst_dbfs": None}, "ramped": {"ramp": 64}, "burst-6": {"burst_dbfs": -6.0}}
    return testbench_block(seed, samples, **options[name]), True


class LoopedPlant(loop.Plant):
    """loop.Plant with one PA model per antenna and its own traffic per antenna, read cyclically.

    A block played in a loop is the traffic itself, so its wrap stays in the meter's pairs, unlike the seam of the
    long stimulus. start_at, when set, is where the next burst begins in the traffic."""

    def __init__(self, engine, models, pa_seeds, blocks, looped):
        self.engine = engine
        self.stride = loop.SLOT_SAMPLES * 7 // 13
        self.stimulus = tuple(blocks)
        self.chains = [PAChain(m, s) for m, s in zip(models, pa_seeds)]
        self.position = [0, 0]
        self.history = [None, None]
        self.ok = lambda antenna, position: np.ones(len(position), dtype=bool)
        self.slot_count = [0, 0]
        self.looped = looped
        self.start_at = None

    def _start(self, antenna, tables):
        if self.start_at is None:
            super()._start(antenna, tables)
            return
        self.position[antenna] = self.start_at
        self.history[antenna] = np.zeros((loop.HISTORY, 2), dtype=np.int64)
        warm, _ = self._take(antenna, loop.WARM_UP)
        self._run(antenna, warm, tables)

    def interleaved(self, antenna, n, tables, other, period, offset):
        if offset == 0:
            self._start(antenna, tables)
        x, position = self._take(antenna, n)
        selected = (((offset + np.arange(n)) // period) % 2 == 0)
        joined = np.concatenate([self.history[antenna], x])
        first = self.engine.actuator(joined, tables)[loop.HISTORY:]
        second = self.engine.actuator(joined, other)[loop.HISTORY:]
        self.history[antenna] = joined[-loop.HISTORY:]
        dac = np.where(selected[:, None], first, second)
        y_obs, _ = self.chains[antenna].process(dac.astype(np.int16))
        ok = self.ok(antenna, position)
        if not self.looped:
            ok &= position >= loop.SEAM
        return x, y_obs.astype(np.int64), ok, selected


class Study:
    """Plant, adapter and the measurement window of one case."""

    def __init__(self, name, models, seed, samples, meter_period):
        self.engine = FixedEngine()
        self.models = models
        self.pa_seeds = (2 * seed, 2 * seed + 1)
        blocks, looped = case_blocks(name, seed, samples)
        self.plant = LoopedPlant(self.engine, models, self.pa_seeds, blocks, looped)
        length = len(blocks[0]) if looped else WINDOW
        self.windows = [b[np.arange(PERIODS * length + loop.WARM_UP) % len(b)] for b in blocks]
        self.burst = looped and name != "plain" and name != "periodic"
        self.length = length
        thresholds = firmware.Thresholds(check_mode="interleaved", meter_period=meter_period)
        self.adapter = firmware.Adapter(self.engine, self.plant, thresholds)

    def measure(self, antenna, tables):
        """(ACPR worst at the PA output, true Se/Sx, share of the error in the burst and 48 samples after it) of
        one table set on whole periods of the traffic, through a fresh chain."""
        chain = PAChain(self.models[antenna], self.pa_seeds[antenna])
        x = self.windows[antenna]
        setting = self.adapter.alignment[antenna]
        y_obs, pa_out = chain.process(self.engine.actuator(x, tables).astype(np.int16))
        x_cap, y = self.engine.align(x, y_obs.astype(np.int64), setting)
        skip = loop.WARM_UP
        e = fixed.error(x_cap[skip:], y[skip:])
        power = (e ** 2).sum(axis=1)
        ratio = power.sum() / (fixed.as_iq(x_cap[skip:]) ** 2).sum() / 4.0
        share = float("nan")
        if self.burst:
            where = (np.arange(skip, len(x)) - setting.delay) % self.length
            share = power[(where >= BURST.start) & (where < BURST.stop + 48)].sum() / power.sum()
        return acpr.acpr(pa_out[skip:]).worst, ratio, share


def run_loop(job):
    name, models, iterations, seed, samples, meter_period, phase = job
    study = Study(name, models, seed, samples, meter_period)
    adapter = study.adapter
    if phase is not None:
        study.plant.start_at = (phase - loop.WARM_UP) % len(study.plant.stimulus[0])

    # every meter decision with the true change of the same two table sets
    checks = []
    judge = adapter.meter_decision

    def watched(sums, record):
        state = adapter.states[record.antenna]
        new = study.measure(record.antenna, state.tables[state.active])[1]
        old = study.measure(record.antenna, state.tables[state.accepted])[1]
        outcome = judge(sums, record)
        checks.append((record.antenna, outcome, float(record.events[-1].split()[1]), db(new / old)))
        return outcome
    adapter.meter_decision = watched

    lines = [f"case {name}, {samples if study.plant.looped else 'long'} samples, meter period {meter_period}, "
             f"PA models {models[0]},{models[1]}" + ("" if phase is None else f", phase {phase}")]
    figures = [[], []]
    for number in range(iterations + 1):
        for antenna in (0, 1):
            record = adapter.slot(antenna)
            figures[antenna].append(study.measure(antenna, adapter.active_tables(antenna)))
            acpr_now, ratio, _ = figures[antenna][-1]
            lines.append(f"  slot {2 * number + antenna + 1} antenna {antenna}: {', '.join(record.events)}; "
                         f"ACPR {acpr_now:.2f} dBc, true Se/Sx {db(ratio):.2f} dB")
    for antenna in (0, 1):
        mine = [c for c in checks if c[0] == antenna]
        source = acpr.acpr(study.windows[antenna][loop.WARM_UP:]).worst
        first, last = figures[antenna][0], figures[antenna][-1]
        lines.append(
            f"  antenna {antenna} (PA {models[antenna]}): input ACPR {source:.2f} dBc, "
            f"accepted {sum(c[1] == 'accept' for c in mine)}, rolled back {sum(c[1] == 'rollback' for c in mine)}; "
            f"meter " + " ".join(f"{c[2]:+.2f}" for c in mine) + "; true " + " ".join(f"{c[3]:+.2f}" for c in mine)
            + "; ACPR " + " ".join(f"{f[0]:.2f}" for f in figures[antenna])
            + f"; Se/Sx {db(first[1]):.2f} -> {db(last[1]):.2f} dB, burst share {first[2]:.2f} -> {last[2]:.2f}")
    return "\n".join(lines)


def run_phase(job):
    name, model_id, seed, samples, meter_period = job
    study = Study(name, (model_id, model_id), seed, samples, meter_period)
    adapter = study.adapter
    state = adapter.states[0]
    for _ in range(12):
        adapter.slot(0)
        if state.pending and state.accepted_run:
            break
    new, old = state.tables[state.active], state.tables[state.accepted]
    true = db(study.measure(0, new)[1] / study.measure(0, old)[1])
    rows = []
    for phase in np.arange(PHASES) * study.length // PHASES:
        study.plant.start_at = int(phase - loop.WARM_UP) % len(study.plant.stimulus[0])
        figures = []
        for tables in ((new, old), (old, old)):
            record = firmware.SlotRecord(0)
            adapter.meter_decision(adapter.meter_sums(0, *tables), record)
            figures.append(float(record.events[-1].split()[1]))
        rows.append((int(phase), *figures))
    step = np.array([r[1] for r in rows])
    same = np.array([r[2] for r in rows])
    return (f"case {name}, {samples} samples, meter period {meter_period}, PA model {model_id}: true change "
            f"{true:+.2f} dB; meter from {PHASES} phases {step.min():+.2f} to {step.max():+.2f} dB "
            f"(RMS error {np.sqrt(np.mean((step - true) ** 2)):.2f} dB); accepted tables in both banks "
            f"{same.min():+.2f} to {same.max():+.2f} dB\n  phase, step, same: "
            + ", ".join(f"{p} {a:+.2f} {b:+.2f}" for p, a, b in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=("loop", "phase"))
    parser.add_argument("--cases", default="model,pins,plain,ramped,burst-6,periodic")
    parser.add_argument("--pairs", default="0,1/2,0")
    parser.add_argument("--model", type=int, default=0)
    parser.add_argument("--samples", type=int, default=6144)
    parser.add_argument("--meter-period", type=int, default=firmware.Thresholds.meter_period)
    parser.add_argument("--phases", default=None)
    parser.add_argument("--iterations", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    names = args.cases.split(",")
    if args.study == "loop":
        pairs = [tuple(int(m) for m in pair.split(",")) for pair in args.pairs.split("/")]
        phases = [None] if args.phases is None else [int(p) for p in args.phases.split(",")]
        jobs = [(name, pair, args.iterations, args.seed, args.samples, args.meter_period, phase)
                for name in names for pair in pairs for phase in phases]
        work = run_loop
    else:
        jobs = [(name, args.model, args.seed, args.samples, args.meter_period) for name in names]
        work = run_phase
    with multiprocessing.Pool(args.jobs) as pool:
        for text in pool.imap(work, jobs):
            print(text, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
