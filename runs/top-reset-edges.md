# Host access at the end of a control-domain reset, and latency after a sample-domain reset

Two failures of the short top-level testbench are recorded here, with the lint failure that came with them. All
runs were made on exports of a commit (`git archive`), two simulations at a time, so that edits in progress in
the shared checkout could not enter the build.

## Access in the first cycle after a control-domain reset

    resets: FAIL ctrl_reset_edge: 30 reads began after the reset ended, 6 of them in its first ctrl_clk cycle, 6 wrong

The QSPI slave reset its CS_N synchronizer to "selected", so that a reset in mid-transaction waits for a real
deselect. A transaction whose CS_N fell in the first ctrl_clk cycle after the reset was then never seen to
start, and the slave ignored it as if it had been cut by the reset. The host read undriven IO (0 instead of the
ID word). The pin synchronizers now have no reset and keep following the pins through the reset, so at its end
the slave knows whether CS_N is already low. A transaction that began during the reset is still ignored until
CS_N rises, and one whose CS_N falls in the last cycle of the reset or later is served. The interface document
states the rule and the 260 ns a host must leave after the RESET.ctrl write.

| | before (ef2b6b1) | after (120122b) |
|---|---|---|
| ctrl_reset_edge (40 steps before, 28 after) | 30 reads after the reset, 6 in its first cycle, 6 wrong | 17 after, 5 in the first cycle, 0 wrong |
| ctrl_reset_access | pass | pass |
| four-state run, pins known after reset | 28 of 28 (four-state record) | 28 of 28, qspi_io[3:0] included |

The four-state run used the replacement link files of the four-state record, so it is not a sign-off run.

## Latency after a sample-domain reset

    actuator: FAIL after_sample_reset_latency_a0: 443.022 ns (41 samples), before 453.873 ns (42 samples)

The cause is in the receive link, not in the top level, the control blocks, the transmit link, the frame
counter or the actuator. After a sample-domain reset the baseband receiver restarts its CLKDIVF, which starts on
either eclk edge. The receiver aligns each frame to its nibble grid with zero to three bits of delay, so the two
divider phases take the first frame 4.07 ns apart. With the lanes unskewed that move crosses a sample edge, the
first word becomes visible one sample earlier (phase 2 instead of 0), the margin alarm is raised, and the host
moves BB_RELEASE to follow it. A trace of the same run:

    bring-up       divider skip 0, deskew start 2, first write 16,431 ps into the frame, visible at phase 0
    sample reset   divider skip 1, deskew start 0, first write 12,362 ps into the frame, visible at phase 2

| run | result |
|---|---|
| ef2b6b1, seed 1, lanes unskewed | 42 samples before the sample reset, 41 after |
| 7069ffc link files, seed 1, lanes unskewed (local testbench edit) | 43 before, 42 after |
| 7069ffc link files, seed 2, lanes unskewed (local testbench edit) | 42 before, 43 after |
| 120122b, seed 1, lanes skewed 0, 0.7 and 2.4 ns as committed | 43 before and after, 138 of 138 checks pass |

The committed testbench skews the lanes, which puts the arrival away from the sample edge, so the short run
passes although the fault is still there. A receiver that pulses CLKDIVF ALIGNWD until the earliest lane needs
two or three bits of delay takes every frame at the same position and gave 43 samples before and after on seeds
1 and 2 with unskewed lanes, and 138 of 138 with the committed testbench. That change belongs to the receive link
and is not in the repository yet, so the latency after a sample-domain reset stays a known issue.

## Lint

flow/lint.sh failed on five unused signals of dpd_top (the three link clocks, the TX ready output and the
actuators' bank-in-use outputs) and on bits 1:0 of the adaptation register bus address. The link clocks exist
only inside their link blocks, TX ready low always comes with DAC training, which the protection logic already
mutes on, and the bank in use is used inside the actuator, so those outputs are left unconnected. The two byte
address bits are waived on the port, because accesses are whole words. At 120122b:

    lint: verilator -Wall clean

## Not checked

- Only seed 1 of the short list, and seed 2 of the actuator test. The long run was not repeated.
- The QSPI change was not run on the synthesized netlist.
- The 260 ns host rule comes from counting the cycles of the RTL. The testbench sweeps the next transaction in
  4 ns steps and shows the boundary between ignored and served transactions, not the 260 ns figure itself.
