"""Firmware decisions: the adaptation slot, capture validity, power checks, rank flag, rollback and damping.

Slots alternate between the antennas, so each antenna gets one slot every 40 ms. The capture of the next antenna
runs into the free half of the capture buffer while the current one is accumulated and solved, which is invisible
here because the slot result does not depend on it. A slot does, in order:

1. If the antenna's active bank differs from its last accepted bank, the rollback check: a capture of 8,192
   samples with the new tables, a glitch-free swap to the accepted bank, a capture of the same length with those,
   and a swap back. The drive powers must agree within 0.5 dB, else the pair is retaken once and then the step is
   rolled back. The step is rolled back if the new capture fails the Sy floor or the gain window, or if its Se/Sx
   exceeds the accepted tables' by more than 2 dB. Rollback makes the accepted bank active, restores its
   coefficients, doubles lambda and ends the slot. Acceptance marks the active bank accepted and halves lambda
   down to its floor.
2. The main capture of 8,192 valid samples, accumulation, the Sx and Sy floors and the gain window.
3. The solve. A rank flag writes nothing and ends the slot.
4. The step, new tables into the shadow bank (which never holds the last accepted tables here) and the swap.

A lost feedback link aborts the slot, makes each antenna's last accepted bank active again and freezes
adaptation until the link is back and the aligner has been estimated again. An adaptation-domain reset aborts the
running slot and sets lambda back to its floor; bank bits, accepted flags and each bank's coefficients are kept.
"""
from dataclasses import dataclass, field

import numpy as np

from . import fixed


@dataclass(frozen=True)
class Thresholds:
    window: int = 256
    window_floor: int = 1 << 25
    capture_length: int = fixed.CAPTURE_LENGTH
    check_length: int = 8192
    deadline: int = 552960
    sx_floor: int = 1 << 29
    sy_floor: int = 1 << 33
    gain_low: int = 8
    gain_high: int = 32
    drive_match: tuple = (1122, 1000)
    rollback_margin: tuple = (1585, 1000)
    lambda_ceiling_log2: int = 0
    check_attempts: int = 2


@dataclass
class AntennaState:
    tables: list
    coefficients: list
    lam_log2: int
    active: int = 0
    accepted: int = 0
    steps: int = 0
    rollbacks: int = 0
    rank_flags: int = 0
    invalid: int = 0

    @property
    def pending(self):
        return self.active != self.accepted


@dataclass
class SlotRecord:
    antenna: int
    events: list = field(default_factory=list)
    lam_log2: int = 0
    normalized_error: float = float("nan")
    flag: str = ""
    min_pivot: float = float("nan")


def find_capture(x_cap, ok, start, length, thresholds):
    """First start >= start of `length` samples with every flag set and every window above the floor.

    A cleared flag restarts the capture at the next sample, a weak window at the end of that window, as the
    capture buffer does. Returns (start or None, where to resume the search).
    """
    power = (x_cap.astype(np.int64) ** 2).sum(axis=1)
    total = len(x_cap)
    while start + length <= total:
        bad = np.flatnonzero(~ok[start:start + length])
        if bad.size:
            start += int(bad[0]) + 1
            continue
        windows = power[start:start + length].reshape(-1, thresholds.window).sum(axis=1)
        weak = np.flatnonzero(windows < thresholds.window_floor)
        if weak.size:
            start += (int(weak[0]) + 1) * thresholds.window
            continue
        return start, start
    return None, start


class Adapter:
    def __init__(self, engine, plant, thresholds=Thresholds(), antennas=2):
        self.engine = engine
        self.plant = plant
        self.thresholds = thresholds
        self.frozen = False
        self.alignment = [None] * antennas
        self.states = []
        for _ in range(antennas):
            identity = engine.identity()
            zero = identity * 0 if isinstance(identity, np.ndarray) else [(0, 0)] * len(identity)
            self.states.append(AntennaState(tables=[engine.tables(identity), engine.tables(zero)],
                                            coefficients=[identity, zero],
                                            lam_log2=engine.settings.lambda_floor_log2))

    # plant access

    def active_tables(self, antenna):
        state = self.states[antenna]
        return state.tables[state.active]

    def estimate_alignment(self, antenna, length=16384):
        x, y_obs, _ = self.plant.burst(antenna, length, self.active_tables(antenna))
        self.alignment[antenna] = self.engine.estimate_alignment(x, y_obs)
        return self.alignment[antenna]

    def capture(self, antenna, length):
        """A valid capture (x_cap, y) with the active tables, or None when the deadline passes."""
        setting = self.alignment[antenna]
        tables = self.active_tables(antenna)
        lead = setting.delay + 8
        block = length + lead
        x, y_obs, ok = self.plant.burst(antenna, block, tables)
        search = lead
        while True:
            x_cap, y = self.engine.align(x, y_obs, setting)
            start, search = find_capture(x_cap_int(x_cap), ok, search, length, self.thresholds)
            if start is not None:
                return x_cap[start:start + length], y[start:start + length]
            if len(x) - lead >= self.thresholds.deadline:
                return None
            more = min(16384, self.thresholds.deadline + lead - len(x))
            x2, y2, ok2 = self.plant.more(antenna, more, tables)
            x, y_obs, ok = np.concatenate([x, x2]), np.concatenate([y_obs, y2]), np.concatenate([ok, ok2])

    def power_check(self, powers):
        """'' when Sx, Sy and the gain ratio |Cxy|/Sx pass, else the failing check's name."""
        sx, _, sy, cxy2 = powers
        t = self.thresholds
        if sx < t.sx_floor:
            return "Sx floor"
        if sy < t.sy_floor:
            return "Sy floor"
        if not (t.gain_low * sx * sx <= cxy2 <= t.gain_high * sx * sx):
            return "gain window"
        return ""

    # slot

    def slot(self, antenna):
        state = self.states[antenna]
        record = SlotRecord(antenna)
        if self.frozen:
            record.events.append("frozen")
            return record
        if state.pending:
            decision = self.check(antenna, record)
            if decision == "rollback":
                state.active = state.accepted
                state.lam_log2 = min(state.lam_log2 + 1, self.thresholds.lambda_ceiling_log2)
                state.rollbacks += 1
                record.events.append("rollback")
                record.lam_log2 = state.lam_log2
                return record
            if decision == "accept":
                state.accepted = state.active
                state.lam_log2 = max(state.lam_log2 - 1, self.engine.settings.lambda_floor_log2)
                record.events.append("accept")
            else:
                record.events.append("check without capture")
                return record

        captured = self.capture(antenna, self.thresholds.capture_length)
        if captured is None:
            state.invalid += 1
            record.events.append("no valid capture")
            return record
        result = self.engine.accumulate(*captured)
        powers = self.engine.result_powers(result)
        record.normalized_error = powers[1] / max(powers[0], 1) / 4.0
        failed = self.power_check(powers)
        if failed:
            state.invalid += 1
            record.events.append(f"invalid: {failed}")
            return record

        solution = self.engine.solve(result, state.lam_log2)
        if solution.pivots:
            record.min_pivot = min(solution.pivots)
        if solution.flag:
            state.rank_flags += 1
            record.flag = solution.flag
            record.events.append("rank flag")
            return record

        shadow = 1 - state.active
        new = self.engine.step(state.coefficients[state.active], solution)
        state.coefficients[shadow] = new
        state.tables[shadow] = self.engine.tables(new)
        state.active = shadow
        state.steps += 1
        record.events.append("step")
        record.lam_log2 = state.lam_log2
        return record

    def check(self, antenna, record):
        state = self.states[antenna]
        t = self.thresholds
        for _ in range(t.check_attempts):
            new = self.capture(antenna, t.check_length)
            state.active = state.accepted
            old = self.capture(antenna, t.check_length)
            state.active = 1 - state.accepted
            if new is None or old is None:
                return "no capture"
            new_powers = self.engine.powers(*new)
            old_powers = self.engine.powers(*old)
            if self.power_check(new_powers):
                record.events.append(f"new tables fail {self.power_check(new_powers)}")
                return "rollback"
            if self.power_check(old_powers):
                continue
            sx_new, se_new = new_powers[0], new_powers[1]
            sx_old, se_old = old_powers[0], old_powers[1]
            high, low = t.drive_match
            if low * sx_new > high * sx_old or low * sx_old > high * sx_new:
                record.events.append("drive mismatch")
                continue
            high, low = t.rollback_margin
            record.normalized_error = se_new / max(sx_new, 1) / 4.0
            if low * se_new * sx_old > high * se_old * sx_new:
                return "rollback"
            return "accept"
        return "rollback"

    def feedback_lost(self):
        self.frozen = True
        for state in self.states:
            state.active = state.accepted

    def feedback_restored(self):
        """Estimate the aligner again on every antenna; adaptation resumes only if all of them succeed."""
        found = [self.estimate_alignment(antenna) for antenna in range(len(self.states))]
        self.frozen = any(setting is None for setting in found)
        return not self.frozen

    def reset_domain(self):
        for state in self.states:
            state.lam_log2 = self.engine.settings.lambda_floor_log2


def x_cap_int(x_cap):
    """Integer (n, 2) view of a capture's x for the window check (complex in the double twin)."""
    x_cap = np.asarray(x_cap)
    if np.iscomplexobj(x_cap):
        return np.stack([x_cap.real, x_cap.imag], axis=-1).astype(np.int64)
    return x_cap
