# ACPR floor of the feedback captures

In the ten-slot runs at the pins on the periodic block (runs/tb-adapt.md, 6ec383b), tb/top/loop_acpr.py measures
ACPR at the PA output from the feedback captures. Down to about −60 dBc it agrees with the model's figure within
0.6 dB, but below −65 dBc it stays up to 6 dB above it (−68.88 against −74.76 dBc). We took every stage between
the PA output and the capture figure in turn with model/study/capture_floor.py, on the model's own loop on the
same block, and read the captures of that run again. No RTL was simulated for this record.

    python3 model/study/capture_floor.py candidates                          # 13 s on one core
    python3 model/study/capture_floor.py candidates --seed 2
    python3 model/study/capture_floor.py candidates --pair 2,0 --slot 10
    python3 model/study/capture_floor.py slots --jobs 2                       # 15 s on two cores
    python3 model/study/capture_floor.py captures build/tb-loop/long-1/adapt_models_0_1 \
        build/tb-loop/long-1/adapt_models_2_0                                 # 2 s

They ran under nice from the repository root at 9a5ea21. The run folders are those of the 6ec383b run and are
not committed.

## Cause

The capture sees the ADC noise of the PA chain and the model's figure does not. The observation ADC of
model/pa, which the testbench links through tb_pa.cpp, adds white complex noise of −75 dBFS RMS before it rounds
to 16 bits. The model's figure is taken on pa_out, the PA output ahead of the coupler, where there is no noise.
An 18 MHz channel holds −82.1 dBFS of that noise, and the main channel at the ADC is −12.5 dBFS for PA model 0,
so the noise alone reads −69.6 dBc in each adjacent channel. The aligner's 4-tap filter attenuates the upper part
of the adjacent channels a little, which leaves −70.0 dBc in the capture. The capture figure is the power sum of
the true ACPR and this floor (−74.76 and −70.01 dBc give −68.75 dBc). PA model 2 returns less signal to the ADC
(−14.1 dBFS), so its floor is −68.1 dBc. tb/top/converters.sv holds only the converters' SPI registers and
plays no part in it.

Each stage alone, for PA model 0 with the model's tables after slot 9 (seed 1, aligner D 8, f 20). A floor is the
stage's own error in the worse adjacent channel over the main channel, and the figure is the ACPR after the stage.

| stage | its own floor (dBc) | figure after it (dBc) | change (dB) |
|---|---|---|---|
| PA output, 53,248 samples (the model's figure) | | −74.76 | |
| coupler, loop delay, loop gain and phase | linear | −74.76 | 0.00 |
| ADC rounding to 16 bits | −92.76 | −74.69 | +0.07 |
| ADC noise of −75 dBFS | −69.61 | −68.45 | +6.31 |
| aligner fractional delay and gain, exact | linear | −75.02 | −0.26 |
| aligner rounding to 18-bit words (with the ADC rounding) | −101.87 | −74.95 | −0.19 |
| ADC noise after the aligner | −70.01 | −68.81 | +5.95 |
| division by 131072 in loop_acpr.py | none | | 0.00 |
| estimator leakage (Hann, 4,096 points), band-limited block, 8,192 samples | −134.80 | | |
| estimator on the block's own 16-bit words, 8,192 samples | −93.11 | | |
| 8,192 samples of the PA output, 13 starts | | −74.74 (−74.95 to −74.36) | |
| whole capture path without ADC noise, 8,192 samples | | −74.92 (−75.13 to −74.56) | |
| whole capture path as at the pins, 8,192 samples | | −68.84 (−68.99 to −68.57) | |

Seed 2 gives the same within 0.2 dB (−74.55 dBc at the PA output, −68.63 in the capture), and so does PA model 0
on antenna 1 of the other pair after slot 10 (−75.16 and −68.83). No feedback word saturates. The loop delay
filter was formed again in Python from pa_models.cpp, and rounding it gives the chain's ADC words exactly (no LSB
apart over 53,760 samples). The 8,192-sample record moves the figure by up to 0.4 dB either way, and the
estimator's leakage and the ADC and aligner rounding lie 18 dB or more below it. The aligner's droop lowers the
capture figure of PA model 0 (f = 20) by 0.26 to 0.30 dB.

## Against the pins

The block repeats every 6,656 samples, so an 8,192-sample capture holds its first 1,536 samples twice. The x
stream repeated exactly in all 26 captures of the run, and y(n + 6,656) − y(n), divided by √2, is the capture's
own noise. It reads −69.1 to −70.8 dBc on PA models 0 and 1 and −67.5 to −69.0 dBc on PA model 2, as the model
predicts. Taken from the capture's adjacent-channel power, it leaves the model's figure within 0.65 dB in all 18
entries of the table in runs/tb-adapt.md, against up to 5.88 dB before. The noise is read from only 1,536
samples, which spreads it by ±0.4 dB on the model (−69.84 dBc, −70.28 to −69.45, against −70.01), so the
corrected figure is good to about ±1 dB at −75 dBc.

| after | capture at the pins | model at the PA output | model's capture (power sum) | capture at the pins less its noise |
|---|---|---|---|---|
| 0_1 antenna 0, second step | −58.96 | −59.45 | −59.10 (−59.08) | −59.35 |
| 0_1 antenna 0, third step | −66.35 | −68.71 | −66.37 (−66.30) | −68.30 |
| 0_1 antenna 0, fourth step | −68.88 | −74.76 | −68.84 (−68.75) | −74.87 |
| 2_0 antenna 1, second step | −58.63 | −59.09 | −58.78 (−58.75) | −58.97 |
| 2_0 antenna 1, third step | −65.77 | −68.22 | −66.00 (−65.99) | −67.59 |

All figures are in dBc on the worse side. The model's capture is the mean over 13 windows of 8,192 samples. On PA
models 1 and 2 every figure lies 14 dB or more above the floor. There the capture and the model differ by up to
0.5 dB, of which the noise accounts for 0.2 dB at most, and the rest is within the spread of an 8,192-sample
record (±0.4 dB).

## Fix

None was made. loop_acpr.py can print the noise read from the block's repeat beside each figure, and the figure
less that noise, as the captures command does. This needs a looped block at least 1,024 samples shorter than the
capture. The model's loop in pin_stimulus.py could instead print its own figure on the ADC words as well, which is
what the capture is compared against. The figures of runs/tb-adapt.md below −65 dBc are thus bounded by the ADC
noise and are not a fault of the capture.

## Not checked

The testbench was not run again, and the noise values in the model are not the same draws as at the pins, only
the same chain and seed. Only the periodic block at −12 dBFS was studied, with seeds 1 and 2 in the model and the
captures of seed 1 at the pins. The double-precision engine was not run.
