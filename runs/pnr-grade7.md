# Grade 7 of the whole top: link receivers

On the release 1.0 netlist, grade 7 seed 1 met sample_clk (94.10 MHz), adapt_clk, ctrl_clk and dac_sclk and missed
both receive clocks: bb_sclk 117.15 and obs_sclk 114.52 MHz against 122.88 (runs/release-1.0.md). Traced through
the netlist, both misses ran from a lane's frame_training flop through the AND of the twelve training flags, either
through the alignment sequencer (bb_sclk, 8 LUT levels, 6.41 ns of routing) or through frame_write into the receive
FIFO's Gray pointer and full flag (obs_sclk, 8 levels, 6.61 ns of routing).

Every run below is `flow/synth.sh`, then `SPEED=7 flow/pnr.sh N` for seeds 1 to 4 with grade 8 `flow/pnr.sh N`
beside them, side by side, with the release floorplan and constraints. Runs A to C and H routed grade 8 seed 1 only, and
D, F and G all four grade-8 seeds. All 28 grade-7 runs routed and none reports a hold violation. The names in the
reports come from ABC, so each path below was traced to its RTL through the synthesized netlist's src attributes
(the flops at its ends and the carry chains on it), not through the names the report prints.

## Changes

Trees D and G are in the history only (merged without their changes), so their files can be read at their
commits. H was placed and routed from a worktree and not committed.

| Run | Tree | Change over the run before |
|---|---|---|
| A | part of f06c24d | Each lane takes the gearing's registered output directly in place of its input word register, and registers the frame once more at its end, so the frame, its training flag and its repeat error leave at the same cycle as before, while training_early, one cycle ahead, feeds a registered AND of all lanes (all_training, all_found). frame_write uses all_training. The eye-scan compare run_length + 1 > best_length is a registered run_longer per lane. The held words load in every cycle without pending words. |
| B | f06c24d | The sequencer reads registered flags: timer == 8, 32, 15 and 255 from the timer's next value, the verify check one cycle ahead like the slip check, checks == 3 and 16, tap == 127, and the narrow-eye test per lane from the value best_length takes in the same cycle. |
| C | 95734f4 | The phase drift check as three equality compares against the reference and its two neighbours, written with the reference in VERIFY, in place of a subtraction, a modulo 24 and two compares. The FIFO full flag selects between the compares of both candidates of the next pointer. event_sync registers every event before its gather logic. |
| D | 6af56b8 | The meter writes its sum memory one cycle after the add, from registers, with a second bypass. The capture writes its result registers in the cycle after the run ends. event_sync gathers each event through one gate and starts a hand-over from the gathered word alone, in place of C's input register. |
| F | ca3b46b | C with event_sync as in the release: the receiver changes of A to C alone. This is the RTL that was kept. |
| G | 19e5877 | F with D's capture result registers and D's event_sync, without D's meter change. |
| H | F, one line | F with the RELEASE register reading 0x0000_0200 (rtl/ctrl/ctrl_regs.sv), for release 2.0. |

Every new flop of the receiver has a simulation assertion against the expression it replaces (link_rx_lane,
link_rx_align, link_rx), and each assertion was seen to stop tb/link with a fault planted in its own logic: the
early AND one cycle late, run_longer with > for >=, repeat_error one cycle early, the verify check at timer 12, the
word timer flag at 14, the narrow-eye flag cleared at SCAN_START, tap_end at 126, checks_three at 2 and the drift
check inverted. The receiver's outputs keep their cycles, so the changes move no sample at the pins: tb/link gives
its 54 expected results, and the short top-level list 183 of 183 with the pin-to-pin latency of 464.723 ns after
every reset and retrain, on the trees of A, D and F.

## Results

Fmax in MHz, grade 7 seeds 1 to 4. Misses are in bold.

| Run | sample_clk (92.16) | adapt_clk (61.44) | ctrl_clk (46.08) | bb_sclk (122.88) | obs_sclk (122.88) | dac_sclk (122.88) |
|---|---|---|---|---|---|---|
| release, seed 1 | 94.10 | 68.59 | 46.81 | **117.15** | **114.52** | 149.52 |
| A | **87.82**, 93.61, **89.33**, 93.28 | 63.65 to 73.57 | **43.36**, **45.25**, 49.38, 47.71 | **111.92**, **122.76**, **118.08**, 132.36 | 132.01 to 142.71 | 144.65 to 163.67 |
| B | **82.69**, **87.09**, **78.35**, **91.90** | 67.71 to 71.36 | 47.47 to 50.04 | **118.47**, 126.77, 129.80, **112.94** | **116.65**, 129.87, **119.27**, **119.62** | 137.68 to 148.26 |
| C | **87.88**, **91.27**, **91.92**, **92.06** | 64.40, **60.50**, 65.57, 67.36 | 46.35 to 48.98 | 125.69 to 142.65 | 137.04 to 151.84 | 126.15 to 157.36 |
| D | **83.52**, **84.21**, **85.52**, **66.70** | 66.03 to 73.07 | 49.18, **45.23**, 48.74, 47.50 | 128.39, **110.51**, 127.84, 143.74 | 139.08, 139.24, **121.26**, 138.50 | 129.45 to 153.54 |
| F | 93.68, 93.30, **72.92**, **86.87** | 67.53, 65.89, 65.10, 69.01 | 48.78, 49.52, 49.34, 46.94 | 139.98, 146.24, 139.90, 143.53 | 146.28, 126.09, 134.25, 144.84 | 151.19, 150.85, 154.85, 161.13 |
| G | 92.44, **90.32**, 92.74, **91.36** | 66.06 to 71.29 | 46.35 to 51.46 | **109.34**, 129.95, 127.68, 131.10 | 128.63 to 147.91 | **118.53**, 132.93, 128.95, **109.87** |
| H | **89.13**, **90.12**, **89.83**, **88.65** | 66.38, 62.07, **59.41**, 70.39 | 47.84 to 50.82 | 130.17, 131.49, **119.69**, 141.80 | **117.67**, 125.82, 133.40, 145.31 | 135.56 to 154.18 |

Grade 8 of the same netlists:

| Run | seed | sample_clk | adapt_clk | ctrl_clk | bb_sclk | obs_sclk | dac_sclk |
|---|---|---|---|---|---|---|---|
| A, B, C | 1 | 110.31, 96.16, 107.82 | met | met | met | met | met |
| D | 1 to 4 | 94.76, **82.84**, 118.27, **91.68** | 62.62 to 86.09 | 55.08 to 56.43 | 137.02 to 161.76 | 145.90 to 171.56 | 153.89 to 199.12 |
| F | 1 to 4 | 102.18, 95.36, 103.92, 105.36 | 69.31 to 82.27 | 53.83 to 60.14 | 155.81 to 159.64 | 141.36 to 167.11 | 161.13 to 197.39 |
| G | 1 to 4 | 99.64, 105.54, 112.45, 99.19 | 77.00 to 86.72 | 52.63 to 57.03 | 124.02 to 169.89 | 134.52 to 163.29 | 172.89 to 206.70 |
| H | 1 | 99.57 | 63.23 | 55.67 | 146.74 | 148.17 | 167.14 |

On F, grade 7 seeds 1 and 2 meet every clock, and grade 8 all four seeds. The crossing check passes on all four
grade-8 seeds of F and on grade-7 seeds 1, 3 and 4 (2,380 endpoints, 51 of 51 argued). On grade-7 seed 2 the
bus crossing into the capture's y-bank read address (ctrl_clk to adapt_clk, bounded by one adapt_clk period)
arrives at 16.370 ns against 16.280:

    FAIL ctrl_clk -> adapt_clk buffers.y_bank[7].memory.0.0.ADB3: 16.370 ns (path) over the 16.280 ns bound of bus_crossing access

The check first stopped on that run before reaching the bound, because it matched the path's summed steps
(16.369999 ns) to the endpoint's arrival (16.370001 ns) within 1 fs, finer than the report's single precision.
It now matches within 0.1 ps, and tests/flow has a case on each side of that.

The bound of that row was one adapt_clk period, tighter than the handshake needs. The held access is launched
with the request, the request's first synchronizer flop is set on the first adapt_clk edge after the launch, the
second on the next, dst_busy on the third, and the adapt registers take the access only while dst_valid (dst_busy)
is high, so on the fourth edge. The config_sync rows hold their words to one period less than their first use, and
this row now does the same with two periods (32.56 ns). tb/top/bus_skew.sv shows it in simulation by forcing the
crossing's outputs to noise on the first edges after each launch and checking on every access that the adapt
registers saw noise exactly there. With noise on edges 1 and 2 the five short tests that use the adapt bus give
their usual counts (actuator 35, resets 54, reset_edges 34, capture 6, adapt 8). With noise on edges 1 to 3 the
actuator test still passes, and with noise on edges 1 to 4 it fails 16 checks, so the fourth edge is the first
that matters. The model's first version forced the view once, and Verilator then showed the noise one edge late
(edges 1 to 3); its window check found that, and the model now forces the view again at every falling edge. With
the new bound the crossing check passes on all eight runs of F (2,380 endpoints each, 51 of 51 argued). The bound
was derived again after seed 2 had gone over the old one by 0.09 ns, and the derivation and the runs above are what
justify it.

## Size, pins and latency

The receivers are the only units whose RTL changed. Synthesized alone in their timing tops (tb/link/timing.sh,
with the clock and reset block), they compare with the release as follows:

| Top | LUT4, release / ca3b46b | TRELLIS_FF | CCU2C | DP16KD, MULT18X18D |
|---|---|---|---|---|
| baseband receiver | 1,639 / 1,701 (+3.8 %) | 1,668 / 1,735 (+4.0 %) | 268 / 273 | 0, 0 |
| observation receiver | 1,020 / 994 (−2.5 %) | 1,018 / 1,061 (+4.2 %) | 160 / 165 | 0, 0 |

In the whole top, flow/unit_utilization.py on release seed 1 and on grade-7 seed 1 of F gives the three links
3,830 / 3,808 LUT4 and 3,027 / 3,129 FF (+3.4 %), and every block RAM and multiplier count unchanged (132 DP16KD,
148 MULT18X18D). The script counts a cell by its name prefix, and ABC names a LUT after one of the nets it drives,
so hundreds of LUTs change unit between netlists: the capture, whose RTL is the release's, shows 758 / 977 LUT4
(+28.9 %) and 1,172 / 1,229 FF. That attribution is too loose to hold a unit to 10 % in the whole top, so the
receiver figures above, from their own synthesis, are the ones that count.

`git diff 570eea7 -- constraints flow/floorplan.py flow/pnr.sh flow/synth.sh fw` is empty: the pins, I/O standards, clock
constraints, floorplan, flow options and firmware are those of
release 1.0.

## What limited each run

- A: bb_sclk ran from a sequencer flop through a carry-chain compare of the sequencer (the verify check's timer
  >= 16 or the centring step's tap < centre) and its state logic (8.94 ns, 6.81 of routing), or into the
  enables of the per-lane delay registers. ctrl_clk is the processor's fetch loop (instruction memory, register
  file, branch compare, next PC, instruction memory address; 7.16 ns of logic and 15.90 of routing on seed 1).
  sample_clk ran into the capture's result registers (a 5.68 ns net on seed 1) and across the die from the
  meter's request into its run state on seed 3.
- B: the receivers moved to the phase drift check (from the vernier's phase) and to the FIFO's write enable into
  the full flag. sample_clk ran from the DAC link's training status into the sample alarm crossing (4.08 ns across
  the die on seed 2), through the capture's power compare into its result registers, and through the meter's add
  into the write port of its sum memory (6.64 ns on one net).
- C: both receive clocks met on all four seeds. sample_clk missed by 0.1 to 4.3 MHz: the alarm crossing on seeds
  1 and 3, where the placer put the new input register beside the DAC link at (111,74) and left the gather logic at
  (40,35), the meter's sum memory write on seed 2 and the capture's result registers on seed 4. adapt_clk missed on
  seed 2 on the bus crossing into the y-bank read address, an 11.91 ns net from (47,33) to the EBR at (71,70).
- D: the alarm crossing, the capture's result and the meter's sum write left the worst paths, and sample_clk missed
  in the meter's own control (the request synchronizer through the start condition into the run state, which the
  placer spread from x = 24 to 84), in the square lanes (an 11.85 ns net over five tiles on seed 4) and on the
  meter's reset copy (11.06 ns across the die on seed 2). Grade 8 lost two seeds, on the capture's start
  condition into its run state (a 6.16 ns net over nine tiles) and on the sample reset into bb_train_req's output
  register in its pad at (110,0) (10.41 ns from (40,29)). The receivers missed on seeds 2 and 3 in the sequencer's
  state logic, 8 LUT levels with 6.1 to 6.9 ns of routing. None of D's three sample-domain changes was kept.
- F: sample_clk missed on seed 3 on a 10.01 ns net over six tiles into an actuator branch's index register
  (actuator.sv to actuator_branch.sv, a detour of the router) and on seed 4 through the capture's power compare
  into its result registers (2.83 ns logic, 8.68 routing). On seed 1 the worst sample_clk path (10.67 ns) is the
  DAC link's FIFO overflow into the sample alarm crossing, 5.46 ns across the die.

- G: grade 8 met every clock on all four seeds and grade-7 seed 3 met every clock, but seeds 1, 2 and 4 missed:
  dac_sclk on seeds 1 and 4 on the DAC link's reset, whose synchronizer the placer put at (43,38) and whose copy
  sits beside the DAC at (121,44) (an 8.29 ns net), bb_sclk on seed 1, and sample_clk on seed 2 in the meter's
  add into its sum memory. One seed in four against F's two, with the limits moved to other units again, so G was
  not merged. It was run beside the CI rehearsal of 91ea1c7.

- H (F with the RELEASE register at 0x0000_0200, the only change): the constant moved ABC's mapping of the whole
  netlist (28,876 LUT4 and 6,882 CCU2C against F's 28,961 and 6,863, with about 17,000 cells renamed), and every
  grade-7 seed missed sample_clk: 89.13, 90.12, 89.83 and 88.65 MHz, with obs_sclk 117.67 on seed 1, bb_sclk
  119.69 and adapt_clk 59.41 on seed 3. Grade 8 seed 1 met every clock (sample_clk 99.57). The register was left
  at 1.0 and the release keeps F's netlist.

The placement pictures of C and F, grade 7 seed 1, are runs/pnr-grade7-95734f4-seed1.png and
runs/pnr-grade7-ca3b46b-seed1.png.

## Where this leaves grade 7

The receivers are closed by structure: on F both receive clocks meet on every seed of both grades, by 2.6 % or more
on grade 7. sample_clk is not: on every run the worst path came from another unit of the sample domain, and each
one that was shortened gave way to the next, most often the capture's run state, the alarm crossing across the
die or the meter, whose 4,800 cells the placer spreads over most of the die. Grade 7 has 1.2 to 1.6 % in hand on
sample_clk on the two seeds that meet it. ctrl_clk missed on three of the 28 grade-7 runs, always in the
processor's fetch loop, which is one cycle by design. Run H shows how much of the result is placement: one
constant changed the mapping of the whole netlist, and sample_clk then missed on every grade-7 seed by 2.2 to
3.8 %. F was kept as release 2.0 (runs/release-2.0.md).

Run on F besides place and route: tb/link (54 as expected, at 95734f4, whose receiver RTL is F's), the short
top-level list (183 passed, 0 failed), the long list without the loops (`make tb-long`, 266 passed, 0 failed) and
the event list's latency line (8 passed, 0 failed: 43 samples, 464.723 ns, in all 273 windows of 200 µs over three
slots and two table swaps, as on the release). The release runs of F's RTL, the ten-iteration loops, the other
event lines, coverage, the four-state and netlist runs, the slip sweep and the bitstream among them, are in
runs/release-2.0.md, where F became release 2.0.
