# ACPR bar: bit-exact model against the double-precision twin

## Estimate from two captures

The aligner estimate now uses what the hardware can measure: a capture with the probe setting (D = 0, f = 0,
unity gain) for the correlation, and a capture with the found (D, f) and unity gain whose power rows give the
gain. The earlier estimate used one raw burst of 16,384 samples. Command, from model/, seeds 1, 2 and 3 side by
side (each about 40 seconds):

    OMP_NUM_THREADS=1 python3 -m dpd.loop --verbose --seed N

| PA model | antenna | seed 1 bit-exact / double (dBc) | seed 2 | seed 3 | worst difference (dB) |
|---|---|---|---|---|---|
| 0 | 0 | -76.28 / -76.32 | -76.19 / -76.27 | -76.20 / -76.29 | +0.08 |
| 0 | 1 | -76.44 / -76.50 | -76.17 / -76.25 | -75.85 / -75.94 | +0.09 |
| 1 | 0 | -68.33 / -68.33 | -67.25 / -67.26 | -67.73 / -67.73 | +0.01 |
| 1 | 1 | -68.88 / -68.91 | -68.39 / -68.39 | -66.63 / -66.64 | +0.03 |
| 2 | 0 | -54.93 / -54.94 | -53.92 / -53.91 | -54.85 / -54.86 | -0.01 |
| 2 | 1 | -54.48 / -54.48 | -54.26 / -54.27 | -54.57 / -54.57 | +0.01 |

Every slot of every run made a step and every check accepted it (10 steps and no rollback per antenna), so the
bar holds with 0.09 dB at worst. The outlier of PA model 1, antenna 0, seed 1 in the tables below (-53.46 dBc)
is gone, because its slot 7 step no longer comes out as it did with the old gain. The weakness behind it, a
check that accepts a step raising the error by less than its 2 dB margin, is unchanged.

## Earlier runs

Command, from model/ at commit 55fb82b (40 seconds on one core, pinned with taskset and OMP_NUM_THREADS=1):

    python3 -m dpd.loop --verbose

The set-up is unchanged from the previous run below: two antennas per PA model with independent OFDM streams at
-12 dBFS RMS, ten slots per antenna, the default layout, and the ACPR of the worse adjacent channel over 131,072
samples with the final active tables. This run has the slot rules of runs/model-rollback.md (level-matched and
confirmed check, step shift, phase window). The bar is met on all three models, and the largest difference is
0.15 dB.

The run was repeated, with seeds 1, 2 and 3, after the aligner estimate gained its validation and the re-estimate
on repeated gain-window failures (runs/model-aligner-estimate.md). Every figure in the tables of this record came
out the same, because every estimate of the bar passes the new checks and no capture failed a window, so the
slots took the same decisions.

| PA model | antenna | without DPD (dBc) | bit-exact after 10 (dBc) | double after 10 (dBc) | difference (dB) |
|---|---|---|---|---|---|
| 0 | 0 | -37.51 | -76.36 | -76.51 | +0.15 |
| 0 | 1 | -37.60 | -76.31 | -76.36 | +0.04 |
| 1 | 0 | -35.78 | -53.46 | -53.46 | +0.00 |
| 1 | 1 | -35.65 | -68.77 | -68.80 | +0.02 |
| 2 | 0 | -34.69 | -54.63 | -54.63 | +0.00 |
| 2 | 1 | -34.81 | -55.57 | -55.57 | -0.00 |

    PA 1 bit-exact ACPR without DPD -35.78 -35.65  after 10 -53.46 -68.77 dBc  steps [9, 10] rollbacks [1, 0] ...
    PA 1 bit-exact minus double +0.00 +0.02 dB: within 0.5 dB
      bit-exact PA 1 antenna 0: confirm, rollback lambda 2^-15 shift 0 NMSE -57.1 dB
      bit-exact PA 2 antenna 0: confirm, accept, step lambda 2^-16 shift 0 NMSE -37.7 dB

Both engines took the same decisions in every slot. There were no rank flags, no invalid captures, no deferrals
and no step shift. PA model 1 antenna 0 ends 14 dB worse than in the previous run. Its step of slot 7 raised the
normalized error from -57.8 to -55.1 dB and was accepted inside the 2 dB margin, the next step was rolled back
after a confirming pair, and the tables active after slot 10 hold an unchecked step. After 9, 11 and 12 slots the
same antenna reads -55.44, -67.95 and -68.60 dBc. The previous design shows the same kind of outlier on other
seeds (seed 3 below), so this is the spread of the check near convergence, not a new fault. The difference to
the double run, which is what the bar judges, stays at 0.00 dB.

### Other seeds

Run with --seed 2 and --seed 3 at the same commit, and for comparison with the slot rules of the previous run
(commit b7ff43c, bit-exact only). Worse adjacent channel after ten slots, antenna 0 / antenna 1, in dBc.

| seed | PA model | this run, bit-exact | this run, double | previous rules, bit-exact |
|---|---|---|---|---|
| 2 | 0 | -76.07 / -76.28 | -76.10 / -76.35 | -75.84 / -76.26 |
| 2 | 1 | -67.64 / -67.95 | -67.66 / -67.97 | -67.75 / -67.94 |
| 2 | 2 | -55.19 / -54.86 | -55.19 / -54.86 | -55.18 / -54.87 |
| 3 | 0 | -76.09 / -75.83 | -76.09 / -75.94 | -76.06 / -60.91 |
| 3 | 1 | -67.95 / -67.23 | -67.98 / -67.24 | -67.94 / -60.23 |
| 3 | 2 | -54.58 / -54.73 | -54.57 / -54.74 | -54.59 / -54.75 |

The largest bit-exact minus double difference over both seeds is 0.11 dB.

### Not checked

Only -12 dBFS was run. TDD gaps, drive steps and the link-loss freeze are covered by the model tests, not by this
run. The word-width study was not run again, since the datapath, the solver arithmetic and the thresholds it
sets did not change.

## Previous run

Command, from model/ at commit b9397fb (about 50 seconds on one core): python3 -m dpd.loop --verbose

Each PA model drives two antennas with independent OFDM streams at -12 dBFS RMS. Slots alternate between the
antennas, ten per antenna, with the default layout and the firmware thresholds of dpd.firmware. The ACPR is the
worse adjacent channel of the PA output over 131,072 samples with the final tables. The bar is met on all three
models, and the largest difference is 0.08 dB.

| PA model | antenna | without DPD (dBc) | bit-exact after 10 (dBc) | double after 10 (dBc) | difference (dB) |
|---|---|---|---|---|---|
| 0 | 0 | -37.51 | -76.35 | -76.39 | +0.04 |
| 0 | 1 | -37.60 | -76.13 | -76.21 | +0.08 |
| 1 | 0 | -35.78 | -67.84 | -67.83 | -0.00 |
| 1 | 1 | -35.65 | -68.69 | -68.70 | +0.01 |
| 2 | 0 | -34.69 | -54.82 | -54.84 | +0.02 |
| 2 | 1 | -34.81 | -55.52 | -55.52 | +0.00 |

Both runs took the same decisions in every slot: nine or ten steps per antenna, one rollback on some antennas
(always near convergence, at a normalized error of -55 to -57 dB), no rank flag and no invalid capture.

    PA 0 bit-exact ACPR without DPD -37.51 -37.60  after 10 -76.35 -76.13 dBc  steps [9, 9] rollbacks [1, 1] ...
    PA 0 bit-exact minus double +0.04 +0.08 dB: within 0.5 dB
    PA 2 bit-exact minus double +0.02 +0.00 dB: within 0.5 dB

### Rollback margin

An earlier run compared 4,096-sample check captures with a 1 dB margin and rolled back one or two steps per
antenna near convergence. Taking two captures of 4,096 samples with the same tables on PA model 1 after six
steps, 30 times, the ratio of their Se/Sx had a spread of 2.4 dB RMS (5.7 dB worst). With 8,192 samples it was
1.7 dB (3.3 dB worst), and with 16,384 samples 1.5 dB, so the spread comes from the traffic's peaks and not only
from the capture length. The check now uses 8,192-sample captures and a 2 dB margin. A step in the wrong
direction raises Se/Sx by about 5 dB and is still rolled back (tests/model/test_model_smoke.py). A step that
raises the error by less than about 2 dB can be accepted, which is the cost of comparing two different captures.

| check | rollbacks per antenna (PA 0, 1, 2) | worst ACPR difference |
|---|---|---|
| 4,096 samples, 1 dB | 2/2, 2/1, 2/1 | 0.07 dB |
| 8,192 samples, 2 dB | 1/1, 1/0, 1/0 | 0.08 dB |

PA model 1 was refitted between the two runs, so only the rollback counts compare.

### Not checked in that run

Only seed 1 and -12 dBFS were run for the bar. TDD gaps, drive steps between captures and the link-loss freeze were
not part of this run.

## Pair check bounded in captures (2064205)

With the capture bound of the pair check (runs/model-slot-schedule.md), seeds 1 to 3 side by side from model/:

    OMP_NUM_THREADS=1 python3 -m dpd.loop --verbose --seed N --check pairs

| PA model | antenna | seed 1 bit-exact / double (dBc) | seed 2 | seed 3 | worst difference (dB) |
|---|---|---|---|---|---|
| 0 | 0 | -76.12 / -76.20 | -76.27 / -76.34 | -76.24 / -76.37 | +0.13 |
| 0 | 1 | -76.13 / -76.23 | -76.40 / -76.49 | -75.72 / -75.74 | +0.10 |
| 1 | 0 | -67.10 / -67.11 | -68.56 / -68.56 | -68.04 / -68.03 | +0.01 |
| 1 | 1 | -68.48 / -68.48 | -68.40 / -68.41 | -66.77 / -66.79 | +0.02 |
| 2 | 0 | -55.31 / -55.31 | -55.36 / -55.36 | -55.30 / -55.30 | -0.01 |
| 2 | 1 | -55.21 / -55.20 | -55.05 / -55.05 | -54.86 / -54.85 | -0.01 |

The bar holds with 0.13 dB at worst, and both engines took the same decisions. There was no rollback. On seed 1
antenna 0 of PA models 1 and 2 confirmed one pair, which now ends its slot at the accept (2.40 ms). That slot ran
no accumulation, so antenna 1's next capture was not taken ahead, and its check ended at the accept as well. Both
antennas of these two models therefore made nine steps instead of ten, and PA model 1, antenna 0, seed 1 ends at
-67.10 dBc against -68.33 dBc before.
