#!/usr/bin/env python3
"""Logic cells, flops, block RAMs and multipliers per unit of a routed nextpnr netlist, against the estimates of
the specification's resource table. LUT4 counts logic-mode LUTs and CCU2C halves; distributed RAM is counted
apart.

A cell whose source attribute names RTL files of one unit only belongs to that unit. Otherwise flops, memories,
multipliers and I/O cells belong to the unit whose instance prefixes their name, and a logic cell to the unit that
most of its loads belong to, following loads through other logic cells to the first flop, memory or pin. Synthesis
names a logic cell after whichever net it touches, so its name alone says little."""

import argparse
import collections
import json
import re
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
OTHER = "Clocks, crossings, other"

# RTL files that only one unit instantiates; the shared ones (rtl/common, the multiplier, mag_index) are not listed
FILE_UNITS = (
    (r"rtl/link/", "LVDS links (3)"),
    (r"rtl/actuator/actuator(_branch)?\.sv", "Actuators with shadow tables (2)"),
    (r"rtl/adapt/aligner\.sv", "Feedback delay and gain alignment"),
    (r"rtl/adapt/capture\.sv", "Capture buffers"),
    (r"rtl/adapt/covariance\.sv", "Covariance and cross-correlation array"),
    (r"rtl/adapt/solver\w*\.sv", "Damped Cholesky solver and step"),
    (r"rtl/actuator/table_generator\.sv", "Table generator"),
    (r"rtl/ctrl/(cpu/|adapt_regs|bus_arbiter|bus_crossing|ctrl_regs|protection|qspi_slave)",
     "Control processor, host port, protection"),
    (r"rtl/adapt/meter\.sv", "Interleaved meter (not in the table)"),
    (r"rtl/(top/|ctrl/(config_sync|event_sync))", OTHER),
)


def unit_of_name(name):
    return next((label for label, prefixes, _ in UNITS if name.startswith(prefixes)), OTHER)


def unit_of_source(cell, files=FILE_UNITS):
    """The one unit whose own RTL files the cell's source attribute names, else None."""
    found = set()
    for path in re.findall(r"(rtl/[\w/]+\.sv)", cell.get("attributes", {}).get("src", "")):
        found.update(unit for pattern, unit in files if re.match(pattern, path))
    return found.pop() if len(found) == 1 else None


def is_logic(cell):
    return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "LOGIC") in ("LOGIC", "CCU2")


def attribute(cells, source=unit_of_source, by_name=unit_of_name):
    """Unit of every cell: by source file where it names one unit, else by name for flops, memories and pins and by
    the majority of loads for logic cells. Other labels (a clock domain) can be given by passing other source and
    by_name functions."""
    units = {name: source(cell) or by_name(name) for name, cell in cells.items() if not is_logic(cell)}
    units.update((name, unit) for name, cell in cells.items() if is_logic(cell) and (unit := source(cell)))
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append(name)
    fanout = {}
    for name, cell in cells.items():
        if is_logic(cell):
            fanout[name] = [load for port, bits in cell["connections"].items()
                            if cell["port_directions"].get(port) == "output"
                            for bit in bits if isinstance(bit, int) for load in loads[bit] if load != name]

    # logic cells in reverse topological order of their logic loads
    fanout = {name: targets for name, targets in fanout.items() if name not in units}
    waiting = {name: sum(1 for load in targets if load in fanout) for name, targets in fanout.items()}
    drivers = collections.defaultdict(list)
    for name, targets in fanout.items():
        for load in targets:
            if load in fanout:
                drivers[load].append(name)
    ready = collections.deque(sorted(name for name, count in waiting.items() if count == 0))
    while ready:
        name = ready.popleft()
        votes = collections.Counter(units[load] for load in fanout[name])
        units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else by_name(name)
        for driver in drivers[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    unresolved = [name for name in fanout if name not in units]
    for name in unresolved:
        units[name] = by_name(name)
    return units, len(unresolved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=Path)
    parser.add_argument("--by-name", action="store_true", help="give logic cells to units by their names as well")
    args = parser.parse_args()

    design = json.loads(args.routed.read_text())
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    if args.by_name:
        units, unresolved = {name: unit_of_name(name) for name in cells}, 0
    else:
        units, unresolved = attribute(cells)
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            kind = "LUT4" if mode in ("LOGIC", "CCU2") else "LUTRAM"
        elif kind == "TRELLIS_RAMW":
            kind = "LUTRAM"
        counts[units[name]][kind] += 1
    if unresolved:
        print(f"FAIL {unresolved} logic cells lie on combinational loops and could not be given to a unit")
        return 1
    if not counts:
        print(f"FAIL no cells in {args.routed}")
        return 1

    print("| Unit | estimate LUT / RAM / MULT | LUT4 | LUT RAM cells | FF | DP16KD | MULT18X18D |")
    print("|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for label, _, estimate in UNITS + ((OTHER, (), None),):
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
