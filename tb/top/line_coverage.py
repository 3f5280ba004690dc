#!/usr/bin/env python3
"""Line coverage of the files under a folder, from an lcov file written by verilator_coverage."""
import pathlib
import sys

TARGET = 90.0


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    info = pathlib.Path(sys.argv[1])
    folder = sys.argv[2].rstrip("/") + "/"
    target = float(sys.argv[3]) if len(sys.argv) > 3 else TARGET
    if not info.exists():
        print(f"FAIL line_coverage: {info} missing")
        return 1
    files = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = line[3:]
            current = files.setdefault(path, {}) if f"/{folder}" in path or path.startswith(folder) else None
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(count))
    total = sum(len(lines) for lines in files.values())
    hit = sum(1 for lines in files.values() for count in lines.values() if count > 0)
    if total == 0:
        print(f"FAIL line_coverage: no lines of {folder} in {info}")
        return 1

    # least covered first
    def share(item):
        lines = item[1]
        return sum(1 for count in lines.values() if count > 0) / len(lines) if lines else 1.0

    for path, lines in sorted(files.items(), key=lambda item: (share(item), item[0])):
        covered = sum(1 for count in lines.values() if count > 0)
        missed = [number for number, count in lines.items() if count == 0]
        detail = f", not hit: {ranges(missed)}" if missed else ""
        print(f"  {path}: {covered}/{len(lines)} lines, {100.0 * share((path, lines)):.1f} %{detail}")
    percent = 100.0 * hit / total
    ok = percent >= target
    print(f"{'PASS' if ok else 'FAIL'} line_coverage: {hit} of {total} lines of {folder} hit, {percent:.1f} %, "
          f"target {target:g} %")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
