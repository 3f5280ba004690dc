# Release-length runs on 819560b

819560b is the tree of run R (runs/pnr-grade7-structure.md), whose eight place-and-route runs of both grades
meet every clock. It is not a release: its closure does not hold a changed constant (run R′). The runs of
`make release` below were made on it (the misc group as one `make -k -j5` whose only failing target was the slip
sweep's listed misses) in a clone of its own with a build folder of its own, on a machine shared
with the place-and-route runs, to see whether the structural changes since release 2.0 (capture, mag_index,
actuator lags and index marks, covariance drain select, DAC link reset copies, table readback register, the meter's
input block marked keep) keep the behaviour at the pins. The tree after it differs from 819560b in RTL by two
comments: rtl/adapt/meter.sv's now says that synthesis still merges the capture's first input stage into the
meter's input registers, and rtl/link/link_tx.sv's that the training request's reset copy is released one edge
before the other copies. The ten-iteration loops were not run on 819560b: they take
about four hours, and the loops started on cd4c9b5 and f6bccb5 were stopped when the RTL changed after them.

| Run | Command | Result |
|---|---|---|
| Closed-loop events | `TB_JOBS=8 make tb-events` | 242 passed, 0 failed over the 16 lines, 4,818 s |
| Long top-level list without the loops | `TB_JOBS=3 make tb-long` | 267 passed, 0 failed, 3,724 s |
| Coverage | `TB_JOBS=4 make coverage` | 287 passed, 0 failed; 97.1 % of lines (3,675 of 3,784), every file at 90 % or more (lowest covariance.sv, 91.7 %; capture.sv 97.4 %, mag_index.sv 100 %, actuator.sv 96.8 %, meter.sv 96.6 %, link_tx.sv 96.1 %, adapt_regs.sv 96.0 %) |
| Four-state run | `make four-state` | 47 passed, 0 failed |
| Processor netlist | `make tb-cpu-netlist` | 10 passed, 0 failed |
| Solver, long set | `make tb-solver-long` | 1,479 passed, 0 failed |
| Bus crossing skew | `make tb-bus-skew tb-bus-skew-negative` | 154 passed, 0 failed; negative 1 of 1 failed as it must |
| Crossing premises | `make tb-crossing-premises tb-crossing-premises-negative` | 118 passed, 0 failed; negative 5 of 5 failed as they must |
| Slot budget of the shipped image on the RTL core | `make slot-budget` | worst 18.29 ms interleaved (check and step), 19.64 ms with the pair check (check and step on a capture taken ahead), as on 8c1125b |
| Slip sweep | `make tb-slip` | 2,827 passed, 110 failed: the six-eclk slip, listed, as on releases 1.0 and 2.0 |
| Negative lists | `make tb-events-negative tb-readback-negative` | 2 of 2 and 1 of 1 failed as they must |
| Netlist smoke test | `make netlist-smoke` | 9 passed, 0 failed: ID 0x4450_4403 and RELEASE 0x0000_0300 read, latency 464.724 ns (43 samples), 874 words equal per antenna, the processor running from the netlist's memory |
| Units alone on grade 7 | `SPEED=7 make -k ooc ooc-meter ooc-link` | below |

The event lines ran the three-stage processor at the pins for the first time under TDD configuration 0: step
slots of 17.18 and 14.05 ms and a check slot of 16.05 ms with the meter (adapt_event_tdd), 17.92 ms with the pair
check (adapt_event_tdd_pair), and rollback slots of 15.18 and 8.89 ms, with no overrun; the two-stage processor
gave 17.18, 14.05, 16.07 and 17.93 ms. The latency line gives 43 samples (464.723 ns) in all 273 windows of 200 µs
on both antennas, and the baseband loss line a DAC mute 231.93 ns after the gap began, pa_en low after 75.95 ns and
the PA enables back 153.06 µs after the gap with no host access (release 2.0: 216, 71 and 151.7 µs; the mute and
the alarms now pass through registers at both ends of their runs). The tallies of the lines were not compared
with release 1.0's files.

## Units alone on grade 7

Fmax in MHz after routing, seeds 1 to 3, against a third above each clock (123 for sample_clk, 82 for
adapt_clk and table_clk, 164.04 for link_sclk, 122.94 for dac_sclk):

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| Actuator | sample_clk | 147.91 | 151.58 | 152.00 |
| Actuator | table_clk | 111.21 | 112.99 | 112.57 |
| Table generator | clk | 126.28 | 131.58 | 129.43 |
| Capture | sample_clk | 179.50 | 184.77 | 184.95 |
| Capture | adapt_clk | **77.15** | 88.22 | 96.28 |
| Covariance array | clk | 113.69 | 100.73 | 116.97 |
| Meter (seeds 1 and 2) | sample_clk | 147.97 | 142.45 | |
| Meter (seeds 1 and 2) | adapt_clk | 167.87 | 176.71 | |
| Baseband receiver | link_sclk | 185.36 | 184.54 | 199.44 |
| Observation receiver | link_sclk | 214.22 | 215.84 | 203.50 |
| DAC transmitter | dac_sclk | 212.13 | 241.55 | 215.29 |

- The capture misses adapt_clk on seed 1: the host read word runs from a y bank's block RAM output through the
  bank select to host_read_data, which the placer put at (36,8), 4.15 ns of one net away from the banks at row 70.
  The x buffer sits at row 22 and the y banks at row 70, and the read word selects between them in one cycle;
  the bank select from the block RAM outputs has been so since L. In the whole top adapt_clk had 17.9 % or more in
  hand on every grade-7 run of R.
- The DAC transmitter's write start path (strobe_writing into the DAC side) took 1.572, 1.537 and 1.362 ns against
  one VCO period (1.356 ns) on the three seeds; the strobe path took 0.905, 1.062 and 1.334 ns. On release 2.0's
  tree the write start took 0.902 to 1.291 ns alone on grade 7 (runs/ooc-grade7.md). Nothing in the unit run
  places the two flops together; in the whole top the floorplan fixes them in neighbouring tiles and the crossing
  row passes on all eight runs of R.
- The covariance array now reaches 100.73 to 116.97 MHz alone on grade 7 (release 2.0: 89.87 to 97.13), with the
  drain's lane select reduced before its register.
- The receivers' figures are those of runs/ooc-link-sequencer.md, their RTL unchanged since. The solver, the
  processor and the aligner were not rerun; their RTL did not change since runs/ooc-grade7.md and
  runs/ooc-cpu-pipeline.md.
