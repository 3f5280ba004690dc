# A 24 KB instruction memory, tried and dropped

The instruction memory held 16,376 of 16,384 bytes, so we tried to make it 24 KB. As one array of 6,144 words
yosys maps it to eleven 2048 × 9 blocks behind a three-way select on the fetch loop, so the RTL split it into a
16 KB array (eight 4096 × 4 blocks, as before) and an 8 KB array (four 2048 × 9 blocks) with one two-way select.
An upper array of constant content is removed by synthesis, so fw/image.py filled the free words with varied
illegal instructions, and the netlist had 136 DP16KD. Row 22 had no free EBR group, so the floorplan had to move
other memories. The tree also held the JAL/JALR link fix, the RELEASE register and the bb_train_req pad flop.

## Run a: upper array in row 22 group 4

The x buffer moved from groups 4 and 8 of row 22 to 11 and 12, the psi memory from 11 to 12 and the solver's
store to row 46 group 12. Four grade-8 seeds, side by side, all routed:

| seed | sample_clk | adapt_clk | ctrl_clk | dac_sclk | bb_sclk | obs_sclk |
|---|---|---|---|---|---|---|
| 1 | **83.28** | 70.27 | 48.65 | 148.28 | 132.75 | 133.78 |
| 2 | 100.24 | 77.07 | 47.80 | 187.51 | 123.27 | 136.76 |
| 3 | **90.24** | 78.07 | 52.67 | 136.99 | 128.39 | 141.42 |
| 4 | 95.38 | 75.27 | 51.87 | 149.52 | **118.33** | 141.96 |

The worst sample_clk path of seed 1 spent 9.84 ns of routing from a product register of antenna 1 branch 6 at
(82, 34) to its adder at (78, 48), inside the branch's own box. ctrl_clk fell by 3 to 5 MHz on every seed: its
worst path of seed 1 ran from the upper array at (42, 22) to the fetch select at (57, 16).

## Run b: upper array in row 22 group 8

The x buffer kept groups 0 to 4 and took 9 to 11 instead of 8 to 10, the psi memory moved to group 12 and the
store to row 46 group 12. router2 diverged on all four seeds: after 97 to 355 iterations 12,000 to 19,600 wires
were still overused and growing, and the runs were stopped.

## Outcome

The instruction memory stays at 16 KB, and the firmware is compiled at -Os throughout instead. It takes 13,828
bytes, so 2,556 are free, and fw/image.py now fails the build when fewer than 2,048 would stay free. With the
16 KB memory and the sites of 2064205 all four seeds meet every clock again (runs/release-1.0.md). A larger
memory would need EBR sites near the core that row 22 does not have, and was not tried further.
