# Rollback check and its reactions: phase window, step shift, drive match, confirmation, moved loop, resets
from fractions import Fraction

import numpy as np
import pytest

from dpd import firmware
from dpd.engine import FixedEngine

import harness
from harness import before_burst, db, decisions, rolled_back_to_accepted, same_snapshot, slots, snapshot, turn

MU = Fraction(3, 4)
MARGIN = Fraction(1585, 1000)
LEVEL_MATCH = Fraction(1122, 1000)


def closed_loop(engine, model_id=1, **options):
    """The closed loop with the pair check, which FW_CONFIG.pair_check selects, without its capture bound."""
    return harness.closed_loop(engine, model_id, thresholds=firmware.Thresholds(**harness.PAIR_DECISIONS), **options)


def levels_by_burst(plant, levels, default=0.0):
    """Traffic level in dB for the bursts of the next slot, counted from 0 at its first burst."""
    first = plant.count[0]
    plant.level = lambda antenna, count: levels.get(count - first - 1, default)


class StepLog:
    """Wraps engine.step: checks each applied step against a - Q2.29(mu 2^-s Delta) and can spoil chosen steps.

    A spoiled step scales the new coefficients by 1/4, so the new tables' capture fails the gain window and the
    rollback is blamed on the step whatever its length.
    """

    def __init__(self, engine, spoiled=()):
        self.step = engine.step
        self.spoiled = set(spoiled)
        self.shifts = []
        self.largest = 0
        engine.step = self

    def __call__(self, coefficients, solution):
        new = self.step(coefficients, solution)
        shift = solution.step_shift
        for (re, im), (delta_re, delta_im), (new_re, new_im) in zip(coefficients, solution.step, new):
            for old, delta, got in ((re, delta_re, new_re), (im, delta_im, new_im)):
                change = MU / 2 ** shift * Fraction(delta[0]) * Fraction(2) ** delta[1] * 2 ** 29
                assert abs(got - (old - change)) <= 1, (shift, old, delta, got)
                self.largest = max(self.largest, abs(change))
        number = len(self.shifts)
        self.shifts.append(shift)
        if number in self.spoiled:
            new = [(re // 4, im // 4) for re, im in new]
        return new


class CheckRatios:
    """Wraps the check's power runs: sets Se of the accepted-tables capture of pair p so that the pair's merit
    (Se/Sx new over Se/Sx accepted) is ratios[p], and records every pair."""

    def __init__(self, adapter, ratios):
        self.powers = adapter.engine.powers
        self.capture = adapter.capture
        self.state = adapter.states[0]
        self.ratios = list(ratios)
        self.pairs = []
        self.new = None
        self.accepted_tables = False
        adapter.engine.powers = self.measure
        adapter.capture = self.take

    def take(self, antenna, length, setting=None):
        self.accepted_tables = self.state.active == self.state.accepted
        return self.capture(antenna, length, setting)

    def measure(self, x_cap, y):
        found = self.powers(x_cap, y)
        if not self.accepted_tables:
            self.new = found
            return found
        new = self.new
        number = len(self.pairs)
        if number < len(self.ratios):
            sx, _, sy, cxy = found
            se = round(Fraction(new[1] * sx, new[0]) / Fraction(self.ratios[number]))
            found = (sx, se, sy, cxy)
        self.pairs.append((new, found))
        return found


def within_margin(pairs):
    se_new = sum(new[1] for new, _ in pairs)
    sx_new = sum(new[0] for new, _ in pairs)
    se_old = sum(old[1] for _, old in pairs)
    sx_old = sum(old[0] for _, old in pairs)
    return se_new * sx_old <= MARGIN * se_old * sx_new


# phase window

@pytest.mark.parametrize("degrees", [50, -50])
def test_turn_beyond_the_phase_window_is_caught_before_a_step(degrees):
    plant, adapter = closed_loop(FixedEngine(), 1)
    state = adapter.states[0]
    before = snapshot(state)
    turn(plant, degrees)
    record = adapter.slot(0)
    assert record.events == ["invalid: phase window"], record.events
    assert state.estimate_due
    assert adapter.slot(0).events == ["aligner estimated"]
    assert state.steps == 0 and same_snapshot(before, snapshot(state))
    assert (state.lam_log2, state.step_shift) == (adapter.engine.settings.lambda_floor_log2, 0)
    assert adapter.slot(0).events == ["step"]


def test_turn_inside_the_phase_window_contracts_at_the_rate_of_the_step():
    # After a 40 degree turn the error is mostly the turn itself, and each step leaves 1 - mu e^(j theta) of it.
    plant, adapter = closed_loop(FixedEngine(), 1)
    turn(plant, 40)
    records = slots(adapter, 3)
    assert [r.events for r in records] == [["step"], ["accept", "step"], ["accept", "step"]]
    expected = db(abs(1 - float(MU) * np.exp(1j * np.radians(40))) ** 2)
    assert abs(db(records[0].normalized_error) - db(abs(np.exp(1j * np.radians(40)) - 1) ** 2)) < 0.5
    for first, second in zip(records, records[1:]):
        change = db(second.normalized_error / first.normalized_error)
        assert expected - 1 < change < expected + 1.5, (change, expected)


def test_failed_estimate_is_tried_again_before_every_slot():
    plant, adapter = closed_loop(FixedEngine(), 1)
    state = adapter.states[0]
    before = snapshot(state)
    traffic = plant.streams
    quiet = [np.zeros_like(s) for s in traffic]
    turn(plant, 180)
    first = plant.count[0]
    before_burst(plant, lambda count, tables: setattr(plant, "streams", quiet) if count == first + 1 else None)
    record = adapter.slot(0)
    assert record.events == ["invalid: phase window"], record.events
    assert [adapter.slot(0).events for _ in range(2)] == [["no alignment"]] * 2
    assert state.steps == 0 and same_snapshot(before, snapshot(state))
    plant.streams = traffic
    assert adapter.slot(0).events == ["aligner estimated"]
    assert adapter.slot(0).events == ["step"]
    assert adapter.slot(0).events == ["accept", "step"]


@pytest.mark.parametrize("cause", ["turned loop", "restored feedback link"])
def test_estimate_with_the_pa_off_does_not_stop_adaptation(cause):
    # The aligner is estimated again while the PA is off and only noise comes back, and the PA is on again from
    # the next slot.
    plant, adapter = closed_loop(FixedEngine(), 1)
    chain = plant.chains[0]
    if cause == "turned loop":
        turn(plant, 180)
        first = plant.count[0]
        before_burst(plant, lambda count, tables: chain.set("enable", 0) if count == first + 1 else None)
        assert adapter.slot(0).events == ["invalid: phase window"]
    else:
        adapter.feedback_lost()
        chain.set("enable", 0)
        adapter.feedback_restored()
    assert adapter.slot(0).events == ["no alignment"]
    chain.set("enable", 1)
    records = slots(adapter, 4)
    assert "step" in decisions(records), [r.events for r in records]


# step shift

def test_step_shift_grows_from_the_second_blamed_rollback_in_a_row():
    engine = FixedEngine()
    _, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    log = StepLog(engine, spoiled={0, 1, 3, 4})
    floor = engine.settings.lambda_floor_log2
    trace = []
    for _ in range(9):
        record = adapter.slot(0)
        trace.append((decisions([record]), state.step_shift, state.lam_log2 - floor))
    assert trace == [(["step"], 0, 0), (["rollback"], 0, 1), (["step"], 0, 1), (["rollback"], 1, 2),
                     (["step"], 1, 2), (["accept", "step"], 1, 1), (["rollback"], 1, 2), (["step"], 1, 2),
                     (["rollback"], 2, 3)], trace
    assert log.shifts == [0, 0, 1, 1, 1] and log.largest > 1000
    adapter.slot(0)
    assert log.shifts[-1] == 2


def test_step_shift_stops_at_four():
    engine = FixedEngine()
    _, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    state.step_shift = 3
    log = StepLog(engine, spoiled={0, 1, 2})
    trace = []
    for _ in range(6):
        record = adapter.slot(0)
        if "rollback" in record.events:
            trace.append(state.step_shift)
    assert trace == [3, 4, 4] and log.shifts == [3, 3, 4], (trace, log.shifts)


def test_step_shift_comes_back_after_eight_accepts_in_a_row():
    engine = FixedEngine()
    _, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    state.step_shift = 1
    log = StepLog(engine, spoiled={1})
    trace = []
    for _ in range(12):
        record = adapter.slot(0)
        trace.append("/".join(decisions([record])) + f" {state.step_shift}")
    accepts = ["accept/step 1"] * 7
    assert trace == ["step 1", "accept/step 1", "rollback 1", "step 1"] + accepts + ["accept/step 0"], trace
    assert log.shifts == [1] * 10 + [0]


# drive-matched check

def test_check_capture_off_the_fitting_drive_is_retaken():
    engine = FixedEngine()
    plant, adapter = closed_loop(engine, 1)
    recorded = {"main": [], "check": []}
    result_powers, powers = engine.result_powers, engine.powers

    def main_capture(result):
        recorded["main"].append(result_powers(result))
        return recorded["main"][-1]

    def check_capture(x_cap, y):
        recorded["check"].append(powers(x_cap, y))
        return recorded["check"][-1]
    engine.result_powers, engine.powers = main_capture, check_capture
    assert adapter.slot(0).events == ["step"]
    fitting = recorded["main"][-1][0]

    levels_by_burst(plant, {0: 1.0}, default=0.25)
    record = adapter.slot(0)
    assert record.events == ["level mismatch", "accept", "step"], record.events
    off, on, _ = [Fraction(sx, fitting) for sx, *_ in recorded["check"]]
    assert off > LEVEL_MATCH and 1 / LEVEL_MATCH <= on <= LEVEL_MATCH, (float(off), float(on))


def test_check_is_deferred_twice_then_taken_at_any_level():
    plant, adapter = closed_loop(FixedEngine(), 1)
    state = adapter.states[0]
    floor = adapter.engine.settings.lambda_floor_log2
    assert adapter.slot(0).events == ["step"]
    pending = snapshot(state)
    plant.level = lambda antenna, count: 1.0
    for deferrals in (1, 2):
        record = adapter.slot(0)
        assert record.events == ["level mismatch", "level mismatch", "check deferred"], record.events
        assert state.pending and state.steps == 1 and same_snapshot(pending, snapshot(state))
        assert (state.lam_log2, state.step_shift, state.deferred) == (floor, 0, deferrals)
    record = adapter.slot(0)
    assert "level mismatch" not in record.events and record.events[-2:] == ["accept", "step"], record.events
    assert state.deferred == 0

    # a new step fitted at +1 dB gets its own two deferrals
    plant.level = lambda antenna, count: 0.0
    for _ in range(2):
        assert adapter.slot(0).events[-1] == "check deferred"


def test_rollback_clears_the_deferral_count():
    engine = FixedEngine()
    plant, adapter = closed_loop(engine, 1)
    assert adapter.slot(0).events == ["step"]
    plant.level = lambda antenna, count: 1.0
    assert adapter.slot(0).events[-1] == "check deferred"
    plant.level = lambda antenna, count: 0.0
    CheckRatios(adapter, [1.62, 1.62])
    assert adapter.slot(0).events == ["confirm", "rollback"]
    assert adapter.states[0].deferred == 0
    assert adapter.slot(0).events == ["step"]
    plant.level = lambda antenna, count: 1.0
    assert [adapter.slot(0).events[-1] for _ in range(2)] == ["check deferred", "check deferred"]


# confirmation pair

CONFIRMATION = {
    "within margin": ([1.55], {}, ["accept", "step"]),
    "second pair accepts": ([1.62], {}, ["confirm", "accept", "step"]),
    "both pairs over": ([1.62, 1.62], {}, ["confirm", "rollback"]),
    "sums decide": ([4.0, 1.25], {}, ["confirm", "rollback"]),
    "no second pair at the level": ([1.62], {"level": 1.0}, ["confirm"] + ["level mismatch"] * 2 + ["rollback"]),
    "loop moved before the second pair": ([1.62], {"turn": 180},
                                          ["confirm"] + ["accepted tables fail phase window"] * 2 + ["rollback"]),
}


@pytest.mark.parametrize("case", list(CONFIRMATION))
def test_pair_over_the_margin_is_confirmed_by_a_second_pair(case):
    ratios, change, expected = CONFIRMATION[case]
    engine = FixedEngine()
    plant, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    slots(adapter, 2)
    accepted = snapshot(state)
    lam = state.lam_log2
    checks = CheckRatios(adapter, ratios)
    if "level" in change:
        levels_by_burst(plant, {0: 0.0, 1: 0.0}, default=change["level"])
    if "turn" in change:
        first = plant.count[0]
        before_burst(plant, lambda count, tables: turn(plant, change["turn"]) if count == first + 2 else None)
    record = adapter.slot(0)
    assert record.events == expected, record.events

    pairs = checks.pairs
    assert within_margin(pairs[:1]) == (ratios[0] <= 1.585)
    if "rollback" in expected:
        assert rolled_back_to_accepted(adapter, accepted) and state.lam_log2 == lam + 1
        assert state.blamed == (0 if "turn" in change else 1)
        assert state.estimate_due == ("turn" in change)
        if len(pairs) == 2:
            assert not within_margin(pairs)
    else:
        floor = engine.settings.lambda_floor_log2
        assert state.accepted == accepted[2] and state.lam_log2 == max(lam - 1, floor)
        assert within_margin(pairs)


# moved loop and undecided check

def blamed_rollback_then_step(engine, adapter):
    """One rollback blamed on the step, then a good pending step, so that a second blame would grow the shift."""
    StepLog(engine, spoiled={0})
    assert decisions(slots(adapter, 3)) == ["step", "rollback", "step"]
    assert adapter.states[0].blamed == 1


@pytest.mark.parametrize("cause", ["loop gain halved", "undecided"])
def test_rollback_not_blamed_on_the_step_keeps_the_shift(cause):
    engine = FixedEngine()
    plant, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    blamed_rollback_then_step(engine, adapter)
    accepted = snapshot(state)
    lam = state.lam_log2
    gain = complex(*adapter.alignment[0].gain)
    burst_tables = []
    before_burst(plant, lambda count, tables: burst_tables.append(np.array(tables, copy=True)))
    if cause == "undecided":
        levels_by_burst(plant, {1: 3.0, 3: 3.0})
        expected = ["drive mismatch", "drive mismatch", "rollback"]
    else:
        plant.chains[0].set("loop_gain", plant.chains[0].get("loop_gain") / 2)
        expected = ["accepted tables fail gain window"] * 2 + ["rollback"]
    record = adapter.slot(0)
    assert record.events == expected, record.events
    assert rolled_back_to_accepted(adapter, accepted)
    assert (state.lam_log2, state.step_shift) == (lam + 1, 0)
    if cause != "undecided":
        assert adapter.slot(0).events == ["aligner estimated"]
        assert np.array_equal(burst_tables[-1], state.tables[state.accepted])
        assert 1.9 < abs(complex(*adapter.alignment[0].gain) / gain) < 2.1
    plant.level = lambda antenna, count: 0.0
    assert decisions(slots(adapter, 2)) == ["step", "accept", "step"]
    assert state.step_shift == 0


@pytest.mark.parametrize("order", ["drive mismatch first", "moved loop first"])
def test_moved_loop_outranks_a_drive_mismatch(order):
    plant, adapter = closed_loop(FixedEngine(), 1)
    state = adapter.states[0]
    assert adapter.slot(0).events == ["step"]
    accepted = snapshot(state)
    first = plant.count[0]
    if order == "drive mismatch first":
        levels_by_burst(plant, {1: 3.0})
        before_burst(plant, lambda count, tables: turn(plant, 180) if count == first + 2 else None)
        expected = ["drive mismatch", "accepted tables fail phase window"]
    else:
        levels_by_burst(plant, {3: 3.0})
        before_burst(plant, lambda count, tables: turn(plant, 180) if count in (first, first + 2) else None)
        expected = ["accepted tables fail phase window", "drive mismatch"]
    record = adapter.slot(0)
    assert record.events == expected + ["rollback"], record.events
    assert rolled_back_to_accepted(adapter, accepted) and state.blamed == 0
    assert adapter.slot(0).events == ["aligner estimated"]
    plant.level = lambda antenna, count: 0.0
    assert decisions(slots(adapter, 2)) == ["step", "accept", "step"]


# adaptation-domain reset

# An accepted check's slot accumulates the check's new-tables capture, so it has no stage capture.
STAGES = ("check", "check swap", "check accepted capture", "check swap back", "accumulate", "solve", "generate",
          "swap")
BANK_AT_STAGE = {"check": 1, "check swap": 1, "check accepted capture": 0, "check swap back": 0}


@pytest.mark.parametrize("stage", STAGES)
def test_reset_at_each_stage_keeps_banks_damping_and_pending_check(stage):
    engine = FixedEngine()
    _, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    floor = engine.settings.lambda_floor_log2
    assert adapter.slot(0).events == ["step"]
    state.lam_log2, state.step_shift, state.blamed, state.deferred = floor + 3, 2, 1, 1
    before = snapshot(state)
    fit_drive = state.fit_drive

    adapter.reset_at(stage)
    record = adapter.slot(0)
    in_check = stage in BANK_AT_STAGE
    assert record.events == ([] if in_check else ["accept"]) + [f"reset at {stage}"], record.events
    assert adapter.resets == 1 and state.steps == 1
    if in_check:
        assert (state.active, state.accepted) == (BANK_AT_STAGE[stage], 0)
        assert (state.lam_log2, state.step_shift, state.blamed, state.deferred) == (floor + 3, 2, 1, 1)
        assert state.fit_drive == fit_drive
        assert all(np.array_equal(a, b) for a, b in zip(before[0], state.tables))
        assert before[1] == state.coefficients
    else:
        assert (state.active, state.accepted) == (1, 1)
        assert (state.lam_log2, state.step_shift, state.blamed, state.deferred) == (floor + 2, 2, 0, 0)
        assert np.array_equal(before[0][1], state.tables[1]) and before[1][1] == state.coefficients[1]
        if stage != "swap":
            assert np.array_equal(before[0][0], state.tables[0]) and before[1][0] == state.coefficients[0]
        if stage == "swap":
            assert state.coefficients[0] != before[1][0]
    for bank in (0, 1):
        assert np.array_equal(state.tables[bank], engine.tables(state.coefficients[bank]))

    # the next slot runs from the start: the kept check, or a step into the bank that is not active
    inactive = list(state.coefficients[1 - state.active])
    record = adapter.slot(0)
    if stage in ("check", "check swap"):
        assert record.events[-2:] == ["accept", "step"], record.events
    else:
        assert record.events == ["step"], record.events
        assert state.active == 1 - state.accepted and state.coefficients[state.active] != inactive


def test_reset_at_capture_lands_in_the_step_after_an_accept_that_ended_its_slot():
    engine = FixedEngine()
    _, adapter = harness.closed_loop(engine, 1, thresholds=firmware.Thresholds(check_mode="pairs"))
    state = adapter.states[0]
    assert adapter.slot(0).events == ["step"]
    assert adapter.slot(0).events == ["accept"]
    before = snapshot(state)
    lam = state.lam_log2

    adapter.reset_at("capture")
    assert adapter.slot(0).events == ["reset at capture"]
    assert adapter.resets == 1 and state.steps == 1 and state.lam_log2 == lam
    assert (state.active, state.accepted) == (1, 1) and same_snapshot(before, snapshot(state))
    assert adapter.slot(0).events == ["step"]
    assert (state.active, state.accepted) == (0, 1)
