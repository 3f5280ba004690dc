# Out-of-context solver, grade 8

The solver was synthesized and placed on its own to see its resources and whether it clears the adaptation
clock with a third in hand (82 MHz for 61.44 MHz). At 06d5140 it did not: 61.6 to 63.2 MHz on grade 8 and
53.8 MHz on grade 7. At 9d1485a it does on every seed run, with the figures of the section Timing closure
below.

The runs used the commands of flow/ooc.sh on the solver's own files only, so that units of other parts of the
tree did not enter the netlist:

    yosys -p "read_slang rtl/adapt/solver*.sv --top solver; synth_ecp5 -top solver -nowidelut -json solver.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json solver.json --out-of-context --freq 82 \
      --placer static --seed N

Seeds 1 to 3 of grade 8 and seed 1 of grade 7 ran side by side from one netlist.

## Results

| RTL | grade | seed | Fmax adapt clock | worst path |
|---|---|---|---|---|
| first version (11c5640 with flip-flop resets added) | 8 | 1 | 35.30 MHz | result address arithmetic (inferred u / 5, u % 5 and products) |
| 7954e80 | 8 | 1 | 52.73 MHz | first stage of the accumulating adder |
| 7954e80 | 8 | 2 | 56.38 MHz | same |
| 7954e80 | 8 | 3 | 53.44 MHz | same |
| 7954e80 | 7 | 1 | 47.17 MHz | same |
| 06d5140 | 8 | 1 | 63.10 MHz | issue decision into the sequencer |
| 06d5140 | 8 | 2 | 63.17 MHz | same |
| 06d5140 | 8 | 3 | 61.59 MHz | same |
| 06d5140 | 7 | 1 | 53.77 MHz | same |

Resources at 06d5140 (the same on every seed):

| | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D | RAMW |
|---|---|---|---|---|---|---|---|
| measured | 8,603 | 1,364 | 12,193 | 7,647 | 8 | 18 | 56 |
| estimate | 7,000 | | | | 8 | 8 (18 derived) | |

The EBR and the 18 derived multipliers hold. The logic is well over the estimate. Synthesized alone, each adder
takes 1,118 LUT4 and 162 CCU2C (two 55-bit shifters, three zero counters), each multiplier 217 LUT4 and 165
CCU2C beside its nine MULT18X18D, each integer converter 553 and 68, the reciprocal 357 and 158, the Q2.29 step
unit 449 and 55, and the store with the step writer 348 and 125. The scheduler, the operand selection and the
pipeline records of the operations take the rest, about 5,000 cells.

## What failed and the fixes

The first netlist had 23 MULT18X18D and failed at 35.3 MHz. The unknowns were walked as u = 5b + k, so
synthesis built dividers for u / 5 and u % 5 and multipliers for 25 b and n (n + 1) / 2, and these lay on the
path to result_address. The walk now keeps {b, k} and the index parts come from small tables and shifts, and the
count of matrix entries is summed while the unknowns are listed. The multiplier count fell to 18.

The next worst path was the first stage of the accumulating adder: the operand select in front of it (with the
chain bypass of the backward substitution), the magnitude compare, and the trailing-zero count of the operand
that the compare found smaller, 19 ns in all on seed 1. The adder now registers its operands and counts the
trailing zeros of both before the compare. It is six cycles deep instead of five, which costs 687 cycles for
36 unknowns and 847 for 40, mostly in the backward substitution.

At 06d5140 the worst path runs from the sequencer's row counter through the operand address adders, the address
compares against the twenty pipeline stages, the block decision and back into the sequencer's counters
(15.83 ns on seed 2, 4.26 ns of it logic in 22 cells and 11.16 ns routing):

    Info: clk-to-q 0.40 0.40 Source row_i_TRELLIS_FF_Q_3.Q
    Info:  routing 1.09 1.49 Net row_i[3] (65,33) -> (62,31)
    ...
    Info:  routing 0.58 15.83 Net step_shift_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_A0_S1_..._CCU2C_COUT_CI

The fix that follows is to compute the next operation one cycle ahead into a register, so that the addresses
are settled before the compares and the issue decision only enables registers. It was not made or run.

## Timing closure

The runs below used the same commands. Each run's RTL was checked with tb/solver (159 of 159 cases passed every
time) before or while it was placed, and 9d1485a also passed the larger CI set of 4e41e69 (189 of 189).

| RTL | grade 8 seed 1 | seed 2 | seed 3 | grade 7 seed 1 | worst path |
|---|---|---|---|---|---|
| 06d5140 | 63.10 MHz | 63.17 MHz | 61.59 MHz | 53.77 MHz | issue decision into the sequencer (15.83 ns) |
| issue decision registered | 64.86 MHz | 64.74 MHz | 58.08 MHz | | operation decode into the step unit's sticky compare (15.42 ns), store writer (17.22 ns on seed 3) |
| 4466cea | 90.51 MHz | 95.59 MHz | 84.42 MHz | | operation decode into the multiplier operands (11.85 ns), chain bypass into the adder's trailing count (11.05 ns) |
| 9d1485a | 98.28 MHz | 101.10 MHz | 92.62 MHz | 86.68 MHz | registered operand select, operand mux and exponent sum of the multiplier (10.80 ns) |

The issue decision was the first cause. The candidate operation was formed from the sequencer's counters by
address adders, compared with the writes pending in the twenty pipeline stages, and the result enabled the
same counters. The candidate now waits in a register that the sequencer fills one operation ahead, and its
compares are made a cycle early against the stages as they will stand after the shift, into four hazard bits.
These are exact while the candidate is held, because after an issue the slot is taken for a cycle anyway. A
candidate loaded into an empty register waits one cycle. The unit flags of an operation (multipliers, read
and write ports) are decoded once, when it is sequenced. With that alone the issue path left the top of the
list, and the run showed the next layer (15.4 ns into the step unit and 17.2 ns through the store writer).

Timing each arithmetic unit on its own showed the same two structures in all of them:

| unit alone (grade 8, seed 1) | 06d5140 | 4466cea | path at 06d5140 |
|---|---|---|---|
| solver_add | 78.28 MHz | 122.17 MHz | sum, then a leading-zero count built as a 20-deep priority chain |
| solver_reciprocal | 78.29 MHz | 124.24 MHz | rounding increment, carry, exponent sum, range compare |
| solver_store | 71.99 MHz | 140.49 MHz | step queue, saturating subtract, generator rounding, in one cycle |
| solver_convert | 85.48 MHz | 166.28 MHz | leading-zero priority chain |
| solver_multiply | 90.10 MHz | 125.31 MHz | rounding increment, carry, exponent sum, range compare |
| solver_fixed_step | 138.05 MHz | 138.05 MHz | |

The leading zeros are now counted by a tree of depth six or seven. The rounding carry is found from the kept
bits directly (it is set only when every kept bit is one and the value rounds up), and each unit forms the
exponent and its range check for both outcomes a stage earlier, so that the carry only selects. The store
writer registers sat32(a − q) in a new SUBTRACT state before writing it, which costs one cycle per
coefficient, and the step unit takes a registered product, so that no operation decode lies before its
shifters. These changes went in as 4466cea.

The two paths left above 11 ns at 4466cea were operation decodes in front of registers. The multiplier
operand selects (which of L, the reciprocals, y and μ, and which half of the row word) are now decoded a cycle
ahead from the stages that move into MUL_A and MUL_A + 1, and the adder counts the trailing zeros of its
registered operands beside the magnitude compare instead of in front of its operand registers. The adder keeps
its six stages and the cycle counts did not change (9d1485a).

The worst path at 9d1485a, seed 3 (10.80 ns, 2.66 ns logic):

    Info: clk-to-q 0.40 0.40 Source multiply_0.b_LUT4_Z_38_D_LUT4_Z_D_LUT4_C_Z_CCU2C_B...TRELLIS_FF_Q
    Info: routing 1.64 2.04 Net ..._TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_C[0] (61,47) -> (86,48)
    ...
    Info: routing 1.09 8.48 Net mul_b0[50] (79,36) -> (91,44)
    ...
    Info: setup 0.00 10.80 Source multiply_1.carried_0_TRELLIS_FF_Q_15.M

It runs from a registered operand select through the six-way operand mux and the unpacking into the 13-bit
exponent sum of the multiplier's first stage, and three quarters of it is routing between the select
registers and the multipliers, which the placer puts 25 columns apart.

Resources at 9d1485a (the same on every seed):

| | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D | RAMW |
|---|---|---|---|---|---|---|---|
| 06d5140 | 8,603 | 1,364 | 12,193 | 7,647 | 8 | 18 | 56 |
| 9d1485a | 9,042 | 1,539 | 13,076 | 7,988 | 8 | 18 | 56 |
| estimate | 7,000 | | | | 8 | 8 (18 derived) | |

The tree counters are smaller than the priority chains, but the early exponents and ranges, the hazard
compares against the stages as they will stand and the registered candidate cost about 440 LUT4, 175 CCU2C
and 340 FF more. The logic stays well over the estimate.

## Cycle counts

From tb/solver at 9d1485a (reader never stalled in the named cases), SOLVER_CYCLES of one run:

| case | 06d5140 | 9d1485a |
|---|---|---|
| least-squares-default, 36 unknowns | 39,882 | 39,899 (0.649 ms) |
| distinct-lags-40, 40 unknowns | 53,154 | 53,163 (0.865 ms) |
| longest step run with 40 unknowns among the random cases (reader stalls) | 55,612 | 55,625 (0.905 ms) |

The store writer's extra state adds 40 cycles a run. The registered candidate loses a cycle where a new
operation follows a sequencer state without one, and gains some where a held candidate used to wait for its
address compares, so the net change is small. 40 unknowns keep 7,800 cycles (13 %) of the 61,000-cycle share.

## Not checked

The grade 7 run is the only one of its grade. The whole top was not placed with the solver in it, so the
margin there, with the solver's 13,000 cells among the rest, is not known.

## Rerun at 649c9ff

`OUT=build/ooc flow/ooc.sh solver 82 N` for seeds 1 to 3 at 649c9ff, where the solver differs from 9d1485a only
in its reset copy. Resources are those of 9d1485a (13,076 TRELLIS_COMB, 7,988 FF, 8 DP16KD, 18 MULT18X18D,
56 RAMW), and the seeds reach 103.96, 99.83 and 97.87 MHz against 82 MHz. Grade 7 was not run again.
