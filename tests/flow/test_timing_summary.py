"""Tests of flow/timing_summary.py on small run folders written here."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SUMMARY = ROOT / "flow/timing_summary.py"

CLOCKS = {
    "$glbnet$sample_clk": 92.1659,
    "$glbnet$adapt_clk": 61.4402,
    "$glbnet$ctrl_clk": 46.0808,
    "$glbnet$osc_clk": 45.0005,
    "$glbnet$baseband_link.link_sclk": 122.9407,
    "$glbnet$observation_link.link_sclk": 122.9407,
    "$glbnet$dac_link.dac_sclk": 122.9407,
}


def write_run(folder, slow=None, holds=0, routed=True, report=True, extra_log=""):
    """A run folder in which every clock meets with 5 % in hand, except `slow` at 80 % of its constraint."""
    folder.mkdir(parents=True)
    fmax = {clock: {"achieved": need * (0.8 if clock == slow else 1.05), "constraint": need}
            for clock, need in CLOCKS.items()}
    if report:
        (folder / "report.json").write_text(json.dumps({"fmax": fmax}))
    log = ["Info: Program finished normally."]
    if routed:
        log.insert(0, "Info: Routing complete.")
    if holds:
        log.append(f"Warning: {holds} Hold/min time violations")
    if slow:
        log.append(f"ERROR: Max frequency for clock '{slow}': 73.73 MHz (FAIL at 92.17 MHz)")
    log.append(extra_log)
    (folder / "pnr.log").write_text("\n".join(log) + "\n")
    return folder


def summary(*args):
    result = subprocess.run([sys.executable, str(SUMMARY), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_every_run_met(tmp_path):
    runs = [write_run(tmp_path / f"seed{n}") for n in (1, 2)]
    code, out = summary(*runs)
    assert code == 0 and out.count("timing met") == 2


def test_one_miss_fails_without_release(tmp_path):
    runs = [write_run(tmp_path / "seed1"), write_run(tmp_path / "seed2", slow="$glbnet$sample_clk")]
    code, out = summary(*runs)
    assert code == 1
    assert "FAIL $glbnet$sample_clk: 73.73 MHz achieved" in out
    assert "FAIL ERROR" not in out


def test_release_committed_and_one_other(tmp_path):
    runs = [write_run(tmp_path / "seed1"), write_run(tmp_path / "seed2", slow="$glbnet$sample_clk"),
            write_run(tmp_path / "seed3"), write_run(tmp_path / "seed4", holds=3)]
    code, out = summary("--release", *runs)
    assert code == 0
    assert "PASS release rule: committed seed met, 1 of 3 others met" in out


def test_release_committed_seed_misses(tmp_path):
    runs = [write_run(tmp_path / "seed1", slow="$glbnet$ctrl_clk"), write_run(tmp_path / "seed2"),
            write_run(tmp_path / "seed3")]
    code, out = summary("--release", *runs)
    assert code == 1 and "FAIL release rule: committed seed missed, 2 of 2 others met" in out


def test_release_hold_violation_is_a_miss(tmp_path):
    runs = [write_run(tmp_path / "seed1", holds=1), write_run(tmp_path / "seed2")]
    code, out = summary("--release", *runs)
    assert code == 1 and "FAIL 1 hold violations" in out


def test_release_no_other_met(tmp_path):
    runs = [write_run(tmp_path / "seed1")] + [write_run(tmp_path / f"seed{n}", slow="$glbnet$adapt_clk")
                                              for n in (2, 3, 4)]
    code, out = summary("--release", *runs)
    assert code == 1 and "0 of 3 others met" in out


@pytest.mark.parametrize("broken", [
    {"report": False},
    {"routed": False},
    {"extra_log": "ERROR: failed to route net x"},
])
def test_release_unread_run_fails(tmp_path, broken):
    runs = [write_run(tmp_path / "seed1"), write_run(tmp_path / "seed2"),
            write_run(tmp_path / "seed3", **broken)]
    code, out = summary("--release", *runs)
    assert code == 1 and "a run could not be read" in out


def test_missing_clock_fails(tmp_path):
    run = write_run(tmp_path / "seed1")
    report = json.loads((run / "report.json").read_text())
    del report["fmax"]["$glbnet$dac_link.dac_sclk"]
    (run / "report.json").write_text(json.dumps(report))
    code, out = summary(run)
    assert code == 1 and "FAIL clock dac_sclk is missing from the report" in out


def test_release_needs_two_runs(tmp_path):
    code, _ = summary("--release", write_run(tmp_path / "seed1"))
    assert code == 2


def test_margin_applies_to_the_first_run(tmp_path):
    runs = [write_run(tmp_path / "seed1"), write_run(tmp_path / "seed2")]
    code, out = summary("--margin", "3", *runs)
    assert code == 0 and out.count("timing met") == 2
    code, out = summary("--margin", "6", *runs)
    assert code == 1
    assert out.count("timing FAILED") == 1 and "97.70 MHz needed" in out


def test_margin_must_not_be_negative(tmp_path):
    code, _ = summary("--margin", "-1", write_run(tmp_path / "seed1"))
    assert code == 2
