# Whole top with every unit in: the covariance array's structure and fixed sites

The runs of runs/pnr-integration.md never routed. Their congestion maps, read again for f681f6e, no longer put
the control registers at the top of the list: 400 of the cells in the 60 hottest tiles of seed 1 were the
covariance array's (together with 1,180 of its LUTs that synthesis named after adapt_adapt_enable), and its
multipliers were spread over all three DSP rows from x = 18 to 119, among the solver's and antenna 1's. The
array's own controls were the widest nets of the design:

    1340  array.pipeline[0].tag[41], tag[47]   (sum and sum_first of every accumulator of both pipelines)
     676  drain entry count into the 134-bit, 10-way drain multiplexer
     432  array.pipeline[k].power, into the sums of every product lane
    2270  adapt_rst, one net into every adaptation-domain unit

Every run below was made from an export of its commit (`git archive`) with `flow/synth.sh`, then
`CONGESTION=1 flow/pnr.sh SEED` for seeds 1 to 4 and the grade-7 seed with the same options and `--speed 7`,
all side by side at a machine load of 20 to 50.

## First step (6ae359c)

One register copy of the pass controls per accumulator, of the power flag per product lane and of the drain
count per pipeline, each with `keep`; a reset copy per adaptation-domain unit and for the aligner and the
capture's sample side; the array's 48 multipliers fixed to DSP row 10 (pipeline 0 in groups 1 to 6, pipeline 1
in groups 7 to 12), the aligner's 12 to group 0 of the three DSP rows and the solver's 18 to groups 10 to 12 of
rows 34 and 58 (flow/floorplan.py, UNIT_SITES). tb/adapt stayed 22 of 22, with 786,849 cycles for a full run.

The placer's wirelength after legalisation fell from 515,000 to 537,000 (f681f6e) to 394,000 to 405,000, and
router2 converged:

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | end |
|---|---|---|
| 1 | 61,526 / 8,763 / 2,122 / 468 / 195 | routed at iteration 118 |
| 2 | 62,065 / 9,821 / 2,461 / 379 / 114 | routed at iteration 144 |
| 3 | 61,104 / 8,923 / 2,472 / 620 / 216 | routed at iteration 169 |
| 4 | 61,781 / 9,394 / 2,301 / 401 / 199 | stopped at iteration 100, 1,040 overused and rising |
| grade 7 | 61,889 / 10,894 / 2,770 / 459 / 175 | routed at iteration 103 |

These are the first routed runs of the whole top with every unit in (43,196 TRELLIS_COMB, 51.6 %; 31,639
TRELLIS_FF; 130 DP16KD; 146 MULT18X18D). No log reports a hold violation. Fmax in MHz from the routed reports
(flow/timing_summary.py):

| Clock (constraint) | seed 1 | seed 2 | seed 3 | grade 7 |
|---|---|---|---|---|
| sample_clk (92.16) | 97.31 | **76.21** | **86.63** | **77.08** |
| adapt_clk (61.44) | 71.84 | **59.64** | 64.49 | 69.59 |
| ctrl_clk (46.08) | 50.54 | 54.66 | 54.78 | **42.39** |
| dac_sclk (122.88) | **105.91** | 130.67 | 134.26 | 124.15 |
| bb_sclk (122.88) | 127.99 | 132.05 | 127.37 | **108.00** |
| obs_sclk (122.88) | 129.05 | 139.43 | 133.12 | **112.21** |

Each miss has one cause, and none is in the array or the actuators:

    seed 1 dac_sclk   dac_link.dac_reset_sync -> FIFO write pointer synchronizer reset   8.58 ns routing
                      (the synchronizer sat at (41,35), next to the status crossing, the link at (98,76))
    seed 2 sample_clk buffers.memory_address[5] -> buffers.x_memory EBR address         12.52 ns routing
    seed 2 adapt_clk  array tap register -> pipeline 0's psi multiplexer                15.65 ns routing
    seed 3 sample_clk buffers.x_delay[1] -> capture square MULT18 at (88,34) -> register  8.08 ns routing
    grade 7 sample    buffers.memory_address[1] -> x_memory EBR at (120,22)              12.29 ns routing
    grade 7 ctrl      instruction memory at (37,22) -> register file -> PC -> instruction memory at (87,46)

The capture buffers' 64 EBR and the processor's 10 had been spread over all four EBR rows by the placer (the x
buffer from x = 4 to 120), and the only free multiplier sites left by the plan are right of antenna 1, where the
capture's unregistered squares landed.

## Second step (ffc34f2)

- The capture x buffer is written in eight groups of four EBR, each with its own address, strobe and data
  registers, and the squares of the window power use the multipliers' own input and output registers (the input
  register takes the place of the first x delay, so no latency changes).
- Each array pipeline has its own copy of the tap registers, so neither reaches across the die for the other.
- The DAC link keeps its reset synchronizer for itself and exports a registered copy to the status crossing.
- The capture buffers (x in EBR row 22 groups 1 to 8, y in row 70 groups 1 to 8), the array's result and psi
  memories and the solver's store (right end of row 22), the solver's matrix (row 70, groups 10 and 11) and the
  processor's memories (row 82, groups 5 to 7) are fixed to sites.
- The tree also has the meter with its interleave (main at 6842a16, 150 MULT18X18D and 132 DP16KD in all).

With the meter the tree maps to 46,167 TRELLIS_COMB (55.2 %), 33,098 TRELLIS_FF, 132 DP16KD and 150
MULT18X18D. Only seed 1 routed (iteration 126):

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | least | end |
|---|---|---|---|
| 1 | 63,038 / 9,082 / 2,335 / 401 / 153 | | routed at iteration 126 |
| 2 | 63,690 / 9,072 / 2,801 / 888 / 621 | 578 at 28 | stopped at 51, 1,924 and rising |
| 3 | 63,198 / 8,911 / 2,577 / 761 / 510 | 413 at 45 | stopped at 62, 1,090 and rising |
| 4 | 63,735 / 9,293 / 2,764 / 852 / 432 | 303 at 38 | stopped at 71, 1,417 and rising |
| grade 7 | 63,882 / 10,304 / 2,866 / 941 / 470 | 341 at 44 | stopped at 66, 1,177 and rising |

Seed 1 met adapt_clk (77.06 MHz), ctrl_clk (55.56), obs_sclk (142.29) and missed sample_clk (86.54), bb_sclk
(116.84) and dac_sclk (117.08). The x buffer, the taps and the capture squares no longer appear; the new worst
paths were antenna 1's shared mark register into the table read addresses (10.27 ns of routing), the DAC link's
reset into its output words (7.86 ns) and a receive nibble into the FIFO's LUT RAM write enable (6.82 ns).

The maps of the diverging seeds name the cause. In seed 2 at iteration 30, 147 of the cells in the 60 hottest
tiles were antenna 1's, 121 the adaptation registers', 111 antenna 0's, 94 the control registers' and 73 the
sample configuration crossing's. Fixed to EBR row 82, the processor's memories had pulled the processor to the
bottom of the die (y 78 to 91, against 18 to 28 in 6ae359c), and with it the control registers (y 39 to 73
against 23 to 31) and the host port, right through both actuator boxes.

## Third step (7d615c7)

- The y banks, the solver's matrix and the processor's memories are left to the placer again. Only the x
  buffer's groups and the array's and solver's small memories stay on EBR row 22.
- Each actuator branch has its own copy of the sample marks, so no mark register reaches all eight tables.
- The tree also has the receive FIFO written on every take slot (d5b0b18), the meter's window power in LUTs
  (148 MULT18X18D) and the capture validity line of 12 registers.

The tree maps to 47,025 TRELLIS_COMB (56.2 %), 33,777 TRELLIS_FF, 132 DP16KD and 148 MULT18X18D. Seeds 1 to 3
routed, no log reports a hold violation, and seed 4 and the grade-7 seed diverged:

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | end |
|---|---|---|
| 1 | 66,177 / 10,455 / 2,882 / 570 / 206 | routed at iteration 200 |
| 2 | 65,492 / 9,674 / 2,610 / 555 / 260 | routed at iteration 150 |
| 3 | 65,133 / 9,373 / 2,620 / 445 / 126 | routed at iteration 113 |
| 4 | 65,601 / 10,072 / 2,828 / 644 / 266 | least 33 at 101, stopped at 200 with 400 and rising |
| grade 7 | 66,554 / 11,485 / 3,653 / 939 / 393 | least 59 at 107, stopped at 111 with 910 and rising |

| Clock (constraint) | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| sample_clk (92.16) | **76.48** | **84.71** | **86.83** |
| adapt_clk (61.44) | 68.89 | 78.31 | 70.65 |
| ctrl_clk (46.08) | 47.04 | 46.42 | 51.04 |
| dac_sclk (122.88) | **94.90** | **109.54** | **92.06** |
| bb_sclk (122.88) | 126.65 | **119.01** | **120.98** |
| obs_sclk (122.88) | 139.63 | 134.55 | 133.23 |

    seed 1 sample_clk antenna 1 branch 6 lag -> index select -> table read address   11.79 ns routing
    seed 2 sample_clk antenna 1 branch 6 lag -> index select -> table read address   10.70 ns routing
    seed 3 sample_clk capture write strobe -> y bank 2 write address                 10.04 ns routing
    seed 1 dac_sclk   DAC link reset -> ODDRX2F reset of dac_d_p[1]                  10.04 ns routing
    seed 3 dac_sclk   DAC link reset -> T4 capture flops                             10.18 ns routing
    seed 3 adapt_clk  array read address -> y bank 6 read address                    13.40 ns routing
    seed 2 ctrl_clk   instruction memory -> instruction memory address               15.66 ns routing

Left to the placer, the y banks were spread over EBR rows 22, 46 and 70 from x = 4 to 120 (seed 3), and the
processor's memories over rows 46 and 70. The index select of each branch goes from the shared index line
straight into its table's read address, and the tables of antenna 1 are fixed 38 columns apart, so that path is
one routing detour from failing on any seed. The DAC link's reset drives about 400 loads from the link's
logic to the twelve output cells.

## Fourth step (a176a05)

The same netlist as 7d615c7 (the commit changes only flow/floorplan.py, so the run used 7d615c7's synthesis),
with the y banks fixed to groups 0 to 7 of EBR row 70, beside the aligner's delay line. All four seeds and, for
the second time, the grade-7 seed routed, and no log reports a hold violation:

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | end |
|---|---|---|
| 1 | 65,523 / 10,316 / 2,697 / 542 / 208 | routed at iteration 155 |
| 2 | 66,126 / 10,440 / 2,705 / 415 / 154 | routed at iteration 72 |
| 3 | 65,126 / 9,127 / 2,381 / 381 / 83 | routed at iteration 98 |
| 4 | 65,707 / 9,000 / 2,292 / 418 / 176 | routed at iteration 85 |
| grade 7 | 66,186 / 11,398 / 3,207 / 450 / 126 | routed at iteration 180 |

| Clock (constraint) | seed 1 | seed 2 | seed 3 | seed 4 | grade 7 |
|---|---|---|---|---|---|
| sample_clk (92.16) | **66.92** | **90.98** | **89.92** | **64.22** | **70.38** |
| adapt_clk (61.44) | 62.03 | 75.75 | 69.44 | 82.84 | 70.03 |
| ctrl_clk (46.08) | **43.57** | 46.49 | 49.26 | 48.82 | **39.60** |
| dac_sclk (122.88) | **112.30** | **109.48** | **89.86** | **102.66** | **83.64** |
| bb_sclk (122.88) | 127.29 | 127.34 | 132.43 | 130.74 | **110.13** |
| obs_sclk (122.88) | 126.34 | 129.13 | 136.82 | 130.79 | **95.32** |

    seed 1 sample_clk antenna 1 branch 5 mark copy -> index select -> table read address 13.83 ns routing
    seed 2 sample_clk antenna 1 branch 4 lag -> index select -> table read address    9.88 ns routing
    seed 4 sample_clk antenna 1 branch 0 lag -> index select -> table read address   14.46 ns routing
    seed 3 sample_clk capture write strobe -> retry count                              9.65 ns routing
    seed 2 dac_sclk   DAC link reset -> ODDRX2F reset of dac_clk_p                     8.64 ns routing
    seed 3 dac_sclk   DAC link reset -> failure toggle of the DAC link                10.45 ns routing
    grade 7 ctrl_clk  instruction memory -> register file write data                  18.11 ns routing

With the y banks together, seed 2 missed sample_clk by 1.3 % and met every clock but it and dac_sclk. The two
causes named above remain, and they decide every seed: antenna 1's index select into its table read addresses,
and the DAC link's reset, whose one synchronizer output drives about 400 loads from the link's logic to the
output cells at the pins. The processor's memories, left to the placer, are spread again, which costs ctrl_clk
its margin (43.57 to 49.26 MHz against 46.08, a miss on seed 1) and grade 7 its ctrl_clk. On seed 1 even the
branch's own mark copy is 13.8 ns from its table, so the select must be registered at the table itself.

runs/pnr-route-a176a05-seed2.png is seed 2 of a176a05: array green along the top, solver red on the right,
antenna 0 yellow and antenna 1 blue across the middle, meter orange, baseband link purple at the bottom left,
observation link magenta at the top left, aligner pink, processor teal.

flow/crossing_check.py fails on every seed of a176a05, on the same rows as the earlier runs (runs/signoff-crossings.md):
the T4 frame strobe 1.87 to 2.86 ns and the write start 1.40 to 1.45 ns against 1.356 ns, the ref_clk sampling
flop 4.97 to 5.16 ns against 4.38, rst_n into the link and DAC reset synchronizers up to 9.05 ns against 8.14,
MISO 5.33 to 6.05 ns against 5.00, and on seeds 1, 3 and 4 the converter SPI and level outputs up to 9.24 ns
against 8.00. Seed 2 fails five rows. `ecppack --compress` packs seed 2's configuration (1,401,527 bytes, not
committed).

## Index register, DAC reset tree and fixed flops (39a77d9, fca54a1)

Both causes were fixed in the RTL without a change of latency. Each branch now selects its magnitude index one
cycle ahead, from the CORDIC's unregistered output and the index line, and registers it with its own copy of
the bank select next to its table; the table read address comes from those registers alone (tb/actuator 91
passed, tb/top short 183 passed on 39a77d9). The DAC link's synchronizer drives only registered copies: the
control logic, each pair of lanes with its output cells, the clock lane and the status export. The link reset
requests start from a reset synchronizer in ctrl_clk, so rst_n reaches only the clock block. flow/floorplan.py
also fixed the T4 launch flops (the strobe and a copy of the write start that only the capture takes) and their
capture flops in two neighbouring tiles at X118/Y78 and X119/Y78, and the flops at the reference, MISO, SPI and
converter reset pads in the free tile nearest each pad.

39a77d9 fixed each of these flops alone. On all five runs nextpnr's refinement placer stopped at its first
iteration with `Assertion failure: slot == nullptr (ecp5/arch.h:585)`. The packer pairs a flop with the LUT that
feeds its DI input, and most of the fixed flops have such a LUT. fca54a1 fixes that LUT in the same slice as
its flop; the assertion did not come back (a test of the same netlist passed refinement iteration 5), and
placement completed, but router2 diverged on every run:

| Run | overused wires at iteration 10 / 20 / 30 / 40 | last |
|---|---|---|
| seed 1 | 3,380 / 1,087 / 957 / 1,765 | 5,177 at 48 |
| seed 2 | 3,349 / 885 / 418 / 246 | 1,587 at 89 (170 at 60) |
| seed 3 | 3,562 / 1,043 / 558 / 584 | 4,588 at 59 |
| seed 4 | 3,508 / 1,087 / 582 / 683 | 3,569 at 55 |
| grade 7 | 4,054 / 1,371 / 1,309 / 2,432 | stopped |

The runs were stopped there. The congestion maps (flow/congestion.py, seed 2 at iteration 85 and seed 1 at 40)
put the overuse in the actuators, x 35 to 57 and y 32 to 58, with antenna 1's local reset (159 pins, 64 of them
new in the index select) and the lag and readback selects as the nets with most pins there, and control cells
(registers, guard, processor, meter) among the actuators' cells. Against seed 2 of a176a05 the placement moved
the processor from (48, 24) to (81, 42), inside antenna 1, the meter from (67, 41) to (48, 31) and the guard
from x 33 to 48. The SPI and converter reset flops with their input LUTs, fixed in the lower right corner, pull
the SPI master and the control registers toward it. d84ae4f therefore fixes only the two input flops and the
T4 flops, and the index select takes the marks without the reset term (the taps are all unmarked in the cycle
after a reset, so the output is the same).

## Input flops and T4 fixed, output flops free (d84ae4f)

With only the reference and MISO flops and the T4 flops fixed, router2 converged on every run (overused wires
at iteration 20: 396, 316, 433, 445; routed at iterations 55 to 80) and no run reports a hold violation. 47,037
TRELLIS_COMB (56.2 %), 33,927 TRELLIS_FF, 132 DP16KD, 148 of 156 MULT18X18D. Fmax in MHz:

| Clock (constraint) | seed 1 | seed 2 | seed 3 | seed 4 | grade 7 |
|---|---|---|---|---|---|
| sample_clk (92.16) | **79.18** | **88.67** | **74.62** | **63.56** | **72.73** |
| adapt_clk (61.44) | 79.98 | 69.72 | 77.85 | **60.90** | 61.51 |
| ctrl_clk (46.08) | **45.78** | 48.45 | 46.77 | **45.06** | **37.16** |
| dac_sclk (122.88) | 156.89 | 156.84 | 151.31 | 175.65 | **111.45** |
| bb_sclk (122.88) | 130.48 | **118.12** | 126.69 | 130.77 | **108.61** |
| obs_sclk (122.88) | 134.03 | 135.87 | 134.37 | 136.07 | **115.04** |

dac_sclk is met with a third to spare on every grade-8 seed, and the index path no longer shows. The worst
paths are new:

    seed 1 sample_clk frame counter -> frame counter                                11.69 ns routing
    seed 2 sample_clk capture write strobe -> y bank 0 address                       9.62 ns routing
    seed 3 sample_clk capture write strobe -> y bank 3 address                      11.75 ns routing
    seed 4 sample_clk antenna 0 branch 7 signal lag -> tap register                 14.69 ns routing
    seed 2 bb_sclk    lane 3 nibble -> held word                                     6.99 ns routing
    seed 4 adapt_clk  array read strobe -> y bank 7 read address                    15.67 ns routing
    seeds 1, 4 ctrl   instruction memory -> instruction memory address         15.74, 16.45 ns routing
    grade 7 ctrl      instruction memory -> register file write data                19.77 ns routing

The frame counter drove all three links from the reference flops' corner, the y banks took their address enable
straight from the capture's strobe logic, and five to seven of the instruction memory's eight blocks sat in
group 0 of rows 22 and 46 with the rest at X87 to X91 of row 46, so the fetch loop crossed the die twice.

flow/crossing_check.py passes on seeds 2 and 3. The T4 strobe now arrives in 0.85 to 0.92 ns (1.06 on grade 7)
against 1.356, the reference sampling flop in 0.75 ns against 4.38, MISO in 0.79 ns against 5.00, and rst_n
reaches only the clock block. Seed 1 fails two control-level outputs (obs_sel 8.06 and dac_reset_n 8.42 ns
against 8.00), seed 4 obs_sel (8.24 ns) and 15 y bank read addresses behind the bus crossing (up to 17.63 ns
against 16.28, the same path as its adapt_clk miss), and grade 7 adds the SPI clock and data (8.57, 8.16 ns).
The four rows for rst_n straight into the link synchronizers matched no crossing and were removed.
`ecppack --compress` packs seed 2 (1,405,083 bytes, not committed). runs/pnr-route-d84ae4f-seed2.png is seed 2:
array green along the top, solver red on the right, antenna 0 yellow and antenna 1 blue in the middle, meter
orange, baseband link purple at the bottom left, observation link magenta at the top left, capture buffers lime,
aligner pink, processor teal, registers brown.

## Frame phase copies, y bank write copy, instruction memory fixed (1755491)

Each link takes its own registered copy of the frame phase from the counter's next phase, the y banks take
their write from a registered copy of the strobe, half and address (data delayed to match, tb/adapt 22 of 22
and tb/top short 183 of 183 on this tree), and the instruction memory was fixed to group 0 of EBR rows 22 and
46. The processor then sat at (13, 38) instead of (51, 22), the adaptation registers moved from (81, 34) to
(61, 34) and the generator from (90, 42) to (78, 34), both into antenna 1, and router2 diverged there (the
readback select of antenna 1, 145 pins, and the adaptation reset led the hot tiles at x 58 to 70, y 33 to 48):

| Run | overused wires at iteration 10 / 20 / 30 / 40 | last |
|---|---|---|
| seed 1 | 2,451 / 505 / 278 / 155 | 1,146 at 101 |
| seed 2 | 2,801 / 759 / 395 / 309 | 618 at 63 |
| seed 3 | 2,624 / 868 / 746 / 1,186 | 2,098 at 48 |
| seed 4 | 2,787 / 621 / 329 / 404 | 1,646 at 64 |
| grade 7 | | routed at 83 |

The grade-8 runs were stopped. The grade-7 run routed: sample_clk 58.38, adapt_clk 66.98, ctrl_clk 48.72 (met
on grade 7 for the first time), dac_sclk 143.27 (met), bb_sclk 104.57, obs_sclk 116.99 MHz. The instruction
memory is left to the placer again in 63b10fb.

## Frame phase copies and y bank write copy, memories free (63b10fb)

The tree of 1755491 with the instruction memory left to the placer again (and the meter refusals of db809da,
which add obs_select to the adaptation word). router2 converged on every run (overused wires at iteration 20:
495, 451, 522, 400; routed at iterations 65 to 131, grade 7 at 121), no hold violation, 47,104 TRELLIS_COMB
(56.3 %). Fmax in MHz:

| Clock (constraint) | seed 1 | seed 2 | seed 3 | seed 4 | grade 7 |
|---|---|---|---|---|---|
| sample_clk (92.16) | **69.82** | **74.09** | **64.86** | **79.57** | **59.20** |
| adapt_clk (61.44) | **57.33** | 74.26 | 69.74 | 67.55 | **55.18** |
| ctrl_clk (46.08) | **45.98** | **44.67** | **41.04** | **45.87** | **38.07** |
| dac_sclk (122.88) | 165.54 | 150.11 | **117.55** | 140.27 | 133.07 |
| bb_sclk (122.88) | 128.58 | 125.14 | 127.89 | **118.95** | **113.56** |
| obs_sclk (122.88) | 127.00 | 132.24 | 127.47 | 138.62 | **109.29** |

The frame counter and the y bank write no longer show. One path now limits sample_clk on every run:

    seeds 1 to 3 sample antenna 1 branch 4 signal lag -> tap mux -> tap register   12.27 to 14.20 ns routing
    seed 4 and grade 7     the same path in antenna 1 branch 5 and antenna 0 branch 0  11.35, 15.81 ns
    every run   adapt_clk  array read strobe -> y bank read address (row 70)       12.72 to 17.27 ns
    every run   ctrl_clk   instruction memory -> instruction memory address         15.83 to 19.32 ns
    seed 3      dac_sclk   clock lane reset copy, 7.82 ns from the synchronizer

The signal lag register of a branch selects among the eight shared tap registers for all 32 bits of the tap, and
its nets (133 pins each) run across the antenna. A select taken one cycle ahead and registered in the branch,
as for the magnitude index, would take it off the tap register, but in the cycle of a reset the tap taken
ahead can come from a marked position and would reach y one sample after the output mask opens, so that select
needs the reset term (or the mask one sample more) and was not made in this session. The y banks at row 70 take
their read address from the array at row 10, and the instruction memory's blocks are still split between the
two ends of row 46.

flow/crossing_check.py passes the T4 strobe (0.85 to 1.06 ns), the reference (0.75 to 0.86 ns), MISO and every
reset row on every run. It fails the converter SPI and level outputs on every run (8.23 to 8.71 ns against 8.00),
and on seed 1 and grade 7 the bus crossing into the y bank read address and the capture deadline enables (up to
17.94 ns against 16.28), the same long paths as adapt_clk. `ecppack --compress` packs seed 4 (1,407,765
bytes, not committed). runs/pnr-route-63b10fb-seed4.png is seed 4, with the colours of the d84ae4f picture.

## Placement

runs/pnr-route-seed1.png is seed 1 of 6ae359c: the array green along the top over DSP row 10, the solver red on
the right, antenna 0 yellow and antenna 1 blue across the middle, the baseband link orange at the bottom left,
the aligner cyan and the observation link lime at the left, the processor pink under the array, the capture
buffers magenta and the register file brown in the upper middle.

## Tap select ahead, pad output registers in IOLOGIC (98fdccd)

Each branch selects its tap one cycle ahead and registers it with its mark; the converter SPI, reset, obs_sel and
host_alarm flops are the output registers of their pads' IOLOGIC. `flow/pnr.sh 1..4` and `SPEED=7 flow/pnr.sh 1`.
Seeds 1 and 3 and grade 7 routed; router2 diverged on seeds 2 (overused wires 212 at iteration 40, 15,886 at 99)
and 4 (81 from iteration 100 to 150, 13,201 at 190), and both were stopped. Fmax in MHz:

| Clock (constraint) | seed 1 | seed 3 | grade 7 |
|---|---|---|---|
| sample_clk (92.16) | **88.61** | **89.56** | **77.02** |
| adapt_clk (61.44) | 66.88 | 75.86 | 65.79 |
| ctrl_clk (46.08) | **45.97** | **44.87** | **39.04** |
| dac_sclk (122.88) | 154.77 | 152.39 | **115.15** |
| bb_sclk (122.88) | 129.63 | **120.11** | **115.05** |
| obs_sclk (122.88) | 149.23 | 129.27 | **113.83** |

The tap select no longer shows (sample_clk 64.86 to 79.57 on 63b10fb). Worst paths:

    seeds 1, 3  sample_clk  clocks.phase_next (42,39) -> LUT beside dac_link.locked_sync (118,78) -> clocks.frame_aligned (42,43), 10.4 to 10.5 ns routing
    seeds 1, 3  ctrl_clk    instruction memory DOA -> instruction memory address, 15.3 to 15.8 ns routing
    seed 1      adapt_clk   array read strobe -> y bank 6 read address, 14.2 ns routing (met)
    seed 3      bb_sclk     lane 3 nibble -> buffer write Gray pointer, 6.7 ns routing

flow/crossing_check.py passes on all three routed runs, the first tree on which it passes on every routed run:
the converter SPI and level rows (kind ioreg) find each pad driven from its IOLOGIC register on ctrl_clk, and a
new row bounds the pin reset's asynchronous clear of the dac_reset_n and adc_reset_n registers (12.07 to 12.87 ns
against 21.70; nextpnr times the IOLOGIC LSR, which it does not for fabric flops). `--plant ioreg` fails both rows,
as it must. `ecppack --compress` packs seed 1. runs/pnr-route-98fdccd-seed1.png is seed 1.

Next: the frame alignment logic of the clock block takes the DAC link's locked flag through a LUT that the placer
puts in the DAC link's corner; registering that flag in the clock block takes the path apart. Seeds 2 and 4 were
not mapped for their overuse.

## Frame phase copies in the links (9858765)

Each link counts its own frame phase copy from an advance flag registered beside it (frame_aligned or the
reference rise one cycle ahead), instead of registering the clock block's next phase. The top-level testbench
asserts in every sample cycle that the three copies equal the counter (tb/top short, 183 passed). The synthesis
was made from the working tree of 9858765. `CONGESTION=1 flow/pnr.sh 1..4` and the grade-7 seed, side by side.
All four grade-8 seeds and the grade-7 seed routed, and no run reports a hold violation:

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | end |
|---|---|---|
| 1 | 65,714 / 10,219 / 2,733 / 508 / 129 | routed at iteration 143 |
| 2 | 66,141 / 10,459 / 3,089 / 583 / 176 | routed at iteration 134 |
| 3 | 65,088 / 9,855 / 2,734 / 351 / 95 | routed at iteration 143 |
| 4 | 65,451 / 9,648 / 2,490 / 338 / 147 | routed at iteration 89 |
| grade 7 | 65,483 / 10,971 / 3,176 / 676 / 233 | routed at iteration 200 |

| Clock (constraint) | seed 1 | seed 2 | seed 3 | seed 4 | grade 7 |
|---|---|---|---|---|---|
| sample_clk (92.16) | **78.91** | 95.70 | 104.43 | **87.41** | **83.44** |
| adapt_clk (61.44) | 74.97 | 65.94 | 78.90 | 82.40 | 65.11 |
| ctrl_clk (46.08) | **44.27** | **44.19** | **42.90** | **41.89** | **35.27** |
| dac_sclk (122.88) | 149.28 | 156.89 | 169.38 | 138.14 | 156.81 |
| bb_sclk (122.88) | 128.67 | 128.06 | 125.42 | 129.50 | **111.30** |
| obs_sclk (122.88) | 128.29 | 127.75 | 138.27 | 131.42 | **111.36** |

The frame alignment no longer shows. The crossing check passes on all five runs. Worst paths:

    seed 1  sample_clk  antenna 0 branch 0 signal_lag_here (32,33) -> 3 LUT levels of the tap select -> tap_ahead
                        0.94 ns logic, 11.74 ns routing (10.22 ns on the lag net itself, which has about 100 loads)
    seed 4  sample_clk  antenna 1 branch 4 envelope_lag_here (57,36) -> 2 LUTs -> index register LSR, 10.40 ns routing
    seed 1  ctrl_clk    instruction memory DOA at (10,46) -> register file at (56,20) -> next PC -> fetch_pc LUT
                        -> instruction memory address at (89,46), 5.74 ns logic, 16.85 ns routing
    seed 4  ctrl_clk    instruction memory at (89,46) -> register file at (65,21) -> fetch_pc LUT at (89,39)
                        -> PC adder at (50,25) -> pc, 6.26 ns logic, 17.61 ns routing

The congestion map of seed 1 at iteration 30 puts 90 % of the overuse in x 27 to 103, y 7 to 50, mostly the
array's, the meter's and the adaptation registers' cells, and at iteration 100 one tile remains, at (58,19)
among the processor's register file. The actuator area is not congested: the lag nets are slow because each
binary lag bit fans out to every level of its 8-way selects. The processor's memories were placed by the placer
in the only free EBR sites, group 0 of rows 22 and 46 and groups 9 to 11 of row 46, 35 to 50 columns from the core
at about (55, 22), so the fetch loop crosses that distance twice. runs/pnr-route-9858765-seed1.png is seed 1.

Next: decode each branch's lags one-hot in their branch registers (one AND-OR level per select bit), and fix the
processor's memories to EBR row 22 groups 5 to 7 under the core, with the x buffer around them and the array's
result memory in row 46 between the solver's multipliers.

## One-hot lag selects again, processor memories under the core (stopped)

The first try at the lag nets decoded each branch's lags into registered one-hot selects (one AND-OR level per
select bit), together with the new sites of the processor's memories below. It was synthesized from the working
tree and never committed. router2 fell to 2,380 to 3,340 overused wires at iteration 20 and then rose on every
run (4,838 to 5,525 at iterations 26 to 30), as with the one-hot selects of runs/pnr-a839cdc.md, and all five
runs were stopped. This time the congestion was mapped: at iteration 24 of seed 1, 626 of the cells in the 60
hottest tiles were the actuators' (379 of antenna 1, 247 of antenna 0), the hottest tiles lay in the actuator
boxes (x 28 to 57, y 42 to 53), and the select flops were among the nets with the most pins there. The run below
has the same floorplan and routes, so the one-hot selects, not the memory sites, tipped router2 over.

## Lag copies per slice, processor memories under the core (6ec383b)

- Each actuator branch keeps its signal lag in four copies, each selecting one byte of the tap, and its envelope
  lag in two, each selecting part of the index. The selects stay binary. Each copy is registered in a generate
  block of its own with keep, because yosys merged the copies of one always block into one flop.
- The processor's instruction and data memories are fixed to EBR row 22 groups 5 to 7, under the core. The
  capture's x buffer takes groups 0 to 4 and 8 to 10 of that row, and the array's result memory groups 10 and
  11 of row 46, between the solver's multipliers.
- CONTROL's write strobe is one named signal for the register block and obs_sel's IOLOGIC register.

The tree maps to 46,977 TRELLIS_COMB (56 %), 34,547 TRELLIS_FF (41 %), 132 DP16KD and 148 MULT18X18D.
`CONGESTION=1 flow/pnr.sh 1..4` and the grade-7 seed, side by side. All five runs routed, and none reports a hold
violation:

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | end |
|---|---|---|
| 1 | 64,472 / 8,635 / 2,226 / 353 / 105 | routed at iteration 66 |
| 2 | 65,069 / 9,053 / 2,415 / 415 / 122 | routed at iteration 103 |
| 3 | 65,258 / 8,877 / 2,152 / 314 / 79 | routed at iteration 85 |
| 4 | 65,038 / 8,779 / 2,095 / 349 / 102 | routed at iteration 80 |
| grade 7 | 65,286 / 9,648 / 2,327 / 408 / 138 | routed at iteration 99 |

| Clock (constraint) | seed 1 | seed 2 | seed 3 | seed 4 | grade 7 |
|---|---|---|---|---|---|
| sample_clk (92.16) | 105.69 | 102.35 | 102.15 | 96.97 | **86.23** |
| adapt_clk (61.44) | 74.69 | 81.47 | 65.10 | 68.51 | 70.79 |
| ctrl_clk (46.08) | 57.38 | 58.34 | 53.33 | 54.05 | 49.58 |
| dac_sclk (122.88) | 154.44 | 170.13 | 161.32 | 164.10 | 132.10 |
| bb_sclk (122.88) | 126.14 | 123.47 | 134.88 | **112.08** | **109.16** |
| obs_sclk (122.88) | 135.01 | 137.80 | 129.84 | 136.11 | **121.42** |

Seeds 1, 2 and 3 meet every clock; seed 4 misses bb_sclk. flow/crossing_check.py passes on all five runs, and
`ecppack --compress` packs seed 1. Worst path per clock of seed 1, and the misses (flow/timing_summary.py and the
logs' critical path reports):

    seed 1  sample_clk  DAC link failure toggle synchronizer -> frame phase LUT, 1.29 ns logic, 8.17 ns routing
    seed 1  adapt_clk   array read strobe -> y bank 4 read address (row 70), 0.75 ns logic, 12.64 ns routing
    seed 1  ctrl_clk    instruction memory (62,22) -> register file -> next PC -> pc, 5.90 ns logic, 11.53 ns
                        routing (17.61 ns on 9858765 seed 4)
    seed 1  dac_sclk    FIFO underflow -> read word enable, 1.29 ns logic, 5.18 ns routing
    seed 1  bb_sclk     word alignment loop, 2.30 ns logic, 5.62 ns routing
    seed 1  obs_sclk    alignment failure flag loop, 2.02 ns logic, 5.39 ns routing
    seed 4  bb_sclk     lane 4 nibble -> receive buffer write word -> held word, 1.48 ns logic, 7.45 ns routing
    grade 7 sample_clk  meter running flag -> antenna 1 interleave register, 1.92 ns logic, 9.68 ns routing
    grade 7 bb_sclk     word alignment loop, 2.33 ns logic, 6.83 ns routing
    grade 7 obs_sclk    alignment failure flag loop, 2.33 ns logic, 5.90 ns routing

The lag selects no longer show on any run. Utilization per unit on seed 1 against the specification's estimates
(flow/unit_utilization.py; LUT4 counts logic LUTs and carry halves, distributed RAM apart; cells that synthesis
named after top-level nets fall under the last row):

| Unit | estimate LUT / RAM / MULT | LUT4 | LUT RAM cells | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| LVDS links (3) | 4,500 / 3 / 0 | 3,830 | 448 | 3,030 | 0 | 0 |
| Actuators with shadow tables (2) | 12,000 / 32 / 64 | 9,555 | 0 | 6,897 | 32 | 64 |
| Feedback delay and gain alignment | 4,500 / 4 / 10 | 1,035 | 0 | 1,196 | 4 | 12 |
| Capture buffers | 1,000 / 64 / 0 | 804 | 0 | 1,147 | 64 | 2 |
| Covariance and cross-correlation array | 9,000 / 6 / 28 | 8,329 | 224 | 10,005 | 10 | 48 |
| Damped Cholesky solver and step | 7,000 / 8 / 8 | 11,825 | 392 | 7,919 | 8 | 18 |
| Table generator | 1,500 / 0 / 2 | 666 | 252 | 470 | 2 | 2 |
| Control processor, host port, protection | 5,000 / 10 / 0 | 3,185 | 448 | 1,396 | 10 | 0 |
| Interleaved meter (not in the table) | | 2,892 | 266 | 1,670 | 2 | 2 |
| Clocks, crossings, other | | 3,116 | 0 | 817 | 0 | 0 |
| Total | 44,500 / 127 / 112 | 45,237 | 2,030 | 34,547 | 132 | 148 |

runs/pnr-route-6ec383b-seed1.png is seed 1. Colours by unit: solver red, array green, antenna 0 yellow, antenna
1 blue, meter orange, baseband link purple, observation link magenta, aligner lime, capture buffers pink,
processor teal, generator brown, control registers maroon, DAC link mint (lower right), top-level cells cyan.

Not checked: the y-bank read address still crosses from the array to EBR row 70 with 9.7 to 10.9 ns of routing
(adapt_clk met with 0.3 to 3.5 ns to spare); seed 4's bb_sclk miss is in the receive buffer's write path and was
not worked on; grade 7 misses sample_clk, bb_sclk and obs_sclk.

## Array abort (70eb86d)

The tree adds COV_CONTROL.abort to the array (a settle counter and the abort's gating of the run sequencer) and
the firmware that writes it; nothing else in the RTL changed since 6ec383b. `flow/synth.sh`, then
`CONGESTION=1 flow/pnr.sh 1..4` and `SPEED=7 flow/pnr.sh 1`, side by side in an export of 70eb86d. The tree maps
to 34,563 TRELLIS_FF, 132 DP16KD and 148 MULT18X18D. All five runs routed, none reports a hold violation, and the
four grade-8 seeds took 18 minutes:

| Seed | overused wires at iteration 1 / 5 / 10 / 20 / 30 | end |
|---|---|---|
| 1 | 65,091 / 8,925 / 2,131 / 321 / 80 | routed at iteration 70 |
| 2 | 65,142 / 9,122 / 2,144 / 389 / 117 | routed at iteration 97 |
| 3 | 65,040 / 8,688 / 1,792 / 258 / 72 | routed at iteration 68 |
| 4 | 64,550 / 8,834 / 2,004 / 312 / 98 | routed at iteration 94 |
| grade 7 | 65,370 / 10,532 / 2,476 / 360 / 73 | routed at iteration 80 |

| Clock (constraint) | seed 1 | seed 2 | seed 3 | seed 4 | grade 7 |
|---|---|---|---|---|---|
| sample_clk (92.16) | 101.34 | 107.75 | 107.85 | 103.85 | **91.83** |
| adapt_clk (61.44) | 77.63 | 78.59 | 75.98 | 76.38 | 73.20 |
| ctrl_clk (46.08) | 52.17 | 56.10 | 54.72 | 57.12 | 47.27 |
| dac_sclk (122.88) | 166.25 | 142.09 | 184.16 | 149.54 | 134.25 |
| bb_sclk (122.88) | 127.21 | 126.97 | 125.79 | 128.62 | **112.82** |
| obs_sclk (122.88) | 143.35 | 137.97 | 134.83 | 132.07 | **111.09** |

All four grade-8 seeds meet every clock, seed 4 too this time (its bb_sclk miss on 6ec383b was placement, not
the abort). flow/crossing_check.py passes on all five runs (2,380 crossing endpoints, the same 51 and 19 flagged
logic cells in front of synchronizers), and `ecppack --compress` packs seed 1. Worst paths from the logs:

    seed 1  sample_clk  antenna 1 branch 1 gain table EBR -> gain register, 4.26 ns logic (EBR output), 5.61 ns routing
    seed 1  ctrl_clk    instruction memory -> next PC -> pc, 5.90 ns logic, 13.27 ns routing
    grade 7 sample_clk  sample configuration word hold -> frame phase, 1.93 ns logic, 8.98 ns routing (0.04 ns short)
    grade 7 bb_sclk     word alignment delay load loop, 2.35 ns logic, 6.54 ns routing
    grade 7 obs_sclk    receive buffer write word loop, 2.35 ns logic, 6.69 ns routing

Utilization on seed 1 (flow/unit_utilization.py): 45,270 LUT4 in all against 45,237 on 6ec383b, 2,030 LUT RAM
cells and 34,555 FF. The array grew by 434 LUT4 (8,763 against 8,329) while the processor (3,058, −127) and the
uncounted top-level cells (2,922, −194) shrank. The abort's settle counter and gating alone do not explain the
array's growth, and it was not traced.

runs/pnr-route-70eb86d-seed1.png is seed 1, in the colours of the section above.

Not checked: the array's extra LUTs, and why seed 4 now meets bb_sclk. Grade 7 still misses sample_clk (by
0.34 MHz), bb_sclk and obs_sclk, and was not worked on.

## Repeat at 649c9ff

649c9ff differs from 70eb86d in the RTL only by the firmware image in the instruction memory (the 15 ms meter
deadline). `flow/synth.sh`, then `flow/pnr.sh 1..4` and `SPEED=7 flow/pnr.sh 1` side by side in the checkout.
Every run gives exactly the figures of 70eb86d: the same iteration counts (70, 97, 68, 94 and 80 on grade 7), the
same Fmax on every clock of every run, no hold violation, and the same utilization per unit (45,270 LUT4, 2,030
LUT RAM cells, 34,555 FF, 132 DP16KD, 148 MULT18X18D). flow/crossing_check.py passes on all five (2,380 crossing
endpoints, 51 and 19 flagged logic cells in front of synchronizers) and `ecppack --compress` packs seed 1
(1,397,965 bytes). runs/pnr-route-649c9ff-seed1.png is seed 1.

    seed 1   sample_clk 101.34  adapt_clk 77.63  ctrl_clk 52.17  dac_sclk 166.25  bb_sclk 127.21  obs_sclk 143.35 MHz
    grade 7  FAIL sample_clk 91.83 MHz achieved, 92.17 MHz needed
    grade 7  FAIL baseband_link.link_sclk 112.82 MHz, observation_link.link_sclk 111.09 MHz, 122.94 MHz needed


## Repeat at 2064205

2064205 differs from 649c9ff in the RTL only by the firmware image (the pair check's capture bound).
`make synth`, then `flow/pnr.sh 1..4` and `SPEED=7 flow/pnr.sh 1` side by side in a worktree of 2064205. Every
run again gives exactly the figures of 70eb86d: routed at iterations 70, 97, 68 and 94 (80 on grade 7), the same
Fmax on every clock of every run, no hold violation, 148 MULT18X18D, 132 DP16KD, 34,555 TRELLIS_FF and 47,010
TRELLIS_COMB. flow/crossing_check.py passes on all five (2,380 crossing endpoints, 51 and 19 flagged logic cells
in front of synchronizers), and `ecppack --compress` packs seed 1 (1,397,965 bytes).
runs/pnr-route-2064205-seed1.png is seed 1.

    seed 1   sample_clk 101.34  adapt_clk 77.63  ctrl_clk 52.17  dac_sclk 166.25  bb_sclk 127.21  obs_sclk 143.35 MHz
    seed 2   sample_clk 107.75  adapt_clk 78.59  ctrl_clk 56.10  dac_sclk 142.09  bb_sclk 126.97  obs_sclk 137.97 MHz
    seed 3   sample_clk 107.85  adapt_clk 75.98  ctrl_clk 54.72  dac_sclk 184.16  bb_sclk 125.79  obs_sclk 134.83 MHz
    seed 4   sample_clk 103.85  adapt_clk 76.38  ctrl_clk 57.12  dac_sclk 149.54  bb_sclk 128.62  obs_sclk 132.07 MHz
    grade 7  FAIL sample_clk 91.83 MHz achieved, 92.17 MHz needed
    grade 7  FAIL baseband_link.link_sclk 112.82 MHz, observation_link.link_sclk 111.09 MHz, 122.94 MHz needed
