# Release 2.0 runs

Release 2.0 is the engine of release 1.0 closed on the LFE5U-85F grade 7, with the same rates, pins, I/O
standards, clock constraints, firmware and pin-to-pin latency. Its RTL is that of ca3b46b: against release 1.0
(570eea7) only the link receivers differ (rtl/link/link_rx_lane.sv, link_rx_align.sv, link_rx.sv and
async_fifo.sv, runs/pnr-grade7.md). The release tree is b45affa. Between ca3b46b and it, the commits change
the release flow (grade 7 in `make pnr`, `make crossings` and `make bitstream`, the release rule in
flow/timing_summary.py), the adapt bus crossing's bound and its skew testbench, flow/unit_utilization.py, tests
and documents. `git diff ca3b46b b45affa -- rtl fw sim constraints flow/synth.sh flow/pnr.sh
flow/floorplan.py` is empty.

The long simulations of `make release` (loops, events, long list, coverage) ran in a worktree of 86a86da, whose
simulation inputs are those of the release tree: `git diff 86a86da b45affa -- rtl fw sim model tb/top tests/cases`
shows only tb/top/bus_skew.sv, its negative list and README lines, and the TB_SOURCES hook in tb/top/run.sh, which
is empty unless a run sets it. The other runs were made in a second worktree (the release worktree below), which
was moved from 5c9b0d8 to b45affa while they ran. Those two commits differ only in tb/top/bus_skew.sv and its
README lines, which only the skew runs compile, and the skew runs were made on b45affa. The commits after b45affa
change documents, records and one docstring.

## Summary

| Run | Command, worktree | Result |
|---|---|---|
| Place and route, grade 7 seeds 1 to 4 and grade 8 seed 1 | `make pnr`, release worktree (5c9b0d8) | grade-7 seeds 1 and 2 and grade-8 seed 1 meet every clock, seeds 3 and 4 miss sample_clk, no hold violation, all five packed; release rule passed |
| Crossings | `make crossings` (checker on the five reports) | 2,380 crossing inputs per run, all within bounds, 51 of 51 argued |
| Bitstream of grade-7 seed 1 | `make bitstream` in a fresh clone of b45affa | SHA-256 6447a95147b4b397ea1d3ae41bad9910033b1da04479854e05eeea927f57f4a0, the same bytes as `make pnr` |
| Bus crossing skew | `make tb-bus-skew tb-bus-skew-negative`, b45affa | 153 passed, 0 failed over actuator, resets, reset_edges, capture and adapt with noise on edges 1 and 2 (each test's own count as without noise, the capture and loop replays, and a noise and a window check per test); negative 1 of 1 failed as it must, with its window of edges 1 to 4 |
| Long top-level list without the loops | `make tb-long`, 86a86da | 266 passed, 0 failed |
| Ten-iteration loops | `make tb-long-loops`, 86a86da | 152 passed, 0 failed in 14,659 s: every slot of both lines bit-exact, 36 of 36 checks accepted, 48 banks read whole over the host port; every file the two lines wrote is byte-identical to release 1.0's run |
| Closed-loop events | `make tb-events`, 86a86da | 242 passed, 0 failed over the 16 lines in one build, four at a time (8,391 s), each line with its release 1.0 tally |
| Negative lists | `make tb-events-negative tb-readback-negative`, release worktree | 2 of 2 and 1 of 1 failed as they must |
| Slip sweep | `make tb-slip`, release worktree | 2,827 passed, 110 failed (the six-eclk slip, listed), as on release 1.0 |
| Coverage | `make coverage`, 86a86da | 286 passed, 0 failed, 96.8 % of lines (3,548 of 3,664), every file at 90 % or more (lowest covariance.sv, 91.7 %) |
| Four-state run | `make four-state`, release worktree | 47 passed, 0 failed |
| Netlist smoke test | `make netlist-smoke`, release worktree | 9 passed, 0 failed: ID and RELEASE read, latency 464.724 ns (43 samples), 874 words equal per antenna, the processor running from the netlist's memory |
| Solver, long set | `make tb-solver-long`, release worktree | 1,479 passed, 0 failed |
| Processor netlist | `make tb-cpu-netlist`, release worktree | 10 passed, 0 failed |
| Out-of-context units, grade 8 | `make ooc ooc-solver ooc-meter ooc-cpu ooc-link`, release worktree | every unit meets its target on every seed (below) |
| Slot schedule under TDD | `make model-schedule`, release worktree | longest step slot 17.89 ms, as on release 1.0 |
| CI from a clean clone, empty HOME | `.ci/run` at 6713e59 | passed in 21 min 32 s with the release runs on the machine |

The coverage line count grew by 54 lines with the receivers' new flags; link_rx_align.sv is at 95.9 %
(259 of 270), link_rx_lane.sv at 100 %.

## Place and route

`make pnr` in the release worktree at 5c9b0d8: grade 7 on seeds 1 to 4 and grade 8 on seed 1, side by side. The synthesized
netlist is byte-identical to that of ca3b46b (SHA-256 47a311aa…949a5), and all five configurations are
byte-identical to the runs of ca3b46b recorded in runs/pnr-grade7.md (run F).

| Clock (constraint, MHz) | grade 7 seed 1 | seed 2 | seed 3 | seed 4 | grade 8 seed 1 |
|---|---|---|---|---|---|
| sample_clk (92.16) | 93.68 | 93.30 | **72.92** | **86.87** | 102.18 |
| adapt_clk (61.44) | 67.53 | 65.89 | 65.10 | 69.01 | 76.93 |
| ctrl_clk (46.08) | 48.78 | 49.52 | 49.34 | 46.94 | 57.22 |
| dac_sclk (122.88) | 151.19 | 150.85 | 154.85 | 161.13 | 183.18 |
| bb_sclk (122.88) | 139.98 | 146.24 | 139.90 | 143.53 | 155.81 |
| obs_sclk (122.88) | 146.28 | 126.09 | 134.25 | 144.84 | 146.41 |
| osc_clk (45) | 267.59 | 272.78 | 277.47 | 237.30 | 294.90 |

    PASS release rule: committed seed met, 1 of 3 others met

No run reports a hold violation. Seeds 3 and 4 miss sample_clk, on a 10.01 ns router detour into an actuator
branch's index register and on the capture's power compare into its result registers (runs/pnr-grade7.md). The
committed seed has 1.6 % in hand on sample_clk. All five runs pack; the grade-7 seed 1 bitstream has the SHA-256
6447a95147b4b397ea1d3ae41bad9910033b1da04479854e05eeea927f57f4a0 (1,399,466 bytes).

The placement is that of runs/pnr-grade7-ca3b46b-seed1.png, whose configuration is the same bytes.

## Crossings

    2380 crossing endpoints, 51 with logic of several inputs in front of a synchronizer (51 argued) and 16 with logic of one input, crossings within bounds

The same line on each of the five runs. The bus crossing into the capture's y-bank read address, 16.37 ns on
grade-7 seed 2, is now held to two adapt_clk periods (below).

## Adapt bus crossing

The held access of the adapt bus crossing is first used by the adapt registers on the fourth adapt_clk edge after
its launch, so its row in flow/crossing_bounds.tsv allows two periods (32.56 ns) with a cycle in hand
(doc/clock_reset.rst, Routed crossings). It allowed one period before, which grade-7 seed 2 exceeded by 0.09 ns.

| Run | Noise on edges after the launch | Result |
|---|---|---|
| `make tb-bus-skew` (b45affa) | 1 and 2 | 153 passed, 0 failed: actuator 35, resets 54, reset_edges 34, capture 6, adapt 8 as without noise, each with its noise and window check |
| `make tb-bus-skew-negative` (b45affa) | 1 to 4 | the actuator test fails its generator, swap and reset-access checks, so the negative list passes (1 of 1) |
| actuator test, `+bus_skew_edges=1`, by hand with the model of b45affa | 1 to 3 | 35 passed, 0 failed, window as set |
| actuator test, `+bus_skew_edges=2`, by hand with the model of b45affa | 1 to 4 | 11 passed, 16 failed (generator, swaps, reset access, tables) |

Each run checks that the adapt registers saw noise exactly on those edges (bus_skew_window). The first version of
the model (5c9b0d8) set its force once and Verilator showed the noise one edge late, on edges 1 to 3; that run's
148 passed, 0 failed is therefore the cycle-in-hand case. The window check was added when the late edge was found.

## Size

flow/unit_utilization.py on release 1.0's grade-8 seed 1 (d1aada1) and on grade-7 seed 1 of the release, with the
attribution of this tree (by source file, then by load):

| Unit | LUT4 | LUT RAM cells | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| LVDS links (3) | 4,036 / 4,037 (+0.0 %) | 448 | 3,002 / 3,114 (+3.7 %) | 0 | 0 |
| Actuators with shadow tables (2) | 9,417 | 0 | 6,726 | 32 | 64 |
| Feedback delay and gain alignment | 1,090 / 1,083 (−0.6 %) | 0 | 1,196 | 4 | 12 |
| Capture buffers | 692 / 690 (−0.3 %) | 0 | 1,164 / 1,132 (−2.7 %) | 64 | 2 |
| Covariance and cross-correlation array | 7,975 / 7,986 (+0.1 %) | 224 | 10,053 | 10 | 48 |
| Damped Cholesky solver and step | 12,259 / 12,298 (+0.3 %) | 392 | 7,988 | 8 | 18 |
| Table generator | 527 / 528 (+0.2 %) | 252 | 376 / 377 (+0.3 %) | 2 | 2 |
| Control processor, host port, protection | 3,448 / 3,478 (+0.9 %) | 448 | 1,545 / 1,547 (+0.1 %) | 10 | 0 |
| Interleaved meter (not in the table) | 2,348 / 2,344 (−0.2 %) | 266 | 1,681 / 1,711 (+1.8 %) | 2 | 2 |
| Clocks, crossings, other | 3,518 / 3,508 (−0.3 %) | 0 | 826 / 822 (−0.5 %) | 0 | 0 |
| Total | 45,310 / 45,369 (+0.1 %) | 2,030 | 34,557 / 34,666 (+0.3 %) | 132 | 148 |

Every unit stays within 4 % in every column, and no block RAM or multiplier was added. The links are the only
unit whose RTL changed. The other units' small moves are those of the attribution itself between two netlists,
because cells whose source names only shared files go by name or by load.

## Out-of-context units

`make ooc ooc-solver ooc-meter ooc-cpu ooc-link` in the release worktree, grade 8, as for release 1.0. The units
whose RTL did not change give release 1.0's figures to the hundredth. The links differ, the transmitter too,
because it shares the receive FIFO whose full flag was reworked.

| Unit (clock, MHz) | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| actuator, sample clock (123) / table clock (82) | 179.63 / 130.51 | 180.44 / 135.92 | 169.35 / 125.61 |
| table generator (82) | 149.95 | 148.30 | 146.39 |
| capture, sample (123) / adapt (82) | 192.09 / 180.54 | 186.67 / 171.06 | 209.34 / 194.33 |
| covariance array (82) | 105.63 | 100.93 | 111.83 |
| solver (82) | 103.96 | 99.83 | 97.87 |
| meter, sample (123) / adapt (82) | 158.88 / 192.53 | 165.34 / 179.89 | |
| processor (62) | 66.57 | 64.45 | 64.69 |
| baseband receiver, link_sclk (164) | 173.22 | 174.61 | 176.90 |
| observation receiver, link_sclk (164) | 191.28 | 189.61 | 202.31 |
| DAC transmitter, dac_sclk (122.88) | 234.36 | 272.70 | 266.52 |

The transmitter's T4 strobe paths take 0.778 to 1.136 ns on the three seeds, within one VCO period (1.356 ns),
where release 1.0's seed 2 took 1.384 ns. The grade-7 unit runs of this RTL are in runs/ooc-grade7.md: the
processor, the baseband receiver and, on one seed, the observation receiver and the solver miss a third above
their clocks there, and each meets its real clock.

## Closed-loop events

`make tb-events` (TB_JOBS=4) ran all 16 lines in one build this time. Every line gives its release 1.0 tally:
feedback_loss 20, rollback 16, tdd 16, rollback_tdd 25, rollback_tdd_pair 25, tdd_pair 18, rank 12,
baseband_loss 16 (2 of them in its DAC check), reset_check 15, reset_capture 14, reset_accumulation 15,
reset_solve 14, reset_generator 14, reset_swap 14 and latency 8. The slot times and the protection figures are
those of release 1.0 to the last digit:

    tdd_slot_times: step slots 17.39 and 14.25 ms, check slot 16.86 ms                           (meter)
    tdd_slot_times: step slots 17.39 and 14.25 ms, check slot 18.64 ms                           (pair)
    rollback_tdd_slot_times: step slots 17.42 and 14.26 ms, rollback slot 15.96 ms, 0 overruns    (meter)
    rollback_tdd_slot_times: step slots 17.42 and 14.26 ms, rollback slot 14.37 ms, 0 overruns    (pair)
    baseband_mute: DAC muted 215.658 ns after the gap began
    baseband_pa_drop: pa_en low 70.529 ns after the gap began
    baseband_recovery: PA enables back 151664.323 ns after the gap with 0 host accesses

The latency line holds release 1.0's pin-to-pin latency after every reset, retrain and table swap:

    PASS event_latency: 464.723 ns pin to pin (43 samples) on antenna 0, score 1.00000 over 1339 words, limit 1500 ns
    PASS adapt_event_latency_latency_a0: 273 windows of 200 us at 43 samples (464.723 ns), 0 off, 0 without traffic

The short list's reset_edges and resets tests give 464.723 ns after every domain reset and DAC retrain as well
(183 of 183 in CI at 6713e59).

## Ten-iteration loops

`make tb-long-loops` in the worktree of 86a86da, two simulations side by side, with the events, long list and
coverage beside them for the first two hours:

    adapt_models_0_1: PASS adapt_slots: 22 of 22 slots reported by the firmware in 437125161.571 ns
    adapt_models_0_1: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449825161.571 ns after the processor's release
    adapt_models_2_0: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449849949.983 ns after the processor's release
    152 passed, 0 failed

After every slot of both lines the RTL equals the model replaying that slot's captures, all 25 captures of each
line were used, and all 18 checks per line accepted. The times above are those of release 1.0 to the
picosecond, and all 98 files that the two lines wrote (captures, slot states, the event log and the DAC words)
are byte-identical to those of release 1.0's run on 570eea7. The ACPR at the pins is therefore release 1.0's
table in runs/tb-adapt.md: every capture within 0.48 dB of the model through the same observation path, and the
last capture of antenna 0 of 0_1 at −69.29 / −69.09 dBc (tb/top/loop_acpr.py, run again here). The receivers'
rework moved no sample, no cycle and no host access of the closed loop.

