"""Closed loop: stimulus, actuator, PA chain and observation around the adapter, and the ACPR after adaptation.

    python3 -m dpd.loop [--models 0,1,2] [--engines bit-exact,double] [--iterations 10] [--rms -12]
                        [--measure 131072] [--seed 1] [--layout d,m/...] [--check interleaved|pairs]

prints one line per model and engine with the ACPR (dBc, worse side) of each antenna without DPD and after the
iterations, the longest slot of each kind, and the bit-exact minus double difference.
"""
import argparse
import sys
import time

import numpy as np

from . import acpr, fixed, firmware, stimulus
from .double import DoubleEngine
from .engine import FixedEngine
from .pa import PAChain

SLOT_SAMPLES = 20 * 92160
WARM_UP = 512
HISTORY = 8
SEAM = 64


class Plant:
    """Two antennas: a long stimulus per antenna read cyclically, the actuator, and a PA chain each.

    A burst starts `stride` samples after the previous one in the stimulus, so successive captures see fresh
    traffic; a stride of one slot with a stimulus of whole TDD periods locks every burst to the same TDD phase. The
    PA chain runs on continuously and a burst first sends WARM_UP samples to fill the PA and delay memories.
    ok(antenna, position) gives the capture validity flags (PA enables, no mute, links aligned).
    """

    def __init__(self, engine, model_id, seed=1, rms_dbfs=-12.0, length=1 << 19, tdd=None, tdd_phase=0,
                 stride=SLOT_SAMPLES * 7 // 13):
        self.engine = engine
        self.stride = stride
        self.stimulus = stimulus.two_antennas(length, rms_dbfs, seed, tdd=tdd, tdd_phase=tdd_phase)
        self.chains = [PAChain(model_id, seed * 16 + a) for a in range(2)]
        self.position = [0, 0]
        self.history = [None, None]
        self.ok = lambda antenna, position: np.ones(len(position), dtype=bool)
        self.slot_count = [0, 0]

    def _take(self, antenna, n):
        source = self.stimulus[antenna]
        position = (self.position[antenna] + np.arange(n)) % len(source)
        self.position[antenna] = int(position[-1] + 1) % len(source)
        return np.asarray(source[position], dtype=np.int64), position

    def _run(self, antenna, x, tables):
        joined = np.concatenate([self.history[antenna], x])
        dac = self.engine.actuator(joined, tables)[HISTORY:]
        self.history[antenna] = joined[-HISTORY:]
        y_obs, pa_out = self.chains[antenna].process(dac.astype(np.int16))
        return y_obs.astype(np.int64), pa_out

    def _start(self, antenna, tables):
        """New burst position, and WARM_UP samples to fill the PA and delay memories."""
        self.slot_count[antenna] += 1
        start = (self.slot_count[antenna] * self.stride) % len(self.stimulus[antenna])
        self.position[antenna] = start
        self.history[antenna] = np.zeros((HISTORY, 2), dtype=np.int64)
        warm, _ = self._take(antenna, WARM_UP)
        self._run(antenna, warm, tables)

    def burst(self, antenna, n, tables, outputs=False):
        self._start(antenna, tables)
        x, y_obs, ok, pa_out = self._stream(antenna, n, tables)
        return (x, y_obs, ok, pa_out) if outputs else (x, y_obs, ok)

    def interleaved(self, antenna, n, tables, other, period, offset):
        """Like burst (offset 0) or more (offset > 0), with `other` in place of `tables` in every second block of
        period samples, counted from the start of the burst. Returns x, y_obs, ok and True where `tables` ran."""
        if offset == 0:
            self._start(antenna, tables)
        x, position = self._take(antenna, n)
        selected = (((offset + np.arange(n)) // period) % 2 == 0)
        joined = np.concatenate([self.history[antenna], x])
        first = self.engine.actuator(joined, tables)[HISTORY:]
        second = self.engine.actuator(joined, other)[HISTORY:]
        self.history[antenna] = joined[-HISTORY:]
        dac = np.where(selected[:, None], first, second)
        y_obs, _ = self.chains[antenna].process(dac.astype(np.int16))
        # The stimulus is read cyclically, and the jump at its end is no traffic that a radio would send.
        ok = self.ok(antenna, position) & (position >= SEAM)
        return x, y_obs.astype(np.int64), ok, selected

    def more(self, antenna, n, tables):
        return self._stream(antenna, n, tables)[:3]

    def _stream(self, antenna, n, tables):
        x, position = self._take(antenna, n)
        y_obs, pa_out = self._run(antenna, x, tables)
        return x, y_obs, self.ok(antenna, position), pa_out


def run(model_id, engine, iterations=10, rms_dbfs=-12.0, measure=131072, seed=1, verbose=False,
        check="interleaved", hook=None, tdd=None, tdd_phase=0, length=1 << 19):
    """Adapt both antennas for `iterations` slots each, alternating, and measure ACPR before and after.

    The first slot of each antenna estimates its aligner, as in the firmware, and the iterations follow. A measure
    of 0 leaves out the ACPR. hook(plant, adapter) runs once before the first slot, for studies that watch the
    decisions."""
    plant = Plant(engine, model_id, seed, rms_dbfs, length, tdd, tdd_phase)
    adapter = firmware.Adapter(engine, plant, firmware.Thresholds(check_mode=check))
    if hook is not None:
        hook(plant, adapter)
    report = {"model": model_id, "engine": engine.name, "before": [], "after": [], "slots": []}
    for antenna in (0, 1) if measure else ():
        _, _, _, pa_out = plant.burst(antenna, measure, adapter.active_tables(antenna), outputs=True)
        report["before"].append(acpr.acpr(pa_out[WARM_UP:]).worst)
    for number in range(iterations + 1):
        for antenna in (0, 1):
            record = adapter.slot(antenna)
            report["slots"].append(record)
            if number == 0 and adapter.states[antenna].estimate_due:
                raise RuntimeError(f"no alignment on antenna {antenna}")
            if verbose:
                print(f"  {engine.name} PA {model_id} antenna {antenna}: {', '.join(record.events)} "
                      f"lambda 2^{record.lam_log2} shift {record.step_shift} "
                      f"NMSE {10 * np.log10(record.normalized_error):.1f} dB "
                      f"{record.flag} {record.duration / 1000:.2f} ms", flush=True)
    for antenna in (0, 1) if measure else ():
        _, _, _, pa_out = plant.burst(antenna, measure, adapter.active_tables(antenna), outputs=True)
        report["after"].append(acpr.acpr(pa_out[WARM_UP:]).worst)
    report["states"] = adapter.states
    report["alignment"] = adapter.alignment
    return report


ENGINES = {"bit-exact": FixedEngine, "double": DoubleEngine}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dpd.loop", description="closed-loop ACPR")
    parser.add_argument("--models", default="0,1,2")
    parser.add_argument("--engines", default="bit-exact,double")
    parser.add_argument("--iterations", type=int, default=10)
    parser.add_argument("--rms", type=float, default=-12.0)
    parser.add_argument("--measure", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layout", default=None)
    parser.add_argument("--check", choices=("interleaved", "pairs"), default="interleaved")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)
    layout = fixed.DEFAULT_LAYOUT if args.layout is None else \
        tuple(tuple(int(v) for v in pair.split(",")) for pair in args.layout.split("/"))

    failures = 0
    for model_id in (int(m) for m in args.models.split(",")):
        after = {}
        for name in args.engines.split(","):
            began = time.time()
            report = run(model_id, ENGINES[name](layout), args.iterations, args.rms, args.measure, args.seed,
                         args.verbose, args.check)
            after[name] = report["after"]
            states = report["states"]
            print(f"PA {model_id} {name:9s} ACPR without DPD {report['before'][0]:6.2f} {report['before'][1]:6.2f}"
                  f"  after {args.iterations} {report['after'][0]:6.2f} {report['after'][1]:6.2f} dBc"
                  f"  steps {[s.steps for s in states]} rollbacks {[s.rollbacks for s in states]}"
                  f" flags {[s.rank_flags for s in states]} invalid {[s.invalid for s in states]}"
                  f"  ({time.time() - began:.0f} s)", flush=True)
            longest = firmware.longest_slots(report["slots"])
            print(f"PA {model_id} {name:9s} longest slot " +
                  ", ".join(f"{kind} {duration / 1000:.2f} ms" for kind, duration in longest.items()), flush=True)
        if "bit-exact" in after and "double" in after:
            difference = [a - b for a, b in zip(after["bit-exact"], after["double"])]
            worst = max(abs(d) for d in difference)
            verdict = "within 0.5 dB" if worst <= 0.5 else "MISSED 0.5 dB"
            failures += worst > 0.5
            print(f"PA {model_id} bit-exact minus double {difference[0]:+.2f} {difference[1]:+.2f} dB: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
