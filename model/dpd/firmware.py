"""Firmware decisions: the adaptation slot, capture validity, power checks, rank flag, rollback and damping.

Slots alternate between the antennas, so each antenna gets one slot every 40 ms. The capture of the next antenna
runs into the free half of the capture buffer while the current one is accumulated and solved, which is invisible
here because the slot result does not depend on it. A slot does, in order:

1. If the antenna's aligner estimate is due (first slot, a moved loop, a restored feedback link), the estimate,
   and nothing else. A slot that estimates makes no step, so that it fits the 20 ms of a slot.
2. The main capture of 8,192 valid samples with the active tables, accumulation, the Sx and Sy floors, the gain
   window and the phase window. A capture that fails the phase window has met a loop whose phase moved since the
   aligner was set, so the estimate becomes due for the antenna's next slot. So does a capture that fails the
   gain window for the second time in a row among those that pass both floors, because a loop gain that moved
   fails every capture.
3. If the antenna's active bank differs from its last accepted bank, the rollback check. The default is the
   bank-interleaved meter (Adapter.meter_check), which the hardware runs while the array accumulates the main
   capture. A main capture that fails the Sy floor, the gain or the phase window while a step is pending drops the
   step without blame. The check pair of captures (Adapter.check, check_mode "pairs") runs before the main capture
   instead. Accept goes on, and every other outcome ends the slot.
4. The solve with the antenna's lambda. A rank flag writes nothing and ends the slot.
5. The step with mu 2^-s (s is the antenna's step shift), new coefficients and tables into the shadow bank (which
   never holds the last accepted tables here) and the swap. The drive Sx of the main capture is kept as the level
   at which a pair check will judge the step.

Damping reacts to the check. Every rollback doubles lambda (up to 2^0), and every accepted step halves it down to
its floor. Against the unit diagonal of the scaled Gram matrix lambda only matters from about 2^-8, so a step that
is too long is cured by the step shift instead. The second and every further rollback in a row that is blamed on
the step raises s by one (up to 4), and s drops by one after 8 accepted steps in a row, so a step length that
failed is tried again only 320 ms later.

An aligner estimate is accepted only when the feedback reaches its power floor, the correlation peak stands
clear of the other lags, the delay lies inside the search range and the gain fits 18 bits unsaturated (see
aligner.estimate_delay). With the PA off only noise comes back, and a fit to it would fail every later capture.
A refused estimate keeps the previous setting, and every later slot of that antenna tries the estimate first
and makes no step until one is accepted. An adapter built with a given alignment (FW_CONFIG.aligner_given)
starts without an estimate.

A lost feedback link aborts the slot, makes each antenna's last accepted bank active again, marks both estimates
due and freezes adaptation until the link is back. Each antenna then estimates in its own next slot. An
adaptation-domain reset aborts the running slot where it stands (Adapter.reset_at names the stage from STAGES).
Bank bits, accepted flags, each bank's coefficients, lambda, the step shift and a pending check are kept, because
they live in the bank registers and the firmware, and the reset says nothing about the loop.

Every slot record carries the time that the hardware would take for it (SlotRecord.duration, in microseconds),
from the samples that its captures and meter waited for, the units' cycle counts and the processor's work
(Timing).
"""
from dataclasses import dataclass, field

import numpy as np

from . import fixed, solver

STAGES = ("check", "check swap", "check accepted capture", "check swap back", "capture", "accumulate", "solve",
          "generate", "swap")


@dataclass(frozen=True)
class Thresholds:
    window: int = 256
    window_floor: int = 1 << 25
    capture_length: int = fixed.CAPTURE_LENGTH
    check_length: int = 8192
    deadline: int = 552960
    sy_floor: int = 1 << 33
    gain_low: int = 8
    gain_high: int = 32
    phase_tangent: tuple = (1, 1)
    drive_match: tuple = (1122, 1000)
    level_match: tuple = (1122, 1000)
    deferrals: int = 2
    rollback_margin: tuple = (1585, 1000)
    lambda_ceiling_log2: int = 0
    check_attempts: int = 2
    # a pair check takes at most check_captures captures of its own in its slot, and the step follows in the same
    # slot only when it took at most step_captures (its first new-tables capture having been taken ahead)
    check_captures: int = 4
    step_captures: int = 1
    gain_window_repeats: int = 2
    step_shift_limit: int = 4
    shift_recovery: int = 8
    # "pairs": the check pair of captures below; "interleaved": the bank-interleaved meter (Adapter.meter_check)
    check_mode: str = "interleaved"
    meter_samples: int = 1 << 18
    meter_period: int = 512
    meter_guard: int = 32
    meter_deadline: int = 1382400
    meter_margin: tuple = (1023, 1000)
    meter_bin_shift: int = 5


@dataclass(frozen=True)
class Timing:
    """Clock rates, unit cycle counts from the RTL, and processor work in ctrl_clk cycles with its register
    accesses."""
    sample_mhz: float = 92.16
    adapt_mhz: float = 61.44
    ctrl_mhz: float = 46.08
    full_cycles: int = 786849
    power_cycles: int = 16425
    correlation_cycles: int = 137445
    solver_cycles: tuple = ((36, 39899), (40, 53163))
    generator_cycles: int = 20480
    settle_cycles: int = 1100
    # Instruction counts of fw/native/count.py at cpu_system's execute cycles, and 27 cycles a register access,
    # which the estimate's time on the RTL core gives with the counts of the firmware it ran
    slot_cycles: int = 3000
    judge_cycles: int = 10400
    delay_cycles: int = 156000
    gain_cycles: int = 13000
    meter_cycles: int = 35600
    swap_cycles: int = 300

    def solver(self, unknowns):
        """Cycles of the smallest measured solve that covers this many unknowns."""
        return next(cycles for count, cycles in self.solver_cycles if unknowns <= count)


@dataclass
class AntennaState:
    tables: list
    coefficients: list
    lam_log2: int
    active: int = 0
    accepted: int = 0
    step_shift: int = 0
    blamed: int = 0
    accepted_run: int = 0
    fit_drive: tuple = (0, 0)
    deferred: int = 0
    steps: int = 0
    rollbacks: int = 0
    rank_flags: int = 0
    invalid: int = 0
    realignments: int = 0
    estimate_due: bool = False
    refusal: str = ""
    gain_window_failures: int = 0

    @property
    def pending(self):
        return self.active != self.accepted


@dataclass
class SlotRecord:
    antenna: int
    events: list = field(default_factory=list)
    lam_log2: int = 0
    step_shift: int = 0
    normalized_error: float = float("nan")
    flag: str = ""
    min_pivot: float = float("nan")
    duration: float = 0.0
    timeline: list = field(default_factory=list)


class SlotAborted(Exception):
    def __init__(self, stage):
        super().__init__(f"slot aborted at {stage}")
        self.stage = stage


def same_drive(first, second, ratio):
    """True when two drive powers (Sx, summed samples) agree within ratio = (high, low)."""
    high, low = ratio
    a = first[0] * second[1]
    b = second[0] * first[1]
    return low * a <= high * b and low * b <= high * a


def find_capture(x_cap, ok, start, length, thresholds):
    """First start >= start of `length` samples with every flag set and every window above the floor.

    The capture buffer restarts at the next sample after a cleared flag and at the end of a weak window, with
    windows counted from the capture's own start. Jumping past the last cleared flag, or the last weak window, of
    the span under test gives the same start as that sample-by-sample rule. Returns (start or None, where to
    resume the search).
    """
    width = thresholds.window
    total = len(x_cap)
    while start + length <= total:
        bad = np.flatnonzero(~ok[start:start + length])
        if bad.size:
            start += int(bad[-1]) + 1
            continue
        span = x_cap_int(x_cap[start:start + length])
        windows = (span * span).sum(axis=1).reshape(-1, width).sum(axis=1)
        weak = np.flatnonzero(windows < thresholds.window_floor)
        if weak.size:
            start += (int(weak[-1]) + 1) * width
            continue
        return start, start
    return None, start


class Adapter:
    def __init__(self, engine, plant, thresholds=Thresholds(), antennas=2, alignment=None, timing=Timing()):
        self.engine = engine
        self.plant = plant
        self.thresholds = thresholds
        self.timing = timing
        self.frozen = False
        self.abort_at = None
        self.resets = 0
        self.alignment = [None] * antennas if alignment is None else list(alignment)
        self.prefetched = None
        self.slot_captures = 0
        self.check_capture = None
        self.timeline = []
        self.meter_time = 0.0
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

    def estimate_alignment(self, antenna):
        """The new setting, or None when the estimate is refused. A refused estimate keeps the previous setting and
        leaves the estimate due, with the failed check in the antenna's refusal.

        Two captures, as the hardware takes them: one with the probe setting (D = 0, f = 0, unity gain) for the
        correlation and one with the found (D, f) and unity gain for the power rows that give the gain.
        """
        state = self.states[antenna]
        state.gain_window_failures = 0
        length = self.thresholds.capture_length
        found = "no capture"
        probe = self.capture(antenna, length, self.engine.unity())
        if probe is not None:
            self.spend_array("correlation")
            self.spend_processor("processor", self.timing.delay_cycles)
            found = self.engine.estimate_delay(*probe)
        if not isinstance(found, str):
            trial = self.engine.unity(*found)
            measured = self.capture(antenna, length, trial)
            found = "no capture"
            if measured is not None:
                self.spend_array("power")
                self.spend_processor("processor", self.timing.gain_cycles)
                found = self.engine.estimate_gain(*measured)
            if not isinstance(found, str):
                trial.gain = found
                found = trial
        if isinstance(found, str):
            state.estimate_due = True
            state.refusal = found
            return None
        self.alignment[antenna] = found
        state.estimate_due = False
        state.refusal = ""
        return found

    def note_capture(self, antenna, setting):
        """Slot time and the slot's count of a capture about to start. The capture taken ahead costs neither."""
        if setting is None and self.prefetched == antenna:
            self.spend("capture taken ahead", 0.0)
        else:
            self.spend("settle", self.timing.settle_cycles / self.timing.ctrl_mhz)
            self.slot_captures += 1
        self.prefetched = None

    def capture(self, antenna, length, setting=None):
        """A valid capture (x_cap, y) with the active tables, or None when the deadline passes.

        The plant delivers the block in pieces. Only the part from the search position on is kept and aligned
        again, so the work stays linear in the time searched. The last aligned sample waits for the next raw
        sample, because the fractional filter reads one sample ahead.
        """
        t = self.thresholds
        self.note_capture(antenna, setting)
        setting = self.alignment[antenna] if setting is None else setting
        tables = self.active_tables(antenna)
        lead = setting.delay + 8
        x, y_obs, ok = self.plant.burst(antenna, length + lead + 1, tables)
        received = length + 1
        search = lead
        dropped = 0
        while True:
            x_cap, y = self.engine.align(x, y_obs, setting)
            start, search = find_capture(x_cap[:-1], ok[:-1], search, length, t)
            if start is not None:
                self.spend_capture(dropped + start + length + 1)
                return x_cap[start:start + length], y[start:start + length]
            if received >= t.deadline:
                self.spend_capture(t.deadline)
                return None
            more = min(16384, t.deadline - received)
            received += more
            kept = search - lead
            dropped += kept
            x2, y2, ok2 = self.plant.more(antenna, more, tables)
            x, y_obs, ok = (np.concatenate([x[kept:], x2]), np.concatenate([y_obs[kept:], y2]),
                            np.concatenate([ok[kept:], ok2]))
            search = lead

    # slot time

    def spend(self, step, microseconds):
        self.timeline.append((step, microseconds))

    def spend_capture(self, samples):
        """A capture's samples, unless it ran while the other antenna was accumulated (taken ahead)."""
        if self.timeline and self.timeline[-1][0] == "capture taken ahead":
            return
        self.spend("capture", samples / self.timing.sample_mhz)

    def spend_array(self, mode):
        cycles = {"full": self.timing.full_cycles, "power": self.timing.power_cycles,
                  "correlation": self.timing.correlation_cycles}[mode]
        self.spend(f"array {mode}", cycles / self.timing.adapt_mhz)

    def spend_processor(self, step, cycles):
        self.spend(step, cycles / self.timing.ctrl_mhz)

    def take_ahead(self, antenna):
        """The hardware starts the capture of the other antenna's next slot during this accumulation when that
        slot is sure to begin with a capture of the active tables at the current alignment."""
        other = 1 - antenna
        if len(self.states) > 1 and not self.frozen and self.alignment[other] is not None and \
                not self.states[other].estimate_due:
            self.prefetched = other

    def power_check(self, powers):
        """'' when Sx, Sy, the gain ratio |Cxy|/Sx and the phase of Cxy pass, else the failing check's name.

        The phase window keeps Cxy within +-45 degrees of the real axis that the aligner's gain sets (|Im| <= Re
        with the default tangent 1/1). Beyond 90 degrees a step acts in reverse, and no damping can save it.
        """
        sx, _, sy, (re, im) = powers
        t = self.thresholds
        if sy < t.sy_floor:
            return "Sy floor"
        if not (t.gain_low * sx * sx <= re * re + im * im <= t.gain_high * sx * sx):
            return "gain window"
        numerator, denominator = t.phase_tangent
        if denominator * abs(im) > numerator * re:
            return "phase window"
        return ""

    def reset_at(self, stage):
        """Let an adaptation-domain reset land when the next slot reaches this stage."""
        if stage not in STAGES:
            raise ValueError(f"no slot stage {stage!r}, expected one of {STAGES}")
        self.abort_at = stage

    def stage(self, name):
        """Stage boundary of a slot, where a reset set by reset_at lands."""
        if self.abort_at == name:
            self.abort_at = None
            raise SlotAborted(name)

    # slot

    def slot(self, antenna):
        state = self.states[antenna]
        record = SlotRecord(antenna)
        self.timeline = record.timeline
        self.slot_captures = 0
        self.check_capture = None
        self.spend_processor("processor", self.timing.slot_cycles)
        if self.frozen:
            record.events.append("frozen")
        else:
            try:
                self.run_slot(antenna, record)
            except SlotAborted as abort:
                self.reset_domain()
                record.events.append(f"reset at {abort.stage}")
        record.lam_log2 = state.lam_log2
        record.step_shift = state.step_shift
        record.duration = sum(microseconds for _, microseconds in record.timeline)
        self.timeline = []
        return record

    def run_slot(self, antenna, record):
        state = self.states[antenna]
        t = self.thresholds
        if self.alignment[antenna] is None or state.estimate_due:
            self.realign(antenna, record)
            return
        if t.check_mode == "interleaved":
            self.run_slot_interleaved(antenna, record)
            return
        captured = None
        if state.pending:
            self.stage("check")
            decision = self.check(antenna, record)
            if decision in ("rollback", "loop moved", "undecided"):
                self.roll_back(antenna, record, decision)
                return
            if decision == "defer":
                state.deferred += 1
                record.events.append("check deferred")
                return
            if decision != "accept":
                record.events.append("check without capture")
                return
            self.accept(state, record)
            # The accepted step's new-tables capture is the slot's main capture. After more captures than the
            # one that waited in this slot, a step would not fit, and the antenna steps in its next slot.
            if self.slot_captures > t.step_captures:
                return
            captured = self.check_capture

        if captured is None:
            self.stage("capture")
            captured = self.capture(antenna, t.capture_length)
        if captured is None:
            state.invalid += 1
            record.events.append("no valid capture")
            return
        self.take_ahead(antenna)
        self.stage("accumulate")
        result = self.engine.accumulate(*captured)
        self.spend_array("full")
        powers = self.engine.result_powers(result)
        failed, loop_moved = self.judge_capture(state, powers, record)
        if failed:
            state.estimate_due |= loop_moved
            return

        self.solve_and_step(antenna, record, result, powers, len(captured[0]))

    def judge_powers(self, state, powers, record):
        record.normalized_error = powers[1] / max(powers[0], 1) / 4.0
        failed = self.power_check(powers)
        if failed == "gain window":
            state.gain_window_failures += 1
        elif not failed:
            state.gain_window_failures = 0
        if not failed:
            return "", False
        state.invalid += 1
        record.events.append(f"invalid: {failed}")
        return failed, failed == "phase window" or state.gain_window_failures >= self.thresholds.gain_window_repeats

    def judge_capture(self, state, powers, record):
        """(failed check or '', loop moved) of a main capture, with the count of gain-window failures kept.

        A failed phase window, or the second failed gain window in a row, means that the loop moved since the
        aligner was set."""
        self.spend_processor("processor", self.timing.judge_cycles)
        return self.judge_powers(state, powers, record)

    def solve_and_step(self, antenna, record, result, powers, length):
        state = self.states[antenna]
        self.stage("solve")
        solution = self.engine.solve(result, state.lam_log2)
        layout = getattr(self.engine, "layout", fixed.DEFAULT_LAYOUT)
        self.spend("solver", self.timing.solver(len(solver.unknowns(layout))) / self.timing.adapt_mhz)
        if solution.pivots:
            record.min_pivot = min(solution.pivots)
        if solution.flag:
            state.rank_flags += 1
            record.flag = solution.flag
            record.events.append("rank flag")
            return

        self.stage("generate")
        shadow = 1 - state.active
        solution.step_shift = state.step_shift
        new = self.engine.step(state.coefficients[state.active], solution)
        state.coefficients[shadow] = new
        state.tables[shadow] = self.engine.tables(new)
        self.spend("generator", self.timing.generator_cycles / self.timing.adapt_mhz)
        self.stage("swap")
        self.spend_processor("processor", self.timing.swap_cycles)
        state.active = shadow
        state.fit_drive = (powers[0], length - fixed.FIRST_SUM_SAMPLE)
        state.deferred = 0
        state.steps += 1
        record.events.append("step")

    def accept(self, state, record):
        t = self.thresholds
        state.accepted = state.active
        state.lam_log2 = max(state.lam_log2 - 1, self.engine.settings.lambda_floor_log2)
        state.deferred = 0
        state.blamed = 0
        state.accepted_run += 1
        if state.accepted_run >= t.shift_recovery:
            state.step_shift = max(state.step_shift - 1, 0)
            state.accepted_run = 0
        record.events.append("accept")

    def run_slot_interleaved(self, antenna, record):
        """Main capture first, then the check of a pending step on the bank-interleaved meter.

        The hardware starts the meter and the accumulation of the main capture together and waits for both, so
        the check adds no time to the slot. The main capture is taken with the new tables and is only used when
        the check accepts them. A main capture that fails the Sy floor, the gain or the phase window while a step
        is pending drops the step without blame, because the new tables or a moved loop can cause it, and tables
        that silence the feedback would otherwise stay active. The
        capture of the other antenna's next slot waits for the meter's end, because the observation select serves
        one antenna.
        """
        state = self.states[antenna]
        t = self.thresholds
        self.stage("capture")
        captured = self.capture(antenna, t.capture_length)
        if captured is None:
            state.invalid += 1
            record.events.append("no valid capture")
            return
        self.take_ahead(antenna)
        check_pending = state.pending
        sums = None
        self.meter_time = 0.0
        if check_pending:
            self.stage("check")
            sums = self.meter_sums(antenna, state.tables[state.active], state.tables[state.accepted])
            self.meter_time += self.timing.meter_cycles / self.timing.ctrl_mhz
        self.stage("accumulate")
        self.spend("array full and meter" if check_pending else "array full",
                   max(self.timing.full_cycles / self.timing.adapt_mhz, self.meter_time))
        powers = self.engine.powers(*captured)
        failed, loop_moved = self.judge_capture(state, powers, record)
        if failed:
            if check_pending:
                self.roll_back(antenna, record, "loop moved" if loop_moved else "undecided")
            else:
                state.estimate_due |= loop_moved
            return

        if check_pending:
            decision = self.meter_decision(sums, record)
            if decision == "rollback":
                self.roll_back(antenna, record, "rollback")
                return
            if decision != "accept":
                record.events.append("check without capture")
                return
            self.accept(state, record)

        result = self.engine.accumulate(*captured)
        self.solve_and_step(antenna, record, result, powers, len(captured[0]))

    def meter_sums(self, antenna, new_tables, old_tables):
        """Per-bank sums of the interleaved meter, index 1 the new tables, or None at the deadline.

        Each bank's sums are (Se, samples) per magnitude bin, the bin being the CORDIC index of x_cap(n) shifted
        right by meter_bin_shift.

        Banks alternate every meter_period samples on the same traffic. A pair (x_cap(n), y(n)) belongs to the
        bank that produced x(n - D) and carries the validity flag of sample n, as a capture does. It counts only
        when that bank and the flag hold from meter_guard samples before it to two after it, which covers the
        actuator's lags, the PA memory and the fractional filter's look-ahead, and when its 256-sample window of
        x, counted from the meter's start, reaches the capture's window floor, so uplink gaps count nothing. The
        meter stops at its meter_samples-th counted pair.
        """
        t = self.thresholds
        setting = self.alignment[antenna]
        guard = t.meter_guard
        width = t.window
        received = 0
        x_all, y_all, ok_all, sel_all = [], [], [], []
        while received < t.meter_deadline:
            n = min(1 << 14, t.meter_deadline - received)
            x, y_obs, ok, selected = self.plant.interleaved(antenna, n, new_tables, old_tables, t.meter_period,
                                                            received)
            received += n
            x_all.append(x)
            y_all.append(y_obs)
            ok_all.append(ok)
            sel_all.append(selected)
            x = np.concatenate(x_all)
            y_obs = np.concatenate(y_all)
            ok = np.concatenate(ok_all)
            selected = np.concatenate(sel_all)
            x_cap, y = self.engine.align(x, y_obs, setting)
            tag = fixed.delay(selected.astype(np.int64), setting.delay)
            good = ok.astype(np.int64)
            good[:setting.delay + guard] = 0
            span = guard + 3
            kernel = np.ones(span, dtype=np.int64)
            ones = np.convolve(tag, kernel)[2:2 + len(tag)]
            valid = np.convolve(good, kernel)[2:2 + len(good)]

            # whole windows only, and the last two pairs wait for their look-ahead
            limit = max(0, (len(x_cap) - 2) // width * width)
            words = x_cap_int(x_cap[:limit])
            strong = np.repeat((words * words).sum(axis=1).reshape(-1, width).sum(axis=1) >= t.window_floor, width)
            keep_new = (ones[:limit] == span) & (valid[:limit] == span) & strong
            keep_old = (ones[:limit] == 0) & (valid[:limit] == span) & strong
            counted = np.cumsum(keep_new | keep_old)
            if limit and counted[-1] >= t.meter_samples:
                inside = counted <= t.meter_samples
                # the last pair counts at the end of its window
                last = int(np.searchsorted(counted, t.meter_samples))
                self.meter_time = ((last // width + 1) * width + 2) / self.timing.sample_mhz
                return self.engine.meter_powers(x_cap[:limit], y[:limit], keep_old & inside, keep_new & inside,
                                                t.meter_bin_shift)
        self.meter_time = t.meter_deadline / self.timing.sample_mhz
        return None

    def meter_check(self, antenna, record):
        """accept when the new tables' error power is at most meter_margin times that of the accepted ones.

        Each bank's error power is its mean Se per sample in each magnitude bin, weighted by the two banks' pooled
        count of that bin, so both banks are judged on the same amplitude distribution. Bins that one bank did not
        see are left out of both. The means are integer quotients, so the firmware computes the same sums.
        """
        state = self.states[antenna]
        return self.meter_check_tables(antenna, state.tables[state.active], state.tables[state.accepted], record)

    def meter_check_tables(self, antenna, new_tables, old_tables, record):
        return self.meter_decision(self.meter_sums(antenna, new_tables, old_tables), record)

    def meter_decision(self, sums, record):
        if sums is None:
            return "no capture"
        old, new = sums
        power = [0, 0]
        for (se_old, n_old), (se_new, n_new) in zip(old, new):
            if n_old and n_new:
                pooled = n_old + n_new
                power[0] += pooled * int(se_old // n_old)
                power[1] += pooled * int(se_new // n_new)
        high, low = self.thresholds.meter_margin
        record.events.append(f"meter {10 * np.log10(max(power[1], 1) / max(power[0], 1)):+.2f} dB")
        return "accept" if low * power[1] <= high * power[0] else "rollback"

    def check(self, antenna, record):
        """Judge the pending step on captures with the new and the accepted tables, at the drive it was fitted for.

        Returns accept, rollback (blamed on the step), loop moved (the accepted tables fail a window too),
        undecided (the drive powers of a pair never agreed, and no attempt found a moved loop), defer (the new tables' capture never came within
        level_match of the fitting drive while fewer than `deferrals` checks were deferred) or no capture. A pair
        that exceeds the margin is confirmed by a second pair, and the sums over both pairs decide.
        """
        first = self.check_pair(antenna, record)
        if isinstance(first, str):
            return first
        if self.within_margin(*first, record):
            return "accept"
        record.events.append("confirm")
        second = self.check_pair(antenna, record)
        if isinstance(second, str):
            return "loop moved" if second == "loop moved" else "rollback"
        summed = [tuple(a + b for a, b in zip(x[:2], y[:2])) for x, y in zip(first, second)]
        return "accept" if self.within_margin(*summed, record) else "rollback"

    def check_pair(self, antenna, record):
        """Powers (new, accepted) of one valid pair, or the outcome when check_attempts found none."""
        state = self.states[antenna]
        t = self.thresholds
        summed = t.check_length - fixed.FIRST_SUM_SAMPLE
        outcome = "defer"
        for _ in range(t.check_attempts):
            # an attempt takes up to two captures, and the check at most check_captures in its slot
            if self.slot_captures > t.check_captures - 2:
                break
            new = self.capture(antenna, t.check_length)
            if new is None:
                return "no capture"
            self.spend_checked()
            new_powers = self.engine.powers(*new)
            failed_new = self.power_check(new_powers)
            if not failed_new and state.deferred < t.deferrals and \
                    not same_drive((new_powers[0], summed), state.fit_drive, t.level_match):
                record.events.append("level mismatch")
                continue

            self.stage("check swap")
            state.active = state.accepted
            self.spend_processor("processor", self.timing.swap_cycles)
            self.stage("check accepted capture")
            old = self.capture(antenna, t.check_length)
            self.stage("check swap back")
            state.active = 1 - state.accepted
            self.spend_processor("processor", self.timing.swap_cycles)
            if old is None:
                return "no capture"
            self.spend_checked()
            old_powers = self.engine.powers(*old)
            failed_old = self.power_check(old_powers)
            if failed_old:
                record.events.append(f"accepted tables fail {failed_old}")
                outcome = "loop moved"
                continue
            if failed_new:
                record.events.append(f"new tables fail {failed_new}")
                return "rollback"
            if not same_drive((new_powers[0], 1), (old_powers[0], 1), t.drive_match):
                record.events.append("drive mismatch")
                outcome = "undecided" if outcome == "defer" else outcome
                continue
            self.check_capture = new
            return new_powers, old_powers
        return outcome

    def spend_checked(self):
        self.spend_array("power")
        self.spend_processor("processor", self.timing.judge_cycles)

    def within_margin(self, new_powers, old_powers, record):
        """Se/Sx of the new tables at most rollback_margin above that of the accepted tables."""
        (sx_new, se_new), (sx_old, se_old) = new_powers[:2], old_powers[:2]
        high, low = self.thresholds.rollback_margin
        record.normalized_error = se_new / max(sx_new, 1) / 4.0
        return low * se_new * sx_old <= high * se_old * sx_new

    def roll_back(self, antenna, record, cause):
        """Accepted bank active again and lambda doubled. The step shift grows from the second rollback in a row
        that is blamed on the step, because one rollback alone can come from the spread of the check. A moved loop
        makes the estimate due for the antenna's next slot."""
        state = self.states[antenna]
        t = self.thresholds
        state.active = state.accepted
        state.lam_log2 = min(state.lam_log2 + 1, t.lambda_ceiling_log2)
        if cause == "rollback":
            state.blamed += 1
            if state.blamed >= 2:
                state.step_shift = min(state.step_shift + 1, t.step_shift_limit)
        state.accepted_run = 0
        state.deferred = 0
        state.rollbacks += 1
        record.events.append("rollback")
        self.spend_processor("processor", self.timing.swap_cycles)
        state.estimate_due |= cause == "loop moved"

    def realign(self, antenna, record):
        """Estimate the aligner again with the active tables; without an estimate the antenna does not adapt."""
        self.states[antenna].realignments += 1
        found = self.estimate_alignment(antenna)
        record.events.append("aligner estimated" if found is not None else "no alignment")
        return found is not None

    def feedback_lost(self):
        self.frozen = True
        self.prefetched = None
        for state in self.states:
            state.active = state.accepted
            state.estimate_due = True

    def feedback_restored(self):
        """End the freeze. Both estimates stay due, and each antenna estimates in its own next slot, because two
        estimates do not fit one slot."""
        self.frozen = False

    def reset_domain(self):
        """Adaptation-domain reset: the running slot and a capture taken ahead are gone, and nothing that the
        firmware or the bank registers hold changes."""
        self.resets += 1
        self.prefetched = None


def slot_kind(record):
    """The kind of a slot for the time budget, from its events."""
    events = record.events
    if "aligner estimated" in events or "no alignment" in events:
        return "estimate"
    if "step" in events:
        return "check and step" if "accept" in events else "step"
    if "rollback" in events:
        return "rollback"
    return "no step"


def longest_slots(records):
    """The longest duration of each slot kind in microseconds."""
    longest = {}
    for record in records:
        kind = slot_kind(record)
        longest[kind] = max(longest.get(kind, 0.0), record.duration)
    return longest


def x_cap_int(x_cap):
    """Integer (n, 2) view of a capture's x for the window check (complex in the double twin)."""
    x_cap = np.asarray(x_cap)
    if np.iscomplexobj(x_cap):
        return np.stack([x_cap.real, x_cap.imag], axis=-1).astype(np.int64)
    return x_cap.astype(np.int64)
