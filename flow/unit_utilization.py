#!/usr/bin/env python3
"""Logic cells, flops, block RAMs and multipliers per unit of a routed nextpnr netlist, against the estimates of
the specification's resource table. LUT4 counts logic-mode LUTs and CCU2C halves; distributed RAM is counted
apart."""

import argparse
import collections
import json
import sys
from pathlib import Path

# unit, instance name prefixes, estimate (LUTs, RAMs, multipliers)
UNITS = (
    ("LVDS links (3)", ("baseband_link.", "observation_link.", "dac_link."), (4500, 3, 0)),
    ("Actuators with shadow tables (2)", ("antennas[",), (12000, 32, 64)),
    ("Feedback delay and gain alignment", ("feedback_aligner.",), (4500, 4, 10)),
    ("Capture buffers", ("buffers.",), (1000, 64, 0)),
    ("Covariance and cross-correlation array", ("array.",), (9000, 6, 28)),
    ("Damped Cholesky solver and step", ("damped_solver.",), (7000, 8, 8)),
    ("Table generator", ("generator.",), (1500, 0, 2)),
    ("Control processor, host port, protection", ("processor.", "registers.", "host_port.", "guard.",
                                                  "adapt_registers.", "adapt_bus.", "masters.", "cpu_reset."),
     (5000, 10, 0)),
    ("Interleaved meter (not in the table)", ("interleaved_meter.",), None),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=Path)
    args = parser.parse_args()

    design = json.loads(args.routed.read_text())
    module = next(iter(design["modules"].values()))
    counts = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            kind = "LUT4" if mode in ("LOGIC", "CCU2") else "LUTRAM"
        elif kind == "TRELLIS_RAMW":
            kind = "LUTRAM"
        unit = next((label for label, prefixes, _ in UNITS if name.startswith(prefixes)), "Clocks, crossings, other")
        counts[unit][kind] += 1
    if not counts:
        print(f"FAIL no cells in {args.routed}")
        return 1

    print("| Unit | estimate LUT / RAM / MULT | LUT4 | LUT RAM cells | FF | DP16KD | MULT18X18D |")
    print("|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for label, _, estimate in UNITS + (("Clocks, crossings, other", (), None),):
        count = counts.get(label, collections.Counter())
        total.update(count)
        given = "{:,} / {} / {}".format(*estimate) if estimate else ""
        print(f"| {label} | {given} | {count['LUT4']:,} | {count['LUTRAM']:,} | {count['TRELLIS_FF']:,} | "
              f"{count['DP16KD']} | {count['MULT18X18D']} |")
    print(f"| Total | 44,500 / 127 / 112 | {total['LUT4']:,} | {total['LUTRAM']:,} | {total['TRELLIS_FF']:,} | "
          f"{total['DP16KD']} | {total['MULT18X18D']} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
