"""Tests of flow/crossing_check.py on a small routed design written here."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow/crossing_check.py"
CTRL = "posedge $glbnet$ctrl_clk"
SAMPLE = "posedge $glbnet$sample_clk"
ASYNC = "<async>"

BOUNDS = [
    ("ctrl_clk", "sample_clk", "config_sync words", r"\.M rtl/ctrl/config_sync\.sv$", r" rtl/ctrl/config_sync\.sv$",
     "flag", "10.85", "held word"),
    ("ctrl_clk", "sample_clk", "sync2", r" rtl/common/sync2\.sv$", "-", "argued:mixed-level", "10.85",
     "one sample period"),
    ("pins", "sample_clk", "rst_n", r"\.LSR rtl/common/reset_sync\.sv$", r"^rst_n\$tr_io$", "flag", "10.85",
     "one sample period"),
]


def flop(clock_bit, inputs, output, source):
    connections = {"CLK": [clock_bit], "Q": [output], **inputs}
    directions = {name: "input" for name in connections}
    directions["Q"] = "output"
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK"}, "attributes": {"src": source},
            "port_directions": directions, "connections": connections}


# LUT4 functions, INITVAL bit 15 first, of inputs A and B
OR = "1111111111111110"
AND = "1000100010001000"
INVERT = "0101010101010101"


def lut(inputs, output, function=OR):
    connections = {"F": [output], **inputs}
    directions = {name: "input" for name in inputs}
    directions["F"] = "output"
    return {"type": "TRELLIS_COMB", "parameters": {"INITVAL": function}, "attributes": {},
            "port_directions": directions, "connections": connections}


def design():
    """Netlist and report of five crossings into the sample domain.

    A configuration word (hold to word) and a flag (flag to flag_sync.meta) cross directly. gated_sync.meta takes a
    LUT of a ctrl register and a sample register, so it has two arrivals, and inverted_sync.meta an inverter of one
    ctrl register. rst_n reaches a reset synchronizer."""
    ctrl, sample = 1, 2
    cells = {
        "hold": flop(ctrl, {"DI": [20]}, 10, "rtl/ctrl/config_sync.sv:40.3"),
        "word": flop(sample, {"M": [10]}, 11, "rtl/ctrl/config_sync.sv:60.3"),
        "flag": flop(ctrl, {"DI": [21]}, 12, "rtl/ctrl/ctrl_regs.sv:80.3"),
        "flag_sync.meta": flop(sample, {"M": [12]}, 13, "rtl/common/sync2.sv:12.5"),
        "level": flop(ctrl, {"DI": [22]}, 14, "rtl/ctrl/ctrl_regs.sv:90.3"),
        "local": flop(sample, {"DI": [23]}, 15, "rtl/ctrl/protection.sv:30.3"),
        "mix": lut({"A": [14], "B": [15]}, 16),
        "gated_sync.meta": flop(sample, {"DI": [16]}, 17, "rtl/common/sync2.sv:12.5"),
        "enable": flop(ctrl, {"DI": [25]}, 26, "rtl/ctrl/ctrl_regs.sv:95.3"),
        "invert": lut({"A": [26]}, 27, INVERT),
        "inverted_sync.meta": flop(sample, {"DI": [27]}, 28, "rtl/common/sync2.sv:12.5"),
        "rst_n$tr_io": {"type": "TRELLIS_IO", "parameters": {}, "attributes": {},
                        "port_directions": {"O": "output"}, "connections": {"O": [18]}},
        "reset.chain": flop(sample, {"LSR": [18], "DI": [19]}, 24, "rtl/common/reset_sync.sv:14.3"),
    }
    netlist = {"modules": {"top": {
        "ports": {}, "cells": cells,
        "netnames": {"$glbnet$ctrl_clk": {"bits": [ctrl]}, "$glbnet$sample_clk": {"bits": [sample]}}}}}

    def net(name, driver, event, *sinks):
        return {"net": name, "driver": driver, "port": "Q", "event": event, "sources": [],
                "endpoints": [{"cell": cell, "port": port, "event": SAMPLE, "delay": [delay - 0.3, delay]}
                              for cell, port, delay in sinks]}

    def path(start, arrival, cell, port):
        return {"from": start, "to": SAMPLE, "path": [
            {"type": "clk-to-q", "delay": 0.4, "from": {"cell": "x", "port": "Q"}, "to": {"cell": "x", "port": "Q"}},
            {"type": "routing", "delay": arrival - 0.4, "from": {"cell": "x", "port": "Q"},
             "to": {"cell": cell, "port": port}},
            {"type": "setup", "delay": 0.0, "from": {"cell": cell, "port": port}, "to": {"cell": cell, "port": port}}]}

    # The LUT output carries both clocks, so gated_sync.meta has two arrivals under the ctrl event of its net
    report = {
        "fmax": {},
        "critical_paths": [path(CTRL, 4.2, "gated_sync.meta", "DI"), path(ASYNC, 6.0, "reset.chain", "LSR")],
        "detailed_net_timings": [
            net("hold", "hold", CTRL, ("word", "M", 3.1)),
            net("flag", "flag", CTRL, ("flag_sync.meta", "M", 1.2)),
            net("mix", "mix", CTRL, ("gated_sync.meta", "DI", 4.2), ("gated_sync.meta", "DI", 2.5)),
            net("rst_n", "rst_n$tr_io", ASYNC, ("reset.chain", "LSR", 6.0)),
            net("invert", "invert", CTRL, ("inverted_sync.meta", "DI", 2.0)),
        ],
    }
    return netlist, report


ARGUMENTS = {"mixed-level": ("gated_sync", "level and ctrl level ANDed", "held for three cycles either side")}


def write_case(folder, netlist, report, rows=BOUNDS, arguments=ARGUMENTS):
    run = folder / "seed1"
    run.mkdir(parents=True, exist_ok=True)
    (run / "routed.json").write_text(json.dumps(netlist))
    (run / "report.json").write_text(json.dumps(report))
    bounds = folder / "bounds.tsv"
    bounds.write_text("# source\tdestination\tcrossing\tcapture\tlaunch\tlogic\tbound_ns\treason\n"
                      + "".join("\t".join(row) + "\n" for row in rows))
    table = "".join(f"   * - {name}\n" + "".join(f"     - {cell}\n" for cell in cells)
                    for name, cells in arguments.items())
    bounds.with_name("classes.rst").write_text(
        "Classes\n=======\n\n.. list-table::\n   :header-rows: 1\n\n   * - Class\n     - Where\n     - Logic\n"
        "     - Why\n" + table)
    return run / "report.json", bounds


def run_checker(report, bounds, *options):
    result = subprocess.run([sys.executable, str(CHECKER), str(report), "--bounds", str(bounds),
                             "--document", str(bounds.with_name("classes.rst")), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def case(tmp_path):
    netlist, report = design()
    return write_case(tmp_path, netlist, report)


def test_good_design_passes(case):
    code, output = run_checker(*case)
    assert code == 0, output
    assert "5 crossing endpoints" in output
    assert "crossings within bounds" in output


def test_shared_arrival_taken_from_worst_path(case):
    code, output = run_checker(*case, "--list")
    assert code == 0, output
    line = next(row for row in output.splitlines() if row.startswith("ctrl_clk\tsample_clk\t")
                and "gated_sync.meta.DI" in row)
    assert line.split("\t")[2:4] == ["4.200", "path"]


def worst_path_moved(tmp_path, shift):
    netlist, report = design()
    step = report["critical_paths"][0]["path"][1]
    step["delay"] += shift
    return run_checker(*write_case(tmp_path, netlist, report), "--list")


def test_worst_path_matched_within_single_precision(tmp_path):
    code, output = worst_path_moved(tmp_path, 2e-6)
    assert code == 0, output
    line = next(row for row in output.splitlines() if "gated_sync.meta.DI" in row and row.startswith("ctrl_clk"))
    assert line.split("\t")[3] == "path"


def test_worst_path_off_its_arrivals_fails(tmp_path):
    code, output = worst_path_moved(tmp_path, 0.01)
    assert code == 1, output
    assert "gated_sync.meta.DI: the worst path from posedge $glbnet$ctrl_clk arrives at 4.210 ns, which is not " \
        "among its arrivals" in output


def test_argued_logic_in_front_of_synchronizer_passes(case):
    code, output = run_checker(*case)
    assert code == 0, output
    argued = [line for line in output.splitlines() if line.startswith("ARGUED")]
    assert len(argued) == 1, output
    assert argued[0].startswith("ARGUED mixed-level: logic in front of 1 endpoints of row 3")
    assert "gated_sync.meta.DI" in argued[0] and "1 with destination-domain inputs" in argued[0]
    assert "inverted_sync" not in argued[0]
    assert "1 with logic of several inputs in front of a synchronizer (1 argued) and 1 with logic of one input" \
        in output


def with_logic(logic):
    return [row[:5] + (logic,) + row[6:] if row[2] == "sync2" else row for row in BOUNDS]


def test_unargued_logic_in_front_of_synchronizer_fails(tmp_path):
    netlist, report = design()
    code, output = run_checker(*write_case(tmp_path, netlist, report, with_logic("flag")))
    assert code == 1, output
    assert "FAIL logic of several inputs in front of 1 endpoints of row 3 (ctrl_clk -> sample_clk sync2), 1 with " \
        "destination-domain inputs, argued by no class: gated_sync.meta.DI" in output
    assert "inverted_sync" not in output.split("argued by no class")[1].splitlines()[0]


def test_class_without_its_argument_fails(tmp_path):
    netlist, report = design()
    code, output = run_checker(*write_case(tmp_path, netlist, report, arguments={}))
    assert code == 1, output
    assert "class mixed-level has no row with its argument in classes.rst" in output


def test_class_with_an_empty_argument_fails(tmp_path):
    netlist, report = design()
    code, output = run_checker(*write_case(tmp_path, netlist, report, arguments={"mixed-level": ("gated_sync",)}))
    assert code == 1, output
    assert "class mixed-level has no row with its argument" in output


def test_missing_document_fails(case):
    report, bounds = case
    bounds.with_name("classes.rst").unlink()
    code, output = run_checker(report, bounds)
    assert code == 1, output
    assert "no document" in output


def test_argued_row_without_logic_fails(tmp_path):
    netlist, report = design()
    rows = [row[:5] + ("argued:mixed-level",) + row[6:] if row[2] == "rst_n" else row for row in BOUNDS]
    code, output = run_checker(*write_case(tmp_path, netlist, report, rows))
    assert code == 1, output
    assert "row 4 (pins -> sample_clk rst_n" in output and "no endpoint has logic of several inputs" in output


def test_or_class_checks_the_lut_function(tmp_path):
    netlist, report = design()
    code, output = run_checker(*write_case(tmp_path, netlist, report, with_logic("or:mixed-level")))
    assert code == 0, output
    assert "ARGUED mixed-level" in output

    netlist["modules"]["top"]["cells"]["mix"]["parameters"]["INITVAL"] = AND
    code, output = run_checker(*write_case(tmp_path, netlist, report, with_logic("or:mixed-level")))
    assert code == 1, output
    assert "gated_sync.meta.DI: row 3 argues mixed-level as an OR of requests, but 3 input vectors leave it idle" \
        in output


def test_pll_lock_counts_as_an_input(tmp_path):
    netlist, report = design()
    cells = netlist["modules"]["top"]["cells"]
    cells["pll"] = {"type": "EHXPLLL", "parameters": {}, "attributes": {},
                    "port_directions": {"LOCK": "output"}, "connections": {"LOCK": [29]}}
    cells["invert"]["connections"]["B"] = [29]
    cells["invert"]["port_directions"]["B"] = "input"
    code, output = run_checker(*write_case(tmp_path, netlist, report, with_logic("flag")))
    assert code == 1, output
    assert "argued by no class: gated_sync.meta.DI, inverted_sync.meta.DI" in output


def test_netlist_of_another_run(case, tmp_path):
    report, bounds = case
    other = tmp_path / "seed2"
    other.mkdir()
    report.with_name("routed.json").rename(other / "routed.json")
    code, output = run_checker(report, bounds, "--netlist", str(other / "routed.json"))
    assert code == 0, output
    assert "5 crossing endpoints" in output


def test_missing_section_fails(tmp_path):
    netlist, report = design()
    del report["detailed_net_timings"]
    code, output = run_checker(*write_case(tmp_path, netlist, report))
    assert code == 1
    assert "no detailed_net_timings section" in output


def test_missing_netlist_fails(case):
    report, bounds = case
    report.with_name("routed.json").unlink()
    code, output = run_checker(report, bounds)
    assert code == 1
    assert "no routed netlist" in output


def test_unmatched_crossing_fails(tmp_path):
    netlist, report = design()
    rows = [row for row in BOUNDS if row[2] != "sync2"]
    code, output = run_checker(*write_case(tmp_path, netlist, report, rows))
    assert code == 1
    assert "flag_sync.meta.M (1.200 ns from flag) matches no row" in output


def test_row_matching_nothing_fails(tmp_path):
    netlist, report = design()
    rows = BOUNDS + [("ctrl_clk", "sample_clk", "spare", r"^spare\.", "-", "flag", "10.85", "unused")]
    code, output = run_checker(*write_case(tmp_path, netlist, report, rows))
    assert code == 1
    assert "row 5 (ctrl_clk -> sample_clk spare" in output and "matches no crossing" in output


def test_lowered_bound_fails(tmp_path):
    netlist, report = design()
    rows = [row[:6] + ("4.00",) + row[7:] if row[2] == "sync2" else row for row in BOUNDS]
    code, output = run_checker(*write_case(tmp_path, netlist, report, rows))
    assert code == 1
    assert "gated_sync.meta.DI: 4.200 ns (path) over the 4.000 ns bound of sync2" in output


def test_unknown_clock_in_report_fails(tmp_path):
    netlist, report = design()
    report["detailed_net_timings"][0]["endpoints"][0]["event"] = "posedge $glbnet$spare_clk"
    code, output = run_checker(*write_case(tmp_path, netlist, report))
    assert code == 1
    assert "spare_clk' matches no domain" in output


def test_unknown_clock_in_table_fails(tmp_path):
    netlist, report = design()
    rows = BOUNDS + [("spare_clk", "sample_clk", "spare", ".", "-", "flag", "10.85", "unknown clock")]
    code, output = run_checker(*write_case(tmp_path, netlist, report, rows))
    assert code == 1
    assert "bad clock pair spare_clk -> sample_clk" in output


def test_report_and_netlist_disagreeing_fails(tmp_path):
    netlist, report = design()
    report["detailed_net_timings"][1]["endpoints"].append(dict(report["detailed_net_timings"][1]["endpoints"][0]))
    code, output = run_checker(*write_case(tmp_path, netlist, report))
    assert code == 1
    assert "flag_sync.meta.M: 2 arrivals in the report, 1 launching clocks in the netlist" in output


def test_net_launched_from_another_clock_fails(tmp_path):
    netlist, report = design()
    report["detailed_net_timings"][0]["event"] = SAMPLE
    code, output = run_checker(*write_case(tmp_path, netlist, report))
    assert code == 1
    assert f"word.M: the report launches it from {SAMPLE}, the netlist from {CTRL}" in output


def test_unregistered_multiplier_passes_its_inputs_clock(tmp_path):
    netlist, report = design()
    cells = netlist["modules"]["top"]["cells"]
    # The multiplier's clock input is tied to the sample clock, as the packer does beside a registered neighbour
    cells["square"] = {"type": "MULT18X18D", "parameters": {"REG_OUTPUT_CLK": "NONE"}, "attributes": {},
                       "port_directions": {"A0": "input", "CLK0": "input", "P0": "output"},
                       "connections": {"A0": [12], "CLK0": [2], "P0": [30]}}
    cells["square_sync.meta"] = flop(2, {"DI": [30]}, 31, "rtl/common/sync2.sv:12.5")
    report["detailed_net_timings"].append(
        {"net": "square", "driver": "square", "port": "P0", "event": CTRL, "sources": [],
         "endpoints": [{"cell": "square_sync.meta", "port": "DI", "event": SAMPLE, "delay": [2.0, 2.6]}]})
    code, output = run_checker(*write_case(tmp_path, netlist, report), "--list")
    assert code == 0, output
    assert any(line.startswith("ctrl_clk\tsample_clk\t2.600\tnet\t1/1\tsquare_sync.meta.DI")
               for line in output.splitlines()), output


def test_unmodelled_cell_fails(tmp_path):
    netlist, report = design()
    netlist["modules"]["top"]["cells"]["mix"]["type"] = "ALU54B"
    code, output = run_checker(*write_case(tmp_path, netlist, report))
    assert code == 1
    assert "cell type ALU54B is not modelled" in output


@pytest.mark.parametrize("plant, message", [
    ("section", "no detailed_net_timings section"),
    ("netlist", "no routed netlist"),
    ("unmatched", "matches no row"),
    ("unused", "matches no crossing"),
    ("bound", "over the 0.100 ns bound"),
    ("clock", "matches no domain"),
    ("argued", "argued by no class"),
])
def test_planted_faults_fail(case, plant, message):
    code, output = run_checker(*case, "--plant", plant)
    assert code == 1, output
    assert message in output


IOREG_ROW = ("ctrl_clk", "pins", "converter SPI", r"^spi_sclk\$tr_io\.IOLDO$", "-", "ioreg", "8.00",
             "output register in the pad's IOLOGIC")


def with_pad(driver_type="SIOLOGIC", clock_bit=1):
    """The design with spi_sclk's pad driven on IOLDO by driver_type, clocked by clock_bit."""
    netlist, report = design()
    cells = netlist["modules"]["top"]["cells"]
    cells["spi_sclk_register"] = {"type": driver_type, "parameters": {}, "attributes": {},
                                  "port_directions": {"CLK": "input", "TXDATA0": "input", "IOLDO": "output"},
                                  "connections": {"CLK": [clock_bit], "TXDATA0": [40], "IOLDO": [41]}}
    cells["spi_sclk$tr_io"] = {"type": "TRELLIS_IO", "parameters": {}, "attributes": {},
                               "port_directions": {"IOLDO": "input"}, "connections": {"IOLDO": [41]}}
    return netlist, report


def test_pad_from_its_io_register_passes(tmp_path):
    code, output = run_checker(*write_case(tmp_path, *with_pad(), BOUNDS + [IOREG_ROW]), "--list")
    assert code == 0, output
    assert any(line.startswith("ctrl_clk\tpins\t0.000\tioreg\t") and "spi_sclk$tr_io.IOLDO" in line
               for line in output.splitlines()), output


def test_pad_through_the_fabric_fails(tmp_path):
    netlist, report = with_pad("TRELLIS_COMB")
    cells = netlist["modules"]["top"]["cells"]
    cells["spi_sclk_register"]["port_directions"] = {"A": "input", "IOLDO": "output"}
    cells["spi_sclk_register"]["connections"] = {"A": [40], "IOLDO": [41]}
    code, output = run_checker(*write_case(tmp_path, netlist, report, BOUNDS + [IOREG_ROW]))
    assert code == 1
    assert "wants the pad driven from its IOLOGIC output register, but IOLDO is driven by spi_sclk_register" in output


def test_io_register_on_another_clock_fails(tmp_path):
    code, output = run_checker(*write_case(tmp_path, *with_pad(clock_bit=2), BOUNDS + [IOREG_ROW]))
    assert code == 1
    assert "its IOLOGIC register is clocked by posedge $glbnet$sample_clk, not ctrl_clk" in output


def test_io_register_row_without_pad_fails(case):
    report, bounds = case
    bounds.write_text(bounds.read_text() + "\t".join(IOREG_ROW) + "\n")
    code, output = run_checker(report, bounds)
    assert code == 1
    assert "names no pad of the netlist" in output


def test_planted_io_register_fault_fails(tmp_path):
    code, output = run_checker(*write_case(tmp_path, *with_pad(), BOUNDS + [IOREG_ROW]), "--plant", "ioreg")
    assert code == 1, output
    assert "IOLDO is driven by nothing" in output
