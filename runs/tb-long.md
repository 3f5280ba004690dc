# Top-level testbench, long run

The long list runs every test of the short list at release length: table set 2 loaded entry by entry through
the host port (8,192 entries, about 38 ms simulated), three rounds of the domain resets, 1 ms of drift, both
receive links running during accumulation, every capture and result word read through the host port, and the
reset-edge sweeps. Its two ten-iteration closed loops (adapt_models_0_1, adapt_models_2_0, 20 slots each) take
hours and were left out of this run.

## Run at 07b888f, every unit in

We ran the list without the two closed loops on an export of 07b888f, one simulation at a time, so that the
edits in progress in the shared checkout could not enter it:

    git archive 07b888f | tar -x -C build/signoff/tree-07b888f
    cd build/signoff/tree-07b888f && make firmware
    grep -v '^adapt_models' tests/cases/tb_long.list > ../long-without-models.list
    TB_LIST=$PWD/../long-without-models.list TB_BUILD=build/signoff-tb/long TB_JOBS=1 tb/top/run.sh long 1

The capture test is the longest of the list, so it ran as a second process of the same tree and list
(`TB_BUILD=build/signoff-tb/long-capture ... tb/top/run.sh long 1 capture`), and the first run's own capture
simulation was stopped once the second had a head start. The first run therefore reports capture as
incomplete, and its tally is 240 passed, 1 failed for that reason alone. The second process was paused twice
(SIGSTOP and SIGCONT) to keep three simulations on the machine, which does not change simulated time.

| Test | Checks | Failed | Wall time | Figures |
|---|---|---|---|---|
| loopback | 6 | 0 | under 1 min | |
| actuator | 38 | 0 | 74 min | set 2 through the host port, swaps 1 to 3, sample and adaptation resets, latency 464.723 ns (43 samples) pin to pin |
| resets | 128 | 0 | 10 min | three rounds of every domain reset and DAC retrain, reset edges of the adaptation and control domains |
| link_faults | 26 | 0 | 1 min | clock gap: DAC zero after 227 ns, pa_en low after 82 ns, back after 151.5 us with no host access; a one-eclk slip moves the latency to 460.655 ns |
| drift | 8 | 0 | 3 min | ±600 ps wander over 1 ms: 92,116 words equal on antenna 0 |
| reset_edges | 34 | 0 | 7 min | bb, obs, dac and sample resets swept against the first transfer |
| capture | 7 + 6 | 0 | 143 min, about 24 min of it paused | both captures and all 960 results of each equal the model, COV_CYCLES 786,849 |

    actuator: PASS swap_3_a0: 532 words on set 2, then from 40579597.637 ns 1797 on set 3, 0 on neither
    resets: PASS adapt_reset_edge: 24 reads and 24 writes, reset released one adapt_clk period later each step: 26 served, 22 refused (reads served to step 12, refused from 13; writes 12, 13), 0 inconsistent
    link_faults: PASS clock_slip_latency: 460.655 ns after the slip, 464.723 ns before: the input moved by one eclk cycle
    drift: PASS wander_data_a0: +-600 ps wander over 1000 us: 92116 words equal, 0 differ
    reset_edges: PASS reset_edges_bb: 8 releases one eclk period apart: 4 training frames served, 4 data frames refused, 0 inconsistent
    capture.check: PASS capture_low_covariance: 960 results at -20.0 dBFS RMS, layout ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0)): 960 equal the model
    capture.check: PASS capture_full_covariance: 960 results at -3.4 dBFS RMS, layout ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0)): 960 equal the model
    capture: 13 passed, 0 failed

Together the seven tests give 253 passed, 0 failed.

## Earlier runs

| commit | wall time | result | note |
|---|---|---|---|
| d3d7d45 | 48 min 29 s, three at a time | 206 passed, 5 failed | mute_value, clock_slip_recovery and its two stuck-lane checks, ctrl_reset_edge, all failing in the short runs of that tree too |
| 6781b77 | 71 min 22 s, three at a time | 219 passed, 0 failed | after the fixes of the control-domain reset edge, slip recovery, receive divider hold and registered multipliers |
| 07b888f | 110 min one at a time, 12 min of it the stopped capture, and 143 min for capture apart | 253 passed, 0 failed | every unit in, without the two closed loops |

## Not checked

- adapt_models_0_1 and adapt_models_2_0, the ten-iteration closed loops on three PA models, were not run (about
  6 hours each).
- Only seed 1 was run.

## Run at 649c9ff

The same list without the two closed loops, in a checkout of 649c9ff with four simulations side by side (the
ten-iteration runs, a netlist build and the out-of-context runs beside it):

    make firmware
    grep -v '^adapt_models' tests/cases/tb_long.list > build/tb/tb_long_without_loops.list
    TB_LIST=build/tb/tb_long_without_loops.list TB_JOBS=4 tb/top/run.sh long 1

253 passed, 0 failed in 2,330 s of simulation wall time.

| Test | Checks | Failed | Wall time |
|---|---|---|---|
| loopback | 6 | 0 | under 1 s |
| actuator | 38 | 0 | 19 min |
| resets | 128 | 0 | 3 min |
| link_faults | 26 | 0 | 15 s |
| drift | 8 | 0 | 44 s |
| reset_edges | 34 | 0 | 1 min |
| capture | 7 + 6 | 0 | 39 min |

    actuator: PASS swap_3_a0: 532 words on set 2, then from 40579597.637 ns 1797 on set 3, 0 on neither
    resets: PASS adapt_reset_edge: 24 reads and 24 writes, reset released one adapt_clk period later each step: 25 served, 23 refused (reads served to step 12, refused from 13; writes 11, 12), 0 inconsistent
    link_faults: PASS clock_slip_latency: 460.655 ns after the slip, 464.723 ns before: the input moved by one eclk cycle
    drift: PASS wander_data_a0: +-600 ps wander over 1000 us: 92116 words equal, 0 differ
    capture: PASS capture_full_covariance_done: COV_STATUS done after 12818970.000 ns, COV_CYCLES 786849
    capture.check: PASS capture_full_covariance: 960 results at -3.4 dBFS RMS, layout ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 0), (0, 2), (2, 0)): 960 equal the model

The figures are those of 07b888f except adapt_reset_edge, where writes are now refused from step 12 instead of 13
(25 served and 23 refused against 26 and 22). The check passes either way, because it wants every access served
or refused consistently. The adaptation domain's reset copies went in between the two runs, and the moved step
was not traced further. Verilator -O2 ran the capture test at 53 µs of simulated time a second.


## Run at e2c49dd

`make tb-long` on e2c49dd, whose list adds adapt_readback (one closed-loop update with the host's aligner setting,
after which the reader takes the bank that the slot wrote, all 4,096 entries, over the host port beside the running
loop) and whose QSPI master now serializes its callers. Three simulations at a time, with the two ten-iteration
lines and the TDD negative runs beside them:

266 passed, 0 failed in 2,110 s of simulation wall time. The seven tests of 649c9ff gave the same counts as
there (253), and adapt_readback 10 checks and 3 replay checks:

    adapt_readback: PASS loop_bank_readback_1_a0_b1: 4096 entries of antenna 0 bank 1 read over the host port in 12608256.000 ns against the table memories at the end of slot 1: 0 differ, 0 blocks read again after a refusal, 0 writes to the bank during the read
    adapt_readback.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model

`make tb-readback-negative` runs the same line with bit 0 of every expected GQ entry flipped and a coefficient
moved in the replay (tests/cases/tb_long_negative.list). It failed loop_bank_readback_1_a0_b1, loop_table_readback_1 and loop_slot_1
as required, 1 of 1 negative rows in 686 s at 2089bc7.

## Run at 2064205

The long list without the two ten-iteration lines, in a worktree of 2064205 (the pair check's capture bound in
the firmware, RTL as before), four at a time:

    grep -v '^adapt_models' tests/cases/tb_long.list > long_without_loops.list
    TB_JOBS=4 TB_BUILD=/var/cache/snezka-dpd/run-long TB_LIST=long_without_loops.list tb/top/run.sh long 1

266 passed, 0 failed, 2,195 s of wall time.

| Test | Passed | Failed | CPU time |
|---|---|---|---|
| loopback | 6 | 0 | under 1 s |
| actuator | 38 | 0 | 1,060 s |
| resets | 128 | 0 | 170 s |
| reset_edges | 34 | 0 | 60 s |
| link_faults | 26 | 0 | 15 s |
| drift | 8 | 0 | 47 s |
| capture | 13 (7 and 6 in its capture check) | 0 | 2,176 s |
| adapt_readback | 13 (10 and 3 in its loop replay) | 0 | 784 s |

`make tb-readback-negative` on the same worktree: the planted table mismatch made every targeted check of
adapt_readback fail (loop_bank_readback_1_a0_b1, loop_table_readback_1, loop_slot_1), 1 of 1.
