# Out-of-context actuator and table generator, grade 8

One actuator and the table generator were synthesized and placed on their own to see
whether they fit their share of the device and clear their clocks with a third in hand
(123 MHz for the sample clock, 82 MHz for the adaptation clock). Both meet that on all
three seeds. The actuator was run at commit 3eda504 and again at aa5f208, after the
changes that let Icarus simulate it. The table generator was run at 39318e7 with the psi
ROM image from b9397fb.

    tb/actuator/ooc.sh actuator 1 2 3
    tb/actuator/ooc.sh table_generator 1 2 3

The script runs `read_slang` and `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context` per seed with the clocks set by a pre-pack script (clk 123 MHz,
table_clk 82 MHz for the actuator, clk 82 MHz for the generator). The seeds of one block
ran side by side.

## Results

| block | commit | seed | LUT (TRELLIS_COMB) | FF | RAMW | DP16KD | MULT18X18D | Fmax clk | Fmax table_clk |
|---|---|---|---|---|---|---|---|---|---|
| actuator | 3eda504 | 1 | 4,893 | 3,828 | 0 | 16 | 32 | 141.9 MHz | 273.7 MHz |
| actuator | 3eda504 | 2 | 4,893 | 3,828 | 0 | 16 | 32 | 149.9 MHz | 269.5 MHz |
| actuator | 3eda504 | 3 | 4,893 | 3,828 | 0 | 16 | 32 | 151.9 MHz | 299.0 MHz |
| actuator | aa5f208 | 1 | 4,893 | 3,828 | 0 | 16 | 32 | 145.8 MHz | 270.3 MHz |
| actuator | aa5f208 | 2 | 4,893 | 3,828 | 0 | 16 | 32 | 146.6 MHz | 290.7 MHz |
| actuator | aa5f208 | 3 | 4,893 | 3,828 | 0 | 16 | 32 | 146.5 MHz | 307.8 MHz |
| actuator | 6ec383b | 1 | 4,971 | 3,386 | 0 | 16 | 32 | 179.6 MHz | 130.5 MHz |
| actuator | 6ec383b | 2 | 4,971 | 3,386 | 0 | 16 | 32 | 180.4 MHz | 135.9 MHz |
| actuator | 6ec383b | 3 | 4,971 | 3,386 | 0 | 16 | 32 | 169.4 MHz | 125.6 MHz |
| table generator | 39318e7 | 1 | 750 | 376 | 36 | 2 | 2 | 152.1 MHz | |
| table generator | 39318e7 | 2 | 750 | 376 | 36 | 2 | 2 | 144.0 MHz | |
| table generator | 39318e7 | 3 | 750 | 376 | 36 | 2 | 2 | 150.0 MHz | |
| table generator | 649c9ff | 1 | 750 | 376 | 36 | 2 | 2 | 149.95 MHz | |
| table generator | 649c9ff | 2 | 750 | 376 | 36 | 2 | 2 | 148.30 MHz | |
| table generator | 649c9ff | 3 | 750 | 376 | 36 | 2 | 2 | 146.39 MHz | |

The Icarus changes left the netlist size unchanged, and the spread between the two actuator
runs is placement noise.

Against the estimates, one actuator uses 4,893 of its 6,000 LUTs and exactly its 16 EBR and
32 multipliers. The generator uses 750 of 1,500 LUTs and its 2 multipliers, but it also
holds the psi ROM in 2 EBR, where the estimate has none. The covariance array keeps its own
copy of the same 512 x 72 ROM, so sharing one copy would bring the generator back to zero
EBR. That needs a read port between the two blocks and was not done here.

The 6ec383b rows are `tb/actuator/ooc.sh actuator 1 2 3` on the tree with the tap and index selected one cycle
ahead and the lags kept in slice copies, which synthesizes to 2,821 LUT4 and 936 CCU2C. Both clocks pass on every
seed, the sample clock at 169.4 to 180.4 MHz against 123.

## Critical paths

Every actuator seed is limited by a multiplier that is used without its internal
registers. The operands come from fabric flip-flops and the product goes back to fabric,
and the router spends about 2 ns on each side because the placer leaves the operand
registers far from the DSP column:

    Info:   clk-to-q  0.40  0.40 Source branch[2].lane.tap_q_TRELLIS_FF_Q_9.Q
    Info:    routing  1.98  2.38 Net branch[2].lane.tap_q[9] (53,11) -> (18,10)
    Info:      logic  3.07  5.44 Source branch[2].lane.tap_q_MULT18X18D_B9.P7
    Info:    routing  1.61  7.05 Net branch[2].lane.tap_q_MULT18X18D_B9_P9[7] (18,10) -> (35,11)

The generator is limited by the EBR clock-to-output (4.26 ns) into the order select:

    Info:   clk-to-q  4.26  4.26 Source psi_table.0.1.DOB15
    Info:      logic  0.19  5.93 Source psi_TRELLIS_FF_Q_1_DI_PFUMX_Z_BLUT_LUT4_Z.OFX
    Info:    routing  1.02  6.95 Net psi_TRELLIS_FF_Q_1_DI (36,20) -> (36,7)

We also wrote the placement of seed 1 at 3eda504 (`--write`) to see where each branch landed. All 16
EBR sit on row 22 and the 32 multipliers on the DSP rows either side of it (rows 10 and 34),
so every branch has its table and its multipliers on neighbouring block rows. Along the row
they are spread, from 8 columns between a branch's EBR and its farthest multiplier
(branch 0) to 23 columns (branch 3). A floorplan region per branch should close that gap.

| branch | EBR columns (row 22) | multiplier columns | row |
|---|---|---|---|
| 0 | 42, 44 | 36, 40, 41, 49 | 10 |
| 1 | 49, 51 | 53, 54, 58, 59 | 34 |
| 2 | 37, 40 | 18, 26, 27, 35 | 10 |
| 3 | 46, 53 | 44, 45, 50, 69 | 10 |
| 4 | 33, 35 | 36, 44, 45, 49 | 34 |
| 5 | 28, 31 | 22, 23, 31, 32 | 10 |
| 6 | 58, 60 | 54, 58, 62, 73 | 10 |
| 7 | 55, 62 | 53, 59, 63, 70 | 10 |

The only crossing path that nextpnr reports for the actuator is the in-use bit into its
synchronizer (0.79 to 0.94 ns). The table write port and the sample read port of the EBR
are on different clocks by design.

## Not checked

The runs are out of context, so the I/O, the global clock routing and the competition
for DSP and EBR sites with the rest of the design are absent. No floorplan was applied,
and the in-context placement may differ from the one above. Grade 7 was not run. Hold time was not reported separately, and the two clocks
were treated as unrelated.

## Unit testbench and planted faults

`tb/actuator/run.sh` builds both testbenches with Verilator and runs six cases: four from
tests/cases/actuator_cases.json (every lag value, shared lags, all lags at 7) and two whose
stream, tables and coefficients come from `python3 -m dpd.vectors` (default and random
layout). The first case also runs in Icarus, where an unknown output counts as a mismatch.
All pass at aa5f208. Each case compares about 16,300 output samples over three bank swaps
and a sample-domain reset, and 3 x 4,096 generated entries.

Each check was then shown to fail on a bad input, either a planted fault in a copy of the
design (`RTL=<copy> TAG=<name> tb/actuator/run.sh permuted`) or corrupted expected data
(`BREAK="--break lags"` or `"--break generator"`).

| planted fault | checks that failed |
|---|---|
| branch 7 reads the bank one cycle early | mixing, unity |
| write port always open | refused, swap, mixing, unity |
| bank_valid not cleared by reset | reset |
| sample delay line not cleared by reset | reset |
| mute ignored | mute |
| no saturation on the high side | first, second, reset, mixing |
| generator rounding constant 2^15 - 1 | generated |
| bank register forced to 0 in reset | refused (write during a sample-domain reset) |
| actuator rounding constant 2^14 - 1 | first |
| branch 3 signal lag off by one in the expected data | unity, first, second, mixing, swap, reset |
| one generated entry flipped in the expected data | generated |

Two of these first passed. The generator rounding fault survived because random
coefficients almost never land on a tie, so the cases now set a(6,1) = 1 - 1j and fill the
low indices of the first tables with multiples of 0.5, which gives about 690 generator
ties and 330 actuator ties per case. The bank-register fault survived because the
synchronizer restores the level within two cycles and no write was made during the reset,
so the testbench now writes the shadow bank while the sample domain is held in reset and
expects it to be accepted.

