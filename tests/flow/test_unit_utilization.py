"""Tests of flow/unit_utilization.py on small routed netlists written here."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/unit_utilization.py"


def cell(kind, inputs, outputs, src=""):
    connections = {**{port: [bit] for port, bit in inputs.items()}, **{port: [bit] for port, bit in outputs.items()}}
    directions = {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}}
    parameters = {"MODE": "LOGIC"} if kind == "TRELLIS_COMB" else {}
    return {"type": kind, "parameters": parameters, "attributes": {"src": src} if src else {},
            "port_directions": directions, "connections": connections}


def run(tmp_path, cells, *options):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"dpd_top": {"cells": cells}}}))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)
    rows = {}
    for line in result.stdout.splitlines():
        fields = [field.strip() for field in line.strip("|").split("|")]
        if len(fields) == 7 and fields[2].replace(",", "").isdigit():
            rows[fields[0]] = int(fields[2].replace(",", ""))
    return result.returncode, result.stdout, rows


def test_logic_follows_its_loads(tmp_path):
    # Two logic cells named after an array net feed a capture flop through each other.
    cells = {
        "array.sum_LUT4_Z": cell("TRELLIS_COMB", {"A": 10}, {"F": 11}),
        "array.sum_LUT4_Z_1": cell("TRELLIS_COMB", {"A": 11}, {"F": 12}),
        "buffers.state_TRELLIS_FF_Q": cell("TRELLIS_FF", {"DI": 12}, {"Q": 13}),
    }
    code, _, rows = run(tmp_path, cells)
    assert code == 0
    assert rows["Capture buffers"] == 2
    assert rows["Covariance and cross-correlation array"] == 0
    code, _, rows = run(tmp_path, cells, "--by-name")
    assert rows["Covariance and cross-correlation array"] == 2


def test_source_file_decides(tmp_path):
    cells = {
        "adapt_adapt_enable_LUT4_C": cell("TRELLIS_COMB", {"C": 1}, {"F": 2},
                                          src="rtl/adapt/covariance.sv:686.29-686.50|cells_map_trellis.v:124"),
        "buffers.state_TRELLIS_FF_Q": cell("TRELLIS_FF", {"DI": 2}, {"Q": 3}),
        "buffers.shared_TRELLIS_FF_Q": cell("TRELLIS_FF", {"DI": 3}, {"Q": 4}, src="rtl/common/sync2.sv:20.3"),
    }
    code, _, rows = run(tmp_path, cells)
    assert code == 0
    assert rows["Covariance and cross-correlation array"] == 1
    assert rows["Capture buffers"] == 0


def test_combinational_loop_fails(tmp_path):
    cells = {
        "array.a_LUT4_Z": cell("TRELLIS_COMB", {"A": 1}, {"F": 2}),
        "array.b_LUT4_Z": cell("TRELLIS_COMB", {"A": 2}, {"F": 1}),
    }
    code, out, _ = run(tmp_path, cells)
    assert code == 1 and "FAIL 2 logic cells lie on combinational loops" in out


def test_empty_netlist_fails(tmp_path):
    code, out, _ = run(tmp_path, {})
    assert code == 1 and out.startswith("FAIL no cells")
