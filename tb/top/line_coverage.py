#!/usr/bin/env python3
"""Line coverage per RTL file, from an lcov file written by verilator_coverage, against a list of waived blocks."""
import argparse
import pathlib
import re
import sys

TARGET = 90.0

# lines that open a block the report names
HEADER = re.compile(r"^\s*(always_ff|always_comb|always_latch|always|assign|function|task|initial|final)\b"
                    r"|\bbegin\s*:\s*(\w+)")


def read_info(info, folder):
    """Hit count of every instrumented line, by unit path from the folder name on."""
    units = {}
    sources = {}
    records = 0
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            records += 1
            path = line[3:].strip()
            at = path.find(folder) if path.startswith(folder) else path.find("/" + folder) + 1
            current = None
            if path.startswith(folder) or "/" + folder in path:
                unit = path[at:]
                current = units.setdefault(unit, {})
                sources[unit] = path
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(count))
    return records, units, sources


def read_exceptions(path):
    """Rows of unit, code snippet and reason; a row that does not parse is an error."""
    rows = []
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            errors.append(f"{path}:{number}: want unit, code snippet and reason separated by tabs")
            continue
        rows.append({"where": f"{path}:{number}", "unit": fields[0].strip(), "snippet": fields[1].strip(),
                     "reason": fields[2].strip(), "blocks": []})
    return rows, errors


def header_of(text, number):
    """The nearest line above, at a smaller indent, that opens an always, assign, function or named block."""
    indent = len(text[number - 1]) - len(text[number - 1].lstrip())
    for above in range(number, 0, -1):
        line = text[above - 1]
        if not line.strip():
            continue
        depth = len(line) - len(line.lstrip())
        match = HEADER.search(line)
        if match and (depth < indent or above == number):
            label = match.group(2)
            return above, label if label else " ".join(line.split())[:60]
    return 0, "module"


def blocks_of(lines, text):
    """Runs of lines not hit, with no hit line between them and under one header."""
    blocks = []
    for number in sorted(lines):
        if lines[number] > 0:
            if blocks:
                blocks[-1]["closed"] = True
            continue
        header = header_of(text, number) if number <= len(text) else (0, "beyond the end of the file")
        if blocks and not blocks[-1]["closed"] and blocks[-1]["header"] == header:
            blocks[-1]["lines"].append(number)
        else:
            blocks.append({"header": header, "lines": [number], "closed": False, "rows": []})
    return blocks


def span(numbers):
    return str(numbers[0]) if numbers[0] == numbers[-1] else f"{numbers[0]}-{numbers[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("folder")
    parser.add_argument("target", nargs="?", type=float, default=TARGET)
    parser.add_argument("--exceptions", help="tab-separated unit, code snippet and reason of each waived block")
    options = parser.parse_args()
    info = pathlib.Path(options.info)
    folder = options.folder.rstrip("/") + "/"
    target = options.target

    if not info.exists():
        print(f"FAIL line_coverage: {info} missing")
        return 1
    records, units, sources = read_info(info, folder)
    if records == 0:
        print(f"FAIL line_coverage: no records in {info}")
        return 1
    total = sum(len(lines) for lines in units.values())
    hit = sum(1 for lines in units.values() for count in lines.values() if count > 0)
    if total == 0:
        print(f"FAIL line_coverage: no lines of {folder} in {info}")
        return 1

    errors = []
    rows = []
    if options.exceptions:
        path = pathlib.Path(options.exceptions)
        if not path.exists():
            print(f"FAIL line_coverage: {path} missing")
            return 1
        rows, errors = read_exceptions(path)

    # source text of every unit below the target or named by a row
    def share(unit):
        lines = units[unit]
        return sum(1 for count in lines.values() if count > 0) / len(lines) if lines else 1.0

    below = {unit for unit in units if 100.0 * share(unit) < target}
    text = {}
    for unit in sorted(below | {row["unit"] for row in rows if row["unit"] in units}):
        try:
            text[unit] = pathlib.Path(sources[unit]).read_text().splitlines()
        except OSError as error:
            errors.append(f"{unit}: source not readable ({error.strerror})")
            text[unit] = []

    # each row names one source line, which must be a line not hit
    blocks = {unit: blocks_of(units[unit], text[unit]) for unit in text}
    for row in rows:
        unit = row["unit"]
        if unit not in units:
            errors.append(f"{row['where']}: stale, {unit} has no lines in {info}")
            continue
        matches = [number for number, line in enumerate(text[unit], 1) if row["snippet"] in line]
        if not matches:
            errors.append(f"{row['where']}: stale, '{row['snippet']}' no longer in {unit}")
            continue
        if len(matches) > 1:
            errors.append(f"{row['where']}: '{row['snippet']}' is on {len(matches)} lines of {unit} "
                          f"({', '.join(map(str, matches))}), one wanted")
            continue
        block = next((block for block in blocks[unit] if matches[0] in block["lines"]), None)
        if block is None:
            state = "hit" if units[unit].get(matches[0], 0) > 0 else "not a counted line"
            errors.append(f"{row['where']}: stale, {unit}:{matches[0]} '{row['snippet']}' is {state}")
            continue
        block["rows"].append(row)
        row["blocks"].append(block)

    # report, least covered first
    waived = 0
    for unit in sorted(units, key=lambda name: (share(name), name)):
        lines = units[unit]
        covered = sum(1 for count in lines.values() if count > 0)
        mark = "  below target" if unit in below else ""
        print(f"  {unit}: {covered}/{len(lines)} lines, {100.0 * share(unit):.1f} %{mark}")
        if unit not in below:
            continue
        for block in blocks[unit]:
            line, name = block["header"]
            where = f"{name} (line {line})" if line else name
            note = f"  waived: {block['rows'][0]['reason']}" if block["rows"] else "  NOT WAIVED"
            print(f"      {span(block['lines'])} in {where}{note}")
            if block["rows"]:
                waived += 1
            else:
                errors.append(f"{unit}: lines {span(block['lines'])} in {where} not hit and not in the exceptions")

    for error in errors:
        print(f"  error: {error}")
    percent = 100.0 * hit / total
    ok = percent >= target and not errors
    print(f"{'PASS' if ok else 'FAIL'} line_coverage: {hit} of {total} lines of {folder} hit, {percent:.1f} %, "
          f"target {target:g} % overall and per file, {len(below)} files below it with {waived} blocks waived, "
          f"{len(errors)} errors")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
