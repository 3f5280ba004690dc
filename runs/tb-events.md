# Closed-loop event tests at the pins

`TB_JOBS=3 TB_BUILD=build/tb-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1` on an export of
39a77d9 (the interleaved-check firmware, before the bring-up training request of c2a7742, which the event lines
do not need because they release the processor at once), at a machine load of 10 to 14. The run was stopped after
eight of the twelve lines to leave the machine to the ten-iteration runs; reset_solve, reset_generator,
reset_swap and the latency line were not run on this firmware. Simulated time and wall time per line:

| Line | Result | Simulated, wall |
|---|---|---|
| adapt_event_rank | 12 passed, 0 failed | 17 ms, 527 s |
| adapt_event_rollback | 16 passed, 0 failed | 55 ms, 2,086 s |
| adapt_event_tdd | 13 passed, 0 failed | 35 ms, 824 s |
| adapt_event_reset_check | 15 passed, 0 failed | 74 ms, 3,417 s |
| adapt_event_feedback_loss | 17 passed, 2 failed | 86 ms, 3,314 s |
| adapt_event_baseband_loss | 7 passed, 1 failed | 20 ms, 983 s |
| adapt_event_reset_capture | 11 passed, 2 failed | 47 ms, 2,334 s |
| adapt_event_reset_accumulation | 8 passed, 3 failed | 50 ms, 2,224 s (limit) |

What passed:

    rank_flag: SOLVER_STATUS 0000010a (flag 2 at unknown 1), FW_STATUS outcome 00000209, 1 rank flags, 0 steps
    rank_banks: 1344 coefficient and table words of both banks of both antennas read over the host port, 0 differ from before
    rollback_event: antenna 0: code 6 detail 0 antenna 0 slot 2 (code 6 detail 0 expected, a rollback blamed on the step)
    rollback_tables: active bank 0 of antenna 0: 336 coefficient and table words read over the host port, 0 differ from the tables before the step
    rollback_dac: antenna 0 after the rollback: 877 DAC words equal the pass-through output at 43 samples, 0 differ
    tdd_step_a0: code 1 detail 0 antenna 0 slot 0 at 17165260.000 ns
    tdd_step_a1: code 1 detail 0 antenna 1 slot 1 at 34121300.000 ns
    tdd_gaps: 123 and 123 windows of 200 us without traffic at the DAC pins
    reset_check_outcome: code 10 detail 0 antenna 0 slot 2 (stage 0 expected)
    reset_banks: accepted bank 0 of antenna 0: 0 of 336 words differ from before the reset
    feedback_accepted_tables: antenna 0 on bank 0: 0 of 336 words differ from the accepted tables
    feedback_dac: antenna 0 while frozen: 874 DAC words equal the output of the accepted tables, 0 differ
    feedback_thawed: FW_STATUS state 00000000 and 00000000, BANK 00 ACCEPTED 00

Every line that ran kept the pin-to-pin latency at 464.723 ns (43 samples) in every 200 µs window with traffic,
and each line's latency check failed against 44 samples, as it must.

Slot times at the pins under TDD configuration 0 (from the testbench's event file; slots start every 20 ms):
antenna 0's step slot ran from 0.36 to 17.52 ms (17.2 ms, main capture done 3.48 ms into the downlink gaps), and
antenna 1's from 20.36 to 34.40 ms (14.0 ms, on the capture taken ahead during antenna 0's accumulation). Without
TDD, antenna 0's check slot with the rollback (rollback line) took 13.1 ms, from 40.36 to 53.41 ms.

What failed, and why:

- baseband_gap: the line arms the baseband clock gap for antenna 0's next capture start after it has measured the
  latency, but this firmware starts antenna 0's first capture at once (the host gives the aligner setting), 0.36
  ms after the release, before the latency is measured. The next one comes with antenna 0's next slot at 40 ms,
  and the line waited only 20 ms. 2c34790 waits 45 ms (limit 75 ms).
- feedback_resumed: no step within 45 ms of the restored link. After a restored link each antenna makes its
  estimate in a slot of its own (40.47 and 60.47 ms) and the first step comes in the slot after (80.47 ms).
  2c34790 waits 65 ms (limit 120 ms).
- feedback_idle: COV_STATUS still busy 1.5 ms after the loss. The link was dropped 0.5 ms into antenna 1's
  accumulation, the firmware reported the loss 218 µs after it and ended the slot, but the array run it had started goes
  on to its end (33.17 ms) on the capture taken before the loss. The specification aborts the slot and a running
  meter on a feedback loss, not an array run, and no table or bank changed. The check stays as it is, failing.
- reset_capture and reset_accumulation: reset_bank_flags (BANK 01 and 11 after the reset, 00 before) and the
  stage outcome (no reset outcome of antenna 0; code 10 stage 0 where stage 5 was expected), and the
  accumulation line reached its 50 ms limit. The lines trigger on antenna 0's capture and accumulation by time,
  and with this firmware the first of them is the capture taken ahead in antenna 1's slot.

## Reruns with the waits of 2c34790 (e2f9957)

`TB_JOBS=2 ... tb/top/run.sh long 1 'adapt_event_(baseband_loss|feedback_loss)'` on an export of e2f9957:

| Line | Result | Simulated, wall |
|---|---|---|
| adapt_event_baseband_loss | 14 passed, 1 failed | 21 ms, 805 s |
| adapt_event_feedback_loss | 18 passed, 1 failed | 95 ms, 3,161 s |

    baseband_gap: clock gap at 20366779.922 ns
    baseband_mute: DAC muted 199.381 ns after the gap began
    baseband_pa_drop: pa_en low 75.954 ns after the gap began
    baseband_recovery: PA enables back 150530.078 ns after the gap with 0 host accesses
    baseband_adaptation: antenna 0 went on: code 1 detail 0 antenna 0 slot 0
    feedback_restored_event: code 23 detail 0 antenna 0 slot 2
    feedback_resumed: code 1 detail 0 antenna 0 slot 4 after the restored link, 0 host writes since the link came back
    feedback_estimates: aligner estimates 1 and 1, 0 and 0 before the link came back

feedback_idle still fails, for the reason above. baseband_dac fails: after the recovery the line compares
antenna 0's DAC words with the output of the pass-through tables (set 0 of the test vectors), but with this
firmware antenna 0 has already stepped (bank 1, swap at 14.46 ms) when the gap comes at 20.37 ms, so 874 of 874
words differ. The testbench has expected outputs only for the table sets of its vectors, not for tables that
the firmware makes during the run, so the line cannot yet check the DAC words on the stepped tables.

## Reset-stage lines after the schedule fix (85cb4e6, 164ef61)

The reset lines were changed to follow the firmware's slot schedule (85cb4e6: each stage is hit in a slot of
antenna 0, BANK, ACCEPTED and the tables are read just before the stage) and the stage trigger was fixed
(164ef61: its hit flag is cleared on every adaptation clock edge; before, after the first hit it fired on every
edge). Runs of `tb/top/run.sh long 1` with this list, one line each; only the result lines were kept:

| Line | Export | Result |
|---|---|---|
| adapt_event_reset_capture | 85cb4e6 | 14 passed, 0 failed (the reset came 15.7 ns after the capture start, from the trigger fault that 164ef61 fixes) |
| adapt_event_reset_accumulation | 164ef61 | 15 passed, 0 failed |
| adapt_event_reset_solve | 164ef61 | 14 passed, 0 failed |
| adapt_event_reset_generator | 164ef61 | 14 passed, 0 failed |

## The remaining reset stages and the latency line (30788ae)

`TB_JOBS=4 TB_BUILD=build/tb-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1
'adapt_event_(reset_capture|reset_check|reset_swap|latency)'` on a clone of 30788ae (the RTL and testbench of
164ef61, with the fixed trigger): 51 passed, 0 failed.

| Line | Result | Simulated, wall |
|---|---|---|
| adapt_event_reset_capture | 14 passed, 0 failed | 75 ms, 3,504 s |
| adapt_event_reset_check | 15 passed, 0 failed | 74 ms, 3,419 s |
| adapt_event_reset_swap | 14 passed, 0 failed | 35 ms, 1,672 s |
| adapt_event_latency | 8 passed, 0 failed | 55 ms, 2,669 s |

    reset_trigger: stage capture of antenna 0 began at 40358804.662 ns
    reset_bank_flags: BANK 00 ACCEPTED 00 in the first accesses after the reset, 00 and 00 before, 0 bank writes between
    reset_capture_outcome: code 10 detail 4 antenna 0 slot 2 (stage 4 expected)
    reset_banks: 672 coefficient and table words of the active banks read over the host port, 0 differ from before
    reset_trigger: stage check of antenna 0 began at 40337596.979 ns
    reset_check_outcome: code 10 detail 0 antenna 0 slot 2 (stage 0 expected)
    reset_banks: accepted bank 0 of antenna 0: 0 of 336 words differ from before the reset
    reset_trigger: stage swap of antenna 0 began at 14440136.042 ns
    reset_swap_outcome: code 10 detail 8 antenna 0 slot 0 (stage 8 expected)
    reset_banks: 672 coefficient and table words of the active banks read over the host port, 0 differ from before
    reset_resumed: after the reset: code 1 detail 0 antenna 1 slot 1
    latency_slots: 3 of 3 slots, 2 swaps of antenna 0
    adapt_event_latency_latency_a0: 273 windows of 200 us at 43 samples (464.723 ns), 0 off, 0 without traffic
    adapt_event_latency_latency_a1: 273 windows of 200 us at 43 samples (464.723 ns), 0 off, 0 without traffic

Each line's snapshot compare found the one word flipped in its negative check, and each latency check failed
against 44 samples, as it must. With these, every line of tests/cases/tb_events.list has run on the present
firmware; feedback_loss and baseband_loss keep their one failing check each (above).

## Baseband loss against the active tables (6ec383b and the check of the DAC words)

The baseband_dac check compared antenna 0's DAC words after the recovery with vector table set 0, but with this
firmware antenna 0 has stepped before the gap, so it failed. The testbench now writes the DAC words of a 10 µs
window and the tables of the antenna's active bank, taken from the table memories, and tb/top/check_dac.py checks
the words against fixed.actuator of those tables on the traffic block. The same check with branch 0's gain moved
by 64 in every entry must fail (dac_check_negative).

`TB_JOBS=1 TB_BUILD=build/tb-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1
adapt_event_baseband_loss` on the RTL of 6ec383b: 16 passed, 0 failed, 908 s of wall time.

    baseband_dac: antenna 0 bank 1, 921 of 921 DAC words in one run of the active tables' output
    dac_check_negative: the check fails with a moved table (0 of 921 words)
    baseband_mute: DAC muted 199.381 ns after the gap began
    baseband_pa_drop: pa_en low 75.954 ns after the gap began
    baseband_recovery: PA enables back 150530.078 ns after the gap with 0 host accesses
    adapt_event_baseband_loss_latency_a0: 101 windows of 200 us at 43 samples (464.723 ns), 0 off, 0 without traffic

The check compares the contents of the words with the tables' output, not their latency; the latency lines of
the same run hold it at 43 samples. feedback_loss keeps its failing check (feedback_idle).

## Feedback loss with the array abort (70eb86d)

An array run started before a feedback loss ran on to its end, so feedback_idle found COV_STATUS busy 1.5 ms
after the loss. 70eb86d gives the array an abort (COV_CONTROL.abort), which the firmware writes when a feedback
loss or a time-out aborts a slot, and the firmware now writes both antennas' FW_STATUS words at the restored-link
event. The line gained feedback_thawed_both, which reads both antennas' state 200 µs after that event.

`TB_JOBS=1 TB_BUILD=build/tb-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1
adapt_event_feedback_loss`, RTL and firmware of 70eb86d, testbench of the commit of this record: 22 passed,
0 failed, 95 ms of simulated time in 3,892 s of wall time.

    feedback_lost_event: code 11 detail 5 antenna 1 slot 1, 218440.000 ns after the link went
    feedback_frozen: FW_STATUS state 00000003 and 00000003, BANK 00 ACCEPTED 00
    feedback_dac: antenna 0 while frozen: 877 DAC words equal the output of the accepted tables, 0 differ
    feedback_idle: COV_STATUS 00000000 CAPTURE_STATUS 00000006 while the link is down
    feedback_restored_event: code 23 detail 0 antenna 0 slot 2
    feedback_thawed_both: FW_STATUS state 00000002 and 00000002, BANK 00 ACCEPTED 00
    feedback_resumed: code 1 detail 0 antenna 0 slot 4 after the restored link, 0 host writes since the link came back
    adapt_event_feedback_loss_latency_a0: 472 windows of 200 us at 43 samples (464.723 ns), 0 off, 1 without traffic

The loss came in antenna 1's accumulation (stage 5), and the array was idle 1.5 ms later. After the restored
event both antennas read unfrozen with their estimate due (state 2), where before antenna 1 read frozen until
its own next slot.

The same line on the tree of 7baee8f with the status rewrite taken out of feedback_restored() (a copy under
build, not committed) ended 19 passed and 1 failed, 3,463 s, and the failure was the new check:

    FAIL feedback_thawed_both: FW_STATUS state 00000003 and 00000003, BANK 00 ACCEPTED 00

## TDD line on to the check slot (70eb86d, 21ac11b)

adapt_event_tdd now keeps the TDD gating on until antenna 0's next slot has judged its step, and reads every
slot's time from FW_STATUS: tdd_check_a0 wants an accept or a rollback of antenna 0 after antenna 1's step, and
tdd_slot_times wants every slot below 20 ms (its negative, against 12 ms, must fail).

The first run, on the RTL and firmware of 70eb86d with the gating's DwPTS at 3/14 ms, ended 15 passed and
1 failed: tdd_check_a0 failed. Antenna 0's check slot started its array run at 40.37 ms, the meter ran to its
12 ms deadline without 2^18 counted pairs, and the slot ended at 53.57 ms with "check without capture" (code 5),
leaving the step pending. With one downlink subframe and a three-symbol DwPTS in every 5 ms, the meter's 3.05 ms
of traffic needs 10.6 to 14.4 ms, so under this frame no check could ever end with a result. The model's TDD
stimulus had 2 ms of downlink in 5 ms and hid it (runs/model-slot-schedule.md). 21ac11b moves the model to the
shortest downlink and the meter deadline to 15 ms, and the gating here now uses a DwPTS of 6592 Ts.

`TB_JOBS=1 TB_BUILD=build/tb-tdd TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1 adapt_event_tdd`, RTL
of 70eb86d (unchanged since) with the firmware and testbench of 21ac11b and 7baee8f: 16 passed, 0 failed, 1,642 s of
wall time.

    tdd_step_a0: code 1 detail 0 antenna 0 slot 0 at 17165260.000 ns
    tdd_step_a1: code 1 detail 0 antenna 1 slot 1 at 34121300.000 ns
    tdd_check_a0: code 17 detail 0 antenna 0 slot 2 at 55057130.000 ns
    tdd_slot_times: step slots 17.16 and 14.03 ms, check slot 15.97 ms
    tdd_slot_times_negative: against a 12 ms limit the check fails (17.16 ms)
    tdd_gaps: 203 and 203 windows of 200 us without traffic at the DAC pins
    adapt_event_tdd_latency_a0: 78 windows of 200 us at 43 samples (464.723 ns), 0 off, 203 without traffic

Antenna 0's check slot ran meter (ratio 81/128, −2.0 dB), accept and step in 15.97 ms, against 16.45 ms at worst
in the model's sweep. Slot 0 waited for its own capture (17.16 ms), and slot 1 had its capture taken ahead
(14.03 ms). No slot under TDD configuration 0 with a check has now taken 20 ms at the pins. A check slot that
rolls back, and a step slot after a slot without accumulation, were not run under TDD.

## Rollback under TDD configuration 0, with either check (649c9ff)

Two lines join the rollback line's fault to the TDD line's frame. The loop phase of antenna 0 is turned by 35° for
the capture that its first step is fitted on and turned back when that capture's full array run starts, so the step
raises the error power. The gating of adapt_event_tdd (configuration 0, DwPTS of 6592 Ts, every slot starting in
the uplink) is on from the end of bring-up until antenna 0's next slot has ended. adapt_event_rollback_tdd runs the
default interleaved check, and adapt_event_rollback_tdd_pair sets FW_CONFIG.pair_check. Both keep the rollback
line's trigger for the turn, because with either check the fitting capture is the only capture of antenna 0 that a
full array run reads before the check, and the captures of a check pair are accumulated in power-only runs of the
checking slot (fw/slot.c, model/dpd/firmware.py).

Each line checks the step, a rollback blamed on it as the outcome of antenna 0's next slot, the event of the check
that judged it (the meter's code 24, or the confirm of code 19), every slot's FW_DURATION up to the rollback slot
against 20 ms, the gaps at the DAC pins, BANK against ACCEPTED and the rollback count, antenna 0's active tables
over the host port, and MUTE_COUNT. The gating is then switched off, and the DAC words are compared with the
pass-through output on continuous traffic. Every check has a negative beside it, and a slot time that was never
read counts as too long.

`TB_JOBS=2 TB_BUILD=build/tb-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1
adapt_event_rollback_tdd` on the RTL and firmware of 649c9ff with the testbench of this record: 50 passed,
0 failed.

| Line | Result | Simulated, wall |
|---|---|---|
| adapt_event_rollback_tdd | 25 passed, 0 failed | 57 ms, 1,010 s |
| adapt_event_rollback_tdd_pair | 25 passed, 0 failed | 51 ms, 902 s |

| Slot | Interleaved check | Pair check |
|---|---|---|
| 0, antenna 0 steps on its own capture | 17.17 ms | 17.17 ms |
| 1, antenna 1 steps on the capture taken ahead | 14.03 ms | 14.03 ms |
| 2, antenna 0 rolls back | 15.09 ms | 8.87 ms |

    rollback_tdd_event: antenna 0: code 6 detail 0 antenna 0 slot 2 at 55244500.000 ns (code 6 detail 0 in slot 2 expected, a rollback blamed on the step)
    rollback_tdd_judged: meter: code 24 detail 255 antenna 0 slot 2
    rollback_tdd_slot_times: step slots 17.17 and 14.03 ms, rollback slot 15.09 ms, 0 overruns
    rollback_tdd_tables: active bank 0 of antenna 0: 336 coefficient and table words read over the host port, 0 differ from the tables before the step
    rollback_tdd_dac: antenna 0 after the rollback: 877 DAC words equal the pass-through output at 43 samples, 0 differ
    rollback_tdd_event: antenna 0: code 6 detail 0 antenna 0 slot 2 at 48967900.000 ns (code 6 detail 0 in slot 2 expected, a rollback blamed on the step)
    rollback_tdd_judged: confirm: code 19 detail 0 antenna 0 slot 2
    rollback_tdd_slot_times: step slots 17.17 and 14.03 ms, rollback slot 8.87 ms, 0 overruns
    rollback_tdd_banks: BANK 10 ACCEPTED 00, FW_STATUS outcome 00000006, 1 rollbacks, 0 before

The first five lines are from the interleaved line and the last four from the pair line. With the interleaved check
the meter, not the array, sets the rollback slot under this frame. The array run of slot 2 ended at 53.17 ms in the
event file, and the capture taken ahead for antenna 1, which starts when the meter ends, was done at 54.14 ms, so
the meter took about 13.7 ms. Its ratio saturated at 255 (the new tables about 3 dB or more above the accepted
ones), and the swap back came at 55.45 ms. With the pair check, slot 2 judged the first pair on the capture taken
ahead in slot 1 and an accepted-tables capture that waited for the downlink (done at 43.49 ms). It confirmed, took
the second pair's captures in the same downlink (44.30 ms) and in the next one (48.49 ms), and swapped back at
49.23 ms. The rollback slot makes no main capture and no full array run, so it is the shortest slot of the run.

A first run of the same lines, before the gaps check was added, ended 23 and 23 passed with the same slot times.

We did not run a pair check that accepts under this frame. Its slot goes on to the main capture and the full
array run, and the model gives up to 22.22 ms for it with a single pair (runs/model-slot-schedule.md), so with the
pair check selected F2 stays unmet under TDD configuration 0. Also not run: a rollback slot whose first check
capture was not taken ahead, and any seed or PA model other than seed 1 and PA model 0.

## The no-mute checks on a bad input (4c6529e)

The TDD lines' no-mute checks had only been seen to fail against a changed count. `make tb-events-negative` runs
adapt_event_tdd and adapt_event_rollback_tdd with +corrupt=tdd_clock, which stops the baseband clock for 500 ns in
the first uplink gap after the gating starts. Both lines then mute once, and each fails exactly its no-mute check:

    adapt_event_tdd: FAIL tdd_no_mute: MUTE_COUNT 1, 0 before; last PA enable falls at 412709.886 ns and 412709.886 ns, gating from 412630.000 ns
    adapt_event_rollback_tdd: FAIL rollback_tdd_no_mute: MUTE_COUNT 1, 0 before; last PA enable falls at 412709.886 ns and 412709.886 ns, gating from 412630.000 ns
    PASS negative_adapt_event_tdd: tdd_clock made every targeted check fail (tdd_no_mute)
    PASS negative_adapt_event_rollback_tdd: tdd_clock made every targeted check fail (rollback_tdd_no_mute)

2 of 2 negative rows, 1,075 s of wall time with two simulations beside them. The other 15 and 24 checks of the two
lines passed, so with the loss in a gap both lines still stepped and judged, and the rollback line rolled back.

## Every line on 2064205, with adapt_event_tdd_pair

2064205 bounds the pair check in captures and accumulates an accepted pair's new-tables capture as the main
capture (runs/model-slot-schedule.md). The firmware changed, the RTL did not. adapt_event_tdd_pair is
adapt_event_tdd with FW_CONFIG.pair_check: antenna 0's next slot must accept and step in the same slot, and
every slot must end within 20 ms. The whole list ran in a worktree of 2064205, eight at a time:

    TB_JOBS=8 TB_BUILD=/var/cache/snezka-dpd/run-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1

242 passed, 0 failed, 2,757 s of wall time.

| Line | Result | CPU time |
|---|---|---|
| adapt_event_feedback_loss | 20 passed, 0 failed | 2,192 s |
| adapt_event_rollback | 16 passed, 0 failed | 1,325 s |
| adapt_event_tdd | 16 passed, 0 failed | 1,005 s |
| adapt_event_rollback_tdd | 25 passed, 0 failed | 1,028 s |
| adapt_event_rollback_tdd_pair | 25 passed, 0 failed | 941 s |
| adapt_event_tdd_pair | 18 passed, 0 failed | 1,076 s |
| adapt_event_rank | 12 passed, 0 failed | 347 s |
| adapt_event_baseband_loss | 16 passed, 0 failed (2 in its DAC check) | 516 s |
| adapt_event_reset_check | 15 passed, 0 failed | 1,811 s |
| adapt_event_reset_capture | 14 passed, 0 failed | 1,836 s |
| adapt_event_reset_accumulation | 15 passed, 0 failed | 1,810 s |
| adapt_event_reset_solve | 14 passed, 0 failed | 839 s |
| adapt_event_reset_generator | 14 passed, 0 failed | 863 s |
| adapt_event_reset_swap | 14 passed, 0 failed | 850 s |
| adapt_event_latency | 8 passed, 0 failed | 1,355 s |

    tdd_check_a0: code 17 detail 0 antenna 0 slot 2 at 43963860.000 ns
    tdd_pair_step_a0: code 1 detail 0 antenna 0 slot 2 after code 17 detail 0 antenna 0 slot 2
    tdd_slot_times: step slots 17.15 and 14.03 ms, check slot 17.89 ms
    adapt_event_tdd_pair_latency_a0: 79 windows of 200 us at 43 samples (464.723 ns), 0 off, 213 without traffic
    rollback_tdd_slot_times: step slots 17.17 and 14.03 ms, rollback slot 8.87 ms, 0 overruns     (pair)
    rollback_tdd_slot_times: step slots 17.17 and 14.03 ms, rollback slot 15.09 ms, 0 overruns    (meter)
    tdd_slot_times: step slots 17.15 and 14.03 ms, check slot 15.96 ms                           (meter)

With the pair check, antenna 0's check decided on the capture taken ahead during antenna 1's slot, waited for
the downlink once for the accepted tables' capture, and stepped on the check's capture in 17.89 ms, against the
19.2 ms worst case of the specification. Every other line gives the figures of its earlier record.
adapt_event_feedback_loss now counts 20 checks where the record of 70eb86d counts 22 for the same line. Its
log of that run is gone, so the difference was not traced; every check of the line's source passed here.

The negative list ran on the same worktree (`make tb-events-negative`): both TDD lines failed their no-mute check
with the baseband clock stopped in a gap, as required, 2 of 2.
