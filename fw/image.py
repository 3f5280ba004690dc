#!/usr/bin/env python3
"""Firmware ELF to the $readmemh images of the control processor (32-bit words, one a line).

The build fails unless 2 KB of the instruction memory stay free. The free words hold illegal instructions (the
two low bits clear) that differ from word to word, because synthesis drops a memory bit whose content is
constant, and a later image that uses those words would then build another netlist.
"""
import struct
import sys

IMEM = (0x00000000, 16384)
IMEM_RESERVE = 2048
DMEM = (0x00010000, 4096)
PT_LOAD = 1


def segments(elf):
    if elf[:4] != b"\x7fELF" or elf[4] != 1 or elf[5] != 1:
        raise SystemExit("image.py: not a 32-bit little-endian ELF")
    phoff, = struct.unpack_from("<I", elf, 28)
    phentsize, phnum = struct.unpack_from("<HH", elf, 42)
    for index in range(phnum):
        kind, offset, vaddr, paddr, filesz, memsz, _, _ = struct.unpack_from("<8I", elf, phoff + index * phentsize)
        if kind == PT_LOAD and filesz:
            yield vaddr, paddr, elf[offset:offset + filesz]


def place(memory, origin, address, data, name):
    start = address - origin
    if start < 0 or start + len(data) > len(memory):
        raise SystemExit(f"image.py: {len(data)} bytes at {address:#x} do not fit the {name} "
                         f"({origin:#x}, {len(memory)} bytes)")
    memory[start:start + len(data)] = data
    return start + len(data)


def fill(memory, used):
    """Illegal instruction words after the last byte used, each a hash of its address with bits 1:0 clear."""
    for offset in range((used + 3) // 4 * 4, len(memory), 4):
        struct.pack_into("<I", memory, offset, (offset * 0x9E3779B1) & 0xFFFFFFFC)


def write(path, memory):
    with open(path, "w") as out:
        for offset in range(0, len(memory), 4):
            out.write(f"{struct.unpack_from('<I', memory, offset)[0]:08x}\n")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: image.py firmware.elf imem.hex dmem.hex")
    elf = open(sys.argv[1], "rb").read()
    imem = bytearray(IMEM[1])
    dmem = bytearray(DMEM[1])
    imem_used = dmem_used = 0
    for vaddr, paddr, data in segments(elf):
        imem_used = max(imem_used, place(imem, IMEM[0], paddr, data, "instruction memory"))
        if DMEM[0] <= vaddr < DMEM[0] + DMEM[1]:
            dmem_used = max(dmem_used, place(dmem, DMEM[0], vaddr, data, "data memory"))
    if imem_used > IMEM[1] - IMEM_RESERVE:
        raise SystemExit(f"image.py: {imem_used} bytes of instruction memory leave less than {IMEM_RESERVE} free")
    fill(imem, imem_used)
    write(sys.argv[2], imem)
    write(sys.argv[3], dmem)
    print(f"imem {imem_used} of {IMEM[1]} bytes ({IMEM[1] - imem_used} free), dmem image {dmem_used} of {DMEM[1]} bytes")


if __name__ == "__main__":
    main()
