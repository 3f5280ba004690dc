# Interleaved rollback check: slot order, meter decisions, resolution, bank tags, bins and the default mode
import pathlib
import sys
import types

import numpy as np
import pytest

from dpd import aligner, firmware, fixed
from dpd.double import DoubleEngine
from dpd.engine import FixedEngine

import harness
from harness import Plant, rolled_back_to_accepted, same_snapshot, slots, snapshot, traffic

GUARD = 32
AHEAD = 2
# the check's resolution in the specification; one traffic segment of PA model 2 gives 0.28 dB
RESOLUTION_DB = 0.34
SOURCE = pathlib.Path(firmware.__file__)


def planted(*edits):
    """firmware.py with each (text, replacement) applied at its only place, loaded as a module of its own."""
    text = SOURCE.read_text()
    for original, replacement in edits:
        assert text.count(original) == 1, original
        text = text.replace(original, replacement)
    module = types.ModuleType("dpd.firmware_planted")
    module.__package__ = "dpd"
    # dataclass takes the globals of the methods it writes from sys.modules
    sys.modules[module.__name__] = module
    exec(compile(text, str(SOURCE), "exec"), module.__dict__)
    return module


def meter_loop(fw=firmware, model_id=1, check_mode="interleaved", **settings):
    """The closed loop of harness.closed_loop on antenna 0, with the adapter taken from fw."""
    engine = FixedEngine()
    plant = Plant(engine, model_id, [traffic(1 << 17, 5 + a) for a in range(2)])
    adapter = fw.Adapter(engine, plant, fw.Thresholds(check_mode=check_mode, **settings))
    assert adapter.estimate_alignment(0) is not None
    return plant, adapter


def meter_db(record):
    found = [event for event in record.events if event.startswith("meter ")]
    assert len(found) == 1, record.events
    return float(found[0].split()[1])


def scaled_tables(adapter, coefficients, factor):
    return adapter.engine.tables([(int(re * factor), int(im * factor)) for re, im in coefficients])


def move_loop(plant, name, change):
    """Set a loop parameter of antenna 0's chain to change(value); returns the value it had."""
    chain = plant.chains[0]
    value = chain.get(name)
    chain.set(name, change(value))
    return value


def bank_power(sums):
    """P_bank of the specification over bins that both banks saw, as exact integers."""
    power = [0, 0]
    for (se_old, n_old), (se_new, n_new) in zip(*sums):
        if n_old and n_new:
            power[0] += (n_old + n_new) * int(se_old // n_old)
            power[1] += (n_old + n_new) * int(se_new // n_new)
    return power


class CallLog:
    """Order of captures, meter runs, accumulation, solve and step, with the tables that each capture ran."""

    def __init__(self, plant, adapter):
        self.calls = []
        self.received = 0
        capture, interleaved = adapter.capture, plant.interleaved
        engine = adapter.engine
        accumulate, solve, step = engine.accumulate, engine.solve, engine.step

        def logged_capture(antenna, length, setting=None):
            tables = np.array(adapter.active_tables(antenna), copy=True)
            found = capture(antenna, length, setting)
            self.calls.append(("capture", tables, found))
            return found

        def logged_meter(antenna, n, tables, other, period, offset):
            if offset == 0:
                self.calls.append(("meter", np.array(tables, copy=True), np.array(other, copy=True)))
            self.received += n
            return interleaved(antenna, n, tables, other, period, offset)

        def logged(name, call):
            def run(*args):
                self.calls.append((name, args))
                return call(*args)
            return run
        adapter.capture = logged_capture
        plant.interleaved = logged_meter
        engine.accumulate = logged("accumulate", accumulate)
        engine.solve = logged("solve", solve)
        engine.step = logged("step", step)

    def names(self):
        return [call[0] for call in self.calls]


class MeterRecord:
    """Keeps what the meter's last pass saw: the plant's blocks, and the kept pairs of each bank. validity(sample,
    ok) gives the flags that the meter sees, sample counted from the start of the meter."""

    def __init__(self, plant, engine, validity=None):
        self.blocks = []
        interleaved, meter_powers = plant.interleaved, engine.meter_powers

        def recorded(antenna, n, tables, other, period, offset):
            x, y_obs, ok, selected = interleaved(antenna, n, tables, other, period, offset)
            if validity is not None:
                ok = validity(offset + np.arange(n), ok)
            self.blocks.append((x, y_obs, ok, selected))
            return x, y_obs, ok, selected

        def kept(x_cap, y, keep_old, keep_new, bin_shift):
            self.keep = (keep_old.copy(), keep_new.copy())
            self.x_cap = np.array(x_cap, copy=True)
            self.sums = meter_powers(x_cap, y, keep_old, keep_new, bin_shift)
            return self.sums
        plant.interleaved = recorded
        engine.meter_powers = kept

    def joined(self, column):
        return np.concatenate([block[column] for block in self.blocks])


def expected_keep(selected, ok, delay):
    """Pairs that count by the specification: x_cap(n) carries the bank of x(n - D), the validity flag of sample n
    goes with its pair, and both hold from GUARD samples before the pair to AHEAD after it."""
    n = len(selected)
    tag = np.zeros(n, dtype=int)
    tag[delay:] = selected[:n - delay]
    known = np.arange(n) >= delay
    span = GUARD + AHEAD + 1
    keep = []
    for bank in (0, 1):
        held = (tag == bank) & known & ok
        windows = np.lib.stride_tricks.sliding_window_view(held, span).all(axis=1)
        mask = np.zeros(n, dtype=bool)
        mask[GUARD:n - AHEAD] = windows
        keep.append(mask)
    return keep


def compare_keep(record, delay):
    selected, ok = record.joined(3), record.joined(2)
    expected = expected_keep(selected, ok, delay)
    # The meter judges whole windows of x against the capture's floor and stops at its meter_samples-th pair.
    n = len(record.keep[0])
    x = fixed.as_iq(record.x_cap)[:n]
    strong = np.repeat((x * x).sum(axis=1).reshape(-1, firmware.Thresholds.window).sum(axis=1)
                       >= firmware.Thresholds.window_floor, firmware.Thresholds.window)
    expected = [want[:n] & strong for want in expected]
    # the meter's last counted pair ends the comparison
    last = int(np.flatnonzero(record.keep[0] | record.keep[1])[-1])
    expected = [want & (np.arange(n) <= last) for want in expected]
    # The model drops 32 more pairs after the delay line has filled, which the specification leaves open.
    settled = delay + 2 * GUARD
    for got, want in zip(record.keep, expected):
        assert not (got & ~want).any(), np.flatnonzero(got & ~want)[:8]
        assert np.array_equal(got[settled:], want[settled:]), np.flatnonzero(got[settled:] != want[settled:])[:8]


# slot order

def check_slot_order(fw):
    plant, adapter = meter_loop(fw)
    state = adapter.states[0]
    log = CallLog(plant, adapter)
    assert adapter.slot(0).events == ["step"]
    assert log.names() == ["capture", "accumulate", "solve", "step"], log.names()

    new, accepted = state.active, state.accepted
    new_tables, accepted_tables = (np.array(state.tables[bank], copy=True) for bank in (new, accepted))
    state.lam_log2 += 2
    lam, steps = state.lam_log2, state.steps
    log.calls.clear()
    record = adapter.slot(0)
    assert record.events[1:] == ["accept", "step"], record.events
    assert log.names() == ["capture", "meter", "accumulate", "solve", "step"], log.names()
    (_, captured_tables, main), (_, meter_new, meter_old), (_, accumulated) = log.calls[:3]
    assert np.array_equal(captured_tables, new_tables)
    assert np.array_equal(meter_new, new_tables) and np.array_equal(meter_old, accepted_tables)
    assert all(np.array_equal(a, b) for a, b in zip(accumulated, main))
    assert state.accepted == new and state.active == 1 - new and state.pending
    assert (state.lam_log2, state.steps) == (lam - 1, steps + 1)


def test_main_capture_comes_first_and_an_accept_goes_on_to_the_step():
    check_slot_order(firmware)


MOVED_LOOP = {"loop phase": ("loop_phase", lambda degrees: degrees + 30), "loop gain": ("loop_gain", lambda g: g * 0.8)}


def check_step_fitted_on_a_moved_loop(fw, case):
    # The step is fitted while the loop is turned or scaled, and checked after it is back, so it raises the error.
    plant, adapter = meter_loop(fw)
    state = adapter.states[0]
    name, change = MOVED_LOOP[case]
    accepted = snapshot(state)
    normal = move_loop(plant, name, change)
    assert adapter.slot(0).events == ["step"]
    move_loop(plant, name, lambda value: normal)

    lam, blamed = state.lam_log2, state.blamed
    log = CallLog(plant, adapter)
    record = adapter.slot(0)
    assert record.events[1:] == ["rollback"] and meter_db(record) > 3, record.events
    assert log.names() == ["capture", "meter"], log.names()
    assert rolled_back_to_accepted(adapter, accepted)
    assert (state.lam_log2, state.blamed) == (lam + 1, blamed + 1)
    assert adapter.slot(0).events == ["step"]


@pytest.mark.parametrize("case", list(MOVED_LOOP))
def test_step_fitted_on_a_moved_loop_is_rolled_back(case):
    check_step_fitted_on_a_moved_loop(firmware, case)


def error_power(plant, adapter, tables, length=1 << 17):
    """Se of one long burst from a fixed stimulus position, so that every table set meets the same traffic."""
    start = plant.start
    plant.start = lambda antenna, count: 7
    x, y_obs, _ = plant.burst(0, length, tables)
    plant.start = start
    x_cap, y = adapter.engine.align(x, y_obs, adapter.alignment[0])
    return adapter.engine.powers(x_cap[64:], y[64:])[1]


def check_small_raise(fw):
    # Coefficients 0.3 % too large raise the error by about 0.9 dB, which the pair check's 2 dB margin would keep.
    plant, adapter = meter_loop(fw, **harness.PAIR_DECISIONS)
    state = adapter.states[0]
    slots(adapter, 4)
    adapter.thresholds = fw.Thresholds(check_mode="interleaved")
    good = state.tables[state.accepted]
    worse = scaled_tables(adapter, state.coefficients[state.accepted], 1.003)
    raised = 10 * np.log10(error_power(plant, adapter, worse) / error_power(plant, adapter, good))
    assert 2 * RESOLUTION_DB < raised < 2.0, raised

    record = fw.SlotRecord(0)
    assert adapter.meter_check_tables(0, worse, good, record) == "rollback", record.events
    assert adapter.meter_check_tables(0, good, worse, record) == "accept", record.events


def test_step_raising_the_error_less_than_the_pair_margin_is_rolled_back():
    check_small_raise(firmware)


# resolution

def check_resolution(fw, model_id):
    plant, adapter = meter_loop(fw, model_id=model_id, **harness.PAIR_DECISIONS)
    state = adapter.states[0]
    slots(adapter, 4)
    adapter.thresholds = fw.Thresholds(check_mode="interleaved")
    meter = MeterRecord(plant, adapter.engine)
    tables = state.tables[state.accepted]
    record = fw.SlotRecord(0)
    adapter.meter_check_tables(0, tables, np.array(tables, copy=True), record)
    old, new = bank_power(meter.sums)
    statistic = 10 * np.log10(new / old)
    assert f"{statistic:+.2f}" == f"{meter_db(record):+.2f}", (statistic, record.events)
    assert abs(statistic) <= RESOLUTION_DB, statistic


@pytest.mark.parametrize("model_id", [0, 1, 2])
def test_same_tables_in_both_banks_stay_within_the_resolution(model_id):
    check_resolution(firmware, model_id)


# bank tags and validity

def check_bank_tags(fw):
    plant, adapter = meter_loop(fw, meter_samples=1 << 14)
    state = adapter.states[0]
    slots(adapter, 1)
    meter = MeterRecord(plant, adapter.engine, validity=lambda sample, ok: np.ones_like(ok))
    assert adapter.meter_check(0, fw.SlotRecord(0)) == "accept"
    compare_keep(meter, adapter.alignment[0].delay)
    old, new = meter.keep
    assert new[adapter.alignment[0].delay + GUARD:].any() and old.any() and not (old & new).any()
    assert state.pending


def test_pair_counts_only_when_its_bank_holds_over_the_guard():
    check_bank_tags(firmware)


def gaps(sample, ok):
    return ok & (sample % 1537 >= 3)


def check_validity_guard(fw):
    plant, adapter = meter_loop(fw, meter_samples=1 << 14)
    slots(adapter, 1)
    meter = MeterRecord(plant, adapter.engine, validity=gaps)
    adapter.meter_check(0, fw.SlotRecord(0))
    assert not meter.joined(2).all()
    compare_keep(meter, adapter.alignment[0].delay)


def test_pair_counts_only_when_validity_holds_over_the_guard():
    check_validity_guard(firmware)


def check_meter_count(fw):
    plant, adapter = meter_loop(fw)
    slots(adapter, 1)
    meter = MeterRecord(plant, adapter.engine)
    assert adapter.meter_check(0, fw.SlotRecord(0)) == "accept"
    counted = sum(count for bank in meter.sums for _, count in bank)
    assert counted == adapter.thresholds.meter_samples, counted


def test_meter_stops_after_meter_samples_pairs():
    check_meter_count(firmware)


def check_meter_needs_its_count(fw):
    plant, adapter = meter_loop(fw, meter_samples=1 << 14, meter_deadline=1 << 16)
    slots(adapter, 1)
    interleaved, meter_powers = plant.interleaved, adapter.engine.meter_powers
    for valid_for, expected in ((1 << 14, "no capture"), (1 << 15, "accept")):
        plant.interleaved, adapter.engine.meter_powers = interleaved, meter_powers
        meter = MeterRecord(plant, adapter.engine, validity=lambda sample, ok: ok & (sample < valid_for))
        log = CallLog(plant, adapter)
        assert adapter.meter_check(0, fw.SlotRecord(0)) == expected
        if expected == "no capture":
            # the meter gives no sums when it misses its count
            assert not hasattr(meter, "sums") and log.received == adapter.thresholds.meter_deadline
        else:
            counted = sum(count for bank in meter.sums for _, count in bank)
            assert counted >= adapter.thresholds.meter_samples and log.received < adapter.thresholds.meter_deadline


def test_meter_needs_meter_samples_pairs_before_its_deadline():
    check_meter_needs_its_count(firmware)


def check_pa_off(fw):
    # PA enables belong to the capture validity, so with the PA off no pair counts.
    plant, adapter = meter_loop(fw)
    state = adapter.states[0]
    chain = plant.chains[0]
    slots(adapter, 1)
    pending = snapshot(state)
    lam, steps = state.lam_log2, state.steps
    log = CallLog(plant, adapter)
    interleaved = plant.interleaved

    def off(*args):
        chain.set("enable", 0)
        plant.ok = lambda antenna, position: np.zeros(len(position), dtype=bool)
        return interleaved(*args)
    plant.interleaved = off
    record = adapter.slot(0)
    assert record.events == ["check without capture"], record.events
    assert log.names() == ["capture", "meter"] and log.received == adapter.thresholds.meter_deadline
    assert state.pending and same_snapshot(pending, snapshot(state)) and (state.lam_log2, state.steps) == (lam, steps)

    plant.interleaved = interleaved
    chain.set("enable", 1)
    plant.ok = lambda antenna, position: np.ones(len(position), dtype=bool)
    assert adapter.slot(0).events[1:] == ["accept", "step"]


def test_pa_off_during_the_meter_leaves_the_check_pending():
    check_pa_off(firmware)


def check_without_downlink(fw):
    plant, adapter = meter_loop(fw)
    state = adapter.states[0]
    slots(adapter, 1)
    pending = snapshot(state)
    interleaved = plant.interleaved

    def uplink(*args):
        plant.streams = [traffic(1 << 17, 5 + a, (0, 1 << 17)) for a in range(2)]
        return interleaved(*args)
    plant.interleaved = uplink
    record = adapter.slot(0)
    assert not plant.streams[0].any()
    assert record.events == ["check without capture"], record.events
    assert state.pending and same_snapshot(pending, snapshot(state))


def test_meter_without_downlink_leaves_the_check_pending():
    check_without_downlink(firmware)


# moved loop at the main capture

WINDOW_FAILURES = {
    "phase window": ("loop_phase", lambda degrees: degrees + 180, ["invalid: phase window", "rollback"]),
    "gain window": ("loop_gain", lambda g: g / 2, ["invalid: gain window", "rollback"]),
}


def check_window_failure_drops_the_step(fw, window):
    plant, adapter = meter_loop(fw)
    state = adapter.states[0]
    accepted = snapshot(state)
    assert adapter.slot(0).events == ["step"]
    state.blamed = 1
    name, change, expected = WINDOW_FAILURES[window]
    move_loop(plant, name, change)
    log = CallLog(plant, adapter)
    record = adapter.slot(0)
    assert record.events == expected, record.events
    # the meter runs with the accumulation, before the main capture's power rows are known
    assert log.names() == ["capture", "meter"], log.names()
    assert rolled_back_to_accepted(adapter, accepted)
    assert (state.blamed, state.step_shift) == (1, 0)
    assert state.estimate_due == (window == "phase window")


@pytest.mark.parametrize("window", list(WINDOW_FAILURES))
def test_main_capture_out_of_its_window_drops_the_step_without_blame(window):
    check_window_failure_drops_the_step(firmware, window)


# bins and the integer decision

def decide(fw, old, new):
    adapter = fw.Adapter(FixedEngine(), None, fw.Thresholds(check_mode="interleaved"))
    adapter.meter_sums = lambda antenna, new_tables, old_tables: [old, new]
    return adapter.meter_check_tables(0, None, None, fw.SlotRecord(0))


def bins(*pairs):
    return list(pairs) + [(0, 0)] * (16 - len(pairs))


def check_single_bank_bins(fw):
    shared = (1000 * 40, 40)
    assert decide(fw, bins(shared, (0, 0)), bins(shared, (10 ** 9, 5))) == "accept"
    assert decide(fw, bins((1000 * 40, 40), (10 ** 9, 5)), bins((1100 * 40, 40), (0, 0))) == "rollback"


def test_bin_seen_by_one_bank_is_left_out_of_both_powers():
    check_single_bank_bins(firmware)


def check_pooled_weights(fw):
    # Equal means in every bin, but the new bank drew more pairs from the loud bin.
    assert decide(fw, bins((10 * 100, 100), (1 * 300, 300)), bins((10 * 300, 300), (1 * 100, 100))) == "accept"
    assert decide(fw, bins((10 * 300, 300), (1 * 100, 100)), bins((11 * 100, 100), (1 * 300, 300))) == "rollback"


def test_bins_are_weighted_with_the_pooled_count():
    check_pooled_weights(firmware)


def check_integer_decision(fw):
    # 1,000 P_new <= 1,023 P_old with exact integers: a quotient floored per bin, and no rounding of wide sums
    scale = (1 << 60) + 1
    assert decide(fw, bins((1000 * scale, 1)), bins((1023 * scale, 1))) == "accept"
    assert decide(fw, bins((1000 * scale, 1)), bins((1023 * scale + 1, 1))) == "rollback"
    assert decide(fw, bins((3000, 3)), bins((3071, 3))) == "accept"
    assert decide(fw, bins((3000, 3)), bins((3072, 3))) == "rollback"


def test_decision_is_integer_exact():
    check_integer_decision(firmware)


class Replay:
    """Plant that hands back recorded meter blocks in order."""

    def __init__(self, blocks):
        self.blocks = list(blocks)

    def interleaved(self, antenna, n, tables, other, period, offset):
        block = self.blocks.pop(0)
        assert len(block[0]) == n
        return block


def check_engines_alike(fw, gain_error=1.0):
    plant, adapter = meter_loop(fw)
    state = adapter.states[0]
    slots(adapter, 1)
    meter = MeterRecord(plant, adapter.engine)
    record = fw.SlotRecord(0)
    decision = adapter.meter_check(0, record)
    setting = adapter.alignment[0]

    double = fw.Adapter(DoubleEngine(), Replay(meter.blocks), adapter.thresholds)
    double.alignment[0] = aligner.Setting(setting.delay, setting.fraction,
                                          gain=gain_error * complex(*setting.gain) / aligner.GAIN_ONE)
    double_record = fw.SlotRecord(0)
    tables = state.tables
    assert double.meter_check_tables(0, tables[state.active], tables[state.accepted], double_record) == decision
    assert abs(meter_db(record) - meter_db(double_record)) <= 0.02, (record.events, double_record.events)


def test_bit_exact_and_double_meters_decide_alike():
    check_engines_alike(firmware)


# default mode

def check_default_mode(fw):
    assert fw.Thresholds().check_mode == "interleaved"
    plant, adapter = meter_loop(fw, check_mode=fw.Thresholds().check_mode)
    state = adapter.states[0]
    assert adapter.slot(0).events == ["step"]
    new_tables, accepted_tables = (np.array(state.tables[bank], copy=True) for bank in (state.active, state.accepted))
    log = CallLog(plant, adapter)
    assert adapter.slot(0).events[1:] == ["accept", "step"]
    assert log.names() == ["capture", "meter", "accumulate", "solve", "step"], log.names()
    (_, captured, _), (_, meter_new, meter_old) = log.calls[:2]
    assert np.array_equal(captured, new_tables)
    assert np.array_equal(meter_new, new_tables) and np.array_equal(meter_old, accepted_tables)


def test_default_check_mode_is_the_interleaved_check():
    check_default_mode(firmware)


# planted faults

PLANTED = {
    "check in every slot": ([("        if check_pending:\n            self.stage(\"check\")\n            sums = "
                              "self.meter_sums", "        if True:\n            self.stage(\"check\")\n"
                              "            sums = self.meter_sums")], check_slot_order),
    "window failure blamed": ([("self.roll_back(antenna, record, \"loop moved\" if loop_moved else \"undecided\")",
                                "self.roll_back(antenna, record, \"rollback\")")],
                              lambda fw: check_window_failure_drops_the_step(fw, "gain window")),
    "bank tag not delayed": ([("tag = fixed.delay(selected.astype(np.int64), setting.delay)",
                               "tag = selected.astype(np.int64)")], check_bank_tags),
    "guard one sample short": ([("span = guard + 3", "span = guard + 2")], check_bank_tags),
    "count checked at a quarter": ([(">= t.meter_samples:", ">= t.meter_samples // 4:")], check_meter_needs_its_count),
    "one-bank bins kept": ([("if n_old and n_new:", "if n_old or n_new:"),
                            ("int(se_old // n_old)", "int(se_old // max(n_old, 1))"),
                            ("int(se_new // n_new)", "int(se_new // max(n_new, 1))")], check_single_bank_bins),
    "own count as weight": ([("power[0] += pooled * int(se_old // n_old)", "power[0] += se_old"),
                             ("power[1] += pooled * int(se_new // n_new)", "power[1] += se_new")],
                            check_pooled_weights),
    "float quotient": ([("int(se_old // n_old)", "se_old / n_old"), ("int(se_new // n_new)", "se_new / n_new")],
                       check_integer_decision),
    "comparison flipped": ([("low * power[1] <= high * power[0]", "low * power[1] >= high * power[0]")],
                           check_integer_decision),
    "pairs by default": ([("check_mode: str = \"interleaved\"", "check_mode: str = \"pairs\"")],
                         check_default_mode),
    "margin of the pair check": ([("meter_margin: tuple = (1023, 1000)", "meter_margin: tuple = (1585, 1000)")],
                                 check_small_raise),
}


@pytest.mark.parametrize("case", list(PLANTED))
def test_planted_fault_is_caught(case):
    edits, check = PLANTED[case]
    with pytest.raises(AssertionError):
        check(planted(*edits))
