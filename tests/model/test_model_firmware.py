# Slot decisions in closed loop: rank flag, validity, rollback, damping, TDD framing and lost feedback
import numpy as np
import pytest

from dpd import firmware, solver, stimulus
from dpd.engine import FixedEngine

import harness
from harness import (WARM_UP, before_burst, closed_loop, db, decisions, rolled_back_to_accepted, same_snapshot, slots,
                     snapshot, turn)

DUPLICATED = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (3, 3))
SHARED = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 0), (2, 2), (3, 3))
ENVELOPE_ONLY = tuple((0, m) for m in range(8))
TAU = 2.0 ** -32
PAIRS = firmware.Thresholds(**harness.PAIR_DECISIONS)


# rank flag

def test_duplicated_pair_flags_and_writes_nothing():
    engine = FixedEngine()
    engine.layout = DUPLICATED
    _, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    before = snapshot(state)
    records = slots(adapter, 3)
    assert all(record.events == ["rank flag"] for record in records), [r.events for r in records]
    assert all(record.flag.startswith("pivot below tau") for record in records)
    assert state.rank_flags == 3 and state.steps == 0
    assert same_snapshot(before, snapshot(state))


def test_zero_capture_flags_and_writes_nothing():
    # floors opened so that the all-zero capture reaches the solver
    open_floors = firmware.Thresholds(window_floor=0, sy_floor=0)
    plant, adapter = closed_loop(FixedEngine(), 1, thresholds=open_floors)
    plant.streams = [np.zeros_like(s) for s in plant.streams]
    for chain in plant.chains:
        chain.set("noise_dbfs", -200)
    state = adapter.states[0]
    before = snapshot(state)
    records = slots(adapter, 2)
    assert all(record.events == ["rank flag"] for record in records), [r.events for r in records]
    assert all(record.flag.startswith("energy floor") for record in records)
    assert same_snapshot(before, snapshot(state))


@pytest.mark.parametrize("model_id", [0, 1, 2])
def test_default_layout_adapts_without_flag(model_id):
    _, adapter = closed_loop(FixedEngine(), model_id)
    records = slots(adapter, 2)
    assert decisions(records) == ["step", "accept", "step"]
    assert min(record.min_pivot for record in records) > 1e6 * TAU
    assert records[1].normalized_error < records[0].normalized_error / 2


@pytest.mark.parametrize("layout", [SHARED, ENVELOPE_ONLY])
def test_shared_signal_lags_adapt(layout):
    _, adapter = closed_loop(FixedEngine(layout), 1)
    records = slots(adapter, 4)
    state = adapter.states[0]
    assert state.rank_flags == 0 and state.rollbacks == 0 and state.steps == 4
    assert db(records[-1].normalized_error) < db(records[0].normalized_error) - 10
    owners = {d: b for b, (d, _) in reversed(list(enumerate(layout)))}
    for b, (d, _) in enumerate(layout):
        if owners[d] != b:
            assert state.coefficients[state.active][b * 5] == (0, 0), b


# capture validity

@pytest.mark.parametrize("phase", [0, 23040, 46080, 69120])
def test_tdd_gaps_keep_adapting(phase):
    _, adapter = closed_loop(FixedEngine(), 1, length=184320, tdd=(46080, 46080), phase=phase)
    records = slots(adapter, 3)
    assert decisions(records) == ["step", "accept", "step", "accept", "step"]
    assert db(records[-1].normalized_error) < db(records[0].normalized_error) - 10


def test_tdd_configuration_0_outside_a_two_millisecond_window():
    # Every burst starts at the uplink edge of a 5 ms frame (2 ms down, 3 ms up), so retries that give up after
    # 2 ms never see a transmission.
    downlink, period = stimulus.TDD_CONFIG0[0], sum(stimulus.TDD_CONFIG0)
    plant, adapter = closed_loop(FixedEngine(), 1, length=period, tdd=stimulus.TDD_CONFIG0)
    plant.start = lambda antenna, count: downlink - WARM_UP
    records = slots(adapter, 2)
    assert decisions(records) == ["step", "accept", "step"]
    assert db(records[-1].normalized_error) < db(records[0].normalized_error) - 3
    assert not plant.streams[0][downlink:period].any()


def test_pa_disabled_for_50_slots_changes_nothing():
    plant, adapter = closed_loop(FixedEngine(), 1, antennas=(0, 1))
    for chain in plant.chains:
        chain.set("enable", 0)
    before = [snapshot(state) for state in adapter.states]
    for number in range(50):
        record = adapter.slot(number % 2)
        assert record.events[0].startswith("invalid") or record.events == ["no valid capture"], record.events
    for state, saved in zip(adapter.states, before):
        assert state.steps == 0 and same_snapshot(saved, snapshot(state))


def test_zero_input_makes_no_step():
    plant, adapter = closed_loop(FixedEngine(), 1)
    plant.streams = [np.zeros_like(s) for s in plant.streams]
    before = snapshot(adapter.states[0])
    record = adapter.slot(0)
    assert record.events == ["no valid capture"]
    assert adapter.states[0].steps == 0 and same_snapshot(before, snapshot(adapter.states[0]))


# rollback

def error_power(adapter, plant, tables, level, length=32768):
    """Se of a fresh burst at the given traffic level, skipping the aligner's start-up."""
    saved = plant.level
    plant.level = lambda antenna, count: level
    x, y_obs, _ = plant.burst(0, length, tables)
    plant.level = saved
    x_cap, y = adapter.engine.align(x, y_obs, adapter.alignment[0])
    return adapter.engine.powers(x_cap[64:], y[64:])[1]


@pytest.mark.parametrize("model_id", [0, 1, 2])
def test_level_steps_roll_back_no_good_step(model_id):
    # A step is good when it lowers the error power summed over the two traffic levels it meets. The pair check
    # judges it at the level it was fitted for, and the interleaved check at the level of its own slot.
    plant, adapter = closed_loop(FixedEngine(), model_id, thresholds=PAIRS)
    state = adapter.states[0]
    level = [0.0]
    plant.level = lambda antenna, count: level[0]
    good_rollbacks = []
    for number in range(10):
        level[0] = 3.0 if number % 2 == 0 else -3.0
        candidate = state.tables[state.active].copy() if state.pending else None
        record = adapter.slot(0)
        if "rollback" in record.events:
            new = [error_power(adapter, plant, candidate, value) for value in (3.0, -3.0)]
            old = [error_power(adapter, plant, state.tables[state.accepted], value) for value in (3.0, -3.0)]
            change = db(sum(new) / sum(old))
            if change < 0:
                good_rollbacks.append((number, round(change, 2), [round(db(a / b), 2) for a, b in zip(new, old)]))
    assert not good_rollbacks, f"good steps rolled back (slot, total dB, dB at +3 and -3 dB): {good_rollbacks}"


def test_level_step_inside_a_check_pair_is_retaken():
    plant, adapter = closed_loop(FixedEngine(), 1, thresholds=PAIRS)
    slots(adapter, 1)
    first = plant.count[0]
    plant.level = lambda antenna, count: 3.0 if count == first + 2 else 0.0
    record = adapter.slot(0)
    assert record.events[:2] == ["drive mismatch", "accept"], record.events


def test_level_steps_in_every_check_pair_roll_back():
    plant, adapter = closed_loop(FixedEngine(), 1, thresholds=PAIRS)
    slots(adapter, 1)
    first = plant.count[0]
    plant.level = lambda antenna, count: 3.0 if count in (first + 2, first + 4) else 0.0
    record = adapter.slot(0)
    assert record.events == ["drive mismatch", "drive mismatch", "rollback"], record.events


@pytest.mark.parametrize("mu", [(4, 0), (-3, -2)], ids=["mu 4", "reversed sign"])
def test_step_raising_error_is_rolled_back(mu):
    engine = FixedEngine(settings=solver.Settings(mu_numerator=mu[0], mu_log2=mu[1]))
    _, adapter = closed_loop(engine, 1)
    accepted = snapshot(adapter.states[0])
    records = slots(adapter, 2)
    assert decisions(records) == ["step", "rollback"]
    assert rolled_back_to_accepted(adapter, accepted)


def test_forced_rollback_does_not_alternate():
    engine = FixedEngine(settings=solver.Settings(mu_numerator=5, mu_log2=-1))
    _, adapter = closed_loop(engine, 1)
    state = adapter.states[0]
    rejected = []
    returned = []
    trace = []
    for number in range(10):
        pending = state.tables[state.active].copy() if state.pending else None
        record = adapter.slot(0)
        trace.append("/".join(decisions([record])))
        if "rollback" in record.events:
            rejected.append(pending)
            assert not any(e in record.events for e in ("step", "accept"))
        if any(np.array_equal(state.tables[state.active], bad) for bad in rejected):
            returned.append(number)
    assert rejected, "no rollback was forced"
    assert not returned, f"rejected tables active again after slots {returned}"
    rollbacks = len(rejected)
    assert rollbacks <= 2, f"{rollbacks} rollbacks in 10 slots: {trace}"


def reverse_steps(monkeypatch, engine, count):
    """Negate Delta of the next `count` steps."""
    reverse = iter([True] * count)
    step = engine.step

    def sometimes_reversed(coefficients, solution):
        if next(reverse, False):
            solution.step = [((-re[0], re[1]), (-im[0], im[1])) for re, im in solution.step]
        return step(coefficients, solution)
    monkeypatch.setattr(engine, "step", sometimes_reversed)


def test_lambda_doubles_on_rollback_and_halves_to_floor(monkeypatch):
    engine = FixedEngine()
    _, adapter = closed_loop(engine, 1)
    floor = engine.settings.lambda_floor_log2
    reverse_steps(monkeypatch, engine, 2)
    state = adapter.states[0]
    trace = []
    for _ in range(8):
        record = adapter.slot(0)
        trace.append((decisions([record]), state.lam_log2 - floor))
    assert trace == [(["step"], 0), (["rollback"], 1), (["step"], 1), (["rollback"], 2), (["step"], 2),
                     (["accept", "step"], 1), (["accept", "step"], 0), (["accept", "step"], 0)], trace


def test_feedback_phase_turned_after_alignment_is_rolled_back():
    # Both check captures fail the phase window, so the loop moved and not the step: the pending step is dropped
    # without blame, and the aligner is estimated again with the accepted tables before any step is made.
    plant, adapter = closed_loop(FixedEngine(), 1, thresholds=PAIRS)
    state = adapter.states[0]
    records = slots(adapter, 2)
    assert decisions(records) == ["step", "accept", "step"]
    accepted = snapshot(state)
    lam, shift, steps = state.lam_log2, state.step_shift, state.steps
    gain = complex(*adapter.alignment[0].gain)
    burst_tables = []
    before_burst(plant, lambda count, tables: burst_tables.append(np.array(tables, copy=True)))
    turn(plant, 180)

    record = adapter.slot(0)
    assert record.events == ["accepted tables fail phase window"] * 2 + ["rollback"], record.events
    assert adapter.slot(0).events == ["aligner estimated"]
    assert state.steps == steps and rolled_back_to_accepted(adapter, accepted)
    assert (state.lam_log2, state.step_shift, state.blamed) == (lam + 1, shift, 0)
    assert np.array_equal(burst_tables[-1], state.tables[state.accepted])
    turned = np.degrees(np.angle(complex(*adapter.alignment[0].gain) / gain))
    assert abs(abs(turned) - 180) < 5, turned

    # every later step is accepted and lowers the error; the first slot after the rollback measures the same
    # accepted tables as the slot before the turn, so it only starts the comparison
    after = slots(adapter, 3)
    assert [r.events for r in after] == [["step"], ["accept", "step"], ["accept", "step"]]
    errors = [r.normalized_error for r in after]
    assert all(b < a for a, b in zip(errors, errors[1:])), [db(e) for e in errors]


def test_wrong_sign_step_inside_the_phase_window_is_rolled_back(monkeypatch):
    # A 20 degree turn stays inside the phase window, and the reversed step keeps Cxy inside it too, so only the
    # power margin of the check can catch the step.
    engine = FixedEngine()
    plant, adapter = closed_loop(engine, 1, thresholds=PAIRS)
    state = adapter.states[0]
    slots(adapter, 2)
    turn(plant, 20)
    reverse_steps(monkeypatch, engine, 1)
    turned = adapter.slot(0)
    assert turned.events == ["accept", "step"], turned.events
    accepted = snapshot(state)
    lam = state.lam_log2

    record = adapter.slot(0)
    assert record.events == ["confirm", "rollback"], record.events
    assert db(record.normalized_error) > db(turned.normalized_error) + 2
    assert rolled_back_to_accepted(adapter, accepted)
    assert (state.lam_log2, state.step_shift, state.blamed) == (lam + 1, 0, 1)
    after = slots(adapter, 2)
    assert decisions(after) == ["step", "accept", "step"]
    assert after[1].normalized_error < turned.normalized_error


@pytest.mark.parametrize("mode", ["interleaved", "pairs"])
@pytest.mark.parametrize("factor, check", [(0.25, "gain window"), (0.0, "Sy floor")])
def test_step_outside_validity_window_is_rolled_back(monkeypatch, factor, check, mode):
    engine = FixedEngine()
    _, adapter = closed_loop(engine, 1, thresholds=PAIRS if mode == "pairs" else firmware.Thresholds())
    slots(adapter, 2)
    step = engine.step
    monkeypatch.setattr(engine, "step", lambda coefficients, solution: [
        (int(re * factor), int(im * factor)) for re, im in step(coefficients, solution)])
    assert decisions([adapter.slot(0)]) == ["accept", "step"]
    accepted = snapshot(adapter.states[0])
    record = adapter.slot(0)
    failed = f"new tables fail {check}" if mode == "pairs" else f"invalid: {check}"
    assert record.events == [failed, "rollback"], record.events
    assert rolled_back_to_accepted(adapter, accepted)
    assert adapter.states[0].blamed == (mode == "pairs")


def test_lost_feedback_link_freezes_on_last_accepted_tables():
    plant, adapter = closed_loop(FixedEngine(), 1, antennas=(0, 1))
    slots(adapter, 2)
    state = adapter.states[0]
    assert state.pending
    accepted = snapshot(state)
    adapter.feedback_lost()
    for chain in plant.chains:
        chain.set("loop_gain", 0.0)
    frozen = [adapter.slot(number % 2) for number in range(4)]
    assert all(record.events == ["frozen"] for record in frozen), [r.events for r in frozen]
    assert rolled_back_to_accepted(adapter, accepted)
    for chain in plant.chains:
        chain.set("loop_gain", 1.0)
    adapter.feedback_restored()
    assert [adapter.slot(number % 2).events for number in range(2)] == [["aligner estimated"]] * 2
    assert "step" in adapter.slot(0).events
