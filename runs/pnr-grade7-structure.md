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

No run reported a hold violation. The crossing check passes on the eight runs of K (2,380 endpoints, 51 of 51
argued).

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

## Size

Synthesized alone, against release 1.0 (570eea7): the meter 1,514 to 1,575 LUT4 (+4.0 %) and 1,749 to 1,901 FF
(+8.7 %) with its copies kept, the capture 472 LUT4 unchanged and 1,164 to 868 FF before its eight write copies
were kept (the bank select now takes the EBR outputs directly), the baseband receiver 1,639 to 1,669 LUT4 and
1,668 to 1,767 FF, the observation receiver 1,020 to 1,024 and 1,018 to 1,081 (runs/ooc-link-sequencer.md), the
processor 1,205 to 1,316 LUT4 (+9.2 %) and 245 to 262 FF (runs/ooc-cpu-pipeline.md). Block RAM and multiplier
counts are unchanged (132 DP16KD, 148 MULT18X18D).

## Regions

Placement regions for the meter, the capture, the protection and the alarm gathering were tried on release 2.0's
netlist (runs/pnr-regions.md). They were held, but sample_clk fell on the seeds that had met it and every region
run missed another clock, so the flow keeps the site-level floorplan.
