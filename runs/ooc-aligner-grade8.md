# Out-of-context feedback aligner, grade 8

The feedback aligner (rtl/adapt/aligner.sv) was synthesized and placed on its own to see whether it clears the
sample clock with a third in hand (123 MHz) and how it sits against its share of the estimate. It meets 123 MHz on
all three grade-8 seeds and on the one grade-7 seed. The runs were made at commit 02d3e9e.

The steps are those of flow/ooc.sh, with the aligner's own sources instead of every file under rtl/, because
that script reads the whole tree and another unit's file did not elaborate at the time:

    yosys -p "read_slang -D SYNTHESIS flow/ecp5_cells.sv rtl/actuator/registered_multiplier.sv
              rtl/adapt/aligner.sv --top aligner; synth_ecp5 -top aligner -nowidelut -json aligner.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json aligner.json --out-of-context \
      --freq 123 --placer static --seed N

Seeds 1 to 3 ran side by side on one netlist, and the grade-7 run used the same netlist with `--speed 7`.

## Results

| grade | seed | LUT (TRELLIS_COMB) | FF | DP16KD | MULT18X18D | Fmax sample clock |
|---|---|---|---|---|---|---|
| 8 | 1 | 1,102 | 1,183 | 4 | 12 | 190.4 MHz |
| 8 | 2 | 1,102 | 1,183 | 4 | 12 | 185.8 MHz |
| 8 | 3 | 1,102 | 1,183 | 4 | 12 | 185.4 MHz |
| 7 | 1 | 1,102 | 1,183 | 4 | 12 | 158.0 MHz |

No hold violation is reported. Against the estimate (4,500 LUTs, 4 EBR, 10 multipliers) the aligner uses a
quarter of its LUTs and its 4 EBR, which hold the 2,048 x 32 delay line. It takes 12 MULT18X18D, two more than
the estimate, as the specification already says: 8 for the 16 x 18 tap products of the FIR and 4 for the
complex gain. w has 19 bits, so the gain multiplies w >>> 1 by g in the MULT18X18D and adds g for the low bit of
w in LUTs. The 271 carry cells (542 of the LUTs) are the adders of the FIR and the gain, and the 32-phase tap ROM
is in LUTs.

Every multiplier has its input and output registers on (rtl/actuator/registered_multiplier.sv), so the
critical path of every seed is the delay line's EBR output into the register behind it, with no multiplier on
it. This is seed 3:

    Info:   clk-to-q  4.26  4.26 Source line.0.2.DOB3
    Info:    routing  0.83  5.10 Net line.0.2_DOB3[0] (93,46) -> (93,48)
    Info:      logic  0.18  5.28 Source line_read_LUT4_Z_26.F
    Info:    routing  0.12  5.39 Net line_read[21] (93,48) -> (93,48)
    Info:      setup  0.00  5.39 Source line_held_TRELLIS_FF_Q_21.DI

On grade 7 the same path takes 6.33 ns (5.05 ns clock to output). The line maps onto four 2048 x 9 blocks, and
the one LUT on the path is logic that synthesis put between a block output and the register. The D = 0 bypass
and the zero before the first sample are applied one register later, so that no further logic shares this
cycle.

## Not checked

These are out-of-context runs of a single clock, so the aligner's inputs from the register crossing and its
outputs into the capture buffers are not timed here. Grade 7 was run on one seed only. The aligner has not been
placed inside the whole design, where its 12 multipliers share the DSP columns with the actuators and the
array.

## Rerun at 649c9ff

The aligner was placed again at 649c9ff with `flow/ooc.sh aligner 123 N` for seeds 1 to 3, which now reads the
whole tree without trouble. The aligner's RTL is unchanged apart from its reset copy, and so are the figures:

| seed | LUT (TRELLIS_COMB) | FF | DP16KD | MULT18X18D | Fmax sample clock |
|---|---|---|---|---|---|
| 1 | 1,099 | 1,196 | 4 | 12 | 185.43 MHz |
| 2 | 1,099 | 1,196 | 4 | 12 | 190.26 MHz |
| 3 | 1,099 | 1,196 | 4 | 12 | 186.95 MHz |

Grade 7 was not run again.
