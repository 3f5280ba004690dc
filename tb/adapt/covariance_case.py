#!/usr/bin/env python3
"""Covariance vectors at the limits of the word widths, in the file formats of dpd.vectors.

    covariance_case.py OUT_DIR [--seed S] [--corrupt]

x sits mostly on the corners of the 16-bit range and y on the 18-bit rails with random signs, so that e saturates
on most samples and z, A and the lane products reach their largest magnitudes. The layout is random. With
--corrupt one bit of one expected entry is flipped, to show that the testbench rejects a wrong result.
"""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from dpd import fixed, vectors  # noqa: E402


def extreme_capture(rng):
    n = fixed.CAPTURE_LENGTH
    x_rails = np.array([-32768, 32767, -32767, 32766])
    y_rails = np.array([-131072, 131071, -131071, 131070])
    x = rng.choice(x_rails, size=(n, 2))
    y = rng.choice(y_rails, size=(n, 2))

    # a quarter of the samples uniform over the whole range, so that every index and psi value is visited
    mixed = rng.random(n) < 0.25
    x[mixed] = rng.integers(-32768, 32768, size=(mixed.sum(), 2))
    y[mixed] = rng.integers(-131072, 131072, size=(mixed.sum(), 2))
    return x.astype(np.int64), y.astype(np.int64)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng([args.seed, 17])
    layout = vectors.random_layout(rng)
    x, y = extreme_capture(rng)
    psi = fixed.psi_rom()
    result = fixed.covariance(x, y, layout, psi)

    saturated = np.abs(fixed.error(x, y)) == 131071
    print(f"e saturated on {saturated.any(axis=1).mean():.0%} of samples, layout {layout}")

    mask = (1 << 66) - 1
    words = [((re & mask) << 66) | (im & mask) for re, im in result.reshape(-1, 2)]
    if args.corrupt:
        entry = int(rng.integers(len(words)))
        words[entry] ^= 1 << int(rng.integers(132))
        print(f"entry {entry} corrupted")

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    x_word, y_word = fixed.capture_words(x, y)
    vectors._write(folder, "layout.hex", [f"{(d << 4) | m:02x}" for d, m in layout])
    vectors._write(folder, "cov_x.hex", vectors._hex(x_word, 36))
    vectors._write(folder, "cov_y.hex", vectors._hex(y_word, 36))
    vectors._write(folder, "cov_result.hex", [f"{word:033x}" for word in words])
    return 0


if __name__ == "__main__":
    sys.exit(main())
