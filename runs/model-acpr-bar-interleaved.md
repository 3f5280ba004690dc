# ACPR bar with the interleaved check as the default

The slot rules changed at 5e6beba: the interleaved check is the default, a slot that estimates the aligner makes no
step, a moved loop makes the estimate due for the antenna's next slot, and dpd.loop now runs the first estimate of
each antenna as a slot of its own before the ten iterations. We ran the bar again at 5e6beba, three seeds side by
side, from model/:

    OMP_NUM_THREADS=1 python3 -m dpd.loop --verbose --seed N                 # interleaved check
    OMP_NUM_THREADS=1 python3 -m dpd.loop --verbose --seed N --check pairs   # FW_CONFIG.pair_check

The bar holds with both checks. With the interleaved check the largest bit-exact minus double difference is
0.12 dB (PA model 0, seed 2, antenna 0), against the 0.5 dB limit, and both engines took the same decisions in
every slot.

| PA model | antenna | seed 1 bit-exact / double (dBc) | seed 2 | seed 3 | worst difference (dB) |
|---|---|---|---|---|---|
| 0 | 0 | -76.19 / -76.21 | -76.44 / -76.55 | -76.36 / -76.41 | +0.12 |
| 0 | 1 | -76.23 / -76.25 | -76.44 / -76.52 | -75.72 / -75.71 | +0.08 |
| 1 | 0 | -67.52 / -67.52 | -67.96 / -68.00 | -67.73 / -67.75 | +0.04 |
| 1 | 1 | -68.48 / -68.48 | -68.41 / -68.42 | -66.76 / -66.79 | +0.03 |
| 2 | 0 | -55.35 / -55.35 | -54.17 / -54.17 | -54.95 / -54.96 | +0.01 |
| 2 | 1 | -54.78 / -54.78 | -55.02 / -55.02 | -53.81 / -53.81 | +0.00 |

    PA 0 bit-exact ACPR without DPD -37.25 -37.64  after 10 -76.44 -76.44 dBc  steps [10, 10] rollbacks [0, 0] ...
    PA 0 bit-exact minus double +0.12 +0.08 dB: within 0.5 dB
    PA 2 bit-exact ACPR without DPD -34.53 -34.82  after 10 -54.17 -55.02 dBc  steps [8, 10] rollbacks [2, 0] ...

The interleaved check rolled back one step of PA model 1, antenna 0 on each seed and one or two steps of PA
model 2 (runs/model-interleaved-check-bar.md has each decision). The figures equal those of the interleaved runs
in runs/model-interleaved-check.md, because no capture of these runs failed a window, so the new rules for
estimates and moved loops did not act.

With the pair check every figure equals the last table of runs/model-acpr-bar.md (0.09 dB at worst, 10 steps and
no rollback per antenna), so the estimate slot before the iterations changed nothing there either.

## Not checked

Only -12 dBFS and continuous traffic were run for the bar. The TDD and level-step cases are in the model tests,
and test_level_steps_roll_back_no_good_step holds for the pair check only (see the interleaved check's record).
