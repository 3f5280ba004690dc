# Out-of-context control processor, grade 8 and 7

The control processor (`cpu_system`: the RV32I core, 16 KB instruction and 4 KB data memory, cycle counter and
register-bus master) was synthesized and placed on its own to check its share of the control unit's estimate and
its clock. It runs on ctrl_clk (46.08 MHz), so we time it at 62 MHz to keep a third in hand. All three grade 8
seeds meet 62 MHz with the RTL of 8a00349. The grade 7 seed reaches 54.52 MHz, which meets ctrl_clk with 18% in
hand but not 62 MHz.

    flow/ooc.sh cpu_system 62 1 & flow/ooc.sh cpu_system 62 2 & flow/ooc.sh cpu_system 62 3 & wait

Each seed synthesizes with `synth_ecp5 -nowidelut` and runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 62`. The memories are loaded from the default images, build/fw/imem.hex and
build/fw/dmem.hex, as built from fw/ at the time of the run, so the instruction ROM is not constant and keeps its
8 EBR. flow/ooc.sh has no grade setting, so the grade 7 run was nextpnr alone on the netlist of seed 1, with
`--speed 7` and otherwise the same options.

## Results

| grade | seed | LUT (TRELLIS_COMB) | LUT RAM (TRELLIS_RAMW) | FF | DP16KD | MULT18X18D | Fmax ctrl_clk | verdict at 62 MHz |
|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 1,696 | 32 | 245 | 10 | 0 | 66.27 MHz | pass |
| 8 | 2 | 1,696 | 32 | 245 | 10 | 0 | 65.32 MHz | pass |
| 8 | 3 | 1,696 | 32 | 245 | 10 | 0 | 64.58 MHz | pass |
| 7 | 1 | 1,696 | 32 | 245 | 10 | 0 | 54.52 MHz | fail (meets 46.08 MHz) |

No hold violation was reported on any run. Synthesis gives 1,220 LUT4, 127 CCU2C, 32 TRELLIS_DPR16X4 (the
register file, one copy per read port), 245 flip-flops and 10 DP16KD: 8 for the instruction memory (4,096 x 4
each, both ports read) and 2 for the data memory (1,024 x 18 each, with byte enables). The estimate for the
processor, host port and PA protection together is 5,000 LUTs and 10 EBR, so the processor alone takes about a
third of the LUTs and all 10 EBR. The FW_STATUS window and any other RAM of that unit must therefore stay out of
block RAM, or the unit exceeds its EBR estimate.

## Versions

Every path of the core starts at the instruction memory, a DP16KD without its output register (clock to output
4.10 ns at grade 8, 4.85 ns at grade 7), and most run through the LUT-RAM register file read. The first core
(6206eb2) decided halts and the register write in the same cycle as a 32-bit compare or address sum, so the
branch compare, the jump target range check and the memory map decode all fed the register-file write enable.
It reached 48.53 MHz on seed 1. The following changes each took one of these paths off the cycle, with the same
firmware image and seeds 1 to 3:

| change | Fmax seeds 1, 2, 3 |
|---|---|
| first core (6206eb2) | 48.53 MHz (seed 1 only) |
| data faults taken from a register in the second cycle of each access, target range marked at fetch | 52.86, 54.21, 54.27 MHz |
| register write enable without the branch compare and the address decode | 59.23, 60.66, 59.49 MHz |
| one compare for SLT and SLTU (sign bits inverted), branch compare on rs2, sum and compare merged last | 61.73, 60.61, 63.00 MHz |
| shift by a register in two cycles, amount from a register | 63.12, 63.10, 63.71 MHz |
| load byte offset from a register, write-back select as AND-OR | 64.42, 64.74, 65.82 MHz |
| misaligned targets also marked at fetch (c56cbc7) | 62.70, 65.76, 63.03 MHz |
| access registered in its first cycle, memory map decoded from that register (a80c84a) | 64.09, 65.85, 65.52 MHz |
| registered access with a reset (8a00349) | 66.27, 65.32, 64.58 MHz |

The cost in cycles is one for a shift by a register, one for a store (every load and store now takes two
cycles) and one for a register-bus access.

## Worst paths

Seeds 1 and 3 at grade 8 end at the register-file write data: rs1 through the stages of the immediate shifter
and the last two write-back selects. This is seed 1:

    Info:   clk-to-q  4.10  4.10 Source memory.instruction_memory.0.4.DOA0
    Info:    routing  1.51  5.61 Net fetch_data[16] (69,46) -> (61,53)
    Info:      logic  0.18  5.79 Source core.registers.0.5$DPRAM_COMB3.F
    Info:    routing  0.49  6.28 Net core.registers.0.5_DO_3[1] (61,53) -> (62,53)
    Info:      logic  0.18  6.46 Source core.registers.0.5_DO_2_LUT4_C_Z_LUT4_Z.F
    Info:    routing  1.37  7.83 Net core.fetch_pc_LUT4_Z_C_LUT4_Z_C_CCU2C_S1_COUT_CCU2C_CIN_S1_...
    (seven LUT levels, to 12.98 ns)
    Info:      logic  0.18  13.16 Source core.writeback_data_LUT4_Z_1_D_LUT4_Z_1.F
    Info:    routing  0.82  13.98 Net core.writeback_data_LUT4_Z_1_D[2] (66,51) -> (63,48)
    Info:      logic  0.18  14.16 Source core.writeback_data_LUT4_Z_1.F
    Info:    routing  0.86  15.02 Net core.writeback_data[5] (63,48) -> (61,47)
    Info:    routing  0.07  15.09 Net core.registers.0.1$RAMW_SLICE$conn$WDO1 (61,47) -> (61,47)
    Info:      setup  0.00  15.09 Source core.registers.0.1$DPRAM_COMB1.WD
    Info: 6.08 ns logic, 9.01 ns routing

Seed 2 at grade 8 (15.31 ns) and the grade 7 run (18.34 ns) end at one of the PC and fetch-fault flip-flops of
the core, which the next PC feeds: the branch compare of rs1 and rs2 selects the fetch target. At grade 7 the
instruction memory output alone takes 4.85 ns:

    Info:   clk-to-q  4.85  4.85 Source memory.instruction_memory.0.4.DOA0
    Info:      logic  0.21  6.68 Source core.registers.0.6$DPRAM_COMB1.F
    Info:      logic  0.21  7.64 Source core.registers.0.6_DO_1_LUT4_C.F
    Info:      logic  0.21  8.41 Source core.registers.1.6_DO_1_LUT4_B.F
    (compare and next-PC select, eight LUT levels, to 18.22 ns)
    Info:      setup  0.00  18.34 Source core.is_store_LUT4_B_1_Z_TRELLIS_FF_Q.DI

## Open

Grade 7 misses 62 MHz by 12%. About 7 ns of every path are the block RAM output and the register-file read,
which the two-stage structure puts in the execute cycle. Using the output register of the instruction memory
would take about 4 ns off, but the fetch then needs a third stage and a taken branch would cost a cycle. This has
not been tried. The margin at grade 8 is 4% to 7% above 62 MHz. Only the three seeds above were run at grade 8,
and only seed 1 at grade 7, and the core has not yet been placed inside the whole top.

## Rerun at 649c9ff

`flow/ooc.sh cpu_system 62 N` for seeds 1 to 3 at 649c9ff, with the firmware image of that commit in the
instruction memory, gives the same resources (1,696 TRELLIS_COMB, 245 FF, 32 RAMW, 10 DP16KD) and the same
Fmax as before: 66.27, 65.32 and 64.58 MHz, every seed above 62 MHz. Grade 7 was not run again.
