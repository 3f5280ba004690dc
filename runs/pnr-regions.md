# Sample-domain regions on grade 7

On grade 7 the worst sample_clk path of release 2.0 moves from unit to unit between seeds: the alarm gathering,
the capture's power compare, the meter and an actuator branch's index register (runs/pnr-grade7.md, run F). We
tried to hold the sample-domain logic of the meter, the capture, the protection and the alarm gathering in
rectangular regions (FLOORPLAN=sample, constraints/floorplan.md) on release 2.0's synthesized top, grade 7,
seeds 1 to 4. The regions can be held with the static placer. They raised sample_clk on seeds 3 and 4, where run
F missed it, lowered it on seeds 1 and 2, and every run with regions missed at least one other clock, so
FLOORPLAN=sample stays out of the default flow.

    cp <release 2.0 build>/top/dpd_top.json build/top/       # the netlist of run F, not synthesized again
    FLOORPLAN=sample SPEED=7 OUT=... flow/pnr.sh N           # SAMPLE_UNITS=capture,protection,alarm for layout D
    FLOORPLAN=sample python3 flow/floorplan.py RUN/routed.json

Up to five runs shared the 15-core machine with other work (load average about 25), so the times below compare
runs within this record only. nextpnr-0.11.1 was used. The figures without regions are those of run F. Seed 1 was
placed and routed once more here with timestamps, and it gave the same placement (HPWL after legalisation
413,744) and the same Fmax.

## What the placers do with regions

The static placer spreads cells without regard to regions. Its strict legalisation then searches outward from
each cell's spread position for a free bel that passes the region test. On most runs this took under a second
for all 48,216 cells. On two of eight runs with the centred layouts it did not end (seed 3 of B, stopped after
60 minutes with 55 minutes in legalisation, and seed 2 of C, stopped after 30 minutes). The simulated annealing
that follows checks the region of the cell it moves, but not of the cell it swaps out of that cell's way, so
29 to 45 of the 4,589 held cells ended just outside their regions on every run of B, many of them meter flops
pulled towards the meter's RAMs. `flow/region_repair.py` now moves these back before routing. Its first version
took only free sites and left 13 of 31 cells outside on C seed 1 (0 of 14 on seed 3). The second also swapped a
held cell with an unheld one (D: 0, 1 and 0 left outside), and on C seed 4 that split a flop from the LUT that
feeds its DI input, after which router2 stopped with
`Failed to route arc 0.0 of net 'antennas[1].gmp.branch[0].lane.index_TRELLIS_FF_Q_1_DI[8]'`. Such pairs are
now never moved, and the check reports them when they stay outside.

HeAP with the regions of A stopped after 5 s with `Unable to find legal placement for cell
'baseband_link.events[2].crossing.toggle_sync.stable_LUT4_D_Z_LUT4_Z_2' ... after 10001 attempts`, a cell
outside every region. With `--placer-heap-cell-placement-timeout 0` and the regions of B it finished its first
iteration at 58 s and no second one before it was stopped at 60 minutes. Without regions HeAP placed the
whole top in 183 s with 538 s of annealing and routed it, at sample_clk 74.81, adapt_clk 56.09 and ctrl_clk
43.48 MHz on seed 1.

## Layouts

| layout | meter | capture | protection | alarm gathering |
|---|---|---|---|---|
| A, beside group 9 and the pads | 87..112, 35..57 | 76..86, 59..69 | 110..113, 87..90 | 64..67, 41..45 |
| B, centred on the placement without regions | 52..77, 29..51 | 40..51, 35..45 | 22..25, 17..20 | 34..37, 29..33 |
| C, B with the meter box up to its RAMs, repair | 52..77, 23..51 | as B | as B | as B |
| D, C without the meter | free | as B | as B | as B |

The held cells were the same on every layout: meter 2,062 LUT cells and 1,574 flops, capture 327 and 407,
protection 36 and 41, alarm gathering 56 and 48. In A the meter's multipliers and RAMs sat in group 9 of rows
34 and 46 and in B to D at X87/Y34, X88/Y34 and X73/Y22, X75/Y22, and the capture's squares at X87/Y58 and
X88/Y58 in all four.

## Results

Fmax in MHz, grade 7, misses in bold. The check column gives the held cells outside their regions.

| run | seed | sample_clk (92.16) | adapt_clk (61.44) | ctrl_clk (46.08) | bb_sclk | obs_sclk | dac_sclk (122.88) | outside |
|---|---|---|---|---|---|---|---|---|
| no regions (F) | 1 | 93.68 | 67.53 | 48.78 | 139.98 | 146.28 | 151.19 | |
| no regions (F) | 2 | 93.30 | 65.89 | 49.52 | 146.24 | 126.09 | 150.85 | |
| no regions (F) | 3 | **72.92** | 65.10 | 49.34 | 139.90 | 134.25 | 154.85 | |
| no regions (F) | 4 | **86.87** | 69.01 | 46.94 | 143.53 | 144.84 | 161.13 | |
| A | 1 to 4 | router2 diverged | | | | | | |
| B | 1 | **82.52** | 67.44 | **45.76** | 131.56 | 143.00 | **108.75** | 44 |
| B | 2 | **81.69** | 63.28 | 47.45 | 135.35 | 147.10 | **106.32** | 29 |
| B | 3 | legalisation did not end in 60 min | | | | | | |
| B | 4 | **88.14** | **53.82** | 49.00 | 138.26 | 137.59 | **122.67** | 45 |
| C | 1 | **67.27** | **60.20** | 47.68 | 134.14 | 131.08 | **107.62** | 13 |
| C | 2 | legalisation stopped at 30 min | | | | | | |
| C | 3 | 92.29 | 72.85 | **44.61** | 135.12 | 134.10 | 137.74 | 0 |
| C | 4 | 95.07 | **57.65** | **45.64** | 134.77 | 141.96 | 143.82 | 0 |
| D | 1 | **88.55** | 64.35 | 48.66 | 154.34 | 149.37 | **103.83** | 0 |
| D | 2 | **86.27** | 72.09 | 50.28 | 131.44 | 145.79 | 125.09 | 1 |
| D | 3 | **91.58** | 63.44 | **45.45** | 143.55 | 136.87 | 137.12 | 0 |

Run A placed on all four seeds, but router2 did not converge: the overuse fell to 240 to 400 wires by iteration
40 and then rose again, to 700 to 4,100 wires at iterations 63 to 79, when the runs were stopped after 27 to 37
minutes. A put the meter into groups 9 to 12, where the control registers, the configuration crossings, the
solver and the right end of the covariance array already sit, and where router2's congestion maps of earlier
runs had 90 % of the overuse (constraints/floorplan.md, Sites and boxes).

| run | global placement and legalisation (s) | annealing (s) | router2 (s) | whole run (s) |
|---|---|---|---|---|
| no regions, seed 1 | 205 | 213 | 389 | 876 |
| A, seeds 1 to 4 | 222 to 227 | 282 to 366 | not converged | stopped |
| B, seeds 1, 2, 4 | 210 to 215 | 247 to 336 | 416 to 583 | 1,015 to 1,156 |
| C, seeds 1, 3, 4 | 189 to 238 | 248 to 331 | 373 to 481 | 964 to 1,057 |
| D, seeds 1 to 3 | 183 to 218 | 266 to 308 | 319 to 385 | 861 to 976 |

The selection of the held cells adds about 20 s before placement and the repair about 20 s before routing.

## Where the worst paths went

Each path below was traced through the routed netlist's src attributes and the units of flow/unit_utilization.py.

- B seeds 1 and 4 and the meter: from the magnitude register of a square lane (meter.sv:253) to the pair sum's
  carry chain (meter.sv:257), a 7.81 ns net from (59,39) to (68,33) and a 7.44 ns net from (57,45) to (62,45),
  both inside the meter's region. The region is not exclusive: on seed 1 its LUT sites were 77 % used, by 2,455
  cells of the meter, 515 of the clocks and crossings, 286 of the actuators and others, so these are detours
  around congestion rather than distance.
- B seed 2 and C seed 3: the capture's y-bank address (capture.sv:348), one flop after synthesis merged the
  eight bank copies, placed beside the capture's region at (46,40) and (38,44) and driving all eight y banks in
  row 70, 10.15 to 11.56 ns of routing.
- C seed 1: an actuator branch's lag register into its index register (actuator.sv:245 to actuator_branch.sv:49),
  a 12.52 ns net over five tiles at x = 29, the same kind of router detour as run F seed 3.
- C seed 4 and D seed 1: the DAC link's mute register (link_tx.sv:119) drawn to (29,21) and (29,26) towards the
  protection's region, 9.01 and 9.78 ns of routing to the DAC buffer at (120,77).
- adapt_clk on C seeds 1 and 4 and B seed 4 was not traced.
- D seed 2: the alarm gathering, from the DAC link's hold flag at (111,32) through 4.15 ns into the alarm region
  at (34,30), the crossing that limited run F seed 1.
- D seed 3: antenna 1's magnitude index into a branch's index register, 4.18 ns on one net.
- dac_sclk on B and C: the DAC link's reset copies (reset_copy.sv, reset_sync.sv) placed at (40..56, 30..32),
  8.4 to 8.6 ns from the DAC link at x = 119 to 120. ctrl_clk on C seed 3 and D seed 3: the processor's fetch
  loop, 15.3 ns of routing.

## What this leaves

With the regions every routed seed of B to D missed at least one clock, against two of four seeds without them,
and sample_clk met only on seeds 3 and 4 of C. Holding the sample-domain units did not end the moving limit. It took a clock away from the actuators' and links'
placement (the meter's region), moved the limit to the units' links with the rest of the die (the alarm inputs
from both die edges, the protection's mute into the DAC link, the capture's shared bank address), and drew
reset copies of other domains after them. Hard regions through `constrainCellToRegion` also need the repair
step before routing, and two of eight runs with centred boxes did not finish legalisation.

We recommend keeping the static placer and FLOORPLAN=sites as the flow. If regions are taken up again, they
should hold the small units only (D), be placed where their external connections meet (the alarm gathering and
the protection between the two links rather than at their unconstrained centres), and leave the meter free
until its square lanes and pair sum are registered across the region. The capture's bank address needs its copy
per bank kept through synthesis (keep, as the write strobes have) before any capture region can help.

Not run: seed 4 of D, and grade 8 with any layout. The crossing check (flow/crossing_check.py) was not run on
the region runs.
