# Registered multipliers and the actuator floorplan, grade 8

The first whole-top run at 4a4a609 (static placer, router1, seed 1) reached 74.0 MHz on sample_clk against
92.16 MHz. Its worst path ran from a gain register of antenna 1 branch 5 at (113,59) through 5.95 ns of routing
into a MULT18X18D at (14,58), 3.07 ns through the multiplier and 4.10 ns of routing to the product register at
(66,57). The multipliers had no internal registers, so nextpnr timed register, routing, multiplier and routing
as one path, and the placer had spread them up to 100 columns from their operands.

Two changes followed. Every actuator multiplier now uses its A and B input registers and its output register
(rtl/actuator/registered_multiplier.sv), which adds one cycle to the actuator (21 sample cycles). nextpnr then
times the multiplier as register to register, with 0.58 ns clock-to-output on P. A probe of one MULT18X18D
showed that nextpnr ignores REG_PIPELINE_CLK for timing (inputs and pipeline give 3.05 ns clock-to-output,
the same as inputs alone), so the output register is used instead. The floorplan (constraints/floorplan.md)
fixes the 64 multipliers and 32 tables of the actuators to neighbouring DSP and EBR sites.

    OUT=build/floorplan/top flow/synth.sh
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json dpd_top.json --lpf constraints/dpd_top.lpf \
      --placer static --router router2 --pre-place flow/floorplan.py --seed N --report ... --write ...
    OUT=... PLACER=static PRE_PLACE=flow/floorplan.py tb/actuator/ooc.sh actuator 1 2
    python3 flow/timing_summary.py RUN ; python3 flow/utilization.py RUN/report.json
    python3 flow/floorplan.py RUN/routed.json
    python3 flow/placement_png.py RUN/routed.json runs/pnr-floorplan-seed1.png

The whole-top netlist was synthesized from 60a6376 with one uncommitted change in rtl/link/link_rx.sv from the
working tree, which the receive-link work had in progress at the time.

## Out of context, one actuator

Static placer, clk at 123 MHz and table_clk at 82 MHz as in the earlier out-of-context record. Every variant has
4,893 TRELLIS_COMB, 2,740 TRELLIS_FF, 16 DP16KD and 32 MULT18X18D. The flip-flop count fell from 3,828 because
the 1,088 product register bits now sit inside the multipliers.

| variant | seed | clk (MHz) | table_clk (MHz) | cells outside the plan |
|---|---|---|---|---|
| earlier record, no multiplier registers, HeAP (aa5f208) | 1 to 3 | 145.8 to 146.6 | 270.3 to 307.8 | |
| registers, no floorplan | 1 | 180.05 | 280.74 | |
| registers, branch boxes without fixed sites (first version of the script) | 1 | 186.36 | 310.27 | 0 |
| same | 2 | 181.98 | 294.38 | 0 |
| registers, FLOORPLAN=sites | 1 | 185.98 | 311.33 | 0 |
| registers, FLOORPLAN=actuator | 1 | 184.95 | 312.99 | 0 |
| registers, FLOORPLAN=branch (fixed sites and branch boxes) | 1 | failed in legalisation | | |

With the multipliers registered, every variant is limited by the EBR clock-to-output into the gain register:

    clk-to-q  4.26  4.26 Source branch[3].lane.gain_table.0.0.DOB12
    routing   1.14  5.41 Net branch[3].lane.gain_read[12] (44,46) -> (44,53)

The branch level with fixed sites stopped with `ERROR: Unable to find legal placement for all cells, design is
probably at utilisation limit.`, although each branch box is about half full. Seed 2 of the run without a
floorplan was terminated from outside the run and has no figures.

## Whole top

| run | sample_clk | bb_sclk | obs_sclk | dac_sclk | adapt_clk | ctrl_clk | osc_clk | routing |
|---|---|---|---|---|---|---|---|---|
| target | 92.17 | 122.94 | 122.94 | 122.94 | 61.44 | 46.08 | 45.00 | |
| 4a4a609, seed 1, no registers, no floorplan, router1 | 74.0 | | | | | | | about 40 min |
| registers, no floorplan, seed 1, router2 | | | | | | | | did not converge, see below |
| registers, FLOORPLAN=sites, seed 1, router2 | **87.34** | **103.09** | **111.88** | 227.69 | 90.02 | 73.44 | 315.16 | 103 iterations, 254 s |
| registers, FLOORPLAN=sites, seed 2, router2 | **87.05** | **88.90** | 123.37 | 197.98 | 88.11 | 77.77 | 347.10 | 83 iterations, 229 s |

Figures in bold fail. The run without a floorplan was stopped in routing after 26 minutes, so it has only its
estimate after placement, which was 103.51 MHz on sample_clk, 151.81 on bb_sclk and 130.07 on obs_sclk. The
same estimates with FLOORPLAN=sites were 77.96 and 85.84, 73.99 and 72.00, and 82.29 and 87.66 MHz. Fixing the
actuators at the centre therefore relieves congestion but makes the placement worse for the receive links and
the tap selects, and the routed figures without a floorplan remain unknown. No hold violation line appears in either log, and `flow/timing_summary.py` fails both runs
on the three clocks. `python3 flow/floorplan.py` with FLOORPLAN=sites finds all 14,647 actuator cells of both
seeds where the plan wants them. Routing with the plan converges: router2 reached zero overused wires in under
five minutes on both seeds, where the run without a floorplan still had 6,190 overused wires after ten
iterations and was stopped.

| router2 overused wires | iteration 1 | iteration 5 | iteration 10 |
|---|---|---|---|
| no floorplan, seed 1 | 42,770 | 10,802 | 6,190 |
| FLOORPLAN=sites, seed 1 | 40,271 | 7,275 | 1,410 |
| FLOORPLAN=sites, seed 2 | 39,663 | 6,686 | 1,844 |

Utilization, seed 1 with FLOORPLAN=sites:

| resource | used | available | share |
|---|---|---|---|
| TRELLIS_COMB | 25,694 | 83,640 | 30.7 % |
| TRELLIS_FF | 21,427 | 83,640 | 25.6 % |
| TRELLIS_RAMW | 76 | 10,455 | 0.7 % |
| DP16KD | 112 | 208 | 53.8 % |
| MULT18X18D | 116 | 156 | 74.4 % |

The placement picture (runs/pnr-floorplan-seed1.png) shows antenna 0 (green) left of centre and antenna 1
(yellow) right of it, both across rows 34 to 58, with the covariance array (red) above and around them.

## What still fails

sample_clk is no longer limited by the multipliers. Its worst path on both seeds is the signal-lag select in
front of a tap register:

    routing  7.19  antennas[1].gmp.branch[1].lane.tap_i_..._CCU2C_S1.F (104,45) -> (83,44)
    routing  1.14  ... (83,44) -> (83,47)
    setup    0.00  antennas[1].gmp.branch[1].lane.tap_i_TRELLIS_FF_Q_7.DI        total 11.49 ns, 9.90 ns routing

With only the sites fixed, 4,579 of the 14,647 actuator cells (seed 1) land outside their actuator box, and
branch logic lies up to 80 tiles from its own multipliers (median 10, 95 % within 35). The box levels would
hold it, but the static placer ignores regions while it spreads and then searches outward for a legal bel. At
the actuator level that search had not finished after 9 minutes on two seeds, nor after 22 minutes on a third
attempt with seed 1 (the run without a floorplan was routing 7.5 minutes after its start), and with branch
boxes alone it ran for 25 minutes, so those runs were stopped. The HeAP
placer failed on the whole top before reaching the floorplan, on a distributed RAM of the baseband receive
buffer (`Unable to find legal placement for cell 'baseband_link.buffer.memory.0.0$DPRAM_COMB0'`).

A fix for the tap select was tried and taken back. Each branch registered its own copy of its lags and chose
the tap by comparison instead of an index sum (2d81bce, reverted in e74f73c). The unit testbench passed, but on
the whole top (synthesized at 2d81bce, with the receive-link work's uncommitted changes to rtl/link in the tree)
the worst sample_clk path stayed on the select, now a decoded select net of 7.13 ns from (83,36) to (74,45),
and sample_clk reached only 81.24 MHz on seed 1 (baseband link 92.03 MHz, router2 converged in 413 s). Seed 2
still had 1,446 overused wires after 49 router2 iterations and was stopped. A 7 ns net across about 18 tiles
points to detours around congestion inside the actuator area rather than to distance.

bb_sclk and obs_sclk fail on reset fan-out that the fixed actuators pull across the die. On seed 1 the
baseband alignment reset register sits at (95,43) and reaches the vernier flip-flops at (38,64) through 4.17 ns
of routing, 4.85 ns in all on a half-cycle path (negedge). The observation link has the same path (3.79 ns).
Those registers belong to the receive links and are not constrained by the plan.

## Not checked

- Seeds 3 and 4, grade 7, router1 with the floorplan.
- The run without a floorplan with router2 to its end, and its Fmax after routing.
- The bitstream (ecppack) and the synthesized-netlist smoke test with the registered multipliers. That test
  still takes its MULT18X18D model from the netlist testbench's own cell file, which accepts only unregistered
  multipliers.
