# Grade 7 by structure

Release 2.0 met grade 7 on two of four seeds with 1.6 % and 1.2 % in hand on sample_clk, and on each of runs A to
H (runs/pnr-grade7.md) the worst sample_clk path sat in another unit, mostly routing across the die. The runs
below change the structure of every path that limited a run, one set of changes per run, each set justified by
the routed reports of the run before. Every run is `flow/synth.sh` and then `SPEED=7 flow/pnr.sh N` (grade 7)
and `flow/pnr.sh N` (grade 8) side by side, with the release floorplan and constraints, on a machine shared with
other work. Paths were read in the final (routed) timing report of each run; the names come from ABC, and each
path was placed in the RTL through the cells at its ends.

## Changes

| Run | RTL of | Change over the run before |
|---|---|---|
| I | a3136fa | Alarms registered beside their sources and again in event_sync, the mute from a flop in the protection and again at the DAC link, bb_train_req registered beside the receiver, own reset copies for the protection, the alarm gathering, the valid line and the pad register (two in a row, the second fixed beside the pad), capture results and meter sum writes from registers, RELEASE 0x0000_0300 |
| J | 6d3eb80 | The three-stage processor (runs/ooc-cpu-pipeline.md), the DAC link's strobe capture and FIFO read side on a reset copy of their own |
| K | 8c1125b | The meter's run words load while it is idle, so the start decision drives only the run flags; one hub copy in the DAC link's reset tree; the firmware's arithmetic helpers at -O2 (runs/model-slot-budget-os.md) |
| L | 898bc26 | The capture's read address registered once for the x buffer and once for the y banks; the receivers' lane, sequencer and FIFO (runs/ooc-link-sequencer.md); two copies of \|x\| in each of the meter's square lanes, which synthesis merged |
| M | fb7152d | The meter's copies and the capture's eight y-bank write registers kept through synthesis |
| N | 58f68d2 | The DAC link's divider alignment on a reset copy of its own |
| P | cd4c9b5 | From run O's paths: the capture acts on a window's power compare one cycle later, from a register; each actuator branch registers its index mark; mag_index joins its fold with its first step and registers the clamp; the DAC link's training request synchronizer on a reset copy of its own (from the hub); the table readback word registered before bus_rdata |
| Q | f6bccb5 | From run P's paths: mag_index keeps its fold stage and joins the last step to the clamp instead; the capture counts a retry with one incrementer; each capture y bank takes its own read address copy; the covariance drain's lane select reduced before its register and copied for four slices of the word in each pipeline |
| R | 819560b | From run Q's paths: each actuator branch holds its two lags in one register that its copies and the index mark take from; the meter's input registers marked keep (synthesis then merged the capture's equal first stage into them, so one set still feeds both units); the capture's deadline as a flop of its own (time_out); the DAC link's request copy from the synchronizer, not the hub |

## Results

Fmax in MHz: sample_clk (92.16), adapt_clk (61.44), ctrl_clk (46.08), bb_sclk, obs_sclk and dac_sclk (122.88).
Misses are in bold. Runs I and J placed and routed grade 7 only.

| Run | grade, seed | sample | adapt | ctrl | bb | obs | dac |
|---|---|---|---|---|---|---|---|
| I | 7, 1 | 92.52 | 68.77 | 47.82 | 124.53 | 139.74 | 159.67 |
| I | 7, 3 | 100.74 | 68.96 | 48.68 | 135.35 | 142.21 | 139.92 |
| J | 7, 1 | **85.14** | 67.89 | 51.56 | 151.35 | 139.94 | **112.17** |
| J | 7, 2 | **80.81** | 70.02 | 54.81 | 137.10 | 137.32 | 147.19 |
| J | 7, 3 | 94.33 | **57.32** | 54.12 | 126.97 | 136.41 | 160.72 |
| J | 7, 4 | 95.31 | 67.46 | 55.36 | 146.71 | **115.23** | 142.59 |
| K | 7, 1 | **83.95** | 64.31 | 53.47 | 131.42 | 123.29 | 150.67 |
| K | 7, 2 | 101.34 | 73.36 | 54.35 | 129.15 | 139.80 | 143.43 |
| K | 7, 3 | 98.67 | 62.28 | 57.61 | 141.56 | 150.47 | 131.13 |
| K | 7, 4 | 103.68 | 74.95 | 55.87 | 139.18 | 123.02 | 135.57 |
| K | 8, 1 to 4 | 104.12 to 115.42 | 75.41 to 83.02 | 59.45 to 64.86 | 150.26 to 173.46 | 150.97 to 183.52 | 132.21 to 166.09 |
| L | 7, 1 | 94.46 | 68.49 | 53.63 | 137.36 | 166.20 | 130.74 |
| L | 7, 2 | 97.95 | 74.55 | 55.10 | 164.96 | 139.18 | 140.53 |
| L | 7, 3 | **83.58** | 72.48 | 50.70 | 162.65 | 155.35 | 157.73 |
| L | 7, 4 | 92.81 | 72.11 | 53.50 | 152.07 | 145.82 | 161.34 |
| L | 8, 1 to 4 | 107.79 to 114.68 | 79.90 to 84.63 | 59.02 to 66.23 | 172.21 to 185.49 | 163.16 to 185.19 | 148.50 to 171.20 |
| M | 7, 1 | 93.60 | 72.42 | 52.29 | 156.13 | 171.70 | 133.23 |
| M | 7, 2 | 93.95 | 74.65 | 50.73 | 145.39 | 137.68 | **119.43** |
| M | 7, 3 | **79.36** | 73.98 | 52.90 | 158.81 | 144.38 | 133.19 |
| M | 7, 4 | **82.61** | 72.78 | 55.93 | 160.80 | 150.56 | 140.53 |
| M | 8, 1 | 110.83 | 79.19 | 60.50 | 187.72 | 171.82 | 154.23 |
| M | 8, 2 | 110.46 | 84.50 | 58.37 | 176.49 | 192.34 | **119.90** |
| M | 8, 3 | 113.03 | 76.89 | 59.15 | 165.37 | 178.03 | 140.06 |
| M | 8, 4 | 119.96 | 81.72 | 55.96 | 191.28 | 177.75 | **110.90** |
| N | 7, 1 | 97.31 | 71.28 | 51.18 | 151.75 | 167.39 | 152.37 |
| N | 7, 2 | 93.45 | 70.57 | 55.25 | 140.55 | 161.39 | 139.18 |
| N | 7, 3 | 95.37 | 74.17 | 55.49 | 145.33 | 161.73 | 142.65 |
| N | 7, 4 | 95.90 | 71.58 | 53.37 | 169.35 | 153.07 | 145.99 |
| N | 8, 1 | 105.31 | 81.44 | 58.93 | 196.62 | 191.98 | 168.55 |
| N | 8, 2 | 93.93 | 84.39 | 60.56 | 179.12 | 176.46 | 169.09 |
| N | 8, 3 | 106.95 | 73.51 | 59.82 | 154.82 | 177.24 | 141.20 |
| N | 8, 4 | 108.83 | 69.14 | 61.12 | 184.91 | 184.43 | 171.91 |
| P | 7, 1 | 106.76 | 62.91 | 51.44 | 146.50 | 158.55 | 144.99 |
| P | 7, 2 | 93.96 | 65.42 | 54.05 | 152.35 | 170.71 | 134.07 |
| P | 7, 3 | **89.94** | 62.05 | 50.34 | 169.23 | 152.77 | 145.07 |
| P | 7, 4 | 96.58 | 69.70 | 55.69 | 147.10 | 170.15 | 133.60 |
| P | 8, 1 | 100.61 | 83.59 | 66.62 | 190.77 | 182.98 | 179.02 |
| P | 8, 2 | 109.00 | 86.46 | 64.24 | 183.08 | 196.73 | 179.73 |
| P | 8, 3 | 101.73 | 77.01 | 61.43 | 177.43 | 190.88 | 146.82 |
| P | 8, 4 | 110.95 | 79.41 | 62.75 | 178.67 | 170.39 | 166.53 |
| Q | 7, 1 | 93.16 | 75.69 | 54.33 | 154.37 | 167.81 | 150.51 |
| Q | 7, 2 | **83.64** | 74.18 | 52.52 | 144.59 | 162.10 | **122.35** |
| Q | 7, 3 | **66.40** | 72.61 | 51.78 | 138.37 | 164.58 | 135.26 |
| Q | 7, 4 | 96.25 | 75.05 | 48.20 | 149.86 | 162.05 | 145.24 |
| Q | 8, 1 | 110.40 | 81.98 | 62.46 | 162.26 | 174.64 | 173.88 |
| Q | 8, 2 | **76.72** | 84.09 | 61.55 | 171.06 | 190.88 | 141.94 |
| Q | 8, 3 | 105.50 | 82.52 | 67.14 | 180.54 | 190.73 | 159.03 |
| Q | 8, 4 | 107.70 | 80.31 | 60.89 | 182.62 | 191.09 | 147.60 |
| R | 7, 1 | 109.39 | 72.43 | 48.89 | 159.46 | 177.56 | 150.92 |
| R | 7, 2 | 95.76 | 72.87 | 52.04 | 144.84 | 174.98 | 163.61 |
| R | 7, 3 | 101.50 | 77.35 | 50.41 | 147.45 | 139.84 | 154.51 |
| R | 7, 4 | 100.58 | 73.87 | 50.03 | 142.53 | 172.27 | 139.28 |
| R | 8, 1 | 123.47 | 88.72 | 62.99 | 179.31 | 183.28 | 188.11 |
| R | 8, 2 | 124.22 | 79.47 | 61.48 | 183.32 | 202.72 | 196.89 |
| R | 8, 3 | 117.83 | 82.22 | 55.17 | 161.21 | 188.01 | 179.12 |
| R | 8, 4 | 106.84 | 80.14 | 65.97 | 172.35 | 191.35 | 180.34 |

No run reported a hold violation. The crossing check passes on the eight runs of K (2,380 endpoints, 51 of 51
argued) and on the eight runs of M and of N (1,634 endpoints, 51 of 51 argued). The count fell with L's capture change:
the host's read address, held by the bus crossing, now ends at the two address registers instead of the address
pins of all 64 capture EBR. flow/floorplan.py passes on every routed run of M and N, with the pad register's reset
copy two tiles from bb_train_req.

On N every run meets every clock with no hold violation: all four grade-7 seeds and all four grade-8 seeds. The
committed seed (grade 7, seed 1) has 5.6 % in hand on sample_clk (97.31 against 92.16 MHz), 16.0 % on adapt_clk,
11.1 % on ctrl_clk and 23.5 % or more on the link clocks, so `flow/timing_summary.py --margin 3` passes on the
four grade-7 runs. The lowest grade-7 sample_clk is 93.45 MHz (seed 2, 1.4 %). The placement of seed 1 is
runs/pnr-grade7-58f68d2-seed1.png.

On R (819560b) every run meets every clock with no hold violation again, all four grade-7 and all four grade-8
seeds, and with more in hand than N: the committed seed has sample_clk at 109.39 MHz (18.7 %), adapt_clk 72.43
(17.9 %), ctrl_clk 48.89 (6.1 %) and the link clocks 150.92 or more (22.7 %); the lowest grade-7 sample_clk is
95.76 MHz (seed 2, 3.9 %). `make pnr` passed on it (every run met, `--margin 3` on the committed seed, the release
rule with three of three others, flow/floorplan.py on all eight), and `make crossings` then read the eight reports
and passed: 1,712 endpoints, 51 of 51 argued. The count grew by 78 from N's because each of the capture's eight y
banks now takes its own copy of the read address. The placement of seed 1 is runs/pnr-grade7-819560b-seed1.png.
P and Q were routed by `make pnr` too and missed (below); the crossing check was not run on them.

## What limited each run

- I: on seed 1 sample_clk ran through the meter's start decision (the request synchronizer, armed and the idle
  test) into the wide words it loads, 9.52 ns of routing, and bb_sclk through the receiver's sequencer (seven LUT
  levels in a few tiles, 6.11 ns of routing). The alarm crossing, the mute and the pad register left the worst
  paths.
- J: the same meter start decision on seeds 1 and 2 (10.24 and 11.08 ns of routing into the run flags and the
  carry chains of the loaded counters). dac_sclk on seed 1 ran from the DAC link's reset synchronizer, which the
  placer put towards its sources at (50,39), to the control copy at (77,68) in 8.10 ns. adapt_clk on seed 3 ran
  between the solver's read tags and the array's result handshake (15.74 ns of routing), and obs_sclk on seed 4
  through the receive FIFO's write pointer into its full flag (six LUT levels). ctrl_clk met on every seed with 11
  to 20 % in hand, against 4 to 8 % on release 2.0.
- K: sample_clk met on seeds 2 to 4 with 7 to 12 % in hand. On seed 1 it ran from |x| in the meter's square lane
  through the row select into the first adder level, a 6.81 ns net from one register to all eight rows.
  adapt_clk on seed 3 ran from the array's read tag through the capture's read address multiplexer to a y bank,
  15.2 ns of routing from (88,26) by way of (44,33) to row 70, because one address net served the x buffer in
  EBR row 22 and the y banks in row 70. The receive clocks had 0.1 % (obs, seed 4) to 5 % in hand.
- L: the receive clocks met with 12 % or more on every seed, and adapt_clk with 11 %. sample_clk ran from |x| in
  the meter's square lane again on seeds 1 and 3 (6.74 and 7.97 ns nets), because synthesis had merged the two
  copies, and on seed 4 through an actuator's magnitude index into a branch's index register (a 5.97 ns net
  across seven tiles of antenna 0's box).
- M: the meter's copies were kept, and its square lanes left the worst paths. sample_clk missed on seed 3 in the
  meter's pair input (live_input through one LUT into a carry chain, 11.73 ns of routing by way of (67,35), inside
  antenna 1's actuator box) and on seed 4 in antenna 1's magnitude index into a branch's index register (a 5.81 ns
  net over four tiles). dac_sclk missed on grade-7 seed 2 and grade-8 seeds 2 and 4 on the DAC link's control
  reset copy, which the placer put at (49,40) and (51,33) with the training and crossing logic, into the divider
  alignment at the DAC (7.56 to 8.34 ns). Seed 1 met every clock with 1.6 % in hand on sample_clk.
- N: every clock met on every run. Single runs remain close on grade 7: sample_clk on seed 2 (1.4 %) and grade-8
  seed 2 (1.9 %).

## The closure with one more changed constant

Run O is N's tree with RELEASE at 0x0000_0301 in rtl/ctrl/ctrl_regs.sv and nothing else, synthesized and placed on
the four grade-7 seeds in a worktree of its own. The bar is three of four seeds meeting every clock. It was
missed: only seed 4 met.

| Run | grade, seed | sample | adapt | ctrl | bb | obs | dac |
|---|---|---|---|---|---|---|---|
| O | 7, 1 | **86.63** | **59.36** | 54.76 | 168.27 | 158.78 | **117.03** |
| O | 7, 2 | **83.05** | 74.09 | 50.80 | 165.73 | 157.13 | 153.49 |
| O | 7, 3 | **87.44** | 64.46 | 55.88 | 152.84 | 168.12 | **90.74** |
| O | 7, 4 | 105.45 | 73.04 | 53.57 | 154.04 | 156.59 | 144.34 |

The crossing check passes on all four. The limits were new ones, again placement:

- sample_clk on seed 2 ran from a branch's lag copy in antenna 1 into the reset of the branch's index register,
  an 8.70 ns net within the actuator box (56,38) to (57,50); on seed 3 the capture's power compare into its
  retry and result logic (3.29 ns logic, 8.14 ns routing), the path of release 2.0's seed 4.
- dac_sclk on seed 3 ran from the DAC link's control reset copy, placed at (49,40), into the training request's
  synchronizer at (68,53) in 10.20 ns; the control copy is still pulled between the training logic and the other
  domains.
- adapt_clk on seed 1 ran through the table write data of antenna 0 with 11.66 ns of routing from (85,27).

So N's closure on all eight runs does not yet hold a change of one constant. The next changes follow from these
paths: the actuator's lag copies into the branch's index reset, the capture's window decision (its retry and
result logic reached from the power compare), the DAC link's training request and status logic on a copy of its
own, and the table write port's data into the actuators.

Read again, O's adapt_clk path on seed 1 runs from antenna 0's table readback word through the adaptation
registers' read multiplexer into bus_rdata, not through the table write data; P registers that word first.

P′, Q′ and R′ are P, Q and R with RELEASE at 0x0000_0301 and nothing else, each synthesized and placed on the
four grade-7 seeds in a clone of its own at the same time as its run. None reaches three seeds of four.

| Run | grade, seed | sample | adapt | ctrl | bb | obs | dac |
|---|---|---|---|---|---|---|---|
| P′ | 7, 1 | 96.75 | 73.56 | 54.64 | 139.31 | 151.19 | 141.54 |
| P′ | 7, 2 | **90.42** | 73.68 | 55.70 | 144.93 | 163.91 | 152.39 |
| P′ | 7, 3 | 99.28 | 74.12 | 55.42 | 145.07 | 172.74 | 140.92 |
| P′ | 7, 4 | **80.11** | 67.20 | 52.86 | 148.79 | 155.40 | 129.79 |
| Q′ | 7, 1 | **87.08** | 73.14 | 54.07 | 160.90 | 154.56 | 155.45 |
| Q′ | 7, 2 | **83.35** | 73.73 | 50.99 | 141.82 | 146.95 | 141.40 |
| Q′ | 7, 3 | 93.37 | 75.43 | 55.10 | 148.92 | 141.78 | 139.78 |
| Q′ | 7, 4 | 98.41 | 69.69 | 51.15 | 161.03 | 152.65 | 132.33 |
| R′ | 7, 3 | **80.59** | 63.80 | 51.29 | 159.82 | 175.59 | 142.78 |
| R′ | 7, 4 | **87.31** | 72.04 | 49.79 | 152.28 | 156.57 | 138.97 |
| R′ | 7, 1 | not routed | | | | | |
| R′ | 7, 2 | not routed | | | | | |

- P′ met on seeds 1 and 3. Seeds 2 and 4 missed sample_clk in the capture's new retry count: the registered
  compare result drove the address override, its zero test and two saturating increments in a row into
  retry_count (11.06 and 12.48 ns); Q counts a retry with one incrementer.
- Q′ met on seeds 3 and 4. Seed 1 (87.08 MHz, committed-seed margin missed too) ran through three LUT levels
  that ABC's names place in the capture's valid and deadline logic (the depth of its 24-bit deadline compare)
  into the run's decisions and a carry chain (11.48 ns, 9.78 ns of it routing); R gives that compare a flop of
  its own. Seed 2 ran from a gain table's output to its register (6.95 ns
  over seven tiles, as Q's grade-8 seed 2).
- R′ met on no seed. Seed 3 (80.59 MHz) ran from antenna 0's local reset copy (6.87 ns net) through one LUT into
  the sync clear of the actuator's output register. Seed 4 (87.31 MHz) ran from the DAC link's frame phase copy's
  advance flag, which the placer left at (24,37) beside its source, to the copy's counter at the DAC, (118,43), in
  10.66 ns. On seeds 1 and 2 the placer's estimates were 85.15 and 82.17 MHz, and router2 did not converge: the
  overused wires fell to 553 and 917 by iteration 30 and then rose to 21,151 and 16,389 by iterations 97 and 78,
  where the runs were stopped while the count still grew. R's own eight runs reached no overuse in 65 to 118
  iterations.

So R's closure of all eight runs does not hold a change of one constant either. Two structures of the sample
domain (N, R) have met every run, and each lost its changed-constant runs to new paths: a reset
copy's or a flag's one net across a unit (R′ seeds 3 and 4), a table's output register (Q′), the capture's
decisions (P′, Q′), and on R′ routing congestion that the router did not resolve. The paths left for the next
changes are the actuator's output clear on a reset copy of its own, the frame phase copies' advance flag, which
is quasi-static (it rises once after reset), registered again beside each copy with the counter's start adjusted,
the gain table's output taken from the block RAM's output register, and keep on the capture's first input stage
as well as the meter's, so that the two units stop sharing one set of input registers; R′'s congestion was not located (the
congestion map of flow/congestion.py was not made for these runs).

The capture's decision was restructured in P, Q and R and, as in R, checked against the structure of N outside the test
suite: a testbench written for this (not committed) ran the previous capture.sv and the new one side by side on
random streams with weak windows, drops of the valid input and deadlines, with 1,024-sample captures, and compared
every buffer write (half, address, x word) and every result (deadline or complete, retries). On 12 seeds of 40
captures each, every write and result was equal (127,454 to 236,381 writes per seed, 13 to 31 weak window ends,
15 to 24 deadline failures); the run ends one sample_clk cycle later. Planted faults in the new capture (no address
override after a weak window, no retry count for a weak window, a finish that ignores a weak last window) each
failed it, the last on 6 of 11 seeds. tb/adapt's own capture cases and planted faults pass on R's RTL, the
planted retry and deadline faults following the renamed lines.

## Size

flow/unit_utilization.py on N's grade-7 seed 1 against release 1.0's seed 1 (runs/release-2.0.md gives release
1.0's figures), LUT4 and FF: links 4,036 to 4,110 (+1.8 %) and 3,002 to 3,177 (+5.8 %), capture 692 to 693 and
1,164 to 945 (−18.8 %), processor with host port and protection 3,448 to 3,549 (+2.9 %) and 1,545 to 1,560
(+1.0 %), meter 2,348 to 2,403 (+2.3 %) and 1,681 to 1,833 (+9.0 %), clocks, crossings and other 3,518 to 3,526
and 826 to 878 (+6.3 %); the actuators, aligner, array, solver and generator within 0.6 %. The attribution itself
moved units by up to 2.7 % between two netlists of unchanged RTL (release 1.0 and 2.0), so the meter's FF figure
is within that noise of the 10 % limit. Synthesized alone, against release 1.0 (570eea7): the meter 1,514 to 1,575 LUT4 (+4.0 %) and 1,749 to 1,901 FF
(+8.7 %) with its copies kept, the capture 472 LUT4 unchanged and 1,164 to 868 FF before its eight write copies
were kept (the bank select now takes the EBR outputs directly), the baseband receiver 1,639 to 1,669 LUT4 and
1,668 to 1,767 FF, the observation receiver 1,020 to 1,024 and 1,018 to 1,081 (runs/ooc-link-sequencer.md), the
processor 1,205 to 1,316 LUT4 (+9.2 %) and 245 to 262 FF (runs/ooc-cpu-pipeline.md). Block RAM and multiplier
counts are unchanged (132 DP16KD, 148 MULT18X18D).

On R's grade-7 seed 1 against the same release 1.0 figures, LUT4 (logic LUTs and carry halves) and FF: links
4,036 to 4,081 (+1.1 %) and 3,002 to 3,171 (+5.6 %), actuators 9,417 to 9,397 (−0.2 %) and 6,726 to 6,835
(+1.6 %), aligner 1,090 to 1,081 and 1,196 unchanged, capture 692 to 721 (+4.2 %) and 1,164 to 958 (−17.7 %),
array 7,975 to 8,328 (+4.4 %) and 10,053 to 10,070 (+0.2 %), solver 12,259 to 12,294 and 7,988 to 7,985,
generator unchanged, processor with host port and protection 3,448 to 3,558 (+3.2 %) and 1,545 to 1,567
(+1.4 %), meter 2,348 to 2,404 (+2.4 %) and **1,681 to 1,897 (+12.8 %)**, clocks, crossings and other 3,518 to
3,533 and 826 to 897 (+8.6 %); 132 DP16KD and 148 MULT18X18D as before. The meter's FF is over the tenth. The
cause is the attribution of its 69 input registers: release 1.0's synthesis merged them with the capture's equal
input registers and counted them under the capture, and in R, whose meter input block is marked keep, the
capture's equal first stage was merged into the meter's registers instead, so one set of 69 registers still feeds
both units and counts under the meter. Meter and capture together have
2,845 FF on release 1.0 and 2,855 on R (+0.4 %), and the meter alone is 1,749 to 1,898 FF (+8.5 %) and 1,514 to
1,574 LUT4 cells (+4.0 %). Synthesized alone, the capture is 472 to 529 LUT4 cells (+12.1 %), or 668 to 725
(+8.5 %) counting its 98 carry cells as two LUT4 each as flow/unit_utilization.py does, and 1,164 to 1,025 FF:
the new decision logic (the address override, the retry and finish flags, the deadline flop's two compares) added
57 LUT4 cells. Both figures over the tenth are listed as misses.

- P: grade-7 seed 1 met every clock with sample_clk at 106.76 MHz, but adapt_clk had 2.4 % in hand (62.91 MHz):
  the capture's y-bank read address, one register for all eight banks placed beside the x buffer at (75,25), ran
  15.25 ns to bank 7 at row 70. sample_clk missed on seed 3 (89.94 MHz) and was at 93.96 on seed 2 through
  mag_index's new first stage, the fold and first step joined (two carry chains in a row, 20 logic levels),
  reached from the capture's input register, which synthesis had merged with the meter's and placed between the
  two units. adapt_clk ran 16.12 ns on seed 3 through the covariance array's drain select (the entry count with
  its remainder, 14 levels).
- Q: adapt_clk rose to 72.6 to 84.1 MHz on every run. sample_clk missed on grade-7 seeds 2 and 3 and grade-8
  seed 2. Seed 3 (66.40 MHz) ran from the configuration crossing's register at (31,35) into an actuator branch's
  new index mark register, a 12.96 ns net: the mark took the envelope lag straight from the configuration, so
  the register that was to shorten the path pulled a net across the die instead. Seed 2 ran through the meter's
  start decision (11.96 ns, four LUT levels spread over (60,33) to (76,63)); grade-8 seed 2 from a gain table's
  output to its register, 8.77 ns of routing over four tiles in the actuator box. Seed 1 (93.16, under the 3 %
  margin) ran from the merged capture and meter input register into the meter's error path (5.51 and 3.27 ns
  nets). dac_sclk missed on seed 2 by 0.5 % from the hub copy at (44,45), held there by the request copy it fed,
  to the lane copies at the DAC (7.36 ns).
- R: every run met. The closest paths were sample_clk on grade-7 seed 2 (95.76 MHz) and ctrl_clk on the committed
  seed (48.89 MHz, the processor).

## Regions

Placement regions for the meter, the capture, the protection and the alarm gathering were tried on release 2.0's
netlist (runs/pnr-regions.md). They were held, but sample_clk fell on the seeds that had met it and every region
run missed another clock, so the flow keeps the site-level floorplan.
