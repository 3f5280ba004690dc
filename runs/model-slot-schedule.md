# Slot times from the model's schedule

Every slot record of the model now carries the time the hardware would take for it: the samples that each
capture and the meter waited for at 92.16 MHz, the array, solver and generator cycle counts from the RTL at
61.44 MHz (786,849 full, 16,425 power only, 137,445 correlation, 39,899 and 53,163 for 36 and 40 unknowns, 20,480
for the generator), the 24 µs settle before a capture, and the processor's work from the instruction counts of
runs/model-firmware-arithmetic.md with 27 ctrl_clk cycles a register access. A capture taken during the other antenna's
accumulation costs nothing, and the meter runs inside the full array run. The runs used the model of 65d53bc
and model/study/slot_schedule.py, the TDD sweep with the stimulus of whole frames that the study gains in the
commit of this record:

    OMP_NUM_THREADS=1 python3 model/study/slot_schedule.py --iterations 10 [--check pairs]
    OMP_NUM_THREADS=1 python3 model/study/slot_schedule.py --tdd --models 1 --seeds 1 --iterations 5 --phases P [--check pairs]

with P = 0, 46,080, ..., 414,720 (ten phases of the 5 ms frame), one run per phase side by side.

## Interleaved check (default)

| Slot | Continuous traffic, 198 slots (ms) | TDD configuration 0, ten phases, 120 slots (ms) | Steps of the longest under TDD (ms) |
|---|---|---|---|
| step, capture not taken ahead | 14.20 | 16.89 | capture 2.78, array 12.81, power checks 0.23, solver 0.65, generator 0.33 |
| check and step | 14.09 | 14.09 | capture taken ahead, array and meter 12.81, power checks 0.23, solver 0.65, generator 0.33 |
| rollback | 13.10 | not seen | array and meter 12.81, power checks 0.23 |
| estimate | 6.46 | 11.14 | captures 2.81 and 2.04, correlation 2.24, arithmetic 3.39, power only 0.27, gain 0.28 |

No slot took more than 20 ms. The meter's traffic took up to 9.04 ms under TDD configuration 0 (eight phases,
tests/model harness), inside the 12.81 ms array run, against 9.05 ms from the frame: 3.05 ms of downlink for
2^18 pairs with 35 of every 512 lost at the bank changes, which can span two uplinks.

The model's plant starts every burst at another stimulus position, so the two captures of an estimate do not keep
their real time relation, and the longest figures above need not be the worst case. The worst case from the frame
is 12.7 ms for an estimate slot (both captures waiting 3.2 ms) and 17.6 ms for a step slot whose capture was not
taken ahead, with 40 unknowns, which the specification's slot budget derives.

## Pair check (FW_CONFIG.pair_check)

| Slot | Continuous traffic (ms) | TDD configuration 0 (ms) | Steps of the longest under TDD (ms) |
|---|---|---|---|
| check and step | 16.54 (a confirmed pair) | **20.60** | power only 0.27 and checks 0.24 on the capture taken ahead, accepted capture 3.12, power only and checks 0.50, main capture 2.35, array 12.81, solver 0.65, generator 0.33 |
| step | 14.20 | 16.89 | as the interleaved step slot |
| rollback | 2.41 (a confirmed pair) | not seen | |
| estimate | 6.46 | 11.14 | as above |

    FAIL 1 slot kinds take more than 20 ms

Two of the ten frame phases ended with a slot over 20 ms. With the pair check the accepted-tables capture and the
main capture come after the slot has started, and each can wait for the next downlink, so a check of a single
pair already overruns the slot. A confirmed or retaken check adds one to three more pairs. The pair check
therefore does not meet F2 under TDD configuration 0. We did not change it, because every fix that we found
either depends on the slot's elapsed time (which would make the decisions depend on timing the model cannot
replay exactly) or drops the main capture that the pair check's decisions rest on.

## A first sweep that was wrong

The first TDD sweep used the plant's default stimulus of 2^19 samples, which is 5.69 ms and not a whole number of
frames. Where the cyclic stimulus wraps, the uplink of one frame joined that of the next, and captures waited
up to 3.80 ms, more than TDD configuration 0 allows. The study now uses two whole frames (921,600 samples).

## Not checked

The times are not measured at the pins. The processor figures rest on the instruction counts and on the one
RTL run of runs/tb-adapt.md, and the bus time between the units' done flags and the firmware's polls is inside
the 3,000 cycles per slot.

## The shortest TDD downlink, meter deadline 15 ms

The sweep above gated the traffic 2 ms on and 3 ms off, more downlink than LTE TDD configuration 0 has: a
half-frame carries one downlink subframe and the special subframe's DwPTS, 0.21 to 0.86 ms. The top-level
testbench gates with special subframe configuration 0 (DwPTS of 6592 Ts), and there antenna 0's check slot
ended with "check without capture": the meter ran from 40.37 ms to its 12 ms deadline without 2^18 counted
pairs (adapt_event_tdd, runs/tb-events.md). With 1.21 ms of downlink in 5 ms, the meter's 3.05 ms of traffic
takes 10.6 to 14.4 ms, so every check under that frame runs out, and no step after the first is judged.

model/dpd/stimulus.TDD_CONFIG0 now has the shortest downlink (111,936 samples on, 348,864 off). With it and the
old 12 ms deadline, tests/model/test_model_schedule.py's TDD test failed at phase 0 with
`[['step'], ['check without capture'], ['check without capture']]`. The meter deadline is now 1,382,400 sample
cycles (15 ms), and the firmware's wait for the meter 750,000 ctrl_clk cycles (16.3 ms). The same test passes
at its three phases, and the sweep was run again (model of the commit of this record, ten phases, 4 min 48 s on
five cores):

    OMP_NUM_THREADS=1 python3 model/study/slot_schedule.py --tdd --models 1 --seeds 1 --iterations 5 --phases P

| Phase (samples) | estimate (ms) | step (ms) | check and step (ms) |
|---|---|---|---|
| 0 | 9.92 | 16.89 | 15.74 |
| 46,080 | 13.14 | 16.39 | 16.45 |
| 92,160 | 12.14 | 15.89 | 16.28 |
| 138,240 | 11.14 | 15.39 | 15.77 |
| 184,320 | 10.14 | 14.89 | 16.45 |
| 230,400 | 9.14 | 14.39 | 16.44 |
| 276,480 | 8.14 | 14.20 | 16.19 |
| 322,560 | 7.19 | 14.20 | 15.69 |
| 368,640 | 6.69 | 17.89 | 16.45 |
| 414,720 | 6.46 | 17.39 | 16.24 |

Every check had its meter result and accepted. The longest slot that checks and steps spent 15.17 ms in "array
full and meter", which is 14.40 ms of meter traffic and the 0.77 ms decision, 0.6 ms inside the deadline. No slot
took 20 ms. From the frame, the worst case is now 14.3 ms for an estimate slot and 18.4 ms for a step slot whose
capture was not taken ahead, each capture waiting up to 3.9 ms (specification, slot time budget).

Not run: the sweep over three PA models and seeds.

## Pair check under the shortest downlink

The same sweep with `--check pairs` (model of 649c9ff, ten phases side by side, about 1 min each):

| Phase (samples) | estimate (ms) | step (ms) | check and step (ms) |
|---|---|---|---|
| 0 | 9.92 | 16.89 | **22.22** |
| 46,080 | 13.14 | 16.39 | **21.99** |
| 92,160 | 12.14 | 15.89 | **20.99** |
| 138,240 | 11.14 | 15.39 | 19.99 |
| 184,320 | 10.14 | 14.89 | 19.07 |
| 230,400 | 9.14 | 14.39 | **21.84** |
| 276,480 | 8.14 | 14.20 | **21.60** |
| 322,560 | 7.19 | 14.20 | **20.60** |
| 368,640 | 6.69 | 17.89 | 19.60 |
| 414,720 | 6.46 | 17.39 | 18.88 |

    check and step (accept, step)  22.22 ms  processor 0.07, array power 0.27, processor 0.23, settle 0.02,
      capture 3.93, processor 0.01, array power 0.27, processor 0.23, settle 0.02, capture 3.16, array full 12.81,
      processor 0.23, solver 0.65, generator 0.33, processor 0.01
    FAIL 1 slot kinds take more than 20 ms

Six of ten phases overrun 20 ms with a single accepted pair, because the accepted-tables capture (3.93 ms) and
the main capture (3.16 ms) each wait for a downlink inside the slot. With the pair check selected, F2 is not
met under TDD configuration 0. The interleaved check, the default, stays at 16.45 ms.

## Pair check bounded in captures (2064205)

The pair check now counts the captures of its slot (the one taken ahead excluded), starts an attempt only while
at most two were taken, accumulates the deciding pair's new-tables capture as the main capture, and steps in the
same slot only after at most one capture of its own. Otherwise the slot ends at the accept and the next slot of
the antenna steps. The same ten-phase sweep, on the model of 2064205, side by side:

    OMP_NUM_THREADS=1 python3 model/study/slot_schedule.py --tdd --models 1 --seeds 1 --iterations 5 --phases P --check pairs

| Phase (samples) | estimate (ms) | step (ms) | check and step (ms) |
|---|---|---|---|
| 0 | 9.92 | 16.89 | 18.27 |
| 46,080 | 13.14 | 16.39 | 17.77 |
| 92,160 | 12.14 | 15.89 | 18.81 |
| 138,240 | 11.14 | 15.39 | 18.31 |
| 184,320 | 10.14 | 14.89 | 17.81 |
| 230,400 | 9.14 | 14.39 | 18.85 |
| 276,480 | 8.14 | 14.20 | 18.73 |
| 322,560 | 7.19 | 14.20 | 18.23 |
| 368,640 | 6.69 | 17.89 | 17.73 |
| 414,720 | 6.46 | 17.39 | 18.77 |

    check and step (accept, step)  18.85 ms  processor 0.07, array power 0.27, processor 0.23, settle 0.02,
      capture 3.74, processor 0.01, array power 0.27, processor 0.23, array full 12.81, processor 0.23,
      solver 0.65, generator 0.33, processor 0.01

Every check of the sweep decided on its capture taken ahead and stepped in its slot. No slot reached 20 ms, against
22.22 ms before. The accepted tables' capture is the only one that waits for the downlink, and the worst case
from the frame is 19.2 ms (specification, slot time budget).

On continuous traffic (`--iterations 10 --check pairs`, 198 slots over three PA models and three seeds) the
longest slots were 15.20 ms to check and step, 14.20 ms to step and 6.46 ms to estimate. On PA model 2, seed 2 a
check confirmed its pair and ended at the accept in 2.40 ms, and its antenna stepped in the next slot. A check that rolls back and the bound's longest cases (four captures) did not occur in the sweep. They are
in tests/model/test_model_pair_schedule.py, where a forced four-capture rollback took 7.5 to 8.8 ms under TDD
configuration 0 at three phases.
