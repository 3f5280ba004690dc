#!/usr/bin/env python3
"""Replays a closed-loop run of tb_top through the bit-exact model and compares the state after every slot.

    check_loop.py RUN_FOLDER [--corrupt]

The model's firmware (dpd.firmware.Adapter) takes every capture that the RTL took, in the RTL's order, in place
of its own plant, and the meter sums that the RTL reported in the slot, so it makes its decisions on the same
data. Each antenna's first slot estimates its aligner, as the firmware's does, unless the host gave the setting
(FW_CONFIG.aligner_given, read from the first dump). After each slot the aligner settings, banks, accepted flags,
lambda, step shift, both banks' coefficients and both banks' tables of both antennas must equal what the
testbench read from the RTL.
"""
import argparse
import pathlib
import re
import sys

import numpy as np

from check_capture import report
import check_capture

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from dpd import aligner, firmware, fixed  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402

def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def read_capture(path):
    x, y = [], []
    for line in path.read_text().split("\n"):
        if not line.strip():
            continue
        word_x, word_y = (int(part, 16) for part in line.split())
        x.append((signed(word_x >> 16, 16), signed(word_x, 16)))
        y.append((signed(word_y >> 18, 18), signed(word_y, 18)))
    return np.array(x, dtype=np.int64), np.array(y, dtype=np.int64)


def read_events(folder, last_slot):
    """Captures in RTL order as (antenna, capture or None for a failed one) up to the end of last_slot, which the
    firmware marks by writing its slot count."""
    captures = []
    lines = (folder / "loop_events.txt").read_text().splitlines()
    if not any(line.endswith(f"slot {last_slot} ended") for line in lines):
        raise LookupError(f"no end of slot {last_slot} in the event log")
    for line in lines:
        if line.endswith(f"slot {last_slot} ended"):
            break
        done = re.search(r"capture (\d+) antenna (\d) half \d done", line)
        if done:
            captures.append((int(done.group(2)), read_capture(folder / f"loop_capture_{done.group(1)}.txt")))
        lost = re.search(r"capture failed antenna (\d)", line)
        if lost:
            captures.append((int(lost.group(1)), None))
    return captures


def read_state(path):
    state = {"status": {}, "align": {}, "coefficients": {}, "tables": {}}
    for line in path.read_text().splitlines():
        field = line.split()
        if field[0] in ("bank", "accepted", "config"):
            state[field[0]] = int(field[1], 16)
        elif field[0] == "status":
            state["status"][int(field[1])] = [int(word, 16) for word in field[2:]]
        elif field[0] == "align":
            state["align"][int(field[1])] = [int(word, 16) for word in field[2:]]
        elif field[0] == "coefficients":
            words = [signed(int(word, 16), 32) for word in field[3:]]
            state["coefficients"][(int(field[1]), int(field[2]))] = list(zip(words[0::2], words[1::2]))
        elif field[0] == "meter":
            words = [int(word, 16) for word in field[1:]]
            if len(words) != 2 + 2 * 16 * 3:
                raise ValueError(f"{path}: meter line with {len(words)} words")
            sums = words[2:]
            state["meter"] = {"control": words[0], "status": words[1],
                              "banks": [[(sums[48 * bank + 3 * j] | sums[48 * bank + 3 * j + 1] << 32,
                                          sums[48 * bank + 3 * j + 2]) for j in range(16)] for bank in range(2)]}
        elif field[0] == "table":
            words = [int(word, 16) for word in field[3:]]
            state["tables"][(int(field[1]), int(field[2]))] = words
        else:
            raise ValueError(f"{path}: unparsed line {line[:40]!r}")
    return state


def align_setting(words):
    """aligner.Setting from the ALIGN_DELAY, ALIGN_GAIN_I and ALIGN_GAIN_Q words."""
    delay_word, gain_i, gain_q = words
    return aligner.Setting(delay_word & 0x7FF, (delay_word >> 16) & 0x1F, (signed(gain_i, 18), signed(gain_q, 18)))


class ReplayAdapter(firmware.Adapter):
    """The model's slot rules fed with the RTL's captures instead of a plant."""

    def __init__(self, engine, captures, alignment=None):
        super().__init__(engine, plant=None, alignment=alignment)
        self.slot_state = {}
        self.queue = {0: [], 1: []}
        for antenna, capture in captures:
            self.queue[antenna].append(capture)

    def capture(self, antenna, length, setting=None):
        if not self.queue[antenna]:
            raise LookupError(f"the model wants a capture of antenna {antenna} that the RTL did not take")
        return self.queue[antenna].pop(0)

    def meter_sums(self, antenna, new_tables, old_tables):
        """The sums that the RTL meter reported in this slot, as [accepted bank, active bank]."""
        meter = self.slot_state.get("meter")
        if meter is None:
            raise LookupError("the model wants a meter run that the state dump does not have")
        if (meter["control"] >> 1) & 1 != antenna or not (meter["status"] >> 1) & 1:
            if (meter["status"] >> 2) & 1:
                return None
            raise LookupError(f"the model wants a meter run of antenna {antenna}, the RTL's METER_CONTROL "
                              f"{meter['control']:08x} METER_STATUS {meter['status']:08x}")
        state = self.states[antenna]
        return [meter["banks"][state.accepted], meter["banks"][state.active]]


def compare(adapter, state, name, corrupt):
    differences = []
    for antenna, model in enumerate(adapter.states):
        bank = (state["bank"] >> antenna) & 1
        accepted = (state["accepted"] >> antenna) & 1
        if (bank, accepted) != (model.active, model.accepted):
            differences.append(f"antenna {antenna} bank/accepted RTL {bank}/{accepted} model {model.active}/"
                               f"{model.accepted}")
        status = state["status"][antenna]
        # the firmware writes an antenna's status words at the end of that antenna's slots
        if status[0] and (signed(status[5], 32), status[6]) != (model.lam_log2, model.step_shift):
            differences.append(f"antenna {antenna} lambda/shift RTL {signed(status[5], 32)}/{status[6]} model "
                               f"{model.lam_log2}/{model.step_shift}")
        setting = adapter.alignment[antenna]
        if setting is not None:
            found = align_setting(state["align"][antenna])
            rtl = (found.delay, found.fraction, tuple(found.gain))
            if rtl != (setting.delay, setting.fraction, tuple(setting.gain)):
                differences.append(f"antenna {antenna} aligner RTL {rtl} model "
                                   f"{(setting.delay, setting.fraction, tuple(setting.gain))}")
        for bank_index in range(2):
            rtl = state["coefficients"][(antenna, bank_index)]
            expected = [tuple(int(v) for v in pair) for pair in model.coefficients[bank_index]]
            if corrupt and antenna == 0 and bank_index == 1:
                expected[0] = (expected[0][0] + 1, expected[0][1])
            wrong = [u for u in range(40) if rtl[u] != expected[u]]
            if wrong:
                differences.append(f"antenna {antenna} bank {bank_index} coefficients differ at {wrong[:6]}")
            tables = np.asarray(model.tables[bank_index])
            for branch in range(fixed.N_BRANCH):
                words = state["tables"][(antenna, branch)][bank_index * 512:(bank_index + 1) * 512]
                rtl_table = np.array([(signed(w >> 18, 18), signed(w, 18)) for w in words])
                if not np.array_equal(rtl_table, tables[branch]):
                    count = int(np.sum(np.any(rtl_table != tables[branch], axis=1)))
                    differences.append(f"antenna {antenna} bank {bank_index} branch {branch}: {count} entries "
                                       "differ")
    report(not differences, name, "; ".join(differences[:4]) if differences else
           "banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()

    states = sorted(args.folder.glob("loop_state_*.txt"), key=lambda p: int(p.stem.split("_")[-1]))
    if len(states) < 2:
        report(False, "loop_states", f"{len(states)} state dumps in {args.folder}, a slot needs at least two")
        return
    try:
        captures = read_events(args.folder, len(states) - 1)
    except LookupError as fault:
        report(False, "loop_events", str(fault))
        return
    # FW_CONFIG.aligner_given: the model starts from the ALIGN_* words that the host wrote before the first slot
    first = read_state(states[0])
    alignment = None
    if first.get("config", 0) & 1:
        alignment = [align_setting(first["align"][antenna]) for antenna in range(2)]
    adapter = ReplayAdapter(FixedEngine(), captures, alignment)
    try:
        for slot in range(1, len(states)):
            antenna = (slot - 1) % 2
            adapter.slot_state = read_state(states[slot])
            record = adapter.slot(antenna)
            compare(adapter, adapter.slot_state, f"loop_slot_{slot}", args.corrupt and slot == 1)
            print(f"  slot {slot} antenna {antenna}: {', '.join(record.events)}")
    except LookupError as fault:
        report(False, "loop_replay", str(fault))
    # the capture that the last slot took ahead for the other antenna's next slot stays in its queue
    ahead = adapter.prefetched
    left = sum(len(queue) for antenna, queue in adapter.queue.items() if antenna != ahead)
    if ahead is not None:
        left += max(0, len(adapter.queue[ahead]) - 1)
    report(left == 0, "loop_captures", f"{len(captures)} RTL captures before the last report, {left} not used by "
           "the model" + (f", one taken ahead for antenna {ahead}" if ahead is not None and adapter.queue[ahead]
                          else ""))


if __name__ == "__main__":
    main()
    print(f"{check_capture.passed} passed, {check_capture.failed} failed")
    sys.exit(1 if check_capture.failed else 0)
