#!/usr/bin/env python3
"""Worst slot times under TDD configuration 0 from the firmware's cycles on the RTL core.

    tb/fw/slot_budget.py [--cpu rtl/ctrl/cpu] [--fw fw] [--waits tests/cases/ctrl_bus_waits.txt] [--logs DIR]
                         [--case NAME ...] [--jobs 3]
"""
import argparse
import collections
import math
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parents[2]
here = root / "tb/fw"
sys.path[:0] = [str(root / "model")]
from dpd import firmware, fixed, stimulus  # noqa: E402

SLOT_MS = 20.0
EVENT_CODES = {1: "step", 3: "no alignment", 4: "check deferred", 5: "check without capture", 6: "rollback",
               7: "no valid capture", 8: "invalid", 9: "rank flag", 12: "generator refused", 16: "aligner estimated",
               17: "accept", 18: "level mismatch", 19: "confirm", 20: "accepted tables fail", 21: "new tables fail",
               22: "drive mismatch", 24: "meter"}
# slots that a reset, a lost link or a time-out cut short, or a frozen slot, say nothing about the budget
CUT_SHORT = {2, 10, 11, 13, 23}


def defines(path):
    """Numeric #defines of a firmware header, (1u << n) included."""
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"#define (\w+)\s+(0x[0-9A-Fa-f]+|\d+)u?$", line)
        if match:
            values[match[1]] = int(match[2], 0)
            continue
        match = re.match(r"#define (\w+)\s+\(1u << (\d+)\)$", line)
        if match:
            values[match[1]] = 1 << int(match[2])
    return values


def run(command, log, **options):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options).returncode


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# inputs of the testbench

def wait_table(measured, out):
    """The testbench's waits from the cycles that tb/top/bus_waits.sv measured at dpd_top, longest of each address.
    tb_firmware answers an access in its first cycle plus the wait, where bus_waits.sv counts both."""
    if not measured.is_file():
        fail(f"no register waits: {measured}")
    local, remote = [], []
    rows = []
    for line in measured.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[1] == "shared":
            continue
        if fields[0] != "bus_wait" or len(fields) != 11:
            fail(f"unparsed line of {measured}: {line}")
        kind, address, longest = fields[1], int(fields[2], 16), int(fields[8])
        rows.append(f"{kind} {address:06x} {longest - 1}")
        is_remote = 0x300 <= address < 0x600 or address >= 0x100000
        (remote if is_remote else local).append(longest - 1)
    if not local or not remote:
        fail(f"{measured} has no waits of both register domains")
    rows += [f"local 0 {max(local)}", f"remote 0 {max(remote)}"]
    out.write_text("\n".join(rows) + "\n")
    return max(local), max(remote)


def function_table(elf, out):
    """Word ranges of the image's functions for the testbench, in the order of their numbers, and their names."""
    listing = subprocess.run(["riscv64-unknown-elf-nm", "-S", "-n", str(elf)], capture_output=True, text=True,
                             check=True).stdout
    names, rows = [], []
    for line in listing.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[2] in "tT":
            start, size = int(fields[0], 16), int(fields[1], 16)
            rows.append(f"{start // 4:x} {(start + size + 3) // 4:x}")
            names.append(fields[3])
    if not names:
        fail(f"no functions in {elf}")
    out.write_text("\n".join(rows) + "\n")
    return names


def simulate(args, out):
    """Builds the firmware and the testbench, records the traces and runs every case. Returns the case names."""
    for tool in ("riscv64-unknown-elf-gcc", "riscv64-unknown-elf-nm", "verilator"):
        if not shutil.which(tool):
            fail(f"tool {tool} not found")
    cpu = Path(args.cpu).resolve()
    sources = sorted(cpu.glob("*.sv"))
    if not sources:
        fail(f"no SystemVerilog in {cpu}")

    # firmware, built by its own script in a copy so that build/fw stays as it is
    copy = out / "tree"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(Path(args.fw).resolve(), copy / "fw")
    if run([str(copy / "fw/build.sh")], out / "firmware.log") != 0:
        fail(f"firmware build, see {out / 'firmware.log'}")
    image = copy / "build/fw"
    layout = subprocess.run(["bash", "-c", f"""
        riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 -O2 -ffreestanding -c -I{copy / 'fw'} -o {out}/layout.o \
          {here}/layout.c && riscv64-unknown-elf-objcopy -O binary -j .rodata {out}/layout.o {out}/layout.bin"""])
    if layout.returncode != 0:
        fail("layout build")
    address = [line.split()[0] for line in subprocess.run(["riscv64-unknown-elf-nm", str(image / "firmware.elf")],
               capture_output=True, text=True, check=True).stdout.splitlines() if line.endswith(" fw")]
    if not address:
        fail("no symbol fw in the firmware image")
    offsets = (out / "layout.bin").read_bytes()[:28]
    names = ["antenna", "antenna_size", "lambda_log2", "step_shift", "blamed", "accepted_run", "deferred"]
    (out / "layout.txt").write_text(f"fw {int(address[0], 16)}\n" + "".join(
        f"{name} {int.from_bytes(offsets[4 * k:4 * k + 4], 'little')}\n" for k, name in enumerate(names)))
    functions = function_table(image / "firmware.elf", out / "functions.txt")
    (out / "function_names.txt").write_text("\n".join(functions) + "\n")
    wait_table(Path(args.waits), out / "waits.txt")

    # traces and testbench
    cases = args.case or subprocess.run([sys.executable, str(here / "record_slots.py"), "--list", "x"],
                                        capture_output=True, text=True, check=True).stdout.split()
    traces = out / "traces"
    shutil.rmtree(traces, ignore_errors=True)
    recorder = subprocess.Popen([sys.executable, str(here / "record_slots.py"), str(traces), "--jobs",
                                 str(args.jobs), *[f"--case={c}" for c in cases]],
                                stdout=open(out / "record.log", "w"), stderr=subprocess.STDOUT)
    shutil.rmtree(out / "obj", ignore_errors=True)
    built = run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-WIDTH",
                 "-Wno-INITIALDLY", "-Wno-MULTIDRIVEN", "--top-module", "tb_firmware", "-Mdir", str(out / "obj"),
                 "-o", "sim",
                 *map(str, sources), str(here / "tb_firmware.sv"), str(here / "engine_model.cpp")],
                out / "build.log", cwd=root)
    if recorder.wait() != 0:
        fail(f"trace recorder, see {out / 'record.log'}")
    if built != 0:
        fail(f"testbench build, see {out / 'build.log'}")

    logs = out / "logs"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir()

    def one(name):
        trace = traces / f"{name}.trace"
        if not trace.exists():
            return name, f"no trace for {name}"
        slots = int(next(line.split()[1] for line in trace.read_text().splitlines() if line.startswith("slots ")))
        command = [str(out / "obj/sim"), f"+trace={trace}", f"+log={logs / name}.log",
                   f"+layout={out / 'layout.txt'}", f"+imem={image / 'imem.hex'}", f"+dmem={image / 'dmem.hex'}",
                   f"+limit={slots * 3000000 + 5000000}", f"+waits={out / 'waits.txt'}",
                   f"+functions={out / 'functions.txt'}", f"+timing={logs / name}.timing"]
        try:
            run(command, logs / f"{name}.sim", timeout=1200)
        except subprocess.TimeoutExpired:
            return name, f"{name} timed out"
        compare = subprocess.run([sys.executable, str(here / "compare.py"), name, str(trace), f"{logs / name}.log"],
                                 capture_output=True, text=True)
        return name, "" if compare.returncode == 0 else compare.stdout.strip()

    with ThreadPoolExecutor(args.jobs) as pool:
        problems = [problem for _, problem in pool.map(one, cases) if problem]
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} of {len(cases)} cases do not match the model, see {logs}")
    print(f"PASS {len(cases)} cases match the model on the core of {args.cpu} with the register waits of {args.waits}")
    return cases


# slots from the timing log

class Registers:
    def __init__(self):
        r = defines(root / "fw/registers.h")
        self.status = r["REG_STATUS"]
        self.floor = r["REG_CAPTURE_FLOOR"]
        self.config = r["REG_FW_CONFIG"]
        self.pair_check = r["FW_CONFIG_PAIR_CHECK"]
        text = (root / "fw/registers.h").read_text()
        self.antenna_words = int(re.search(r"#define REG_FW_ANTENNA\(a, k\)\s+\((0x[0-9A-Fa-f]+)u", text)[1], 16)
        global_words = int(re.search(r"#define REG_FW_GLOBAL\(k\)\s+\((0x[0-9A-Fa-f]+)u", text)[1], 16)
        # the event ring of fw/status.c, words 16 to 31
        self.events = (global_words + 4 * 16, global_words + 4 * 32)
        # unit: control register, start bit, status register, done flags, and whether the start is read back for
        # a refusal (start_unit in fw/hardware.c). The testbench's engine may show done at that read already, so
        # only the polls after it count.
        self.units = {
            "capture": (r["REG_CAPTURE_CONTROL"], r["CAPTURE_START"], r["REG_CAPTURE_STATUS"],
                        r["CAPTURE_DONE"] | r["CAPTURE_FAILED"], True),
            "array": (r["REG_COV_CONTROL"], r["COV_START"], r["REG_COV_STATUS"], r["COV_DONE"], True),
            "meter": (r["REG_METER_CONTROL"], r["METER_START"], r["REG_METER_STATUS"],
                      r["METER_DONE"] | r["METER_FAILED"], True),
            "solver": (r["REG_SOLVER_CONTROL"], r["SOLVER_START"], r["REG_SOLVER_STATUS"], r["SOLVER_DONE"], True),
            "generator": (r["REG_GENERATOR"], r["GENERATOR_START"], r["REG_GENERATOR"], r["GENERATOR_DONE"], False),
        }
        self.mode_shift = r["COV_MODE_SHIFT"]
        self.modes = {r["COV_MODE_FULL"]: "full", r["COV_MODE_POWER"]: "power",
                      r["COV_MODE_CORRELATION"]: "correlation"}


class Slot:
    def __init__(self, case, pair):
        self.case = case
        self.pair = pair
        self.antenna = None
        self.events = []        # (name, line index)
        self.codes = []
        self.duration = None
        self.first = None


def read_timing(path, registers, case, polls):
    """Slots of one case log with their events. polls gains the cycles of every iteration of a service() loop."""
    lines = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        try:
            cycle, write, address, value, skip = int(fields[0]), int(fields[1]), int(fields[2], 16), \
                int(fields[3], 16), int(fields[4])
            ran = {int(f): int(c) for f, c in (item.split(":") for item in fields[5:])}
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {text}")
        lines.append((cycle, write, address, value, skip, ran))
    if not lines:
        fail(f"{path}: empty")

    # The engine answers a poll at once, so a poll loop's iteration is taken from the wait loops that call
    # service() back to back: two STATUS reads in a row, less the cycles that the testbench skipped.
    for (cycle, write, address, _, _, _), (before, written, previous, _, skip, _) in zip(lines[1:], lines):
        if not write and not written and address == previous == registers.status:
            polls.append(cycle - before - skip)

    pair = any(not w and a == registers.config and v & registers.pair_check for _, w, a, v, _, _ in lines)
    running = {}
    slots = []
    slot = None
    for index, (cycle, write, address, value, skip, ran) in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else None
        if (not write and address == registers.status and following and following[1]
                and following[2] == registers.floor):
            slot = Slot(case, pair)
            slot.first = index
            slot.lines = lines
            slots.append(slot)
            continue
        if slot is None or slot.duration is not None:
            # the capture taken ahead may still be running between the slots
            continue
        # FW_DURATION, word 14 of the antenna's status words, ends the slot
        words = registers.antenna_words
        if write and words <= address < words + 0x80 and (address - words) % 0x40 == 4 * 14:
            slot.antenna = (address - words) // 0x40
            slot.duration = value
            slot.last = index
            continue
        if write and registers.events[0] <= address < registers.events[1]:
            slot.codes.append(value & 0xFF)
        for unit, (control, start, status, done, read_back) in registers.units.items():
            if write and address == control and value & start:
                name = f"{unit} start"
                if unit == "array":
                    name += f" ({registers.modes.get((value >> registers.mode_shift) & 3, 'refused')})"
                running[unit] = index + 1 if read_back else index
                slot.events.append((name, index))
            elif not write and address == status and running.get(unit, index) < index:
                if value & done:
                    del running[unit]
                    slot.events.append((f"{unit} done", index))
    complete = [s for s in slots if s.duration is not None]
    return complete


def skip_between(lines, first, last):
    """Counter cycles that the testbench skipped after line first and before line last."""
    return sum(lines[k][4] for k in range(first, last))


def segments(slot):
    """Processor cycles before each event and after the last one, and the function cycles of each."""
    lines = slot.lines
    total = slot.duration - skip_between(lines, slot.first, slot.last)
    marks = [slot.first] + [index for _, index in slot.events]
    cycles, functions = [], []
    for a, b in zip(marks, marks[1:]):
        cycles.append(lines[b][0] - lines[a][0] - skip_between(lines, a, b))
        spent = collections.Counter()
        for k in range(a + 1, b + 1):
            spent.update(lines[k][5])
        functions.append(spent)
    cycles.append(total - sum(cycles))
    spent = collections.Counter()
    for k in range(marks[-1] + 1, slot.last + 1):
        spent.update(lines[k][5])
    functions.append(spent)
    return cycles, functions


def kind(slot):
    codes = set(slot.codes)
    names = [name for name, _ in slot.events]
    if codes & CUT_SHORT:
        return None
    if "array start (correlation)" in names:
        return "estimate"
    if 6 in codes:
        name = "check and rollback"
    elif 17 in codes and 1 in codes:
        name = "check and step"
    elif 17 in codes:
        name = "check, accept without a step"
    elif codes & {4, 5}:
        name = "check without a decision"
    elif 1 in codes:
        name = "step"
    else:
        name = ", ".join(EVENT_CODES.get(c, str(c)) for c in sorted(codes)) or "no event"
    if names and names[0] == "capture start":
        return name + ", own capture"
    if names and names[0] == "capture done":
        return name + ", capture taken ahead"
    return name


# worst case from the frame

class Frame:
    """LTE TDD configuration 0 with its shortest downlink, in sample periods: a downlink of `downlink` samples
    starts every `period`."""

    def __init__(self):
        thresholds = firmware.Thresholds()
        self.downlink, gap = stimulus.TDD_CONFIG0
        self.period = self.downlink + gap
        self.window = thresholds.window
        self.length = fixed.CAPTURE_LENGTH
        # the meter counts a pair only away from a bank change, for its guard and look-ahead
        self.kept = (thresholds.meter_period - thresholds.meter_guard - 3) / thresholds.meter_period
        self.pairs = thresholds.meter_samples
        self.deadline = thresholds.meter_deadline

    def burst(self, t):
        """Start and end of the downlink that holds t, or of the next one."""
        start = math.floor(t / self.period) * self.period
        if t >= start + self.downlink:
            start += self.period
        return start, start + self.downlink

    def capture_end(self, t):
        """A capture restarts when a window of it is weak, so it ends inside one downlink. After a restart its
        windows need not line up with the downlink's start, and up to a window less one is lost there."""
        start, end = self.burst(t)
        if start <= t and t + self.length <= end:
            return t + self.length
        if start <= t:
            start, end = self.burst(end)
        return start + self.window - 1 + self.length

    def meter_end(self, t):
        """The meter counts whole strong windows from its own start, so every downlink after the first can lose a
        window at each edge. It stops at its deadline."""
        needed = self.pairs / self.kept
        start, end = self.burst(t)
        edge = 0 if start <= t else self.window - 1
        position = max(t, start) + edge
        while end - self.window + 1 - position < needed:
            needed -= max(0, end - self.window + 1 - position)
            start, end = self.burst(end)
            position = start + self.window - 1
        return min(position + needed, t + self.deadline)


class Budget:
    """Unit times: the RTL cycle counts, and the captures and meter run on the frame at every phase."""

    def __init__(self, poll):
        timing = firmware.Timing()
        hardware = defines(root / "fw/hardware.h")
        self.frame = Frame()
        # everything in sample periods
        self.ctrl = timing.sample_mhz / timing.ctrl_mhz
        adapt = timing.sample_mhz / timing.adapt_mhz
        self.units = {
            "array (full)": timing.full_cycles * adapt,
            "array (power)": timing.power_cycles * adapt,
            "array (correlation)": timing.correlation_cycles * adapt,
            "solver": timing.solver(40) * adapt,
            "generator": timing.generator_cycles * adapt,
        }
        self.settle = hardware["SETTLE_CYCLES"] * self.ctrl
        self.poll = poll * self.ctrl
        self.sample_mhz = timing.sample_mhz

    def ms(self, samples):
        return samples / self.sample_mhz / 1000.0

    def slot(self, events, cycles, phase):
        """Slot time at one phase of the frame, the end of a capture left running for the next slot (None
        without one), and the units' times, all from the slot's start."""
        t = 0.0
        ends = {}
        timeline = []
        for index, (name, _) in enumerate(events):
            t += cycles[index] * self.ctrl
            unit, action = name.split(" ", 1)
            if action.startswith("start"):
                key = unit + action[5:]
                if unit == "capture":
                    t += self.settle
                    end = self.frame.capture_end(phase + t) - phase
                elif unit == "meter":
                    end = self.frame.meter_end(phase + t) - phase
                else:
                    end = t + self.units[key]
                ends[unit] = (end, t, key)
            elif unit in ends:
                end, began, key = ends.pop(unit)
                t = max(t, end + self.poll)
                timeline.append((key, began, end))
        t += cycles[-1] * self.ctrl
        ahead = None
        for unit, (end, began, key) in ends.items():
            if unit == "capture":
                ahead = end
                key += ", for the next slot"
            timeline.append((key, began, end))
        return t, ahead, timeline

    def worst(self, events, cycles, step=64):
        """The slot at its worst phase of the frame, and the latest end of a capture taken ahead at any phase."""
        results = [(self.slot(events, cycles, phase), phase) for phase in range(0, self.frame.period, step)]
        (total, _, timeline), phase = max(results, key=lambda item: item[0][0])
        aheads = [ahead for (_, ahead, _), _ in results if ahead is not None]
        return total, max(aheads) if aheads else None, timeline, phase


def step_name(events, index):
    before = events[index - 1][0] if index > 0 else "slot start"
    after = events[index][0] if index < len(events) else "slot end"
    return f"{before} to {after}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cpu", default=str(root / "rtl/ctrl/cpu"))
    parser.add_argument("--fw", default=str(root / "fw"))
    parser.add_argument("--waits", default=str(root / "tests/cases/ctrl_bus_waits.txt"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--case", action="append")
    parser.add_argument("--logs", help="timing logs of an earlier run (its folder), instead of simulating")
    parser.add_argument("--out", default=str(root / "build/slot-budget"))
    parser.add_argument("--functions", type=int, default=6, help="functions listed for each worst slot")
    args = parser.parse_args()

    out = Path(args.out)
    if args.logs:
        source = Path(args.logs)
        cases = sorted(p.stem for p in (source / "logs").glob("*.timing"))
        if not cases:
            fail(f"no timing logs in {source / 'logs'}")
    else:
        out.mkdir(parents=True, exist_ok=True)
        cases = simulate(args, out)
        source = out
    names = (source / "function_names.txt").read_text().split()
    remote_wait = next((int(line.split()[2]) for line in (source / "waits.txt").read_text().splitlines()
                        if line.startswith("remote ")), None)
    if remote_wait is None:
        fail(f"no remote wait in {source / 'waits.txt'}")
    registers = Registers()

    slots = []
    polls = []
    for case in cases:
        path = source / "logs" / f"{case}.timing"
        if not path.exists():
            fail(f"no timing log for {case}")
        slots += read_timing(path, registers, case, polls)
    if not slots or not polls:
        fail("no slot or no poll in the timing logs")
    # a done flag is seen at most one service() iteration and one read of the unit's status after the unit ends
    poll = max(polls) + remote_wait + 1
    budget = Budget(poll)

    # slots of one check, kind and event sequence share their steps' longest cycles
    groups = collections.defaultdict(list)
    for slot in slots:
        slot_kind = kind(slot)
        if slot_kind:
            key = ("pair" if slot.pair else "interleaved", slot_kind, tuple(name for name, _ in slot.events))
            groups[key].append(slot)

    worst = {}
    for key, members in groups.items():
        split = [segments(slot) for slot in members]
        steps = [max(cycles[k] for cycles, _ in split) for k in range(len(key[2]) + 1)]
        longest = max(range(len(members)), key=lambda m: sum(split[m][0]))
        total, ahead, timeline, phase = budget.worst(members[0].events, steps)
        entry = (total, ahead, timeline, steps, key, members, split[longest][1], phase)
        if (key[0], key[1]) not in worst or total > worst[(key[0], key[1])][0]:
            worst[(key[0], key[1])] = entry

    frame = budget.frame
    capture = max(frame.capture_end(t) - t for t in range(0, frame.period, 64))
    meter = max(frame.meter_end(t) - t for t in range(0, frame.period, 64))
    print(f"{len(slots)} slots in {len(cases)} cases; under TDD configuration 0 a capture takes up to "
          f"{budget.ms(capture):.3f} ms and the meter up to {budget.ms(meter):.3f} ms; a poll sees a done flag "
          f"within {poll} cycles")
    over = 0
    for check in ("interleaved", "pair"):
        print(f"\n{check} check")
        print("| Slot | Worst (ms) | Margin (ms) | Slots | Processor (ms) | Capture taken ahead done at (ms) |")
        print("|---|---|---|---|---|---|")
        rows = sorted((entry for (c, _), entry in worst.items() if c == check), key=lambda e: -e[0])
        for total, ahead, timeline, steps, key, members, _, _ in rows:
            late = ahead is not None and budget.ms(ahead) >= SLOT_MS
            over += budget.ms(total) >= SLOT_MS or late
            print(f"| {key[1]} | {budget.ms(total):.2f} | {SLOT_MS - budget.ms(total):.2f} | {len(members)} | "
                  f"{budget.ms(sum(steps) * budget.ctrl):.2f} | {'' if ahead is None else f'{budget.ms(ahead):.2f}'} |")
        for total, ahead, timeline, steps, key, members, functions, phase in rows:
            cases = sorted({s.case for s in members})
            listed = ", ".join(cases[:3]) + (", ..." if len(cases) > 3 else "")
            print(f"\n  {check}, {key[1]}: {budget.ms(total):.2f} ms at frame phase {phase}, worst of "
                  f"{len(members)} slots ({listed})")
            for index, cycles in enumerate(steps):
                spent = functions[index].most_common(args.functions)
                top = ", ".join(f"{names[f] if 0 <= f < len(names) else 'outside'} {c}" for f, c in spent)
                print(f"    {step_name(members[0].events, index):45s} {cycles:8.0f} cycles "
                      f"{budget.ms(cycles * budget.ctrl):6.3f} ms  {top}")
            for unit, began, end in timeline:
                print(f"    {unit:45s} {budget.ms(began):6.2f} to {budget.ms(end):6.2f} ms")
    if over:
        fail(f"{over} slot kinds reach {SLOT_MS:.0f} ms")
    print(f"\nPASS every slot kind within {SLOT_MS:.0f} ms")
    return 0


if __name__ == "__main__":
    sys.exit(main())
