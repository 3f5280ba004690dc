"""Write the input and expected files of one actuator testbench case."""

import argparse
import json
import os
import pathlib
import sys

import numpy as np

import reference

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from dpd import fixed  # noqa: E402

STREAM = 16384
RESTART = 2048
BLOCK = 64


def word(i, q, bits):
    mask = (1 << bits) - 1
    return (int(i) & mask) << bits | (int(q) & mask)


def write_words(path, values, digits):
    with open(path, "w") as f:
        for value in values:
            f.write(f"{value:0{digits}x}\n")


def write_samples(path, i, q):
    write_words(path, [word(a, b, 16) for a, b in zip(i, q)], 8)


def write_table(path, tables):
    write_words(path, [word(g[0], g[1], 18) for branch in tables for g in branch], 9)


def stimulus(rng, length):
    """Blocks of uniform, full-scale, corner, low-level and zero samples."""
    i = np.zeros(length, dtype=np.int64)
    q = np.zeros(length, dtype=np.int64)
    corners = np.array([(-32768, -32768), (32767, 32767), (-32768, 0), (0, -32768),
                        (32767, -32768), (-32768, 32767), (1, -1), (0, 0)])
    for start in range(0, length, BLOCK):
        part = slice(start, start + BLOCK)
        kind = rng.integers(5)
        if kind == 0:
            i[part] = rng.integers(-32768, 32768, BLOCK)
            q[part] = rng.integers(-32768, 32768, BLOCK)
        elif kind == 1:
            phase = rng.uniform(0, 2 * np.pi, BLOCK)
            i[part] = np.clip(np.round(32768 * np.cos(phase)), -32768, 32767)
            q[part] = np.clip(np.round(32768 * np.sin(phase)), -32768, 32767)
        elif kind == 2:
            pick = corners[rng.integers(len(corners), size=BLOCK)]
            i[part] = pick[:, 0]
            q[part] = pick[:, 1]
        elif kind == 3:
            i[part] = np.clip(np.round(rng.normal(0, 2300, BLOCK)), -32768, 32767)
            q[part] = np.clip(np.round(rng.normal(0, 2300, BLOCK)), -32768, 32767)
    return i, q


def random_tables(rng, spread, extreme_share):
    tables = rng.integers(-spread, spread + 1, size=(8, 512, 2))
    tables[0, :, 0] += 32768
    extreme = rng.random((8, 512, 2)) < extreme_share
    tables[extreme] = rng.choice([-(1 << 17), (1 << 17) - 1], size=extreme.sum())
    return np.clip(tables, -(1 << 17), (1 << 17) - 1)


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


def signed(values, bits):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def unpack(words, bits):
    words = np.asarray(words, dtype=object)
    mask = (1 << bits) - 1
    return np.stack([signed([int(w) >> bits & mask for w in words], bits),
                     signed([int(w) & mask for w in words], bits)], axis=-1)


def psi_rom(path):
    """(5, 512) from the ROM image {psi_4, psi_3, psi_2, psi_1}; psi_0 = 65536."""
    words = read_hex(path)
    psi = np.zeros((5, 512), dtype=np.int64)
    psi[0] = 65536
    for k in range(1, 5):
        psi[k] = signed([w >> (18 * (k - 1)) & 0x3FFFF for w in words], 18)
    return psi


def actuate(i, q, tables, signal_lag, envelope_lag):
    """Model output, cross-checked against the independent reference."""
    layout = list(zip(signal_lag, envelope_lag))
    y = fixed.actuator(np.stack([i, q], axis=-1), tables, layout)
    check = np.stack(reference.actuate(i, q, tables, signal_lag, envelope_lag), axis=-1)
    if not np.array_equal(y, check):
        sys.exit("model and reference actuator disagree")
    return y[:, 0], y[:, 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--psi", default=str(ROOT / "rtl" / "gen" / "psi_rom.hex"))
    parser.add_argument("--vectors", help="folder written by python3 -m dpd.vectors (16384 samples); its "
                        "act_x, act_tables and act_y become the stream and first tables")
    parser.add_argument("--break", dest="broken", choices=["lags", "generator"],
                        help="corrupt the expected data to show the check failing")
    args = parser.parse_args()

    with open(args.cases) as f:
        case = json.load(f)[args.name]
    rng = np.random.default_rng(case["seed"])
    signal_lag = case["signal_lag"]
    envelope_lag = case["envelope_lag"]
    os.makedirs(args.out, exist_ok=True)

    # continuous stream and its outputs for each table set
    i, q = stimulus(rng, STREAM)
    tables = {
        "unity": reference.unity_tables(),
        "first": random_tables(rng, 12000, 0.0),
        "second": random_tables(rng, 20000, 0.1),
    }
    # rounding ties: low indices of the first tables hold multiples of 0.5
    tables["first"][:, :48] = rng.integers(-8, 8, size=(8, 48, 2)) * 16384
    if args.vectors:
        layout = [(w >> 4 & 7, w & 7) for w in read_hex(f"{args.vectors}/layout.hex")]
        signal_lag = [d for d, _ in layout]
        envelope_lag = [m for _, m in layout]
        x = unpack(read_hex(f"{args.vectors}/act_x.hex"), 16)
        if len(x) != STREAM:
            sys.exit(f"act_x.hex has {len(x)} samples, {STREAM} needed")
        i, q = x[:, 0], x[:, 1]
        tables["first"] = unpack(read_hex(f"{args.vectors}/act_tables.hex"), 18).reshape(8, 512, 2)
    expect_lag = list(signal_lag)
    if args.broken == "lags":
        expect_lag[3] = (expect_lag[3] + 1) % 8
    write_samples(f"{args.out}/stream.hex", i, q)
    for name, table in tables.items():
        if args.vectors and name == "first":
            write_words(f"{args.out}/expect_first.hex", read_hex(f"{args.vectors}/act_y.hex"), 8)
            continue
        write_samples(f"{args.out}/expect_{name}.hex", *actuate(i, q, table, expect_lag, envelope_lag))
    write_table(f"{args.out}/table_first.hex", tables["first"])
    write_table(f"{args.out}/table_second.hex", tables["second"])

    # refused writes aim at branch 0 and the index the unity period uses most
    index = reference.mag_index(i[8000:15000], q[8000:15000])
    probe = int(np.bincount(index, minlength=512).argmax())

    # stream after a sample-domain reset, second tables in use
    i, q = stimulus(rng, RESTART)
    write_samples(f"{args.out}/restart.hex", i, q)
    write_samples(f"{args.out}/expect_restart.hex",
                  *actuate(i, q, tables["second"], expect_lag, envelope_lag))

    write_words(f"{args.out}/config.hex", list(signal_lag) + list(envelope_lag) + [probe], 3)

    # table generator
    psi = psi_rom(args.psi)
    if args.vectors:
        coefficients = unpack(read_hex(f"{args.vectors}/tablegen_coef.hex"), 18).reshape(8, 5, 2)
        generated = unpack(read_hex(f"{args.vectors}/tablegen_tables.hex"), 18).reshape(8, 512, 2)
    else:
        coefficients = rng.integers(-(1 << 17), 1 << 17, size=(8, 5, 2))
        coefficients[rng.random((8, 5, 2)) < 0.05] = -(1 << 17)
        coefficients[:4] >>= 3
        # rounding ties: a(6,1) = 1 - 1j lands half way for every odd psi_1
        coefficients[6, 1:] = 0
        coefficients[6, 1] = (32768, -32768)
        generated = fixed.generate_tables(coefficients, psi)
    if not np.array_equal(generated, reference.generate_tables(coefficients, psi)):
        sys.exit("model and reference table generator disagree")
    if args.broken == "generator":
        generated[5, 300, 1] ^= 1
    image = np.zeros(64, dtype=object)
    for b in range(8):
        for k in range(5):
            image[b * 8 + k] = word(coefficients[b, k, 0], coefficients[b, k, 1], 18)
    write_words(f"{args.out}/coefficients.hex", image, 9)
    write_table(f"{args.out}/expect_generated.hex", generated)


if __name__ == "__main__":
    main()
