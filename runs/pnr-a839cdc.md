# One-hot lag selects and the vernier reset, grade 8

The floorplanned run (runs/pnr-floorplan.md) missed three clocks. sample_clk stopped at 87.34 MHz on the
signal-lag select in front of a tap register (a carry chain at (101,41) and 6.24 ns of routing to (80,30)), and
bb_sclk and obs_sclk stopped at 103.09 and 111.88 MHz on half-cycle paths from the link reset synchronizer
(`baseband_link.align.rst` at (95,43)) over 4.17 ns of routing into the LSR of the frame vernier's
falling-edge synchronizer at (38,64). We made two changes in 2097c56:

- The falling-edge synchronizer of `frame_vernier` is now `sync2_noreset`. It samples the sample-domain Johnson
  count and needs no reset. It is the only flop on a falling sclk edge in rtl/.
- Every actuator branch decoded its two lags into registered one-hot selects and picked its tap and index with
  an AND-OR multiplexer. A yosys check (tb/actuator/select_check.sh at 2097c56) counted 16 CCU2C in the input
  cone of the 256 tap registers at 6781b77 (FAILED) and 0 with the change (PASSED). Data latency stayed at 21
  cycles, and a lag change took effect one sample later.

The one-hot selects were taken back in a839cdc, because with them router2 did not converge on any seed. The
vernier change stays.

    git archive 2097c56 | tar -x -C EXPORT ; cd EXPORT ; flow/synth.sh ; flow/pnr.sh 1|2|3|4
    EXPORT2 = git archive 2097c56 with rtl/actuator/actuator.sv of 6781b77 (the RTL of a839cdc)
    cd EXPORT2 ; flow/synth.sh ; flow/pnr.sh 1
    python3 flow/timing_summary.py build/top/seed1 ; python3 flow/utilization.py build/top/seed1/report.json
    python3 flow/crossing_check.py build/top/seed1/report.json
    ecppack --compress build/top/seed1/dpd_top.config build/top/seed1/dpd_top.bit
    python3 flow/placement_png.py build/top/seed1/routed.json runs/pnr-a839cdc-seed1.png

flow/pnr.sh now passes `--router router2` (static placer, `--pre-place flow/floorplan.py`, FLOORPLAN=sites).
Seeds 1 to 3 ran side by side and seed 4 after them, at a machine load average of about 13 at the start.

## Results

| tree | seed | outcome | sample_clk | bb_sclk | obs_sclk | dac_sclk | adapt_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|
| target | | | 92.17 | 122.94 | 122.94 | 122.94 | 61.44 | 46.08 |
| floorplan record (60a6376 and a link change) | 1 | routed, 103 iterations | 87.34 | 103.09 | 111.88 | 227.69 | 90.02 | 73.44 |
| 2097c56 | 1 | stopped at iteration 46, 5,031 overused wires | (85.80) | (98.96) | (124.08) | (177.27) | (82.37) | (116.13) |
| 2097c56 | 2 | stopped at iteration 34, 5,863 overused wires | (86.26) | (96.59) | (126.02) | (248.57) | (76.87) | (133.64) |
| 2097c56 | 3 | stopped at iteration 62, 4,055 overused wires | (84.01) | (113.60) | (118.61) | (173.46) | (80.72) | (112.32) |
| 2097c56 | 4 | stopped at iteration 26, 1,811 overused wires and rising | (93.78) | (97.17) | (109.73) | | | |
| a839cdc RTL | 1 | routed, 50 iterations | **87.45** | **120.57** | 138.31 | 192.49 | 85.17 | 85.87 |
| a839cdc RTL | 2 | routed, 75 iterations | **88.76** | **104.31** | **121.76** | 202.59 | 87.34 | 81.67 |
| a839cdc RTL | 3, 4 | still routing when this was written (39 and 330 overused wires at iterations 74 and 57) | | | | | | |

Figures in MHz. Those in parentheses are nextpnr's estimates after placement, because a run that is stopped
writes no report. Figures in bold fail. osc_clk reached 352.11 MHz against 45.00 MHz on the routed run.

With the one-hot selects, router2 reached its lowest overuse at iteration 20 to 30 and then rose again on every
seed, where the routed trees fall steadily to zero:

| router2 overused wires | iteration 1 | 10 | 20 | 30 | last |
|---|---|---|---|---|---|
| floorplan record, seed 1 | 40,271 | 1,410 | 273 | 110 | 0 at 103 |
| 2097c56, seed 1 | 40,888 | 3,342 | 1,466 | 1,727 | 5,031 at 46 |
| 2097c56, seed 2 | 41,473 | 4,647 | 2,608 | 4,494 | 5,863 at 34 |
| 2097c56, seed 3 | 40,851 | 3,026 | 806 | 668 | 4,055 at 62 |
| a839cdc RTL, seed 1 | 39,755 | 1,637 | 149 | 36 | 0 at 50 |
| 6781b77, seed 1 | 40,273 | 1,821 | 311 | 152 | 21 at 131, still routing |

Against the netlist of the floorplan record, the one-hot selects add about 1,000 input pins and 44 nets with a
fanout of 24 or more to the actuators (8 select bits of 32 loads each per branch). The wire count grew from
about 598,000 on the routed trees to over 630,000 as the router detoured. We take it that this extra pin load
in the already dense actuator area is what tips router2 over, but the congestion was not mapped.

## The routed run (a839cdc RTL, seed 1)

obs_sclk now passes (111.88 to 138.31 MHz) and bb_sclk nearly does (103.09 to 120.57 MHz). Its worst path is
now a full-cycle path of six LUT levels from a lane nibble register through the aligner into the write enable
of the receive buffer's distributed RAM, 8.29 ns with about 6.5 ns of routing:

    clk-to-q  0.40  0.40 Source baseband_link.lanes[9].receiver.nibble_..._TRELLIS_FF_Q_1.Q
    routing   0.81  5.27 Net baseband_link.frame_write (41,66) -> (42,64)
    routing   1.19  8.03 Net ...wr_overflow_..._Z (46,61) -> (46,64)
    setup     0.27  8.29 Sink baseband_link.buffer.memory.0.11$DPRAM_COMB3.WRE

sample_clk is no longer limited by the tap select. Its worst path is the sample-domain reset, one net of
10.75 ns from the aligner's reset register across the die into the LSR of the actuator's delay line:

    clk-to-q  0.40  0.40 Source aligner.rst_TRELLIS_FF_Q.Q
    routing  10.75 11.15 Net sample_rst (105,33) -> (51,61)
    setup     0.29 11.44 Sink antennas[1].gmp.sample_line[0]_TRELLIS_FF_Q_7.LSR

A registered copy of the sample reset per actuator, placed with it, is the next fix to try. `flow/timing_summary.py` fails the run on
both clocks. The log has no hold violation.

Utilization: 25,711 TRELLIS_COMB (30.7 %), 21,435 TRELLIS_FF (25.6 %), 76 TRELLIS_RAMW, 112 DP16KD (53.8 %),
116 MULT18X18D (74.4 %), 31 IOLOGIC. The bitstream packed (`ecppack --compress`, 1,040,113 bytes, 4.5 s) and
was not kept. `flow/crossing_check.py` fails four pairs: bb_sclk and obs_sclk to the pins have no bound
(3.27 and 3.09 ns), pins to sample_clk is 5.79 ns over its 5.43 ns bound, and sample_clk to dac_sclk is
2.54 ns over its 1.36 ns bound (`dac_link.strobe` to `dac_link.captured`). Every other pair passes.
The placement picture is runs/pnr-a839cdc-seed1.png.

## Failed or unchecked

- sample_clk misses on every run. The best routed figure is 87.45 MHz (a839cdc RTL, seed 1), limited by the
  sample reset net above. The best estimate, 93.78 MHz on seed 4 with the one-hot selects, never routed.
- bb_sclk misses at 120.57 MHz, limited by the aligner to buffer write enable path above.
- Seeds 3 and 4 of the a839cdc RTL had not finished routing, so the four-seed record is still incomplete.
  On seed 2 the worst sample_clk path again starts on `sample_rst` (4.33 ns of routing from (105,41)), the
  worst bb_sclk path is again the aligner logic, and obs_sclk misses by 1.2 MHz on the aligner's
  `start_fits` logic. Seed 2 has the same utilization, packs, shows no hold failure, and fails the same
  crossing pairs except pins to sample_clk, which passes.
- Four crossing pairs fail, as listed.
- The run of 6781b77 was stopped at iteration 186 with 14 overused wires and has no figures.
- tb/link/run.sh passed every case (plain and mutated) with the vernier change. tb/actuator/run.sh passed every
  case with the one-hot selects (now taken back). The top-level testbench, the four-state run and the netlist
  smoke test were not rerun with the vernier change.

## Seeds 3 and 4

Seeds 3 and 4 of the same RTL were run again from a clean export of aa97f77 (RTL as a839cdc), side by side, after
the first attempt at them was stopped from outside. Neither routed. Seed 3 came down to 49 overused wires by
iteration 112 and then rose again to 627 at iteration 224; seed 4 reached 303 at iteration 60 and 1,900 at
iteration 88. Both were stopped at 15:10 with no report, so they have no timing figures.

| seed | router2 overused wires at iteration 10 | 30 | 60 | 100 | last |
|---|---|---|---|---|---|
| 3 | 1,619 | 239 | 88 | 59 | 627 at 224 |
| 4 | 1,932 | 379 | 303 | | 1,900 at 88 |

So the four-seed record of a routable tree is still missing: two of four seeds route, and the design sits close
to router2's limit in the actuator area.
