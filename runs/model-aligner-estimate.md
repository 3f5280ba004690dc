# Aligner estimate validation

The firmware estimates the aligner (D, f, g) from the correlation of the actuator input with the observed
feedback over 4,096 samples, and it does so again after a turned loop, a moved loop in the check and a restored
feedback link. Until now every estimate that found a peak inside the lag range was taken. If the PA was off at
that moment, only ADC noise came back, and the fit to it was accepted. In the model test
test_estimate_with_the_pa_off_does_not_stop_adaptation the model took D = 7 with g = (-131072, -131072) after
the turned loop and D = 60 with g = (131071, -86280) after the restored link, against the true D = 9 and
g = (-12152, 31340). Every later capture then failed the gain
window, and since a gain-window failure never led to a new estimate, the antenna stopped adapting for good even
with the PA on again. A refused estimate in feedback_restored() also kept the whole adapter frozen, and nothing
ever tried the estimate again.

The figures come from

    python3 model/study/aligner_estimate.py          # 12 s on one core
    python3 -m pytest -q tests/model                  # pinned to one core with taskset and OMP_NUM_THREADS=1
    cd model && python3 -m dpd.loop --verbose         # and with --seed 2, --seed 3

and the "before" figures from the same tests run against a copy of model/ at the parent commit.

## Fix

An estimate is now validated before it is written (aligner.estimate_delay and estimate_gain). It is refused when
the observation power over the correlation window is below 2^28 (the capture's Sy floor per sample), when the
peak |c|^2 is less than 16 times (12 dB) the mean of the lags more than 8 away from it, when the delay is not
inside the search range, or when the gain does not fit 18 bits. The gain is no longer saturated. The engines
return the name of the failed check, and the firmware keeps the previous setting, marks the estimate as due and
tries it again at the start of every later slot of that antenna, with no capture, check or step until one is
accepted. Restoring the feedback link ends the freeze and estimates both antennas, and an antenna whose estimate
is refused waits for its own slots while the other one adapts. The second gain-window failure in a row of main
captures that pass both power floors estimates the aligner again, in the same way as a phase-window failure
does at the first.

With the PA on, the peak stands 24 dB above the far lags. That figure is set by the traffic's own correlation at
those lags and hardly moves with drive or PA model. Noise alone gives 4 to 9 dB. The peak floor of 12 dB thus
sits 11.7 dB below the lowest peak with the PA on and 3.4 dB above the highest noise figure, which is the
largest of 55 lags over their mean. The feedback floor sits 5.6 bits below the weakest feedback (at -24 dBFS)
and 11 bits above the noise. The peak floor is what refuses a feedback that is strong but uncorrelated, such as
the other antenna's traffic or raised noise.

| PA model | PA | estimates | refused | peak over floor (dB) | log2 feedback power | refusals |
|---|---|---|---|---|---|---|
| 0 | on | 24 | 0 | 23.7 to 24.4 | 33.9 to 38.9 | none |
| 0 | off | 24 | 24 | 4.9 to 8.6 | 17.1 to 17.1 | feedback floor |
| 0 | off, noise -30 dBFS | 24 | 24 | 3.9 to 6.3 | 32.0 to 32.1 | peak floor |
| 1 | on | 24 | 0 | 23.8 to 24.5 | 34.1 to 38.9 | none |
| 1 | off | 24 | 24 | 4.9 to 8.6 | 17.1 to 17.1 | feedback floor |
| 1 | off, noise -30 dBFS | 24 | 24 | 3.9 to 6.3 | 32.0 to 32.1 | peak floor |
| 2 | on | 24 | 0 | 24.0 to 24.8 | 33.6 to 38.1 | none |
| 2 | off | 24 | 24 | 4.9 to 8.6 | 17.1 to 17.1 | feedback floor |
| 2 | off, noise -30 dBFS | 24 | 24 | 3.9 to 6.3 | 32.0 to 32.1 | peak floor |

Each row has drives of -24, -18, -12 and -9 dBFS, seeds 1 to 3 and both antennas. With the PA off the rows of the
three models are the same, since the chain's noise depends only on its seed.

## Results

| Case | Before | After |
|---|---|---|
| model tests | 2 failed (both cases of the PA-off test), 167 passed | 172 passed, 127 s on one core |
| new smoke tests (refusal reasons, retry, gain-window estimate) | 3 failed | passed |
| turned loop, PA off during the estimate, then 4 slots | estimate accepted, 4 times "invalid: gain window" | "no alignment", then "aligner estimated, step" and 3 accepted steps |
| restored link with the PA off, then 4 slots | restored, 4 times "invalid: gain window" | restore returns False, then "aligner estimated, step" and 3 accepted steps |
| loop gain halved, no step pending, 3 slots | gain window failed in every slot | two failures, estimate, then a step |
| ACPR bar, worst bit-exact minus double | 0.15 dB | 0.15 dB, every figure unchanged |

The new smoke tests were also run against the fixed aligner with the peak threshold set to 1, and the peak floor
case failed there ("delay range" in place of "peak floor").

## Failed and unchecked

- The model's copy run of the "before" suite also failed test_psi_rom_image_matches_model, because the copy had no
  rtl/gen. That test passes in the tree and is not counted above.
- The thresholds were set on the three PA models with their default -75 dBFS ADC noise. An interferer in the
  observation path that is correlated with the reference at another lag was not tried.
- The noise side of the peak floor was seen only on 72 noise estimates (3.4 dB below the floor at worst). How
  often noise alone passes it was not measured beyond that.
- The specification still says that the estimate saturates the gain and that adaptation resumes only when both
  antennas have an estimate. Neither is true of the model now.
- None of this is in RTL or firmware. The peak test needs the sum of |c|^2 over up to 55 far lags, about 94 bits
  wide, next to the parabola terms.
