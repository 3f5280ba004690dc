# Line coverage of the top-level testbench

The release needs the top-level testbench to cover 90 % of the RTL's lines. The coverage mode of tb/top/run.sh
builds dpd_top with Verilator's --coverage-line, runs every test of the short list, the closed-loop update
(adapt) included, and tb/top/line_coverage.py counts the lines of rtl/ in the lcov file that
verilator_coverage writes from the simulations. We ran it on an export of 07b888f, so that edits in progress in
the shared checkout could not enter the build, one simulation at a time:

    git archive 07b888f | tar -x -C build/signoff/tree-07b888f
    cd build/signoff/tree-07b888f && make firmware && TB_BUILD=build/signoff-tb/coverage TB_JOBS=1 tb/top/run.sh coverage 1

It took 87 min, of which 48 min were the closed-loop test. Every check passed:

    adapt: PASS adapt_slots: 1 of 1 slots reported by the firmware in 24597780.000 ns
    adapt.loop: PASS loop_slot_1: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
    PASS line_coverage: 3093 of 3209 lines of rtl/ hit, 96.4 %, target 90 %
    182 passed, 0 failed

| commit | units in the top | lines hit | coverage | checks |
|---|---|---|---|---|
| d005082 | links, actuators, capture, array, generator, control | 1,804 of 1,897 | 95.1 % | 139 passed, 0 failed |
| 07b888f | the same, with the aligner, solver, processor and firmware | 3,093 of 3,209 | 96.4 % | 182 passed, 0 failed |

The figure counts the lines that Verilator instruments, which are the lines holding statements. Declarations,
port lists and comments are not counted.

## Least covered files at 07b888f

line_coverage.py now lists the files from the least covered up, with the lines not hit. 25 of the 43 files are
fully covered.

| file | lines hit | share | lines not hit |
|---|---|---|---|
| rtl/adapt/covariance.sv | 274 / 301 | 91.0 % | 228-230, 283-290, 377-381, 387-394, 406-408 |
| rtl/adapt/solver_multiply.sv | 36 / 39 | 92.3 % | 100-102 |
| rtl/adapt/capture.sv | 123 / 133 | 92.5 % | 141-142, 185-188, 274-277 |
| rtl/ctrl/bus_crossing.sv | 40 / 43 | 93.0 % | 60-62 |
| rtl/ctrl/cpu/rv32_core.sv | 83 / 89 | 93.3 % | 225-226, 230, 282-284 |
| rtl/link/link_rx_align.sv | 210 / 221 | 95.0 % | 294-295, 323-325, 343-344, 362-364, 374 |
| rtl/link/link_rx.sv | 84 / 88 | 95.5 % | 279, 315-317 |
| rtl/adapt/aligner.sv | 66 / 69 | 95.7 % | 188-190 |
| rtl/link/link_tx.sv | 116 / 121 | 95.9 % | 186-189, 193 |
| rtl/actuator/actuator.sv | 72 / 75 | 96.0 % | 246-248 |
| rtl/ctrl/adapt_regs.sv | 292 / 303 | 96.4 % | 364, 366, 385, 387, 397, 418-420, 469, 479-480 |
| rtl/adapt/solver.sv | 612 / 630 | 97.1 % | 299-300, 361, 716-717, 746, 1108-1111, 1119-1122, 1154, 1159-1161 |

In covariance.sv most of the lines not hit are case branches of small functions (the branch lag select, the psi
order and tap select defaults) and the saturation of the error term, which no stimulus reaches. In capture.sv
the retry after a window under the power floor, the saturating retry count and a capture aborted from the
adaptation side do not run, so its failure paths are still untested at the pins. The processor never halts in
the closed loop, so the halt causes (misaligned fetch, illegal instruction, trap) are not hit in rv32_core.sv.
They are covered by tb/cpu. In bus_crossing.sv an access refused because the adaptation domain is in reset is not
reached. In the solver the lines not hit are the ends of a run with a flag (energy floor, a pivot below tau or not
positive, an exponent out of range), since the one update at the pins writes its step. tb/solver covers these.

The script was seen to fail on the same lcov file with a target above the figure and on a missing file:

    python3 tb/top/line_coverage.py .../coverage.info rtl/ 99.9
    FAIL line_coverage: 3093 of 3209 lines of rtl/ hit, 96.4 %, target 99.9 %
    python3 tb/top/line_coverage.py /nonexistent rtl/
    FAIL line_coverage: /nonexistent missing

## Not checked

- Only seed 1 and the short list were run. The long list, the ten-iteration closed loops and the negative mode
  were not run for coverage.
- Branch, toggle and expression coverage were not measured.
- The figure is Verilator's own line count. No second tool was used to count the lines.
- The meter and the other files added to the shared checkout after 07b888f are not in this figure.

## Run on a8753b4

`TB_JOBS=2 tb/top/run.sh coverage 1` on an export of a8753b4, which has the meter, the slip recovery, the array
abort and the routing changes in: 184 passed, 0 failed, 1,344 s of simulation at a machine load of about 5.

    PASS line_coverage: 3388 of 3597 lines of rtl/ hit, 94.2 %, target 90 %

The figure fell from 96.4 % because the meter came in with 254 lines of which the short list hits 183 (72.0 %):
no step is pending in the short list's one slot, so the meter never runs, and only its reset and idle lines are
reached. tb/meter covers it against the model. The array's abort lines (covariance.sv 149 to 153) are not hit,
because no slot of the short list is aborted; tb/adapt covers them. The rest of the files lie between 88.0 and
100 %, as in the run above.

Not run for coverage: the long list, the event lines and the ten-iteration loops.

## Closed loops on both antennas (RTL and firmware of 1554bae)

The short list's one slot steps antenna 0 and never checks, so the meter and the rollback were not measured.
`make coverage` now runs tests/cases/tb_coverage.list: the short list's lines, with the closed-loop line
replaced by adapt_both (four slots from the host's aligner setting, so each antenna steps, then checks its step
with the meter and steps again), and five lines of the event list: feedback loss, rollback under TDD with the
interleaved check and with the pair check, the adaptation reset in the solve stage, and the rank flag.

    TB_JOBS=4 make coverage

286 passed, 0 failed, every line's coverage.dat merged. The build took 6.8 min and the simulations 3,475 s of
wall time at four jobs, set by the feedback-loss line. Coverage slows the simulation to about 23 to 27 µs of
simulated time per second, against about 40 without it.

| Line | Checks | Simulated, wall | Lines hit only by this line |
|---|---|---|---|
| adapt_event_feedback_loss | 20 passed | 95 ms, 3,472 s | 12 (covariance.sv: the abort, the correlation rows of the aligner estimate after the restored link) |
| adapt_both | 11 passed, 5 in the replay | 77 ms, 3,058 s | 1 (meter.sv) |
| adapt_event_rollback_tdd | 25 passed | 57 ms, 1,831 s | 0 |
| adapt_event_rollback_tdd_pair | 25 passed | 51 ms, 1,631 s | 0 |
| adapt_event_reset_solve | 14 passed | 35 ms, 1,275 s | 0 |
| adapt_event_rank | 12 passed | 17 ms, 518 s | 6 (solver.sv, the rank flag) |
| capture, actuator, resets, reset_edges, link_faults, drift, loopback | 172 passed | 45 µs to 14 ms, 0 to 192 s each | 46 |

    adapt_both.loop: PASS loop_slot_3: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
      slot 3 antenna 0: meter -9.73 dB, accept, step
    adapt_both.loop: PASS loop_slot_4: banks, accepted flags, lambda, shift, aligner, 160 coefficients and 16 tables equal the model
      slot 4 antenna 1: meter -1.94 dB, accept, step
    PASS line_coverage: 3481 of 3597 lines of rtl/ hit, 96.8 %, target 90 % overall and per file, 0 files below it with 0 blocks waived, 0 errors

The rollback lines and the reset line hit no RTL line that the others miss. They stay in the list because they run
beside the two long lines and add no wall time, and because the rollback and the pair check are then measured
on their own paths. Without the feedback-loss line, covariance.sv would stay at 286 of 325 lines (88.0 %).

| file | lines hit | share |
|---|---|---|
| rtl/adapt/covariance.sv | 298 / 325 | 91.7 % |
| rtl/adapt/solver_multiply.sv | 36 / 39 | 92.3 % |
| rtl/ctrl/bus_crossing.sv | 40 / 43 | 93.0 % |
| rtl/ctrl/cpu/rv32_core.sv | 83 / 89 | 93.3 % |
| rtl/link/link_rx_align.sv | 217 / 228 | 95.2 % |
| rtl/adapt/aligner.sv | 67 / 70 | 95.7 % |
| rtl/link/link_tx.sv | 114 / 119 | 95.8 % |
| rtl/ctrl/adapt_regs.sv | 333 / 347 | 96.0 % |
| rtl/link/link_rx.sv | 104 / 108 | 96.3 % |
| rtl/adapt/meter.sv | 245 / 254 | 96.5 % |
| rtl/actuator/actuator.sv | 87 / 90 | 96.7 % |
| rtl/actuator/table_generator.sv | 91 / 94 | 96.8 % |
| rtl/ctrl/qspi_slave.sv | 95 / 98 | 96.9 % |
| rtl/adapt/capture.sv | 135 / 139 | 97.1 % |
| rtl/link/link_clock_monitor.sv | 37 / 38 | 97.4 % |
| rtl/ctrl/ctrl_regs.sv | 195 / 199 | 98.0 % |
| rtl/adapt/solver.sv | 618 / 630 | 98.1 % |
| rtl/adapt/solver_store.sv | 83 / 84 | 98.8 % |

The other 26 files are fully covered. The meter went from 72.0 % to 96.5 %.

### Per-file target and waived blocks

line_coverage.py now holds every file to the target as well as the total. For a file below it, the script
prints the lines not hit in blocks (runs with no hit line between them, under one always, assign, function or
named block) and fails unless each block is waived in tests/cases/coverage_exceptions.tsv. A row there gives the
file, a code snippet and the reason. The snippet must occur on exactly one line of the file and that line must be
in a block not hit, so a row follows its block when the file's lines move, and a row whose line is hit or gone
fails as stale. No file is below 90 % in this run, so the file holds no rows.

In covariance.sv 15 of the 27 lines not hit are `return` lines of small functions (error_component, lag_of,
psi_order, tap_at, operand) that do run. Verilator 5.046 gives no count to a `return` inside an if or case
branch of a function: a five-line module with two such functions, clocked 100 times through every branch, got 0
on each return line and full counts on the other lines. The module was run under /tmp and not kept. The same
holds for symmetric_saturate in meter.sv.

The check was seen to fail on the run's own lcov file with a stale row (the abort's `busy    <= 1'b0;` in
covariance.sv, which is hit), a row without its reason, and a target of 95 %, which put four files below it with
ten blocks unwaived. tests/flow/test_line_coverage.py does the same on small lcov files written in the test.

Not run for coverage: the ten-iteration loops, the other event lines, the slip sweep and the negative lists.
Only seed 1 was run.
