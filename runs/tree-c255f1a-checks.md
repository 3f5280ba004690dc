# Release-length runs on the mended tree

c255f1a is the RTL of the fault mends (runs/pnr-fault-mends.md, run 3). The runs below were made in a clone of
01110c1, whose RTL, firmware, testbench and lists are those of c255f1a with the netlist testbench's new names and
reset_edges' long time-out, on a machine shared with the place-and-route runs and the ten-step loops. 8c256ad, the
tree's head when CI was rehearsed, adds only a comment at the end of one line of rtl/adapt/capture.sv, and its
synthesized netlist is byte-identical to c255f1a's. f15d76d then changes only tb/link (below).

| Run | Command | Result |
|---|---|---|
| Closed-loop events | `TB_JOBS=4 make tb-events` | 242 passed, 0 failed over the 16 lines, 7,494 s; the latency line at 43 samples (464.723 ns) in all 273 windows on each antenna, the DAC muted 231.93 ns and pa_en low 75.95 ns after a baseband gap |
| Long top-level list without the loops | `TB_JOBS=3 make tb-long` | 271 passed, 0 failed, 3,475 s |
| Coverage | `TB_JOBS=3 make coverage` | 325 passed, 0 failed; 97.5 % of lines (3,747 of 3,845), every file at 90 % or more (lowest covariance.sv, 91.7 %; capture.sv, bus_crossing.sv, event_sync.sv, pulse_sync.sv and protection.sv 100 %, meter.sv 98.5 %, link_rx.sv 98.1 %, link_rx_align.sv 97.6 %, adapt_regs.sv 96.0 %), 5,723 s |
| Slip sweep | `make tb-slip` | 2,827 passed, 110 failed: the six-eclk slip, listed, as on releases 1.0 and 2.0 and on 819560b |
| Four-state run | `make four-state` | 47 passed, 0 failed |
| Netlist smoke test | `make netlist-smoke` | 9 passed, 0 failed, latency 464.724 ns |
| Bus crossing skew | `make tb-bus-skew tb-bus-skew-negative` | 171 passed, 0 failed; negative 1 of 1 failed as it must |
| Crossing premises | `make tb-crossing-premises tb-crossing-premises-negative` | 122 passed, 0 failed over the resets, reset-edges and adapt lines (118 on 819560b; reset_edges has three more sweeps); negative 5 of 5 failed as they must |
| Negative lists | `make tb-readback-negative tb-events-negative` | 1 of 1 and 2 of 2 failed as they must |
| Slot budget of the shipped image on the RTL core | `make slot-budget` | worst 18.29 ms interleaved (check and step), 19.64 ms with the pair check (check and step on a capture taken ahead), as on 819560b; PASS every slot kind within 20 ms |
| Units alone, grade 7 | `SPEED=7 make -k ooc-link ooc-meter`, `SPEED=7 tb/adapt/ooc.sh` | every run meets: baseband receiver 184.43 to 193.46 and observation receiver 199.56 to 218.39 MHz on link_sclk (164.04), DAC transmitter 205.13 to 246.43 on dac_sclk with its strobe paths 1.292 to 1.352 ns against one VCO period (1.356 ns), meter 140.47 to 151.77 on sample_clk (123) and 148.06 to 162.52 on adapt_clk (82), capture 91.60 to 97.87 on adapt_clk and 185.74 to 190.01 on sample_clk, array 100.73 to 116.97 |
| Units alone, grade 8 | `make -k ooc-link ooc-meter`, `tb/adapt/ooc.sh` | every run meets: baseband receiver 206.23 to 217.82, observation receiver 228.52 to 244.98, DAC transmitter 260.82 to 274.88 with strobe paths 1.149 to 1.178 ns, meter 145.20 to 169.46 and 163.11 to 192.05, capture 103.68 to 116.05 and 204.25 to 212.72, array 121.46 to 129.52 |

The order check of the deskew never ran at the pins: its entry line (rtl/link/link_rx_align.sv, `ordering <=
deskew_order`) has no hit over the coverage list, whose lanes are at most 2.4 ns apart. The tb/link skew cases run
it (tb-link, 80 of 80 as wanted, and `make tb-link-deskew`, 67 of 67).

The processor, solver, actuator, generator and aligner RTL did not change, so the processor netlist run, the
solver's long set, their units alone and the model's slot schedule were not run again.

The ten-iteration loops (`make tb-long-loops`, two lines side by side) ran in a clone of 9cde1ea, started before
the last two RTL changes: 154 passed, 0 failed in 14,392 s, 22 of 22 slots per line with banks, accepted flags,
lambda, shift, aligner, coefficients and all 16 tables equal to the model, and 48 banks read whole over the host
port with 0 entries differing. 9cde1ea's RTL differs from c255f1a's in the deskew order check's form (573c9fb),
which never runs at the pins, and in the reset of the event pulses (c255f1a), which differs only when a
sample-domain reset comes within a cycle of an event; the loop lines reset no domain. The loops were not run on
c255f1a itself.

f15d76d, after these runs, mends tb/link itself: the mutation of the skew cases took a slice of an empty queue for
every other case, so the 20 mutated runs of those cases crashed at start, and run.sh counted any run without a PASS
line as failed, so each crash counted as a caught fault. The slice is now taken only for the skew cases, every
mutated run ends on its own ERROR line, and run.sh wants an ERROR or FAIL line for a failure (put back, the crash
makes run.sh report 20 crashes and fail). That commit changes no RTL.
