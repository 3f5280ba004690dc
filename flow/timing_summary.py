#!/usr/bin/env python3
"""Fmax per clock from a nextpnr run, failing when a clock misses its constraint, a hold check fails or the run
cannot be read."""

import argparse
import json
import re
import sys
from pathlib import Path

# Clock nets that must appear in every whole-top report, as regular expressions on nextpnr's clock names
EXPECTED = {
    "sample_clk": r"sample_clk",
    "adapt_clk": r"adapt_clk",
    "ctrl_clk": r"ctrl_clk",
    "osc_clk": r"osc_clk",
    "bb_sclk": r"baseband_link\..*sclk|bb_sclk",
    "obs_sclk": r"observation_link\..*sclk|obs_sclk",
    "dac_sclk": r"dac_link\..*sclk|dac_sclk",
}


def summarize(run, expected):
    problems = []
    report_path, log_path = run / "report.json", run / "pnr.log"
    if not report_path.is_file():
        return [f"no report {report_path}"], []
    if not log_path.is_file():
        return [f"no log {log_path}"], []
    report = json.loads(report_path.read_text())
    log = log_path.read_text()

    fmax = report.get("fmax")
    if not fmax:
        problems.append("report has no fmax section")
        fmax = {}
    rows = []
    for clock, figures in sorted(fmax.items()):
        achieved, constraint = figures.get("achieved"), figures.get("constraint")
        if achieved is None or constraint is None:
            problems.append(f"{clock}: incomplete fmax entry {figures}")
            continue
        verdict = "pass" if achieved >= constraint else "FAIL"
        if verdict == "FAIL":
            problems.append(f"{clock}: {achieved:.2f} MHz achieved, {constraint:.2f} MHz needed")
        rows.append((clock, achieved, constraint, verdict))

    for name, pattern in expected.items():
        if not any(re.search(pattern, clock) for clock in fmax):
            problems.append(f"clock {name} is missing from the report")

    if "Routing complete" not in log:
        problems.append("log has no 'Routing complete', the run did not finish")
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds:
        problems.append(f"{holds[-1]} hold violations")
    for line in log.splitlines():
        if line.startswith("ERROR"):
            problems.append(line.strip())
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="run folders holding report.json and pnr.log")
    parser.add_argument("--no-expected", action="store_true", help="for out-of-context runs of one unit")
    args = parser.parse_args()

    failed = False
    for run in args.runs:
        problems, rows = summarize(run, {} if args.no_expected else EXPECTED)
        print(f"## {run}")
        print("| clock | Fmax (MHz) | constraint (MHz) | verdict |")
        print("|---|---|---|---|")
        for clock, achieved, constraint, verdict in rows:
            print(f"| {clock} | {achieved:.2f} | {constraint:.2f} | {verdict} |")
        for problem in problems:
            print(f"FAIL {problem}")
        print("timing", "FAILED" if problems else "met", "\n")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
