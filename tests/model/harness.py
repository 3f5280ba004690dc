# Closed-loop plant for the firmware tests: stimulus, actuator and PA chain per antenna
import functools

import numpy as np

from dpd import firmware, stimulus
from dpd.pa import PAChain

WARM_UP = 512
HISTORY = 8
SEAM = 64
NOMINAL_DBFS = -12.0

# The pair check's decisions without the bound on its slot's captures. With one live antenna nothing is taken
# ahead, so under the bound every accept would end its slot (test_model_pair_schedule.py).
PAIR_DECISIONS = dict(check_mode="pairs", check_captures=1000, step_captures=1000)


@functools.lru_cache(maxsize=None)
def traffic(length, seed, tdd=None, phase=0):
    return np.asarray(stimulus.ofdm(length, NOMINAL_DBFS, seed, tdd=tdd, tdd_phase=phase), dtype=np.int64)


class Plant:
    """Cyclic stimulus per antenna through the engine's actuator and a PA chain.

    Every burst starts at start(antenna, count) in the stimulus and scales it by level(antenna, count) dB. The
    chain runs on continuously and the actuator sees WARM_UP samples before the burst, as after an idle gap.
    """

    def __init__(self, engine, model_id, streams, seed=3):
        self.engine = engine
        self.streams = [np.asarray(s, dtype=np.int64) for s in streams]
        self.chains = [PAChain(model_id, seed * 16 + a) for a in range(len(self.streams))]
        self.start = lambda antenna, count: count * 104729
        self.level = lambda antenna, count: 0.0
        self.ok = lambda antenna, position: np.ones(len(position), dtype=bool)
        self.count = [0] * len(self.streams)
        self.position = [0] * len(self.streams)
        self.history = [np.zeros((HISTORY, 2), dtype=np.int64) for _ in self.streams]
        self.bursts = []

    def _take(self, antenna, n):
        source = self.streams[antenna]
        position = (self.position[antenna] + np.arange(n)) % len(source)
        self.position[antenna] = int(position[-1] + 1) % len(source)
        scale = 10.0 ** (self.level(antenna, self.count[antenna]) / 20.0)
        x = source[position]
        if scale != 1.0:
            x = np.clip(np.rint(x * scale), -32768, 32767).astype(np.int64)
        return x, position

    def _run(self, antenna, x, tables):
        joined = np.concatenate([self.history[antenna], x])
        dac = self.engine.actuator(joined, tables)[HISTORY:]
        self.history[antenna] = joined[-HISTORY:]
        y_obs, _ = self.chains[antenna].process(np.asarray(dac).astype(np.int16))
        return y_obs.astype(np.int64)

    def _stream(self, antenna, n, tables):
        x, position = self._take(antenna, n)
        return x, self._run(antenna, x, tables), self.ok(antenna, position)

    def _start(self, antenna, tables):
        self.count[antenna] += 1
        self.position[antenna] = self.start(antenna, self.count[antenna]) % len(self.streams[antenna])
        self.bursts.append((antenna, self.position[antenna]))
        self.history[antenna] = np.zeros((HISTORY, 2), dtype=np.int64)
        warm, _ = self._take(antenna, WARM_UP)
        self._run(antenna, warm, tables)

    def burst(self, antenna, n, tables):
        self._start(antenna, tables)
        return self._stream(antenna, n, tables)

    def interleaved(self, antenna, n, tables, other, period, offset):
        """Like burst (offset 0) or more (offset > 0), with `other` in place of `tables` in every second block of
        period samples, counted from the start of the burst. Returns x, y_obs, ok and True where `tables` ran."""
        if offset == 0:
            self._start(antenna, tables)
        x, position = self._take(antenna, n)
        selected = (((offset + np.arange(n)) // period) % 2 == 0)
        joined = np.concatenate([self.history[antenna], x])
        first = np.asarray(self.engine.actuator(joined, tables))[HISTORY:]
        second = np.asarray(self.engine.actuator(joined, other))[HISTORY:]
        self.history[antenna] = joined[-HISTORY:]
        dac = np.where(selected[:, None], first, second)
        y_obs, _ = self.chains[antenna].process(dac.astype(np.int16))
        # The stimulus is read cyclically, and the jump at its end is no traffic that a radio would send.
        ok = self.ok(antenna, position) & (position >= SEAM)
        return x, y_obs.astype(np.int64), ok, selected

    def more(self, antenna, n, tables):
        return self._stream(antenna, n, tables)


def closed_loop(engine, model_id=1, length=1 << 17, seed=5, antennas=(0,), thresholds=firmware.Thresholds(),
                tdd=None, phase=0):
    """Plant and adapter with the aligner estimated on continuous traffic, then the traffic gated by tdd."""
    plant = Plant(engine, model_id, [traffic(length, seed + a) for a in range(2)])
    adapter = firmware.Adapter(engine, plant, thresholds)
    for antenna in antennas:
        assert adapter.estimate_alignment(antenna) is not None
    plant.streams = [traffic(length, seed + a, tdd, phase) for a in range(2)]
    return plant, adapter


def snapshot(state):
    """Deep copy of what a slot must not touch when it writes nothing."""
    return ([np.array(t, copy=True) for t in state.tables], [list(c) for c in state.coefficients],
            state.active, state.accepted)


def same_snapshot(first, second):
    tables_a, coefficients_a, active_a, accepted_a = first
    tables_b, coefficients_b, active_b, accepted_b = second
    return (all(np.array_equal(a, b) for a, b in zip(tables_a, tables_b)) and coefficients_a == coefficients_b
            and (active_a, accepted_a) == (active_b, accepted_b))


def slots(adapter, count, antenna=0):
    return [adapter.slot(antenna) for _ in range(count)]


def decisions(records):
    return [event for record in records for event in record.events if event in ("accept", "rollback", "step")]


def db(value):
    return 10 * np.log10(value)


def rolled_back_to_accepted(adapter, accepted_snapshot):
    state = adapter.states[0]
    tables, coefficients, _, accepted = accepted_snapshot
    return (state.active == state.accepted == accepted and np.array_equal(state.tables[accepted], tables[accepted])
            and state.coefficients[accepted] == coefficients[accepted])


def turn(plant, degrees, antenna=0):
    """Turn the feedback loop phase of one antenna."""
    chain = plant.chains[antenna]
    chain.set("loop_phase", chain.get("loop_phase") + degrees)


def before_burst(plant, action):
    """Call action(bursts so far, tables) before every burst, so a test can change the loop at a given capture."""
    burst = plant.burst

    def hooked(antenna, n, tables):
        action(plant.count[antenna], tables)
        return burst(antenna, n, tables)
    plant.burst = hooked
