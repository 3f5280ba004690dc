# Sample-domain regions after placement: nextpnr-ecp5 --pre-route flow/region_repair.py
# The annealer checks the region of the cell it moves but not of the cell it swaps out of the way, so a few held
# cells leave their regions during refinement (29 of 4,589 on one run). Each is moved back to the free bel of its
# kind inside its region nearest to where the annealer put it, or else swapped with the nearest unheld cell there.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", "flow/region_repair.py"))))
import floorplan  # noqa: E402


def restore(ctx):
    cells, net_names = floorplan.netlist_from_ctx(ctx)
    held = floorplan.held_cells(cells, net_names)

    sites = {}
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        for unit, box in floorplan.SAMPLE_REGIONS.items():
            if floorplan.inside(box, loc.x, loc.y):
                sites.setdefault((unit, str(ctx.getBelType(bel))), []).append(((loc.x, loc.y), bel))

    # A flop fed through DI takes its data from the LUT of its own slice, so neither of the two may move alone.
    fixed = set()
    for item in ctx.cells:
        for attribute in item.second.attrs:
            if str(attribute.first) == "BEL":
                fixed.add(str(item.first))
    luts = {bit: name for name, cell in cells.items() for bit in cell["connections"].get("F", [])}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and cell["connections"].get("DI"):
            fixed.add(name)
            fixed.update(luts[bit] for bit in cell["connections"]["DI"] if bit in luts)

    def try_bel(cell, old, bel):
        """Binds the cell at bel, swapping out an unheld cell there, and keeps it if both sites stay legal."""
        other = ctx.getBoundBelCell(bel)
        if other is not None and (str(other.name) in held or str(other.name) in fixed):
            return False
        ctx.unbindBel(old)
        if other is not None:
            ctx.unbindBel(bel)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821 (nextpnr's strength)
        if other is not None:
            ctx.bindBel(old, other, STRENGTH_WEAK)  # noqa: F821
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            return True
        ctx.unbindBel(bel)
        if other is not None:
            ctx.unbindBel(old)
            ctx.bindBel(bel, other, STRENGTH_WEAK)  # noqa: F821
        ctx.bindBel(old, cell, STRENGTH_WEAK)  # noqa: F821
        return False

    # free sites first, then swaps with unheld cells
    moved = 0
    stuck = []
    for name, unit in sorted(held.items()):
        cell = ctx.cells[name]
        old = cell.bel
        if old is None:
            stuck.append(f"{name}: not placed")
            continue
        where = ctx.getBelLocation(old)
        if floorplan.inside(floorplan.SAMPLE_REGIONS[unit], where.x, where.y):
            continue
        if name in fixed:
            stuck.append(f"{name} ({unit}) at X{where.x}/Y{where.y}, paired with its slice")
            continue
        options = sorted(sites.get((unit, cells[name]["type"]), []),
                         key=lambda site: abs(site[0][0] - where.x) + abs(site[0][1] - where.y))
        if any(ctx.checkBelAvail(bel) and try_bel(cell, old, bel) for _, bel in options) or \
                any(not ctx.checkBelAvail(bel) and try_bel(cell, old, bel) for _, bel in options):
            moved += 1
        else:
            stuck.append(f"{name} ({unit}) at X{where.x}/Y{where.y}")
    print(f"region repair: {moved} held cells moved back into their regions, {len(stuck)} left outside")
    for line in stuck[:20]:
        print(f"region repair: left outside {line}")


if "ctx" in globals():
    restore(ctx)  # noqa: F821 (nextpnr's context)
