# Smoke tests of the bit-exact model against plain-integer loops
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from dpd import fixed, link  # noqa: E402


def slow_index(i, q):
    x, y = abs(i) << 2, abs(q) << 2
    for step in range(8):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return min(511, x >> 9)


def slow_row(streams, index, psi, row, length):
    u, du, v, dv, k, mu, mv, kind = row
    lanes = [[0, 0] for _ in range(5)]
    for n in range(7, length):
        a = streams[u][n - du]
        b = streams[v][n - dv]
        z = (int(a[0]) * int(b[0]) + int(a[1]) * int(b[1]), int(a[0]) * int(b[1]) - int(a[1]) * int(b[0]))
        if kind == "power":
            lanes[0][0] += z[0]
            lanes[0][1] += z[1]
            continue
        weight = int(psi[k][index[n - mu]])
        product = [(c * weight + (1 << 13)) >> 14 for c in z]
        for j in range(5):
            for c in range(2):
                lanes[j][c] += product[c] * int(psi[j][index[n - mv]])
    return lanes


def test_index_full_scale_and_random():
    rng = np.random.default_rng(3)
    values = rng.integers(-32768, 32768, size=(500, 2))
    got = fixed.mag_index(values)
    assert [slow_index(int(i), int(q)) for i, q in values] == got.tolist()
    assert fixed.mag_index(np.array([[32767, 0], [-32768, 0]])).tolist() == [421, 421]


def test_covariance_matches_integer_loops():
    rng = np.random.default_rng(4)
    length = 40
    x = rng.integers(-32768, 32768, size=(length, 2))
    y = rng.integers(-131072, 131072, size=(length, 2))
    layout = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (7, 2), (2, 7))
    psi = fixed.psi_rom()
    result = fixed.covariance(x, y, layout, psi)
    streams = {"x": x, "y": y, "e": fixed.error(x, y)}
    index = fixed.mag_index(x)
    rows = fixed.covariance_rows(layout)
    assert len(rows) == 192
    for number in list(range(0, 192, 7)) + [180, 187, 188, 189, 190, 191]:
        expected = slow_row(streams, index, psi, rows[number], length)
        assert [list(lane) for lane in result[number]] == expected, number


def test_saturated_cross_row_stays_within_66_bits():
    x = np.tile([[-32768, -32768]], (8192, 1))
    y = np.tile([[131071, 131071]], (8192, 1))
    result = fixed.covariance(x, y)
    for value in result.reshape(-1):
        assert -(1 << 65) <= value < (1 << 65)


def test_passthrough_actuator_and_tables():
    rng = np.random.default_rng(5)
    x = rng.integers(-32768, 32768, size=(300, 2))
    assert (fixed.actuator(x, fixed.passthrough_tables()) == x).all()
    coefficients = np.zeros((8, 5, 2), dtype=np.int64)
    coefficients[0, 0] = (32768, 0)
    assert (fixed.generate_tables(coefficients, fixed.psi_rom()) == fixed.passthrough_tables()).all()
    assert not fixed.actuator(x, fixed.passthrough_tables(), mute=True).any()


def test_link_round_trip():
    rng = np.random.default_rng(6)
    streams = [rng.integers(-32768, 32768, size=(30, 2)) for _ in range(2)]
    frames = link.pack(*streams)
    assert frames.shape == (10, 12)
    back = link.unpack(link.deserialize(link.serialize(frames)))
    assert all((a == b).all() for a, b in zip(streams, back))
    assert link.stuck_lanes(link.idle_frames(64)) == []
    assert link.stuck_lanes(np.zeros((20, 12), dtype=np.uint16)) == list(range(12))


# solver arithmetic and decisions

from dpd import aligner, firmware, loop, solver  # noqa: E402
from dpd.double import DoubleEngine  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402
import harness  # noqa: E402
from harness import decisions  # noqa: E402


def test_rounding_ties_to_even():
    arith = solver.Arithmetic(4)
    assert arith.integer(0b10001) == (0b1000, 1)
    assert arith.integer(0b10011) == (0b1010, 1)
    assert arith.integer(0b11111) == (0b1000, 2)
    assert arith.integer(-0b10011) == (-0b1010, 1)
    assert arith.div((1, 0), (3, 0)) == (0b1011, -5)


def test_solver_matches_numpy_on_a_capture():
    x = np.asarray(loop.stimulus.ofdm(8192 + 2048, -12.0, 5)[2048:], dtype=np.int64)
    value = (x[:, 0] + 1j * x[:, 1]) / 32768
    y_value = value * (1 - 0.2 * np.abs(value) ** 2)
    y = np.rint(np.stack([y_value.real, y_value.imag], axis=-1) * 131072).astype(np.int64)
    result = fixed.covariance(x, y)
    solution = solver.solve(result, fixed.DEFAULT_LAYOUT, -16)
    assert solution.flag == ""
    gram, cross = fixed.gram_and_cross(result)
    index = solver.unknowns(fixed.DEFAULT_LAYOUT)
    r = np.array([[complex(int(gram[i, j][0]), int(gram[i, j][1])) for j in index] for i in index])
    p = np.array([complex(int(cross[i][0]), int(cross[i][1])) for i in index])
    scale = 2.0 ** -np.array(solution.scale)
    reference = np.linalg.solve(r * np.outer(scale, scale) + 2.0 ** -16 * np.eye(len(index)), p * scale / 2) * scale
    arith = solver.Arithmetic()
    step = np.array([arith.value(solution.step[i][0]) + 1j * arith.value(solution.step[i][1]) for i in index])
    assert np.abs(step - reference).max() < 1e-9 * np.abs(reference).max()


def test_rank_flags():
    x = np.asarray(loop.stimulus.ofdm(8192, -12.0, 6), dtype=np.int64)
    duplicated = fixed.DEFAULT_LAYOUT[:7] + (fixed.DEFAULT_LAYOUT[6],)
    assert "pivot below tau" in solver.solve(fixed.covariance(x, 4 * x, duplicated), duplicated, -16).flag
    zero = np.zeros_like(x)
    assert "energy floor" in solver.solve(fixed.covariance(zero, zero), fixed.DEFAULT_LAYOUT, -16).flag
    try:
        FixedEngine(duplicated)
    except ValueError:
        pass
    else:
        raise AssertionError("a repeated (d, m) pair was accepted")


def test_aligner_identity_and_estimate():
    rng = np.random.default_rng(7)
    y_obs = rng.integers(-32768, 32768, size=(500, 2))
    x_cap, y = aligner.align(y_obs, y_obs, aligner.Setting(5, 0, (32768, 0)))
    assert (y == 4 * y_obs).all()
    assert (x_cap[5:] == y_obs[:-5]).all() and not x_cap[:5].any()
    x = np.asarray(loop.stimulus.ofdm(12000, -12.0, 8), dtype=np.int64)
    delayed = np.rint(np.stack([np.interp(np.arange(12000) - 6.25, np.arange(12000), x[:, c])
                                for c in range(2)], axis=-1)).astype(np.int64)
    assert aligner.estimate_delay(x, delayed) in [(7, f) for f in (23, 24, 25)]


def short_adapter(engine, model_id=0, thresholds=firmware.Thresholds()):
    plant = loop.Plant(engine, model_id, 3, -12.0, length=1 << 17)
    adapter = firmware.Adapter(engine, plant, thresholds)
    adapter.estimate_alignment(0)
    return plant, adapter


def test_pa_disabled_leaves_coefficients():
    engine = FixedEngine()
    plant, adapter = short_adapter(engine)
    before = list(adapter.states[0].coefficients[0])
    plant.ok = lambda antenna, position: np.zeros(len(position), dtype=bool)
    record = adapter.slot(0)
    assert record.events == ["no valid capture"]
    plant.ok = lambda antenna, position: np.ones(len(position), dtype=bool)
    plant.chains[0].set("enable", 0)
    record = adapter.slot(0)
    assert record.events[0].startswith("invalid"), record.events
    state = adapter.states[0]
    assert state.active == 0 and state.coefficients[0] == before and state.steps == 0


def test_bad_step_is_rolled_back():
    engine = FixedEngine(settings=solver.Settings(mu_numerator=-1, mu_log2=0))
    _, adapter = short_adapter(engine, 1)
    adapter.slot(0)
    state = adapter.states[0]
    assert state.pending
    record = adapter.slot(0)
    assert record.events[-1] == "rollback", record.events
    assert state.active == state.accepted == 0 and state.lam_log2 == engine.settings.lambda_floor_log2 + 1


def test_closed_loop_short_bit_exact_against_double():
    after = []
    for engine in (FixedEngine(), DoubleEngine()):
        report = loop.run(0, engine, iterations=3, measure=32768, seed=2)
        assert report["after"][0] < report["before"][0] - 20
        after.append(report["after"])
    assert max(abs(a - b) for a, b in zip(*after)) < 0.5


def test_tdd_locked_slots_still_adapt():
    # every burst starts 0.5 ms into the 3 ms uplink gap of TDD configuration 0
    period = sum(loop.stimulus.TDD_CONFIG0)
    engine = FixedEngine()
    plant = loop.Plant(engine, 0, 4, -12.0, length=2 * period, tdd=loop.stimulus.TDD_CONFIG0,
                       tdd_phase=loop.stimulus.TDD_CONFIG0[0] + loop.stimulus.MILLISECOND // 2,
                       stride=loop.SLOT_SAMPLES)
    adapter = firmware.Adapter(engine, plant)
    adapter.alignment[0] = FixedEngine().estimate_alignment(*short_alignment_capture())
    records = [adapter.slot(0) for _ in range(2)]
    assert adapter.states[0].steps == 2, [r.events for r in records]


def short_alignment_capture():
    engine = FixedEngine()
    plant = loop.Plant(engine, 0, 4, -12.0, length=1 << 16)
    x, y_obs, _ = plant.burst(0, 16384, fixed.passthrough_tables())
    return x, y_obs


def test_feedback_loss_restores_accepted_tables_and_freezes():
    engine = FixedEngine()
    _, adapter = short_adapter(engine)
    adapter.estimate_alignment(1)
    adapter.slot(0)
    state = adapter.states[0]
    assert state.pending
    adapter.feedback_lost()
    assert state.active == state.accepted == 0
    assert adapter.slot(0).events == ["frozen"] and adapter.slot(1).events == ["frozen"]
    adapter.feedback_restored()
    assert adapter.slot(0).events == ["aligner estimated"]
    assert adapter.slot(0).events == ["step"]


# capture search, loop phase, level deferral and adaptation resets

def streaming_start(power, ok, start, length, window, floor):
    """The capture buffer's rule sample by sample: restart after a cleared flag and after a weak window."""
    begin = start
    for n in range(start, len(ok)):
        if not ok[n]:
            begin = n + 1
            continue
        if (n + 1 - begin) % window == 0 and power[n + 1 - window:n + 1].sum() < floor:
            begin = n + 1
            continue
        if n + 1 - begin == length:
            return begin
    return None


class RecordedPlant:
    """Fixed streams handed out in the pieces that the adapter asks for."""

    def __init__(self, x, y_obs, ok):
        self.x, self.y_obs, self.ok = x, y_obs, ok
        self.position = 0

    def burst(self, antenna, n, tables):
        self.position = 0
        return self.more(antenna, n, tables)

    def more(self, antenna, n, tables):
        part = slice(self.position, self.position + n)
        self.position += n
        return self.x[part], self.y_obs[part], self.ok[part]


def test_capture_search_matches_the_sample_rule():
    rng = np.random.default_rng(9)
    total = 120000
    x = rng.integers(-6000, 6000, size=(total, 2))
    y_obs = rng.integers(-6000, 6000, size=(total, 2))
    ok = np.ones(total, dtype=bool)
    ok[np.arange(3000, 70000, 6000) + rng.integers(0, 500, size=12)] = False
    for begin in (20000, 52000, 77000, 77300):
        x[begin:begin + 300] = 0
    engine = FixedEngine()
    thresholds = firmware.Thresholds(deadline=100000)
    adapter = firmware.Adapter(engine, RecordedPlant(x, y_obs, ok), thresholds)
    setting = aligner.Setting(5, 7, (30000, 2000))
    adapter.alignment[0] = setting
    found = adapter.capture(0, 8192)

    x_cap, y = engine.align(x, y_obs, setting)
    power = (x_cap * x_cap).sum(axis=1)
    start = streaming_start(power, ok, setting.delay + 8, 8192, thresholds.window, thresholds.window_floor)
    assert start is not None and start > 70000
    assert (found[0] == x_cap[start:start + 8192]).all() and (found[1] == y[start:start + 8192]).all()


def test_turned_loop_makes_no_step_until_the_aligner_is_estimated_again():
    _, adapter = short_adapter(FixedEngine(), 1)
    chain = adapter.plant.chains[0]
    state = adapter.states[0]
    chain.set("loop_phase", chain.get("loop_phase") + 180)
    record = adapter.slot(0)
    assert record.events == ["invalid: phase window"], record.events
    assert adapter.slot(0).events == ["aligner estimated"]
    assert state.steps == 0
    records = [adapter.slot(0) for _ in range(2)]
    assert decisions(records) == ["step", "accept", "step"], [r.events for r in records]
    assert records[1].normalized_error < records[0].normalized_error / 4

    chain.set("loop_phase", chain.get("loop_phase") + 100)
    lam, shift = state.lam_log2, state.step_shift
    record = adapter.slot(0)
    assert record.events == ["invalid: phase window", "rollback"], record.events
    assert state.active == state.accepted and state.step_shift == shift and state.lam_log2 == lam + 1
    assert adapter.slot(0).events == ["aligner estimated"]
    assert decisions([adapter.slot(0) for _ in range(2)]) == ["step", "accept", "step"]


def test_estimate_refuses_noise_an_unrelated_feedback_an_edge_peak_and_a_saturated_gain():
    x = np.asarray(loop.stimulus.ofdm(16384, -12.0, 8), dtype=np.int64)
    other = np.asarray(loop.stimulus.ofdm(16384, -12.0, 9), dtype=np.int64)
    noise = np.random.default_rng(4).integers(-8, 9, size=x.shape)
    cases = {
        "feedback floor": noise,
        "peak floor": other,
        "delay range": fixed.delay(x, 63),
        "gain saturated": fixed.delay(x, 9) // 8,
    }
    for engine in (FixedEngine(), DoubleEngine()):
        assert not isinstance(engine.estimate_alignment(x, fixed.delay(x, 9) // 2), str)
        for reason, y_obs in cases.items():
            assert engine.estimate_alignment(x, y_obs) == reason, (engine.name, reason)
    assert aligner.estimate_delay(np.zeros_like(x), fixed.delay(x, 9)) == "peak floor"


def test_refused_estimate_keeps_the_setting_and_is_tried_in_every_later_slot():
    _, adapter = short_adapter(FixedEngine(), 1)
    adapter.estimate_alignment(1)
    chain = adapter.plant.chains[0]
    setting = adapter.alignment[0]
    adapter.feedback_lost()
    chain.set("enable", 0)
    adapter.feedback_restored()
    assert adapter.slot(0).events == ["no alignment"]
    assert adapter.alignment[0] is setting and adapter.states[0].refusal == "feedback floor"
    assert [adapter.slot(1).events for _ in range(2)] == [["aligner estimated"], ["step"]]
    assert [adapter.slot(0).events for _ in range(2)] == [["no alignment"]] * 2
    chain.set("enable", 1)
    assert [adapter.slot(0).events for _ in range(2)] == [["aligner estimated"], ["step"]]
    assert adapter.states[0].refusal == "" and not adapter.states[0].estimate_due


def test_second_gain_window_failure_in_a_row_estimates_the_aligner_again():
    _, adapter = short_adapter(FixedEngine(), 1)
    chain = adapter.plant.chains[0]
    gain = complex(*adapter.alignment[0].gain)
    chain.set("loop_gain", chain.get("loop_gain") / 2)
    records = [adapter.slot(0) for _ in range(4)]
    assert [r.events for r in records] == [["invalid: gain window"], ["invalid: gain window"], ["aligner estimated"],
                                           ["step"]], [r.events for r in records]
    assert 1.9 < abs(complex(*adapter.alignment[0].gain) / gain) < 2.1


def test_check_waits_for_the_fitting_level():
    from harness import closed_loop
    plant, adapter = closed_loop(FixedEngine(), 0, thresholds=firmware.Thresholds(**harness.PAIR_DECISIONS))
    state = adapter.states[0]
    assert adapter.slot(0).events == ["step"]
    plant.level = lambda antenna, count: -3.0
    for _ in range(2):
        assert adapter.slot(0).events == ["level mismatch", "level mismatch", "check deferred"]
        assert state.pending
    record = adapter.slot(0)
    assert "level mismatch" not in record.events and record.events[0] in ("accept", "rollback"), record.events
    assert state.deferred == 0


def test_adaptation_reset_at_a_stage_keeps_banks_and_damping():
    engine = FixedEngine()
    _, adapter = short_adapter(engine, 1, firmware.Thresholds(**harness.PAIR_DECISIONS))
    state = adapter.states[0]
    assert adapter.slot(0).events == ["step"]
    state.lam_log2, state.step_shift = engine.settings.lambda_floor_log2 + 3, 1

    adapter.reset_at("check accepted capture")
    record = adapter.slot(0)
    assert record.events == ["reset at check accepted capture"], record.events
    assert (state.active, state.accepted) == (0, 0) and state.coefficients[0] == engine.identity()
    assert (state.lam_log2, state.step_shift) == (engine.settings.lambda_floor_log2 + 3, 1)

    assert adapter.slot(0).events == ["step"]
    adapter.reset_at("swap")
    record = adapter.slot(0)
    assert record.events == ["accept", "reset at swap"], record.events
    assert state.active == state.accepted == 1
    for bank in (0, 1):
        assert np.array_equal(state.tables[bank], engine.tables(state.coefficients[bank]))
    assert adapter.slot(0).events == ["step"] and adapter.resets == 2
    try:
        adapter.reset_at("table write")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown stage was accepted")
