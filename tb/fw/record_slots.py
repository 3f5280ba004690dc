#!/usr/bin/env python3
"""Slot traces for tb_firmware: the model's firmware cases, with the hardware's answers and the model's decisions."""
import argparse
import multiprocessing
import sys
import time
import types
from pathlib import Path

import numpy as np

root = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(root / "model"), str(root / "tests" / "model")]

from dpd import aligner, firmware, fixed, solver, stimulus  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402

import harness  # noqa: E402
import test_model_check as check_tests  # noqa: E402
import test_model_firmware as firmware_tests  # noqa: E402

REFUSALS = {"no capture": 1, "feedback floor": 2, "peak floor": 3, "delay range": 4, "gain saturated": 5}
CHECKS = {"Sy floor": 2, "gain window": 3, "phase window": 4}
CAUSES = {"rollback": 0, "loop moved": 1, "undecided": 2}
CODES = {"step": 1, "frozen": 2, "no alignment": 3, "check deferred": 4, "check without capture": 5, "rollback": 6,
         "no valid capture": 7, "invalid": 8, "rank flag": 9, "reset at": 10, "feedback lost": 11,
         "aligner estimated": 16, "accept": 17, "level mismatch": 18, "confirm": 19, "accepted tables fail": 20,
         "new tables fail": 21, "drive mismatch": 22, "feedback restored": 23, "meter": 24}
FLAGS = {"energy floor": 1, "pivot below tau": 2, "damped pivot not positive": 3}
STAGE_IDLE = 10
# the unit operation that a reset at each slot stage stops
RESET_OPERATION = {"check": "capture", "check swap": "swap", "check accepted capture": "capture",
                   "check swap back": "swap", "capture": "capture", "accumulate": "array", "solve": "solver",
                   "generate": "generator", "swap": "swap"}
# With the interleaved check the meter starts after the array, and the model reaches the stage accumulate once
# the meter has ended, so a reset there lands while the firmware waits for the array.
RESET_INTERLEAVED = {"check": "meter", "accumulate": "array-end"}
CONFIG_ALIGNER_GIVEN = 1
CONFIG_PAIR_CHECK = 2
RATIO_ONE = 128
SWAP_STAGES = ("check swap", "check swap back", "swap")


def meter_ratio(old, new):
    """The firmware's detail of a meter decision: 128 times the new tables' error power over the accepted ones',
    255 when it does not fit or the accepted power is 0."""
    power = [0, 0]
    for (se_old, n_old), (se_new, n_new) in zip(old, new):
        if n_old and n_new:
            power[0] += (n_old + n_new) * (se_old // n_old)
            power[1] += (n_old + n_new) * (se_new // n_new)
    if power[0] <= 0:
        return 255
    return min(255, power[1] * RATIO_ONE // power[0])


def flag_code(flag):
    return next((code for name, code in FLAGS.items() if flag.startswith(name)), 0) if flag else 0


def words(value):
    value = int(value)
    return value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF


# The gain of an estimate comes from the power rows of its second capture, which the recorder keeps.
current = [None]
gain_from_powers = aligner.gain_from_powers


def recorded_gain(powers):
    current[0].measured(powers, "power")
    return gain_from_powers(powers)


aligner.gain_from_powers = recorded_gain


class Recorder:
    """Wraps an Adapter so that every capture, measurement, solve and decision is logged in firmware terms."""

    def __init__(self, engine, plant, live, thresholds=firmware.Thresholds()):
        self.adapter = adapter = firmware.Adapter(engine, plant, thresholds)
        self.config = CONFIG_PAIR_CHECK if thresholds.check_mode == "pairs" else 0
        self.given = []
        self.recording = True
        self.meters = [[], []]
        self.meter_ran = False
        # changes the model's meter sums [old, new] before the firmware sees them
        self.meter_transform = None
        self.engine = engine
        self.plant = plant
        self.live = set(live)
        self.slot_number = 0
        self.captures = [[], []]
        self.entries = {}
        self.last = None
        self.solves = []
        self.events = []
        self.states = []
        self.controls = []
        self.slot_events = []
        self.counts = {}
        self.slot_calls = [0, 0]
        self.accepts = [0, 0]
        self.estimates = [0, 0]
        self.main_powers = [(0, 0), (0, 0)]
        self.causes = []
        self.refusals = []
        self.flags = []
        self.lost = False
        self.slot_since_loss = False
        self.trained = set()

        capture, power_check, stage = adapter.capture, adapter.power_check, adapter.stage
        judge, roll_back, realign = adapter.judge_capture, adapter.roll_back, adapter.realign
        estimate, meter_sums = adapter.estimate_alignment, adapter.meter_sums
        accumulate, solve, estimate_delay = engine.accumulate, engine.solve, engine.estimate_delay

        def recorded_capture(antenna, length, setting=None):
            # the estimate sets the gain of its trial setting after the capture, so the values are kept now
            used = adapter.alignment[antenna] if setting is None else setting
            entry = {"antenna": antenna, "bank": adapter.states[antenna].active, "mode": "-",
                     "setting": (used.delay, used.fraction, *used.gain)}
            # a capture taken ahead was started in the slot before
            if not (setting is None and adapter.prefetched == antenna):
                self.count("capture")
            result = capture(antenna, length, setting) if antenna in self.live else None
            entry["valid"] = result is not None
            if self.recording:
                self.captures[antenna].append(entry)
            if result is not None:
                self.entries[id(result[0])] = entry
            self.last = entry
            return result

        def recorded_power_check(powers):
            self.measured(powers, "power")
            return power_check(powers)

        def recorded_judge(state, powers, record):
            if self.last["mode"] != "power+full":
                self.last["mode"] = "full"
            antenna = next(a for a, s in enumerate(adapter.states) if s is state)
            self.main_powers[antenna] = (powers[0], powers[1])
            return judge(state, powers, record)

        # An accepted pair check's new-tables capture is accumulated again as the main capture.
        def recorded_accumulate(x_cap, y):
            self.last = self.entries.get(id(x_cap), self.last)
            if self.last["mode"] == "power":
                self.last["mode"] = "power+full"
                self.count("array")
            elif self.last["mode"] != "power+full":
                if self.last["mode"] == "-":
                    self.count("array")
                self.last["mode"] = "full"
            return accumulate(x_cap, y)

        def recorded_solve(result, lam_log2):
            antenna = self.last["antenna"]
            self.solves.append((antenna, lam_log2, adapter.states[antenna].step_shift))
            solution = solve(result, lam_log2)
            self.flags.append(flag_code(solution.flag))
            self.controls.append(f"solve {antenna} {flag_code(solution.flag)}")
            return solution

        def recorded_estimate_delay(x_cap, y):
            # the probe capture's array run in correlation mode, on the words as captured (y = 4 y_obs)
            y_iq = fixed.as_iq(y)
            values = aligner.correlation(x_cap, y_iq, range(64), 64, 4096)
            window = y_iq[64:64 + 4096]
            self.last["correlation"] = [v for pair in values for v in pair] + [int((window * window).sum())]
            self.last["mode"] = "correlation"
            self.count("array")
            return estimate_delay(x_cap, y)

        def recorded_stage(name):
            if adapter.abort_at == name:
                operation = RESET_OPERATION[name]
                interleaved = adapter.thresholds.check_mode == "interleaved"
                if interleaved and name in RESET_INTERLEAVED and (name == "check" or self.meter_ran):
                    operation = RESET_INTERLEAVED[name]
                # The firmware starts the array on the main capture before it starts the meter.
                if interleaved and (name == "check" or operation == "array-end"):
                    self.last["mode"] = "full"
                    self.count("array")
                # A capture taken ahead in the slot before is already running, and the reset ends it.
                if name in ("check", "capture") and adapter.prefetched == self.slot_number % 2:
                    operation = "capture-end"
                ordinal = self.counts["array"] if operation == "array-end" else self.counts.get(operation, 0) + 1
                self.controls.append(f"reset {self.slot_number} {operation} {ordinal}")
            elif name in SWAP_STAGES:
                self.count("swap")
            return stage(name)

        def recorded_roll_back(antenna, record, cause):
            self.causes.append(CAUSES[cause])
            return roll_back(antenna, record, cause)

        def recorded_realign(antenna, record):
            found = realign(antenna, record)
            self.refusals.append(REFUSALS.get(adapter.states[antenna].refusal, 0))
            return found

        def recorded_estimate(antenna):
            self.estimates[antenna] += self.recording
            return estimate(antenna)

        # the meter's sums by physical bank: the new tables run in the active bank
        def recorded_meter_sums(antenna, new_tables, old_tables):
            state = adapter.states[antenna]
            entry = {"bank": state.active, "accepted": state.accepted}
            self.count("meter")
            self.meter_ran = True
            sums = meter_sums(antenna, new_tables, old_tables) if antenna in self.live else None
            if sums is not None and self.meter_transform:
                sums = self.meter_transform(sums)
            if sums is not None:
                old, new = sums
                entry["sums"] = [new, old] if state.active == 0 else [old, new]
                entry["ratio"] = meter_ratio(old, new)
            self.meters[antenna].append(entry)
            return sums

        adapter.capture, adapter.power_check, adapter.stage = recorded_capture, recorded_power_check, recorded_stage
        adapter.judge_capture, adapter.roll_back, adapter.realign = recorded_judge, recorded_roll_back, recorded_realign
        adapter.estimate_alignment = recorded_estimate
        adapter.meter_sums = recorded_meter_sums
        engine.accumulate, engine.solve, engine.estimate_delay = recorded_accumulate, recorded_solve, \
            recorded_estimate_delay
        current[0] = self

    def count(self, operation):
        self.counts[operation] = self.counts.get(operation, 0) + 1

    def measured(self, powers, mode):
        sx, se, sy, (re, im) = powers
        self.last["powers"] = [int(v) for v in (sx, se, sy, re, im)]
        if self.last["mode"] == "-":
            self.last["mode"] = mode
            self.count("array")


    # case actions

    def estimate_at_start(self, antenna):
        """The model's estimate before the first slot, which the host writes into ALIGN_* for the firmware to take
        as given (FW_CONFIG.aligner_given). Its captures are not the firmware's."""
        self.recording = False
        found = self.adapter.estimate_alignment(antenna)
        self.recording = True
        assert found is not None
        self.given_alignment()

    def given_alignment(self):
        """Every antenna without an estimate starts from the unity setting that the host leaves in ALIGN_*."""
        adapter = self.adapter
        for antenna in range(2):
            if adapter.alignment[antenna] is None:
                adapter.alignment[antenna] = aligner.Setting()
            adapter.states[antenna].estimate_due = False
        self.given = [adapter.alignment[a] for a in range(2)]
        self.config |= CONFIG_ALIGNER_GIVEN

    # The firmware alternates the antennas, so a case on antenna 0 alone gets a slot of antenna 1 between its own.
    # Antenna 1 then has no feedback, and each of its estimates is refused for want of a capture.
    def slot(self, antenna):
        while self.slot_number % 2 != antenna:
            self.run_slot(1 - antenna)
        return self.run_slot(antenna)

    def slots(self, count, antenna=0):
        return [self.slot(antenna) for _ in range(count)]

    def run_slot(self, antenna):
        self.counts = {}
        self.entries = {}
        self.meter_ran = False
        self.causes, self.refusals, self.flags = [], [], []
        record = self.adapter.slot(antenna)
        slot = self.slot_number
        meters = iter(self.meters[antenna][-self.counts.get("meter", 0):] if self.counts.get("meter") else [])
        causes, refusals, flags = iter(self.causes), iter(self.refusals), iter(self.flags)
        for event in record.events:
            detail = 0
            if event == "rollback":
                detail = next(causes)
            elif event == "no alignment":
                detail = next(refusals)
            elif event == "aligner estimated":
                next(refusals)
            elif event == "rank flag":
                detail = next(flags)
            elif event.startswith("invalid: "):
                event, detail = "invalid", CHECKS[event[9:]]
            elif event.startswith(("accepted tables fail ", "new tables fail ")):
                name, check = event.split(" fail ")
                event, detail = name + " fail", CHECKS[check]
            elif event.startswith("reset at "):
                event, detail = "reset at", firmware.STAGES.index(event[9:])
            elif event.startswith("meter "):
                event, detail = "meter", next(entry["ratio"] for entry in meters if "ratio" in entry)
            if event == "accept":
                self.accepts[antenna] += 1
            self.events.append((slot, antenna, CODES[event], detail))
        self.slot_calls[antenna] += 1
        self.states.append(self.state_line(slot, antenna))
        self.slot_number += 1
        self.slot_since_loss = True
        return record

    def state_line(self, slot, antenna):
        states = self.adapter.states
        state = states[antenna]
        bank = sum(s.active << a for a, s in enumerate(states))
        accepted = sum(s.accepted << a for a, s in enumerate(states))
        due = state.estimate_due or self.adapter.alignment[antenna] is None
        bits = int(self.adapter.frozen) | int(due) << 1 | int(state.pending) << 2
        sx, se = self.main_powers[antenna]
        lam = state.lam_log2
        return (f"state {slot} {antenna} bank {bank} accepted {accepted} slots {self.slot_calls[antenna]} "
                f"accepts {self.accepts[antenna]} rollbacks {state.rollbacks} flags {state.rank_flags} "
                f"last {state.accepted} lambda {lam} shift {state.step_shift} se {' '.join(map(str, words(se)))} "
                f"sx {' '.join(map(str, words(sx)))} bits {bits} invalid {state.invalid} "
                f"estimates {self.estimates[antenna]}")

    def feedback_lost(self, control=True):
        # Seen between slots, so the event belongs to the antenna of the slot before. Before the first slot the
        # link is missing at bring-up, and the firmware starts frozen without an event.
        previous = (self.slot_number - 1) % 2
        if control:
            self.controls.append(f"lost {self.slot_number}")
        if self.slot_number:
            self.events.append((self.slot_number, previous, CODES["feedback lost"], STAGE_IDLE))
        self.adapter.feedback_lost()
        self.slot_since_loss = False

    def feedback_restored(self, control=True):
        # The firmware sees a link come back only at a slot boundary, so at least one frozen slot lies between.
        # Each antenna then estimates in its own next slot.
        if not self.slot_since_loss:
            self.slot(self.slot_number % 2)
        slot, antenna = self.slot_number, self.slot_number % 2
        if control:
            self.controls.append(f"restored {slot}")
        self.events.append((slot, antenna, CODES["feedback restored"], 0))
        self.adapter.feedback_restored()

    def train(self, link, *phases):
        """The link loses its reference before this slot (at bring-up before the first) and trains, its first
        arrival at the first phase and every later one at the last. Every link that trains must end aligned."""
        slot = self.slot_number if self.slot_number > 0 else -1
        self.controls.append(f"train {slot} {link} {' '.join(map(str, phases))}")
        self.trained.add(link)

    def sample_reset(self, baseband, observation):
        """Both links lose their references between slots. The observation link's first training is released at
        the release phase it kept, before the next slot starts, so the firmware freezes and resumes at that
        boundary."""
        self.train("bb", *baseband)
        self.train("obs", *observation)
        self.feedback_lost(control=False)
        self.slot_since_loss = True
        self.feedback_restored(control=False)

    def poke(self, antenna, **fields):
        """Firmware state that a case sets directly, written into the firmware's data memory before the slot."""
        names = {"lam_log2": "lambda_log2", "step_shift": "step_shift", "blamed": "blamed", "deferred": "deferred",
                 "accepted_run": "accepted_run"}
        state = self.adapter.states[antenna]
        for name, value in fields.items():
            setattr(state, name, value)
            self.controls.append(f"poke {self.slot_number} {antenna} {names[name]} {value}")

    # output

    def write(self, path, thresholds):
        lines = ["# generated by tb/fw/record_slots.py", f"slots {self.slot_number}",
                 f"thresholds {thresholds.window_floor} {thresholds.deadline} {thresholds.meter_deadline}",
                 f"config {self.config}"]
        for antenna, setting in enumerate(self.given):
            words = (setting.delay | setting.fraction << 16, setting.gain[0] & 0x3FFFF, setting.gain[1] & 0x3FFFF)
            lines.append(f"align {antenna} {' '.join(map(str, words))}")
        lines += self.controls_in_order()
        for slot, antenna, code, detail in self.events:
            lines.append(f"expect event {slot} {antenna} {code} {detail}")
        for antenna, lam, shift in self.solves:
            lines.append(f"expect solve {antenna} {lam} {shift}")
        for antenna in range(2):
            for entry in self.captures[antenna]:
                lines.append(f"expect capture {antenna} bank {entry['bank']} align "
                             f"{' '.join(map(str, entry['setting']))} mode {entry['mode'] if entry['valid'] else '-'}")
        for antenna in range(2):
            for entry in self.meters[antenna]:
                lines.append(f"expect meter {antenna} bank {entry['bank']} accepted {entry['accepted']}")
        lines += [f"expect {line}" for line in self.states]
        lines += [f"expect link {link} aligned" for link in ("bb", "obs") if link in self.trained]
        Path(path).write_text("\n".join(lines) + "\n")

    def controls_in_order(self):
        lines = []
        solves = iter(c for c in self.controls if c.startswith("solve"))
        for antenna in range(2):
            for entry in self.captures[antenna]:
                if not entry["valid"]:
                    lines.append(f"capture {antenna} failed")
                    continue
                powers = entry.get("powers", [0] * 5)
                lines.append(f"capture {antenna} valid {entry['mode']} {' '.join(map(str, powers))}")
                if "correlation" in entry:
                    lines.append(f"correlation {antenna} {' '.join(map(str, entry['correlation']))}")
        for antenna in range(2):
            for entry in self.meters[antenna]:
                if "sums" not in entry:
                    lines.append(f"meter {antenna} failed")
                    continue
                values = [v for bank in entry["sums"] for se, count in bank for v in (se, count)]
                assert all(0 <= se < 1 << 56 and 0 <= count < 1 << 19 for bank in entry["sums"] for se, count in bank)
                lines.append(f"meter {antenna} valid {' '.join(map(str, values))}")
        lines += list(solves)
        lines += [c for c in self.controls if not c.startswith("solve")]
        # the register map holds every array sum in 64 bits
        sums = [v for entries in self.captures for e in entries for v in e.get("powers", []) + e.get("correlation", [])]
        assert all(-(1 << 63) <= v < 1 << 63 for v in sums)
        return lines


# sessions in the manner of harness.closed_loop, with the recorder in place before the first estimate

# the rollback check of the case being recorded, "pairs" (FW_CONFIG.pair_check) or the default
CHECK = {"mode": "pairs"}


def session(engine=None, model_id=1, length=1 << 17, seed=5, antennas=(0,), tdd=None, phase=0, given=True):
    """Plant and recorder. With given, the model estimates the aligner of each live antenna on continuous traffic
    before the first slot and the host hands the setting to the firmware. Without it, each antenna's first slot
    makes the estimate, on the traffic of the case."""
    engine = engine or FixedEngine()
    plant = harness.Plant(engine, model_id, [harness.traffic(length, seed + a) for a in range(2)])
    recorder = Recorder(engine, plant, antennas or (0,), firmware.Thresholds(check_mode=CHECK["mode"]))
    if given:
        for antenna in antennas:
            recorder.estimate_at_start(antenna)
    plant.streams = [harness.traffic(length, seed + a, tdd, phase) for a in range(2)]
    return plant, recorder


patcher = types.SimpleNamespace(setattr=setattr)


def at_levels(plant, r, *runs):
    """Slots of antenna 0 at traffic levels in dB, given as (level, slots) pairs."""
    for level, count in runs:
        plant.level = lambda antenna, burst, level=level: level
        r.slots(count)


# cases of test_model_firmware.py

def duplicated_pair():
    engine = FixedEngine()
    engine.layout = firmware_tests.DUPLICATED
    _, r = session(engine)
    r.slots(3)
    return r


def default_layout(model_id):
    _, r = session(model_id=model_id)
    r.slots(2)
    return r


def shared_lags(layout):
    _, r = session(FixedEngine(layout))
    r.slots(4)
    return r


def tdd_gaps(phase):
    _, r = session(length=184320, tdd=(46080, 46080), phase=phase)
    r.slots(3)
    return r


def tdd_configuration_0():
    downlink, period = stimulus.TDD_CONFIG0[0], sum(stimulus.TDD_CONFIG0)
    plant, r = session(length=period, tdd=stimulus.TDD_CONFIG0)
    plant.start = lambda antenna, count: downlink - harness.WARM_UP
    r.slots(2)
    return r


def pa_disabled():
    plant, r = session(antennas=(0, 1))
    for chain in plant.chains:
        chain.set("enable", 0)
    for number in range(50):
        r.slot(number % 2)
    return r


def zero_input():
    plant, r = session()
    plant.streams = [np.zeros_like(s) for s in plant.streams]
    r.slot(0)
    return r


def level_steps(model_id):
    plant, r = session(model_id=model_id)
    at_levels(plant, r, *[(3.0 if number % 2 == 0 else -3.0, 1) for number in range(10)])
    return r


def level_step_in_pair(bursts):
    plant, r = session()
    r.slots(1)
    first = plant.count[0]
    plant.level = lambda antenna, count: 3.0 if count - first in bursts else 0.0
    r.slot(0)
    return r


def mu_step(mu):
    _, r = session(FixedEngine(settings=solver.Settings(mu_numerator=mu[0], mu_log2=mu[1])))
    r.slots(2)
    return r


def forced_rollback():
    _, r = session(FixedEngine(settings=solver.Settings(mu_numerator=5, mu_log2=-1)))
    r.slots(10)
    return r


def lambda_doubles():
    engine = FixedEngine()
    _, r = session(engine)
    firmware_tests.reverse_steps(patcher, engine, 2)
    r.slots(8)
    return r


def phase_turned():
    plant, r = session()
    # one live antenna, so its check accepts without a step and the slot after it steps
    r.slots(3)
    harness.turn(plant, 180)
    r.slots(4)
    return r


def wrong_sign_step():
    engine = FixedEngine()
    plant, r = session(engine)
    r.slots(2)
    harness.turn(plant, 20)
    firmware_tests.reverse_steps(patcher, engine, 1)
    r.slots(4)
    return r


def outside_window(factor):
    engine = FixedEngine()
    _, r = session(engine)
    r.slots(2)
    step = engine.step
    engine.step = lambda coefficients, solution: [(int(re * factor), int(im * factor))
                                                  for re, im in step(coefficients, solution)]
    r.slots(2)
    return r


def lost_feedback():
    plant, r = session(antennas=(0, 1))
    r.slots(2)
    r.slot(1)
    r.feedback_lost()
    for chain in plant.chains:
        chain.set("loop_gain", 0.0)
    for number in range(4):
        r.slot(number % 2)
    for chain in plant.chains:
        chain.set("loop_gain", 1.0)
    r.feedback_restored()
    r.slots(2)
    assert not any(state.estimate_due for state in r.adapter.states)
    return r


# Receive links without a reference, whose margin alarm repeats: the first training arrives at phase 0 and every
# later one at phase 1, so a release written once from the first alarm never fits. The firmware must follow each
# alarm until the link is released, at bring-up and after a sample-domain reset in slot 4.
def margin_at_bring_up(link):
    _, r = session()
    r.train(link, 0, 1)
    r.train("obs" if link == "bb" else "bb", 2)
    r.slots(2)
    return r


def margin_after_sample_reset():
    _, r = session(antennas=(0, 1))
    r.train("bb", 2)
    r.train("obs", 2)
    r.slots(2)
    r.slot(1)
    r.sample_reset((0, 1), (2,))
    r.slots(2)
    return r


# cases of test_model_check.py

def turn_beyond(degrees):
    # the estimate comes in the slot after the failed window, and a step in the one after that
    plant, r = session()
    harness.turn(plant, degrees)
    r.slots(3)
    return r


def turn_inside():
    plant, r = session()
    harness.turn(plant, 40)
    r.slots(3)
    return r


def failed_estimate():
    plant, r = session()
    traffic = plant.streams
    quiet = [np.zeros_like(s) for s in traffic]
    harness.turn(plant, 180)
    first = plant.count[0]
    harness.before_burst(plant, lambda count, tables: setattr(plant, "streams", quiet) if count == first + 1 else None)
    r.slots(2)
    plant.streams = traffic
    r.slots(2)
    return r


def pa_off_estimate(cause):
    """The PA goes off for the estimate that a turned loop or a restored link makes due, which the feedback floor
    refuses, and comes back for the retry. The estimate runs in the antenna's slot after the one that made it due.
    A link lost before any slot leaves the firmware without a setting."""
    plant, r = session(antennas=(0,) if cause == "turned loop" else ())
    chain = plant.chains[0]
    if cause == "turned loop":
        harness.turn(plant, 180)
        first = plant.count[0]
        harness.before_burst(plant, lambda count, tables: chain.set("enable", 0) if count == first + 1 else None)
        r.slot(0)
    else:
        r.feedback_lost()
        chain.set("enable", 0)
        r.feedback_restored()
    r.slot(0)
    chain.set("enable", 1)
    r.slots(4)
    return r


def spoiled_steps(shift, spoiled, count):
    engine = FixedEngine()
    _, r = session(engine)
    if shift:
        r.poke(0, step_shift=shift)
    check_tests.StepLog(engine, spoiled=spoiled)
    r.slots(count)
    return r


def off_fitting_drive():
    plant, r = session()
    r.slot(0)
    check_tests.levels_by_burst(plant, {0: 1.0}, default=0.25)
    r.slot(0)
    return r


def deferred_twice():
    plant, r = session()
    r.slot(0)
    at_levels(plant, r, (1.0, 3), (0.0, 2))
    return r


def deferral_cleared():
    plant, r = session()
    r.slot(0)
    at_levels(plant, r, (1.0, 1))
    check_tests.CheckRatios(r.adapter, [1.62, 1.62])
    at_levels(plant, r, (0.0, 2), (1.0, 2))
    return r


def confirmation(case):
    ratios, change, _ = check_tests.CONFIRMATION[case]
    plant, r = session()
    # the fourth slot of the antenna checks, as phase_turned
    r.slots(3)
    check_tests.CheckRatios(r.adapter, ratios)
    if "level" in change:
        check_tests.levels_by_burst(plant, {0: 0.0, 1: 0.0}, default=change["level"])
    if "turn" in change:
        first = plant.count[0]
        harness.before_burst(plant, lambda count, tables: harness.turn(plant, change["turn"])
                             if count == first + 2 else None)
    r.slot(0)
    return r


def not_blamed(cause):
    engine = FixedEngine()
    plant, r = session(engine)
    check_tests.StepLog(engine, spoiled={0})
    r.slots(3)
    if cause == "undecided":
        check_tests.levels_by_burst(plant, {1: 3.0, 3: 3.0})
    else:
        plant.chains[0].set("loop_gain", plant.chains[0].get("loop_gain") / 2)
    r.slot(0)
    at_levels(plant, r, (0.0, 2))
    return r


def moved_loop(order):
    plant, r = session()
    r.slot(0)
    first = plant.count[0]
    if order == "drive mismatch first":
        check_tests.levels_by_burst(plant, {1: 3.0})
        harness.before_burst(plant, lambda count, tables: harness.turn(plant, 180) if count == first + 2 else None)
    else:
        check_tests.levels_by_burst(plant, {3: 3.0})
        harness.before_burst(plant, lambda count, tables: harness.turn(plant, 180)
                             if count in (first, first + 2) else None)
    r.slot(0)
    at_levels(plant, r, (0.0, 2))
    return r


def reset_at(stage):
    engine = FixedEngine()
    _, r = session(engine)
    floor = engine.settings.lambda_floor_log2
    r.slot(0)
    r.poke(0, lam_log2=floor + 3, step_shift=2, blamed=1, deferred=1)
    # the slot of antenna 1 comes first, so that the reset lands in antenna 0's slot
    r.slot(1)
    r.adapter.reset_at(stage)
    r.slots(2)
    return r


def reset_at_capture_ahead():
    # Both antennas adapt, so antenna 1's capture was taken ahead during antenna 0's accumulation.
    _, r = session(antennas=(0, 1))
    r.slot(0)
    r.slot(1)
    r.slot(0)
    # with the pair check the capture taken ahead is the check's first, and the check accepts on it
    r.adapter.reset_at("check" if CHECK["mode"] == "pairs" else "capture")
    for number in range(3):
        r.slot(1 - number % 2)
    return r


def pair_steps_on_capture_ahead():
    # Both antennas adapt, so each check decides on the capture taken ahead and its slot steps on that capture.
    _, r = session(antennas=(0, 1))
    for number in range(8):
        r.slot(number % 2)
    return r


def reset_with_capture_ahead():
    # Both antennas adapt, so the firmware has started the next antenna's capture when the reset stops the solver.
    _, r = session(antennas=(0, 1))
    r.slot(0)
    r.slot(1)
    r.adapter.reset_at("solve")
    for number in range(4):
        r.slot(number % 2)
    return r


# further cases: the refusals of an estimate, the gain window rule and a check without capture

def delayed_feedback(plant, extra):
    """A longer feedback path: every observation word arrives `extra` samples later."""
    run = plant._run
    tails = [np.zeros((extra, 2), dtype=np.int64) for _ in plant.streams]
    plant.extra = extra

    def delayed(antenna, x, tables):
        y_obs = run(antenna, x, tables)
        if not plant.extra:
            return y_obs
        joined = np.concatenate([tails[antenna], y_obs])
        tails[antenna] = joined[-extra:]
        return joined[:len(y_obs)]
    plant._run = delayed


def refused_estimate(change):
    plant, r = session()
    chain = plant.chains[0]
    gain = chain.get("loop_gain")
    if change == "loop gain":
        chain.set("loop_gain", gain / 5)
    elif change == "noise":
        chain.set("enable", 0)
        chain.set("noise_dbfs", -20)
    else:
        delayed_feedback(plant, 56)
    r.slots(4)
    chain.set("loop_gain", gain)
    chain.set("enable", 1)
    plant.extra = 0
    r.slots(3)
    return r


def gain_window_twice():
    plant, r = session()
    plant.chains[0].set("loop_gain", plant.chains[0].get("loop_gain") / 2)
    r.slots(4)
    return r


def check_without_capture():
    plant, r = session()
    r.slot(0)
    traffic = plant.streams
    plant.streams = [np.zeros_like(s) for s in traffic]
    r.slot(0)
    plant.streams = traffic
    r.slots(2)
    return r


# cases of the interleaved check and the slot schedule

def estimate_only_slots():
    """No setting given: the first slot of each antenna estimates and makes no step."""
    _, r = session(antennas=(0, 1), given=False)
    for number in range(6):
        r.slot(number % 2)
    return r


def quiet_meter(plant, slots):
    """No downlink while the meter of the next `slots` meter runs of antenna 0 waits for traffic."""
    interleaved = plant.interleaved
    left = [slots]

    def hooked(antenna, n, tables, other, period, offset):
        if offset == 0 and antenna == 0:
            left[0] -= 1
        if left[0] < 0 or antenna != 0:
            return interleaved(antenna, n, tables, other, period, offset)
        traffic = plant.streams
        plant.streams = [np.zeros_like(stream) for stream in traffic]
        try:
            return interleaved(antenna, n, tables, other, period, offset)
        finally:
            plant.streams = traffic
    plant.interleaved = hooked


def at_margin(extra):
    """Meter sums [old, new] whose new-bank error power lies exactly at the meter margin (extra 0, the largest
    power that accepts) or one bin step above it (extra 1). The new bank keeps the old bank's mean in every bin
    but the one with most pairs, whose mean is raised by as much as the margin allows."""
    high, low = firmware.Thresholds().meter_margin

    def transform(sums):
        old, new = sums
        means = [se // n if n else 0 for se, n in old]
        pooled = [n_old + n_new if n_old and n_new else 0 for (_, n_old), (_, n_new) in zip(old, new)]
        power = sum(p * m for p, m in zip(pooled, means))
        widest = max(range(len(pooled)), key=pooled.__getitem__)
        raised = list(means)
        raised[widest] += (high - low) * power // (low * pooled[widest]) + extra
        return [old, [(mean * n, n) for mean, (_, n) in zip(raised, new)]]
    return transform


def meter_margin(extra):
    _, r = session()
    r.slot(0)
    r.meter_transform = at_margin(extra)
    r.slot(0)
    r.meter_transform = None
    r.slots(2)
    return r


def meter_deadline():
    plant, r = session()
    r.slot(0)
    quiet_meter(plant, 1)
    r.slots(3)
    return r


CASES = {
    "duplicated-pair-flags": duplicated_pair,
    **{f"default-layout-pa{m}": (default_layout, m) for m in range(3)},
    "shared-lags": (shared_lags, firmware_tests.SHARED),
    "envelope-only-lags": (shared_lags, firmware_tests.ENVELOPE_ONLY),
    **{f"tdd-gaps-{p}": (tdd_gaps, p) for p in (0, 23040, 46080, 69120)},
    "tdd-configuration-0": tdd_configuration_0,
    "pa-disabled-50-slots": pa_disabled,
    "zero-input": zero_input,
    **{f"level-steps-pa{m}": (level_steps, m) for m in range(3)},
    "level-step-in-pair-retaken": (level_step_in_pair, (2,)),
    "level-steps-every-pair": (level_step_in_pair, (2, 4)),
    "mu-4-rolled-back": (mu_step, (4, 0)),
    "reversed-step-rolled-back": (mu_step, (-3, -2)),
    "forced-rollback-no-alternation": forced_rollback,
    "lambda-doubles-and-halves": lambda_doubles,
    "phase-turned-after-alignment": phase_turned,
    "wrong-sign-step-in-phase-window": wrong_sign_step,
    "new-tables-fail-gain-window": (outside_window, 0.25),
    "new-tables-fail-sy-floor": (outside_window, 0.0),
    "feedback-lost-and-restored": lost_feedback,
    "bring-up-baseband-margin-repeats": (margin_at_bring_up, "bb"),
    "bring-up-observation-margin-repeats": (margin_at_bring_up, "obs"),
    "sample-reset-baseband-margin-repeats": margin_after_sample_reset,
    "turn-beyond-phase-window-50": (turn_beyond, 50),
    "turn-beyond-phase-window-minus-50": (turn_beyond, -50),
    "turn-inside-phase-window": turn_inside,
    "failed-estimate-retried": failed_estimate,
    "estimate-pa-off-turned-loop": (pa_off_estimate, "turned loop"),
    "estimate-pa-off-restored-link": (pa_off_estimate, "restored feedback link"),
    "step-shift-grows": (spoiled_steps, 0, {0, 1, 3, 4}, 10),
    "step-shift-stops-at-four": (spoiled_steps, 3, {0, 1, 2}, 6),
    "step-shift-recovers": (spoiled_steps, 1, {1}, 12),
    "check-off-fitting-drive": off_fitting_drive,
    "check-deferred-twice": deferred_twice,
    "rollback-clears-deferrals": deferral_cleared,
    **{"confirm-" + name.replace(" ", "-"): (confirmation, name) for name in check_tests.CONFIRMATION},
    "not-blamed-loop-gain-halved": (not_blamed, "loop gain halved"),
    "not-blamed-undecided": (not_blamed, "undecided"),
    "moved-loop-after-drive-mismatch": (moved_loop, "drive mismatch first"),
    "moved-loop-before-drive-mismatch": (moved_loop, "moved loop first"),
    **{"reset-at-" + stage.replace(" ", "-"): (reset_at, stage) for stage in firmware.STAGES},
    "reset-at-solve-with-capture-ahead": reset_with_capture_ahead,
    "reset-at-capture-taken-ahead": reset_at_capture_ahead,
    "pair-check-steps-on-capture-taken-ahead": pair_steps_on_capture_ahead,
    "estimate-refused-gain-saturated": (refused_estimate, "loop gain"),
    "estimate-refused-noise": (refused_estimate, "noise"),
    "estimate-refused-long-delay": (refused_estimate, "delay"),
    "gain-window-twice-realigns": gain_window_twice,
    "check-without-capture": check_without_capture,
    "estimate-only-slots": estimate_only_slots,
}

# the same cases with the default rollback check, the bank-interleaved meter, and the cases of the meter itself
INTERLEAVED = ("duplicated-pair-flags", "default-layout-pa0", "default-layout-pa1", "default-layout-pa2", "shared-lags",
               "envelope-only-lags", "tdd-gaps-0", "tdd-gaps-46080", "tdd-configuration-0", "pa-disabled-50-slots",
               "zero-input", "level-steps-pa1", "mu-4-rolled-back", "reversed-step-rolled-back",
               "forced-rollback-no-alternation", "lambda-doubles-and-halves", "phase-turned-after-alignment",
               "wrong-sign-step-in-phase-window", "new-tables-fail-gain-window", "new-tables-fail-sy-floor",
               "feedback-lost-and-restored", "turn-beyond-phase-window-50", "turn-inside-phase-window",
               "failed-estimate-retried", "estimate-pa-off-turned-loop", "estimate-pa-off-restored-link",
               "step-shift-grows", "step-shift-recovers", "not-blamed-loop-gain-halved", "reset-at-capture",
               "reset-at-check", "reset-at-accumulate", "reset-at-solve", "reset-at-generate", "reset-at-swap",
               "reset-at-solve-with-capture-ahead", "reset-at-capture-taken-ahead", "estimate-refused-gain-saturated", "estimate-refused-noise",
               "estimate-refused-long-delay", "gain-window-twice-realigns", "check-without-capture",
               "estimate-only-slots")
CASES.update({f"interleaved-{name}": CASES[name] for name in INTERLEAVED})
CASES["interleaved-meter-deadline"] = meter_deadline
CASES["interleaved-meter-at-margin"] = (meter_margin, 0)
CASES["interleaved-meter-over-margin"] = (meter_margin, 1)


def record(job):
    name, out = job
    began = time.monotonic()
    CHECK["mode"] = "interleaved" if name.startswith("interleaved-") else "pairs"
    case = CASES[name]
    function, arguments = (case, ()) if callable(case) else (case[0], case[1:])
    recorder = function(*arguments)
    recorder.write(Path(out) / f"{name}.trace", recorder.adapter.thresholds)
    return name, recorder.slot_number, time.monotonic() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--case", action="append", help="record only these cases")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    if args.list:
        print("\n".join(CASES))
        return
    names = args.case or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        sys.exit(f"unknown cases: {unknown}")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    # the interleaved cases take longest (their meter runs), so they go first
    names.sort(key=lambda n: not n.startswith("interleaved-"))
    with multiprocessing.Pool(args.jobs) as pool:
        for name, slots, seconds in pool.imap_unordered(record, [(n, args.out) for n in names]):
            print(f"recorded {name}: {slots} slots in {seconds:.1f} s")


if __name__ == "__main__":
    main()
