# Slot budget of the -Os firmware on the RTL core

The specification's worst slots (18.4 ms for a step slot, 19.2 ms for a pair check that steps) came from the
instruction counts of the -O2 arithmetic with 27 ctrl_clk cycles a register access, while the image ships at -Os.
We now take the processor's time from the shipped image itself. tb/fw/slot_budget.py runs the 113 tb/fw cases on
cpu_system with every register access held for the cycles that dpd_top takes for it, and logs each access with the
cycles that each firmware function ran before it. Every slot whose decisions match the model is cut into steps
between unit starts and done flags, and the longest cycles of each step over the slots of one sequence are placed
on the frame of TDD configuration 0 (shortest downlink) at every phase, in 64-sample steps, with the units' RTL
cycle counts. The core is an input, so the same command gives the figures of another processor:

    python3 tb/fw/slot_budget.py                                   # rtl/ctrl/cpu, the tree's fw/
    python3 tb/fw/slot_budget.py --cpu DIR --out build/slot-budget-DIR
    python3 tb/fw/slot_budget.py --logs build/slot-budget          # the last run's logs again

It takes about 2 minutes on two or three cores (4 on one) and fails when a case does not match the model, a log or
the wait table cannot be read, or a slot kind reaches 20 ms.

## Register waits

tb/top/bus_waits.sv, added to the top-level build with TB_SOURCES, counts the cycles of each processor access at
dpd_top. The two TDD lines below wrote tests/cases/ctrl_bus_waits.txt (504 accesses that met a host access were
left out):

| Registers | ctrl_clk cycles, first cycle included |
|---|---|
| control domain (STATUS, FW_STATUS, SPI, ALIGN) | 3, STATUS 3 or 4 |
| adaptation domain (units, banks) | 12 or 13 |
| result and meter windows | 14 or 15 |

The 27 cycles of the earlier figure also held the processor's work around the reads, which the instruction counts
of fw/native/count.py leave out.

## Worst slots

Captures and the meter run on the frame. A capture that starts less than 89 µs before a downlink ends runs into
the gap and restarts, so it can take 3.965 ms, not 3.9 ms. The meter takes up to 14.43 ms.

    992 slots in 113 cases; under TDD configuration 0 a capture takes up to 3.965 ms and the meter up to 14.426 ms;
    a poll sees a done flag within 96 cycles

| Check, slot | Shipped -Os (ms) | With the fix (ms) | In hand (ms) |
|---|---|---|---|
| interleaved, step or check and step on the slot's own capture | 18.51 | 18.28 | 1.72 |
| interleaved, check and step on the capture taken ahead | 17.31 | 16.68 | 3.32 |
| interleaved or pair, estimate | 14.79 | 10.68 | 9.32 |
| pair, check and step on the capture taken ahead | **20.77** | 19.64 | 0.36 |
| pair, check and rollback, four captures of its own | **20.27** | 10.53 | 9.47 |
| pair, accept without a step | **20.24** | 10.49 | 9.51 |

    FAIL 3 slot kinds reach 20 ms              (shipped)
    PASS every slot kind within 20 ms          (fix)

The pair check did not fit. Its checks spent half their cycles in memcpy, because at -Os every copy of a wide (24
bytes) is a call to the byte-wise memcpy of fw/string.c. wide_mul, add_row and the small helpers account for most
of the rest:

| Step of the pair check that steps | Shipped (cycles) | With the fix (cycles) | Largest callers, shipped |
|---|---|---|---|
| power-only run done to the accepted tables' capture | 36,012 | 17,166 | memcpy 17,958, wide_mul 7,422, add_row 5,032 |
| accepted tables' run done to the full run's start | 43,461 | 20,843 | memcpy 21,900, wide_mul 9,317, add_row 6,176 |
| full run done to the solver's start | 21,675 | 11,133 | memcpy 10,512, wide_mul 4,464, add_row 3,224 |

The slot's time grows with these steps one for one, and the four-capture slots more, because two captures share a
downlink only while a capture's checks take less than about 1.0 ms.

## Fix

fw/wide.c compiles its eight small helpers (wide_set, wide_add, wide_neg, wide_sign, wide_abs, wide_compare,
add_words, add_row) at -O2 by attribute, and wide_mul swaps pointers instead of its operands and builds the
product in r. The image grows from 13,828 to 13,864 bytes, 2,520 free. A word-wise memcpy brought the pair check
to 20.01 ms on its own and nothing once the helpers were at -O2, so it was left out. The attributes alone gave
19.86 ms. With wide.c and decision.c wholly at -O2 the slot took 19.61 ms, but the image had only 1,444 bytes
free.

    tb/fw/run.sh           119 passed, 0 failed
    fw/check.sh            19 passed, 0 failed

## A core with one more cycle per taken branch

As a stand-in for the pipelined fetch, a copy of rv32_core.sv under build/ held every taken branch and jump one
more cycle in execute. The 113 cases still matched the model, and the processor's time grew by about a tenth:

| Slot | Today's core (ms) | One more cycle per taken branch (ms) |
|---|---|---|
| pair, check and step | 19.64 | 19.75 |
| interleaved, step on its own capture | 18.28 | 18.31 |
| estimate | 10.68 | 14.72 |

The estimate's gain capture then misses the downlink in which its probe capture ended, which is why that slot
jumps by one frame half. The real core must be measured with `--cpu` once it exists.

## At the pins

The worst slots at the pins under TDD configuration 0 are antenna 0's check slot in adapt_event_tdd_pair (pair
check) and, with the interleaved check, the first step slot of adapt_event_tdd (17.39 ms; adapt_event_rollback_tdd
gave 17.42 ms for the same slot in release 2.0). Each line runs alone with a build of its own (about 27 minutes
for the two side by side, with bus_waits.sv for the wait table):

    TB_JOBS=2 TB_BUILD=build/tb-slot-base TB_SOURCES=tb/top/bus_waits.sv TB_LIST=tests/cases/tb_events.list \
      tb/top/run.sh long 1 'adapt_event_tdd |adapt_event_tdd_pair '

The trailing space keeps 'adapt_event_tdd ' from matching the pair line. On the shipped image both lines passed,
34 of 34, 1,590 s of wall time:

    adapt_event_tdd: PASS tdd_slot_times: step slots 17.39 and 14.25 ms, check slot 16.86 ms
    adapt_event_tdd_pair: PASS tdd_slot_times: step slots 17.39 and 14.25 ms, check slot 18.64 ms

The pins see one phase of the frame, where the accepted tables' capture waited for the downlink anyway, so the
first check step was hidden. The steps after that capture shrink by 0.74 ms with the fix, and -O2 against -Os
moved that slot by 0.75 ms at the pins (17.89 and 18.64 ms).

The same two lines on the fixed image passed, 34 of 34, 1,460 s of wall time. The check slot of the pair line came
down by 0.71 ms:

    adapt_event_tdd: PASS tdd_slot_times: step slots 17.18 and 14.05 ms, check slot 16.07 ms
    adapt_event_tdd_pair: PASS tdd_slot_times: step slots 17.18 and 14.05 ms, check slot 17.93 ms

| Line, slot at the pins | Shipped (ms) | With the fix (ms) | Computed worst with the fix (ms) |
|---|---|---|---|
| adapt_event_tdd, first step slot | 17.39 | 17.18 | 18.28 |
| adapt_event_tdd, check slot | 16.86 | 16.07 | 18.28 |
| adapt_event_tdd_pair, check slot | 18.64 | 17.93 | 19.64 |

## On the three-stage processor

`make slot-budget` on the three-stage core (runs/ooc-cpu-pipeline.md, 2.3 % more cycles on the tb/fw cases, JALR
one cycle longer) with the fixed image passes every slot kind: 18.29 ms for an interleaved check that steps on its
own capture (18.28 ms for a step slot), and 19.64 ms for a pair check that steps on the capture taken ahead, with
0.36 ms in hand, as on the two-stage core. The processor's longest step grows by tens of microseconds, and the
worst slots end on a capture that waits for the next downlink, so the frame absorbs it. The event lines at the
pins have not yet been run on this core.

## Not checked

The step times are the longest over the slots of one sequence in the tb/fw cases, so data that the cases do not
reach can take longer, and a sequence that they do not reach is not computed (a pair check that rolls back after a
capture taken ahead and four of its own was summed by hand, about 11 ms). The 3 cycles of the control domain and
the poll that sees a done flag are taken at their longest for every access. The status words after the slot (a few
hundred cycles) are outside FW_DURATION and not counted. The model's slot schedule still uses the -O2 counts.
