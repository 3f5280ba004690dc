# Release 1.0 runs

Release 1.0 is the RTL, firmware and constraints of 570eea7. The commits after it up to 6237273 change only
tests, flow checks, records and documents (`git diff 570eea7 6237273 -- rtl fw sim constraints flow/floorplan.py`
is empty); from the merge that follows, the link receivers' RTL differs (runs/pnr-grade7.md). Every run below
was made on 570eea7 or on d1aada1, which holds the same RTL, firmware and constraints plus the coverage list and
its per-file check. Figures of earlier commits appear only as comparisons and are named.

Against 2064205 the release changes the RTL in five places: bb_train_req from a flop in its pad's IOLOGIC,
STATUS.obs_train_request from a registered copy of the release-state decode, the DAC link's training status from
the training_active flop, the RELEASE register and ID map version 3, and a misaligned JAL or JALR that no longer
writes its link register. The firmware is compiled at -Os (13,828 of 16,384 bytes, 2,556 free) and no longer has
the Sx floor.

## Summary

| Run | Command | Result |
|---|---|---|
| Place and route, grade 8, four seeds | `make pnr` | every clock met on all four seeds, no hold violation, all four packed |
| Crossings | `make crossings` (checker run directly on the four reports) | 2,380 crossing inputs per seed, all within bounds, 51 of 51 inputs with logic of several inputs argued |
| Bitstream of seed 1 | `make pnr` (ecppack) | SHA-256 8ac24592558a78b0ff2d3c5088fb01563bb6380e264b78f0d468941eb4dde08c; `make bitstream` in a fresh clone of c7b9420 gives the same hash |
| Long top-level list without the loops | `make tb-long` | 266 passed, 0 failed |
| Ten-iteration loops | `make tb-long-loops` | 152 passed, 0 failed: every slot of both lines bit-exact, 36 of 36 checks accepted, 48 banks read whole over the host port, ACPR at the pins within 0.48 dB of the model (below) |
| Closed-loop events | `make tb-events`, four lines in a second build | 242 passed, 0 failed over the 16 lines; two duplicates stopped on purpose in the first build (below) |
| Negative lists | `make tb-events-negative`, `make tb-readback-negative` | 2 of 2 and 1 of 1 failed as they must |
| Slip sweep | `make tb-slip` | 2,827 passed, 110 failed (the six-eclk slip, listed) |
| Coverage | `make coverage` (tests/cases/tb_coverage.list) | 286 passed, 0 failed, 96.8 % of lines (3,494 of 3,610), every file at 90 % or more |
| Four-state run | `make four-state` | 47 passed, 0 failed |
| Netlist smoke test | `make netlist-smoke` | 9 passed, 0 failed, 464.723 ns pin to pin, ID and RELEASE read from the netlist, processor running |
| Solver, long set | `make tb-solver-long` | 1,479 passed, 0 failed |
| Processor netlist | `make tb-cpu-netlist` | 10 passed, 0 failed |
| Out-of-context units | `make ooc ooc-solver ooc-meter`, `flow/ooc.sh cpu_system 62 N`, `flow/ooc.sh aligner 123 N`, `tb/link/timing.sh rx/obs/tx N` | every unit meets its clock on every seed; the DAC transmitter's T4 strobe path is 1.384 ns on seed 2 against 1.356 ns |
| Slot schedule under TDD | `make model-schedule` | longest step slot 17.89 ms |
| ACPR bar, model | `python3 -m dpd.loop --seed N [--check pairs]` | worst 0.12 dB (interleaved) and 0.13 dB (pair) |
| Interleaved check bar, model | `model/study/interleaved_check.py bar` | 0 misses, worst accepted step +0.12 dB |
| CI from a clean clone, empty HOME | `.ci/run` | passed at c7b9420 in 20 min 35 s, with the release runs on the machine |

## Place and route

`make pnr` in a worktree of d1aada1, four grade-8 seeds side by side. The same four runs made earlier from the
working tree of 570eea7 gave byte-identical configurations.

| Clock (constraint, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sample_clk (92.16) | 94.30 | 107.87 | 104.61 | 103.31 |
| adapt_clk (61.44) | 65.68 | 81.12 | 86.27 | 68.58 |
| ctrl_clk (46.08) | 53.01 | 56.37 | 55.92 | 55.52 |
| dac_sclk (122.88) | 199.52 | 200.64 | 185.46 | 170.85 |
| bb_sclk (122.88) | 136.61 | 131.72 | 130.38 | 125.63 |
| obs_sclk (122.88) | 135.61 | 124.01 | 133.48 | 123.24 |
| osc_clk (45) | 308.45 | 322.68 | 306.94 | 317.06 |

Seed 1 has the least room of the four on sample_clk (2.3 %) and adapt_clk (6.9 %), against 10 % and 26 % on
2064205. Its worst sample_clk path starts at a lag register of antenna 1 branch 5 at (47, 42) and spends 7.54 ns
of routing to (59, 53), and its worst ctrl_clk path runs from the instruction memory at (58, 22) through the
register file. The grade-7 run of this netlist is under Grade 7.

Utilization on seed 1 (flow/unit_utilization.py):

| Unit | estimate LUT / RAM / MULT | LUT4 | LUT RAM cells | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| LVDS links (3) | 4,500 / 3 / 0 | 3,830 | 448 | 3,027 | 0 | 0 |
| Actuators with shadow tables (2) | 12,000 / 32 / 64 | 9,553 | 0 | 6,884 | 32 | 64 |
| Feedback delay and gain alignment | 4,500 / 4 / 10 | 1,034 | 0 | 1,196 | 4 | 12 |
| Capture buffers | 1,000 / 64 / 0 | 758 | 0 | 1,172 | 64 | 2 |
| Covariance and cross-correlation array | 9,000 / 6 / 28 | 8,481 | 224 | 10,040 | 10 | 48 |
| Damped Cholesky solver and step | 7,000 / 8 / 8 | 11,865 | 392 | 7,944 | 8 | 18 |
| Table generator | 1,500 / 0 / 2 | 639 | 252 | 466 | 2 | 2 |
| Control processor, host port, protection | 5,000 / 10 / 0 | 2,832 | 448 | 1,392 | 10 | 0 |
| Interleaved meter (not in the table) | | 3,079 | 266 | 1,652 | 2 | 2 |
| Clocks, crossings, other | | 3,239 | 0 | 784 | 0 | 0 |
| Total | 44,500 / 127 / 112 | 45,310 | 2,030 | 34,557 | 132 | 148 |

runs/release-1.0-seed1.png is seed 1, in the colours of runs/pnr-route.md.

## Crossings

    2380 crossing endpoints, 51 with logic of several inputs in front of a synchronizer (51 argued) and 16 with logic of one input, crossings within bounds

The same line on each of the four seeds. bb_train_req is an `ioreg` row, and the rows of STATUS.obs_train_request
and the T9 training status have no logic in front of their synchronizers.

## Closed-loop events

`make tb-events` (three at a time) ran eleven of the sixteen lines. To finish within the session the other four
were started in a second build of the same tree, four at a time
(`TB_BUILD=build/tb-events-rest TB_LIST=<those four lines> tb/top/run.sh long 1`), and their copies in the first
run were stopped as they began. The first run therefore reports 192 passed and 2 failed, the two being
reset_solve and reset_generator cut off ("incomplete: no final count line"); every line ran to its end in one of
the two runs.

| Line | Result | Simulated, wall |
|---|---|---|
| adapt_event_feedback_loss | 20 passed, 0 failed | 95 ms, 3,384 s |
| adapt_event_rollback | 16 passed, 0 failed | 55 ms, 2,082 s |
| adapt_event_tdd | 16 passed, 0 failed | 57 ms, 1,649 s |
| adapt_event_rollback_tdd | 25 passed, 0 failed | 58 ms, 1,506 s |
| adapt_event_rollback_tdd_pair | 25 passed, 0 failed | 56 ms, 1,523 s |
| adapt_event_tdd_pair | 18 passed, 0 failed | 59 ms, 1,404 s |
| adapt_event_rank | 12 passed, 0 failed | 17 ms, 462 s |
| adapt_event_baseband_loss | 16 passed, 0 failed (2 in its DAC check) | 21 ms, 682 s |
| adapt_event_reset_check | 15 passed, 0 failed | 74 ms, 2,441 s |
| adapt_event_reset_capture | 14 passed, 0 failed | 75 ms, 2,384 s |
| adapt_event_reset_accumulation | 15 passed, 0 failed | 74 ms, 2,349 s |
| adapt_event_reset_solve (second build) | 14 passed, 0 failed | 35 ms, 1,035 s |
| adapt_event_reset_generator (second build) | 14 passed, 0 failed | 35 ms, 1,038 s |
| adapt_event_reset_swap (second build) | 14 passed, 0 failed | 35 ms, 1,044 s |
| adapt_event_latency (second build) | 8 passed, 0 failed (43 samples, 464.723 ns, in all 273 windows over three slots and two swaps) | 55 ms, 1,596 s |

Every line gives the tally of its line in the 2064205 record. The firmware's slower code shows in the slot times
under TDD configuration 0:

    tdd_slot_times: step slots 17.39 and 14.25 ms, check slot 16.86 ms                           (meter)
    tdd_slot_times: step slots 17.39 and 14.25 ms, check slot 18.64 ms                           (pair)
    rollback_tdd_slot_times: step slots 17.42 and 14.26 ms, rollback slot 15.96 ms, 0 overruns    (meter)
    rollback_tdd_slot_times: step slots 17.42 and 14.26 ms, rollback slot 14.37 ms, 0 overruns    (pair)
    baseband_mute: DAC muted 215.658 ns after the gap began
    baseband_pa_drop: pa_en low 70.529 ns after the gap began
    baseband_recovery: PA enables back 151664.323 ns after the gap with 0 host accesses

On 2064205 the same slots took 17.15 and 14.03 ms (steps), 15.96 and 17.89 ms (checks that stepped) and 15.09
and 8.87 ms (rollbacks). The pair check's rollback slot grew most, by 5.5 ms; the line's checks still pass, and
why that slot grew was not traced. Every slot stays within 20 ms, and the pair check's check-and-step slot comes
within 0.6 ms of the 19.2 ms that the specification computes from the -O2 firmware.

## Out-of-context units

| Unit (clock, MHz) | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| actuator, sample clock (123) / table clock (82) | 179.63 / 130.51 | 180.44 / 135.92 | 169.35 / 125.61 |
| table generator (82) | 149.95 | 148.30 | 146.39 |
| aligner (123) | 185.43 | 190.26 | 186.95 |
| capture, sample (123) / adapt (82) | 192.09 / 180.54 | 186.67 / 171.06 | 209.34 / 194.33 |
| covariance array (82) | 105.63 | 100.93 | 111.83 |
| solver (82) | 103.96 | 99.83 | 97.87 |
| meter, sample (123) / adapt (82) | 158.88 / 192.53 | 165.34 / 179.89 | |
| processor (62) | 66.57 | 64.45 | 64.69 |
| baseband receiver, link_sclk (164) | 167.53 | 164.53 | 167.20 |
| observation receiver, link_sclk (164) | 173.43 | 167.73 | 173.55 |
| DAC transmitter, dac_sclk (122.88) | 252.78 | 260.62 | 267.17 |

The DAC transmitter placed alone keeps its T4 strobe paths within one VCO period (1.356 ns) on seeds 1 and 3
(1.111 and 1.140 ns) but not on seed 2 (1.384 ns). On its own pins nothing places the strobe's launch and capture
flops together, while the whole top fixes them in neighbouring tiles (flow/floorplan.py), where the crossing row
passes on all four seeds. The miss is listed in the README.

## Model runs

The bit-exact ACPR bar gives exactly the figures of runs/model-acpr-bar-interleaved.md and runs/model-acpr-bar.md
(worst bit-exact minus double 0.12 dB with the interleaved check, 0.13 dB with the pair check), and the interleaved
check's bar those of runs/model-interleaved-check-bar.md (no miss, worst accepted true change +0.12 dB). The
model's slot schedule gives 17.89 ms at worst, as before. The model's processor times are those of the -O2
firmware, so the schedule does not show the -Os firmware's longer slots that the pins show above.

## Ten-iteration loops

The first start of `make tb-long-loops` on 570eea7 ran beside every other run of this record, at a machine load
of 11 to 16, slowed from about 8.6 to 12 minutes a slot and was stopped after slot 15 of 22 when the session's
time ran out. A replay of its dumps by hand (`tb/top/check_loop.py`) showed slots 1 to 15 of both lines
bit-exact. The lines were then run again from the start in a worktree of 570eea7, with only later trees' place
and route and simulations beside them:

    adapt_models_0_1: PASS adapt_slots: 22 of 22 slots reported by the firmware in 437125161.571 ns
    adapt_models_2_0: PASS loop_full_readback: 24 of 24 banks read whole over the host port, the last done 449849949.983 ns after the processor's release
    152 passed, 0 failed

After every slot of both lines the RTL equals the model's replay of that slot's captures, every one of the 18
checks of each line accepted, and every capture at the pins lies within 0.48 dB of the model's figure through the
same observation path. With the observation noise taken out, the PA outputs reach −75.47 dBc (PA 0), −69.88 dBc
(PA 1, nine steps), −54.96 dBc (PA 2) and −77.03 dBc (PA 0, nine steps). The table and the slot-by-slot figures
are in runs/tb-adapt.md.

## Grade 7

Grade 7 is not part of this release. One grade-7 run of seed 1 (`SPEED=7 flow/pnr.sh 1`) was made on the same
netlist beside the first grade-8 runs: sample_clk 94.10, adapt_clk 68.59, ctrl_clk 46.81 and dac_sclk 149.52 MHz
meet, bb_sclk 117.15 and obs_sclk 114.52 MHz miss.
