#!/usr/bin/env python3
"""Compares the decisions that the firmware took on the register map (testbench log) with the model's (trace)."""
import sys
from pathlib import Path

KINDS = ("event", "solve", "capture 0", "capture 1", "meter 0", "meter 1", "state", "link")
NAMES = {1: "step", 2: "frozen", 3: "no alignment", 4: "check deferred", 5: "check without capture", 6: "rollback",
         7: "no valid capture", 8: "invalid", 9: "rank flag", 10: "reset", 11: "feedback lost", 12: "generator refused",
         13: "timeout", 16: "aligner estimated", 17: "accept", 18: "level mismatch", 19: "confirm",
         20: "accepted tables fail", 21: "new tables fail", 22: "drive mismatch", 23: "feedback restored",
         24: "meter"}


def kind(line):
    fields = line.split()
    return " ".join(fields[:2]) if fields[0] in ("capture", "meter") else fields[0]


def describe(line):
    fields = line.split()
    if fields[0] != "event":
        return line
    slot, antenna, code, detail = map(int, fields[1:])
    return f"slot {slot} antenna {antenna} {NAMES.get(code, code)}" + (f" ({detail})" if detail else "")


def compare(trace, log):
    problems = []
    expected = {k: [] for k in KINDS}
    for line in Path(trace).read_text().splitlines():
        if line.startswith("expect "):
            expected[kind(line[7:])].append(line[7:])
    found = {k: [] for k in KINDS}
    ended = None
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "anomaly":
            problems.append(line)
        elif fields[0] == "end":
            ended = line
        elif fields[0] == "training":
            # the trainings of a link until it is released, which depend on when the firmware reacts
            continue
        elif fields[0] == "left":
            if fields[3] != "0" or fields[5] != "0" or fields[7] != "0":
                problems.append(f"antenna {fields[1]}: the firmware left {fields[3]} captures, {fields[5]} "
                                f"solver runs and {fields[7]} meter runs of the trace unused")
        elif line.endswith(" killed"):
            # a capture or meter stopped by a reset or a lost link, which the model never started
            continue
        elif kind(line) in found:
            found[kind(line)].append(line)
        else:
            problems.append(f"unparsed log line: {line}")
    if ended != f"end done slot {sum(1 for line in expected['state'])}":
        problems.insert(0, f"run did not finish its slots: {ended}")

    # a capture taken ahead for the slot after the last one has no counterpart in the model
    for antenna in "01":
        captures = found[f"capture {antenna}"]
        if captures and captures[-1].endswith((" mode - extra", " mode - unresolved")):
            captures.pop()
    for k in KINDS:
        model, firmware = expected[k], [line.replace(" extra", "").replace(" unresolved", "") for line in found[k]]
        for index, (want, got) in enumerate(zip(model, firmware)):
            if want != got:
                problems.append(f"{k} {index}: firmware {describe(got)}, model {describe(want)}")
                break
        else:
            if len(model) != len(firmware):
                extra = firmware[len(model):] or model[len(firmware):]
                problems.append(f"{k}: firmware {len(firmware)}, model {len(model)} (first unmatched: "
                                f"{describe(extra[0])})")
    return problems


def main():
    name, trace, log = sys.argv[1:4]
    if not Path(log).exists():
        print(f"FAIL {name}: no testbench log")
        sys.exit(1)
    problems = compare(trace, log)
    if problems:
        print(f"FAIL {name}")
        for problem in problems[:8]:
            print("  " + problem)
        sys.exit(1)
    events = sum(1 for line in Path(trace).read_text().splitlines() if line.startswith("expect event"))
    print(f"PASS {name}: {events} decisions")


if __name__ == "__main__":
    main()
