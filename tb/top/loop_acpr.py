#!/usr/bin/env python3
"""ACPR at the PA output from the observation captures of a closed-loop run, in capture order.

    loop_acpr.py RUN_FOLDER
"""
import argparse
import pathlib
import re
import sys

import numpy as np

from check_loop import read_capture

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from dpd import acpr  # noqa: E402


def loop_captures(run):
    """(capture number, antenna, last slot ended, capture file) of every capture in a run's event file"""
    slot = 0
    for line in (run / "loop_events.txt").read_text().splitlines():
        ended = re.search(r"slot (\d+) ended", line)
        if ended:
            slot = int(ended.group(1))
        done = re.search(r"capture (\d+) antenna (\d) half \d done", line)
        if done:
            yield done.group(1), done.group(2), slot, run / f"loop_capture_{done.group(1)}.txt"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path)
    args = parser.parse_args()

    events = args.run / "loop_events.txt"
    if not events.is_file():
        sys.exit(f"FAIL no {events}")
    rows = 0
    for number, antenna, slot, path in loop_captures(args.run):
        _, y = read_capture(path)
        # the feedback words carry 18 bits, two more than the 16-bit words acpr.as_complex scales
        figure = acpr.acpr((y[:, 0] + 1j * y[:, 1]) / 131072.0)
        print(f"capture {number} antenna {antenna} after slot {slot}: "
              f"lower {figure.lower:.2f} upper {figure.upper:.2f} dBc")
        rows += 1
    if rows == 0:
        sys.exit(f"FAIL no capture in {events}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
