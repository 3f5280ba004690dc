# ACPR bar: bit-exact model against the double-precision twin

Command, from model/ at commit b9397fb (about 50 seconds on one core):

    python3 -m dpd.loop --verbose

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

## Rollback margin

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

## Not checked

Only seed 1 and -12 dBFS were run for the bar. TDD gaps, drive steps between captures and the link-loss freeze were
not part of this run.
