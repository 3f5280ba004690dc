# Smoke test of the synthesized netlist

The release asks for the testbench's smoke test to pass on the synthesized netlist. tb/netlist/run.sh takes the
JSON netlist of synth_ecp5 (or runs flow/synth.sh itself), writes it with write_verilog under the name
dpd_top_netlist, and builds the top-level testbench of tb/top around it with Verilator. A wrapper in tb/netlist
gives the netlist the name dpd_top, which tb_top instantiates, so tb/top is used unchanged.

## Cell models

Yosys's installed ECP5 library (/usr/local/share/yosys/ecp5/cells_sim.v) is read in place for LUT4,
TRELLIS_FF, CCU2C and TRELLIS_DPR16X4. DP16KD is a blackbox there, so ours in tb/netlist/netlist_cells.sv
models exactly the configurations that the Yosys block RAM mapping writes and stops the simulation on any other
parameter setting. MULT18X18D and the I/O and clock primitives come from sim/ecp5, as in the RTL simulation. The
script fails unless the library's DP16KD blackbox is the only module that ours replaces.

| cell | count at 07b888f | configurations modelled |
|---|---|---|
| DP16KD | 130 | both ports of one width (1, 9 and 18), READBEFOREWRITE or NORMAL, NOREG, asynchronous output reset, byte enables on the address pins at width 18; 36-bit pseudo-dual-port with port A writing and port B driving both outputs |
| MULT18X18D | 146 | the registered and unregistered configurations of sim/ecp5 |
| $_TBUF_ | 4 | the tristate of qspi_io, which synth_ecp5 leaves for nextpnr |

## Names that tb_top reaches into

tb_top reads and forces internal names of the RTL in tests outside the smoke list, and Verilator must resolve
every one of them, even in a test that does not run. Since the last netlist run the closed-loop, reset-edge and
table readback tests added many (the solver's state, the array and generator strobes, the links' alignment
state, the DAC link's buffer, the configuration crossing and the actuators' gain tables), and the netlist build
stopped on the first of them. The wrapper now declares each of these names with the width of the RTL signal, as
idle variables in named blocks (`buffers.y_bank[b].memory`, `antennas[a].gmp.branch[b].lane.gain_table`, and so
on). Clocks stay low and resets high, so the testbench's monitors on them never fire. The unconnected RTL copies
of capture and covariance that the wrapper held before are gone, and with them the RTL sources of the build.

## Smoke subset

The first run is the start of the actuator test of tb/top, cut at 520 us by the testbench's own time-out:
host_id, bring_up, latency, passthrough_latency_a0, passthrough_a0, passthrough_latency_a1 and passthrough_a1
must pass. The host brings the links up in that test, so the processor stays in reset there. A second run is
the start of the closed-loop test, cut at 2 ms: the host sets CPU_CONTROL.run, and pll_lock and cpu_running
must pass, with the firmware taken from the netlist's own instruction memory. Any failing line other than the
time-out fails either run.

We ran it on an export of 07b888f with the firmware built there, after flow/synth.sh (5 min):

    cd build/signoff/tree-07b888f && make firmware && flow/synth.sh && tb/netlist/run.sh --json build/top/dpd_top.json

    netlist testbench ready after 3732 s
    PASS host_id: ID reads 44504402
    PASS bring_up: links aligned, DAC confirmed, PA enabled after 430030.000 ns
    PASS latency: 464.723 ns pin to pin (43 samples), limit 1500 ns
    PASS passthrough_a0: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    FAIL timeout: test actuator still running at 520.0 us
    netlist simulation of 520 us took 230 s, total 3962 s
    7 passed, 0 failed

The RTL gives the same figures on the same commit (the long run's actuator test: 464.723 ns, 43 samples, 877
words equal on both antennas). The run with the processor:

    tb/netlist/run.sh --json build/top/dpd_top.json    # with the processor run, the netlist build kept

    netlist testbench up to date
    PASS pll_lock: PLL lock seen in STATUS
    PASS cpu_running: CPU_STATUS shows the processor running after CPU_CONTROL.run
    FAIL timeout: test adapt still running at 2000.0 us
    netlist simulation of 2000 us took 851 s, total 1257 s
    9 passed, 0 failed

| step | wall time |
|---|---|
| flow/synth.sh (65,222 cells, 27,124 LUT4, 31,439 TRELLIS_FF) | 303 s |
| write_verilog (44 MB) | 9 to 21 s |
| Verilator build of the netlist, -j 3, under the team's load | 2,494 to 3,899 s |
| actuator smoke, 520 us | 118 to 381 s |
| processor smoke, 2 ms | 513 to 994 s |

The build is kept while no input is newer than it, so a second run on the same netlist skips it. It took
713 s on the netlist of 6781b77, which had neither the solver nor the processor.

## Seen to fail

With `--negative` the script clears, with setparam before write_verilog, the 64 INITVAL words of antenna 0's
branch 0 table, so antenna 0 sends zeros where the pass-through table should give its samples, and those of the
eight EBR of the processor's instruction memory, so its first instruction is illegal and it halts. The run must
fail passthrough_a0 and still pass passthrough_a1, and it must fail cpu_running. The table part was run on the
netlist of 07b888f with the script of c6b18ea:

    netlist testbench ready after 3899 s
    FAIL latency: no DAC words equal to the pass-through output
    FAIL passthrough_a0: no run of 32 DAC words equal to table set 0
    FAIL passthrough_latency_a1: 464.723 ns (43 samples), before 0.000 ns (0 samples)
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS negative_netlist: the cleared table failed passthrough_a0 and left antenna 1 passing
    1 passed, 0 failed

The whole negative run, both clearings, was then made with the script of this commit, written to its own
folder (build/signoff/netlist-negative2) because the table-only run was still using the first:

    netlist testbench up to date
    FAIL passthrough_a0: no run of 32 DAC words equal to table set 0
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS pll_lock: PLL lock seen in STATUS
    FAIL cpu_running: CPU_STATUS shows the processor running after CPU_CONTROL.run
    FAIL timeout: test adapt still running at 2000.0 us
    PASS negative_netlist: the cleared table failed passthrough_a0 and left antenna 1 passing
    PASS negative_netlist_processor: the cleared instruction memory failed cpu_running
    2 passed, 0 failed

Its build took 2,494 s. In negative mode the script still prints its netlist_actuator and netlist_adapt lines
for the failing checks before the two verdicts, which alone decide the result. The sign-off run was repeated
with the script of this commit on the kept build and gave the same 9 passed, 0 failed (actuator part 118 s,
processor part 563 s).

## Run at 649c9ff

The netlist of 649c9ff (`flow/synth.sh`, 28,878 LUT4, 34,563 TRELLIS_FF, 6,857 CCU2C, 290 TRELLIS_DPR16X4,
148 MULT18X18D and 132 DP16KD) first failed to build in two ways, both in the testbench and the script:

- tb_top now reaches into five more RTL names (capture_start_ready, covariance_busy, meter_done, meter_failed,
  meter_busy_antenna), which the wrapper did not declare, so Verilator stopped with six errors. The wrapper
  declares them now.
- The pad output registers are OFS1P3DX cells since 98fdccd. cells_sim.v declares OFS1P3DX itself, so our model
  of it in sim/ecp5 was a second module of that name, and the script failed with `duplicate modules DP16KD ...
  OFS1P3DX (sim/ecp5/OFS1P3DX.sv over .../cells_ff.vh)`. The netlist holds those registers as TRELLIS_FF, so
  our OFS1P3DX model is left out of the netlist build.

    tb/netlist/run.sh --json build/top/dpd_top.json

    netlist testbench ready after 1237 s
    PASS latency: 464.723 ns pin to pin (43 samples), limit 1500 ns
    PASS passthrough_a0: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS pll_lock: PLL lock seen in STATUS
    PASS cpu_running: CPU_STATUS shows the processor running after CPU_CONTROL.run
    netlist simulation of 2000 us took 300 s, total 1622 s
    9 passed, 0 failed

The negative run on the same netlist, in its own folder, catches both clearings:

    tb/netlist/run.sh --negative --json build/top/dpd_top.json

    netlist testbench ready after 1072 s
    FAIL passthrough_a0: no run of 32 DAC words equal to table set 0
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    FAIL cpu_running: CPU_STATUS shows the processor running after CPU_CONTROL.run
    PASS negative_netlist: the cleared table failed passthrough_a0 and left antenna 1 passing
    PASS negative_netlist_processor: the cleared instruction memory failed cpu_running
    2 passed, 0 failed

## Not checked

- Only the start of two tests runs on the netlist. Table swaps, resets, link faults, drift, the capture, the
  array, the solver and a slot of the firmware are not run there.
- The processor run ends before the first state dump is compared with the tables, because the wrapper's gain
  table names hold no data. Its firmware is past reset and running, but its bring-up is not checked on the
  netlist.
- The simulation has no delays. It checks the function of the netlist, not its timing.
- DP16KD is our own model, not a vendor's, so an error in it that matches an error in our reading of the cell
  would go unseen.

## Repeat at 2064205

`make netlist-smoke` in a worktree of 2064205 first failed to build the netlist testbench: the whole-bank reader
of 06b2795 watches the table write strobes, generator_busy and the readback refusal, which the netlist wrapper
did not declare (6 Verilator errors, 0 passed, 1 failed). e73af72 declares them idle like the wrapper's other
names. With that wrapper copied into the worktree the run gave 9 passed, 0 failed (the two expected time-outs
aside), 1,496 s in all, 1,122 s of it the build:

    PASS passthrough_a0: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS latency: 464.723 ns pin to pin (43 samples), limit 1500 ns
    PASS cpu_running: CPU_STATUS shows the processor running after CPU_CONTROL.run

The negative run (`tb/netlist/run.sh --negative`) was not repeated.
