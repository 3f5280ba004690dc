#!/usr/bin/env python3
"""Instruction and cycle counts of the firmware's arithmetic on an RV32I instruction-set simulator.

    python3 fw/native/count.py [--seed 1] [--corrupt]

builds fw/native/bench.c for rv32i and natively on the probe and gain captures of an aligner estimate in the
model's closed loop (PA model 0, -12 dBFS) and the sums of a meter run after it, runs the rv32i image here with
the execute cycles of cpu_system (register shifts, loads and stores 2 cycles, all else 1), and prints the counts
between the bench's marks. Both builds must return the model's delay, fraction, gain and meter decision.
--corrupt flips the carry of every ADD in the simulator, a fault that the comparison must catch.
"""
import argparse
import subprocess
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
root = here.parents[1]
sys.path[:0] = [str(here), str(root / "model"), str(root / "fw")]
import harness  # noqa: E402
from dpd import aligner, firmware, fixed, loop  # noqa: E402
from dpd.engine import FixedEngine  # noqa: E402
from image import segments  # noqa: E402

MARK_ADDRESS = 0x00020010
STEPS = ("correlation squares", "delay and fraction", "gain", "capture judgement", "meter decision")
LIMIT = 50_000_000


def words66(value):
    value &= (1 << 66) - 1
    top = value >> 64
    top |= 0xFFFFFFFC if top & 2 else 0
    return f"{{0x{value & 0xFFFFFFFF:08x}u, 0x{(value >> 32) & 0xFFFFFFFF:08x}u, 0x{top:08x}u}}"


def write_inputs(path, seed):
    """The header of the bench's inputs, and the model's results on them."""
    engine = FixedEngine()
    adapter = firmware.Adapter(engine, loop.Plant(engine, 0, seed, -12.0, length=1 << 17))
    x_cap, y = adapter.capture(0, fixed.CAPTURE_LENGTH, engine.unity())
    values = aligner.correlation(x_cap, y, range(64), 64, 4096)
    window = fixed.as_iq(y)[64:4160]
    feedback = int((window * window).sum())
    delay, fraction = engine.estimate_delay(x_cap, y)
    measured = adapter.capture(0, fixed.CAPTURE_LENGTH, engine.unity(delay, fraction))
    powers = engine.powers(*measured)
    sx, se, sy, (re, im) = powers
    gain = aligner.gain_from_powers(powers)
    adapter.alignment[0] = aligner.Setting(delay, fraction, gain=gain)
    tables = adapter.active_tables(0)
    meter = adapter.meter_sums(0, tables, tables)
    record = firmware.SlotRecord(0)
    accepts = adapter.meter_decision(meter, record) == "accept"
    expected = [0, 0, adapter.power_check(powers) != "", int(accepts), delay, fraction, *gain,
                harness.meter_ratio(meter)]
    lines = ["static const uint32_t correlation[64][2][3] = {"]
    lines += [f"  {{{words66(int(c[0]))}, {words66(int(c[1]))}}}," for c in values]
    lines += ["};", f"static const uint32_t feedback_words[3] = {words66(feedback)};",
              "static const uint32_t power_words[5][3] = {"]
    lines += [f"  {words66(v)}," for v in (sx, se, sy, re, im)]
    lines += ["};", "static const uint32_t meter_words[2][16][3] = {"]
    for bank in meter:
        lines.append("  {" + ", ".join(f"{{0x{se & 0xFFFFFFFF:08x}u, 0x{se >> 32:08x}u, {n}u}}"
                                       for se, n in bank) + "},")
    lines.append("};")
    path.write_text("\n".join(lines) + "\n")
    return expected


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


class Core:
    """RV32I with the memory map of cpu_system's two memories; a store to MARK_ADDRESS records a mark."""

    def __init__(self, elf, corrupt=False):
        self.memory = bytearray(0x11000)
        for vaddr, paddr, data in segments(elf):
            self.memory[paddr:paddr + len(data)] = data
        self.x = [0] * 32
        self.pc = 0
        self.instructions = 0
        self.cycles = 0
        self.marks = []
        self.corrupt = corrupt
        self.profile = {}

    def load(self, address, size):
        if address == MARK_ADDRESS or address + size > len(self.memory):
            raise SystemExit(f"count.py: load from {address:#x} at pc {self.pc:#x}")
        return int.from_bytes(self.memory[address:address + size], "little")

    def store(self, address, value, size):
        if address == MARK_ADDRESS:
            self.marks.append((value, self.instructions, self.cycles))
            return
        if not 0x10000 <= address <= len(self.memory) - size:
            raise SystemExit(f"count.py: store to {address:#x} at pc {self.pc:#x}")
        self.memory[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def run(self, stop):
        x = self.x
        while self.pc != stop:
            if self.instructions > LIMIT:
                raise SystemExit("count.py: instruction limit reached")
            word = self.load(self.pc, 4)
            opcode, rd, funct3 = word & 0x7F, (word >> 7) & 31, (word >> 12) & 7
            rs1, rs2, funct7 = x[(word >> 15) & 31], x[(word >> 20) & 31], word >> 25
            imm_i = signed(word) >> 20
            next_pc = self.pc + 4
            cycles = 1
            value = None
            if opcode == 0x37:
                value = word & 0xFFFFF000
            elif opcode == 0x17:
                value = self.pc + (word & 0xFFFFF000)
            elif opcode == 0x6F:
                offset = ((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11) | \
                         (((word >> 21) & 0x3FF) << 1)
                value, next_pc = next_pc, self.pc + (offset - (1 << 21) if word >> 31 else offset)
            elif opcode == 0x67:
                value, next_pc = next_pc, (rs1 + imm_i) & ~1
            elif opcode == 0x63:
                offset = ((word >> 31) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5) | \
                         (((word >> 8) & 0xF) << 1)
                offset = offset - (1 << 13) if word >> 31 else offset
                a, b = signed(rs1), signed(rs2)
                taken = {0: rs1 == rs2, 1: rs1 != rs2, 4: a < b, 5: a >= b, 6: rs1 < rs2, 7: rs1 >= rs2}[funct3]
                if taken:
                    next_pc = self.pc + offset
            elif opcode == 0x03:
                address = (rs1 + imm_i) & 0xFFFFFFFF
                size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}[funct3]
                value = self.load(address, size)
                if funct3 in (0, 1) and value >> (8 * size - 1):
                    value -= 1 << (8 * size)
                cycles = 2
            elif opcode == 0x23:
                offset = signed((word & 0xFE000000) | (((word >> 7) & 31) << 20)) >> 20
                self.store((rs1 + offset) & 0xFFFFFFFF, rs2, {0: 1, 1: 2, 2: 4}[funct3])
                cycles = 2
            elif opcode in (0x13, 0x33):
                b = imm_i if opcode == 0x13 else rs2
                alternate = funct7 == 0x20 and (opcode == 0x33 or funct3 == 5)
                shift = b & 31
                if funct3 == 0:
                    value = rs1 - rs2 if alternate else rs1 + b
                    if self.corrupt and opcode == 0x33 and not alternate and rs1 + b > 0xFFFFFFFF:
                        value += 1
                elif funct3 == 1:
                    value = rs1 << shift
                elif funct3 == 2:
                    value = int(signed(rs1) < signed(b & 0xFFFFFFFF))
                elif funct3 == 3:
                    value = int(rs1 < (b & 0xFFFFFFFF))
                elif funct3 == 4:
                    value = rs1 ^ b
                elif funct3 == 5:
                    value = (signed(rs1) >> shift) if alternate else rs1 >> shift
                elif funct3 == 6:
                    value = rs1 | b
                else:
                    value = rs1 & b
                if opcode == 0x33 and funct3 in (1, 5):
                    cycles = 2
            elif opcode == 0x0F:
                pass
            else:
                raise SystemExit(f"count.py: instruction {word:#010x} at pc {self.pc:#x}")
            if value is not None and rd:
                x[rd] = value & 0xFFFFFFFF
            self.profile[self.pc] = self.profile.get(self.pc, 0) + cycles
            self.pc = next_pc & 0xFFFFFFFF
            self.instructions += 1
            self.cycles += cycles


def functions(elf_path):
    """(start, end, name) of every function in the image."""
    found = []
    for line in subprocess.run(["riscv64-unknown-elf-nm", "-S", str(elf_path)], capture_output=True, text=True,
                               check=True).stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[2] in "tT":
            start = int(fields[0], 16)
            found.append((start, start + int(fields[1], 16), fields[3]))
    return found


def symbol(elf_path, name):
    for line in subprocess.run(["riscv64-unknown-elf-nm", str(elf_path)], capture_output=True, text=True,
                               check=True).stdout.splitlines():
        fields = line.split()
        if fields[-1] == name:
            return int(fields[0], 16)
    raise SystemExit(f"count.py: no symbol {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--profile", action="store_true", help="cycles per function as well")
    args = parser.parse_args()

    out = root / "build/fw-check/count"
    out.mkdir(parents=True, exist_ok=True)
    model = write_inputs(out / "bench_input.h", args.seed)
    sources = [str(here / "bench.c"), str(root / "fw/wide.c"), str(root / "fw/decision.c")]
    flags = ["-march=rv32i", "-mabi=ilp32", "-O2", "-ffreestanding", "-nostdlib", "-std=c11",
             "-fno-tree-loop-distribute-patterns", f"-I{out}"]
    elf = out / "bench.elf"
    subprocess.run(["riscv64-unknown-elf-gcc", *flags, "-T", str(root / "fw/link.ld"), "-o", str(elf),
                    str(root / "fw/start.S"), str(root / "fw/string.c"), *sources, "-lgcc"], check=True)
    native = out / "bench"
    subprocess.run(["gcc", "-DFW_NATIVE", "-O2", "-std=c11", f"-I{out}", "-o", str(native), *sources], check=True)
    expected = [int(v) for v in subprocess.run([str(native)], capture_output=True, text=True,
                                               check=True).stdout.split()]
    if expected != model:
        print(f"FAIL native results {expected} differ from the model's {model}")
        return 1

    core = Core(elf.read_bytes(), args.corrupt)
    start = symbol(elf, "_start")
    results = symbol(elf, "results")
    # _start calls main and then spins on itself, so the run stops at the spin
    spin = next(address for address in range(start, start + 128, 4) if core.load(address, 4) == 0x0000006F)
    core.run(stop=spin)
    got = [signed(core.load(results + 4 * k, 4)) for k in range(len(expected))]
    if got != expected:
        print(f"FAIL rv32i results {got} differ from the native build's {expected}")
        print("  " + ", ".join(f"{a} against {b}" for a, b in zip(got, expected) if a != b))
        return 1
    marks = {value: (instructions, cycles) for value, instructions, cycles in core.marks}
    if sorted(marks) != list(range(1, len(STEPS) + 2)):
        print(f"FAIL marks {sorted(marks)}")
        return 1
    print(f"PASS rv32i and native results equal the model's (delay {got[4]}, fraction {got[5]}, gain "
          f"{got[6]} {got[7]}, meter ratio {got[8]} of 128)")
    for number, name in enumerate(STEPS, 1):
        instructions = marks[number + 1][0] - marks[number][0]
        cycles = marks[number + 1][1] - marks[number][1]
        print(f"  {name:22s} {instructions:8d} instructions {cycles:8d} cycles")
    if args.profile:
        spent = {}
        for start, end, name in functions(elf):
            spent[name] = sum(cycles for pc, cycles in core.profile.items() if start <= pc < end)
        for name, cycles in sorted(spent.items(), key=lambda item: -item[1])[:12]:
            print(f"  {name:22s} {cycles:8d} cycles in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
