# Whole top at 4a4a609: four seeds, two routers

The first run of the committed tree after the edge-clock bridge made it pack. It was run from a clean export of
4a4a609 to see where timing and routing stand before the floorplan. Seeds 1 and 2 used router1, seeds 3 and 4
router2, all with the static placer on grade 8.

    flow/synth.sh
    flow/pnr.sh 1 ; flow/pnr.sh 2                                  (router1)
    nextpnr-ecp5 ... --placer static --router router2 --seed 3|4   (same options otherwise)
    python3 flow/timing_summary.py build/top/seed1
    python3 flow/placement_png.py build/top/seed1/routed.json runs/pnr-4a4a609-seed1.png

Synthesis took 119 s: 15,013 LUT4, 4,203 CCU2C, 23,223 FF, 112 DP16KD, 116 MULT18X18D.

## Results

| seed | router | outcome | sample_clk | bb_sclk | obs_sclk | dac_sclk | adapt_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|
| 1 | router1 | routed in 2,680 s | 74.00 FAIL | 137.17 | 120.16 FAIL | 247.59 | 99.31 | 122.23 |
| 2 | router1 | stopped after 4,090 s of routing with 59,679 arcs left | | | | | | |
| 3 | router2 | stopped at iteration 33, overuse rising again (3,350 to 4,170) | | | | | | |
| 4 | router2 | stopped at iteration 11, 10,500 overused wires | | | | | | |

Figures in MHz against 92.16 (sample), 122.88 (link sclk), 61.44 (adapt) and 46.08 (ctrl). No hold violation was
reported on seed 1. Utilization on seed 1: 25,549 LUT4 (30.5 %), 23,223 FF, 112 DP16KD (53.8 %), 116 MULT18X18D
(74.4 %), 31 IOLOGIC.

## Causes

The sample clock fails on the actuator multipliers. The worst path runs from a table output register of
antenna 1, branch 5 at (113,59) over 5.95 ns of routing to its MULT18X18D at (14,58), and then 4.10 ns back to the
product register at (66,57): 13.51 ns, of which 10.05 ns is routing.

    Source antennas[1].gmp.branch[5].lane.gain_TRELLIS_FF_Q_2.Q
    routing  5.95  6.35 Net antennas[1].gmp.branch[5].lane.gain[2] (113,59) -> (14,58)
    logic    3.07  9.41 Source antennas[1].gmp.branch[5].lane.tap_q_MULT18X18D_B9_1.P0
    routing  4.10 13.51 Net ...tap_q_MULT18X18D_B9_1_P9[0] (14,58) -> (66,57)

The placer is free to put a branch's multipliers anywhere in the DSP rows, and the multipliers use no internal
registers, so both hops are fabric routing. The observation link fails on a half-cycle path from its reset
synchronizer at (80,66) to a falling-edge flop of the frame vernier at (28,44), 3.48 ns of routing into an LSR
input with 4.07 ns available. The same placement keeps everything within about 60 % of the die, so router2 does
not converge and router1 needs 45 minutes.

## Fixes that follow

- Register every multiplier input and output inside the MULT18X18D and constrain each actuator beside its DSP and
  EBR sites with a floorplan (flow/floorplan.py).
- Take the observation receiver's reset off the vernier's falling-edge synchronizer flops, which need none.

## Not checked

Seeds 2 to 4 gave no timing figures. The bitstream was
not packed. Crossing delays were not compared with their bounds.
