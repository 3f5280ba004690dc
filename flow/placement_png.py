#!/usr/bin/env python3
"""Small placement picture of a routed nextpnr netlist, one colour per top-level instance."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
           (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128)]
BACKGROUND = (24, 24, 24)
SCALE = 5


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
    chunks = []
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=Path)
    parser.add_argument("png", type=Path)
    args = parser.parse_args()

    design = json.loads(args.routed.read_text())
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        # Packed cells keep the hierarchical name of their first member, so its first part names the instance.
        group = name.split(".")[0] if "." in name and not name.startswith("$") else "top"
        placed.append((int(match.group(1)), int(match.group(2)), group))
    if not placed:
        print(f"FAIL no placed cells in {args.routed}")
        return 1

    groups = sorted({group for *_, group in placed}, key=lambda g: -sum(1 for *_, x in placed if x == g))
    colour = {group: PALETTE[i % len(PALETTE)] for i, group in enumerate(groups)}
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, group in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[group]
    write_png(args.png, pixels, width, height)

    for group in groups:
        count = sum(1 for *_, g in placed if g == group)
        print(f"{group}: {count} cells, colour {colour[group]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
