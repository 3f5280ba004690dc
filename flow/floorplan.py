# Floorplan: nextpnr-ecp5 --pre-place flow/floorplan.py, or python3 flow/floorplan.py ROUTED_JSON to check
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", "flow/floorplan.py"))))
import unit_utilization  # noqa: E402

# DSP and EBR sites
# Every 9-column group holds four MULT18X18D in each DSP row (columns c, c+1, c+4, c+5) and four DP16KD in each
# EBR row (columns c, c+2, c+4, c+6). The centre spine shifts the groups right of it by two columns.
GROUP_COLUMNS = (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)
MULT_OFFSETS = (0, 1, 4, 5)
EBR_OFFSETS = (0, 2, 4, 6)
UPPER_DSP_ROW = 34
EBR_ROW = 46
LOWER_DSP_ROW = 58

# Antenna k takes four groups. Branch 2j sits above the EBR row in group j with the two left EBR sites, and
# branch 2j+1 below it with the two right ones, so the pair that the first adder level joins shares a group.
# Groups 9 to 12 stay free: router2's congestion maps put the control registers, both configuration crossings and
# the covariance array's right end there, and with antenna 1 in groups 7 to 10 they were packed into its branches.
ACTUATOR_GROUPS = {0: (1, 2, 3, 4), 1: (5, 6, 7, 8)}

# Multipliers and block RAMs of the other units, by cell name prefix, filled in name order into (row, group)
# sites. The covariance array takes DSP row 10 right of group 0, one pipeline in each half, the aligner group 0 of
# all three DSP rows next to the observation link, and the solver the right end of DSP rows 34 and 58. Group 9 of
# rows 34 and 58 and two sites of each solver group stay free for the generator, the capture power and the
# meter. The capture's y banks take the left of row 70 beside the aligner's delay line.
# EBR row 22 is shared by the capture's x buffer, the array's psi memory, the solver's store and the processor's
# memories. The processor sits between the host port and the control registers at about (55, 22), and the fetch
# loop runs from the instruction memory's output through the register file and the next-PC logic back to its
# address, so its memories take groups 5 to 7 under the core. Left to the placer they went to the only free sites,
# 35 to 50 columns away in row 46, and the loop spent 16.9 to 17.6 ns in routing (9858765). The x buffer takes
# the groups around them and the array's result memory moves to row 46 between the solver's multipliers.
# Left to the placer, the array's multipliers spread over all three DSP rows among the solver's and antenna 1's
# and the router diverged there, and the capture buffers were spread over the whole die (runs/pnr-integration.md,
# runs/pnr-route.md). Fixed to row 82 the processor's memories drew the control registers down among the
# actuators, and fixed to group 0 of rows 22 and 46 they drew the processor to the left edge (runs/pnr-route.md).
UNIT_SITES = (
    ("array.pipeline[0].", "MULT18X18D", [(10, group) for group in range(1, 7)]),
    ("array.pipeline[1].", "MULT18X18D", [(10, group) for group in range(7, 13)]),
    ("feedback_aligner.", "MULT18X18D", [(10, 0), (34, 0), (58, 0)]),
    ("damped_solver.multiply_0", "MULT18X18D", [(34, group) for group in (10, 11, 12)]),
    ("damped_solver.multiply_1", "MULT18X18D", [(58, group) for group in (10, 11, 12)]),
    ("buffers.x_group", "DP16KD", [(22, group) for group in (0, 1, 2, 3, 4, 8, 9, 10)]),
    ("buffers.y_bank", "DP16KD", [(70, group) for group in range(0, 8)]),
    ("processor.memory.instruction_memory", "DP16KD", [(22, 5), (22, 6)]),
    ("processor.memory.data_memory", "DP16KD", [(22, 7)]),
    ("array.result_memory", "DP16KD", [(46, 10), (46, 11)]),
    ("array.psi_memory", "DP16KD", [(22, 11)]),
    ("damped_solver.store", "DP16KD", [(22, 12)]),
)


# Flops that time a crossing on their data path alone (flow/crossing_bounds.tsv). Left to the placer, the
# reference sampling flop sat 4.97 to 5.16 ns of routing from its pad against 4.38, MISO's first synchronizer
# flop 5.3 to 6.0 ns against 5.0, and the T4 frame strobe ran 1.4 to 2.9 ns from its sample-domain flops to their
# dac_sclk capture against 1.356 (runs/pnr-route.md). Each input flop goes into the free tile nearest its pad,
# and the T4 launch and capture flops into two neighbouring tiles among the DAC link's logic. The converter SPI
# and level outputs are not fixed here: with their flops and input LUTs fixed at the pads in the lower right
# corner, the processor moved from (48, 24) into antenna 1's actuator and router2 diverged on every seed
# (fca54a1). Their flops are now the output registers of the pads' IOLOGIC (syn_useioff in the RTL).
PAD_FLOPS = (
    ("ref_clk", "in"),
    ("spi_miso", "in"),
)
PAD_DISTANCE = 3

# Output pads whose IOLOGIC register is reset by a copy of its own, which goes into the free tile nearest the pad,
# so that the reset net into the IOLOGIC stays short. The copy before it takes the run across the die.
RESET_PADS = ("bb_train_req",)
STROBE_NETS = ("dac_link.strobe", "dac_link.strobe_writing")
STROBE_TARGET = (118, 78)


def pad_flop(pad, direction, cells, drivers, users):
    """The flop at a pad: the driver of an output pad's data, or the one flop that an input pad's data reaches."""
    io = f"{pad}$tr_io"
    if io not in cells:
        raise RuntimeError(f"floorplan: no pad cell {io}")
    if direction == "out":
        net = next((net for net, pins in users.items() if (io, "I") in pins), None)
        flop = drivers.get(net, (None, None))[0]
        if flop is None or cells[flop] != "TRELLIS_FF":
            raise RuntimeError(f"floorplan: {pad} is not driven by a flop ({flop})")
        return flop
    net = next((net for net, pin in drivers.items() if pin == (io, "O")), None)
    flops = [cell for cell, port in users.get(net, []) if cells[cell] == "TRELLIS_FF"]
    if len(flops) != 1:
        raise RuntimeError(f"floorplan: {pad} reaches {len(flops)} flops, where one is planned")
    return flops[0]


def reset_flop(pad, cells, drivers, users):
    """The flop that drives the LSR of an output pad's IOLOGIC."""
    iologic = f"{pad}$tr_io$IOL"
    if iologic not in cells:
        raise RuntimeError(f"floorplan: {pad} has no IOLOGIC register ({iologic})")
    net = next((net for net, pins in users.items() if (iologic, "LSR") in pins), None)
    flop = drivers.get(net, (None, None))[0]
    if flop is None or cells[flop] != "TRELLIS_FF":
        raise RuntimeError(f"floorplan: the IOLOGIC reset of {pad} is not driven by a flop ({flop})")
    return flop


def lock_flop(ctx, flop, tile, slice_name, index, drivers, users, cells):
    """Fixes a flop, and the LUT that feeds its DI input with it, because the packer pairs the two in one slice
    and a pair with only its flop fixed failed an assertion in the placer's refinement."""
    ctx.cells[flop].setAttr("BEL", f"X{tile[0]}/Y{tile[1]}/{slice_name}.FF{index}")
    for net, pins in users.items():
        if (flop, "DI") in pins:
            lut, port = drivers.get(net, (None, None))
            if lut is None or cells[lut] != "TRELLIS_COMB" or port != "F":
                raise RuntimeError(f"floorplan: the DI input of {flop} comes from {lut}.{port}, not from a LUT")
            ctx.cells[lut].setAttr("BEL", f"X{tile[0]}/Y{tile[1]}/{slice_name}.K{index}")
            return f"{flop} with {lut}"
    return flop


def place_flops(ctx, cells):
    drivers = {}
    users = {}
    for item in ctx.nets:
        net = item.second
        name = str(item.first)
        if net.driver.cell is not None:
            drivers[name] = (str(net.driver.cell.name), str(net.driver.port))
        pins = []
        iterator = iter(net.users)
        while True:
            try:
                user = next(iterator)
            except StopIteration:
                break
            if user.cell is not None:
                pins.append((str(user.cell.name), str(user.port)))
        users[name] = pins

    free = {}
    pads = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind == "TRELLIS_FF" and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            free.setdefault((loc.x, loc.y), []).append(str(bel))
        elif kind == "TRELLIS_IO":
            bound = ctx.getBoundBelCell(bel)
            if bound is not None:
                loc = ctx.getBelLocation(bel)
                pads[str(bound.name)] = (loc.x, loc.y)
    for item in ctx.cells:
        if str(item.second.type) != "TRELLIS_IO" or str(item.first) in pads:
            continue
        iterator = iter(item.second.attrs)
        while True:
            try:
                attr = next(iterator)
            except StopIteration:
                break
            if str(attr.first) == "BEL":
                match = re.match(r"X(\d+)/Y(\d+)/", str(attr.second))
                if match:
                    pads[str(item.first)] = (int(match.group(1)), int(match.group(2)))

    taken = set()

    def nearest_tile(target, need):
        options = sorted((abs(x - target[0]) + abs(y - target[1]), x, y) for (x, y), bels in free.items()
                         if (x, y) not in taken and len(bels) >= need)
        if not options:
            raise RuntimeError(f"floorplan: no free tile near {target}")
        return options[0]

    pad_list = [(pad, pad_flop(pad, direction, cells, drivers, users)) for pad, direction in PAD_FLOPS]
    pad_list += [(pad, reset_flop(pad, cells, drivers, users)) for pad in RESET_PADS]
    for pad, flop in pad_list:
        where = pads.get(f"{pad}$tr_io")
        if where is None:
            raise RuntimeError(f"floorplan: pad {pad} has no site")
        distance, x, y = nearest_tile(where, 1)
        if distance > PAD_DISTANCE:
            raise RuntimeError(f"floorplan: the free tile nearest {pad} is {distance} tiles away")
        taken.add((x, y))
        locked = lock_flop(ctx, flop, (x, y), "SLICEA", 0, drivers, users, cells)
        print(f"floorplan: {locked} at X{x}/Y{y}/SLICEA, {distance} tiles from {pad} at X{where[0]}/Y{where[1]}")

    # T4: launch flops in one tile, their capture flops in the next tile to the right
    launch = []
    capture = []
    for net in STROBE_NETS:
        if net not in drivers or cells[drivers[net][0]] != "TRELLIS_FF":
            raise RuntimeError(f"floorplan: {net} is not driven by a flop")
        flops = [cell for cell, port in users[net] if cells[cell] == "TRELLIS_FF"]
        if len(flops) != 1 or len(users[net]) != 1:
            raise RuntimeError(f"floorplan: {net} has {len(users[net])} loads, where one capture flop is planned")
        launch.append(drivers[net][0])
        capture.append(flops[0])
    options = sorted((abs(x - STROBE_TARGET[0]) + abs(y - STROBE_TARGET[1]), x, y) for (x, y), bels in free.items()
                     if (x, y) not in taken and (x + 1, y) not in taken and len(bels) >= 8
                     and len(free.get((x + 1, y), [])) >= 8)
    if not options:
        raise RuntimeError("floorplan: no pair of free tiles for the T4 flops")
    _, x, y = options[0]
    for flops, tile, slots in ((launch, (x, y), (("SLICEA", 0), ("SLICEB", 0))),
                               (capture, (x + 1, y), (("SLICEA", 0), ("SLICEA", 1)))):
        taken.add(tile)
        for flop, (slice_name, index) in zip(flops, slots):
            locked = lock_flop(ctx, flop, tile, slice_name, index, drivers, users, cells)
            print(f"floorplan: {locked} at X{tile[0]}/Y{tile[1]}/{slice_name} (T4)")


# Sample-domain regions
# FLOORPLAN=sample holds the sample-domain logic of four units in boxes next to their multipliers, block RAMs and
# pads. A cell belongs to a unit by the RTL file in its source attribute, or else by its name for flops and by its
# loads for logic (flow/unit_utilization.py), because ABC names LUTs after nets and hundreds of them change units
# between netlists. The same rules, with the clock of the flops in place of the file, give each cell its domain.
# The alarm gathering is the sample side of the event_sync instance sample_alarm_crossing, whose file the adapt
# alarms share, so its domain tells the two apart.
REGION_FILES = (
    (r"rtl/adapt/meter\.sv", "meter"),
    (r"rtl/adapt/capture\.sv", "capture"),
    (r"rtl/ctrl/protection\.sv", "protection"),
    (r"rtl/ctrl/event_sync\.sv", "alarm"),
)
REGION_PREFIXES = (
    ("interleaved_meter.", "meter"),
    ("buffers.", "capture"),
    ("guard.", "protection"),
    ("sample_alarm_crossing.", "alarm"),
)
SAMPLE_CLOCK = re.compile(r"(^|\$)sample_clk$")
CLOCK_PORTS = ("CLK", "WCK", "CLK0")

# Slice boxes (x0, y0, x1, y1), and the DSP and EBR sites of the meter and the capture beside them
SAMPLE_REGIONS = {
    "meter": (52, 23, 77, 51),
    "capture": (40, 35, 51, 45),
    "protection": (22, 17, 25, 20),
    "alarm": (34, 29, 37, 33),
}
SAMPLE_SITES = (
    ("meter", "MULT18X18D", [(87, 34), (88, 34)]),
    ("meter", "DP16KD", [(73, 22), (75, 22)]),
    ("capture", "MULT18X18D", [(87, 58), (88, 58)]),
)
HELD_KINDS = ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW")

# SAMPLE_UNITS=capture,alarm holds some of the units only
SAMPLE_UNITS = os.environ.get("SAMPLE_UNITS", ",".join(SAMPLE_REGIONS)).split(",")
if not set(SAMPLE_UNITS) <= set(SAMPLE_REGIONS):
    raise RuntimeError(f"floorplan: unknown SAMPLE_UNITS={','.join(SAMPLE_UNITS)}")
SAMPLE_REGIONS = {unit: box for unit, box in SAMPLE_REGIONS.items() if unit in SAMPLE_UNITS}
SAMPLE_SITES = tuple(entry for entry in SAMPLE_SITES if entry[0] in SAMPLE_UNITS)


def region_source(cell):
    unit = unit_utilization.unit_of_source(cell, REGION_FILES)
    if unit:
        return unit
    return "other" if unit_utilization.unit_of_source(cell) else None


def region_name(name):
    return next((unit for prefix, unit in REGION_PREFIXES if name.startswith(prefix)), "other")


def held_cells(cells, net_names):
    """Unit of every cell that a sample-domain region holds. Flops that feed block RAMs alone are left out, so
    that each write register copy can sit at its own RAM. Carry chains, LUT and flop pairs and LUT RAM slices are
    held whole when any of their cells is, because the packer places each as one cluster."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    loads[bit].append((name, port))

    def domain(cell):
        if cell["type"] == "DP16KD":
            return "ram"
        clocks = [bit for port in CLOCK_PORTS for bit in cell["connections"].get(port, []) if isinstance(bit, int)]
        if not clocks:
            return None
        if cell["type"] == "TRELLIS_FF":
            targets = [cells[load]["type"] for bit in cell["connections"].get("Q", []) if isinstance(bit, int)
                       for load, _ in loads[bit]]
            if targets and all(kind == "DP16KD" for kind in targets):
                return "ram"
        return "sample" if SAMPLE_CLOCK.search(net_names.get(clocks[0], "")) else "other"

    units, _ = unit_utilization.attribute(cells, source=region_source, by_name=region_name)
    domains, _ = unit_utilization.attribute(cells, source=domain, by_name=lambda name: "other")

    # clusters
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    def join(first, second):
        a, b = root(first), root(second)
        if a != b:
            parent[a] = b

    lutram = {}
    for name, cell in cells.items():
        if cell["type"] not in HELD_KINDS:
            continue
        for port in ("FCI", "DI"):
            for bit in cell["connections"].get(port, []):
                source = drivers.get(bit)
                if isinstance(bit, int) and source and cells[source[0]]["type"] == "TRELLIS_COMB":
                    join(name, source[0])
        match = re.match(r"(.*)\$(DPRAM_COMB|RAMW_BLOCK|RAMW_SLICE)", name)
        if match:
            join(name, lutram.setdefault(match.group(1), name))

    held = {}
    for name, cell in cells.items():
        if cell["type"] in HELD_KINDS and units[name] in SAMPLE_REGIONS and domains[name] == "sample":
            held.setdefault(root(name), collections.Counter())[units[name]] += 1
    result = {}
    for name, cell in cells.items():
        if cell["type"] in HELD_KINDS:
            votes = held.get(root(name))
            if votes:
                result[name] = max(sorted(votes), key=votes.get)
    return result


def netlist_from_ctx(ctx):
    """The packed design in the form of a JSON netlist (type, source attribute, mode, connections) and the name of
    every numbered net, for the unit rules above."""
    numbers = {}
    cells = {}
    for item in ctx.cells:
        cell = item.second
        name = str(item.first)
        attributes = {}
        for attribute in cell.attrs:
            if str(attribute.first) == "src":
                attributes["src"] = str(attribute.second)
        parameters = {}
        for parameter in cell.params:
            if str(parameter.first) == "MODE":
                parameters["MODE"] = str(parameter.second).strip()
        connections = {}
        directions = {}
        for port in cell.ports:
            net = port.second.net
            if net is None:
                continue
            net_name = str(net.name)
            bit = numbers.setdefault(net_name, len(numbers) + 2)
            connections[str(port.first)] = [bit]
            kind = str(port.second.type)
            directions[str(port.first)] = ("output" if kind.endswith("PORT_OUT") else
                                           "input" if kind.endswith("PORT_IN") else "inout")
        cells[name] = {"type": str(cell.type), "attributes": attributes, "parameters": parameters,
                       "connections": connections, "port_directions": directions}
    return cells, {bit: name for name, bit in numbers.items()}


def unit_sites(kind, groups):
    offsets = MULT_OFFSETS if kind == "MULT18X18D" else EBR_OFFSETS
    return [(GROUP_COLUMNS[group] + offset, row) for row, group in groups for offset in offsets]


# FLOORPLAN=sites (the default) fixes the multipliers and tables to their sites, actuator also keeps every actuator
# cell in its actuator box, and branch keeps each branch's logic in the branch's own box. sample keeps the sites and
# adds the sample-domain regions above. The static placer spreads
# cells without regard to regions and then searches outward for a legal bel, which on the whole top did not end
# within the time of a run at the two region levels.
LEVEL = os.environ.get("FLOORPLAN", "sites")
if LEVEL not in ("sites", "actuator", "branch", "sample"):
    raise RuntimeError(f"floorplan: unknown FLOORPLAN={LEVEL}")

BRANCH_CELL = re.compile(r"^(?P<actuator>(?:antennas\[(?P<antenna>\d+)\]\.gmp\.)?)branch\[(?P<branch>\d)\]\.")


def branch_box(antenna, branch):
    """Slice rectangle (x0, y0, x1, y1) of a branch, its MULT18X18D sites and its DP16KD sites."""
    column = GROUP_COLUMNS[ACTUATOR_GROUPS[antenna][branch // 2]]
    if branch % 2 == 0:
        box = (column, UPPER_DSP_ROW, column + 8, EBR_ROW - 1)
        mults = [(column + offset, UPPER_DSP_ROW) for offset in MULT_OFFSETS]
        ebrs = [(column + offset, EBR_ROW) for offset in EBR_OFFSETS[:2]]
    else:
        box = (column, EBR_ROW + 1, column + 8, LOWER_DSP_ROW)
        mults = [(column + offset, LOWER_DSP_ROW) for offset in MULT_OFFSETS]
        ebrs = [(column + offset, EBR_ROW) for offset in EBR_OFFSETS[2:]]
    return box, mults, ebrs


def actuator_box(antenna):
    groups = ACTUATOR_GROUPS[antenna]
    return (GROUP_COLUMNS[groups[0]], UPPER_DSP_ROW, GROUP_COLUMNS[groups[-1]] + 8, LOWER_DSP_ROW)


def classify(name, standalone):
    """(antenna, branch) of an actuator cell, branch None for the shared logic; None for any other cell.
    In a netlist whose top is the actuator itself every cell belongs to antenna 0."""
    match = BRANCH_CELL.match(name)
    if match:
        return int(match.group("antenna") or 0), int(match.group("branch"))
    match = re.match(r"^antennas\[(\d+)\]\.gmp\.", name)
    if match:
        return int(match.group(1)), None
    return (0, None) if standalone else None


def actuator_prefixes(names):
    """Antenna of each actuator in the netlist by its name prefix, which is empty when the top is an actuator."""
    found = {}
    for name in names:
        match = BRANCH_CELL.match(name)
        if match:
            found[match.group("actuator")] = int(match.group("antenna") or 0)
    return found


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def allowed(antenna, branch, kind, x, y):
    if branch is not None:
        box, mults, ebrs = branch_box(antenna, branch)
        if kind == "MULT18X18D":
            return (x, y) in mults
        if kind == "DP16KD":
            return (x, y) in ebrs
        if LEVEL == "branch":
            return inside(box, x, y)
    return LEVEL in ("sites", "sample") or inside(actuator_box(antenna), x, y)


def constrain(ctx):
    sites = {"MULT18X18D": {}, "DP16KD": {}}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in sites:
            loc = ctx.getBelLocation(bel)
            sites[kind][(loc.x, loc.y)] = bel

    # nextpnr's cell map iterator cannot be handed to a comprehension, so a plain loop reads it
    cells = {}
    for item in ctx.cells:
        cells[str(item.first)] = str(item.second.type)
    prefixes = actuator_prefixes(cells)
    standalone = "" in prefixes
    antennas = sorted(set(prefixes.values()))
    if not antennas:
        raise RuntimeError("floorplan: no actuator branch cells in the netlist")
    unknown = [antenna for antenna in antennas if antenna not in ACTUATOR_GROUPS]
    if unknown:
        raise RuntimeError(f"floorplan: no site groups for antenna {unknown}")

    # regions
    for antenna in antennas:
        ctx.createRectangularRegion(f"actuator{antenna}", *actuator_box(antenna))
        for branch in range(8):
            region = f"actuator{antenna}_branch{branch}"
            box, mults, ebrs = branch_box(antenna, branch)
            ctx.createRectangularRegion(region, *box)
            for kind, places in (("MULT18X18D", mults), ("DP16KD", ebrs)):
                for place in places:
                    if place not in sites[kind]:
                        raise RuntimeError(f"floorplan: no {kind} site at X{place[0]}/Y{place[1]}")
                    ctx.addBelToRegion(region, sites[kind][place])

    # cells
    counts = {}
    hard = {}
    for name, kind in cells.items():
        owner = classify(name, standalone)
        if owner is None:
            continue
        antenna, branch = owner
        region = f"actuator{antenna}" if branch is None or LEVEL != "branch" else f"actuator{antenna}_branch{branch}"
        if LEVEL in ("actuator", "branch"):
            ctx.constrainCellToRegion(name, region)
        counts.setdefault(region, {}).setdefault(kind, 0)
        counts[region][kind] += 1
        if branch is not None and kind in sites:
            hard.setdefault((antenna, branch, kind), []).append(name)

    # fixed multipliers and tables
    for (antenna, branch, kind), names in sorted(hard.items()):
        _, mults, ebrs = branch_box(antenna, branch)
        places = mults if kind == "MULT18X18D" else ebrs
        for name, place in zip(sorted(names), places):
            ctx.cells[name].setAttr("BEL", str(sites[kind][place]))

    # multipliers and block RAMs of the other units
    for prefix, site_kind, groups in UNIT_SITES:
        names = sorted(name for name, kind in cells.items() if kind == site_kind and name.startswith(prefix))
        places = unit_sites(site_kind, groups)
        if len(names) > len(places):
            raise RuntimeError(f"floorplan: {len(names)} {site_kind} of {prefix} for {len(places)} sites")
        for name, place in zip(names, places):
            if place not in sites[site_kind]:
                raise RuntimeError(f"floorplan: no {site_kind} site at X{place[0]}/Y{place[1]}")
            ctx.cells[name].setAttr("BEL", str(sites[site_kind][place]))
        if names:
            print(f"floorplan: {prefix}: {len(names)} {site_kind} in {len(places)} sites")

    place_flops(ctx, cells)
    if LEVEL == "sample":
        constrain_sample(ctx, sites)

    for region in sorted(counts):
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts[region].items()))
        print(f"floorplan ({LEVEL}): {region}: {summary}")
    for antenna in antennas:
        for branch in range(8):
            mults = len(hard.get((antenna, branch, "MULT18X18D"), []))
            ebrs = len(hard.get((antenna, branch, "DP16KD"), []))
            if (mults, ebrs) != (4, 2):
                raise RuntimeError(f"floorplan: antenna {antenna} branch {branch} has {mults} MULT18X18D and {ebrs} "
                                   "DP16KD, where the plan has sites for 4 and 2")


def sample_units(cells, net_names):
    """Held cells by unit, and the multipliers and block RAMs of the units with planned sites."""
    held = held_cells(cells, net_names)
    units, _ = unit_utilization.attribute(cells, source=region_source, by_name=region_name)
    hard = {}
    for unit, kind, places in SAMPLE_SITES:
        names = sorted(name for name, cell in cells.items() if cell["type"] == kind and units[name] == unit)
        if len(names) > len(places):
            raise RuntimeError(f"floorplan: {len(names)} {kind} of the {unit} for {len(places)} sites")
        hard[(unit, kind)] = list(zip(names, places))
    return held, hard


def constrain_sample(ctx, sites):
    cells, net_names = netlist_from_ctx(ctx)
    held, hard = sample_units(cells, net_names)

    tiles = collections.Counter()
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "TRELLIS_COMB":
            loc = ctx.getBelLocation(bel)
            for unit, box in SAMPLE_REGIONS.items():
                if inside(box, loc.x, loc.y):
                    tiles[unit] += 1
    for unit, box in SAMPLE_REGIONS.items():
        ctx.createRectangularRegion(f"sample_{unit}", *box)
    for name, unit in held.items():
        ctx.constrainCellToRegion(name, f"sample_{unit}")

    for (unit, kind), pairs in hard.items():
        for name, place in pairs:
            if place not in sites[kind]:
                raise RuntimeError(f"floorplan: no {kind} site at X{place[0]}/Y{place[1]}")
            ctx.cells[name].setAttr("BEL", str(sites[kind][place]))
        print(f"floorplan (sample): {unit}: {len(pairs)} {kind} fixed")

    for unit, box in SAMPLE_REGIONS.items():
        kinds = collections.Counter(cells[name]["type"] for name, owner in held.items() if owner == unit)
        logic = kinds["TRELLIS_COMB"]
        if logic == 0 or tiles[unit] == 0:
            raise RuntimeError(f"floorplan: no {unit} cells or no slices in its region {box}")
        print(f"floorplan (sample): {unit} in X{box[0]}..{box[2]}/Y{box[1]}..{box[3]}: {logic} LUT cells and "
              f"{kinds['TRELLIS_FF']} flops for {tiles[unit]} LUT sites, {100 * logic / tiles[unit]:.0f} % "
              f"and {100 * kinds['TRELLIS_FF'] / tiles[unit]:.0f} % full")


def check_sample(cells, net_names):
    """Every held sample-domain cell inside its unit's region and the units' multipliers and RAMs on their sites."""
    held, hard = sample_units(cells, net_names)
    faults = []
    found = collections.Counter()
    for name, unit in held.items():
        bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        found[unit] += 1
        if not match or not inside(SAMPLE_REGIONS[unit], int(match.group(1)), int(match.group(2))):
            faults.append(f"{name} ({unit}) at {bel or 'no site'}, outside {SAMPLE_REGIONS[unit]}")
    for (unit, kind), pairs in hard.items():
        for name, place in pairs:
            match = re.match(r"X(\d+)/Y(\d+)/", cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
            if not match or (int(match.group(1)), int(match.group(2))) != place:
                faults.append(f"{name} ({kind}) not at X{place[0]}/Y{place[1]}")
    for unit in SAMPLE_REGIONS:
        if not found[unit]:
            faults.append(f"no held cell of the {unit}")
    outside = collections.Counter(fault.split("(")[1].split(")")[0] for fault in faults if " outside " in fault)
    print("sample regions: " + ", ".join(f"{unit} {found[unit] - outside[unit]} of {found[unit]} inside"
                                         for unit in SAMPLE_REGIONS))
    return faults


def check_flops(cells):
    """The pad flops within PAD_DISTANCE tiles of their pads and the T4 capture flops next to their launch flops."""
    drivers = {}
    users = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    users.setdefault(bit, []).append((name, port))

    def where(name):
        match = re.match(r"X(\d+)/Y(\d+)/", cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
        return (int(match.group(1)), int(match.group(2))) if match else None

    faults = []
    for pad, direction in PAD_FLOPS:
        io = f"{pad}$tr_io"
        if io not in cells:
            faults.append(f"no pad cell {io}")
            continue
        if direction == "out":
            flops = [drivers.get(bit, (None,))[0] for bit in cells[io]["connections"].get("I", [])]
        else:
            flops = [cell for bit in cells[io]["connections"].get("O", []) for cell, _ in users.get(bit, [])
                     if cells[cell]["type"] == "TRELLIS_FF"]
        if len(flops) != 1 or flops[0] is None or cells[flops[0]]["type"] != "TRELLIS_FF":
            faults.append(f"{pad}: {flops} where one flop is planned")
            continue
        a, b = where(io), where(flops[0])
        if a is None or b is None or abs(a[0] - b[0]) + abs(a[1] - b[1]) > PAD_DISTANCE:
            faults.append(f"{flops[0]} at {b}, more than {PAD_DISTANCE} tiles from {pad} at {a}")
    for pad in RESET_PADS:
        iologic = f"{pad}$tr_io$IOL"
        if iologic not in cells:
            faults.append(f"no IOLOGIC register {iologic}")
            continue
        flops = [drivers.get(bit, (None,))[0] for bit in cells[iologic]["connections"].get("LSR", [])]
        if len(flops) != 1 or flops[0] is None or cells[flops[0]]["type"] != "TRELLIS_FF":
            faults.append(f"{pad}: IOLOGIC reset from {flops}, where one flop is planned")
            continue
        a, b = where(f"{pad}$tr_io"), where(flops[0])
        if a is None or b is None or abs(a[0] - b[0]) + abs(a[1] - b[1]) > PAD_DISTANCE:
            faults.append(f"{flops[0]} at {b}, more than {PAD_DISTANCE} tiles from {pad} at {a}")
    names = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("Q", []):
                names[bit] = name
    for net in STROBE_NETS:
        found = False
        for name, cell in cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            for port in ("M", "DI"):
                for bit in cell["connections"].get(port, []):
                    source = names.get(bit)
                    if source and source.startswith(net + "_"):
                        found = True
                        a, b = where(source), where(name)
                        if a is None or b is None or abs(a[0] - b[0]) + abs(a[1] - b[1]) > 1:
                            faults.append(f"T4: {name} at {b} is not next to {source} at {a}")
        if not found:
            faults.append(f"T4: no capture flop of {net} found")
    return faults


def check(path):
    """Placement of every actuator cell in a routed or placed JSON against its region; returns the faults."""
    import json

    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if "top" in module.get("attributes", {})]
    cells = (tops[0] if tops else next(iter(design["modules"].values())))["cells"]
    faults = []
    checked = 0
    prefixes = actuator_prefixes(cells)
    antennas = set(prefixes.values())
    for name, cell in cells.items():
        owner = classify(name, "" in prefixes)
        if owner is None:
            for prefix, site_kind, groups in UNIT_SITES:
                if cell["type"] == site_kind and name.startswith(prefix):
                    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
                    match = re.match(r"X(\d+)/Y(\d+)/", bel)
                    if not match or (int(match.group(1)), int(match.group(2))) not in unit_sites(site_kind, groups):
                        faults.append(f"{name} ({site_kind}) at {bel or 'no site'}, outside the sites of {prefix}")
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            faults.append(f"{name}: not placed")
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            faults.append(f"{name}: unparsed bel {bel}")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        checked += 1
        if not allowed(*owner, cell["type"], x, y):
            faults.append(f"{name} ({cell['type']}) at {bel}, outside antenna {owner[0]} branch {owner[1]}")
    if not antennas or checked == 0:
        faults.append("no placed actuator cell found")
    print(f"{path}: {checked} actuator cells of antennas {sorted(antennas)} checked, {len(faults)} outside")
    faults += check_flops(cells)
    if LEVEL == "sample":
        module = tops[0] if tops else next(iter(design["modules"].values()))
        net_names = {}
        for net, entry in module.get("netnames", {}).items():
            for bit in entry["bits"]:
                if isinstance(bit, int) and (bit not in net_names or net.startswith("$glbnet$")):
                    net_names[bit] = net
        faults += check_sample(cells, net_names)
    return faults


if "ctx" in globals():
    constrain(ctx)  # noqa: F821 (nextpnr's context)
elif __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: python3 flow/floorplan.py ROUTED_JSON ...")
    faults = []
    for path in sys.argv[1:]:
        faults += check(path)
    for fault in faults[:20]:
        print("FAIL", fault)
    sys.exit(1 if faults else 0)
