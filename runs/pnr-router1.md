# Whole top routed with router1

Run 5 of runs/pnr-deskew-limit.md left grade-7 seed 2 unrouted and the committed seed with 0.5 % in hand on
sample_clk, both with router2 and its timing-driven rip-up. Both came from the router, not the placement. The
netlist (SHA-256 a670def0...) and the static placer's placements are the same in every run below, checked cell
by cell on grade-7 seed 1 (83,904 of 83,904 cells on the same bel), so only the routing differs.

## Cause

router2 negotiates congestion over the whole die, and on these placements it left many arcs on long detours. On
grade-7 seed 1 of run 5 the summed delay of the 67,056 routed arcs was 255,781 ns, and 33,578 arcs took more than
3 ns. The widest detours are on the register bus and the resets, which cross the
congested middle of the die between the array, the control registers and antenna 0:

| Net, one arc | router2 (ns) | router1 (ns) |
|---|---|---|
| adapt_bus_wdata[0] | 11.23 | 1.60 |
| ctrl_rst | 10.94 | 4.20 |
| antennas[0].gmp table data into a branch adder | 14.63 | 8.05 |

The same detours took the sample clock's worst paths (the meter's square lane, 7.8 ns of routing from (59,43) to
(65,47)). On seed 2 the overuse fell to 180 wires at iteration 52 and then rose again whatever the weights.

## Fix

221caff routes with router1, nextpnr's older rip-up-and-reroute router. On the same placements it routed all eight runs in 453 to 626 s of routing each, about the time router2 took, with a
summed arc delay of 216,760 ns and 28,107 arcs over 3 ns on grade-7 seed 1. `CONGESTION=1` still routes with
router2, because flow/congestion.py reads router2's heatmaps.

Two other trials before this one were stopped and left nothing in the flow. A region holding the control
registers and both configuration crossings (1,111 LUT cells) in X40..62/Y22..34 or X44..70/Y24..36 kept all
eight runs of both boxes in the static placer's strict legalisation for more than 15 minutes, as regions did in
runs/pnr-regions.md. Run 5's flow on grade-7 seed 2, left to run on, reached 2,456 overused wires at
iteration 126.

## Run 6

`make pnr` and `make crossings` at 221caff (netlist of 376b8d2, synthesized again from 68fee6d's RTL, the same
bytes):

| Run | grade, seed | sample | adapt | ctrl | dac | bb | obs |
|---|---|---|---|---|---|---|---|
| 5 | 7, 1 | 92.62 | 70.63 | 53.61 | 161.34 | 145.10 | 125.61 |
| 5 | 7, 2 | not routed | | | | | |
| 5 | 7, 3 | 106.51 | 76.05 | 54.23 | 132.59 | 147.28 | 156.91 |
| 5 | 7, 4 | 99.22 | 72.99 | 49.66 | 132.66 | 154.49 | 155.69 |
| 6 | 7, 1 | 128.16 | 78.95 | 68.97 | 169.98 | 166.67 | 182.98 |
| 6 | 7, 2 | 119.62 | 77.37 | 65.48 | 156.86 | 163.05 | 171.88 |
| 6 | 7, 3 | 122.28 | 79.99 | 64.66 | 164.39 | 160.90 | 172.24 |
| 6 | 7, 4 | 115.86 | 81.16 | 62.92 | 167.48 | 160.64 | 172.24 |
| 6 | 8, 1 | 139.12 | 93.50 | 75.77 | 185.94 | 188.15 | 190.44 |
| 6 | 8, 2 | 137.44 | 88.96 | 74.44 | 184.95 | 185.15 | 190.40 |
| 6 | 8, 3 | 137.01 | 93.47 | 71.86 | 165.65 | 188.71 | 195.20 |
| 6 | 8, 4 | 142.76 | 94.03 | 74.22 | 189.36 | 195.31 | 189.68 |

MHz, against 92.16 (sample), 61.44 (adapt), 46.08 (ctrl) and 122.88 (the three link clocks). The committed seed
keeps 39 % in hand on sample_clk and at least 28 % on every clock. yosys 0.69 and nextpnr-0.11.1.

The committed seed's worst sample_clk path is now the baseband receiver's release logic, from frames_at through
eight LUTs into read_hold, 2.33 ns of logic and 5.47 ns of routing, all within (16..19, 28..35). Excerpts:

    make pnr
    PASS release rule: committed seed met, 3 of 3 others met
    build/top/grade7-seed1: sample_clk 128.16 MHz (constraint 92.17), timing met with 3 % asked of every clock
    build/top/grade7-seed1/routed.json: 16938 actuator cells of antennas [0, 1] checked, 0 outside   (all eight)
    make crossings
    1709 crossing endpoints, 51 with logic of several inputs in front of a synchronizer (51 argued) and 16 with
    logic of one input, crossings within bounds                                                     (all eight)

Every run packs. The committed seed's bitstream has the SHA-256
5b2087c4214bbdedad4ee9ea78b21c62ca66420fe6528ea09a25065aa6b44943 (not a release), and `make bitstream` in a fresh
clone of 2ee2a0b gave the same bytes in 15 min 57 s. Its placement is the one of
run 5 (runs/pnr-grade7-221caff-seed1.png, the same picture as runs/pnr-grade7-376b8d2-seed1.png), and
runs/pnr-grade7-221caff-seed2.png is grade-7 seed 2, routed here for the first time.

## Not done

- The units' own out-of-context runs (flow/ooc.sh, tb/link/timing.sh) still route with router2; their figures
  met on every seed and were not made again.
- No release run was made again: the RTL and the netlist did not change.
