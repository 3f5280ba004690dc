# Control processor in three stages, out of context on grade 7 and 8

The two-stage core closed one loop per cycle from the instruction memory output through decode, the LUT-RAM
register file and the branch compare back to the instruction memory address. Out of context it reached 57.69,
57.77 and 56.20 MHz on grade 7 (seeds 1 to 3), against the 62 MHz we time it at, and in the whole top ctrl_clk
missed on three of 28 grade-7 runs on that loop. Every path started with the 4.85 ns clock-to-output of the
block RAM, and the worst one ran on through the register file and the load address to the access register:

    Info:   clk-to-q  4.85  4.85 Source memory.instruction_memory.0.4.DOA2
    Info:      logic  0.21  7.18 Source core.registers.0.0$DPRAM_COMB0.F
    (address sum, misaligned check and access start, to 17.79 ns)
    Info: 7.35 ns logic, 10.44 ns routing

We added an instruction register in front of execute, so the core now has fetch, decode and execute stages.
Decode follows JAL and backward branches on the word at the memory output. To keep a wrongly guessed branch from
costing a cycle, the memory's second port, which serves loads from the instruction memory, reads the other path
while the branch is in decode. Execute takes that word when the guess was wrong. The port belongs to the load
only in the first cycle of an access, in which the core always holds. JALR refetches and loses one cycle.
Execute starting at a register also let shifts by a register go back to one cycle. The worst path is now the
decode loop, from the memory output through the branch offset adder to either port's address:

    Info:   clk-to-q  4.85  4.85 Source memory.instruction_memory.0.1.DOA2
    (offset select, 12-bit adder, guess and port selects)
    Info:      setup  0.23  13.85 Source memory.instruction_memory.0.4.ADA7
    Info: 7.20 ns logic, 6.65 ns routing

    flow/ooc.sh cpu_system 62 N; SPEED=7 flow/ooc.sh cpu_system 62 N    (N = 1, 2, 3)

| | two stages (ef49d5a) | three stages (bb14177) |
|---|---|---|
| grade 7 Fmax, seeds 1, 2, 3 | 57.69, 57.77, 56.20 MHz | 72.18, 73.17, 73.45 MHz |
| grade 8 Fmax, seeds 1, 2, 3 | 66.27, 65.32, 64.58 MHz (runs/ooc-cpu-grade8.md) | 81.29, 81.41, 80.78 MHz |
| synth_ecp5 LUT4, CCU2C | 1,205, 127 | 1,316, 151 |
| flip-flops | 245 | 262 |
| TRELLIS_COMB after packing | 1,681 | 1,856 |
| LUT-RAM, DP16KD | 32, 10 | 32, 10 |
| tb/fw cycles, 113 slot cases | 67,206,014 | 68,747,261 (+2.3 %) |
| tb/cpu compiled program cycles | 51,212 | 53,274 (+4.0 %) |

Every grade 7 and 8 run meets 62 MHz with no hold violation. The grade 8 column of the two-stage core is from
its own record and was not run again here. The firmware cycle counts are the total ctrl_clk cycles of the
firmware testbench's slot cases on both cores, with the same image and traces. Per case the increase lies
between 0.6 % (zero-input) and 4.8 % (pa-disabled-50-slots), and the slots that estimate the aligner, which
carry most of the arithmetic, gain under 1 %. In a default slot case (default-layout-pa1) 2,776 of the 4,622
lost cycles were JALR, 932 a JAL and 912 a branch at the other path of a wrong guess, where no second word had
been read.

A return-address guess for JALR would recover most of what remains, but it needs at least 12 more flip-flops,
which would take the unit past a tenth above its earlier size. The cycle model of fw/native/count.py (register
shifts, loads and stores 2 cycles, all else 1) has not been changed, so its figures no longer match this core.
The core has not yet been placed inside the whole top.
