# Four-state power-up run of dpd_top

The release asks for a short four-state run in Icarus that shows no unknown control output after reset.
tb/fourstate/tb_fourstate.sv drives dpd_top from power-up with its own minimal stimulus: ref_clk at 30.72 MHz,
rst_n low for 200 ns, both forwarded clocks and their lanes held low, the QSPI host idle (CS_N high, IO pulled
low by weak pull-downs) and spi_miso low. Our ECP5 models from sim/ecp5 provide the PLL, the oscillator and the
link primitives. The testbench takes the instant at which every domain reset that drives a checked pin (ctrl,
sample, adapt, osc and the DAC link's dac_rst) has ended, and from then on fails any of the 28 pins below that is
X or Z at that instant or at any later change:

pa_en[1:0], obs_sel, bb_train_req, host_alarm, spi_sclk, spi_mosi, spi_dac_cs_n, spi_adc_cs_n, dac_reset_n,
adc_reset_n, dac_clk_p, dac_d_p[11:0], qspi_io[3:0].

The run lasts 150 us after that instant, which covers the DAC link's training after its clock starts (4,096
frames, 133 us). The receive links stay in reset because their clocks are held, so the links' own bring-up with
traffic is not part of this run.

    tb/fourstate/run.sh              # sign-off run, the repository RTL as it is
    tb/fourstate/run.sh --negative   # a planted X on the observation select register must be reported

## Icarus 13 and the RTL

The first compile stopped on constructs that Icarus 13 does not support. Those in rtl/ctrl and rtl/top were
rewritten without a change of function (commit 0190a2f, Verilator lint unchanged, synthesis still passes):

| file | construct | rewrite |
|---|---|---|
| rtl/ctrl/ctrl_regs.sv:71-72 | unpacked array localparam (reset lags) | flat 24-bit vectors, since packed array parameters are not supported either |
| rtl/ctrl/ctrl_regs.sv:97 | `inside` | two comparisons |
| rtl/ctrl/qspi_slave.sv:102 | conditional operator between two enum values ("requires an explicit cast") | if and else |
| rtl/top/dpd_top.sv:134 | slice of a two-dimensional unpacked array on a port ("Array slices are not yet supported for continuous assignment") | one lag array per antenna |

The link blocks still stop the compile (line numbers at 0190a2f). They belong to another unit and were not
edited here:

| file:line | construct | Icarus 13 message |
|---|---|---|
| rtl/link/link_rx.sv:38 | `localparam logic [15:0] TRAINING [12] = '{...}` | sorry: unpacked array parameters are not supported yet |
| rtl/link/link_rx.sv:137 | `held <= '{default: '0};` | syntax error, Malformed statement |
| rtl/link/link_rx.sv:144 | `held <= '{word[1], word[2]};` (reached once line 137 compiles) | a positional pattern assigned to an unpacked array crashes Icarus 13 in a small test (segmentation fault) |
| rtl/link/link_rx_lane.sv:58 | `delay_line <= '{default: '0};` | syntax error, Malformed statement |
| rtl/link/link_tx.sv:37 | `localparam logic [15:0] TRAINING [12] = '{...}` | sorry: unpacked array parameters are not supported yet |
| rtl/link/link_tx.sv:263 | `outgoing <= '{default: '0};` | syntax error, Malformed statement |

So the sign-off command fails today:

    rtl/link/link_rx.sv:137: syntax error
    rtl/link/link_rx.sv:38: sorry: unpacked array parameters are not supported yet.
    ...
    FAIL build: Icarus cannot compile the design (messages above, build/signoff/fourstate/build.log)
    0 passed, 1 failed

## Run with the link files rewritten

To learn what the rest of the design does, we rewrote copies of the three link files in build/ with the same
function (a flat 192-bit training vector indexed by lane, and one assignment per element in place of each
assignment pattern) and passed them with `--replace`. Such a run prints its replacements and always exits
non-zero, so it cannot stand for the sign-off run.

    tb/fourstate/run.sh --replace build/signoff/fourstate/patched/link_rx.sv \
        --replace build/signoff/fourstate/patched/link_rx_lane.sv --replace build/signoff/fourstate/patched/link_tx.sv

    rst_n released at 200.0 ns
    every domain reset ended at 1192.2 ns (PLL lock 1)
    PASS fourstate_dac_clk_p: known from 1192.2 ns to 151192.2 ns, 73725 changes, ends 1
    PASS fourstate_pa_en[0]: known from 1192.2 ns to 151192.2 ns, 0 changes, ends 0
    ...
    28 passed, 0 failed
    NOTE not a sign-off run: 3 file(s) replaced

Every checked pin is known from the end of the last domain reset at 1,192.2 ns (PLL lock after 32 reference
edges, then three edges of each domain clock) to the end of the run, and the DAC clock and lanes toggle
throughout (the training words). pa_en stays low, bb_train_req high and host_alarm high (ALARM.restart is set
by the control reset and unmasked), as the specification has it after power-up. The simulation took 35 to 47 s
of wall time, depending on the load of the machine.

With `--negative` the testbench forces dut.registers.obs_select to X for 1 ns just after the reset end and
releases it, so the register keeps the X:

    planted X on dut.registers.obs_select at 1193.2 ns
    FAIL fourstate_obs_sel: x at 1193.2 ns (after reset end)
    PASS negative_fourstate: the planted X on obs_sel was reported

## Not checked

- The sign-off command itself has not passed, because of the link files above. It still stopped on them at
  fce5421.
- Pins during reset (before 1,192.2 ns) are not checked. The requirement is after reset.
- Our ECP5 models start their outputs at 0, not X, so an unknown that would come out of a real primitive's
  power-up state is not modelled.
- Icarus warns 78 times that a constant select in an always_comb makes the process sensitive to the whole
  vector. That costs simulation time only.
- The receive links with traffic, the QSPI host port in use and the converter SPI in use are not exercised.
