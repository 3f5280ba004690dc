# Word widths of the array, psi ROM, tables and solver

Command, from the repository root at commit b9397fb (about 5 minutes on one core):

    python3 model/study/word_widths.py

The captures are the project's OFDM stimulus (20 MHz, PAPR 8 dB) with the default branch layout
(0,0) (1,1) (2,2) (3,3) (0,1) (1,0) (0,2) (2,0). Pivots are those of the undamped LDL^H of the scaled Gram matrix
(diagonal in [1, 4)) over the 36 unknowns left by the k = 0 rule, computed with a 120-bit mantissa so that they
show the matrix and not the solver.

## Covariance intermediates

With z exact and A rounded to 36 bits, as the array is built, no pivot is negative at -20 dBFS RMS. Cutting z and
A to 18 bits (z rounded by 2^14, A = z18 * psi rounded by 2^17) makes the matrix indefinite at that drive, while
at -12 dBFS the cut still passes. We keep exact z and 36-bit A.

| drive (dBFS RMS) | seed | z, A widths | negative pivots | least pivot | least eigenvalue |
|---|---|---|---|---|---|
| -20 | 1 | exact z, 36-bit A | 0 | 1.877e-07 | 3.449e-10 |
| -20 | 1 | 18-bit z and A | 8 | -1.088e-02 | -3.767e-03 |
| -20 | 2 | exact z, 36-bit A | 0 | 2.263e-07 | 4.229e-10 |
| -20 | 2 | 18-bit z and A | 7 | -2.741e-02 | -3.681e-03 |
| -20 | 3 | exact z, 36-bit A | 0 | 1.546e-07 | 2.666e-10 |
| -20 | 3 | 18-bit z and A | 7 | -1.156e-02 | -3.694e-03 |
| -12 | 1 | exact z, 36-bit A | 0 | 1.682e-03 | 8.533e-05 |
| -12 | 1 | 18-bit z and A | 0 | 2.742e-03 | 6.620e-05 |

## psi ROM and tables

The psi polynomials are designed for the nominal -12 dBFS, so at -20 dBFS the signal uses only the lower part of
their range and the least pivot drops to about 2e-7. ROM width hardly moves it, and 18 bits fits one MULT18 port.
Table entries in Q2.15 put the actuator's rounding 84 dB below the signal.

| psi ROM bits | psi_4 quantization SNR (dB) | least pivot at -20 dBFS | negative pivots |
|---|---|---|---|
| 18 | 88.3 | 1.877e-07 | 0 |
| 16 | 76.0 | 1.773e-07 | 0 |
| 14 | 64.0 | 2.172e-07 | 0 |
| 12 | 52.3 | 6.068e-07 | 0 |

| table format | actuator output error against float64 tables |
|---|---|
| Q2.15 (18 bits) | -84.3 dB |
| Q2.13 (16 bits) | -74.5 dB |
| Q2.11 (14 bits) | -65.5 dB |

## Solver mantissa and rank threshold

With 34 bits the step differs from a float64 solve of the same scaled system by 4e-7 to 6e-7 at -12 dBFS and by
7e-6 to 9e-6 at -20 dBFS. The last case moves coefficients by up to 97 LSB of Q2.29, and the computed least pivot
at -20 dBFS is off by 1 % (1.628e-07 against 1.645e-07). The bigger problem is the rank threshold. With 34 bits
n*u = 36 * 2^-34 = 2.1e-9, which leaves less than a factor of 80 up to the healthy 1.6e-7, so tau cannot sit well
clear of both. With 51 bits n*u = 1.6e-14, and tau = 2^-32 = 2.3e-10 is 14,000 times above the noise and 700
times below the least healthy pivot. We therefore take the 51-bit mantissa (nine MULT18 per real multiplier).

Selected rows (the study prints all three models):

| PA model | drive | mantissa | relative step error | worst coefficient error (Q2.29 LSB) |
|---|---|---|---|---|
| 0 | -12 | 34 | 3.99e-07 | 0.99 |
| 0 | -20 | 34 | 6.59e-06 | 32.04 |
| 0 | -20 | 51 | 5.78e-11 | 0.00 |
| 2 | -12 | 34 | 5.77e-07 | 18.31 |
| 2 | -20 | 34 | 8.74e-06 | 96.85 |
| 2 | -20 | 51 | 9.11e-11 | 0.00 |

Ten closed-loop iterations per antenna with the default layout raised no rank flag on any PA model. The least
pivot is the same on the three models because the Gram matrix depends only on the actuator input.

| PA model | drive (dBFS RMS) | slots | rank flags | least undamped pivot | margin over tau |
|---|---|---|---|---|---|
| 0, 1, 2 | -12 | 20 each | 0 | 1.522e-03 | 6.5e6 |
| 0, 1, 2 | -20 | 20 each | 0 | 1.646e-07 | 707 |

The deficient cases are flagged and write nothing:

| case | solver outcome |
|---|---|
| default layout | solved, least pivot 1.68e-03 |
| branch 7 repeats branch 6, (0,2) | pivot below tau at unknown 36 |
| layout sharing signal lag 0 three times, (0,0) (0,1) (0,2) (0,3) (1,0) (1,1) (2,0) (2,2) | solved, least pivot 1.68e-03 |
| all-zero capture | energy floor at unknown 0 |
| constant envelope (tone) | pivot below tau at unknown 1 |

## Lambda floor

The ACPR after ten iterations is flat for floors from 2^-24 to 2^-12 and loses 4.6 dB on PA model 0 at 2^-8. We
set the floor to 2^-16.

| PA model | 2^-24 | 2^-20 | 2^-16 | 2^-12 | 2^-8 |
|---|---|---|---|---|---|
| 0 | -76.15 | -76.15 | -76.17 | -76.18 | -71.54 |
| 1 | -67.46 | -67.45 | -67.42 | -67.58 | -68.00 |
| 2 | -54.80 | -54.82 | -54.81 | -54.81 | -54.91 |

## Not checked

Drive levels other than -12 and -20 dBFS, layouts other than those listed, and captures with TDD gaps were not
part of this study. The 18-bit z and A figures use one rounding choice. Truncation was not run.
