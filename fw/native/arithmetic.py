#!/usr/bin/env python3
"""Firmware arithmetic on 66-bit sums against Python integers and the model's decision functions."""
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from dpd import aligner, firmware  # noqa: E402

LIMIT = 1 << 65
CHECKS = {"": 0, "Sy floor": 2, "gain window": 3, "phase window": 4}
REFUSALS = {"feedback floor": 2, "gain saturated": 5}


def words(value):
    value &= (1 << 66) - 1
    top = value >> 64
    top |= 0xFFFFFFFC if top & 2 else 0
    return f"{top:x} {(value >> 32) & 0xFFFFFFFF:x} {value & 0xFFFFFFFF:x}"


def signed192(text):
    value = int(text, 16)
    return value - (1 << 192) if value >> 191 else value


def sample(rng):
    kind = rng.random()
    if kind < 0.2:
        return rng.choice([0, 1, -1, LIMIT - 1, -LIMIT, (1 << 64) - 1, -(1 << 64), 1 << 32, -(1 << 32)])
    if kind < 0.6:
        return rng.randrange(-LIMIT, LIMIT)
    return rng.randrange(-1 << rng.randrange(1, 66), 1 << rng.randrange(1, 66))


class Judge:
    thresholds = firmware.Thresholds()


def main():
    binary, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 4000
    rng = random.Random(5)
    lines, expected = [], []
    for _ in range(count):
        a, b = sample(rng), sample(rng)
        lines.append(f"mul {words(a)} {words(b)}")
        expected.append(("mul", a * b))
        lines.append(f"square {words(a)}")
        expected.append(("square", a * a))
        lines.append(f"add {words(a)} {words(b)}")
        expected.append(("add", a + b))
        lines.append(f"sub {words(a)} {words(b)}")
        expected.append(("sub", a - b))
        if b:
            lines.append(f"div {words(a)} {words(b)}")
            expected.append(("div", a // b))

        sx = rng.choice([rng.randrange(0, 1 << 40), rng.randrange(0, LIMIT), 1 << 29, (1 << 29) - 1])
        sy = rng.choice([rng.randrange(0, 1 << 40), rng.randrange(0, LIMIT), 1 << 33, (1 << 33) - 1])
        ratio = rng.choice([8, 32, rng.uniform(4, 40)])
        angle = rng.uniform(-1.2, 1.2)
        magnitude = int(sx * ratio ** 0.5)
        re, im = int(magnitude * (1 - angle * angle / 2)), int(magnitude * angle)
        if rng.random() < 0.3:
            re, im = sample(rng), sample(rng)
        re, im = (min(max(v, -LIMIT), LIMIT - 1) for v in (re, im))
        powers = (sx, sample(rng), sy, (re, im))
        lines.append("power " + " ".join(words(v) for v in (sx, powers[1], sy, re, im)))
        expected.append(("power", CHECKS[firmware.Adapter.power_check(Judge(), powers)]))

        se_new, sx_new, se_old, sx_old = (rng.randrange(0, LIMIT) for _ in range(4))
        if rng.random() < 0.5:
            se_old = se_new * 1000 // 1585 + rng.randrange(-2, 3)
            sx_old = sx_new
        lines.append(f"margin {words(sx_new)} {words(se_new)} {words(sx_old)} {words(se_old)}")
        expected.append(("margin", int(1000 * se_new * sx_old <= 1585 * se_old * sx_new)))

        first = rng.randrange(0, LIMIT)
        second = first * 1122 // 1000 + rng.randrange(-3, 4) if rng.random() < 0.5 else rng.randrange(0, LIMIT)
        second = min(max(second, 0), LIMIT - 1)
        counts = (rng.choice([1, 8185, 0]), rng.choice([1, 8185, 0]))
        lines.append(f"drive {words(first)} {counts[0]} {words(second)} {counts[1]}")
        expected.append(("drive", int(firmware.same_drive((first, counts[0]), (second, counts[1]),
                                                          (1122, 1000)))))

        den = rng.choice([0, rng.randrange(1, 1 << 50), rng.randrange(1, LIMIT)])
        num = (rng.randrange(-1 << 50, 1 << 50), rng.randrange(-1 << 50, 1 << 50))
        lines.append(f"gain {words(den)} {words(num[0])} {words(num[1])}")
        found = aligner.gain_from_powers((0, 0, den, num))
        expected.append(("gain", (REFUSALS[found], 0, 0) if isinstance(found, str) else (0, *found)))

    result = subprocess.run([binary], input="\n".join(lines) + "\n", capture_output=True, text=True, check=False)
    answers = result.stdout.split("\n")
    failures = 0
    for index, (op, want) in enumerate(expected):
        if index >= len(answers) or not answers[index]:
            print(f"FAIL arithmetic: no answer to {lines[index]}")
            sys.exit(1)
        fields = answers[index].split()
        if op in ("mul", "square", "add", "sub", "div"):
            got = signed192(fields[0])
            want_mod = (want + (1 << 191)) % (1 << 192) - (1 << 191)
            ok = got == want_mod and want == want_mod
        elif op == "gain":
            got = tuple(int(f) for f in fields)
            ok = got == want if want[0] == 0 else got[0] == want[0]
        else:
            got = int(fields[0])
            ok = got == want
        if not ok:
            failures += 1
            if failures <= 5:
                print(f"  {op}: {lines[index]} gave {got}, expected {want}")
    if failures:
        print(f"FAIL arithmetic: {failures} of {len(expected)} operations differ")
        sys.exit(1)
    print(f"PASS arithmetic: {len(expected)} operations on 66-bit operands agree with Python and the model")


if __name__ == "__main__":
    main()
