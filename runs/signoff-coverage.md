# Line coverage of the top-level testbench

The release needs the top-level testbench to cover 90 % of the RTL's lines. We ran the coverage mode of the
testbench on exports of two commits, so that edits in progress in the shared checkout could not enter the build,
with two simulations at a time.

    git archive d005082 | tar -x -C build/signoff/coverage-tree
    cd build/signoff/coverage-tree && TB_JOBS=2 tb/top/run.sh coverage 1

tb/top/line_coverage.py read the lcov file that verilator_coverage wrote from the six simulations of the short
list:

| commit | lines hit | coverage | checks | wall time |
|---|---|---|---|---|
| 579d5d6 | 1,788 of 1,881 | 95.1 % | 141 passed, 2 failed | 4 min 51 s |
| d005082 | 1,804 of 1,897 | 95.1 % | 139 passed, 0 failed | 7 min 28 s |

    PASS line_coverage: 1804 of 1897 lines of rtl/ hit, 95.1 %, target 90 %
    139 passed, 0 failed

The figure counts the lines that Verilator instruments with --coverage-line, which are the lines holding
statements. Declarations, port lists and comments are not counted, so 1,897 is well under the length of the RTL.

## Least covered files at d005082

| file | lines hit | share | lines not hit |
|---|---|---|---|
| rtl/adapt/capture.sv | 110 / 129 | 85.3 % | 141-142, 173-177, 181-188, 274-277 |
| rtl/adapt/covariance.sv | 261 / 288 | 90.6 % | 200-202, 240-247, 330-334, 340-347, 359-361 |
| rtl/ctrl/bus_crossing.sv | 39 / 42 | 92.9 % | 63-65 |
| rtl/ctrl/adapt_regs.sv | 203 / 217 | 93.5 % | 153, 160-161, 258, 260, 270, 291-293, 321-322, 331, 341-342 |
| rtl/link/link_rx_align.sv | 186 / 197 | 94.4 % | 270-271, 291-293, 302-303, 321-323, 333 |
| rtl/actuator/actuator.sv | 63 / 66 | 95.5 % | 198-200 |
| rtl/link/link_tx.sv | 116 / 121 | 95.9 % | 184-187, 191 |
| rtl/actuator/table_generator.sv | 91 / 94 | 96.8 % | 162-164 |
| rtl/ctrl/qspi_slave.sv | 95 / 98 | 96.9 % | 93, 135, 167 |
| rtl/link/link_clock_monitor.sv | 37 / 38 | 97.4 % | 81 |
| rtl/ctrl/ctrl_regs.sv | 152 / 155 | 98.1 % | 203, 217, 234 |
| rtl/link/link_rx.sv | 78 / 79 | 98.7 % | 296 |

The other 16 files are fully covered. In capture.sv the lines not hit are the capture deadline, the restart of a
capture after an invalid sample or a window under the power floor, the retry counter and a capture aborted by
the adaptation side, so none of the capture's failure paths runs in the short list. In covariance.sv most of
the lines not hit are the default branches of case functions (psi order, tap select), which Verilator counts
per line although every call takes another branch. In bus_crossing.sv the refusal of an access while the
adaptation domain is in reset is not reached in this list.

## Failures in the earlier run

At 579d5d6 two checks failed in the same simulations, and that coverage figure is counted over them as they
ran:

    link_faults: FAIL mute_value: 18 of 37 muted DAC words of antenna 0 are FFFFFFFF (idle frames), where the interface document has the DAC link send zeros
    resets: FAIL ctrl_reset_edge: 30 reads began after the reset ended, 6 of them in its first ctrl_clk cycle, 6 wrong

Both pass at d005082, after the interface document took the idle frames of a muted link and the QSPI pin
synchronizers were let run through a control-domain reset. A first attempt on commit e966425 did not build,
because tb/top/tb_tests.svh used ppm_offset before its declaration was committed
(`Can't find definition of variable: 'ppm_offset'`).

## Not checked

- Only seed 1 and the short list were run. The long list and the negative mode were not run for coverage.
- Branch, toggle and expression coverage were not measured.
- The figure is Verilator's own line count. No second tool was used to count the lines.
