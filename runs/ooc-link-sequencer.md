# Link receivers: sequencer and lane depth on grade 7

After the grade-7 changes of runs/pnr-grade7.md, the baseband receiver alone on grade 7 still missed its 164 MHz
link_sclk target on every seed, and in the whole top (grade 7 seed 1 of d80e171) bb_sclk reached 124.53 MHz
against 122.88, on a path from a sequencer flop of link_rx_align through eight LUT levels into another sequencer
flop (1.92 ns logic, 6.11 ns routing). This run cut the logic depth of the receiver in three commits, each
with the receiver's outputs on their old cycles.

Synthesis maps with ABC9, which relaxes every cone to the depth of the deepest cone in the netlist when that
saves area. In the whole top the processor's fetch loop sets that depth, so a sequencer flop whose input cone
holds 30 signals came out eight or nine levels deep, although four would do. The work therefore shrinks the
input cones of the link-domain flops rather than only their shortest depth. The cones and depths quoted below
were counted with a script over the synthesized netlists (not committed).

## Changes

| Commit | Change |
|---|---|
| 1e01ff7 | Lane: the nibble delay line is loaded at the stage of the wanted delay and read at its end. The training match is registered as the newest nibble and the twelve bits before it, and training_early is their AND. |
| f264be7 | Sequencer: the slip, deskew, verify and last-centring checks are registered one cycle early with their own state condition, the case statement keeps only the state changes, and the other registers take the events alone. Timer flags valid in the state that reads them, the timer held at zero in TRAINED and RUN, the centring compare registered (behind), the deskew fit and the narrow-eye flag gathered per group of three lanes. Lane: the undelayed nibble chosen by a register (direct), repeat_error from the registered nibbles. Vernier: steps and pair sum as gates, decode, first_third and the phase wrap as tables. |
| eddd448 | Receive FIFO: the Gray write pointer one step ahead is a register, so the full flag compares registers only. |

Two changes move internal values without a visible effect. The timer is held at zero in TRAINED and RUN,
which never read it, and every way out of them restarts it or passes SCAN_START. The lane's direct select and
its delay line follow nibble_delay up to three cycles late, and the alignment reads a lane eight cycles or
more after setting it. Every other new flop equals the expression it replaces in the cycles it is read, and
each has an assertion that a planted fault was seen to trip (listed in the commit messages).

## Results

Fmax of link_sclk in MHz, `SPEED=7 tb/link/timing.sh rx|obs N`, target 164.04 MHz. Misses are in bold.

| Tree | baseband 1 | baseband 2 | baseband 3 | observation 1 | observation 2 | observation 3 |
|---|---|---|---|---|---|---|
| d80e171 (before) | **154.01** | **156.69** | **154.61** | 170.39 | **160.21** | 167.48 |
| 1e01ff7 | 172.27 | 165.37 | 168.58 | 171.03 | 166.06 | 177.90 |
| f264be7 | 180.64 | 167.42 | 190.59 | 186.19 | 168.69 | 190.08 |
| eddd448 | 185.36 | 184.54 | 199.44 | 214.22 | 215.84 | 203.50 |

The before figures were run again at d80e171 and equal those of runs/ooc-grade7.md. Every run reports sample_clk
met (156.81 MHz or more against 92.17) and no hold violation. On eddd448 all three baseband seeds are limited by
the lane's own path, from the gearing's IOLOGIC output through the bit delay, the nibble select and the
nibble compare into nibble_match, four LUT levels with 3.7 to 4.1 ns of routing, of which 1.2 to 1.5 ns is the
first hop out of the pad:

    Info:   clk-to-q  0.50  0.50 Source bb_d_p[11]$tr_io$IOL.RXDATA1
    ...
    Info:      setup  0.00  5.42 Source baseband.link.lanes[11].receiver.training_early_LUT4_Z_D_TRELLIS_FF_Q_1.DI
    Info: 1.33 ns logic, 4.09 ns routing

The observation receiver's worst path on seed 3 is the vernier's decode table into fall_value (4.91 ns).

A first version of f264be7 moved the state changes out of the case statement as well. FSM extraction then gave
every one-hot state bit every event as an input (up to 42 signals per bit), and the baseband receiver fell to
162.63, 164.55 and 153.37 MHz, with the state logic on seed 2's worst path. The state changes went back into
the case statement, where each event is decoded with its own state, and the largest state-bit cone fell to 23.

## Whole top

`flow/synth.sh` and `SPEED=7 flow/pnr.sh N` in a copy of each tree, with the release floorplan and constraints.

Fmax in MHz. Misses are in bold.

| Netlist, grade 7 seed | sample_clk (92.16) | adapt_clk (61.44) | ctrl_clk (46.08) | bb_sclk (122.88) | obs_sclk (122.88) | dac_sclk (122.88) |
|---|---|---|---|---|---|---|
| d80e171, 1 | 92.52 | 68.77 | 47.82 | 124.53 | 139.74 | 159.67 |
| eddd448, 1 | **77.63** | 64.86 | 49.52 | 164.85 | 156.20 | 151.42 |
| d80e171, 2 | **79.66** | 68.91 | 47.45 | 143.27 | 136.67 | 145.58 |
| eddd448, 2 | **91.20** | **49.74** | 50.56 | 159.69 | 146.50 | 136.67 |

d80e171 seed 1 gives the 124.53 MHz and the 1.92 ns of logic of the path described above exactly. Both receive
clocks gained on both seeds, bb_sclk by 11 to 32 % and obs_sclk by 7 to 12 %, but neither seed of eddd448 meets
every clock. No hold violation was reported.

Deepest link-domain cone in the whole-top netlist, in LUT levels (carry chains counted as one level):

| Netlist | bb_sclk | obs_sclk |
|---|---|---|
| d80e171 | 8 (sequencer), 8 (FIFO full flag) | 9 (sequencer), 6 (FIFO full flag) |
| eddd448 | 7 (vernier decode), 6 (deskew groups, phase drift), 5 (sequencer) | 7 (vernier decode), 6, 5 (sequencer) |

On eddd448 seed 1 the worst bb_sclk path runs from the vernier's phase through the phase drift check into the
fault flags of the sequencer (six LUT levels, 1.50 ns logic, 4.57 ns routing), and obs_sclk from the falling-edge
synchronizer through the vernier's decode into fall_value (seven levels, 6.40 ns). On seed 2 bb_sclk runs from a
deskew group flag into the state logic (6.26 ns).

The misses are in units whose RTL did not change, each on a single long net, the same kind of miss that
runs/pnr-grade7.md records for these clocks on other netlists:

    eddd448 seed 1, sample_clk: capture buffers, valid_delay into the enable of retry_count, one net of 6.41 ns
    eddd448 seed 2, adapt_clk: capture read address into buffers.y_bank[6], one net of 15.19 ns
    eddd448 seed 2, sample_clk: the DAC link's sample reset copy into an eclk_stop register, 10.15 ns of routing
    d80e171 seed 2, sample_clk: meter square lane 0, 10.49 ns of routing

Changing the receivers moves the placement of the whole die, so these runs neither show that the receiver
change caused the misses nor that it did not. The grade-7 closure of the sample and adapt domains remains as
runs/pnr-grade7.md leaves it.

## Size

Each receiver synthesized alone in its timing top (tb/link/timing.sh):

| Top | LUT4, release 1.0 / d80e171 / eddd448 | TRELLIS_FF, release 1.0 / d80e171 / eddd448 |
|---|---|---|
| baseband receiver | 1,639 / 1,701 / 1,669 (+1.8 %) | 1,668 / 1,735 / 1,767 (+5.9 %) |
| observation receiver | 1,020 / 994 / 1,024 (+0.4 %) | 1,018 / 1,061 / 1,081 (+6.2 %) |

The percentages are against release 1.0.

## Tests

tb/link gave its 54 expected results on every tree above. Its logs at eddd448 equal those of d80e171 line for line, apart from
the simulator's own report lines. The short top-level list (`TB_BUILD=build/tb-short tb/top/run.sh short 1`)
gave 183 passed, 0 failed at eddd448 and at d80e171, and its output is the same line for line on both trees,
including every latency (464.723 or 464.724 ns after each reset and retrain), the bring-up time, the link and
arrival phases of the reset-edge tests and the alarm figures.

## Not run or not checked

- Grade 8 was not run on these trees, alone or in the whole top.
- The whole top was placed on grade 7 seeds 1 and 2 only, and the crossing check, the long list, coverage, the
  netlist and four-state runs were not run.
- The vernier's decode table is now the deepest link-domain cone in the whole-top netlist (seven levels for a
  function of six inputs), because ABC9 relaxes it. A register stage there would move the link phase by a
  cycle, and a narrower table (two bits for the steps, the third of the first sample registered directly) was
  not tried.
- The plant of timer_hold needed a stuck test of 8 µs in the plant's copy of the testbench, because no test of
  tb/link holds FAIL for its full 256 cycles.
