# Smoke test of the synthesized netlist

The release asks for the testbench's smoke test to pass on the synthesized netlist. tb/netlist/run.sh takes the
JSON netlist of synth_ecp5 (or runs flow/synth.sh itself), writes it with write_verilog under the name
dpd_top_netlist, and builds the top-level testbench of tb/top around it with Verilator. A wrapper in tb/netlist
gives the netlist the name dpd_top, which tb_top instantiates, so tb/top is used unchanged.

## Cell models

Yosys's installed ECP5 library (/usr/local/share/yosys/ecp5/cells_sim.v) is read in place for LUT4,
TRELLIS_FF, CCU2C and TRELLIS_DPR16X4. It has no behaviour for two cells that the netlist uses: DP16KD is a
blackbox in cells_sim.v, and MULT18X18D is only in the blackbox file cells_bb.v. MULT18X18D comes from sim/ecp5,
where the actuator's registered multipliers already need a model. DP16KD is ours, in tb/netlist/netlist_cells.sv,
for exactly the configurations that the Yosys block RAM mapping writes, and it stops the simulation on any other
parameter setting:

| cell | count | configurations modelled |
|---|---|---|
| DP16KD | 112 | both ports of one width (1, 9 and 18 are used), READBEFOREWRITE or NORMAL, NOREG, asynchronous output reset, byte enables on the address pins at width 18; 36-bit pseudo-dual-port with port A writing and port B driving both outputs |
| $_TBUF_ | 4 | the tristate of qspi_io, which synth_ecp5 leaves for nextpnr |

The data layout of a 36-bit word was taken from the netlist: the first 18-bit words of INITVAL_00 of the psi ROM
are the low and high halves of ROM word 0 of rtl/gen/psi_rom.hex (0x29120, 0x14191). The I/O and clock
primitives come from sim/ecp5, as in the RTL simulation. Our DP16KD is compiled before cells_sim.v, and the
script fails unless that blackbox is the only module that ours replaces (cells_sim.v also includes its own
flip-flop and I/O wrappers twice, which Verilator reports as duplicates of themselves and which are let pass).
The check caught two changes of the tree while this was built, an ECLKBRIDGECS model and a MULT18X18D model
added to sim/ecp5 while tb/netlist had its own, and both of ours were then dropped.

tb_top reaches into the RTL in tests outside the smoke list (dut.soft_reset, dut.ctrl_rst and memories of
dut.buffers and dut.array). The wrapper declares the two signals and holds idle, unconnected RTL instances of
capture and covariance under those names, so tb_top compiles. No smoke check reads them.

## Smoke subset

The run is the start of the actuator test of tb/top, cut at 520 us by the testbench's own time-out, and these
seven checks must pass: host_id, bring_up, latency, passthrough_latency_a0, passthrough_a0,
passthrough_latency_a1 and passthrough_a1. Any other failing line than the time-out fails the run.

We ran it on an export of commit fce5421, with synthesis:

    git archive fce5421 | tar -x -C build/signoff/netlist-tree
    cd build/signoff/netlist-tree && tb/netlist/run.sh

    netlist build/signoff/netlist/dpd_top.json written as build/signoff/netlist/netlist.v in 140 s
    netlist testbench ready after 853 s
    PASS host_id: ID reads 44504401
    PASS bring_up: links aligned, DAC confirmed, PA enabled after 430030.000 ns
    PASS latency: 464.723 ns pin to pin (43 samples), limit 1500 ns
    PASS passthrough_latency_a0: 464.723 ns (43 samples), before 464.723 ns (43 samples)
    PASS passthrough_a0: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS passthrough_latency_a1: 464.723 ns (43 samples), before 464.723 ns (43 samples)
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 43 without input
    PASS qspi_cut_word: ALIGN_DELAY reads 37 after 5 of 8 nibbles of 100, written 37 before
    PASS layout: 16 lag writes, ALARM 00000000
    FAIL timeout: test actuator still running at 520.0 us
    PASS pa_enable_while_dac_trains: 4096 DAC training frames, PA enables low in all
    netlist simulation of 520 us took 66 s, total 919 s
    7 passed, 0 failed

The RTL gives the same figures on the same commit (`tb/top/run.sh short 1 actuator` in the same export:
464.723 ns, 43 samples, 877 words equal on both antennas, 35 passed, 0 failed). A first run on the shared
checkout an hour earlier, before the actuator registered its multipliers, gave 452.516 ns and 42 samples on the
netlist, the same as the RTL then.

## Run time

| step | wall time |
|---|---|
| flow/synth.sh and write_verilog (skipped with --json) | 140 s |
| Verilator build of the 26 MB netlist, -j 3 | 713 s under the team's load |
| simulation of 520 us | 66 s |
| whole run | 919 s, about 15 min |

The build is kept while no input is newer than it, so a second run on the same netlist takes about a minute.

## Seen to fail

With `--negative` the script clears the 64 INITVAL words of antenna 0's branch 0 table in the netlist
(setparam before write_verilog), so antenna 0 sends zeros where the pass-through table should give its samples.
The run must then fail passthrough_a0 and still pass passthrough_a1. On the earlier netlist:

    FAIL latency: no DAC words equal to the pass-through output
    FAIL passthrough_a0: no run of 32 DAC words equal to table set 0
    FAIL passthrough_latency_a1: 452.516 ns (42 samples), before 0.000 ns (0 samples)
    PASS passthrough_a1: 877 DAC words equal to the model with table set 0, 0 differ, 42 without input
    PASS negative_netlist: the cleared table failed passthrough_a0 and left antenna 1 passing

## Rerun at 6781b77

After the actuator's multipliers became registered MULT18X18D instances, the run was repeated on a clean export of
6781b77 (`flow/synth.sh && tb/netlist/run.sh --json build/top/dpd_top.json`, 28 min 32 s of CPU). The seven checks
pass with the same latency as the RTL, 464.723 ns (43 samples). As before, the run ends on the testbench's own
520 µs time-out, which the script expects.

## Not checked

- Only the start of one test runs on the netlist. Table swaps, resets, link faults, drift and the capture are not
  run there.
- The negative run was not repeated on fce5421.
- The simulation has no delays. It checks the function of the netlist, not its timing.
- DP16KD is our own model, not a vendor's, so an error in it that matches an error in our reading of the cell
  would go unseen.
