#!/usr/bin/env python3
"""Check the routed cross-domain paths of a nextpnr report against flow/crossing_bounds.tsv.

nextpnr reports one path per pair of clock edges, the worst one. A pair passes when that path is within the
tightest bound listed for the pair, which then bounds every path of the pair only because it is the worst one."""

import argparse
import json
import re
import sys
from pathlib import Path

from timing_summary import EXPECTED

ROOT = Path(__file__).resolve().parent.parent
PINS = "pins"


def domain_of(clock):
    """Domain name of a report clock such as 'posedge $glbnet$sample_clk', PINS for '<async>'."""
    if clock == "<async>":
        return PINS
    match = re.fullmatch(r"(posedge|negedge) (.+)", clock)
    if not match:
        raise ValueError(f"unparsed clock {clock!r}")
    found = [name for name, pattern in EXPECTED.items() if re.search(pattern, match.group(2))]
    if len(found) != 1:
        raise ValueError(f"clock {clock!r} matches {found or 'no domain'}")
    return found[0]


def read_bounds(path):
    bounds, problems = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            problems.append(f"{path.name}:{number}: expected 5 tab-separated fields, found {len(fields)}")
            continue
        source, destination, kind, bound, reason = fields
        known = set(EXPECTED) | {PINS}
        if source not in known or destination not in known or source == destination:
            problems.append(f"{path.name}:{number}: bad clock pair {source} -> {destination}")
            continue
        try:
            value = float(bound)
        except ValueError:
            problems.append(f"{path.name}:{number}: bound {bound!r} is not a number")
            continue
        if (source, destination) in bounds:
            problems.append(f"{path.name}:{number}: pair {source} -> {destination} listed twice")
            continue
        bounds[(source, destination)] = (value, kind, reason)
    if not bounds:
        problems.append(f"{path}: no bounds")
    return bounds, problems


def path_delay(path):
    return sum(step["delay"] for step in path)


def endpoint(path, index):
    step = path[index]
    side = step["from"] if index == 0 else step["to"]
    return f"{side.get('cell', '?')}.{side.get('port', '?')}"


def single_nets(report):
    """Cross-domain nets of the detailed report (--detailed-timing-report), by pair, worst routing delay first."""
    nets = {}
    for net in report.get("detailed_net_timings", []):
        try:
            source = domain_of(net["event"])
        except ValueError:
            continue
        for sink in net.get("endpoints", []):
            try:
                destination = domain_of(sink["event"])
            except ValueError:
                continue
            if source != destination:
                nets.setdefault((source, destination), []).append(
                    (max(sink["delay"]), f"{net['driver']}.{net['port']}", f"{sink['cell']}.{sink['port']}"))
    return {key: sorted(value, reverse=True) for key, value in nets.items()}


def check(report_path, bounds):
    problems, rows = [], []
    if not report_path.is_file():
        return [f"no report {report_path}"], rows, {}
    report = json.loads(report_path.read_text())
    if "critical_paths" not in report:
        return [f"{report_path}: no critical_paths section"], rows, {}

    worst = {}
    for entry in report["critical_paths"]:
        try:
            source, destination = domain_of(entry["from"]), domain_of(entry["to"])
        except (KeyError, ValueError) as error:
            problems.append(f"{report_path}: {error}")
            continue
        if source == destination or not entry.get("path"):
            continue
        delay = path_delay(entry["path"])
        key = (source, destination)
        if key not in worst or delay > worst[key][0]:
            worst[key] = (delay, entry)

    for key in sorted(set(worst) | set(bounds)):
        source, destination = key
        if key not in bounds:
            problems.append(f"{source} -> {destination}: reported ({worst[key][0]:.3f} ns) but has no bound")
            continue
        bound, kind, _ = bounds[key]
        if key not in worst:
            problems.append(f"{source} -> {destination}: listed ({kind}) but missing from the report")
            continue
        delay, entry = worst[key]
        verdict = "pass" if delay <= bound else "FAIL"
        if verdict == "FAIL":
            problems.append(f"{source} -> {destination}: {delay:.3f} ns over the {bound:.2f} ns bound ({kind})")
        rows.append((source, destination, delay, bound, verdict, endpoint(entry["path"], 0),
                     endpoint(entry["path"], -1)))
    return problems, rows, single_nets(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="nextpnr --report JSON files of routed runs")
    parser.add_argument("--bounds", type=Path, default=ROOT / "flow/crossing_bounds.tsv")
    args = parser.parse_args()

    if not args.bounds.is_file():
        print(f"FAIL no bound table {args.bounds}")
        return 1
    bounds, table_problems = read_bounds(args.bounds)
    failed = bool(table_problems)
    for problem in table_problems:
        print(f"FAIL {problem}")

    for report in args.reports:
        problems, rows, nets = check(report, bounds)
        print(f"## {report}")
        print("| source | destination | worst path (ns) | bound (ns) | verdict | from | to |")
        print("|---|---|---|---|---|---|---|")
        for source, destination, delay, bound, verdict, start, end in rows:
            print(f"| {source} | {destination} | {delay:.3f} | {bound:.2f} | {verdict} | {start[:60]} | {end[:60]} |")
        for problem in problems:
            print(f"FAIL {problem}")

        # Routing delays of the single-net crossings in each failing pair, to show which crossing the worst path
        # belongs to. They inform only and change no verdict.
        for source, destination, _, bound, verdict, _, _ in rows:
            if verdict == "FAIL" and (source, destination) in nets:
                print(f"nets from {source} to {destination}, routing delay only, bound {bound:.2f} ns:")
                for delay, driver, sink in nets[(source, destination)][:8]:
                    print(f"  {delay:.3f} ns  {driver[:70]} -> {sink[:70]}")
        print("crossings", "FAILED" if problems else "within bounds", "\n")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
