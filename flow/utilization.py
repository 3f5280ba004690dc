#!/usr/bin/env python3
"""Utilization table from a nextpnr report, with the device totals."""

import argparse
import json
import sys
from pathlib import Path

SHOWN = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "OSCG",
         "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "CLKDIVF", "DELAYF", "DCCA"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    args = parser.parse_args()
    if not args.report.is_file():
        print(f"FAIL no report {args.report}")
        return 1
    utilization = json.loads(args.report.read_text()).get("utilization")
    if not utilization:
        print(f"FAIL no utilization section in {args.report}")
        return 1
    print("| resource | used | available | share |")
    print("|---|---|---|---|")
    for name in SHOWN + sorted(set(utilization) - set(SHOWN)):
        if name not in utilization or (name not in SHOWN and utilization[name]["used"] == 0):
            continue
        used, available = utilization[name]["used"], utilization[name]["available"]
        print(f"| {name} | {used} | {available} | {100.0 * used / available:.1f} % |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
