#!/usr/bin/env python3
"""Check constraints/dpd_top.lpf against the ports of dpd_top, the device package and the bank VCCIO plan."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# VCCIO that each standard needs, None where any VCCIO will do (LVDS inputs)
VCCIO_NEEDED = {("LVCMOS33", "in"): "3.3", ("LVCMOS33", "out"): "3.3", ("LVCMOS33", "inout"): "3.3",
                ("LVCMOS25", "in"): "2.5", ("LVCMOS25", "out"): "2.5", ("LVCMOS25", "inout"): "2.5",
                ("LVDS", "in"): None, ("LVDS", "out"): "2.5"}
SIDE_BANKS = {2, 3, 6, 7}


def top_ports(source):
    """Expand the port list of dpd_top into one name per bit with its direction."""
    text = re.sub(r"//.*", "", source.read_text())
    header = re.search(r"module\s+dpd_top\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"no dpd_top port list in {source}")
    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)")
    for declaration in header.group(1).split(","):
        declaration = declaration.strip()
        if not declaration:
            continue
        match = pattern.fullmatch(declaration)
        if not match:
            raise SystemExit(f"cannot parse port declaration: {declaration!r}")
        keyword, vector, high, low, name = match.groups()
        direction = {"input": "in", "output": "out", "inout": "inout"}[keyword]
        if vector:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_lpf(path):
    locate, iobuf, problems = {}, {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if match := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line):
            locate[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line):
            settings = dict(item.split("=", 1) for item in match.group(2).split())
            iobuf[match.group(1)] = settings
        elif re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+[\d.]+\s+MHz\s*;', line):
            pass
        else:
            problems.append(f"{path.name}:{number}: unparsed line: {line}")
    return locate, iobuf, problems


def bank_plan(path):
    plan = {}
    for line in path.read_text().splitlines():
        if match := re.fullmatch(r"\|\s*(\d+)\s*\|\s*\w+\s*\|\s*([\d.]+)\s*\|.*\|", line.strip()):
            plan[int(match.group(1))] = match.group(2)
    if not plan:
        raise SystemExit(f"no bank table in {path}")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=ROOT / "rtl/top/dpd_top.sv")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints/dpd_top.lpf")
    parser.add_argument("--plan", type=Path, default=ROOT / "constraints/pin_plan.md")
    parser.add_argument("--database", type=Path, default=DATABASE)
    args = parser.parse_args()

    data = json.loads(args.database.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    package = data["packages"][PACKAGE]
    by_site = {(p["row"], p["col"], p["pio"]): pin for pin, p in package.items()}

    ports = top_ports(args.top)
    locate, iobuf, errors = read_lpf(args.lpf)
    vccio = bank_plan(args.plan)
    bank_users = {}
    taken = {}

    for port, direction in ports.items():
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
            continue
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")
            continue
        pin, io_type = locate[port], iobuf[port]["IO_TYPE"]
        if pin not in package:
            errors.append(f"{port}: pin {pin} is not in {PACKAGE}")
            continue
        site = package[pin]
        bank = metadata[(site["row"], site["col"], site["pio"])]["bank"]
        pins = [pin]
        if io_type == "LVDS":
            if site["pio"] not in ("A", "C") or (direction == "out" and site["pio"] != "A"):
                errors.append(f"{port}: LVDS {direction} on pad {site['pio']} of {pin}")
            if direction == "out" and bank not in SIDE_BANKS:
                errors.append(f"{port}: LVDS output in bank {bank}, which is not on the left or right side")
            complement = {"A": "B", "C": "D"}.get(site["pio"])
            if complement:
                pins.append(by_site[(site["row"], site["col"], complement)])
        for used in pins:
            if used in taken:
                errors.append(f"{port}: pin {used} is already used by {taken[used]}")
            taken[used] = port
        key = (io_type, direction)
        if key not in VCCIO_NEEDED:
            errors.append(f"{port}: standard {io_type} as {direction} is not in the checker's table")
            continue
        if bank not in vccio:
            errors.append(f"{port}: bank {bank} has no VCCIO in the plan")
            continue
        needed = VCCIO_NEEDED[key]
        if needed and needed != vccio[bank]:
            errors.append(f"{port}: {io_type} {direction} needs VCCIO {needed} V, bank {bank} is planned at "
                          f"{vccio[bank]} V")
        bank_users.setdefault(bank, set()).add(io_type)

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append(f"{port}: constrained but not a port of dpd_top")

    for message in errors:
        print(f"FAIL {message}")
    if errors:
        print(f"pin check failed: {len(errors)} problem(s)")
        return 1
    print(f"pin check passed: {len(ports)} port bits, banks {sorted(bank_users)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
