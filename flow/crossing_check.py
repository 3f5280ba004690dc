#!/usr/bin/env python3
"""Check every routed clock crossing of a nextpnr run against its own row of flow/crossing_bounds.tsv."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

from timing_summary import EXPECTED

ROOT = Path(__file__).resolve().parent.parent
PINS = "pins"
ASYNC = "<async>"
PLANTS = ("section", "netlist", "unmatched", "unused", "bound", "clock", "ioreg", "argued")
LOGIC = re.compile(r"flag|allowed|ioreg|(argued|or):([a-z0-9-]+)")

# Combinational arcs of the ECP5 cells as nextpnr times them, output port to input ports
COMB_OUTPUTS = {
    "F": ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB"),
}
RAMW_ARCS = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
             "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}
CLOCK_CELLS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "EHXPLLL", "OSCG", "CLKDIVF"}


class CheckError(Exception):
    pass


def domain_of(event):
    """Domain name of a report clock event such as 'posedge $glbnet$sample_clk', PINS for '<async>'."""
    if event == ASYNC:
        return PINS
    match = re.fullmatch(r"(posedge|negedge) (.+)", event)
    if not match:
        raise CheckError(f"unparsed clock event {event!r}")
    found = [name for name, pattern in EXPECTED.items() if re.search(pattern, match.group(2))]
    if len(found) != 1:
        raise CheckError(f"clock {event!r} matches {found or 'no domain'}")
    return found[0]


# Bound table

class Row:
    def __init__(self, number, source, destination, crossing, capture, launch, logic, bound, reason):
        self.number, self.source, self.destination, self.crossing = number, source, destination, crossing
        self.capture_pattern, self.launch_pattern, self.logic = capture, launch, logic
        self.bound, self.reason = bound, reason
        self.capture = re.compile(capture)
        self.launch = re.compile("" if launch == "-" else launch)
        argued = LOGIC.fullmatch(logic)
        self.argument, self.argued = (argued.group(1), argued.group(2)) if argued and argued.group(2) else (None, None)

    def label(self):
        return f"{self.source} -> {self.destination} {self.crossing} /{self.capture_pattern}/"


def read_bounds(path):
    rows, problems = [], []
    known = set(EXPECTED) | {PINS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path.name}:{number}"
        if len(fields) != 8:
            problems.append(f"{where}: expected 8 tab-separated fields, found {len(fields)}")
            continue
        source, destination, crossing, capture, launch, logic, bound, reason = fields
        if source not in known or destination not in known or source == destination:
            problems.append(f"{where}: bad clock pair {source} -> {destination}")
            continue
        if not LOGIC.fullmatch(logic):
            problems.append(f"{where}: logic must be flag, allowed, ioreg, argued:<class> or or:<class>, "
                            f"not {logic!r}")
            continue
        try:
            rows.append(Row(number, source, destination, crossing, capture, launch, logic, float(bound), reason))
        except ValueError:
            problems.append(f"{where}: bound {bound!r} is not a number")
        except re.error as error:
            problems.append(f"{where}: bad pattern: {error}")
    if not rows:
        problems.append(f"{path}: no bounds")
    return rows, problems


# Routed netlist

class Netlist:
    """Drivers and clocks of the routed netlist that nextpnr wrote with --write."""

    def __init__(self, path, clock_events):
        module = json.loads(path.read_text())["modules"]
        if len(module) != 1:
            raise CheckError(f"{path}: expected one module, found {len(module)}")
        top = next(iter(module.values()))
        self.cells = top["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        for name, port in top.get("ports", {}).items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver.setdefault(bit, (f"$port${name}", "O"))

        # Clock nets by the names that the report uses for them
        clock_names = {re.fullmatch(r"(?:posedge|negedge) (.+)", event).group(1)
                       for event in clock_events if event != ASYNC}
        self.clock_of_bit = {}
        for name, net in top["netnames"].items():
            if name in clock_names:
                for bit in net["bits"]:
                    self.clock_of_bit[bit] = name
        missing = clock_names - set(self.clock_of_bit.values())
        if missing:
            raise CheckError(f"{path}: clock nets {sorted(missing)} of the report are not in the netlist")
        self.memo, self.visiting = {}, set()

    def sources(self, cell):
        """RTL files of a cell, which name its module when synthesis has renamed the cell."""
        if cell.startswith("$port$"):
            return ""
        source = self.cells[cell].get("attributes", {}).get("src", "")
        return " ".join(sorted({entry.split(":")[0] for entry in source.split("|") if entry.startswith("rtl/")}))

    def input_bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_event(self, cell, clock_port, inverted=False):
        bit = self.input_bit(cell, clock_port)
        if bit not in self.clock_of_bit:
            raise CheckError(f"{cell}.{clock_port} is clocked by a net that the report does not name")
        return f"{'negedge' if inverted else 'posedge'} {self.clock_of_bit[bit]}"

    def arcs(self, cell, port):
        """('start', event) for a launching output, ('comb', input ports) for a combinational one."""
        if cell.startswith("$port$"):
            return "start", ASYNC
        info = self.cells[cell]
        kind, parameters = info["type"], info["parameters"]
        connected = {name for name, bits in info["connections"].items() if bits and isinstance(bits[0], int)}
        if kind == "TRELLIS_FF":
            return "start", self.clock_event(cell, "CLK", parameters.get("CLKMUX") == "INV")
        if kind == "TRELLIS_IO":
            return "start", ASYNC
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "start", self.clock_event(cell, "CLK")
        if kind == "DP16KD":
            half = re.fullmatch(r"DO([AB])\d+", port)
            if not half:
                raise CheckError(f"{cell}.{port}: unexpected DP16KD output")
            pseudo_dual = int(str(parameters.get("DATA_WIDTH_A", "0")).strip() or "0", 2) == 36
            clock = "CLKB" if pseudo_dual else f"CLK{half.group(1)}"
            return "start", self.clock_event(cell, clock, parameters.get(f"{clock}MUX") == "INV")
        if kind == "MULT18X18D":
            # The packer ties the clock inputs of an unregistered multiplier to those of its neighbour in the DSP
            # block, so only the register settings tell whether it is clocked.
            stages = ("OUTPUT", "PIPELINE", "INPUTA", "INPUTB")
            clocks = [parameters.get(f"REG_{stage}_CLK", "NONE") for stage in stages]
            clocks = [clock for clock in clocks if clock != "NONE"]
            if clocks:
                return "start", self.clock_event(cell, clocks[0])
            return "comb", tuple(name for name in connected if re.fullmatch(r"[AB]\d+", name))
        if kind == "TRELLIS_COMB":
            if port == "F" and not connected & {"A", "B", "C", "D", "FCI"}:
                return "comb", ()
            return "comb", tuple(name for name in COMB_OUTPUTS.get(port, ()) if name in connected)
        if kind == "TRELLIS_RAMW":
            return "comb", tuple(name for name in (RAMW_ARCS.get(port),) if name in connected)
        if kind in CLOCK_CELLS:
            return "comb", ()
        raise CheckError(f"{cell}: cell type {kind} is not modelled")

    def events_at(self, node):
        """Clock events that launch a path into this output (cell, port), memoized."""
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            kind, value = self.arcs(*current)
            if kind == "start":
                self.memo[current] = frozenset((value,))
                stack.pop()
                continue
            inputs = [self.driver[bit] for bit in (self.input_bit(current[0], port) for port in value)
                      if bit in self.driver]
            pending = [other for other in inputs if other not in self.memo]
            if pending and current not in self.visiting:
                self.visiting.add(current)
                stack.extend(pending)
                continue
            self.memo[current] = frozenset().union(*(self.memo.get(other, frozenset()) for other in inputs))
            stack.pop()
        return self.memo[node]

    def launch_events(self, bit):
        return self.events_at(self.driver[bit]) if bit in self.driver else frozenset()

    def cone(self, bit, event):
        """Launching cells of one clock event behind this net, and the combinational cells on those paths."""
        launchers, logic, seen = set(), set(), set()
        stack = [self.driver[bit]] if bit in self.driver else []
        while stack:
            node = stack.pop()
            if node in seen or event not in self.events_at(node):
                continue
            seen.add(node)
            kind, value = self.arcs(*node)
            if kind == "start":
                launchers.add(node[0])
                continue
            logic.add(node[0])
            stack.extend(self.driver[b] for b in (self.input_bit(node[0], p) for p in value) if b in self.driver)
        return sorted(launchers), sorted(logic)

    def inputs_of_logic(self, bit):
        """Registers and pads of any clock behind the combinational cells in front of this input."""
        starts, seen = set(), set()
        stack = [self.driver[bit]] if bit in self.driver else []
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            kind, value = self.arcs(*node)
            if kind == "start" or self.cells.get(node[0], {}).get("type") in CLOCK_CELLS:
                starts.add(node)
                continue
            stack.extend(self.driver[b] for b in (self.input_bit(node[0], p) for p in value) if b in self.driver)
        return starts

    def idle_vectors(self, cell, port):
        """Input vectors of the LUTs in front of this input for which it is at its idle value, or an error.

        The idle value is 0, or 1 at an LSR input inverted in the flop. Only LUT4s in logic mode are evaluated,
        from their INITVAL, and the inputs are the registers, pads and PLL outputs behind them."""
        bit = self.input_bit(cell, port)
        luts, leaves, stack = {}, [], [self.driver[bit]] if bit in self.driver else []
        while stack:
            node = stack.pop()
            if node in luts or node in leaves:
                continue
            name, out = node
            info = self.cells.get(name, {})
            if self.arcs(*node)[0] == "start" or info.get("type") in CLOCK_CELLS:
                leaves.append(node)
                continue
            parameters = info.get("parameters", {})
            if info.get("type") != "TRELLIS_COMB" or out != "F" or parameters.get("MODE", "LOGIC").strip() != "LOGIC" \
                    or not re.fullmatch(r"[01]{16}", parameters.get("INITVAL", "").strip()):
                return None, f"{name}.{out} is not a LUT4 in logic mode with a binary INITVAL"
            luts[node] = info
            stack.extend(self.driver[b] for b in (self.input_bit(name, p) for p in "ABCD") if b in self.driver)
        if len(leaves) > 10:
            return None, f"{len(leaves)} inputs are too many to evaluate"

        def value(node, vector, memo):
            if node in leaves:
                return vector[leaves.index(node)]
            if node not in memo:
                info, index = luts[node], 0
                for weight, pin in ((1, "A"), (2, "B"), (4, "C"), (8, "D")):
                    bits = info["connections"].get(pin) or ["0"]
                    if isinstance(bits[0], int):
                        index += weight * value(self.driver[bits[0]], vector, memo) if bits[0] in self.driver else 0
                    else:
                        index += weight * (bits[0] == "1")
                memo[node] = int(info["parameters"]["INITVAL"].strip()[::-1][index])
            return memo[node]

        idle = int(port == "LSR" and self.cells[cell]["parameters"].get("LSRMUX") == "INV")
        vectors = [vector for vector in itertools.product((0, 1), repeat=len(leaves))
                   if (value(self.driver[bit], vector, {}) if luts else vector[0]) == idle]
        return vectors, None


# Crossings of one routed run

class Crossing:
    def __init__(self, source, destination, cell, port, delay, how):
        self.source, self.destination, self.cell, self.port = source, destination, cell, port
        self.delay, self.how = delay, how
        self.launchers, self.launch, self.logic, self.mixed, self.capture, self.row = [], [], [], False, "", None
        self.inputs = 1

    def endpoint(self):
        return f"{self.cell}.{self.port}"


def worst_paths(report):
    """Arrival at the endpoint of the worst path of each pair of clock events, without its setup time."""
    worst = {}
    for entry in report.get("critical_paths", []):
        steps = entry.get("path") or []
        if entry["from"] == entry["to"] or not steps:
            continue
        if any(step["type"] == "setup" and step["delay"] < 0 for step in steps):
            raise CheckError(f"negative setup time on the path from {entry['from']} to {entry['to']}")
        arrival = sum(step["delay"] for step in steps if step["type"] != "setup")
        end = steps[-1]["to"]
        worst[(entry["from"], entry["to"])] = (end["cell"], end["port"], arrival,
                                                sum(step["delay"] for step in steps))
    return worst


ARRIVAL_MATCH_NS = 1e-4


def arrivals(cell, port, event, delays, launches, worst):
    """Arrival of each launching clock event at one endpoint, and how it was found.

    The report lists one arrival per launching clock but names the clock only once per net. A single arrival is
    its clock's. Otherwise an arrival is known where the worst path of its pair of clocks ends at this endpoint,
    and a last unknown one is what remains. Any other is bounded by the worst path of its pair, whose setup time
    is never negative, and by the latest arrival that is left."""
    if len(launches) == 1:
        return {next(iter(launches)): (delays[0], "net")}
    found, left = {}, list(delays)
    for launch in launches:
        path = worst.get((launch, event))
        if path and path[:2] == (cell, port):
            found[launch] = (path[2], "path")
            # The report keeps delays in single precision, so a sum of steps can differ from the net's own
            # arrival in the sixth decimal (16.369999 against 16.370001 ns on one grade-7 run).
            close = [value for value in left if abs(value - path[2]) < ARRIVAL_MATCH_NS]
            if not close:
                raise CheckError(f"{cell}.{port}: the worst path from {launch} arrives at {path[2]:.3f} ns, "
                                 f"which is not among its arrivals {delays}")
            left.remove(close[0])
    unknown = [launch for launch in launches if launch not in found]
    if len(unknown) == 1 and len(left) == 1:
        found[unknown[0]] = (left[0], "left")
    else:
        for launch in unknown:
            limit = max(left or delays)
            if (launch, event) in worst:
                limit = min(limit, worst[(launch, event)][3])
            found[launch] = (limit, "bound")
    return found


def find_crossings(report, netlist):
    """Every endpoint that a path from another domain reaches, with the worst arrival of that path."""
    # The delay of an endpoint is its arrival time, the whole path from the launching clock edge through every
    # LUT to this input, without setup time and without clock insertion delay.
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for sink in net.get("endpoints", []):
            entry = endpoints.setdefault((sink["cell"], sink["port"], sink["event"]), [])
            entry.append(sink["delay"][1])
    worst = worst_paths(report)

    # The launching clock that the report names for a net is that of the first arrival at its first endpoint
    crossings, problems = [], []
    for net in report["detailed_net_timings"]:
        first = (net.get("endpoints") or [None])[0]
        if first and first["cell"] in netlist.cells:
            launches = netlist.launch_events(netlist.input_bit(first["cell"], first["port"]))
            if net["event"] not in launches:
                problems.append(f"{first['cell']}.{first['port']}: the report launches it from {net['event']}, the "
                                f"netlist from {', '.join(sorted(launches)) or 'nothing'}")

    for (cell, port, event), delays in endpoints.items():
        destination = domain_of(event)
        if cell not in netlist.cells:
            problems.append(f"{cell}: endpoint of the report is not in the netlist")
            continue
        bit = netlist.input_bit(cell, port)
        launches = netlist.launch_events(bit)
        if len(launches) != len(delays):
            problems.append(f"{cell}.{port}: {len(delays)} arrivals in the report, {len(launches)} launching "
                            f"clocks in the netlist")
            continue
        domains = {domain_of(launch) for launch in launches}
        if domains == {destination}:
            continue
        times = arrivals(cell, port, event, delays, launches, worst)
        for source in sorted(domains - {destination}):
            mine = [launch for launch in launches if domain_of(launch) == source]
            delay, how = max(times[launch] for launch in mine)
            crossing = Crossing(source, destination, cell, port, delay, how)
            for launch in mine:
                launchers, logic = netlist.cone(bit, launch)
                crossing.launchers += launchers
                crossing.logic += logic
            crossing.logic = sorted(set(crossing.logic))
            crossing.mixed = destination in domains
            crossing.inputs = len(netlist.inputs_of_logic(bit)) if crossing.logic else 1
            crossing.capture = f"{cell}.{port} {netlist.sources(cell)}".rstrip()
            crossing.launch = [f"{name} {netlist.sources(name)}".rstrip() for name in crossing.launchers]
            crossings.append(crossing)
    return crossings, problems


def io_register_crossings(netlist, rows, plant, problems):
    """Pads driven from the output register of their own IOLOGIC. nextpnr times no path from that register to the
    pad, which runs inside the I/O cell, so an ioreg row holds the structure: every pad that its capture pattern
    names is driven on IOLDO by an IOLOGIC or SIOLOGIC clocked in the row's source domain, with no fabric routing
    between them. A pad of such a row driven through the fabric instead fails."""
    found = []
    for row in rows:
        pads = sorted(name for name, cell in netlist.cells.items()
                      if cell["type"] == "TRELLIS_IO" and row.capture.search(f"{name}.IOLDO"))
        if not pads:
            problems.append(f"row {row.number} ({row.label()}) names no pad of the netlist")
        for pad in pads:
            bit = netlist.input_bit(pad, "IOLDO")
            driver = netlist.driver.get(bit) if bit is not None and plant != "ioreg" else None
            if driver is None or netlist.cells[driver[0]]["type"] not in ("IOLOGIC", "SIOLOGIC"):
                problems.append(f"{pad}: row {row.number} ({row.crossing}) wants the pad driven from its IOLOGIC "
                                f"output register, but IOLDO is driven by {driver[0] if driver else 'nothing'}")
                continue
            event = netlist.clock_event(driver[0], "CLK")
            if domain_of(event) != row.source:
                problems.append(f"{pad}: its IOLOGIC register is clocked by {event}, not {row.source}")
                continue
            crossing = Crossing(row.source, row.destination, pad, "IOLDO", 0.0, "ioreg")
            crossing.launchers, crossing.row = [driver[0]], row
            crossing.capture = f"{pad}.IOLDO"
            crossing.launch = [driver[0]]
            found.append(crossing)
    return found


def check(report_path, rows, plant=None, netlist_path=None):
    if not report_path.is_file():
        raise CheckError(f"no report {report_path}")
    report = json.loads(report_path.read_text())
    if plant == "section":
        report.pop("detailed_net_timings", None)
    if "detailed_net_timings" not in report:
        raise CheckError(f"{report_path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    if plant == "clock":
        report["detailed_net_timings"][0]["endpoints"][0]["event"] = "posedge $glbnet$spare_clk"

    netlist_path = netlist_path or report_path.with_name("routed.json")
    if plant == "netlist":
        netlist_path = report_path.with_name("missing-routed.json")
    if not netlist_path.is_file():
        raise CheckError(f"no routed netlist {netlist_path}")
    events = {net["event"] for net in report["detailed_net_timings"]}
    events |= {sink["event"] for net in report["detailed_net_timings"] for sink in net.get("endpoints", [])}
    for event in events:
        domain_of(event)
    netlist = Netlist(netlist_path, events)

    # The first row of the pair whose capture pattern matches the capturing cell and whose launch pattern matches
    # every launching cell takes the crossing
    crossings, problems = find_crossings(report, netlist)
    crossings += io_register_crossings(netlist, [row for row in rows if row.logic == "ioreg"], plant, problems)
    for crossing in crossings:
        if crossing.row is not None:
            continue
        for row in rows:
            if row.logic == "ioreg":
                continue
            if (row.source, row.destination) == (crossing.source, crossing.destination) \
                    and row.capture.search(crossing.capture) \
                    and all(row.launch.search(launcher) for launcher in crossing.launch):
                crossing.row = row
                break
        if crossing.row is None:
            problems.append(f"{crossing.source} -> {crossing.destination} {crossing.endpoint()} "
                            f"({crossing.delay:.3f} ns from {', '.join(crossing.launchers[:2])}) matches no row")
        elif crossing.delay > crossing.row.bound:
            problems.append(f"{crossing.source} -> {crossing.destination} {crossing.endpoint()}: "
                            f"{crossing.delay:.3f} ns ({crossing.how}) over the {crossing.row.bound:.3f} ns "
                            f"bound of {crossing.row.crossing}")
    for row in rows:
        if not any(crossing.row is row for crossing in crossings):
            problems.append(f"row {row.number} ({row.label()}) matches no crossing")
    problems += logic_problems(crossings, rows, netlist)
    return crossings, problems


def gated_inputs(crossings):
    """Crossings with logic in front of the first flop, on rows that do not allow logic."""
    return [c for c in crossings if c.logic and c.row and c.row.logic not in ("allowed", "ioreg")]


def several_inputs(crossings):
    """Crossings with logic of several inputs in front of the first flop, on rows that do not allow logic."""
    return [c for c in gated_inputs(crossings) if c.inputs > 1]


def logic_problems(crossings, rows, netlist):
    """A LUT in front of a synchronizer can glitch when two of its inputs change together, and the glitch can be
    sampled. Logic of several inputs fails unless its row names the class whose argument covers it, and an or:
    class must be an OR of its inputs, each perhaps inverted, so that only one input vector leaves it idle."""
    problems = []
    gated = several_inputs(crossings)
    for row in rows:
        mine = sorted((c for c in gated if c.row is row), key=lambda c: c.cell)
        if row.argued and not mine:
            problems.append(f"row {row.number} ({row.label()}) is argued as {row.argued}, but no endpoint has logic "
                            f"of several inputs")
        if not mine or row.argued:
            continue
        mixed = sum(c.mixed for c in mine)
        problems.append(f"logic of several inputs in front of {len(mine)} endpoints of row {row.number} "
                        f"({row.source} -> {row.destination} {row.crossing}), {mixed} with destination-domain "
                        f"inputs, argued by no class: {', '.join(c.endpoint() for c in mine[:3])[:160]}")
    for crossing in gated:
        if crossing.row.argument != "or":
            continue
        vectors, error = netlist.idle_vectors(crossing.cell, crossing.port)
        if error or len(vectors) != 1:
            problems.append(f"{crossing.endpoint()}: row {crossing.row.number} argues {crossing.row.argued} as an OR "
                            f"of requests, but {error or f'{len(vectors)} input vectors leave it idle'}")
    return problems


def unargued_classes(rows, document):
    """Classes of the table without their row in the document's table of argued classes."""
    if not document.is_file():
        return [f"no document {document} for the argued classes"]
    text = document.read_text()
    problems = []
    for name in sorted({row.argued for row in rows if row.argued}):
        entry = re.search(rf"^\s*\* - {re.escape(name)}\s*\n((?:\s+- .*\n|\s{{7,}}\S.*\n)+)", text, re.M)
        if not entry or len(re.findall(r"^\s+- \S", entry.group(1), re.M)) < 3:
            problems.append(f"class {name} has no row with its argument in {document.name}")
    return problems


def plant_rows(rows, plant):
    if plant == "unmatched":
        return rows[1:]
    if plant == "unused":
        return rows + [Row(0, "ctrl_clk", "sample_clk", "planted", "no_such_cell", "-", "flag", 10.0, "planted")]
    if plant == "bound":
        first = rows[0]
        return [Row(first.number, first.source, first.destination, first.crossing, first.capture_pattern,
                    first.launch_pattern, first.logic, 0.1, first.reason)] + rows[1:]
    if plant == "argued":
        argued = next((index for index, row in enumerate(rows) if row.argued), None)
        if argued is not None:
            row = rows[argued]
            rows = rows[:argued] + [Row(row.number, row.source, row.destination, row.crossing, row.capture_pattern,
                                        row.launch_pattern, "flag", row.bound, row.reason)] + rows[argued + 1:]
    return rows


def print_run(report, crossings, problems, rows):
    print(f"## {report}")
    print("| row | source | destination | crossing | endpoints | worst (ns) | bound (ns) | verdict | worst endpoint |")
    print("|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        matched = [c for c in crossings if c.row is row]
        if not matched:
            print(f"| {row.number} | {row.source} | {row.destination} | {row.crossing} | 0 | | "
                  f"{row.bound:.3f} | FAIL | |")
            continue
        worst = max(matched, key=lambda c: c.delay)
        verdict = "pass" if worst.delay <= row.bound else "FAIL"
        print(f"| {row.number} | {row.source} | {row.destination} | {row.crossing} | {len(matched)} | "
              f"{worst.delay:.3f} {worst.how} | {row.bound:.3f} | {verdict} | {worst.endpoint()[:70]} |")

    # Logic of one register alone (an inverter) cannot glitch, so it is counted but not flagged
    gated = gated_inputs(crossings)
    several = [c for c in gated if c.inputs > 1]
    argued = [c for c in several if c.row.argued]
    for row in rows:
        mine = sorted((c for c in argued if c.row is row), key=lambda c: c.cell)
        if mine:
            print(f"ARGUED {row.argued}: logic in front of {len(mine)} endpoints of row {row.number} ({row.source} -> "
                  f"{row.destination} {row.crossing}), {sum(c.mixed for c in mine)} with destination-domain inputs: "
                  f"{', '.join(c.endpoint() for c in mine[:3])[:160]}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(crossings)} crossing endpoints, {len(several)} with logic of several inputs in front of a "
          f"synchronizer ({len(argued)} argued) and {len(gated) - len(several)} with logic of one input, "
          f"crossings {'FAILED' if problems else 'within bounds'}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+", type=Path, help="nextpnr --report JSON files with routed.json beside")
    parser.add_argument("--bounds", type=Path, default=ROOT / "flow/crossing_bounds.tsv")
    parser.add_argument("--document", type=Path, default=ROOT / "doc/clock_reset.rst",
                        help="document that argues each class of logic named in the table")
    parser.add_argument("--netlist", type=Path,
                        help="routed.json of another run of the same synthesized netlist, for a report whose run "
                             "wrote none (packing does not depend on the seed or the speed grade)")
    parser.add_argument("--plant", choices=PLANTS, help="corrupt the inputs in memory; the check must then fail")
    parser.add_argument("--list", action="store_true", help="print every crossing endpoint")
    args = parser.parse_args()

    if not args.bounds.is_file():
        print(f"FAIL no bound table {args.bounds}")
        return 1
    rows, table_problems = read_bounds(args.bounds)
    table_problems += unargued_classes(rows, args.document)
    failed = bool(table_problems)
    for problem in table_problems:
        print(f"FAIL {problem}")
    rows = plant_rows(rows, args.plant)

    for report in args.reports:
        try:
            crossings, problems = check(report, rows, args.plant, args.netlist)
        except (CheckError, KeyError, ValueError, json.JSONDecodeError) as error:
            print(f"## {report}\nFAIL {error}\ncrossings FAILED\n")
            failed = True
            continue
        if args.list:
            for c in sorted(crossings, key=lambda c: (c.source, c.destination, c.cell, c.port)):
                print(f"{c.source}\t{c.destination}\t{c.delay:.3f}\t{c.how}\t{len(c.logic)}/{c.inputs}\t{c.capture}\t"
                      f"{' | '.join(sorted(set(c.launch))[:4])}\t{c.row.number if c.row else ''}")
        print_run(report, crossings, problems, rows)
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
