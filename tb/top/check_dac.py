#!/usr/bin/env python3
"""DAC words dumped by the testbench against the bit-exact actuator output of the tables dumped with them.

    check_dac.py RUN_FOLDER VECTOR_FOLDER [--corrupt]

Every dac_NAME.txt of the run holds one antenna's DAC words over a window and the tables of its active bank.
The traffic block of vector_dir, played in a loop, goes through fixed.actuator with those tables and the
antenna's layout, and the words must be one unbroken run of that output. --corrupt raises the gain of branch 0
by 64 in every entry, so every check must fail.
"""
import argparse
import pathlib
import sys

import numpy as np

from check_capture import read_words
from check_loop import signed
from vectors import circular_actuator

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from dpd import fixed  # noqa: E402


def read_dump(path):
    antenna = bank = None
    tables = {}
    words = None
    for line in path.read_text().splitlines():
        field = line.split()
        if field[0] == "antenna":
            antenna, bank = int(field[1]), int(field[3])
        elif field[0] == "table":
            tables[int(field[1])] = [(signed(int(w, 16) >> 18, 18), signed(int(w, 16), 18)) for w in field[2:]]
        elif field[0] == "dac":
            words = [int(w, 16) for w in field[1:]]
        else:
            raise ValueError(f"{path}: unparsed line {line[:40]!r}")
    if antenna is None or words is None or sorted(tables) != list(range(fixed.N_BRANCH)):
        raise ValueError(f"{path}: incomplete dump")
    return antenna, bank, np.array([tables[b] for b in range(fixed.N_BRANCH)], dtype=np.int64), words


def check(path, vectors, corrupt):
    antenna, bank, tables, words = read_dump(path)
    x = np.array([(signed(w >> 16, 16), signed(w, 16)) for w in read_words(vectors / f"stim_traffic_{antenna}.hex")])
    layout = tuple((int(w) & 0xF, int(w) >> 4) for w in read_words(vectors / f"lag_{antenna}.hex"))
    if corrupt:
        tables = tables.copy()
        tables[0, :, 0] += 64
    expected = circular_actuator(x, tables, layout)
    expected = [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in expected]
    if len(words) < 500:
        return False, f"{len(words)} DAC words of antenna {antenna}, fewer than 500"
    first = {}
    for position, word in enumerate(expected):
        first.setdefault(word, []).append(position)
    best = 0
    for start in first.get(words[0], []):
        run = 0
        while run < len(words) and words[run] == expected[(start + run) % len(expected)]:
            run += 1
        best = max(best, run)
    return best == len(words), (f"antenna {antenna} bank {bank}, {best} of {len(words)} DAC words in one run "
                                "of the active tables' output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("vectors", type=pathlib.Path)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()

    dumps = sorted(args.run.glob("dac_*.txt"))
    if not dumps:
        print(f"FAIL dac_dump: no dac_*.txt in {args.run}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for path in dumps:
        ok, text = check(path, args.vectors, args.corrupt)
        print(f"{'PASS' if ok else 'FAIL'} {path.stem[len('dac_'):]}: {text}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
