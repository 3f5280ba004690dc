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

Results: see below.

## Placement

runs/pnr-route-seed1.png is seed 1 of 6ae359c: the array green along the top over DSP row 10, the solver red on
the right, antenna 0 yellow and antenna 1 blue across the middle, the baseband link orange at the bottom left,
the aligner cyan and the observation link lime at the left, the processor pink under the array, the capture
buffers magenta and the register file brown in the upper middle.
