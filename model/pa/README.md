# Behavioural PA chains

The closed-loop tests need a power amplifier between the DAC words and the observation ADC words. We model three
of them in C++ (`pa_models.cpp`), and both the Python model (through `model/dpd/pa.py`) and the Verilator testbench
link the same code. The three PAs are behavioural models made up for this project. They are not fitted to any
real device, and their coefficients were chosen only so that the ACPR without DPD lands between -30 and -38 dBc at
the nominal drive and a GMP with 8 branches and lags 0..7 can correct them.

## Chain

Every call of `pa_process` takes consecutive samples at 92.16 Msps through these stages:

| stage | operation |
|---|---|
| DAC | x = word / 32768, times `drive` |
| PA | one of the models below, small-signal gain 1, then times 10^(`gain_db`/20) for `pa_out` |
| coupler | divides by the same gain, so the observed level matches the drive |
| loop delay | `delay` samples, integer shift and a 16-tap Kaiser-windowed sinc (beta 6) |
| gain and phase | `loop_gain` and `loop_phase` (degrees) |
| ADC | white complex noise of `noise_dbfs` RMS, round half up to Q1.15, saturate to -32768..32767 |

The fractional delay filter is within -59 dB of an ideal delay up to 0.35 of the sample rate. The delay must lie
between 7 and 48 samples because the filter is centred seven samples after its integer shift. With `enable` set to
0 the PA output is exactly zero and the ADC sees its noise alone.

## Models

| model | structure | memory | compression |
|---|---|---|---|
| 0 | Wiener-Hammerstein: 3-tap FIR, Rapp AM-AM (p = 2), AM-PM, 2-tap FIR | 4 samples | mild, mostly AM-PM |
| 1 | memory polynomial, odd orders 1 to 7, its own 5-tap FIR per order | 5 samples | strong, a Rapp curve (p = 1.5) fitted by the polynomial, plus AM-PM |
| 2 | parallel Hammerstein, odd orders 1 to 5 with 10-tap FIRs, bias-line gain term, Rapp limiter (p = 4) | 10 samples and a 40-sample time constant | hard limit at `limit` |

AM-PM is applied as a rotation by 2 atan(t), computed as (1 - t^2 + 2jt) / (1 + t^2). Together with Rapp gains
built from square roots, this keeps the per-sample path free of libm calls other than `sqrt` and `floor`, which
are exact.

The polynomial of model 1 keeps rising up to |x| = 1.44, the corner of the DAC range, so its output never folds
back, and it reaches 0.64 at |x| = 1 (without AM-PM). The bias-line term of model 2 scales the PA by
1 - `thermal` (0.8 + 0.5j) h(n), where h is |x|^2 low-pass filtered with the time constant `thermal_time`.

## Settings

`pa_set_param` returns -1 and leaves the chain unchanged for an unknown name or a value out of range.
`pa_reset` clears the memories and restarts the noise from the seed, and keeps the settings.

| name | model 0 | model 1 | model 2 | meaning |
|---|---|---|---|---|
| enable | 1 | 1 | 1 | 0 turns the PA output off |
| drive | 1 | 1 | 1 | scale on the DAC value |
| saturation | 0.95 | 0.85 | 0.65 | Rapp level (model 0) or envelope scale of the polynomials (models 1, 2), above 0 |
| limit | unused | unused | 0.85 | Rapp level of the final limiter, above 0 |
| am_pm | 0.26 | unused | 0.15 | AM-PM strength t = am_pm P/(1+P), P the envelope power |
| thermal | unused | unused | 0.8 | bias-line term strength |
| thermal_time | unused | unused | 40 | its time constant in samples, at least 1 |
| gain_db | 24 | 20 | 27 | PA small-signal gain seen in `pa_out` |
| delay | 7.4 | 8.65 | 9.7 | loop delay in samples, 7 to 48 |
| loop_gain | 0.94 | 1.03 | 0.89 | observation gain |
| loop_phase | 40 | -115 | 170 | observation phase in degrees |
| noise_dbfs | -75 | -75 | -75 | ADC noise, RMS of the complex sum |

## Determinism

The noise comes from xoshiro256** seeded through splitmix64, with each Gaussian value the sum of twelve uniform
values minus six. No libm function is called per sample, and the source turns off floating-point contraction
itself (a GCC or clang pragma), so a testbench that compiles `pa_models.cpp` with its own flags gets the same words
and the same `pa_out` values, bit for bit. The unit tests check this for builds at -O0 and at -O3 -mfma. Fast-math
builds do not keep this and give different `pa_out` values.

## Building

`build.sh` compiles `libpa.so` into `build/pa/` under the repository root, or into `$DPD_BUILD` when that is set.
The Python binding runs it by itself when the library is missing or older than its sources, so only g++ is
needed. `pa_dump` runs one chain on raw interleaved int16 I/Q words for use outside Python:

    g++ -O2 -o build/pa/pa_dump model/pa/pa_dump.cpp model/pa/pa_models.cpp
    build/pa/pa_dump 2 1 enable=0 < dac.raw > adc.raw

## ACPR without DPD

`survey.py` prints this table. The stimulus is `dpd.stimulus.ofdm` with seed 7 and 100,000 samples (crest factor
reduction at 8 dB, peak 9.2 dB above RMS). The last column shows how far ten direct-learning steps with a
least-squares GMP (8 branches, orders 0..4 of |x|) take the PA output, which only shows that the models are
correctable and says nothing about the engine's own algorithm.

| model | drive (dBFS RMS) | PA output ACPR (dBc) | ADC ACPR (dBc) | after 10 steps (dBc) |
|---|---|---|---|---|
| 0 | -12 | -37.6 | -37.6 | -80.1 |
| 0 | -20 | -51.7 | -51.3 | -81.8 |
| 1 | -12 | -35.7 | -35.7 | -64.4 |
| 1 | -20 | -51.1 | -50.8 | -81.8 |
| 2 | -12 | -34.7 | -34.7 | -52.1 |
| 2 | -20 | -49.1 | -48.8 | -73.1 |

ACPR is measured on a Welch PSD (Hann, 4096 points, 50 % overlap) as the power in 18 MHz at +/-20 MHz over the
power in 18 MHz at 0 Hz. The clean stimulus measures about -92 dBc, which is its quantization floor.
