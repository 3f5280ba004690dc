# Slot schedule: estimate-only slots, the host's alignment, the capture taken ahead and the slot times
import numpy as np
import pytest

from dpd import aligner, firmware, stimulus
from dpd.engine import FixedEngine

from harness import Plant, closed_loop, decisions, traffic
from test_model_meter import planted

SLOT = 20000.0
TIMING = firmware.Timing()
FULL_RUN = TIMING.full_cycles / TIMING.adapt_mhz


def fresh_adapter(fw=firmware, alignment=None):
    engine = FixedEngine()
    plant = Plant(engine, 1, [traffic(1 << 17, 5 + a) for a in range(2)])
    return plant, fw.Adapter(engine, plant, fw.Thresholds(), alignment=alignment)


def spent(record, name):
    return sum(microseconds for step, microseconds in record.timeline if step == name)


def check_estimate_slot(fw):
    _, adapter = fresh_adapter(fw)
    record = adapter.slot(0)
    assert record.events == ["aligner estimated"], record.events
    assert adapter.states[0].steps == 0 and not adapter.states[0].pending
    assert spent(record, "array correlation") > 0 and spent(record, "array power") > 0
    assert spent(record, "array full") == 0 and spent(record, "solver") == 0
    assert record.duration < SLOT
    assert adapter.slot(0).events == ["step"]


def test_slot_that_estimates_makes_no_step():
    check_estimate_slot(firmware)


def test_given_alignment_starts_with_a_step():
    setting = aligner.Setting(9, 9, gain=(-12119, 31381))
    _, adapter = fresh_adapter(alignment=[setting, setting])
    assert adapter.slot(0).events == ["step"]
    assert adapter.alignment[0] is setting and adapter.states[0].realignments == 0


def check_capture_taken_ahead(fw):
    _, adapter = fresh_adapter(fw)
    estimates = [adapter.slot(antenna) for antenna in (0, 1)]
    assert [r.events for r in estimates] == [["aligner estimated"]] * 2
    # the estimate of antenna 1 ran no accumulation, so the first step of antenna 0 takes its own capture
    first = adapter.slot(0)
    assert spent(first, "capture") > 0 and spent(first, "capture taken ahead") == 0
    second = adapter.slot(1)
    assert [step for step, _ in second.timeline[:2]] == ["processor", "capture taken ahead"], second.timeline
    assert spent(second, "capture") == 0
    assert decisions([first, second]) == ["step", "step"]


def test_main_capture_is_taken_during_the_other_antennas_accumulation():
    check_capture_taken_ahead(firmware)


def check_meter_overlaps(fw):
    _, adapter = fresh_adapter(fw)
    for antenna in (0, 1):
        adapter.slot(antenna)
    adapter.slot(0)
    adapter.slot(1)
    record = adapter.slot(0)
    assert decisions([record]) == ["accept", "step"], record.events
    assert spent(record, "array full and meter") == pytest.approx(FULL_RUN)
    assert 0 < adapter.meter_time < FULL_RUN
    expected = TIMING.slot_cycles + TIMING.judge_cycles + TIMING.swap_cycles
    solver = TIMING.solver(36) / TIMING.adapt_mhz + TIMING.generator_cycles / TIMING.adapt_mhz
    assert record.duration == pytest.approx(FULL_RUN + solver + expected / TIMING.ctrl_mhz)


def test_meter_runs_inside_the_accumulation():
    check_meter_overlaps(firmware)


def test_pair_check_adds_its_captures_and_power_runs():
    _, adapter = closed_loop(FixedEngine(), 1, thresholds=firmware.Thresholds(check_mode="pairs"))
    adapter.slot(0)
    # one live antenna, so nothing is taken ahead, and the step waits for the next slot
    record = adapter.slot(0)
    assert record.events == ["accept"], record.events
    assert spent(record, "array power") == pytest.approx(2 * TIMING.power_cycles / TIMING.adapt_mhz)
    assert [step for step, _ in record.timeline].count("capture") == 2
    assert spent(record, "array full") == 0
    record = adapter.slot(0)
    assert record.events == ["step"], record.events
    assert [step for step, _ in record.timeline].count("capture") == 1


@pytest.mark.parametrize("phase", [0, 138240, 322560])
def test_every_slot_fits_under_tdd_configuration_0(phase):
    period = sum(stimulus.TDD_CONFIG0)
    _, adapter = closed_loop(FixedEngine(), 1, length=2 * period, tdd=stimulus.TDD_CONFIG0, phase=phase)
    records = [adapter.slot(0) for _ in range(3)]
    assert decisions(records) == ["step", "accept", "step", "accept", "step"], [r.events for r in records]
    longest = max(record.duration for record in records)
    assert FULL_RUN < longest < SLOT, [record.timeline for record in records]


def test_capture_time_counts_the_samples_waited_for():
    _, adapter = fresh_adapter()
    adapter.alignment[0] = aligner.Setting(9, 9, gain=(-12119, 31381))
    plant = adapter.plant
    quiet = 40000
    streams = plant.streams
    plant.streams = [np.concatenate([np.zeros((quiet, 2), dtype=np.int64), s]) for s in streams]
    plant.start = lambda antenna, count: 0
    record = adapter.slot(0)
    waited = spent(record, "capture") * TIMING.sample_mhz
    assert quiet < waited < quiet + 8192 + 600, waited


PLANTED = {
    "estimate slot goes on": ([("            self.realign(antenna, record)\n            return\n",
                                "            if not self.realign(antenna, record):\n                return\n")],
                              check_estimate_slot),
    "meter after the accumulation": ([("max(self.timing.full_cycles / self.timing.adapt_mhz, self.meter_time)",
                                       "self.timing.full_cycles / self.timing.adapt_mhz + self.meter_time")],
                                     check_meter_overlaps),
    "nothing taken ahead": ([("            self.prefetched = other", "            self.prefetched = None")],
                            check_capture_taken_ahead),
}


@pytest.mark.parametrize("case", list(PLANTED))
def test_planted_fault_is_caught(case):
    edits, check = PLANTED[case]
    with pytest.raises(AssertionError):
        check(planted(*edits))
