# Pair check in its slot: capture bound, the deciding capture as main capture, and slot times
from fractions import Fraction

import numpy as np
import pytest

from dpd import firmware, stimulus
from dpd.engine import FixedEngine

from harness import Plant, traffic, turn
from test_model_meter import planted

SLOT = 20000.0
CHECK_CAPTURES = 4
STEP_CAPTURES = 1
CAPTURES_BEFORE_ATTEMPT = 2
OVER_MARGIN = 1.62


def pair_loop(fw=firmware, antennas=(0, 1), length=1 << 17, tdd=None, phase=0):
    """Closed loop with the pair check and the aligner estimated on continuous traffic, taken from fw."""
    engine = FixedEngine()
    plant = Plant(engine, 1, [traffic(length, 5 + a) for a in range(2)])
    adapter = fw.Adapter(engine, plant, fw.Thresholds(check_mode="pairs"))
    for antenna in antennas:
        assert adapter.estimate_alignment(antenna) is not None
    plant.streams = [traffic(length, 5 + a, tdd, phase) for a in range(2)]
    return plant, adapter


def entries(record, name):
    return [step for step, _ in record.timeline].count(name)


def spent(record, name):
    return sum(microseconds for step, microseconds in record.timeline if step == name)


class Bursts:
    """Every burst the plant runs, as (antenna, True when the accepted tables ran), and slots run through it.

    The bursts of an antenna since the end of its previous slot are the capture taken ahead, if any, and then the
    slot's own captures, wherever the plant ran the capture taken ahead.
    """

    def __init__(self, plant, adapter):
        self.plant = plant
        self.adapter = adapter
        self.log = []
        self.marks = [0, 0]
        self.counts = list(plant.count)
        burst = plant.burst

        def hooked(antenna, n, tables):
            state = adapter.states[antenna]
            self.log.append((antenna, bool(np.array_equal(tables, state.tables[state.accepted]))))
            return burst(antenna, n, tables)
        plant.burst = hooked

    def slot(self, antenna):
        """Runs a slot and returns its record and the tables of its own captures (True for accepted)."""
        record = self.adapter.slot(antenna)
        seen = [accepted for owner, accepted in self.log[self.marks[antenna]:] if owner == antenna]
        self.marks[antenna] = len(self.log)
        self.counts[antenna] = self.plant.count[antenna]
        ahead = entries(record, "capture taken ahead")
        assert ahead <= 1 and len(seen) >= ahead, (record.timeline, seen)
        return record, seen[ahead:]

    def levels(self, antenna, levels):
        """Level in dB of the next bursts of antenna, counted from 0 at the capture taken ahead or else at the
        first capture of its next slot."""
        first = self.counts[antenna]
        self.plant.level = lambda owner, count: levels.get(count - first - 1, 0.0) if owner == antenna else 0.0


class Merits:
    """Wraps the check's power runs. While armed, the k-th accepted-tables capture of a slot gets the Se that makes
    its pair's merit (Se/Sx new over Se/Sx accepted) ratios[k]. Records Sx of every new-tables capture."""

    def __init__(self, adapter, bursts):
        self.powers = adapter.engine.powers
        self.bursts = bursts
        self.ratios = {}
        self.new = None
        self.new_drives = []
        self.count = 0
        adapter.engine.powers = self.measure

    def arm(self, ratios):
        self.ratios, self.count, self.new_drives = dict(ratios), 0, []

    def measure(self, x_cap, y):
        found = self.powers(x_cap, y)
        _, accepted = self.bursts.log[-1]
        if not accepted:
            self.new = found
            self.new_drives.append(found[0])
            return found
        ratio = self.ratios.get(self.count)
        self.count += 1
        if ratio is None:
            return found
        sx, _, sy, cxy = found
        se = round(Fraction(self.new[1] * sx, self.new[0]) / Fraction(ratio))
        return (sx, se, sy, cxy)


def first_steps(bursts):
    """A step on each antenna, the second on a capture taken ahead, so the next check of antenna 0 starts ahead."""
    assert [bursts.slot(antenna)[0].events for antenna in (0, 1)] == [["step"], ["step"]]


# deciding capture as the main capture

def check_step_on_the_capture_taken_ahead(fw):
    plant, adapter = pair_loop(fw)
    bursts = Bursts(plant, adapter)
    merits = Merits(adapter, bursts)
    first_steps(bursts)
    state = adapter.states[0]
    new_bank, old_bank = state.active, state.accepted

    merits.arm({})
    record, own = bursts.slot(0)
    assert record.events == ["accept", "step"], record.events
    assert entries(record, "capture taken ahead") == 1
    assert entries(record, "settle") == 1 and entries(record, "capture") == 1, record.timeline
    assert own == [True]
    assert entries(record, "array full") == 1 and entries(record, "solver") == 1

    # the step was fitted on the new tables' capture taken ahead
    assert len(merits.new_drives) == 1 and state.fit_drive[0] == merits.new_drives[0]
    assert state.accepted == new_bank and state.active == old_bank and state.pending
    assert record.duration < SLOT


def test_first_pair_decided_ahead_steps_in_the_same_slot():
    check_step_on_the_capture_taken_ahead(firmware)


def check_single_antenna_accept_ends_the_slot(fw):
    plant, adapter = pair_loop(fw, antennas=(0,))
    bursts = Bursts(plant, adapter)
    state = adapter.states[0]
    assert bursts.slot(0)[0].events == ["step"]
    new_bank = state.active

    record, own = bursts.slot(0)
    assert record.events == ["accept"], record.events
    assert entries(record, "capture taken ahead") == 0 and entries(record, "capture") == 2
    assert own == [False, True]
    assert spent(record, "array full") == 0 and spent(record, "solver") == 0
    assert state.accepted == state.active == new_bank and not state.pending

    record, own = bursts.slot(0)
    assert record.events == ["step"], record.events
    assert entries(record, "capture") == 1 and entries(record, "array power") == 0
    assert entries(record, "array full") == 1
    assert state.active != state.accepted and state.pending


def test_check_without_a_capture_taken_ahead_ends_at_the_accept():
    check_single_antenna_accept_ends_the_slot(firmware)


def test_retaken_first_pair_ends_the_slot_and_costs_the_other_antenna_its_capture_ahead():
    plant, adapter = pair_loop()
    bursts = Bursts(plant, adapter)
    first_steps(bursts)

    bursts.levels(0, {1: 3.0})
    record, own = bursts.slot(0)
    assert record.events == ["drive mismatch", "accept"], record.events
    assert own == [True, False, True] and entries(record, "capture") == 3
    assert entries(record, "array full") == 0

    # antenna 0 ran no accumulation, so the check of antenna 1 takes both its captures itself
    plant.level = lambda antenna, count: 0.0
    record, own = bursts.slot(1)
    assert entries(record, "capture taken ahead") == 0 and own == [False, True]
    assert record.events == ["accept"], record.events

    records = [bursts.slot(antenna)[0] for antenna in (0, 1, 0)]
    assert [r.events for r in records] == [["step"], ["step"], ["accept", "step"]], [r.events for r in records]
    assert entries(records[0], "capture taken ahead") == 0
    assert entries(records[1], "capture taken ahead") == 1 and entries(records[1], "capture") == 0
    assert entries(records[2], "capture taken ahead") == 1 and entries(records[2], "capture") == 1


def test_confirmed_pair_ends_the_slot_after_its_accept():
    plant, adapter = pair_loop()
    bursts = Bursts(plant, adapter)
    merits = Merits(adapter, bursts)
    first_steps(bursts)

    merits.arm({0: OVER_MARGIN, 1: 1.0})
    record, own = bursts.slot(0)
    assert record.events[-1] == "accept" and "step" not in record.events, record.events
    assert own == [True, False, True]
    assert entries(record, "array full") == 0


# capture bound

def check_no_confirming_pair_after_a_retake(fw, antennas=(0, 1)):
    plant, adapter = pair_loop(fw, antennas=antennas)
    bursts = Bursts(plant, adapter)
    merits = Merits(adapter, bursts)
    if len(antennas) == 2:
        first_steps(bursts)
        expected = [True, False, True]
    else:
        assert bursts.slot(0)[0].events == ["step"]
        expected = [False, True, False, True]
    state = adapter.states[0]
    lam = state.lam_log2

    # A confirming pair within the margin would accept the step, so only the bound can roll it back.
    merits.arm({1: OVER_MARGIN, 2: 1.0, 3: 1.0})
    bursts.levels(0, {1: 3.0})
    record, own = bursts.slot(0)
    assert record.events[0] == "drive mismatch" and record.events[-1] == "rollback", record.events
    assert "accept" not in record.events
    assert own == expected and entries(record, "capture") == len(own) <= CHECK_CAPTURES
    assert state.active == state.accepted and not state.pending
    assert state.lam_log2 == lam + 1 and state.blamed == 1


@pytest.mark.parametrize("antennas", [(0,), (0, 1)], ids=["own first capture", "first capture ahead"])
def test_pair_over_the_margin_after_a_retake_gets_no_confirming_pair(antennas):
    check_no_confirming_pair_after_a_retake(firmware, antennas)


def check_bound_over_many_slots(fw):
    plant, adapter = pair_loop(fw)
    bursts = Bursts(plant, adapter)
    merits = Merits(adapter, bursts)
    random = np.random.default_rng(11)
    levels = random.choice([0.0, 0.0, 0.0, 0.0, 0.8, -0.8, 3.0], size=(2, 1000))
    first_steps(bursts)
    plant.level = lambda antenna, count: levels[antenna][count % 1000]

    turns = {9: 20, 21: -20}
    seen = {"ended": 0, "stepped": 0, "rollback": 0, "most": 0}
    ended = set()
    for number in range(36):
        antenna = number % 2
        state = adapter.states[antenna]
        if number in turns:
            turn(plant, turns[number], antenna)
        checking = state.pending and not state.estimate_due
        merits.arm({0: OVER_MARGIN} if number % 5 == 0 else {})
        record, own = bursts.slot(antenna)
        if antenna in ended:
            ended.discard(antenna)
            assert record.events == ["step"] and entries(record, "array power") == 0, record.events
        if not checking:
            continue

        assert entries(record, "capture") == len(own) <= CHECK_CAPTURES, (number, own, record.events)
        for taken, accepted in enumerate(own):
            if not accepted:
                assert taken <= CAPTURES_BEFORE_ATTEMPT, (number, own, record.events)
        seen["most"] = max(seen["most"], len(own))
        if "step" in record.events:
            assert "accept" in record.events, record.events
            assert len(own) <= STEP_CAPTURES and entries(record, "capture taken ahead") == 1, (number, own)
            assert entries(record, "array full") == 1
            seen["stepped"] += 1
        elif "accept" in record.events:
            assert record.events[-1] == "accept" and entries(record, "array full") == 0, record.events
            assert len(own) > STEP_CAPTURES or entries(record, "capture taken ahead") == 0
            ended.add(antenna)
            seen["ended"] += 1
        if "rollback" in record.events:
            seen["rollback"] += 1
    return seen


def test_check_slots_keep_the_capture_bound():
    seen = check_bound_over_many_slots(firmware)
    assert seen["most"] == CHECK_CAPTURES and all(seen[key] > 0 for key in ("ended", "stepped", "rollback")), seen


# slot time under TDD configuration 0

@pytest.mark.parametrize("phase", [0, 138240, 322560])
def test_pair_check_slots_fit_under_tdd_configuration_0(phase):
    period = sum(stimulus.TDD_CONFIG0)
    _, adapter = pair_loop(length=2 * period, tdd=stimulus.TDD_CONFIG0, phase=phase)
    records = [adapter.slot(number % 2) for number in range(8)]
    durations = [round(record.duration) for record in records]
    assert max(durations) < SLOT, (durations, [record.events for record in records])
    assert any(record.events[-2:] == ["accept", "step"] for record in records), [r.events for r in records]


@pytest.mark.parametrize("phase", [0, 138240, 322560])
def test_longest_pair_checks_fit_under_tdd_configuration_0(phase):
    period = sum(stimulus.TDD_CONFIG0)
    plant, adapter = pair_loop(antennas=(0,), length=2 * period, tdd=stimulus.TDD_CONFIG0, phase=phase)
    bursts = Bursts(plant, adapter)
    merits = Merits(adapter, bursts)
    records = [bursts.slot(0)[0]]

    # four captures of its own, then a check of two that ends the slot
    merits.arm({1: OVER_MARGIN, 2: 1.0, 3: 1.0})
    bursts.levels(0, {1: 3.0})
    longest, own = bursts.slot(0)
    assert len(own) == CHECK_CAPTURES and longest.events[-1] == "rollback", (own, longest.events)
    merits.arm({})
    plant.level = lambda antenna, count: 0.0
    records += [longest] + [bursts.slot(0)[0] for _ in range(3)]
    assert [r.events for r in records[2:]] == [["step"], ["accept"], ["step"]], [r.events for r in records]
    durations = [round(record.duration) for record in records]
    assert max(durations) < SLOT, durations


# planted faults

PLANTED = {
    "step after two captures of its own": ([("    step_captures: int = 1\n", "    step_captures: int = 2\n")],
                                           check_single_antenna_accept_ends_the_slot),
    "no attempt bound": ([("    check_captures: int = 4\n", "    check_captures: int = 40\n")],
                         check_no_confirming_pair_after_a_retake),
    "capture taken ahead not used": ([("    step_captures: int = 1\n", "    step_captures: int = 0\n")],
                                     check_step_on_the_capture_taken_ahead),
}


@pytest.mark.parametrize("case", list(PLANTED))
def test_planted_fault_is_caught(case):
    edits, check = PLANTED[case]
    module = planted(*edits)
    with pytest.raises(AssertionError):
        check(module)
