# Closed loop at the pins with the firmware on the processor

`tb/top/run.sh short 1 adapt` ran the test list's line `adapt +timeout_us=60000 +slots=1` on the RTL of ef5afda
(the firmware built from the same tree), one simulation, at a machine load of 15 to 25. It took 1,314 s of wall
time for 22.5 ms of simulated time. The host only released the processor (CPU_CONTROL.run). The firmware then
brought up the converters and links, set DAC_ALIGNED and the PA enables, estimated the aligner of antenna 0 and
made its first step. Antenna 0 runs PA model 0 and antenna 1 PA model 1.

    adapt: PASS adapt_slots: 1 of 1 slots reported by the firmware in 23015180.000 ns
    adapt.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
    adapt.loop: PASS loop_captures: 3 RTL captures before the last report, 0 not used by the model
    adapt.loop: PASS loop_check_negative: the replay fails with a moved coefficient
    7 passed, 0 failed

tb/top/check_loop.py fed the three captures that the RTL took (probe, gain and main capture) to the model's
firmware in place of its plant. The model reached the same aligner setting, the same step and the same tables:
both banks of both antennas' coefficients (read over the host port) and all 16 tables (read from the actuators'
table memories) equal the model word for word.

| Event (from the processor's start) | Time (µs) | Figure |
|---|---|---|
| probe capture done | 435.9 | |
| correlation run | 438.9 to 2,675.9 | 137,445 adapt cycles |
| estimate on the processor, up to the gain capture | 2,675.9 to 7,513.5 | about 4.8 ms, with the 24 µs settle wait |
| power-only run | 7,515.8 to 7,783.1 | 16,425 adapt cycles |
| main capture done | 8,123.7 | |
| full array run | 8,126.1 to 20,932.9 | 786,849 adapt cycles |
| solver | 21,210.9 to 21,860.3 | 39,899 adapt cycles, flag 0, 36 unknowns |
| generator | 21,864.0 to 22,197.5 | |
| swap, end of slot 1 | 22,201.1, 22,216.0 | |

The first slot of an antenna begins with its aligner estimate, so it takes 22.2 ms and overruns the 20 ms slot
by 2.2 ms; the next slot then starts at once. Of that, the estimate's arithmetic on the processor takes about
4.8 ms, more than the 2.8 ms measured with a bus model that answered at once, and the correlation run 2.24 ms.
A slot without an estimate (capture, accumulation, solve, generator) takes about 14 ms.

## With the table readback (19b0d95)

The same line run again on the tree with TABLE_READ: after each dump the testbench also reads the first and last
eight entries of every branch and bank of both antennas over the host port and compares them with the table
memories.

    adapt: PASS loop_table_readback_0: 512 table entries read over the host port against the table memories, 0 differ
    adapt: PASS loop_table_readback_1: 512 table entries read over the host port against the table memories, 0 differ
    adapt.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
    12 passed, 0 failed (with the capture test)

The negative run (`tb/top/run.sh negative 1 adapt`, one table word and one expected coefficient corrupted) made
both targeted checks fail:

    PASS negative_adapt: tables made every targeted check fail (loop_table_readback_1 loop_slot_1)

A first try of the readback compared 32 and 336 of 512 entries wrong, because the testbench formed the entry
number as 4096a + 2048c + 512b + i, which lets the branch field run into the bank bit; the register decodes
8192a + 4096c + 512b + i.

## Failed runs before this one

- The first runs never got past the estimate within 20 ms: the 128 squares of the correlation words took most of
  the time in __muldi3, because gcc had rebuilt the multiply table of fw/wide.c as k times x (fixed in 521fd4b).
- The solver never finished: it counts the answers to its reads, and it also counted the answers to the host's
  and firmware's earlier COV_RESULT reads, which share the array's read port, so its count had wrapped to 6
  before it started. dpd_top now passes result_valid to the solver only while it runs.
- The replay then failed on antenna 1's coefficients, which read wrong because the register decode covered only
  the first 1 KB of the 2 KB COEFFICIENT window, and on a capture of the next slot, which the testbench counted
  into slot 1 because it took the slot end from its own poll. The decode now covers 0x120000 to 0x1207FF, and the
  testbench takes the slot end from the firmware's write of its slot count.

## Not run

The ten-iteration runs of the long list (adapt_models_0_1 and adapt_models_2_0, 20 slots each) were not run:
at this speed each needs about 6 hours. The rollback, rank-flag, feedback-loss, baseband-loss, TDD and
adaptation-reset cases at the pins are not written yet, and pin-to-pin latency is not measured in this test.

## With the host's aligner setting and the interleaved-check firmware

The firmware now makes no step in a slot that estimates the aligner, so the one-slot line of CI would end after
an estimate. The line now has the host write ALIGN_* of both antennas and FW_CONFIG.aligner_given before it
releases the processor (`+alignment=tests/cases/adapt_alignment.txt`, the setting that the firmware estimated for
PA model 0 at seed 1 in the one-slot run of 2ead5f8: D 55, f 20, g 25424 − 25922j), so the first slot is a step.
The run below was made on the tree of 79dbad1 with the same setting from a file outside the repository and PA
model 1 on antenna 1 (the CI line sets `+pa_model1=0`), at a machine load of 20 to 35, in 1,662 s of wall time:

    adapt: PASS adapt_slots: 1 of 1 slots reported by the firmware in 17018840.000 ns
    adapt.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
      slot 1 antenna 0: step
    adapt.loop: PASS loop_captures: 2 RTL captures before the last report, 0 not used by the model, one taken ahead for antenna 1

| Event (from the processor's start) | Time (µs) | Figure |
|---|---|---|
| main capture of antenna 0 done | 423.9 | |
| full array run | 427.9 to 13,234.7 | 786,849 adapt cycles |
| capture of antenna 1 taken ahead | 546.6 | during the accumulation |
| solver | 13,464.2 to 14,113.7 | 39,899 adapt cycles, flag 0 |
| generator | 14,118.5 to 14,452.0 | |
| swap, end of slot 1 | 14,457.0, 14,471.6 | |

The slot took 14.4 ms. The first try of check_loop.py failed loop_captures with one capture unused: the capture
of antenna 1 that the firmware takes during antenna 0's accumulation is used by the model only in antenna 1's next
slot, so the replay now expects it (79dbad1).

## Processor released 300 µs late (c2a7742)

CI's line now releases the processor 300 µs after the point where it was released before (+cpu_delay_us=300,
at 332.4 µs of simulated time), after the DAC link's start-up training of 4,096 frames has ended. The firmware
of 39a77d9 stayed in bring-up state 4 on this line: the poll at 3.58 ms still read state 4 with CONTROL 0, and
the run ended at its 4 ms limit. With the firmware of c2a7742, which sets CONTROL.dac_train in state 4 until
STATUS.dac_training is seen, the same line (run from the fw-dac tree of c2a7742, 566 s of wall time at a load
of about 13) gave:

    adapt: processor released at 332.410 us, 300.0 us late
    adapt: PASS adapt_slots: 1 of 1 slots reported by the firmware in 17018840.000 ns
    adapt: PASS pa_enable_while_dac_trains: 4123 DAC training frames, PA enables low in all
    adapt.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
    adapt.loop: PASS loop_captures: 2 RTL captures before the last report, 0 not used by the model, one taken ahead for antenna 1

The 27 training frames above the start-up 4,096 are the requested ones. Times from the processor's start are
those of the run before within 3 µs (main capture 426.3 µs, swap 14,457.0 µs, 14.5 ms for the slot).

## Ten iterations per antenna at the pins (5aeb3a0)

`TB_JOBS=2 TB_BUILD=build/tb tb/top/run.sh long 1 'adapt_models'` on an export of 5aeb3a0 (the interleaved-check
firmware; the bring-up training request of c2a7742 came later and changes only bring-up), the two lines side by
side at a machine load of 7 to 14: 437 ms of simulated time in 17,302 s and 17,252 s of wall time (25.4 µs/s).
The firmware estimated its own aligner setting in each antenna's first slot and then ran ten slots per antenna.

    adapt_models_0_1: PASS adapt_slots: 22 of 22 slots reported by the firmware in 436903370.000 ns
    adapt_models_0_1: 27 passed, 0 failed
    adapt_models_0_1.loop: 23 passed, 0 failed (loop_slot_1 to loop_slot_22, loop_captures; loop_check_negative fails as it must)
    adapt_models_2_0: PASS adapt_slots: 22 of 22 slots reported by the firmware in 436903370.000 ns
    adapt_models_2_0: 27 passed, 0 failed
    adapt_models_2_0.loop: 23 passed, 0 failed

After every one of the 22 slots of both runs, the banks, accepted flags, λ, step shift, aligner setting, 160
coefficients and all 16 tables equal the model replaying that slot's RTL captures (25 captures per run, none
unused), and the tables read over the host port equal the table memories. PA models 0 and 1 run on antennas 0
and 1 in the first run, models 2 and 0 in the second.

The decisions (the model's and the RTL's, which are the same):

| Run, antenna (PA model) | accepted steps | rollbacks (meter) |
|---|---|---|
| 0_1, antenna 0 (0) | 1 (slot 5, −9.87 dB) | 4 (+0.93 to +1.58 dB) |
| 0_1, antenna 1 (1) | 1 (slot 6, −5.74 dB) | 4 (+1.48 to +2.40 dB) |
| 2_0, antenna 0 (2) | 0 | 5 (+4.22 to +4.86 dB) |
| 2_0, antenna 1 (0) | 1 (slot 6, −9.95 dB) | 4 (+0.34 to +1.40 dB) |

Every step after the first accepted one raised the metered error and was rolled back, and on PA model 2 no step
was accepted. The model's own ACPR runs (runs/model-acpr-bar-interleaved.md) accept ten steps on PA model 0 with
a band-limited stimulus. The stimulus of these lines is the testbench's traffic vectors, whose actuator input
already has −26 to −30 dBc in the adjacent channels, so ACPR at the PA output, computed with model/dpd/acpr.py from
the observation captures, stays at −24 to −30 dBc from the first capture to the last (for example antenna 0 of
0_1: −27.04/−24.09 dBc at 0.45 ms, −26.69/−24.07 dBc at 420.45 ms) and cannot show the linearization. Why later
steps raise the error on this stimulus was not investigated.

Slot times, from the firmware's slot reports, the same in both runs: estimate slots 6.3 ms, step slots 14.0 to
14.1 ms, check slots with their meter 13.0 ms; no slot overran, since every slot began 20 ms after the one
before.

## Ten slots at the pins on the band-limited periodic block (6ec383b)

The traffic block of the earlier runs locked the meter's bank interleave and carried a burst that the
predistorter cannot remove (runs/model-pin-stimulus.md). These two lines play the 6,656-sample periodic block
instead (`+traffic=periodic`), with ten slots each, which is four steps per antenna. The 22-slot lines of
tests/cases/tb_long.list, which now select the same block, were not run: at this speed each needs about 6 hours.

    build/lists/loop10.list (not committed), the two lines of tb_long.list with +slots=10 +timeout_us=260000:
    TB_JOBS=2 TB_BUILD=build/tb-loop TB_LIST=build/lists/loop10.list tb/top/run.sh long 1 adapt_models
    python3 tb/top/loop_acpr.py build/tb-loop/long-1/adapt_models_0_1     (and 2_0)
    python3 model/study/pin_stimulus.py loop --cases periodic --samples 6656 --jobs 2

Both lines passed, 54 passed and 0 failed: 10 of 10 slots, the tables read over the host port equal to the table
memories after every slot, and the replay equal to the RTL after every slot (banks, flags, λ, shift, aligner, 160
coefficients and 16 tables), with its planted mismatch caught. 197 ms of simulated time took 10,962 s of wall time
at a machine load of 10 to 20. The script ended with a shell syntax error after printing its tally, because
tb/top/run.sh was edited while it ran (the check_dac.py step); the tally and every log are complete.

Every check accepted its step, and the meter's figures are within 0.2 dB of the model's own loop on the same
block:

| Slot | 0_1 antenna 0 (PA 0), pins / model | 0_1 antenna 1 (PA 1) | 2_0 antenna 0 (PA 2) | 2_0 antenna 1 (PA 0) |
|---|---|---|---|---|
| 5, 6 | −11.24 / −11.13 dB | −7.42 / −7.51 dB | −7.30 / −7.33 dB | −11.09 / −11.19 dB |
| 7, 8 | −10.31 / −10.35 dB | −6.16 / −6.28 dB | −4.76 / −4.67 dB | −10.19 / −10.39 dB |
| 9, 10 | −7.39 / −7.39 dB | −5.83 / −5.78 dB | −2.27 / −2.11 dB | −7.44 / −7.46 dB |

ACPR at the PA output, worse side, from the feedback capture taken with each antenna's tables after the slot
(tb/top/loop_acpr.py), against the model's figure on the PA output after the same slot:

| After | 0_1 antenna 0 (PA 0) | 0_1 antenna 1 (PA 1) | 2_0 antenna 0 (PA 2) | 2_0 antenna 1 (PA 0) |
|---|---|---|---|---|
| estimate (no step) | −37.59 / −37.80 dBc | −35.84 / −35.80 | −34.72 / −34.95 | −37.75 / −37.70 |
| first step | −49.19 / −49.51 | −43.02 / −42.91 | −41.70 / −42.17 | −49.28 / −49.14 |
| second step | −58.96 / −59.45 | −48.95 / −48.44 | −47.75 / −47.85 | −58.63 / −59.09 |
| third step | −66.35 / −68.71 | −53.31 / −53.47 | −51.34 / −51.66 | −65.77 / −68.22 |
| fourth step | −68.88 / −74.76 | not captured | −53.90 / −54.09 | not captured |

The capture is 8,192 samples of the observation path, so its figure is not the same estimate as the model's on
eight periods of the PA output. Below −65 dBc the two part by up to 6 dB. That gap is the −75 dBFS noise of the
PA chain's observation ADC, which the capture sees and the model's figure at the PA output does not (about
−70 dBc in each adjacent channel); with the noise read from the block's repeat taken out, every entry is within
0.65 dB of the model (runs/model-capture-floor.md). After the tenth slot the model's loop reaches −76.5, −69.3, −55.3 and
−76.8 dBc (runs/model-pin-stimulus.md). The slots ended 20.0 ms apart, so no slot overran.

## Ten iterations per antenna at the pins on the periodic block (649c9ff)

The two 22-slot lines of tests/cases/tb_long.list (`+slots=22 +traffic=periodic`, PA models 0 and 1 on antennas 0
and 1, then 2 and 0) on 649c9ff, the RTL of 70eb86d with the 15 ms meter deadline in the firmware, side by side
with the other release runs:

    make firmware
    TB_JOBS=2 tb/top/run.sh long 1 adapt_models
    python3 tb/top/loop_acpr.py build/tb/long-1/adapt_models_0_1          (and 2_0)
    python3 model/study/capture_floor.py captures build/tb/long-1/adapt_models_0_1 build/tb/long-1/adapt_models_2_0
    python3 model/study/capture_floor.py slots --jobs 2 --iterations 10

102 passed, 0 failed: 27 checks and 23 replay checks per line, and the replay's planted mismatch caught in both.
437 ms of simulated time took 11,607 s of wall time per line.

    adapt_models_0_1: PASS adapt_slots: 22 of 22 slots reported by the firmware in 436903370.000 ns
    adapt_models_0_1.loop: PASS loop_slot_22: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
    adapt_models_0_1.loop: PASS loop_captures: 25 RTL captures before the last report, 0 not used by the model, one taken ahead for antenna 0
    adapt_models_2_0.loop: PASS loop_check_negative: the replay fails with a moved coefficient

After every one of the 22 slots of both lines, the banks, accepted flags, λ, step shift, aligner setting, 160
coefficients and all 16 tables equal the model replaying that slot's RTL captures, and 512 table entries read
over the host port (the first and last eight of every branch and bank of both antennas) equal the table memories. Each antenna estimated its aligner in its first slot and
then stepped ten times, and every one of the 18 checks per line accepted its step. The meter's verdicts fell from
−11.1 dB at the first check to within ±0.04 dB at the last:

| Check | 0_1 antenna 0 (PA 0) | 0_1 antenna 1 (PA 1) | 2_0 antenna 0 (PA 2) | 2_0 antenna 1 (PA 0) |
|---|---|---|---|---|
| first | −11.14 dB | −7.27 dB | −7.32 dB | −11.11 dB |
| third | −7.37 | −5.78 | −2.22 | −7.54 |
| fifth | −0.29 | −4.65 | −0.10 | −0.30 |
| ninth (last) | +0.01 | −0.03 | +0.00 | −0.00 |

ACPR at the PA output, worse side, from the observation capture of each antenna taken after its slot
(tb/top/loop_acpr.py), against the model's own ten-iteration loop on the same block. "Model, capture" is the
model's figure through the same observation path with its ADC noise, which is what the capture can see, and
"model, PA" is the figure at the PA output. Antenna 1's tenth step ends the run and was not captured.

| After | 0_1 ant. 0 (PA 0): pins / model, capture / model, PA | 0_1 ant. 1 (PA 1) | 2_0 ant. 0 (PA 2) | 2_0 ant. 1 (PA 0) |
|---|---|---|---|---|
| estimate | −37.52 / −37.80 / −37.80 | −35.72 / −35.79 / −35.80 | −34.64 / −34.91 / −34.95 | −37.84 / −37.77 / −37.70 |
| step 1 | −49.25 / −49.44 / −49.51 | −42.92 / −42.97 / −42.91 | −41.86 / −42.11 / −42.17 | −49.11 / −49.12 / −49.14 |
| step 2 | −59.24 / −59.10 / −59.45 | −48.80 / −48.53 / −48.44 | −48.00 / −47.79 / −47.85 | −58.87 / −58.78 / −59.09 |
| step 3 | −66.33 / −66.37 / −68.71 | −53.47 / −53.52 / −53.47 | −51.37 / −51.57 / −51.66 | −66.07 / −66.00 / −68.22 |
| step 4 | −68.71 / −68.84 / −74.76 | −58.22 / −58.16 / −58.28 | −53.84 / −53.94 / −54.09 | −68.87 / −68.83 / −75.16 |
| step 5 | −69.04 / −69.19 / −76.35 | −62.59 / −62.18 / −62.78 | −54.70 / −54.99 / −55.19 | −69.09 / −69.14 / −76.43 |
| step 6 | −69.28 / −69.12 / −76.19 | −64.69 / −64.73 / −66.08 | −55.11 / −55.15 / −55.36 | −68.93 / −69.19 / −76.54 |
| step 7 | −69.00 / −69.18 / −76.28 | −66.07 / −65.96 / −67.96 | −54.99 / −55.04 / −55.25 | −69.30 / −69.19 / −76.65 |
| step 8 | −69.03 / −69.18 / −76.42 | −66.56 / −66.46 / −68.81 | −55.26 / −55.02 / −55.23 | −69.24 / −69.18 / −76.41 |
| step 9 | −68.96 / −69.16 / −76.49 | −66.77 / −66.78 / −69.25 | −55.09 / −55.06 / −55.27 | −69.02 / −69.23 / −76.72 |
| step 10 | −69.30 / −69.22 / −76.53 | not captured (model, PA −69.31) | −54.78 / −55.12 / −55.34 | not captured (model, PA −76.75) |

Every capture is within 0.41 dB of the model's figure through the same path. Below about −66 dBc the capture
reads the observation ADC's noise, about −70 dBc in each adjacent channel, so PA models 0 stop at −69 dBc on the
pins while the PA output reaches −76.5 dBc. Taking the noise out with the block's repeat
(model/study/capture_floor.py captures) gives −76.26 dBc for antenna 0 of 0_1 after its tenth step (model −76.53),
−69.29 for PA 1 after its ninth (−69.25), −54.97 for PA 2 after its tenth (−55.34) and −75.84 for antenna 1 of 2_0
after its ninth (−76.72). Within 3 dB of the noise this correction scatters by up to 2.2 dB, and one capture
(0_1 antenna 0 after its fifth step) reads under the noise estimate. PA 2 settles at −55 dBc from the fifth step
on, as in the model.

Slot times from FW_STATUS (FW_DURATION): estimate slots 6.26 to 6.32 ms, each antenna's first step slot 14.14 ms,
and every slot that checked and stepped 14.02 to 14.04 ms, so no slot reached 20 ms.

## Every written bank read whole over the host port (2089bc7)

The same two lines on 2089bc7, with +full_readback and +initial_readback added to them in tests/cases/tb_long.list.
The RTL and firmware are those of 649c9ff. Beside the running loop, the testbench reads each bank that a slot
wrote, all 4,096 entries, over TABLE_READ in blocks of 16 entries, and compares it with the copy of the table
memories taken when the slot was reported. Before the first write it reads the four banks that the loop starts
from in the same way. The edge readback after every slot and the replay of every slot are kept. Two simulations
side by side, with the other release runs of this record beside them:

    make firmware
    TB_BUILD=/var/cache/snezka-dpd/build-long tb/top/run.sh long 1 adapt_models
    python3 tb/top/loop_acpr.py /var/cache/snezka-dpd/build-long/long-1/adapt_models_0_1          (and 2_0)
    python3 model/study/capture_floor.py captures .../adapt_models_0_1 .../adapt_models_2_0

152 passed, 0 failed. That is 76 checks per line: the 27 of 649c9ff, 24 whole-bank readbacks, the count of
them, and 23 replay checks with the replay's planted mismatch caught. 450 ms of simulated time took 10,416 s of
wall time per line. The script's own tally printed "0 passed, 0 failed" for this run. It skipped every log whose
path held "/build", and this folder's path does (fixed in 1c090f7). The count above comes from the fixed tally,
run by hand on the same folder.

    adapt_models_0_1: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449637554.129 ns after the processor's release
    adapt_models_2_0: PASS loop_bank_readback_0_a1_b1: 4096 entries of antenna 1 bank 1 read over the host port in 16052075.000 ns against the table memories at the end of slot 0: 0 differ, 0 blocks read again after a refusal, 0 writes to the bank during the read
    adapt_models_2_0.loop: PASS loop_slot_22: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model

Each line read 24 banks whole, 98,304 entries, and not one differed from the table memories, which in turn equal
the model's replay after every slot. A bank took 12.6 to 16.5 ms to read, and 6 blocks in the two lines together
were read again after a refusal. No bank was written while it was being read. A bank was done 16.1 to 26.5 ms
after the slot that wrote it had ended, and the same bank is written again four slots (80 ms) later. The four
starting banks were done at 18.5, 34.6, 48.2 and 64.6 ms, each before its first write (54.1, 74.0, 94.0 and
114.0 ms). After each slot the other three banks are read at their first and last eight entries only, as before.

The host port's reads share the bus with the processor and go first, so the processor ran slightly later than on
649c9ff (the 22nd slot was reported 34 µs later), and the captures and the figures below differ slightly. Every check accepted its step again (18 per line), and the meter's
verdicts:

| Check | 0_1 antenna 0 (PA 0) | 0_1 antenna 1 (PA 1) | 2_0 antenna 0 (PA 2) | 2_0 antenna 1 (PA 0) |
|---|---|---|---|---|
| first | −11.07 dB | −7.50 dB | −7.38 dB | −11.14 dB |
| third | −7.54 | −5.80 | −2.18 | −7.56 |
| fifth | −0.23 | −4.78 | −0.12 | −0.26 |
| ninth (last) | −0.01 | −0.03 | +0.00 | −0.01 |

ACPR at the PA output, worse side, as in the section above:

| After | 0_1 ant. 0 (PA 0): pins / model, capture / model, PA | 0_1 ant. 1 (PA 1) | 2_0 ant. 0 (PA 2) | 2_0 ant. 1 (PA 0) |
|---|---|---|---|---|
| estimate | −37.52 / −37.80 / −37.80 | −35.72 / −35.79 / −35.80 | −34.63 / −34.91 / −34.95 | −37.84 / −37.77 / −37.70 |
| step 1 | −49.15 / −49.44 / −49.51 | −42.95 / −42.97 / −42.91 | −41.86 / −42.11 / −42.17 | −49.16 / −49.12 / −49.14 |
| step 2 | −59.12 / −59.10 / −59.45 | −48.90 / −48.53 / −48.44 | −48.08 / −47.79 / −47.85 | −58.86 / −58.78 / −59.09 |
| step 3 | −66.28 / −66.37 / −68.71 | −53.40 / −53.52 / −53.47 | −51.50 / −51.57 / −51.66 | −65.95 / −66.00 / −68.22 |
| step 4 | −68.81 / −68.84 / −74.76 | −58.30 / −58.16 / −58.28 | −53.77 / −53.94 / −54.09 | −68.87 / −68.83 / −75.16 |
| step 5 | −69.04 / −69.19 / −76.35 | −62.58 / −62.18 / −62.78 | −54.68 / −54.99 / −55.19 | −69.11 / −69.14 / −76.43 |
| step 6 | −69.27 / −69.12 / −76.19 | −64.66 / −64.73 / −66.08 | −55.19 / −55.15 / −55.36 | −68.99 / −69.19 / −76.54 |
| step 7 | −68.99 / −69.18 / −76.28 | −66.11 / −65.96 / −67.96 | −55.12 / −55.04 / −55.25 | −69.31 / −69.19 / −76.65 |
| step 8 | −69.03 / −69.18 / −76.42 | −66.57 / −66.46 / −68.81 | −55.17 / −55.02 / −55.23 | −69.19 / −69.18 / −76.41 |
| step 9 | −69.02 / −69.16 / −76.49 | −66.82 / −66.78 / −69.25 | −55.15 / −55.06 / −55.27 | −69.01 / −69.23 / −76.72 |
| step 10 | −69.31 / −69.22 / −76.53 | not captured (model, PA −69.31) | −54.79 / −55.12 / −55.34 | not captured (model, PA −76.75) |

Every capture is within 0.40 dB of the model's figure through the same path. With the observation noise taken
out, antenna 0 of 0_1 reaches −76.38 dBc after its tenth step (model −76.53), PA 1 −69.52 after its ninth
(−69.25), PA 2 −54.99 after its tenth (−55.34) and antenna 1 of 2_0 −75.97 after its ninth (−76.72).

Slot times from FW_DURATION: estimate slots 6.29 to 6.37 ms, each antenna's first step slot 14.14 ms, and every
slot that checked and stepped 14.03 to 14.04 ms.


## Ten iterations per antenna on the pair check's capture bound (2064205)

The same two lines, with the whole-bank readback, in a worktree of 2064205. Its firmware carries the pair check's
capture bound, which the interleaved check of these lines does not use, and the RTL is that of 70eb86d with the
new firmware image. Two simulations side by side, with the event, long and place-and-route runs of this commit
beside them:

    make firmware
    TB_JOBS=2 TB_BUILD=/var/cache/snezka-dpd/run-loops tb/top/run.sh long 1 adapt_models
    python3 tb/top/loop_acpr.py /var/cache/snezka-dpd/run-loops/long-1/adapt_models_0_1          (and 2_0)
    python3 model/study/capture_floor.py captures .../adapt_models_0_1 .../adapt_models_2_0

152 passed, 0 failed, 11,412 s of wall time.

    adapt_models_0_1: PASS adapt_slots: 22 of 22 slots reported by the firmware in 436938481.863 ns
    adapt_models_0_1: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449638481.863 ns after the processor's release
    adapt_models_2_0: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449576685.602 ns after the processor's release
    adapt_models_2_0.loop: PASS loop_check_negative: the replay fails with a moved coefficient

After every slot of both lines the RTL equals the model replaying that slot's captures, each line read 24 banks
whole (98,304 entries, 0 differ, 6 blocks read again after a refusal), and all 18 checks per line accepted. The
meter's verdicts fell from −11.07, −7.30, −7.23 and −11.15 dB at the first check of each antenna to within
±0.03 dB at the last. Slot times from FW_DURATION: estimate slots 6.28 to 6.36 ms, step slots 14.03 to 14.14 ms.

ACPR at the PA output, worse side, as in the sections above. The model columns are those of the model's own loop,
which the firmware change does not touch.

| After | 0_1 ant. 0 (PA 0): pins / model, capture / model, PA | 0_1 ant. 1 (PA 1) | 2_0 ant. 0 (PA 2) | 2_0 ant. 1 (PA 0) |
|---|---|---|---|---|
| estimate | −37.59 / −37.80 / −37.80 | −35.72 / −35.79 / −35.80 | −34.70 / −34.91 / −34.95 | −37.84 / −37.77 / −37.70 |
| step 1 | −49.15 / −49.44 / −49.51 | −42.92 / −42.97 / −42.91 | −41.73 / −42.11 / −42.17 | −49.13 / −49.12 / −49.14 |
| step 2 | −59.14 / −59.10 / −59.45 | −48.84 / −48.53 / −48.44 | −47.95 / −47.79 / −47.85 | −58.89 / −58.78 / −59.09 |
| step 3 | −66.33 / −66.37 / −68.71 | −53.41 / −53.52 / −53.47 | −51.25 / −51.57 / −51.66 | −65.93 / −66.00 / −68.22 |
| step 4 | −68.75 / −68.84 / −74.76 | −58.12 / −58.16 / −58.28 | −53.81 / −53.94 / −54.09 | −68.85 / −68.83 / −75.16 |
| step 5 | −69.12 / −69.19 / −76.35 | −62.57 / −62.18 / −62.78 | −54.71 / −54.99 / −55.19 | −69.10 / −69.14 / −76.43 |
| step 6 | −69.24 / −69.12 / −76.19 | −64.69 / −64.73 / −66.08 | −55.07 / −55.15 / −55.36 | −68.95 / −69.19 / −76.54 |
| step 7 | −68.90 / −69.18 / −76.28 | −66.11 / −65.96 / −67.96 | −55.05 / −55.04 / −55.25 | −69.30 / −69.19 / −76.65 |
| step 8 | −69.04 / −69.18 / −76.42 | −66.56 / −66.46 / −68.81 | −55.10 / −55.02 / −55.23 | −69.21 / −69.18 / −76.41 |
| step 9 | −69.01 / −69.16 / −76.49 | −66.85 / −66.78 / −69.25 | −55.14 / −55.06 / −55.27 | −68.99 / −69.23 / −76.72 |
| step 10 | −69.33 / −69.22 / −76.53 | not captured (model, PA −69.31) | −54.61 / −55.12 / −55.34 | not captured (model, PA −76.75) |

Every capture is within 0.51 dB of the model's figure through the same path (PA 2 after its tenth step, −54.61
against −55.12 dBc; 0.40 dB at worst on 2089bc7). The captures move by a few hundredths of a dB to 0.2 dB against
2089bc7, because the processor's timing and with it the capture positions changed. With the observation noise
taken out, antenna 0 of 0_1 reaches −76.63 dBc after its tenth step (model −76.53), PA 1 −69.78 after its ninth
(−69.25), PA 2 −54.80 after its tenth (−55.34) and antenna 1 of 2_0 −75.73 after its ninth (−76.72).

## Ten iterations per antenna on release 1.0 (570eea7)

The same two lines on the release tree, in a worktree of 570eea7 with nothing else of the release running beside
them. Its RTL differs from 2064205 in the release's five places, and its firmware is compiled at -Os without the
Sx floor:

    make tb-long-loops        (TB_JOBS=2 tb/top/run.sh long 1 adapt_models)
    python3 tb/top/loop_acpr.py build/tb-loops/long-1/adapt_models_0_1          (and 2_0)
    python3 model/study/capture_floor.py captures .../adapt_models_0_1 .../adapt_models_2_0

152 passed, 0 failed, 13,791 s of wall time at 9 to 11 minutes a slot, with place and route and other
simulations of later trees on the machine.

    adapt_models_0_1: PASS adapt_slots: 22 of 22 slots reported by the firmware in 437125161.571 ns
    adapt_models_0_1: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449825161.571 ns after the processor's release
    adapt_models_2_0: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449849949.983 ns after the processor's release
    adapt_models_2_0.loop: PASS loop_check_negative: the replay fails with a moved coefficient

After every slot of both lines the RTL equals the model replaying that slot's captures (banks, accepted flags,
λ, shift, aligner, 160 coefficients and 16 tables), each line read 24 banks whole over the host port (98,304
entries, 0 differ, three blocks a line read again after a refusal), all 25 captures of each line were used by the
replay, and all 18 checks per line accepted. The meter's verdicts fell from −11.17 and −7.56 dB (0_1) and −7.33
and −11.09 dB (2_0) at each antenna's first check to within ±0.07 dB at the last.

ACPR at the pins, worse side, against the model's capture figure through the same observation path and its
figure at the PA output. The model columns are those of the model's own loop above, which the release's RTL and
firmware changes do not touch. Where an antenna has more than one capture at its estimate, the worst is given.

| After | 0_1 ant. 0 (PA 0): pins / model, capture / model, PA | 0_1 ant. 1 (PA 1) | 2_0 ant. 0 (PA 2) | 2_0 ant. 1 (PA 0) |
|---|---|---|---|---|
| estimate | −37.62 / −37.80 / −37.80 | −35.77 / −35.79 / −35.80 | −34.83 / −34.91 / −34.95 | −37.71 / −37.77 / −37.70 |
| step 1 | −49.47 / −49.44 / −49.51 | −42.96 / −42.97 / −42.91 | −42.06 / −42.11 / −42.17 | −49.03 / −49.12 / −49.14 |
| step 2 | −59.22 / −59.10 / −59.45 | −48.64 / −48.53 / −48.44 | −47.88 / −47.79 / −47.85 | −58.78 / −58.78 / −59.09 |
| step 3 | −66.39 / −66.37 / −68.71 | −53.87 / −53.52 / −53.47 | −51.35 / −51.57 / −51.66 | −66.06 / −66.00 / −68.22 |
| step 4 | −68.97 / −68.84 / −74.76 | −57.93 / −58.16 / −58.28 | −53.58 / −53.94 / −54.09 | −68.94 / −68.83 / −75.16 |
| step 5 | −69.01 / −69.19 / −76.35 | −62.66 / −62.18 / −62.78 | −54.74 / −54.99 / −55.19 | −69.05 / −69.14 / −76.43 |
| step 6 | −69.16 / −69.12 / −76.19 | −65.06 / −64.73 / −66.08 | −55.05 / −55.15 / −55.36 | −69.24 / −69.19 / −76.54 |
| step 7 | −68.81 / −69.18 / −76.28 | −66.06 / −65.96 / −67.96 | −55.19 / −55.04 / −55.25 | −69.24 / −69.19 / −76.65 |
| step 8 | −69.19 / −69.18 / −76.42 | −66.54 / −66.46 / −68.81 | −54.91 / −55.02 / −55.23 | −69.29 / −69.18 / −76.41 |
| step 9 | −69.02 / −69.16 / −76.49 | −66.86 / −66.78 / −69.25 | −55.23 / −55.06 / −55.27 | −69.12 / −69.23 / −76.72 |
| step 10 | −69.09 / −69.22 / −76.53 | not captured (model, PA −69.31) | −54.77 / −55.12 / −55.34 | not captured (model, PA −76.75) |

Every capture is within 0.48 dB of the model's capture figure (PA 1 after its fifth step, −62.66 against
−62.18 dBc). With the observation noise taken out, antenna 0 of 0_1 reaches −75.47 dBc after its tenth step
(model −76.53), PA 1 −69.88 after its ninth (−69.25), PA 2 −54.96 after its tenth (−55.34) and antenna 1 of 2_0
−77.03 after its ninth (−76.72). One capture of antenna 1 of 2_0 (after its eighth step) lies under the noise
estimate and has no figure with the noise taken out.

## Verilator threads

To shorten the 22-slot lines we built the top-level testbench of 9157245 once more with `--threads 4` (the same
flags as tb/top/run.sh otherwise, 4 minutes to build) and ran 4 ms of the adapt_models_0_1 line with each build
side by side, at a machine load of about 8:

| Build | Wall time | CPU time |
|---|---|---|
| single thread (tb/top/run.sh) | 193 s (20.7 µs/s) | 193 s |
| `--threads 4` | 237 s | 939 s on 4 threads |

The threaded model is slower and takes five times the CPU, so the flow stays single-threaded and long lines run
side by side instead.
