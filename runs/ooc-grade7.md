# Every unit alone on grade 7

Each unit was placed and routed alone on grade 7 with the tops, clock targets and seeds of its grade-8 runs, so
that the two grades can be compared seed by seed. The target of every clock is about a third above its clock in
the whole design (123 MHz for sample_clk, 82 MHz for adapt_clk, 62 MHz for ctrl_clk, 164 MHz for a receiver's
link_sclk), except the DAC transmitter, which is timed at its own dac_sclk of 122.88 MHz as on grade 8.

    make ooc-grade7

The target runs the unit targets again with SPEED=7 (ooc, ooc-solver, ooc-meter, ooc-cpu, ooc-link and the new
ooc-aligner), and each script puts its grade-7 runs into a grade7- folder beside those of grade 8. nextpnr ran at
most twice at a time, held by a lock around the nextpnr-ecp5 binary, and the seeds of a target waited for a free
slot. Every run was made at c5357ad, whose RTL, firmware and constraints are those of release 1.0 (570eea7), and
the figures of the three links are those of the link RTL at c5357ad. The whole target was run twice, at b67fc37
and at c5357ad, which differ only in the scripts' checks. Both gave the same Fmax on every run and clock, and the
processor's and the solver's critical paths are identical.

Grade 7 reaches 0.80 to 0.98 of the grade-8 Fmax of the same seed, 0.87 on average. Four units miss their
target on some seed: the processor on all three, both receivers on all three, and the solver on seed 2. Each of
them still meets its clock in the whole design (ctrl_clk 46.08 MHz, link_sclk 122.88 MHz, adapt_clk 61.44 MHz)
when placed alone.

## Results

The grade-8 figures are from runs/ooc-*-grade8.md, where the RTL is unchanged since their reruns at 649c9ff.
The processor core and the DAC transmitter changed after 649c9ff, so their grade-8 figures are those of release
1.0 (runs/release-1.0.md) on the same RTL as here. The meter has no record of its own and its grade-8 figures
also come from release 1.0. All figures are in MHz. Misses are in bold. Three grade-8 runs were repeated at
c5357ad with the scripts' default grade, beside the grade-7 runs, and gave the recorded figures exactly: the meter
(seeds 1 and 2), the solver's seed 2 (99.83 MHz) and the baseband receiver's seed 1 (167.53 MHz).

Actuator (target 123 MHz for clk, 82 MHz for table_clk):

| seed | clk, grade 7 | clk, grade 8 | table_clk, grade 7 | table_clk, grade 8 |
|---|---|---|---|---|
| 1 | 153.94 | 179.6 | 117.19 | 130.5 |
| 2 | 151.88 | 180.4 | 110.25 | 135.9 |
| 3 | 155.55 | 169.4 | 122.80 | 125.6 |

Table generator (target 82 MHz):

| seed | grade 7 | grade 8 |
|---|---|---|
| 1 | 126.28 | 149.95 |
| 2 | 131.58 | 148.30 |
| 3 | 129.43 | 146.39 |

Aligner (target 123 MHz):

| seed | grade 7 | grade 8 |
|---|---|---|
| 1 | 161.66 | 185.43 |
| 2 | 160.23 | 190.26 |
| 3 | 154.34 | 186.95 |

Capture buffers (target 123 MHz for sample_clk, 82 MHz for adapt_clk):

| seed | sample_clk, grade 7 | sample_clk, grade 8 | adapt_clk, grade 7 | adapt_clk, grade 8 |
|---|---|---|---|---|
| 1 | 167.20 | 192.09 | 161.55 | 180.54 |
| 2 | 169.58 | 186.67 | 165.34 | 171.06 |
| 3 | 173.85 | 209.34 | 154.82 | 194.33 |

Covariance array (target 82 MHz):

| seed | grade 7 | grade 8 |
|---|---|---|
| 1 | 92.53 | 105.63 |
| 2 | 97.13 | 100.93 |
| 3 | 89.87 | 111.83 |

Solver (target 82 MHz):

| seed | grade 7 | grade 8 |
|---|---|---|
| 1 | 90.88 | 103.96 |
| 2 | **81.51** | 99.83 |
| 3 | 82.28 | 97.87 |

Interleaved meter (target 123 MHz for sample_clk, 82 MHz for adapt_clk, seeds 1 and 2 as on grade 8):

| seed | sample_clk, grade 7 | sample_clk, grade 8 | adapt_clk, grade 7 | adapt_clk, grade 8 |
|---|---|---|---|---|
| 1 | 148.99 | 158.88 | 164.83 | 192.53 |
| 2 | 146.95 | 165.34 | 159.59 | 179.89 |

Processor, cpu_system with the firmware image of c5357ad (target 62 MHz):

| seed | grade 7 | grade 8, release 1.0 | grade 8, 649c9ff |
|---|---|---|---|
| 1 | **57.69** | 66.57 | 66.27 |
| 2 | **57.77** | 64.45 | 65.32 |
| 3 | **56.20** | 64.69 | 64.58 |

Baseband receiver on its bank 6 pins (target 164.04 MHz for link_sclk, 92.17 MHz for sample_clk):

| seed | link_sclk, grade 7 | link_sclk, grade 8 | sample_clk, grade 7 | sample_clk, grade 8 |
|---|---|---|---|---|
| 1 | **135.91** | 167.53 | 160.72 | 189.72 |
| 2 | **138.06** | 164.53 | 151.38 | 181.49 |
| 3 | **136.17** | 167.20 | 160.67 | 183.79 |

Observation receiver on its bank 7 pins (same targets):

| seed | link_sclk, grade 7 | link_sclk, grade 8 | sample_clk, grade 7 | sample_clk, grade 8 |
|---|---|---|---|---|
| 1 | **148.54** | 173.43 | 167.11 | 202.43 |
| 2 | **154.97** | 167.73 | 163.03 | 193.12 |
| 3 | **149.08** | 173.55 | 154.04 | 185.94 |

DAC transmitter on its bank 3 pins (target 122.94 MHz for dac_sclk, 92.17 MHz for sample_clk, and 1.356 ns for
the two strobe paths into dac_sclk):

| seed | dac_sclk, grade 7 | dac_sclk, grade 8 | sample_clk, grade 7 | strobe (ns), grade 7 | write start (ns), grade 7 | strobe (ns), grade 8 |
|---|---|---|---|---|---|---|
| 1 | 233.43 | 252.78 | 190.48 | 1.062 | 0.902 | 1.111 |
| 2 | 211.19 | 260.62 | 191.98 | 1.294 | 1.291 | **1.384** |
| 3 | 233.26 | 267.17 | 186.05 | 1.289 | 1.087 | 1.140 |

The strobe of seed 2, which missed on grade 8, is within one VCO period on grade 7. That is placement noise, since
nothing in these runs fixes the launch and capture flops together. No run reported a hold violation.

## Misses and their paths

The names in nextpnr's report come from ABC. Each path below was traced in the synthesized netlist of the run,
through the src attributes of its cells and the other names of its nets.

### Processor

All three seeds are limited by the fetch and execute cycle that the grade-8 record already describes, and the
block RAM's clock-to-output of 4.85 ns (4.10 ns on grade 8) takes 30 % of the 16.13 ns period. Seeds 2 and 3
(17.31 and 17.79 ns) run from the instruction memory through the register-file read into the branch compare
(`branch_less`, rv32_core.sv), then through `taken`, `jump` and the `next_pc` select into the upper bits of
`fetch_pc` and the flop `fetch_fault`, which takes `fetch_pc[31:FETCH_ADDRESS_BITS] != '0`. This is seed 3:

    Info:   clk-to-q  4.85  4.85 Source memory.instruction_memory.0.4.DOA2
    Info:    routing  2.12  6.97 Net fetch_data[18] (84,46) -> (69,42)
    Info:      logic  0.21  9.50 Source core.registers.0.0_DO_2_LUT4_C_Z_CCU2C_S0$CCU2_COMB0.F
    ...
    Info:      setup  0.00 17.79 Source bus_write_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_Q.DI
    Info: 7.35 ns logic, 10.44 ns routing

The end flop has lost its RTL name in the netlist. It sits in the fetch always_ff of rv32_core.sv, is enabled by
`fetch_enable`, feeds the halt cause and `halt_now`, and has every bit of `pc` from 1 to 31 in its input cone,
which among that block's unnamed flops only `fetch_fault` has. The carry cell on the path carries the src of the
`branch_less` compare. Seed 1 (17.33 ns) reads rs1 and then passes five LUT levels that each take one bit of
the shift amount (`fetch_instruction[24:20]` or `shift_register`, chosen by opcode bit 5), so it is the
immediate shifter, followed by the funct3 and write-back selects into `writeback_data[11]` and the register file's
write port.

### Baseband receiver

Seeds 1 and 3 (7.36 and 7.34 ns against 6.10 ns) run from the vernier's `phase` through the phase drift check
of link_rx_align.sv. That is the compare `phase >= phase_reference` and the subtraction that form `drift`, then
`drift > 5'd1 && drift < 5'd23`, into the flop `phase_moved`. Its logic is 2.9 ns, and the rest is routing:

    Info:   clk-to-q  0.46  0.46 Source baseband.link.vernier.phase_TRELLIS_FF_Q_1.Q
    ...
    Info:      setup  0.00  7.36 Source baseband.link.vernier.total_valid_TRELLIS_FF_DI_Q_LUT4_D_Z_TRELLIS_FF_DI.DI

The end flop is in the fault-flag always_ff, and its input cone holds the carry cells of both drift lines, which
only `phase_moved` reads. Seed 2 (7.24 ns, 1.92 ns of logic in seven levels) runs from the `frame_training` flop of
lane 9 (link_rx_lane.sv) through the AND of the twelve lanes' training flags into a register of the alignment
sequencer. This is the lane training flag to sequencer path that runs/pnr-grade7-study.md found in the whole top.

### Observation receiver

Seeds 1 and 2 (6.73 and 6.45 ns) are the eye-scan compare `run_length[lane] + 1'b1 > best_length[lane]` in
link_rx_align.sv, which enables `best_length` and `best_end`. The increment and the compare are two carry chains,
and the path starts and ends in the sequencer's flops. Seed 3 (6.71 ns, 1.71 ns of logic) runs from the
`frame_training` flop of lane 2 through `frame_write = take && (writing || !(&frame_training))` in link_rx.sv and
the FIFO's `write` into `wr_gray_next` and a write-pointer flop of async_fifo.sv. Routing is 60 to 75 % of every
receiver path, on both receivers.

### Solver, seed 2

Seed 2 misses by 0.6 % (12.27 ns against 12.20 ns), and seed 3 passes by 0.3 %. The path is the one the grade-8
record names at 9d1485a, the registered operand select of the multipliers:

    Info:   clk-to-q  0.46  0.46 Source multiply_0.b_LUT4_Z_41_..._TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.Q
    Info:    routing  1.69  7.56 Net multiply_0.b_LUT4_Z_41_D[2] (86,48) -> (76,39)
    Info:    routing  1.77  9.54 Net mul_b0[50] (76,39) -> (87,52)
    Info:      setup  0.00 12.27 Source multiply_1.carried_0_TRELLIS_FF_Q_15.M
    Info: 2.87 ns logic, 9.40 ns routing

The start flop is a bit of `y_source`, which synthesis recoded one-hot (six states), so it has no RTL name in the
netlist. Its input cone is the stage fields, and its output reaches `y_re` in two LUT levels. The path goes through
the six-way `y_word` select and the `unpack` of `y_re`, whose zero test (`x[60:50] == 11'h400`) sets the hidden
bit `mul_b0[50]` and the exponent. It then passes the `mul_b1` select into the exponent sum `a[63:51] + b[63:51]`
of multiply_1's first stage (solver_multiply.sv) and ends at `carried_0` bit 11 (exponent bit 11).

## Script changes

flow/ooc.sh, tb/actuator/ooc.sh and tb/link/timing.sh had `--speed 8` written in. They now read SPEED as
flow/pnr.sh does (6, 7 or 8, 8 by default) and put other grades in grade7-seedN, grade7-ooc-TOP or
grade7-TOP-TAG folders. tb/adapt/ooc.sh and tb/meter/ooc.sh already read SPEED but wrote both grades into one
folder. With SPEED=9 each of the five scripts stops with `SPEED must be 6, 7 or 8` and exit 1 before it builds
anything. The actuator script now also fails a seed whose log reports no Fmax. The link script writes its netlist
under a temporary name and renames it, because its seeds start side by side and share the netlist, as the two
grades now do too.

The first grade-7 run at b67fc37 reported `5 of 6 runs meet every clock` for the adapt units. The array's seed 3
routes at 89.87 MHz, but its log also holds the placement estimate of 73.95 MHz, `(FAIL at 82.00 MHz)`, and the
script failed any log that contained `FAIL at`. The meter script had the same check. Both now read only the
figures after `Routing complete`. The adapt check was then run with nextpnr replaced by a copy of these logs. It
gives 6 of 6 and exit 0 on the real logs, and 5 of 6 and exit 1 when the array's seed 2 misses after routing. The
meter script now also plants a log whose estimate alone fails and requires that it is accepted, besides the
failed clock and missing figures that it already refuses.

## Not run or not checked

- The whole top on grade 7 was not placed in this run. runs/pnr-grade7-study.md has the latest whole-top grade-7
  runs, where both link clocks and sample_clk miss.
- Apart from the three runs above, grade 8 was not run again, so the other grade-8 figures are from the records
  named above.
- As on grade 8, the runs time one unit with all its clocks unrelated. Clock crossings, I/O and the competition
  for DSP and EBR sites inside the whole design are not timed. The insertion delays on either side of the DAC
  strobe path are not reported by nextpnr.
- The aligner had no Makefile target before (release 1.0 ran `flow/ooc.sh aligner 123 N` by hand). ooc-aligner
  now runs it and is part of ooc-grade7, but `make release` does not call it, and its grade-8 default was not
  run through make.
