#!/usr/bin/env python3
"""Fmax per clock from a nextpnr run, failing when a clock misses its constraint, a hold check fails or the run
cannot be read. With --release the first run is the committed seed, and the check passes when it and at least one
of the others meet every clock with no hold violation, and every run can be read. With --margin P the first run
must also be P % faster than every constraint."""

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


def summarize(run, expected, margin=0.0):
    """Problems that leave the run unread, timing misses, and the rows of the Fmax table."""
    problems, misses = [], []
    report_path, log_path = run / "report.json", run / "pnr.log"
    if not report_path.is_file():
        return [f"no report {report_path}"], [], []
    if not log_path.is_file():
        return [f"no log {log_path}"], [], []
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
        needed = constraint * (1 + margin / 100)
        verdict = "pass" if achieved >= needed else "FAIL"
        if verdict == "FAIL":
            misses.append(f"{clock}: {achieved:.2f} MHz achieved, {needed:.2f} MHz needed")
        rows.append((clock, achieved, constraint, verdict))

    for name, pattern in expected.items():
        if not any(re.search(pattern, clock) for clock in fmax):
            problems.append(f"clock {name} is missing from the report")

    if "Routing complete" not in log:
        problems.append("log has no 'Routing complete', the run did not finish")
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds:
        misses.append(f"{holds[-1]} hold violations")
    # nextpnr ends a run that misses a clock with an error line of its own, already counted above
    for line in log.splitlines():
        if line.startswith("ERROR") and not re.match(r"ERROR: Max frequency for clock .*\(FAIL at ", line):
            problems.append(line.strip())
    return problems, misses, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="run folders holding report.json and pnr.log")
    parser.add_argument("--no-expected", action="store_true", help="for out-of-context runs of one unit")
    parser.add_argument("--release", action="store_true",
                        help="first run is the committed seed: it and one of the others must meet")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="percent in hand that the first run needs on every clock")
    args = parser.parse_args()
    if args.margin < 0:
        parser.error("--margin must not be negative")
    if args.release and len(args.runs) < 2:
        parser.error("--release needs the committed seed and at least one other run")

    unread, met = False, []
    for index, run in enumerate(args.runs):
        margin = args.margin if index == 0 else 0.0
        problems, misses, rows = summarize(run, {} if args.no_expected else EXPECTED, margin)
        print(f"## {run}")
        print("| clock | Fmax (MHz) | constraint (MHz) | verdict |")
        print("|---|---|---|---|")
        for clock, achieved, constraint, verdict in rows:
            print(f"| {clock} | {achieved:.2f} | {constraint:.2f} | {verdict} |")
        for problem in problems + misses:
            print(f"FAIL {problem}")
        print("timing", "FAILED" if problems or misses else "met", "\n")
        unread |= bool(problems)
        met.append(not problems and not misses)

    if not args.release:
        return 0 if all(met) else 1
    others = sum(met[1:])
    if unread or not met[0] or others == 0:
        print(f"FAIL release rule: committed seed {'met' if met[0] else 'missed'}, {others} of {len(met) - 1} others "
              f"met{', a run could not be read' if unread else ''}")
        return 1
    print(f"PASS release rule: committed seed met, {others} of {len(met) - 1} others met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
