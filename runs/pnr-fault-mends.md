# Place and route of the fault mends

Four faults seen at the pins were mended in one change of RTL and firmware: the capture start was judged on the
half of the previous CAPTURE_CONTROL write, result words handed to another domain were cleared by their source's
reset while the hand-over was still on its way, the one-time release write at bring-up could leave a link down,
and lane skews under half a frame could leave no deskew start. The layout of 819560b (run R of
runs/pnr-grade7-structure.md) no longer applies, so the tree was placed and routed again with `make pnr`, grade 7
and grade 8 on seeds 1 to 4, and read with `make crossings`. Three runs were made, each on the tree as it stood: run 3 is the layout of the
mended design.

| Run | grade, seed | sample | adapt | ctrl | dac | bb | obs |
|---|---|---|---|---|---|---|---|
| 1 | 7, 1 | 97.44 | 75.57 | 55.94 | 153.35 | 146.16 | 159.18 |
| 1 | 7, 2 | **81.95** | **59.41** | 55.08 | 157.78 | 150.20 | 153.47 |
| 1 | 7, 3 | 107.78 | 72.08 | 55.57 | 129.30 | 139.74 | 127.98 |
| 1 | 7, 4 | 109.11 | 72.60 | 54.45 | 160.46 | 137.72 | 149.57 |
| 1 | 8, 1 | 105.29 | 85.81 | 62.02 | 162.15 | 168.01 | 178.51 |
| 1 | 8, 2 | 105.67 | 82.75 | 63.41 | 196.19 | 171.14 | 185.80 |
| 1 | 8, 3 | 116.73 | 87.46 | 61.41 | 171.91 | 161.86 | 172.62 |
| 1 | 8, 4 | 108.28 | 81.07 | 56.80 | 180.08 | 141.90 | 185.49 |
| 2 | 7, 1 | 93.55 | 74.79 | 54.18 | 143.14 | 173.01 | 160.21 |
| 2 | 7, 2 | 104.06 | 76.06 | 56.86 | 134.07 | 152.02 | 157.06 |
| 2 | 7, 3 | 103.47 | 73.80 | 54.37 | 155.71 | 155.04 | 166.75 |
| 2 | 7, 4 | 106.79 | 74.70 | 52.52 | 143.31 | 164.55 | 168.18 |
| 2 | 8, 1 | 129.90 | 86.93 | 62.05 | 171.70 | 170.97 | 182.62 |
| 2 | 8, 2 | 113.95 | 86.93 | 61.77 | 173.46 | 179.60 | 201.17 |
| 2 | 8, 3 | 100.74 | 83.34 | 58.97 | 189.14 | 190.33 | 196.23 |
| 2 | 8, 4 | 125.64 | 86.72 | 57.20 | 164.20 | 184.91 | 196.00 |
| 3 | 7, 1 | 101.96 | 75.40 | 53.17 | 164.28 | 162.47 | 154.97 |
| 3 | 7, 2 | 98.07 | 68.74 | 51.73 | 145.03 | **122.68** | 146.52 |
| 3 | 7, 3 | 99.92 | 64.01 | 48.18 | 162.05 | 145.16 | 165.45 |
| 3 | 7, 4 | 104.23 | 75.74 | 52.60 | 152.00 | 154.94 | 164.07 |
| 3 | 8, 1 | 107.52 | 82.39 | 60.05 | 167.56 | 181.09 | 175.96 |
| 3 | 8, 2 | 115.21 | 82.84 | 59.12 | 127.57 | 189.97 | 187.20 |
| 3 | 8, 3 | 112.03 | 82.37 | 56.47 | 163.27 | 194.17 | 173.52 |
| 3 | 8, 4 | 122.97 | 83.49 | 56.67 | 163.43 | 186.36 | 152.09 |

MHz, against 92.16 (sample), 61.44 (adapt), 46.08 (ctrl) and 122.88 (the three link clocks). No run reports a hold
violation. Both runs were made with yosys 0.69 and nextpnr-0.11.1 on a machine shared with the release-length
simulations.

## Run 1 (ec2bf9b)

Seven of eight runs met every clock, and the committed seed had 5.7 % in hand on sample_clk. Grade-7 seed 2
missed sample_clk and adapt_clk. Its router needed 186 iterations against 80 to 133 for the others, and both
worst paths are detours inside a few tiles: the meter's held magnitude to its pair sum, 6.61 ns from (63,43) to
(65,48), and the adaptation registers' read multiplexer into bus_rdata, 9.86 ns from (82,32) to (87,31). `make
crossings` passed on all eight runs (1,709 endpoints, 51 of 51 argued) and the floorplan check on every run.

flow/unit_utilization.py on grade-7 seed 1 put the three links at 4,460 LUT4 against 4,036 in release 1.0
(+10.5 %), over the tenth. The deskew's centre order check cost most of it: a 12-to-1 selection of each lane's
centre tap and position and two running 7-bit compares. 573c9fb checks the same rule by sweeping the tap counter
against the centring's existing per-lane compare (baseband receiver alone 2,400 to 2,223 LUT4, observation receiver
1,472 to 1,390, counting carry halves), at the cost of 131 cycles instead of 16 for a start that has lanes 8 bits
after it. tb/link (80 of 80 as wanted) and its deskew sweep (67 of 67) pass on both forms.

## Run 2 (573c9fb)

All eight runs meet every clock, so the release rule of the specification holds with every other grade-7 seed,
but the committed seed has 1.5 % in hand on sample_clk (93.55 MHz), short of the 3 % that `make pnr` asks for
(94.93 MHz), and `make pnr` fails on that alone:

    FAIL $glbnet$sample_clk: 93.55 MHz achieved, 94.93 MHz needed
    PASS release rule: committed seed met, 3 of 3 others met

The committed seed's worst path is the gain table's block RAM output of antenna 0, branch 3, into its register:

    clk-to-q   5.046  (28,46) antennas[0].gmp.branch[3].lane.gain_table.0.1
    routing    5.644  (28,46)->(27,47) gain_read[18]

a detour of 5.64 ns between neighbouring tiles, on a run whose router needed 147 iterations (196 on grade-7 seed
2, 68 to 119 on the others). This is the gain table path of Q′ seed 2 in runs/pnr-grade7-structure.md, and the
change listed there (the table's output taken from the block RAM's output register, with the actuator's pipeline
moved to keep its 43-sample latency) was not made, because it changes the actuator's data path after the
release-length simulations had started on this RTL. The other grade-7 seeds' worst sample_clk paths run through
the capture's and meter's run control (9.36 to 9.67 ns, most of it routing).

The links are 4,168 LUT4 and 3,221 FF (+3.3 % and +7.3 % against release 1.0), the capture 718 and 958, the
processor with host port and protection 3,516 and 1,563, and the meter 2,405 and 1,899 FF (+13.0 %, the
attribution of its merged input registers listed in the README). Block RAM (132) and multipliers (148) are as
before. `make crossings` passes on all eight runs (1,709 endpoints, 51 of 51 argued), and the floorplan check
on every routed run.

runs/pnr-grade7-573c9fb-seed1.png is the placement of grade-7 seed 1. Run 1's picture was not kept.

## Run 3 (c255f1a)

The reset-edge checks at the pins then showed a mute event lost when a short sample-domain reset came 0 or 6 ns
after it: the protection cleared its event register before the alarm gathering had taken it. c255f1a gives the
mute event, the frame phase error and the receivers' margin, arrival and slip alarms registers without reset, and
this is the RTL of the mended design. Its layout is new again.

The committed seed meets every clock with 10.6 % in hand on sample_clk (101.96 MHz) and 15.4 % on ctrl_clk, so
`flow/timing_summary.py --margin 3` passes on it. Grade-7 seed 2 misses bb_sclk by 0.20 MHz (122.68 against
122.88, the LPF asking 122.94), and `make pnr` fails on that alone:

    FAIL $glbnet$baseband_link.link_sclk: 122.68 MHz achieved, 122.94 MHz needed
    PASS release rule: committed seed met, 2 of 3 others met

Its worst bb_sclk path is one LUT between two flops of lane 5's receiver near the pads, with 4.58 and 2.90 ns of
routing from (12,69) through (6,67) to (4,65), on a run whose router took 105 iterations. Seven of eight runs meet
every clock, as in run 1, and the release rule of the specification holds. `make crossings` passes on all eight
runs (1,709 endpoints, 51 of 51 argued) and the floorplan check on every routed run.

Against release 1.0 on grade-7 seed 1: the links 4,177 LUT4 and 3,219 FF (+3.5 % and +7.2 %), the capture 717
and 958, the processor with host port and protection 3,501 and 1,555, the meter 2,409 and 1,899 FF (+13.0 %,
its merged input registers, as in R), the other units within 0.6 % of R. Block RAM (132) and multipliers (148)
are unchanged. runs/pnr-grade7-c255f1a-seed1.png is the placement of grade-7 seed 1.

So three layouts of nearly the same netlist met every clock on seven, eight and seven of eight runs, and each lost
a different run to a detour of a few tiles (sample and adapt in the middle of the die, the committed seed's gain
table output, a receiver lane at the pads). The closure of every run is still a matter of placement, as the
changed-constant runs of runs/pnr-grade7-structure.md found.
