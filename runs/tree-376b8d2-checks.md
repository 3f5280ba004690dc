# Release-length runs on the deskew mend

376b8d2 is the RTL of the deskew mend (runs/pnr-deskew-limit.md). The runs below were made in two worktrees of
376b8d2, on a machine shared with the place-and-route runs and with each other. The tree's head differs from
376b8d2 in tb/link, the flow's router option, the documents and one comment in rtl/link/link_rx_align.sv, whose
synthesized netlist is byte-identical to 376b8d2's, so the top-level simulations are those of the head.

| Run | Command | Result |
|---|---|---|
| Ten-iteration loops | `make tb-long-loops` (two lines side by side) | 154 passed, 0 failed in 15,999 s of simulation wall time: 22 of 22 slots per line (PA models 0 and 1, then 2 and 0) with banks, accepted flags, lambda, shift, aligner, coefficients and all 16 tables equal to the model's replay, 48 banks read whole over the host port with 0 entries differing, the firmware version word 0x0300_0000 on both lines |
| Closed-loop events | `TB_JOBS=3 make tb-events` | 242 passed, 0 failed over the 16 lines, 9,864 s; the latency line at 43 samples (464.723 ns) in all 273 windows on each antenna, the DAC muted 231.933 ns and pa_en low 75.954 ns after a baseband gap |
| Long top-level list without the loops | `TB_JOBS=3 make tb-long` | 271 passed, 0 failed, 3,451 s |
| Coverage | `TB_JOBS=3 make coverage` | 325 passed, 0 failed; 97.4 % of lines (3,751 of 3,851), every file at 90 % or more (lowest covariance.sv, 91.7 %; link_rx_align.sv 97.1 %, link_rx.sv 98.1 %), 5,726 s |
| Slip sweep | `TB_JOBS=2 make tb-slip` | 2,827 passed, 110 failed, every failure a six-eclk slip (late6 or early6), the listed miss, as on releases 1.0 and 2.0 and on c255f1a |
| Bus crossing skew | `make tb-bus-skew tb-bus-skew-negative` | 171 passed, 0 failed; negative 1 of 1 failed as it must |
| Crossing premises | `make tb-crossing-premises tb-crossing-premises-negative` | 122 passed, 0 failed; negative 5 of 5 failed as they must |
| Negative lists | `make tb-readback-negative tb-events-negative` | 1 of 1 and 2 of 2 failed as they must |
| Four-state run | `make four-state` | 47 passed, 0 failed |
| Netlist smoke test | `make netlist-smoke` | 9 passed, 0 failed on the synthesized netlist, which is byte-identical to the head's (latency 464.724 ns, 874 words equal per antenna, the processor starting from the netlist's memory) |
| Link units alone, grade 7 | `SPEED=7 make -k ooc-link` | every run meets: baseband receiver 185.43, 183.28 and 182.12 MHz and observation receiver 183.76, 189.11 and 184.47 on link_sclk (164.04) on seeds 1 to 3, DAC transmitter 246.43, 205.13 and 222.37 on dac_sclk with its strobe paths 1.292 to 1.352 ns against one VCO period (1.356 ns) |
| Link units alone, grade 8 | `make -k ooc-link` | every run meets: baseband receiver 200.28, 193.42 and 216.68, observation receiver 227.01, 206.65 and 221.93, DAC transmitter 274.88, 260.82 and 265.53 with strobe paths 1.149 to 1.178 ns |

The observation receiver alone on grade 7 came out 15 to 35 MHz lower than on c255f1a (199.56 to 218.39). Its worst
paths are the frame vernier's falling-edge synchronizer and a lane's training flag, as before, not the deskew's new
compares.

Ten lines of link_rx_align are not hit over the coverage list, among them the order check's entry. The lanes of the
top-level lines are at most 2.4 ns apart, so the order check runs in tb/link only (tb-link, 100 of 100 as wanted,
and `make tb-link-deskew`, 118 of 118).

The processor, solver, actuator, generator, aligner, meter and capture RTL and the firmware did not change, so the
processor netlist run, the solver's long set, the slot budget, the model's slot schedule and those units alone were
not run again.
