# Deskew at the skew limit, and its layout

A lane 16.23 ns after the others (7.98 UI) could leave the baseband link down for good. When no whole eye fits in
the 128-tap scan, each lane's widest run is cut off by the end of the range, the middle of a cut run lies about 4
taps short of the eye centre for every lane alike, and the late lane's 1.8-tap offset was halved and then rounded
away, so the centre order check took neither deskew start. A second fault showed up in the sweep that reproduced
it: with eyes near the budget's narrowest (a 1,300 ps data valid window, 42 to 43 taps in the scan) two whole eyes
fit, the widest-run rule picked between them by a tap of rounding, and the late lane could keep the later eye, be
sampled 9 bits from the others and align as 7 bits the other way, with data a frame off.

## Fix

- d6982c2: the order check compares each run's middle in half taps, the sum of its first and last tap. A cut run
  keeps its one real edge in the sum, so an eye one tap later gives a larger middle. The check sweeps the step
  timer over 0 to 250 against the centring's compare (255 cycles, was 131). The centre tap set is the middle
  halved and rounded down, which is the tap set before. A later run replaces the kept one only when it is two taps
  longer, so of two whole eyes a lane keeps the first, and a lane whose eyes lie later in the scan never keeps a
  later eye than one whose eyes lie earlier.
- 376b8d2: a deskew failure restarts the step timer. The longer order check ends at count 254, next to the
  timer's wrap, and a failure there would have held FAIL for one cycle.

The skew limit is now 16.23 ns, half a frame less 46 ps. The order needs the later lane's eye one tap later in
the scan, and a cut run's middle follows its real edge, so an eye width difference between the two lanes moves
it by half the difference: 46 ps cover one 25 ps tap and half of a 40 ps difference.

## Simulation

model/study/deskew_order.py models the scan and the order for two lanes over 400 clock-to-data phases. Excerpt
(phases where the lanes are sampled 9 bits apart, and phases where lanes 8 bits apart fail the order):

| design | eye (taps) | width difference | delta (taps) | 9 bits apart | order fails |
|---|---|---|---|---|---|
| rounded centre, widest run (before) | 42.4 | 0 | 1.84 | 2 | 0 |
| rounded centre, widest run (before) | 71.8 | 0 | 1.84 | 0 | 9 |
| rounded centre, widest run (before) | 71.8 | +1.5 | 1.84 | 0 | 26 |
| middle in half taps, two taps longer | 42.4 to 71.8 | 0 | 1.00 and 1.84 | 0 | 0 |
| middle in half taps, two taps longer | 42.4 to 71.8 | ±1.5 | 1.84 | 0 | 0 |
| middle in half taps, two taps longer | 56.0 | +2.0 | 1.84 | 0 | 5 |
| middle in half taps, two taps longer | 71.8 | ±1.5 | 1.00 | 0 | 39 to 47 |

tb/link skewlimit puts one lane 16,230 ps after the others, whose common skew steps over a unit interval one tap
at a time, with the late lane, the forwarded clock's polarity and the far end's start time changing with the
step. On the tap grid the sweep passes on the RTL before the fix as well, because a 25 ps step never moves the eyes
between taps. It is therefore also run 12 ps (clean eyes) and 20 ps (narrow eyes) off the grid:

| Case | fd27a57 (before) | 376b8d2 |
|---|---|---|
| clean, on the grid, 82 steps, rx12 and rx6 | pass | pass |
| narrow, on the grid | pass | pass |
| clean, 12 ps off | steps 8 to 16 never align (rx12 and rx6, 5 each) | pass |
| narrow, 20 ps off | steps 17 to 20 take data a frame off (rx12 and rx6, 4 each) | pass |
| reported sets late6, late3, late2 | late2 never aligns | pass |

`make tb-link` gives 100 of 100 as wanted and `make tb-link-deskew` 118 of 118 on 376b8d2 (the full sweeps, 656
rounds). A probe on the 8.5 UI spread saw every deskew failure held 256 cycles.

## Layout

Two layouts of 376b8d2's netlist, grade 7 and grade 8 on seeds 1 to 4. Run 4 used the flow as it was. Run 5 added
`--tmg-ripup` to router2 (324cea0) and kept the placements, which depend only on the netlist and seed.

| Run | grade, seed | sample | adapt | ctrl | dac | bb | obs |
|---|---|---|---|---|---|---|---|
| 4 | 7, 1 | **68.42** | 74.60 | 53.93 | 161.34 | 145.10 | 125.61 |
| 4 | 7, 2 | not routed | | | | | |
| 4 | 7, 3 | **82.00** | 76.05 | 54.23 | 132.59 | 147.28 | 156.91 |
| 4 | 7, 4 | 92.95 | 67.49 | 49.66 | 132.66 | 154.49 | 155.69 |
| 4, 5 | 8, 1 | 109.87 | 72.27 | 62.96 | 168.72 | 168.66 | 177.81 |
| 4, 5 | 8, 2 | 106.36 | 84.17 | 62.07 | 160.98 | 162.81 | 182.42 |
| 4, 5 | 8, 3 | 98.01 | 79.20 | 58.60 | 163.19 | 178.64 | 170.65 |
| 4, 5 | 8, 4 | 111.12 | 85.51 | 53.54 | 171.61 | 165.98 | 171.53 |
| 5 | 7, 1 | 92.62 | 70.63 | 53.61 | 161.34 | 145.10 | 125.61 |
| 5 | 7, 2 | not routed | | | | | |
| 5 | 7, 3 | 106.51 | 76.05 | 54.23 | 132.59 | 147.28 | 156.91 |
| 5 | 7, 4 | 99.22 | 72.99 | 49.66 | 132.66 | 154.49 | 155.69 |

MHz, against 92.16 (sample), 61.44 (adapt), 46.08 (ctrl) and 122.88 (the three link clocks). No routed run reports
a hold violation. yosys 0.69 and nextpnr-0.11.1, on a machine shared with the release-length simulations.

In run 4, grade-7 seeds 1 and 3 lost sample_clk in routing, not in placement: their estimates before routing were
97.63 and 93.02 MHz. Each worst path has one detour between near tiles:

    seed 1: interleaved_meter.square_x_lane[0].half[1].magnitude_copy (59,43) -> pair_sum[2] (60,44)   8.96 ns
    seed 3: antennas[0].gmp.branch[6].signal_copy[1].lag (27,43) -> tap_ahead (29,52)                  9.98 ns
    seed 4: antennas[0].gmp.branch[3].signal_copy[0].lag (26,41) -> tap_ahead_marked (30,42)           8.90 ns

router2 negotiates congestion without regard to slack once a net is routed, so a critical net that lost its short
path stays on a long one. With timing-driven rip-up the failing nets are ripped up and routed again by
criticality. The grade-8 runs, which met, route identically. Grade-7 seed 1 keeps 0.5 % on sample_clk (the
meter's square lane, 3.91 and 3.89 ns of routing from (59,43) to (65,47)) and 2.2 % on obs_sclk (the retrain pulse
crossing into the deskew events, 3.42 ns), short of the 3 % that `make pnr` asks of the committed seed.

Grade-7 seed 2 does not route. router2 falls to 180 overused wires at iteration 52, holds 180 to 280 to about
iteration 100 and then rises: 8,170 at iteration 124 in run 4, 1,477 at 121 in run 5, and 1,237 at least with
`--router2-alt-weights` as well (a trial, stopped at 147). Each was stopped. flow/congestion.py on a run with
CONGESTION=1 at iteration 60 puts 90 % of the overuse in x 24 to 95, y 9 to 53, hottest at (32 to 34, 30), where
the control registers (111 cells), the adapt bus crossing (78) and the covariance array (88) sit among antenna 0's
branches (114), with ctrl_rst (684 pins) and bus_addr[5] (268) the widest nets there. This placement of the
control block inside the actuator groups is the one that the floorplan's free groups 9 to 12 were meant to avoid.
A region for it was not tried: regions with the static placer made earlier runs worse (runs/pnr-regions.md), and
there was no time for a third full layout.

    python3 flow/timing_summary.py --release build/top/grade7-seed{1,2,3,4}
    FAIL release rule: committed seed met, 2 of 3 others met, a run could not be read

`make crossings PNR_RUNS="grade7-seed1 grade7-seed3 grade7-seed4 seed1 seed2 seed3 seed4"` passes on all seven
routed runs (1,709 endpoints, 51 of 51 argued), and the floorplan check on all seven reports 0 actuator cells
outside. The committed seed packs (bitstream SHA-256 99d961bf...8879284, not a release).
runs/pnr-grade7-376b8d2-seed1.png is its placement, the same in both runs.

flow/unit_utilization.py on grade-7 seed 1 puts the three links at 4,233 LUT4 and 3,254 FF (+4.9 % and +8.4 %
against release 1.0's 4,036 and 3,002; run 3 had 4,177 and 3,219). The 8-bit middles add one flop per lane and the
kept-run rule one more.

## Not done

- Grade-7 seed 2 routed, so the specification's release rule, which wants all four runs reported, is not met.
- The committed seed's 3 % margin.
