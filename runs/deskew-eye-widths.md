# Deskew order with unlike eyes, and the skew limit

The deskew order of link_rx_align compares run middles (first plus last tap) of lanes 8 bits apart. With equal
eyes on every lane it holds up to 16.23 ns (runs/pnr-deskew-limit.md). A lane 16,226 ps after the others, with
an eye of the whole unit interval while the others have the receive budget's 1,300 ps window, or the other way
round, aligned with one lane a frame apart and no alarm. The wide eye's run is cut off by an end of the 128-tap
scan and keeps one real edge, so its middle lies up to 7 taps from the eye centre, while the narrow eye's run is
whole and its middle within a tap of the centre. The 1.8-tap offset between the eyes is then lost.

## Limit

No RTL change. The limit is a plain figure that holds for every pair of eyes the budget allows: 16.05 ns, half
a frame (16,276 ps) less 226 ps. The scan model runs the RTL's run rule and order for two lanes over 800
clock-to-data phases a unit interval, every pair of eye widths from 42.4 taps (1,300 ps less the IDDRX2F's
240 ps) to 71.8 taps (the whole unit interval less 240 ps) in 0.2-tap steps, and eye offsets of 0 to 12 taps in
0.05-tap steps:

    python3 model/study/deskew_order.py bound         # about 12 min on one core of a loaded machine

| offset of the eyes (taps) | offset (ps) | failing phases of the worst pair | earlier lane's eye (taps) | later lane's eye (taps) |
|---|---|---|---|---|
| 1.00 | 25.0 | 116 | 71.78 | 42.4 |
| 1.85 | 46.2 | 100 | 71.78 | 42.4 |
| 4.00 | 100.0 | 57 | 71.78 | 42.4 |
| 6.00 | 150.0 | 18 | 71.78 | 42.4 |
| 7.00 | 175.0 | 4 | 71.78 | 43.0 |
| 7.30 | 182.5 | 1 | 71.78 | 43.0 |

From 7.35 taps on no pair fails at any phase, and every failure is a wrong order with both lanes on the same eye
(none nine bits apart). A skew of 16.05 ns leaves 9.04 taps, 43.5 ps more than the worst failing offset.

## Testbench

tb/link gives the late lane (the one with the largest skew of a round) an eye of its own with `+late_eye`:
clean, narrow (edges moved 367 ps either way, a 1,300 ps window) or middle (160 ps, 1,714 ps). The skew limit
sweep steps the common skew over a unit interval in 25 ps with one lane `+limit_skew` after the others (16,050 by
default), the late lane, the clock polarity and the far end's start changing with the step.

| Case | 16,230 ps, 82 steps, offsets 0 to 20 ps | 16,050 ps |
|---|---|---|
| late narrow, others clean | from step 8 to 10 never aligns, then up to step 17 or 18 a frame apart | pass |
| late middle, others clean | the same | pass |
| late clean, others narrow | steps 20 or 21 to 27 or 28 a frame apart, the last failing step never aligns | pass |
| reported set, lane 10 clean at 16,910 ps, others narrow at 684 ps | round 0 a frame apart | pass, lane 10 at 16,734 ps |
| reported set, lane 9 narrow at 16,545 ps, others clean at 319 ps | round 0 a frame apart | pass, lane 9 at 16,369 ps |

Both receivers agree. On rx12, steps 12 to 28, no step failed at 16,075 or 16,092 ps, and at 16,100 ps step 18
with the late lane's middle eye and offsets 8 and 12 ps never aligned, close to the model's 16,093.5 ps.

`make tb-link` gives 118 of 118 as wanted (56 pass, 62 fail) in 2 min 29 s with 6 jobs: the CI steps of each
unlike-eye sweep at 16,050 ps pass and fail with lane 0 moved a frame (`+mutate`), and four over-limit steps at
16,230 ps and the two reported sets at 16,226 ps fail as wanted. `make tb-link-deskew` gives 192 of 192 in
6 min 37 s: 984 unlike-eye rounds at 16,050 ps (all 82 steps, on the tap grid and 12 ps off, both receivers) and
656 equal-eye rounds at 16,230 ps, none failed.

## Found on the way

Over the limit a deskew can fail on the order check of its last start at count 254. The failure restarts the
step timer, but timer_hold is registered from the timer before the restart, so FAIL lasts one sclk cycle and
link_rx_align's own assertion (timer_hold only at 255 in FAIL) stops the simulation. It was seen at 16,230 ps
and once at 16,100 ps, never at 16,050 ps, and the CI cases over the limit were picked among steps that do not
reach it. The specification states the one-cycle wait and the README lists it. It is not mended here, because a
change to the RTL needs the release runs again, the ten-step loops included.

The over-limit cases depend on the testbench's random edge draws (Verilator's default seed), so a change to
those draws can move the failing steps.
