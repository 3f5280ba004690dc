# Rollback and damping decisions of the model

The rollback check judges the step of an antenna's previous slot on two captures taken back to back, one with the
new tables and one with the last accepted ones, and rolls the step back when the new tables' Se/Sx is more than
2 dB worse. Four model tests failed against that design, and a turned feedback loop made it alternate for ever.
This record gives the causes, what was changed in model/dpd/firmware.py (with the step shift in solver.py and the
engines), and the figures before and after. The figures come from

    python3 model/study/rollback.py            # model as of commit 55fb82b, 2 minutes on one core
    python3 -m pytest -q tests/model           # pinned to one core with taskset and OMP_NUM_THREADS=1

and the "before" figures from the same probes run against a copy of the model at commit b7ff43c.

## Causes and fixes

**A step that is too long alternates (test_forced_rollback_does_not_alternate).** With mu = 5/2 every full step
overshoots. A rollback doubled lambda from 2^-16, but the solver scales the Gram matrix to a unit diagonal, so
lambda below about 2^-8 changes nothing and the same step came back every other slot. We now also shorten the
step. The step is a <- a - mu 2^-s Delta, and the antenna's step shift s rises by one from the second rollback in
a row that is blamed on the step (up to 4). A single rollback is not enough, because two captures of the same
tables differ by 1 to 2.5 dB RMS in Se/Sx (table below), so one rollback alone says little about the step length.
s drops by one after 8 accepted steps in a row. Lambda keeps its rule (doubles on a rollback, halves on an accept,
floor 2^-16), which the lambda trace test checks.

**A step that acts in reverse alternates (feedback phase turned after the aligner was set).** No step length
helps when the loop phase is off by more than 90 degrees. Capture validity now has a phase window on Cxy,
|Im Cxy| <= Re Cxy (45 degrees), next to the gain window. A main capture that fails it makes no step and the
aligner is estimated again at once. In the check, an accepted-tables capture that fails a window means that the
loop has moved, not the step, so the step is rolled back without growing s, and the aligner is estimated again
with the accepted tables before the slot ends.

**Good steps rolled back by traffic level (test_level_steps_roll_back_no_good_step).** With traffic alternating
by +3 and -3 dB between slots, a step fitted at +3 dB was judged at -3 dB, where a different amplitude
distribution makes it look 6 to 12 dB worse, although it lowers the error summed over both levels (the test's
definition of a good step, dominated by the +3 dB traffic). A step is now judged at the drive it was fitted for.
The check's new-tables capture must be within 0.5 dB of the Sx of the capture that fitted the step. Otherwise it
is retaken, and if no attempt meets the level the check is deferred to the antenna's next slot, twice at most,
after which any level will do. The 0.5 dB is the same as the pair's own drive match, and the merit table below
shows that 0.5 dB of drive moves the merit by 0.8 dB at most, against a 3 dB offset that moves it by up to
4.7 dB. Fixing the level exposed the check's spread as the next cause. On PA model 0 at +3 dB, pairs of the same
tables differ by 2.55 dB RMS, and a step that was 2.4 dB better on long captures was measured 3 dB worse. A pair
that exceeds the margin is therefore confirmed by a second pair, and the sums over both pairs decide.

**Capture search time.** Adapter.capture aligned the whole growing block again for each 16,384-sample piece,
and find_capture advanced one sample per cleared flag. The search now keeps and re-aligns only the block from the
search position on, and jumps past the last cleared flag or weak window of the span under test. That gives
exactly the sample-by-sample rule of the capture buffer (test_capture_search_matches_the_sample_rule compares it
with a plain loop). The capture also no longer uses a last sample whose fractional filter read a zero in place of
the next raw sample.

**Adaptation-domain reset.** Adapter.reset_at(stage) lets the reset land at a named stage boundary (check, check
swap, check accepted capture, check swap back, capture, accumulate, solve, generate, swap). The slot records
"reset at <stage>" and stops there. The bank bits, accepted flags, coefficients, lambda, step shift and a pending
check keep their values, because they sit in the bank registers and the firmware, and the reset says nothing about
the loop. Lambda used to return to its floor.

## Results

| Case | Before | After |
|---|---|---|
| model tests (tests/model) | 4 failed, 133 passed, 129 s (not pinned) | 1 failed, 140 passed, 108 s on one core |
| mu = 5/2, 10 slots | 4 rollbacks, alternating, NMSE stays at -22 to -25 dB | 2 rollbacks, then s = 1, NMSE -57.9 dB at slot 10 |
| loop turned by 180 degrees, 8 slots | step and rollback alternate, NMSE +6 dB | one rollback, aligner estimated, 6 accepted steps to -59.3 dB |
| +3/-3 dB traffic, PA 0, 1, 2 | 3, 3 and 4 rollbacks, 2 to 4 of them good steps | no rollback, 5 steps each, every check at +3 dB |
| capture search, 552,960 samples with every flag cleared | 15.24 s | 0.53 s |
| ACPR bar, worst bit-exact minus double | 0.08 dB | 0.15 dB (runs/model-acpr-bar.md) |

Lines from the study:

    mu 5/2: step / accept, step / rollback / step / rollback / step / accept, step / accept, step / ...
      lambda above floor [0, 0, 1, 1, 2, 2, 1, 0, 0, 0], shift [0, 0, 0, 0, 1, 1, 1, 1, 1, 1]
    loop turned by 180 degrees with a step pending: rollback, aligner estimated / step / accept, step / ...
    PA 0, traffic +3/-3 dB by slot: steps 5 rollbacks 0: step / check deferred / accept, step / check deferred / ...

and from the failing tests before the change:

    good steps rolled back (slot, total dB, dB at +3 and -3 dB): [(3, -1.97, [-3.43, 11.64]), (5, -1.85, ...
    4 rollbacks in 10 slots: ['step', 'accept/step', 'rollback', 'step', 'rollback', 'step', 'rollback', ...

Capture search time, with every validity flag cleared until the deadline:

| deadline (samples) | before (s) | after (s) |
|---|---|---|
| 65,536 | 1.33 | 0.06 |
| 131,072 | 3.33 | 0.13 |
| 262,144 | 6.55 | 0.25 |
| 552,960 | 15.24 | 0.53 |

Spread of the check, 40 pairs of 8,192-sample captures with the same tables after five slots:

| PA model | traffic (dB) | NMSE (dB) | Se/Sx ratio RMS (dB) | worst (dB) | Sx ratio RMS (dB) | without samples near index >= 300 (dB RMS) |
|---|---|---|---|---|---|---|
| 0 | +3 | -39.0 | 2.55 | 4.94 | 0.12 | 0.29 |
| 0 | 0 | -58.2 | 1.23 | 2.43 | 0.12 | 1.21 |
| 0 | -3 | -57.4 | 1.01 | 2.09 | 0.12 | 1.01 |
| 1 | 0 | -52.8 | 2.46 | 5.01 | 0.12 | 1.97 |
| 2 | 0 | -37.5 | 0.76 | 1.55 | 0.12 | 0.77 |

At +3 dB the spread comes from the few peaks near full scale in each capture, and it nearly goes away when they
are left out. At the nominal drive it does not, since a capture spans little more than one OFDM symbol.

Change of the merit (Se/Sx of the new tables over that of the accepted ones, step fitted at 0 dB) with the drive
it is judged at, 16 bursts of 32,768 samples per point:

| PA model | slots | merit at 0 dB | -3 dB | -1 dB | -0.5 dB | +0.5 dB | +1 dB | +3 dB |
|---|---|---|---|---|---|---|---|---|
| 0 | 3 | -6.95 | +1.68 | +0.82 | +0.29 | -0.36 | +0.07 | +4.66 |
| 0 | 7 | -0.15 | +0.27 | +0.04 | +0.04 | -0.04 | -0.09 | +0.06 |
| 1 | 3 | -5.21 | -2.06 | -1.25 | -0.75 | +0.14 | +0.58 | +1.76 |
| 1 | 7 | -1.56 | +1.90 | +1.32 | +0.76 | -0.71 | -0.13 | +1.98 |
| 2 | 3 | -2.02 | +1.77 | +0.97 | +0.26 | +0.00 | +0.34 | +1.72 |
| 2 | 7 | +0.07 | +0.41 | +0.51 | +0.35 | -0.37 | -0.39 | -0.08 |

## Failed and unchecked

- test_feedback_phase_turned_after_alignment_is_rolled_back fails. It expects the slot after the phase turn to
  accept and step with the turned loop, and the slot after that to roll the step back. With the phase window the
  turned loop is caught before any step is made: that slot reports "accepted tables fail phase window" twice, a
  rollback and a new aligner estimate, and the following slots adapt. The test was left as it is.
- A step that raises the error by less than the 2 dB margin is accepted. In the lambda trace case a reversed step
  at mu/2 raised Se/Sx by 1.6 dB and would have passed, which is why s only grows from the second rollback. The
  requirement that a step raising error power is rolled back holds only above the margin and the check's spread.
- Near convergence a step can raise NMSE by up to the margin and cost much more ACPR. On the bar run, PA model 1
  antenna 0 ends at -53.5 dBc instead of about -68 dBc for that reason. The previous rules show the same outliers
  on other seeds.
- With traffic that alternates level every slot, only every other slot adapts, since a deferred check makes no
  step.
- The firmware needs a power-only array run for the check, and the confirmation and the deferrals add up to two
  captures and two power-only runs each to the slot. The slot budget of the specification was not redone, and
  none of this is in RTL.
- The masked error in the spread table is a diagnostic of the model. The array has no such row.
