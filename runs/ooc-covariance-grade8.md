# Out-of-context covariance array and capture buffers, grade 8

The covariance array and the capture buffers were synthesized and placed on their own to see whether they fit
their share of the device and clear their clocks with a third in hand. The array runs on the adaptation clock
alone (82 MHz). The capture writes on the sample clock (123 MHz) and is read on the adaptation clock (82 MHz).
Both blocks meet every clock on all three seeds. The final runs were made at commit eed14dd, and the commit
after it changed only a comment.

    tb/adapt/ooc.sh

The script runs `read_slang` and `synth_ecp5 -top <block>`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context` per seed, with the clocks set by a pre-pack script. Seeds 2 and 3 of a block ran side
by side and reused the netlist of seed 1. Called with a block, tag, seed and clocks (for example
`tb/adapt/ooc.sh covariance c 1 clk=82`), the script makes one such run, which is how the earlier versions
below were run. SPEED=7 in the environment selects grade 7.

## Results

| block | commit | seed | LUT (TRELLIS_COMB) | FF | DP16KD | MULT18X18D | Fmax adapt clock | Fmax sample clock |
|---|---|---|---|---|---|---|---|---|
| covariance | eed14dd | 1 | 8,455 | 9,843 | 10 | 48 | 134.6 MHz | |
| covariance | eed14dd | 2 | 8,455 | 9,843 | 10 | 48 | 133.7 MHz | |
| covariance | eed14dd | 3 | 8,455 | 9,843 | 10 | 48 | 132.5 MHz | |
| capture | eed14dd | 1 | 699 | 1,053 | 64 | 2 | 179.4 MHz | 183.6 MHz |
| capture | eed14dd | 2 | 699 | 1,053 | 64 | 2 | 171.1 MHz | 182.0 MHz |
| capture | eed14dd | 3 | 699 | 1,053 | 64 | 2 | 180.5 MHz | 183.0 MHz |

Against the estimates, the array uses 8,455 of its 9,000 LUTs and 48 multipliers, the upper end of its range
(z exact and A at 36 bits, so each 36 x 18 product takes two MULT18X18D). It holds 10 EBR where the estimate
has 6. Two of them are the psi ROM (512 x 72), read once per sample and shared by both pipelines through an
8-deep shift register of psi words, and eight hold the 960 results of 132 bits. The capture uses 699 of its
1,000 LUTs and its 64 EBR, but also 2 multipliers where the estimate has none. They square xI and xQ for the
window power check, because the model defines that power exactly as the sum of xI^2 + xQ^2 over the window.

## Array cycle count

A full update takes 786,849 adapt_clk cycles, which is 12.81 ms at 61.44 MHz (from `tb/adapt/run.sh`). That is
96 passes of 8,192 reads, a gap of 4 cycles between passes so that the ten sums of a pass can be drained before
the accumulators are cleared for the next one, and 37 cycles of pipeline and final drain. The 20 ms slot then
has 7.2 ms for the solve (under 3 ms) and the table generation (0.35 ms). The capture of the next antenna runs
into the free half during the accumulation, so its time (up to the model's deadline of 552,960 sample cycles,
6 ms) is not added to the slot. If the capture had to run inside the slot instead, the slot would need
12.81 + 6 + 3 + 0.35 = 22.2 ms and would not fit.

## Array versions

The first array run cleared each accumulator by loading the first term of a pass through a multiplexer in front
of the adder, and zeroed the four upper lanes of the power rows with a multiplexer on the term. Both now use the
flip-flops' synchronous reset instead (a clear one cycle before the first term, and a reset of the lane sum
registers for power rows), which costs no LUTs. The run of b9bffc9 itself also showed 50 multipliers, because
the psi order was selected with a part-select at 18 * (k - 1) and synthesis built the index product from two
MULT18X18D. The select is now a case statement.

To let Icarus elaborate the array, the tap registers became flat vectors. Selecting from them with a loop of
if statements gave priority chains and cost 1,700 LUTs, so the selects are now case statements over one tap
entry that holds both x and the psi word of a sample.

| array version | LUT (TRELLIS_COMB) | FF | Fmax seeds 1 to 3 |
|---|---|---|---|
| load multiplexer (b9bffc9, uncommitted psi select fix) | 10,712 | 9,841 | 130.8 MHz (seed 1 only) |
| clear by flip-flop reset (07a1917) | 8,525 | 9,838 | 133.4, 137.1, 136.9 MHz |
| tap selects as loops, for Icarus (e966425) | 10,193 | 9,838 | 118.5 MHz (seed 1 only) |
| tap selects as case statements (1afac8a) | 8,452 | 9,838 | 134.0, 131.0, 125.6 MHz |
| read latency 3 (eed14dd) | 8,455 | 9,843 | 134.6, 133.7, 132.5 MHz |

Every seed is limited by a multiplier used without its internal registers, with about 2 ns of routing on each
side, as in the actuator. The 66-bit accumulators are split into two 33-bit halves with a registered carry and
are not on the critical path. This is seed 3 of 1afac8a:

    Info:   clk-to-q  0.40  0.40 Source pipeline[0].psi_v_delayed[0]_TRELLIS_FF_Q_10.Q
    Info:    routing  2.20  2.60 Net pipeline[0].psi_v_delayed[0][513] (32,26) -> (32,58)
    Info:      logic  3.07  5.66 Source pipeline[0].product_lane[4].part_high_q_TRELLIS_FF_Q_DI_MULT18X18D_P9.P19
    Info:    routing  2.30  7.96 Net pipeline[0].product_lane[4].part_high_q_TRELLIS_FF_Q_DI[19] (32,58) -> (32,21)

The placer puts the multipliers of a lane at row 58 and their operand and product registers about 30 rows
away, so registering the operands inside the MULT18X18D would gain about 2 ns if the margin is ever needed.

## Capture versions

The first capture run failed the sample clock on every seed (47.9 to 48.9 MHz at 123 MHz). Its window power
took the squares of 9-bit rounded magnitudes from a chain of nine LUT adds in one cycle. Pipelining those squares
over three stages cleared the clock but took 1,087 LUTs. The model then turned out to define the window power
exactly, so the squares moved to two MULT18X18D, which also brought the block under its LUT share. The buffer
write is registered once more so that the EBR block decode sees no state logic.

On the read side, the y buffer (2048 x 9 blocks, eight deep) first went from an EBR output straight through its
8:1 multiplexer. The EBR has 4.3 ns from clock to output on grade 8 and 5.05 ns on grade 7 without its own
output register, which synthesis does not use, so that path left only 7 % of margin on grade 7. The y buffer is
now eight banks whose outputs are registered before the bank select, at one more cycle of read latency and 325
flip-flops.

| capture version | LUT | FF | MULT18X18D | Fmax sample clock, seeds 1 to 3 | Fmax adapt clock, seeds 1 to 3 |
|---|---|---|---|---|---|
| LUT squares in one cycle (07a1917) | 1,113 | 560 | 0 | 48.7, 47.9, 48.9 MHz (fail) | 121.7, 110.8, 111.7 MHz |
| LUT squares over three stages (uncommitted) | 1,087 | 1,052 | 0 | 216.2, 212.4, 222.6 MHz | 124.3, 114.0, 117.9 MHz |
| exact squares on MULT18X18D (2ffe54c, 1afac8a) | 719 | 728 | 2 | 179.6, 181.0, 185.5 MHz | 108.6, 105.9, 107.9 MHz |
| banked y buffer (eed14dd) | 699 | 1,053 | 2 | 183.6, 182.0, 183.0 MHz | 179.4, 171.1, 180.5 MHz |

## Grade 7, one seed

For an early look at the later target, seed 1 of both blocks was placed on grade 7
(`SPEED=7 tb/adapt/ooc.sh covariance g7 1 clk=82`, and the same for the capture). Both meet their clocks.

| block | commit | LUT (TRELLIS_COMB) | Fmax adapt clock | Fmax sample clock |
|---|---|---|---|---|
| covariance | 1afac8a | 8,452 | 113.7 MHz | |
| covariance | eed14dd | 8,455 | 115.1 MHz | |
| capture | 1afac8a | 719 | 88.3 MHz | 160.8 MHz |
| capture | eed14dd | 699 | 129.1 MHz | 161.2 MHz |

## Not checked

These are out-of-context runs. The clock crossings between the two capture clocks are not timed here, and hold
was not analysed. Grade 7 was run on one seed only. Neither block has been placed inside the whole design, where the array's multipliers compete with the
actuators' for the DSP columns.

## Array modes

The array gained a power-only mode and a correlation mode (COV_CONTROL.mode). The correlation mode needs x up to
63 samples behind y, while the tap registers reach 7, so x now passes through a 64-word line that delays it by a
multiple of 8 before the taps. The full mode's results and its 786,849 cycles are unchanged (`tb/adapt/run.sh`,
22 of 22). The array was placed again at e971fcb with the same script and clocks as above
(`tb/adapt/ooc.sh covariance <tag> <seed> clk=82`, seeds 2 and 3 on the netlist of seed 1, and
`SPEED=7` for grade 7).

| mode | passes | adapt_clk cycles | time at 61.44 MHz |
|---|---|---|---|
| 0, full | 96 of 8,192 reads | 786,849 | 12.807 ms |
| 1, power only | 2 of 8,192 reads | 16,425 | 0.267 ms |
| 2, correlation | 33 of 4,160 reads | 137,445 | 2.237 ms |

The first version described the line as an ordinary memory with an asynchronous read. Synthesis mapped it to
an EBR, and took the tap register behind it as the EBR's output register. That added an 11th EBR and put the EBR
output (4.26 ns) in front of the operand selects, and the array fell to 117.2 and 120.1 MHz. The line now
carries `ram_style = "distributed"` and sits in 32 TRELLIS_DPR16X4, with the tap register in the fabric as
before.

| array version | grade | seed | LUT (TRELLIS_COMB) | FF | DP16KD | MULT18X18D | RAMW | Fmax adapt clock |
|---|---|---|---|---|---|---|---|---|
| before the modes (eed14dd) | 8 | 1 to 3 | 8,455 | 9,843 | 10 | 48 | 0 | 134.6, 133.7, 132.5 MHz |
| line in EBR (uncommitted) | 8 | 1, 3 | 8,430 | 9,864 | 11 | 48 | 0 | 117.2, 120.1 MHz (seed 2 stopped) |
| line in LUT RAM (e971fcb) | 8 | 1 | 8,900 | 9,837 | 10 | 48 | 32 | 135.1 MHz |
| line in LUT RAM (e971fcb) | 8 | 2 | 8,900 | 9,837 | 10 | 48 | 32 | 129.3 MHz |
| line in LUT RAM (e971fcb) | 8 | 3 | 8,900 | 9,837 | 10 | 48 | 32 | 140.3 MHz |
| line in LUT RAM (e971fcb) | 7 | 1 | 8,900 | 9,837 | 10 | 48 | 32 | 115.2 MHz |

The modes cost 445 LUTs: the line and its read select, the mode decode of the pass limits and the drain mask.
The array now uses 8,900 of its 9,000 LUTs, so little is left for later changes. As before, every seed is
limited by a multiplier used without its internal registers, for example seed 2:

    Info:   clk-to-q  0.40  0.40 Source pipeline[0].z_i_TRELLIS_FF_Q_21.Q
    Info:    routing  2.21  2.60 Net pipeline[0].z_i[21] (8,33) -> (9,58)
    Info:      logic  3.07  5.67 Source pipeline[0].weighted_high_i_TRELLIS_FF_Q_DI_MULT18X18D_P9.P28

Grade 7 was run on one seed. The modes were checked in simulation against the model, not in these runs.

## Rerun at 649c9ff

Both blocks were placed again at 649c9ff with `tb/adapt/ooc.sh` (seeds 1 to 3 each). The first attempt
synthesized only the array: the capture now registers its window squares in MULT18X18D through
registered_multiplier.sv, and the script did not read flow/ecp5_cells.sv, so elaboration stopped at
`unknown module 'MULT18X18D'`. The script still ended with success, because it passed when any one run met its
clocks. It now reads the cell models and passes only when all six runs report their clocks and meet them.
Its summary, run on these logs with the capture's seed 3 log taken away, reports `5 of 6 runs meet every
clock` and fails.

| block | seed | LUT (TRELLIS_COMB) | FF | DP16KD | MULT18X18D | Fmax adapt clock | Fmax sample clock |
|---|---|---|---|---|---|---|---|
| array | 1 | 9,527 | 10,053 | 10 | 48 | 105.63 MHz | |
| array | 2 | 9,527 | 10,053 | 10 | 48 | 100.93 MHz | |
| array | 3 | 9,527 | 10,053 | 10 | 48 | 111.83 MHz | |
| capture | 1 | 699 | 1,164 | 64 | 2 | 180.54 MHz | 192.09 MHz |
| capture | 2 | 699 | 1,164 | 64 | 2 | 171.06 MHz | 186.67 MHz |
| capture | 3 | 699 | 1,164 | 64 | 2 | 194.33 MHz | 209.34 MHz |

The array has 627 more LUTs and 216 more flip-flops than at e971fcb. The changes since then are the
per-pipeline and accumulator control copies, the drain multiplexer's entry copies and the abort, and the LUTs
were not traced to each of them. The worst path is no longer a multiplier but the drain entry select. It runs
from the drain's next-entry register through the two carry chains of entry_select and the accumulator carry
multiplexer into the pipeline word (seed 2, 9.91 ns, of which 3.16 ns logic and 6.74 ns routing). That leaves
the array 23 to 36 % above 82 MHz instead of 58 to 71 %, and the whole top meets adapt_clk with it
(runs/pnr-route.md). Grade 7 was not run again.
