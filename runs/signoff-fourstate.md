# Four-state power-up run of dpd_top

The release asks for a short four-state run in Icarus that shows no unknown control output after reset.
tb/fourstate/tb_fourstate.sv drives dpd_top from power-up: ref_clk at 30.72 MHz, rst_n low from 1 ns to 200 ns,
both forwarded clocks and their lanes held low, spi_miso low and the QSPI lines pulled low while the host does not
drive them. Our ECP5 models from sim/ecp5 provide the PLL, the oscillator and the link primitives. The testbench
takes the instant at which the ctrl, sample, adapt, osc and DAC link resets have all ended, and from then on it
fails any checked signal that is X or Z at that instant or at any later change. Two sets are checked:

- the 28 control and DAC pins (pa_en, obs_sel, bb_train_req, host_alarm, the converter SPI and reset pins,
  dac_clk_p, dac_d_p and qspi_io), as before;
- 136 outputs of the 18 units in dpd_top (clocks and resets, both receive links, actuators, DAC link, protection,
  aligner, capture, array, solver, generator, adaptation registers, host port, processor, bus arbiter, bus
  crossing, control registers and the status and configuration crossings). A data word is checked only while
  its strobe is asserted (bus_rdata with bus_done, the processor's write data with a write, and so on).

Once the resets have ended, the host writes CONTROL.adapt_enable and starts a solver run (SOLVER_CONTROL = 1),
then sets CPU_CONTROL.run. The solver works on zero array results, which stand in for the EBR contents that the
bitstream loads, so its diagonal pass ends the run on the energy floor. The firmware then brings up the
converters (100 us of wake-up, then the DAC and ADC ID reads) and waits for the baseband link, which never
comes, so it polls STATUS and ALARM. The run lasts 150 us after the resets end, past the DAC link's training
(4,096 frames, 133 us). The negative run forces X for 1 ns onto the observation select register and the solver's
flag register, and both must be reported. run.sh runs both every time.

    tb/fourstate/run.sh              # sign-off run and its negative run
    tb/fourstate/run.sh --negative   # the negative run alone

## Icarus 13 and the solver

At 84e6647 the compile stopped inside Icarus:

    rtl/adapt/solver.sv:767: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()

The smallest construct that trips it is a member select of an element of an unpacked array of packed structs,
in any kind of process (`op_t stage [1:8]; assign p = stage[5].valid;`). The solver has three such arrays: the
operation pipeline `stage`, and the tag pipelines `convert_tag` and `load_tag` of the result reader. As packed
arrays of the same structs (`op_t [DEPTH:1] stage`) they index the same way and Icarus accepts them. The compile
then reached eleven conditional operators between two enum values (`kind = first ? stage[MUL_A - 1].kind :
stage[MUL_A].kind`, and the selects of x_source, y_source and sequence_state), which Icarus 13 refuses with
"This assignment requires an explicit cast". Each now carries a cast to its own enum type. Both changes are in
07b888f. The solver's testbench gives 189 of 189 on it, Verilator lint is clean and read_slang elaborates
dpd_top.

## Reset at time zero

With every unit under check, the first run on 07b888f failed in 7 of the 18 groups:

    FAIL fourstate_baseband_link: dut.bb_rst is ...X at 1204.4 ns
    FAIL fourstate_adapt_registers: dut.active_bank is ...X at 1204.4 ns
    FAIL fourstate_crossings: dut.status is ...1380X at 1204.4 ns
    FAIL fourstate_ctrl_registers: dut.bus_done ? dut.bus_rdata : 32'd0 is ...3180X at 138872.3 ns
    FAIL fourstate_processor: dut.cpu_pc is ...bXX at 139067.6 ns
    39 passed, 25 failed

Every reset synchronizer sets its chain on `posedge rst_in`. rst_n was low from time zero and the PLL's lock
output starts at 0, so the PLL reset term was 1 from time zero without an edge, and no chain was set. The
chains of the clocked domains were loaded at their first clock edge, but by then other flops had taken the X.
adapt_regs.swap was X at the first adapt_clk edge, so active_bank, which has no reset, kept the X. The receive
links have no clock in this run, so their reset stayed X and with it their sample-side alarms and phases,
STATUS, the arrival registers and the event crossings. The firmware read that STATUS and its PC went X on the
branch. A real flop is set by its level, so this is the simulation's time zero and not the design. The
testbench now holds rst_n high and the PLL reset term low for the first nanosecond, before any clock edge, so
both rise as edges. The receive links then stay in reset with a known state for the whole run.

| run | build | result |
|---|---|---|
| 84e6647, pins only | assertion in elab_expr.cc at solver.sv:767 | 0 passed, 1 failed |
| solver as packed arrays, casts missing | 11 "explicit cast" errors | 0 passed, 1 failed |
| solver of 07b888f in the shared checkout, pins only | builds | 28 passed, 0 failed |
| 07b888f, every unit, rst_n low from time zero | builds | 39 passed, 25 failed |
| 07b888f, every unit, resets asserted at 1 ns (e6d0025) | builds | 47 passed, 0 failed |

## Result at e6d0025 on 07b888f

The run was made on an export of 07b888f with the testbench of e6d0025, so that edits in progress in the shared
checkout could not enter it. It took 99 s for the sign-off run and 210 s with the negative run.

    every domain reset ended at 1204.4 ns (PLL lock 1)
    PASS fourstate_pa_en[0]: known from 1204.4 ns to 151204.4 ns, 0 changes, ends 0
    PASS fourstate_spi_sclk: known from 1204.4 ns to 151204.4 ns, 96 changes, ends 0
    PASS fourstate_solver: 12 outputs known from 1204.4 ns to 151204.4 ns, 133 changes, run done at 9749.3 ns, flag 1, 86 cycles
    PASS fourstate_processor: 8 outputs known from 1204.4 ns to 151204.4 ns, 4888 changes, running from 12899.3 ns, PC 00000138, halted 0, 3 SPI transfers
    PASS fourstate_aligner: 2 outputs known from 1204.4 ns to 151204.4 ns, 0 changes
    PASS fourstate_crossings: 8 outputs known from 1204.4 ns to 151204.4 ns, 1550 changes
    planted X on dut.registers.obs_select and dut.damped_solver.flag at 1205.4 ns
    PASS negative_fourstate: the planted X on obs_sel and on the solver flag were reported
    47 passed, 0 failed

The same run on an export of 6abac4c, which has the meter and the actuator's bank interleave in, gave 47
passed, 0 failed in 218 s, with the resets ending at 1,212.6 ns. The meter's own outputs are not in the checked
set yet.

pa_en stays low, bb_train_req and host_alarm high, as after any power-up. The DAC clock and lanes toggle
through the training words. The aligner's outputs stay at zero, because both links are in reset.

## Run on a8753b4

`make four-state` on an export of a8753b4 (the array abort, the meter deadline of 15 ms) failed its negative run
first: 46 passed, 1 failed. The planted X on dut.registers.obs_select showed under the control registers' outputs
but no longer at the obs_sel pin, because since 6ec383b the pin is driven by the pad's IOLOGIC output register,
which the CONTROL write loads beside obs_select. The negative run now plants the X on that pad register too.
With that change to tb/fourstate/tb_fourstate.sv the run gives 47 passed, 0 failed in 163 s:

    FAIL fourstate_obs_sel: x at 1213.6 ns (after reset end)          (negative run)
    PASS negative_fourstate: the planted X on obs_sel and on the solver flag were reported
    47 passed, 0 failed

Every one of the 28 pins and 18 units' outputs was known from the end of reset (1,212.6 ns) to 151.2 µs, with the
solver run and the processor started by the host as before.

## Not checked

- The receive links never leave reset, because their forwarded clocks are held. Their lane and alignment
  logic, the capture, the array's accumulation and a solver step are not exercised in four states.
- The solver runs on zero results and stops at the energy floor, so its factorization and step paths are not
  reached here.
- Signals are not checked during reset (before 1,204.4 ns). The requirement is after reset.
- The actuators' outputs y are checked, but they carry zeros because the baseband link is in reset.
- Our ECP5 models start their outputs at 0, not X, so an unknown that would come out of a real primitive's
  power-up is not modelled. Flops with an initial value (configuration values such as active_bank) start at
  that value, as the bitstream would load them.
- Icarus warns 307 times that a constant select in an always_comb makes the process sensitive to the whole
  vector, which costs simulation time only.

## Repeat at 2064205

`make four-state` in a worktree of 2064205 (firmware with the pair check's capture bound): 47 passed, 0 failed, 63 s of simulation. The processor ran from
12,899.3 ns, every unit's outputs were known from 1,212.6 ns to 151,212.6 ns, and the planted X on obs_sel and
the solver flag was reported. What is listed above as not checked still holds.
