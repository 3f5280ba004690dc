# Covariance array: where its LUTs and its Fmax went

The array's out-of-context Fmax fell from 129–140 MHz to 101–112 MHz, and it gained 627 LUTs and 216 flip-flops,
over the commits that changed rtl/adapt/covariance.sv after 6d1e2b0. We synthesized the array at each of those
commits on its own, with the file list and commands of tb/adapt/ooc.sh (yosys 0.69 `read_slang`, `synth_ecp5
-top covariance`) and placed and routed it with nextpnr 0.11.1 out of context on grade 8 with an 82 MHz clock,
seeds 1 and 2 (seed 3 on three commits).

| Commit | LUT4 | CCU2C | L6MUX21 | FF | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| 6d1e2b0 | 4,928 | 1,653 | 0 | 9,837 | 8,900 | 135.12 | 129.30 |
| 6ae359c (control copies, drain split) | 5,639 | 1,665 | 402 | 10,024 | 9,655 | 103.00 | 114.57 |
| 50ef3e8 (tap copies) | 5,490 | 1,665 | 402 | 10,050 | 9,506 | 90.55 | 97.50 |
| 9228b0a (drain entry written once) | 5,489 | 1,665 | 402 | 10,046 | 9,505 | 103.73 | 110.83 |
| 70eb86d (abort), unchanged since | 5,499 | 1,669 | 402 | 10,053 | 9,527 | 105.63 | 100.93 |

Seed 3 gave 140.27 MHz at 6d1e2b0, 109.93 at 6ae359c and 111.83 at 70eb86d. Every run meets 82 MHz.

## Cause

Nearly all of it is the drain multiplexer split of 6ae359c. Synthesized alone on 6d1e2b0, the split adds 709 LUT4,
402 L6MUX21, 12 CCU2C and 143 flip-flops (2 × 134 pipe words, 8 select bits and one pipeline flag, less the 134-bit
held register that became logic). The select of each half is `entry_select % LANES` on a 4-bit register, and
synthesis cannot see that pipeline 0's select stays below 5 and pipeline 1's between 5 and 9, so each half becomes
a 16-value lookup of five words, about five LUT4 per drain bit more than before. The modulo is the three carry
chains at the head of the worst path:

    Source tag_issue_..._TRELLIS_FF_Q.Q          (an entry_select[0] copy)
    ... 3 CCU2C, 2 LUT4, PFUMX, L6MUX21 ...
    Source pipe_word[0]_TRELLIS_FF_Q_81.M
    3.22 ns logic, 6.25 ns routing                (seed 1, 105.63 MHz)

The per-accumulator and per-lane control copies of 6ae359c add 44 flip-flops and no LUTs, and the abort of 70eb86d
a 7-bit settle counter (7 flip-flops, 10 LUT4, 4 CCU2C).

Two edited copies of 70eb86d, synthesized and routed the same way but not simulated: without the split the array
reaches 126–130 MHz (8,781 TRELLIS_COMB). With the split kept and a 3-bit select loaded with the drain entry or the
entry less 5, without the modulo, it reaches 134–136 MHz (9,326 TRELLIS_COMB) and its worst path is a multiplier
input again. Neither is in the RTL.

## The tap copies are merged

The per-pipeline tap registers of 50ef3e8 (the `tap_copy` generate block, marked keep) do not survive synthesis.
`tap[0]` and `tap[1]` share their nets, so there are 832 + 36 + 36 tap flip-flops where 1,664 + 72 + 72 were meant,
and the keep attribute reaches no cell. The whole-top netlist of the same RTL (build/top/dpd_top.json) is the same:
`array.tap[0]` names 1,664 bits of which 832 are distinct. The whole top meets every clock on grade 8 with one set
of taps (runs/pnr-route.md). The 26 flip-flops that 50ef3e8 added are the x field of tap entry 0, which no longer
folds into the read port of the coarse delay line. Its 149 fewer LUT4 were not traced.

## Not run

No testbench ran on any of these commits or edited copies, and neither edited copy was placed in the whole top.
Hold timing was read only from the nextpnr summary.
