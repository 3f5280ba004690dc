#!/usr/bin/env python3
"""Write the instruction and data memory images ($readmemh, one 32-bit word a line) of an RV32 ELF file."""
import argparse
import struct
import sys

MEMORIES = {"imem": (0x0000_0000, 4096), "dmem": (0x0001_0000, 1024)}
SHT_NOBITS = 8
SHF_ALLOC = 0x2


def sections(data):
    if data[:4] != b"\x7fELF" or data[4] != 1 or data[5] != 1:
        sys.exit("not a little-endian 32-bit ELF file")
    shoff, = struct.unpack_from("<I", data, 0x20)
    shentsize, shnum = struct.unpack_from("<HH", data, 0x2E)
    for index in range(shnum):
        (_, kind, flags, address, offset, size) = struct.unpack_from("<IIIIII", data, shoff + index * shentsize)
        if flags & SHF_ALLOC and size:
            yield kind, address, data[offset:offset + size] if kind != SHT_NOBITS else bytes(size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("elf")
    parser.add_argument("directory")
    args = parser.parse_args()

    images = {name: bytearray(4 * words) for name, (_, words) in MEMORIES.items()}
    with open(args.elf, "rb") as file:
        data = file.read()
    for _, address, content in sections(data):
        for name, (base, words) in MEMORIES.items():
            if base <= address and address + len(content) <= base + 4 * words:
                images[name][address - base:address - base + len(content)] = content
                break
        else:
            sys.exit(f"section at 0x{address:08x} ({len(content)} bytes) lies outside both memories")

    for name, image in images.items():
        words = struct.unpack(f"<{len(image) // 4}I", image)
        with open(f"{args.directory}/{name}.hex", "w") as file:
            file.writelines(f"{word:08x}\n" for word in words)


if __name__ == "__main__":
    main()
