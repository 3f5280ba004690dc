# Actuator floorplan: nextpnr-ecp5 --pre-place flow/floorplan.py, or python3 flow/floorplan.py ROUTED_JSON to check
import os
import re
import sys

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
# meter. The capture's x buffer takes EBR row 22 under the array, its y banks the left of row 70 beside the
# aligner's delay line, and the array's result and psi memories and the solver's store the right end of row 22.
# Left to the placer, the array's multipliers spread over all three DSP rows among the solver's and antenna 1's
# and the router diverged there, and the capture buffers were spread over the whole die (runs/pnr-integration.md,
# runs/pnr-route.md). The processor's memories are left to the placer, because fixed to row 82 they drew the
# control registers down among the actuators, where three of four seeds diverged (runs/pnr-route.md).
UNIT_SITES = (
    ("array.pipeline[0].", "MULT18X18D", [(10, group) for group in range(1, 7)]),
    ("array.pipeline[1].", "MULT18X18D", [(10, group) for group in range(7, 13)]),
    ("feedback_aligner.", "MULT18X18D", [(10, 0), (34, 0), (58, 0)]),
    ("damped_solver.multiply_0", "MULT18X18D", [(34, group) for group in (10, 11, 12)]),
    ("damped_solver.multiply_1", "MULT18X18D", [(58, group) for group in (10, 11, 12)]),
    ("buffers.x_group", "DP16KD", [(22, group) for group in range(1, 9)]),
    ("buffers.y_bank", "DP16KD", [(70, group) for group in range(0, 8)]),
    ("array.result_memory", "DP16KD", [(22, 9), (22, 10)]),
    ("array.psi_memory", "DP16KD", [(22, 11)]),
    ("damped_solver.store", "DP16KD", [(22, 12)]),
)


def unit_sites(kind, groups):
    offsets = MULT_OFFSETS if kind == "MULT18X18D" else EBR_OFFSETS
    return [(GROUP_COLUMNS[group] + offset, row) for row, group in groups for offset in offsets]


# FLOORPLAN=sites (the default) fixes the multipliers and tables to their sites, actuator also keeps every actuator
# cell in its actuator box, and branch keeps each branch's logic in the branch's own box. The static placer spreads
# cells without regard to regions and then searches outward for a legal bel, which on the whole top did not end
# within the time of a run at the two region levels.
LEVEL = os.environ.get("FLOORPLAN", "sites")
if LEVEL not in ("sites", "actuator", "branch"):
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
    return LEVEL == "sites" or inside(actuator_box(antenna), x, y)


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
        if LEVEL != "sites":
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
