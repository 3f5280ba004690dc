"""Tests of the sample-domain region rules in flow/floorplan.py on small netlists written here."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import floorplan  # noqa: E402

SAMPLE, ADAPT = 1, 2
NETS = {SAMPLE: "$glbnet$sample_clk", ADAPT: "$glbnet$adapt_clk"}


def cell(kind, inputs, outputs, src="", bel=None):
    connections = {**{port: [bit] for port, bit in inputs.items()}, **{port: [bit] for port, bit in outputs.items()}}
    directions = {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}}
    attributes = {"src": src} if src else {}
    if bel:
        attributes["NEXTPNR_BEL"] = bel
    parameters = {"MODE": "LOGIC"} if kind == "TRELLIS_COMB" else {}
    return {"type": kind, "parameters": parameters, "attributes": attributes, "port_directions": directions,
            "connections": connections}


def flop(clock, data, output, src="", bel=None):
    return cell("TRELLIS_FF", {"CLK": clock, "DI": data}, {"Q": output}, src, bel)


def inside(unit):
    x0, y0, _, _ = floorplan.SAMPLE_REGIONS[unit]
    return f"X{x0}/Y{y0}/SLICEA.FF0"


def design():
    return {
        "interleaved_meter.run_TRELLIS_FF_Q": flop(SAMPLE, 10, 11, "rtl/adapt/meter.sv:200.3", inside("meter")),
        "array.sum_LUT4_Z": cell("TRELLIS_COMB", {"A": 11}, {"F": 10}, bel=inside("meter")),
        "interleaved_meter.done_TRELLIS_FF_Q": flop(ADAPT, 11, 12, "rtl/adapt/meter.sv:400.3", "X1/Y1/SLICEA.FF0"),
        "buffers.power_TRELLIS_FF_Q": flop(SAMPLE, 20, 21, "rtl/adapt/capture.sv:92.3", inside("capture")),
        "buffers.group_write_TRELLIS_FF_Q": flop(SAMPLE, 21, 22, "rtl/adapt/capture.sv:252.5", "X1/Y2/SLICEA.FF0"),
        "buffers.x_group[0].memory": cell("DP16KD", {"WEA": 22, "CLKA": SAMPLE}, {"DOB0": 23}),
        "guard.state_TRELLIS_FF_Q": flop(SAMPLE, 30, 31, "rtl/ctrl/protection.sv:90.3", inside("protection")),
        "baseband_link.gather_TRELLIS_FF_Q": flop(SAMPLE, 40, 41, "rtl/ctrl/event_sync.sv:28.3", inside("alarm")),
        "adapt_alarm_crossing.gather_TRELLIS_FF_Q": flop(ADAPT, 50, 51, "rtl/ctrl/event_sync.sv:28.3",
                                                         "X1/Y3/SLICEA.FF0"),
    }


def test_units_and_domains():
    held = floorplan.held_cells(design(), NETS)
    assert held == {
        "interleaved_meter.run_TRELLIS_FF_Q": "meter",
        "array.sum_LUT4_Z": "meter",
        "buffers.power_TRELLIS_FF_Q": "capture",
        "guard.state_TRELLIS_FF_Q": "protection",
        "baseband_link.gather_TRELLIS_FF_Q": "alarm",
    }


def test_check_passes_inside():
    assert floorplan.check_sample(design(), NETS) == []


def test_check_fails_outside():
    cells = design()
    cells["array.sum_LUT4_Z"]["attributes"]["NEXTPNR_BEL"] = "X1/Y4/SLICEA.K0"
    faults = floorplan.check_sample(cells, NETS)
    assert len(faults) == 1 and faults[0].startswith("array.sum_LUT4_Z (meter)")


def test_check_fails_without_a_unit():
    cells = design()
    del cells["guard.state_TRELLIS_FF_Q"]
    assert floorplan.check_sample(cells, NETS) == ["no held cell of the protection"]
