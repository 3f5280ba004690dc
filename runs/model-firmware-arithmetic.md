# Firmware arithmetic on the rv32i simulator

The aligner estimate took about 4.8 ms of processor time in the closed loop at the pins (runs/tb-adapt.md), most
of it in the 128 squares of the correlation words. We rewrote the multiply of fw/wide.c so that no decision can
change and counted instructions and cycles before and after with fw/native/count.py, a small RV32I simulator that
charges the execute cycles of cpu_system (register shifts, loads and stores 2 cycles, everything else 1). It runs
fw/native/bench.c on the two captures of an aligner estimate in the model's closed loop (PA model 0, -12 dBFS,
seed 1) and the meter sums that follow, and the rv32i results, the native build's and the model's must agree.

    python3 fw/native/count.py            # after, at 65d53bc
    python3 fw/native/count.py --corrupt  # must fail: the simulator's adder loses a carry

The before column is the same bench with fw/wide.c of 84e6647 and the squares made by the general multiply.

| Step | Before: instructions | cycles | After: instructions | cycles |
|---|---|---|---|---|
| 128 correlation squares | 152,686 | 186,821 | 102,232 | 126,360 |
| delay and fraction | 16,729 | 20,427 | 15,668 | 19,211 |
| gain | 8,181 | 10,466 | 9,804 | 12,472 |
| estimate arithmetic in all | 177,596 | 217,714 (4.72 ms) | 127,704 | 158,043 (3.43 ms) |
| capture judgement (power rows) | 9,852 | 12,209 | 7,897 | 9,925 |
| meter decision (new) | 28,156 | 33,045 | 27,857 | 32,962 |

    PASS rv32i and native results equal the model's (delay 8, fraction 20, gain 25622 -23515, meter ratio 126 of 128)
      correlation squares      102232 instructions   126360 cycles

The before figure of 217,714 cycles (4.72 ms) agrees with the 4.8 ms seen at the pins once the 24 µs settle wait,
the 89 µs gain capture and about 390 register reads are added, which puts a register access at about 27 ctrl_clk
cycles. The model's slot times use that figure (Timing in model/dpd/firmware.py).

## What changed

- A square (both operands the same object) takes each cross product once, against twice the word when that fits,
  and a top word below 2^16 is squared by shift and add without building a table. For the 2-word correlation
  words this saves one of four rows and one of two tables.
- A product builds its tables from the operand with fewer words, so a multiply by a constant builds one table.
- A row starts at the highest nibble of its multiplier that is not zero.
- The divisor of the floor division is shifted by doubling, and the range test of 18 bits uses the top bit,
  which frees the code for the above. The gain quotient costs about 2,000 cycles more for it.

fw/native/arithmetic.py now also checks squares (35,903 operations against Python), and fw/check.sh plants a
fault in the doubled cross product, which it catches.

## At the pins

`TB_BUILD=build/fw-check/tb tb/top/run.sh short 1 'adapt +'` ran the closed-loop line of the short list (one slot)
on the tree of f6ca9ce, where the first slot of antenna 0 is an estimate slot and makes no step. It passed,
9 of 9, with the model's replay equal (2 RTL captures, aligner, banks, 160 coefficients and 16 tables). The
estimate now takes 3.44 ms from the end of the correlation run to the gain capture, against the 3.5 ms expected
from the counts (4.8 ms less the 59,671 cycles saved), and the whole slot 6.64 ms.

| Event (from the processor's start) | Before, ef5afda (µs) | Now, f6ca9ce (µs) |
|---|---|---|
| correlation run ends | 2,675.9 | 2,687.2 |
| gain capture done | 7,513.5 | 6,132.1 |
| estimate on the processor, settle and gain capture | 4,837.6 | 3,444.9 |
| power-only run | 7,515.8 to 7,783.1 | 6,134.4 to 6,401.7 |
| end of the slot | 22,216.0 (with the step) | 6,674.4 (estimate only) |

    adapt: PASS adapt_slots: 1 of 1 slots reported by the firmware in 9053520.000 ns
    adapt.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
    adapt.loop: PASS loop_captures: 2 RTL captures before the last report, 0 not used by the model
    9 passed, 0 failed

The line still asks for one slot, so with the estimate-only slot it no longer reaches a step at the pins. A step
needs three slots (both estimates, then the step of antenna 0), or FW_CONFIG.aligner_given set by the host.

## Not done

The instruction memory holds 16,332 of 16,384 bytes after this change and the meter code, so a further firmware
change needs code to be freed first. The meter decision (33,000 cycles) runs while the array is still
accumulating and adds no slot time, so it was left as it is. The interleaved check did not run at the pins,
because the one-slot line ends before any check.
