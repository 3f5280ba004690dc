# First place and route of the whole top level

This is the first run with every unit integrated (both receive links, the transmit link, two actuators, the
capture buffers, the covariance array, the table generator and the control blocks). It was run to see where
timing and routing stand, not to sign off, so it used the tree as it stood with two local changes described
below. Two seeds were run side by side with the static placer on grade 8.

    flow/synth.sh                       (yosys read_slang, synth_ecp5 -nowidelut)
    flow/pnr.sh 1 ; flow/pnr.sh 2       (nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static)
    python3 flow/timing_summary.py build/top/patched/seed2
    python3 flow/utilization.py build/top/patched/seed2/report.json
    python3 flow/placement_png.py build/top/patched/seed2/routed.json runs/pnr-first-seed2.png

## Packing failure and the edge-clock bridge

The first attempt stopped in the packer:

    Info: Promoted 'baseband_link.eclk' to bank 6 ECLK0.
    Info: Promoted 'observation_link.eclk' to bank 7 ECLK0.
    ERROR: failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI

nextpnr places a CLKDIVF at the z-index of its edge clock, and both left-side links took edge clock 0 of their
bank, so both wanted CLKDIV0. A two-receiver test design reproduced it on every combination of the PCLK pins of
banks 6 and 7. Feeding the observation link's ECLKSYNCB through an ECLKBRIDGECS (both inputs on the forwarded
clock, SEL low) moves that link to edge clock 1 and CLKDIV1, and the test design then routes at 884 MHz. For this
run link_rx was patched locally with the bridge on the 6-lane instance. The bridge has since moved into dpd_top
(synthesis only), and the committed tree packs:

| tree | flow/pnr.sh pack |
|---|---|
| before, no bridge | `ERROR: failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI` |
| after, bridge in dpd_top | packs, bank 6 ECLK0, bank 7 ECLK1, bank 3 ECLK0 |

The same test confirmed that the upper-right PLL drives bank 3's
ECLKSYNCB directly (G_JURCPLL0CLKOP), so the DAC link needs no second PLL.

The second local change was the working copies of other blocks as they were at the time of synthesis, which
include the old capture window power (nine shifted adds in LUTs).

## Results, seed 2

Seed 2 routed in 1,628 s of router time. Seed 1 had 12,600 arcs still overused after 33 minutes of routing and
was stopped, so it has no figures.

| clock | Fmax (MHz) | constraint (MHz) | verdict |
|---|---|---|---|
| sample_clk | 48.88 | 92.17 | FAIL |
| bb_sclk | 118.54 | 122.94 | FAIL |
| obs_sclk | 116.46 | 122.94 | FAIL |
| dac_sclk | 228.26 | 122.94 | pass |
| adapt_clk | 90.34 | 61.44 | pass |
| ctrl_clk | 117.90 | 46.08 | pass |
| osc_clk | 351.99 | 45.00 | pass |

No hold violation was reported. The worst paths are in the units:

| clock | path | delay |
|---|---|---|
| sample_clk | capture window power, magnitude_q to power_stage3 through 9 chained adders | 20.46 ns |
| bb_sclk | receive frame vernier, phase counter | 8.44 ns |
| obs_sclk | receive alignment trained flag to frame vernier phase | 8.59 ns |
| adapt_clk | table generator psi to product register | 11.07 ns |

The capture path has since been rebuilt on two MULT18X18D, which should remove the sample-clock failure, and
the two link paths miss by 3.5 % and 5.3 %.

| resource | used | available | share |
|---|---|---|---|
| TRELLIS_COMB (LUT4) | 25,565 | 83,640 | 30.6 % |
| TRELLIS_FF | 22,913 | 83,640 | 27.4 % |
| DP16KD | 112 | 208 | 53.8 % |
| MULT18X18D | 118 | 156 | 75.6 % |
| IOLOGIC | 31 | 224 | 13.8 % |
| CLKDIVF | 3 | 4 | 75.0 % |
| ECLKSYNCB | 3 | 10 | 30.0 % |
| ECLKBRIDGECS | 1 | 2 | 50.0 % |
| DCCA | 7 | 56 | 12.5 % |

The placement picture (runs/pnr-first-seed2.png) has one colour per top-level instance. The covariance array
fills the upper middle, the two actuators sit right of centre, the baseband link lies along the lower left
edge next to bank 6 and the observation link along the upper left next to bank 7.

## Checks seen to fail

flow/check_pins.py passes on the committed LPF (53 port bits, banks 1, 3, 4, 6, 7). With spi_miso removed from
a copy of the LPF it prints `FAIL spi_miso: no LOCATE` and exits 1, and with bank 3 set to 3.3 V in a copy of
the pin plan it fails on all 13 DAC pairs ("LVDS out needs VCCIO 2.5 V"). flow/timing_summary.py fails on this
run because three clocks miss, and on the stopped seed 1 because its report is missing.

## Not checked

- Place and route of the committed tree, which has only been packed.
- Seeds 3 and 4, and any seed of the committed netlist with the new capture.
- The sample-clock to dac_sclk frame strobe inside the DAC link: nextpnr does not relate two outputs of one PLL,
  so that path is reported as an unrelated crossing and its timing is not checked.
- The reference sampling flop: the ref_clk input delay against the sample clock insertion delay is not
  reported, so the mid-way placement of the reference edge is a design intent only.
- Routed delays of the synchronizer crossings against their bounds.
- The bitstream (ecppack) was not run.
