#!/usr/bin/env python3
"""Line coverage of the files under a folder, from an lcov file written by verilator_coverage."""
import pathlib
import sys

TARGET = 90.0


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
    for path, lines in sorted(files.items()):
        covered = sum(1 for count in lines.values() if count > 0)
        print(f"  {path}: {covered}/{len(lines)} lines")
    percent = 100.0 * hit / total
    ok = percent >= target
    print(f"{'PASS' if ok else 'FAIL'} line_coverage: {hit} of {total} lines of {folder} hit, {percent:.1f} %, "
          f"target {target:.0f} %")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
