# Floorplan

By default only the two actuators are floorplanned. The four MULT18X18D and two DP16KD of every actuator
branch are fixed to one group of DSP and EBR sites, and the branches of an antenna sit in four neighbouring
groups, so the placer pulls each branch's registers and logic towards its own sites. Boxes that hold the
actuator logic itself are defined too, but the flow does not apply them yet (see Levels). The covariance array,
capture buffers, links, aligner, table generator and control logic are left to the placer, unless the sample
level below holds the sample-domain units. `flow/pnr.sh` applies the plan with
`nextpnr-ecp5 --pre-place flow/floorplan.py`, and `python3 flow/floorplan.py ROUTED_JSON` checks a placed or
routed design against it.

## Why

The 64 actuator multipliers must sit beside their tables. Without a plan the placer spread them up to 100 columns
from their operand registers, and the sample clock was lost on that routing. Each multiplier now registers both
operands and its product inside the MULT18X18D, so every path into and out of it is one hop from a fabric
register. The plan keeps those hops short.

## Sites of the LFE5U-85F

The DSP and EBR sites lie in rows with no logic slices. Every row has 13 groups of 9 columns, and a group holds
four MULT18X18D in a DSP row or four DP16KD in an EBR row.

| rows (y) | site | per row | columns inside a group starting at c |
|---|---|---|---|
| 10, 34, 58 | MULT18X18D | 52 | c, c+1, c+4, c+5 |
| 22, 46, 70, 82 | DP16KD | 52 | c, c+2, c+4, c+6 |

The groups start at c = 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114. The centre spine (x = 65 to 68)
has slices but no DSP or EBR sites. These figures were read from `ctx.getBels()` in nextpnr, and the
`--pre-place` script stops if an expected site is missing.

## Sites and boxes

Both actuators use DSP rows 34 and 58 and the EBR row 46 between them, in the lower half of the die where the
baseband receiver (bank 6, left) and the DAC transmitter (bank 3, right) are. Antenna 0 takes groups 1 to 4 and
antenna 1 groups 5 to 8. In group j of an antenna, branch 2j sits above the EBR row and branch 2j+1 below it,
so the two products that the first adder level joins come from the same group.

Groups 9 to 12 (x from 87) are left to the control registers, the two configuration crossings and the right end
of the covariance array. With antenna 1 in groups 7 to 10, router2's congestion maps (runs/pnr-structure.md) put
90 % of the overuse of every diverging seed between x = 81 and 116, where those cells were packed among antenna
1's branch logic, while the columns left of x = 20 stayed empty.

| cells | MULT18X18D | DP16KD | branch box (x, y) |
|---|---|---|---|
| branch 2j | row 34: c, c+1, c+4, c+5 | row 46: c, c+2 | c..c+8, 34..45 |
| branch 2j+1 | row 58: c, c+1, c+4, c+5 | row 46: c+4, c+6 | c..c+8, 47..58 |
| all of antenna 0 | | | actuator box 13..48, 34..58 |
| all of antenna 1 | | | actuator box 49..86, 34..58 |

Here c is the first column of group j, so for antenna 0 branch 5 (j = 2, c = 31) the multipliers are at
X31/Y58, X32/Y58, X35/Y58 and X36/Y58 and the tables at X35/Y46 and X37/Y46.

```
  x:    13       22       31       40    |    49       58    |  69       78    86
y=34  [M b0]   [M b2]   [M b4]   [M b6]  |  [M b0]   [M b2]  |  [M b4]   [M b6]       DSP row
      b0       b2       b4       b6      |   b0       b2     |   b4       b6          slices 35..45
y=46  [E b0|b1][E b2|b3][E b4|b5][E b6|b7]| [E b0|b1][E b2|b3]| [E b4|b5][E b6|b7]    EBR row
      b1       b3       b5       b7      |   b1       b3     |   b5       b7          slices 47..57
y=58  [M b1]   [M b3]   [M b5]   [M b7]  |  [M b1]   [M b3]  |  [M b5]   [M b7]       DSP row
      |<-------- antenna 0 ------------->|  |<------ antenna 1, across the spine ---->|
```
The multipliers of a branch take their four sites in the order of their cell names, and the two tables theirs.
A cell belongs to branch b when its name starts with `antennas[k].gmp.branch[b].` and to the actuator when it
starts with `antennas[k].gmp.`. In an out-of-context netlist of one actuator the same rules apply without the
`antennas[k].gmp.` prefix, and every other cell belongs to antenna 0.

## Levels

The environment variable FLOORPLAN selects how tightly the logic is held. Both the `--pre-place` script and the
check read it.

| FLOORPLAN | multipliers and tables | branch logic | shared actuator logic | sample-domain units |
|---|---|---|---|---|
| sites (default) | fixed to their sites | free | free | free |
| actuator | fixed to their sites | actuator box | actuator box | free |
| branch | fixed to their sites | branch box | actuator box | free |
| sample | fixed to their sites | free | free | unit regions (below) |

The static placer ignores regions while it spreads the cells and only afterwards searches outward for a legal
bel inside each cell's region. On the whole top that search did not end within the time of a run at either
box level, so the default holds only the sites. Out of context, with one actuator alone, the actuator level
places and routes, while the branch level stops in legalisation. The figures are in the run record of the
floorplan.

## Sizes

A branch box has 11 slice rows of 9 columns, which is 792 LUTs and 792 flip-flops. A branch needs about 323
to 395 LUT cells (carry halves included) and 144 flip-flops, so its box is about half full. An actuator box
has 22 slice rows of 36 columns (6,336 LUTs), and an actuator uses about 4,300 to 4,600 LUT cells and 2,800
flip-flops in it. The unconstrained units may also use the free slices inside these boxes.

The two actuators take 64 of the 104 MULT18X18D in rows 34 and 58 and 32 of the 52 DP16KD in row 46. Row 10 and
five groups of each of rows 34 and 58 (92 multipliers) and 176 EBR remain for the rest of the design, which
needs 52 multipliers and 80 EBR.

## Sample-domain regions

On grade 7 the sample_clk limit moves between the alarm gathering, the capture's power compare, the meter's
control and sum write and the protection, all of which the placer spreads across the die. FLOORPLAN=sample keeps
the sites level and holds the sample-domain logic of these four units in rectangles, and
`FLOORPLAN=sample python3 flow/floorplan.py ROUTED_JSON` fails for every held cell that lies outside its rectangle.

A cell belongs to a unit by the RTL file named in its source attribute (meter.sv, capture.sv, protection.sv,
event_sync.sv), and a cell whose attribute names no file of any unit by its name if it is a flop and by the units
of its loads if it is logic, with the rules of `flow/unit_utilization.py`. Names alone would not do, because ABC
names a LUT after one of its nets and yosys a flop after its output net, so the gather flops of the alarm crossing
are called `clocks.…`, `guard.…` or `baseband_link.…`. The same rules with the flop's clock in place of the file
give the domain, and only sample_clk cells are held. This also separates the alarm gathering from the adapt
alarms, which share event_sync.sv. Flops whose only loads are block RAMs stay free, so that the capture's write
register copies sit at their own x groups and y banks. Carry chains, LUT and flop pairs and LUT RAM slices are
held whole, because the packer places each as one cluster.

| unit | region (x, y) | held LUT cells | held flops | LUT sites | fill (LUT, FF) | fixed sites |
|---|---|---|---|---|---|---|
| meter | 52..77, 23..51 | 2,062 | 1,574 | 5,616 | 37 %, 28 % | MULT18X18D X87/Y34, X88/Y34; DP16KD X73/Y22, X75/Y22 |
| capture | 40..51, 35..45 | 327 | 407 | 1,056 | 31 %, 39 % | MULT18X18D X87/Y58, X88/Y58 |
| protection | 22..25, 17..20 | 36 | 41 | 128 | 28 %, 32 % | |
| alarm gathering | 34..37, 29..33 | 56 | 48 | 160 | 35 %, 30 % | |

The counts are those of release 2.0's netlist. LUT cells include carry halves and the 228 LUT RAM cells of the
meter, and the meter also holds 38 TRELLIS_RAMW. Each region is centred where the static placer put the unit
without regions, and its size keeps the unit itself at or below half of the region's LUT and flop sites. The
region is not exclusive, so the placer fills the rest with other logic (an actuator's branches, in the meter's
case). The meter's sum memory and the capture's squares are fixed next to their regions, where the placer put
them before. The only free multipliers are in group 9 of rows 34 and 58, so the squares sit 10 to 36 columns from
the logic they feed, one registered hop each.

The static placer's simulated annealing checks the region of the cell it moves but not of the cell it swaps out
of the way, and leaves a few held cells just outside their regions (29 of 4,589 on one run). With
FLOORPLAN=sample, `flow/pnr.sh` runs `flow/region_repair.py` before routing, which moves each of them to the
nearest free site of its kind inside its region, or swaps it with the nearest unheld cell there when both sites
stay legal. A flop fed through its DI input and the LUT that feeds it are never moved, because DI is reached only
from the LUT of the same slice, and the check reports them if they stay outside. SAMPLE_UNITS (for example
`capture,protection,alarm`) holds some of the units only.

The level is not the default. On grade 7 it met sample_clk on two of seven routed runs, every one of them missed
another clock, and the static placer's legalisation did not end on two of eight runs with these boxes
(runs/pnr-regions.md).
