#!/usr/bin/env python3
"""Runs the native firmware against a register-level model of the engine and the model's Adapter on the same
capture results, and compares every slot event, solver start, capture setting and final count.

Each antenna has its own sequence of scripted captures (valid or not, power rows, solver flag, a probe signal
with a known delay, and the sums of a meter run on the traffic after it). The firmware takes them through the
register model in the order it starts its captures, and firmware.Adapter takes them in the order it calls
capture, so both see the same inputs. A meter run belongs to the main capture before it.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from dpd import aligner, firmware, solver  # noqa: E402

# register addresses (fw/registers.h)
STATUS, CONTROL, DAC_ALIGNED, ALARM, FW_CONFIG = 0x14, 0x08, 0x0C, 0x18, 0x2C
BANK, SWAP, ACCEPTED, GENERATOR = 0x300, 0x304, 0x308, 0x32C
SOLVER_CONTROL, SOLVER_STATUS, SOLVER_CYCLES = 0x330, 0x334, 0x338
CAPTURE_CONTROL, CAPTURE_FLOOR, CAPTURE_DEADLINE, CAPTURE_STATUS = 0x400, 0x404, 0x408, 0x40C
COV_CONTROL, COV_STATUS, COV_CYCLES = 0x500, 0x504, 0x508
METER_CONTROL, METER_STATUS, METER_DEADLINE, METER_RESULT = 0x410, 0x414, 0x418, 0x160000
SPI_CONTROL, SPI_DATA, CONVERTER = 0x600, 0x604, 0x608
FW_BASE, FW_GLOBAL = 0xA00, 0xA80

CAPTURE_CYCLES = 4200
DEADLINE_CYCLES = 276480
ARRAY_CYCLES = {0: 590000, 1: 12300, 2: 200000}
SOLVER_RUN = 40000
GENERATOR_RUN = 16000
METER_RUN = 131000
GIVEN = [(5, 3, 30000, -1000), (9, 17, 29000, 2500)]

REFUSALS = {"no capture": 1, "feedback floor": 2, "peak floor": 3, "delay range": 4, "gain saturated": 5}
CHECKS = {"Sy floor": 2, "gain window": 3, "phase window": 4}
CAUSES = {"rollback": 0, "loop moved": 1, "undecided": 2}
FLAGS = {1: "energy floor at unknown 0", 2: "pivot below tau at unknown 0", 3: "damped pivot not positive at unknown 0"}
STAGES = {name: index for index, name in enumerate(firmware.STAGES)}
NAMES = {1: "step", 2: "frozen", 3: "no alignment", 4: "check deferred", 5: "check without capture", 6: "rollback",
         7: "no valid capture", 8: "invalid", 9: "rank flag", 10: "reset", 11: "feedback lost",
         12: "generator refused", 13: "timeout", 16: "aligner estimated", 17: "accept", 18: "level mismatch",
         19: "confirm", 20: "accepted tables fail", 21: "new tables fail", 22: "drive mismatch",
         23: "feedback restored", 24: "meter"}


class Item:
    """One scripted capture of an antenna."""

    def __init__(self, seed, antenna, index):
        rng = np.random.default_rng([seed, antenna, index])
        self.rng_seed = (seed, antenna, index)
        self.valid = rng.random() > 0.05
        sx = int(2.0 ** 36 * 10 ** (rng.normal(0, 0.3) / 10))
        if rng.random() < 0.03:
            sx = int(2.0 ** 28.5)
        sy = int(16 * sx * 10 ** (rng.normal(0, 0.2) / 10))
        if rng.random() < 0.03:
            sy = int(2.0 ** 32.5)
        if rng.random() < 0.03:
            sy = sx // 2
        gain = 4 * 10 ** (rng.normal(0, 1.6) / 20)
        theta = np.radians(rng.normal(0, 15) if rng.random() > 0.04 else rng.choice([-60, 60]))
        se = int(sx * 10 ** (rng.normal(-40, 1.4) / 10))
        self.powers = (sx, se, sy, (int(gain * sx * np.cos(theta)), int(gain * sx * np.sin(theta))))
        self.flag = int(rng.choice([0, 1, 2, 3], p=[0.9, 0.03, 0.04, 0.03]))
        kind = rng.random()
        self.delay = int(rng.integers(1, 63))
        self.kind = ("zero" if kind < 0.03 else "noise" if kind < 0.06 else "edge" if kind < 0.09 else "signal")
        self.alpha = float(rng.random())
        self._signals = None
        self.meter = None if rng.random() < 0.05 else self.meter_sums(rng)

    @staticmethod
    def meter_sums(rng):
        """[accepted bank, new bank] of (Se, pairs) per bin: the new bank's mean within about 0.3 dB of the
        accepted bank's, some bins seen by one bank only, and means up to 2^37 so that Se needs its 56 bits."""
        total = 1 << 18
        weights = rng.dirichlet(np.ones(16) * 0.7)
        counts = rng.multinomial(total, weights)
        split = rng.binomial(counts, 0.5)
        change = 10 ** (rng.normal(0.05, 0.25) / 10)
        sums = [[], []]
        for j in range(16):
            mean = int(2.0 ** rng.uniform(8, 37))
            for bank, n in enumerate((int(counts[j] - split[j]), int(split[j]))):
                if rng.random() < 0.04:
                    n = 0
                bank_mean = mean * (change if bank else 1.0) * 10 ** (rng.normal(0, 0.05) / 10)
                sums[bank].append((min(int(bank_mean * n) + int(rng.integers(0, max(n, 1))), (1 << 56) - 1), n))
        return sums

    def __len__(self):
        return fixed_length

    def signals(self):
        if self._signals is None:
            rng = np.random.default_rng(list(self.rng_seed) + [7])
            n = fixed_length
            x = np.clip(np.rint(rng.normal(0, 4096, (n, 2))), -32768, 32767).astype(np.int64)
            delay = {"edge": 63}.get(self.kind, self.delay)
            shifted = np.zeros_like(x)
            shifted[delay:] = x[:n - delay]
            later = np.zeros_like(x)
            later[delay + 1:] = x[:n - delay - 1]
            y_obs = (1 - self.alpha) * shifted + self.alpha * later
            y_obs = y_obs * 0.7 + rng.normal(0, 40, (n, 2))
            if self.kind == "zero":
                y_obs = np.zeros((n, 2))
            elif self.kind == "noise":
                y_obs = rng.normal(0, 3000, (n, 2))
            y_obs = np.clip(np.rint(y_obs), -32768, 32767).astype(np.int64)
            self._signals = (x, 4 * y_obs)
        return self._signals

    def correlation(self):
        x, y = self.signals()
        values = aligner.correlation(x, y, range(64), 64, 4096)
        window = y[64:4160]
        return values, int((window * window).sum())


fixed_length = 8192


class Sequences:
    """Per-antenna capture sequences shared by the firmware run and the model run."""

    def __init__(self, seed):
        self.seed = seed
        self.items = {}

    def item(self, antenna, index):
        key = (antenna, index)
        if key not in self.items:
            self.items[key] = Item(self.seed, antenna, index)
        return self.items[key]


class Hardware:
    """Register model of the engine as the firmware sees it."""

    def __init__(self, sequences, drops, slots, meter_losses=()):
        self.sequences = sequences
        self.drops = dict(drops)
        self.meter_losses = set(meter_losses)
        self.restores = {}
        self.slots = slots
        self.time = 0
        self.previous = None
        self.obs_up = True
        self.regs = {CONTROL: 0, DAC_ALIGNED: 0, ACCEPTED: 0, BANK: 0}
        self.next_item = [0, 0]
        self.discarded = set()
        self.capture = None
        self.prefetch = None
        self.capture_flags = 0
        self.halves = [None, None]
        self.array = None
        self.array_flags = 0
        self.results = {}
        self.last_full = None
        self.solver = None
        self.solver_flags = 0
        self.generator = None
        self.generator_flags = 0
        self.align = {a: [0, 0, 32768, 0] for a in range(2)}
        self.config = 0
        self.meter = None
        self.meter_flags = 0
        self.meter_sums = None
        self.meter_bank = 0
        self.fw = {}
        self.events = []
        self.solves = []
        self.capture_log = {0: {}, 1: {}}
        self.anomalies = []
        self.slot_count = 0
        self.done = False

    def anomaly(self, text):
        self.anomalies.append(f"t={self.time}: {text}")

    # unit progress

    def advance(self):
        t = self.time
        c = self.capture
        if c and t >= c["end"]:
            self.capture = None
            self.capture_flags = 1 << (2 if c["valid"] else 3)
            if c["valid"]:
                self.halves[c["half"]] = c["item"]
        a = self.array
        if a and t >= a["end"]:
            self.array = None
            self.array_flags = 1 << 2
        s = self.solver
        if s and t >= s["end"]:
            self.solver = None
            self.solver_flags = (1 << 1) | (s["flag"] << 2)
        g = self.generator
        if g and t >= g["end"]:
            self.generator = None
            self.generator_flags = 1 << 3
        m = self.meter
        if m and t >= m["end"]:
            self.meter = None
            self.meter_flags = (1 << 1) if m["sums"] is not None else (1 << 2) | (1 << 4)
            self.meter_sums = m["sums"]

    def next_end(self):
        ends = [u["end"] for u in (self.capture, self.array, self.solver, self.generator, self.meter) if u]
        return min(ends) if ends else None

    # register access

    def read(self, address):
        self.advance()
        polling = self.previous == STATUS
        self.previous = address
        skip = 0
        if address == STATUS:
            value = 1 | (2 << 7) | (1 << 14) | (1 << 17) | (int(self.obs_up) << 15)
            # the DAC link trains while CONTROL.dac_train is set
            value |= ((self.regs[CONTROL] >> 4) & 1) << 13
            end = self.next_end()
            skip = 4000 if end is None else max(0, min(4000, end - self.time))
        elif address == CAPTURE_STATUS:
            value = self.capture_flags | (1 if self.capture else 0)
            if self.capture:
                value |= self.capture["half"] << 1
                skip = self.capture["end"] - self.time if polling else 0
        elif address == COV_STATUS:
            value = self.array_flags | (1 if self.array else 0)
            if self.array:
                skip = self.array["end"] - self.time if polling else 0
        elif address == SOLVER_STATUS:
            value = self.solver_flags | (1 if self.solver else 0)
            if self.solver:
                skip = self.solver["end"] - self.time if polling else 0
        elif address == METER_STATUS:
            value = self.meter_flags | (1 if self.meter else 0) | ((1 << 6) if self.meter else 0)
            if self.meter:
                skip = self.meter["end"] - self.time if polling else 0
        elif METER_RESULT <= address < METER_RESULT + 0x200:
            physical, bin_, word = (address - METER_RESULT) >> 8, (address >> 4) & 15, (address >> 2) & 3
            if self.meter or self.meter_sums is None:
                self.anomaly(f"meter result read {address:#x} while the meter runs or without a result")
                value = 0
            else:
                se, count = self.meter_sums[int(physical == self.meter_bank)][bin_]
                value = [se & 0xFFFFFFFF, se >> 32, count, 0][word]
        elif address == FW_CONFIG:
            value = self.config
        elif address == SOLVER_CYCLES:
            value = SOLVER_RUN
        elif address == GENERATOR:
            value = self.generator_flags | ((1 << 2) if self.generator else 0)
            if self.generator:
                skip = self.generator["end"] - self.time if polling else 0
        elif address == SPI_DATA:
            value = 0x01
        elif 0x200000 <= address < 0x200000 + 32 * 960:
            if self.array or self.solver:
                self.anomaly(f"result read {address:#x} while the array or solver runs")
            index, word = (address - 0x200000) // 32, (address % 32) // 4
            pair = self.results.get(index, (0, 0))
            part = pair[word // 3] & ((1 << 66) - 1)
            value = [part & 0xFFFFFFFF, (part >> 32) & 0xFFFFFFFF,
                     0xFFFFFFFF if part >> 65 else 0][word % 3]
        elif address in self.regs:
            value = self.regs[address]
        elif 0x700 <= address < 0x720:
            delay, fraction, gain_i, gain_q = self.align[(address - 0x700) // 16]
            value = [delay | fraction << 16, gain_i & 0x3FFFF, gain_q & 0x3FFFF, 0][(address % 16) // 4]
        elif address in (ALARM, SPI_CONTROL, CONVERTER, 0x100, 0x104, 0x108, 0x10C):
            value = 0
        else:
            self.anomaly(f"read of unmodelled register {address:#x}")
            value = 0
        return value, skip

    def write(self, address, value):
        self.advance()
        self.previous = address
        if address == CONTROL or address == DAC_ALIGNED or address == ACCEPTED:
            self.regs[address] = value
        elif address == SWAP:
            if self.generator:
                self.anomaly("swap while the generator runs")
            if self.meter:
                self.anomaly("swap while the meter interleaves the banks")
            self.regs[BANK] ^= value & 3
        elif address == GENERATOR:
            if value & 1:
                if self.generator:
                    self.anomaly("generator start while busy")
                self.generator = {"end": self.time + GENERATOR_RUN}
                self.generator_flags = 0
        elif address == SOLVER_CONTROL:
            if value & 1:
                lam = (value >> 8) & 0x3F
                lam = lam - 64 if lam & 0x20 else lam
                antenna = (value >> 1) & 1
                if self.array or self.solver or self.generator:
                    self.anomaly("solver start while a unit runs")
                item = self.last_full
                self.solves.append((antenna, lam, (value >> 16) & 7))
                self.solver = {"end": self.time + SOLVER_RUN, "flag": item.flag if item else 0}
                self.solver_flags = 0
        elif address == CAPTURE_CONTROL:
            if value & 1:
                self.start_capture((value >> 2) & 1)
        elif address == CAPTURE_FLOOR:
            if value != 1 << 25:
                self.anomaly(f"capture floor {value}")
        elif address == CAPTURE_DEADLINE:
            if value != 552960:
                self.anomaly(f"capture deadline {value}")
        elif address == METER_DEADLINE:
            if value != 1382400:
                self.anomaly(f"meter deadline {value}")
        elif address == METER_CONTROL:
            if value & 1:
                self.start_meter((value >> 1) & 1)
            elif value & 4:
                self.meter = None
                self.meter_flags = (1 << 2) | (2 << 4)
        elif address == COV_CONTROL:
            if value & 8:
                self.array = None
            if value & 1:
                self.start_array((value >> 1) & 1, (value >> 2) & 1, (value >> 4) & 3)
        elif 0x700 <= address < 0x720:
            antenna, word = (address - 0x700) // 16, (address % 16) // 4
            if word == 0:
                self.align[antenna][0:2] = [value & 0x7FF, (value >> 16) & 0x1F]
            elif word in (1, 2):
                self.align[antenna][word + 1] = value - (1 << 18) if value & (1 << 17) else value
        elif FW_BASE <= address < FW_BASE + 0x100:
            self.fw[address] = value
            self.fw_write(address, value)
        elif address in (SPI_CONTROL, SPI_DATA, CONVERTER, ALARM, 0x100, 0x104):
            pass
        else:
            self.anomaly(f"write of unmodelled register {address:#x}")

    def start_meter(self, antenna):
        if self.meter or self.capture or self.generator:
            self.anomaly("meter start while the meter, a capture or the generator runs")
            self.meter_flags = 1 << 3
            return
        if antenna != (self.regs[CONTROL] >> 3) & 1:
            self.anomaly("meter start on an antenna that is not observed")
        item = self.last_full
        if item is None or item.rng_seed[1] != antenna:
            self.anomaly("meter start without a main capture of its antenna")
        sums = item.meter if item else None
        # a feedback loss in the middle of the meter, restored after the next slot
        if self.slot_count in self.meter_losses:
            self.obs_up = False
            self.restores[self.slot_count + 1] = True
        if not self.obs_up:
            sums = None
        self.meter = {"end": self.time + (METER_RUN if sums is not None else DEADLINE_CYCLES * 2), "sums": sums}
        self.meter_bank = (self.regs[BANK] >> antenna) & 1
        self.meter_flags = 0
        self.meter_sums = None

    def start_capture(self, half):
        if self.meter:
            self.anomaly("capture start while the meter runs")
        if self.capture:
            self.anomaly("capture start while a capture runs")
            self.capture_flags = 1 << 6
            return
        if self.array and self.array["half"] == half:
            self.anomaly("capture start into the half the array reads")
            self.capture_flags = 1 << 6
            return
        antenna = (self.regs[CONTROL] >> 3) & 1
        item, index = None, None
        if self.obs_up:
            index = self.next_item[antenna]
            self.next_item[antenna] += 1
            item = self.sequences.item(antenna, index)
            gain = self.align[antenna][2:]
            self.capture_log[antenna][index] = ((self.regs[BANK] >> antenna) & 1, *self.align[antenna][:2],
                                                tuple(gain))
        valid = bool(item and item.valid)
        self.capture = {"half": half, "antenna": antenna, "item": item, "index": index, "valid": valid,
                        "end": self.time + (CAPTURE_CYCLES if valid else DEADLINE_CYCLES),
                        "prefetch": bool(self.array and self.array["mode"] == 0)}
        self.capture_flags = 0
        self.halves[half] = None
        if self.capture["prefetch"]:
            self.prefetch = self.capture

    def start_array(self, half, antenna, mode):
        if self.array:
            self.anomaly("array start while busy")
            self.array_flags = 1 << 3
            return
        item = self.halves[half]
        if item is None:
            self.anomaly(f"array run on half {half} without a valid capture")
        elif item.rng_seed[1] != antenna:
            self.anomaly("array run with the lags of the other antenna")
        if mode in (0, 1) and item:
            sx, se, sy, cxy = item.powers
            self.results.update({940: (sx, 0), 945: (se, 0), 950: (sy, 0), 955: cxy})
            if mode == 0:
                self.last_full = item
        elif mode == 2 and item:
            values, feedback = item.correlation()
            for lag, value in enumerate(values):
                self.results[5 * lag] = value
            self.results[320] = (feedback, 0)
        item and setattr(item, "used", True)
        self.array = {"end": self.time + ARRAY_CYCLES[mode], "mode": mode, "half": half}
        self.array_flags = 0

    def fw_write(self, address, value):
        if FW_GLOBAL + 64 <= address < FW_GLOBAL + 128:
            self.events.append(value)
            # a slot aborted by a feedback loss must not leave an array run going on a capture it no longer uses
            if value & 0xFF == 11 and self.array:
                self.anomaly("array run still going at the feedback-lost event")
        elif address == FW_GLOBAL + 16 and value != len(self.events):
            self.anomaly(f"event count {value} after {len(self.events)} events")
        elif address == FW_GLOBAL + 4 * 1 and value != self.slot_count:
            self.slot_count = value
            self.slot_ended(value - 1)

    def slot_ended(self, slot):
        if slot + 1 >= self.slots:
            self.done = True
        if slot in self.drops:
            self.obs_up = False
            self.restores[slot + self.drops[slot]] = True
            # The firmware drops a capture taken ahead in this slot. One still running cannot complete without
            # the feedback link, so its item goes back to the sequence, and a finished one is skipped.
            c = self.prefetch
            if c and c["item"] is not None:
                antenna, index = c["antenna"], c["index"]
                del self.capture_log[antenna][index]
                if c is self.capture:
                    self.next_item[antenna] -= 1
                    c.update(item=None, valid=False, end=self.time + DEADLINE_CYCLES)
                else:
                    self.discarded.add((antenna, index))
                    self.halves = [None if h is c["item"] else h for h in self.halves]
        self.prefetch = None
        if slot in self.restores:
            self.obs_up = True


def run_firmware(binary, hardware):
    process = subprocess.Popen([binary], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)
    try:
        for line in process.stdout:
            fields = line.split()
            hardware.time = int(fields[-1])
            if fields[0] == "r":
                value, skip = hardware.read(int(fields[1], 16))
                process.stdin.write(f"{value:x} {skip}\n")
                process.stdin.flush()
            else:
                hardware.write(int(fields[1], 16), int(fields[2], 16))
            if hardware.done:
                break
        else:
            hardware.anomaly("firmware exited")
    finally:
        process.kill()
        process.wait()


# model side

class Solution:
    def __init__(self, flag):
        self.flag = flag
        self.pivots = []
        self.step_shift = 0


class ScriptedEngine:
    settings = solver.Settings()

    def __init__(self):
        self.adapter = None
        self.solves = []

    def identity(self):
        return [(1 << 29, 0)] + [(0, 0)] * 39

    def tables(self, coefficients):
        return None

    def unity(self, delay=0, fraction=0):
        return aligner.Setting(delay, fraction)

    def estimate_delay(self, item, _):
        x, y = item.signals()
        return aligner.estimate_delay(x, y // 4)

    def estimate_gain(self, item, _):
        return aligner.gain_from_powers(item.powers)

    def powers(self, item, _):
        return item.powers

    def accumulate(self, item, _):
        return item

    def result_powers(self, item):
        return item.powers

    def solve(self, item, lam_log2):
        antenna = item.rng_seed[1]
        self.solves.append((antenna, lam_log2, self.adapter.states[antenna].step_shift))
        return Solution(FLAGS.get(item.flag, ""))

    def step(self, coefficients, solution):
        return coefficients


def meter_ratio(sums):
    """128 P_new / P_old as the firmware reports it with the meter event, at most 255."""
    power = [0, 0]
    for (se_old, n_old), (se_new, n_new) in zip(*sums):
        if n_old and n_new:
            power[0] += (n_old + n_new) * (se_old // n_old)
            power[1] += (n_old + n_new) * (se_new // n_new)
    return min(255, 128 * power[1] // power[0]) if power[0] else 255


class LinkLost(Exception):
    """The feedback link goes down while the meter runs."""


class ScriptedAdapter(firmware.Adapter):
    def __init__(self, sequences, engine, thresholds, alignment):
        super().__init__(engine, plant=None, thresholds=thresholds, alignment=alignment)
        self.check_mode_interleaved = thresholds.check_mode == "interleaved"
        self.lose_at_meter = False
        engine.adapter = self
        self.sequences = sequences
        self.discarded = set()
        self.next_item = [0, 0]
        self.capture_log = {0: {}, 1: {}}
        self.last_item = [None, None]

    def meter_sums(self, antenna, new_tables, old_tables):
        return self.last_item[antenna].meter

    def stage(self, name):
        if name == "check" and self.check_mode_interleaved and self.lose_at_meter:
            self.lose_at_meter = False
            raise LinkLost()
        super().stage(name)

    def meter_decision(self, sums, record):
        if sums is not None:
            record.events.append(f"ratio {meter_ratio(sums)}")
        return super().meter_decision(sums, record)

    def capture(self, antenna, length, setting=None):
        self.note_capture(antenna, setting)
        while (antenna, self.next_item[antenna]) in self.discarded:
            self.next_item[antenna] += 1
        index = self.next_item[antenna]
        self.next_item[antenna] += 1
        item = self.sequences.item(antenna, index)
        self.last_item[antenna] = item
        setting = self.alignment[antenna] if setting is None else setting
        self.capture_log[antenna][index] = (self.states[antenna].active, setting.delay, setting.fraction,
                                            tuple(setting.gain))
        return (item, None) if item.valid else None

    def roll_back(self, antenna, record, cause):
        record.events.append(f"cause {cause}")
        super().roll_back(antenna, record, cause)


def model_events(record, adapter, slot):
    out = []
    refusal = REFUSALS.get(adapter.states[record.antenna].refusal, 0)
    cause = ratio = None
    for event in record.events:
        a = record.antenna
        if event.startswith("cause "):
            cause = CAUSES[event[6:]]
            continue
        if event.startswith("ratio "):
            ratio = int(event[6:])
            continue
        if event.startswith("meter "):
            out.append((slot, a, 24, ratio))
        elif event == "rollback":
            out.append((slot, a, 6, cause))
        elif event.startswith("invalid: "):
            out.append((slot, a, 8, CHECKS[event[9:]]))
        elif event == "rank flag":
            flag = {v: k for k, v in FLAGS.items()}[record.flag]
            out.append((slot, a, 9, flag))
        elif event.startswith("accepted tables fail "):
            out.append((slot, a, 20, CHECKS[event[21:]]))
        elif event.startswith("new tables fail "):
            out.append((slot, a, 21, CHECKS[event[16:]]))
        elif event.startswith("reset at "):
            out.append((slot, a, 10, STAGES[event[9:]]))
        elif event == "no alignment":
            out.append((slot, a, 3, refusal))
        else:
            code = {v: k for k, v in NAMES.items()}[event]
            out.append((slot, a, code, 0))
    return out


def run_model(sequences, discarded, drops, slots, check_mode, given, meter_losses=()):
    engine = ScriptedEngine()
    alignment = [aligner.Setting(d, f, gain=(i, q)) for d, f, i, q in GIVEN] if given else None
    adapter = ScriptedAdapter(sequences, engine, firmware.Thresholds(check_mode=check_mode), alignment)
    adapter.discarded = discarded
    restores = {after + length + 1 for after, length in drops} | {slot + 2 for slot in meter_losses}
    lost_after = {after for after, _ in drops}
    events = []
    for slot in range(slots):
        antenna = slot % 2
        if slot in restores:
            events.append((slot, antenna, 23, 0))
            adapter.feedback_restored()
        adapter.lose_at_meter = slot in meter_losses
        try:
            record = adapter.slot(antenna)
        except LinkLost:
            events.append((slot, 0, 11, 0))
            adapter.feedback_lost()
            continue
        if adapter.lose_at_meter:
            raise SystemExit(f"slot {slot} ran no meter, so no feedback loss could land in it")
        events += model_events(record, adapter, slot)
        if slot in lost_after:
            events.append((slot + 1, 0, 11, 0))
            adapter.feedback_lost()
    return adapter, engine, events


def firmware_events(hardware):
    out = []
    for word in hardware.events:
        code, detail, antenna, slot = word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 1, word >> 17
        if code == 11:
            detail = antenna = 0
        out.append((slot, antenna, code, detail))
    return out


def describe(event):
    slot, antenna, code, detail = event
    return f"slot {slot} antenna {antenna} {NAMES.get(code, code)}" + (f" ({detail})" if detail else "")


def compare(name, fw_list, model_list, failures):
    if fw_list == model_list:
        return
    for index, (f, m) in enumerate(zip(fw_list, model_list)):
        if f != m:
            failures.append(f"{name} differ at {index}: firmware {f}, model {m}")
            return
    failures.append(f"{name}: firmware has {len(fw_list)}, model {len(model_list)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=60)
    parser.add_argument("--drop", action="append", default=[], help="after:length, feedback lost after a slot")
    parser.add_argument("--meter-loss", action="append", type=int, default=[],
                        help="feedback lost while the meter of this slot runs, back after the next slot")
    parser.add_argument("--pair-check", action="store_true", help="FW_CONFIG.pair_check")
    parser.add_argument("--aligner-given", action="store_true", help="FW_CONFIG.aligner_given, ALIGN_* preset")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    drops = [tuple(int(v) for v in d.split(":")) for d in args.drop]

    sequences = Sequences(args.seed)
    hardware = Hardware(sequences, drops, args.slots, args.meter_loss)
    hardware.config = int(args.aligner_given) | int(args.pair_check) << 1
    if args.aligner_given:
        hardware.align = {a: list(GIVEN[a]) for a in range(2)}
    run_firmware(args.binary, hardware)
    adapter, engine, model = run_model(sequences, hardware.discarded, drops, args.slots,
                                       "pairs" if args.pair_check else "interleaved", args.aligner_given,
                                       args.meter_loss)
    fw_events = firmware_events(hardware)
    if args.verbose:
        for event in fw_events:
            print("  firmware", describe(event))

    failures = list(hardware.anomalies)
    compare("events", [describe(e) for e in fw_events], [describe(e) for e in model], failures)
    compare("solver starts", hardware.solves, engine.solves, failures)
    for a in range(2):
        # the capture taken ahead for the slot after the last one has no model counterpart
        taken = {k: v for k, v in hardware.capture_log[a].items() if k < adapter.next_item[a]}
        if len(hardware.capture_log[a]) - len(taken) > 1:
            failures.append(f"antenna {a}: more than one capture beyond the model's")
        compare(f"captures of antenna {a}", sorted(taken.items()),
                sorted(adapter.capture_log[a].items()), failures)
        state = adapter.states[a]
        words = [hardware.fw.get(FW_BASE + 0x40 * a + 4 * k, 0) for k in range(16)]
        signed = lambda v: v - (1 << 32) if v & (1 << 31) else v
        figures = {"rollbacks": (words[2], state.rollbacks), "rank flags": (words[3], state.rank_flags),
                   "lambda": (signed(words[5]), state.lam_log2), "step shift": (words[6], state.step_shift),
                   "invalid": (words[12], state.invalid),
                   "steps": (hardware.fw.get(FW_GLOBAL + 4 * (12 + a), 0), state.steps),
                   "realignments": (hardware.fw.get(FW_GLOBAL + 4 * (14 + a), 0), state.realignments),
                   "accepted bank": ((hardware.regs[ACCEPTED] >> a) & 1, state.accepted),
                   "active bank": ((hardware.regs[BANK] >> a) & 1, state.active)}
        setting = adapter.alignment[a]
        if setting is not None:
            figures["aligner"] = (tuple(hardware.align[a]), (setting.delay, setting.fraction, *setting.gain))
        for name, (got, want) in figures.items():
            if got != want:
                failures.append(f"antenna {a} {name}: firmware {got}, model {want}")

    codes = {}
    for event in model:
        codes[NAMES[event[2]]] = codes.get(NAMES[event[2]], 0) + 1
    summary = ", ".join(f"{name} {count}" for name, count in sorted(codes.items()))
    label = (f"seed {args.seed}, {args.slots} slots, {'pair' if args.pair_check else 'interleaved'} check" +
             (", aligner given" if args.aligner_given else "") + (f", drops {args.drop}" if drops else "") +
             (f", losses in the meter of slots {args.meter_loss}" if args.meter_loss else ""))
    if failures:
        print(f"FAIL {label}")
        for failure in failures[:10]:
            print("  " + failure)
        sys.exit(1)
    print(f"PASS {label}: {len(fw_events)} events ({summary})")


if __name__ == "__main__":
    main()
