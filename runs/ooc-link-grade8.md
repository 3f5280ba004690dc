# Links on their own pins, grade 8

The first whole-top run missed 122.88 MHz on both receive clocks (bb_sclk 118.5 MHz, obs_sclk 116.5 MHz). We
placed and routed the baseband receiver alone to find and fix its long paths, with a target a third above the
link clock (164 MHz), and the DAC transmitter alone to read the routed delay of its timed strobe path.

    tb/link/timing.sh rx SEED        (link_rx, 12 lanes, link_sclk constrained at 164 MHz)
    tb/link/timing.sh tx SEED        (link_tx, strobe paths against one VCO period)

nextpnr-ecp5 refuses `--out-of-context` for the receiver:

    ERROR: DELAYF 'baseband_link.lanes[9].receiver.input_delay' must be connected directly to top level input or output

So each link keeps its real pins and clock tree. A small top (tb/link/rx_timing_top.sv, tx_timing_top.sv) holds
clock_reset and one link, and the script writes an LPF from the lines of constraints/dpd_top.lpf for the
reference, the link's bank 6 or bank 3 pins and a few bank 0 and bank 4 pins that carry a folded status word.
nextpnr then runs with `--lpf` instead of `--out-of-context`, with `--placer static --seed N
--detailed-timing-report`. The forwarded clock is constrained at 328 MHz, which nextpnr carries through
ECLKSYNCB and CLKDIVF as 164 MHz on link_sclk.

## Receiver timing

| seed | before (MHz) | after the pipelining (MHz) | after the arrival reference change (MHz) |
|---|---|---|---|
| 1 | 147.91 | 173.01 | 173.04 |
| 2 | 158.00 | 176.15 | 169.52 |
| 3 | 145.86 | 168.12 | 170.47 |

The last column is the tree with the fixed arrival reference of the receiver, which adds only sample-domain logic.

The worst paths before the change were the two that the whole-top run showed. Seed 1 ended in the frame vernier,
whose sum of eight samples, its offset and its modulo were one chain of carry logic into `phase`. Seeds 2 and 3
ran from the training flags of the lanes through the state decode of `take` and the first-data-frame decision into
the write enable of the receive FIFO's LUT RAM (6.06 and 6.59 ns, nine levels counting the carry cells).

    before, seed 3:  lanes[3] ... -> frame_write -> write -> buffer.wr_overflow     1.92 ns logic, 4.93 ns routing
    after,  seed 2:  align run_length + 1 > best_length -> best_end (eye scan)      1.91 ns logic, 3.77 ns routing

Three changes were made:

- The vernier takes the two steps of each sample pair into a register of their own before the frame sum. Its
  result arrives one cycle later and is otherwise the same.
- `take` is registered one cycle ahead from the next frame count. It misses the take of the cycle that enters
  TRAINED, which still carries training, and can follow RUN by one cycle while the buffer is being dropped.
- The slip check of the alignment sequencer is registered one cycle ahead (`slip_due`), which took the 8-bit timer
  compare off the clock enables of the 48 lane position flops.

A first attempt put a register in front of the receive FIFO instead of registering `take`. It reached 172 to
177 MHz, but it moved the FIFO write by one link_sclk cycle, and tb_link_rx then failed its resets and gap cases:
after a link reset the first word arrived one sample phase later and the margin alarm repeated until the time-out.
The cause is in the receiver, not the register. The take edge moves with the CLKDIVF start edge by one eclk
(4.07 ns), so an arrival that lies within 4 ns of a sample edge changes phase from one reset to the next. The
testbench's lane delays put the arrival clear of an edge with the original pipeline and on one with the extra
cycle. The committed change leaves the receive latency as it was (133,894 ps in the resets case, before and after).

## Size

From synth_ecp5 of link_rx alone (the placed runs above also hold clock_reset and the status fold):

| link_rx | LUT4 | CCU2C | RAM16X4 | FF |
|---|---|---|---|---|
| 12 lanes, before | 1,491 | 266 | 16 | 1,520 |
| 12 lanes, after | 1,606 | 265 | 16 | 1,539 |
| 6 lanes, before | 898 | 158 | 8 | 884 |
| 6 lanes, after | 951 | 157 | 8 | 903 |
| link_tx | 350 | 19 | 16 | 505 |

The estimate is 1,500 LUTs per link. The baseband receiver is 1,606 LUT4 plus 265 carry cells (530 more LUT
positions), so it is over the estimate. Both receivers and the transmitter together use 2,907 LUT4 and 441 carry
cells against 4,500.

## Transmitter strobe path

nextpnr-ecp5 relates two clocks only when both trace back through combinational cells to one net. The outputs of
one EHXPLLL do not, so sample_clk to dac_sclk is an unrelated crossing: nextpnr prints its worst delay and checks
nothing. The strobe and write-start nets are launched one VCO period (1.356 ns) before the dac_sclk edge that must
take them. The script reads their arrival at the capture flops from the detailed timing report. The setup time of
the flop input (M) is 0 in nextpnr's model.

| seed | dac_sclk (MHz) | sample_clk (MHz) | strobe (ns) | write start (ns) |
|---|---|---|---|---|
| 1 | 246.37 | 259.34 | 1.122 | 1.111 |
| 2 | 251.83 | 236.52 | 1.111 | 1.176 |
| 3 | 280.27 | 259.00 | 0.927 | 0.918 |

That leaves 0.18 to 0.43 ns for the difference between the clock insertion delays of sample_clk (PLL CLKOS,
primary clock) and dac_sclk (PLL CLKOP, ECLKSYNCB, CLKDIVF, primary clock), which nextpnr does not report. The worst
sample_clk to dac_sclk path of seed 1 is not the strobe but the release of the DAC reset synchronizer (1.45 ns into
an LSR input), which is not a timed path. flow/crossing_bounds.tsv holds the whole clock pair to 1.36 ns, so that
check will fail on it.

## Checks seen to fail

flow/timing_summary.py fails all three receiver runs before the change (147.91, 158.00 and 145.86 MHz against
164.04). The strobe check failed on a copy of the seed 1 report with the strobe arrival raised to 1.5 ns
(`FAIL, more than one VCO period`), and it fails when fewer than two strobe paths are found in the report.

## Not checked

- The clock insertion delays on either side of the strobe path, and the hold side of it.
- The observation receiver on its own (bank 7, behind its edge clock bridge), and the whole top with these changes.
- Routed delays of the receive crossings against their bounds (flow/crossing_check.py was not run on these runs).

## Rerun at 649c9ff

Each link on its own pins at 649c9ff (`tb/link/timing.sh rx|obs|tx N`, seeds 1 to 3), after the reset trees, the
per-link frame phase copies and the T4 launch copy went in. Every seed meets its clocks, so the baseband
receiver no longer misses 164.04 MHz on any seed:

| link | seed 1 | seed 2 | seed 3 | target |
|---|---|---|---|---|
| baseband receiver, link_sclk | 167.53 | 164.53 | 167.20 | 164.04 |
| baseband receiver, sample_clk | 189.72 | 181.49 | 183.79 | 92.17 |
| observation receiver, link_sclk | 173.43 | 167.73 | 173.55 | 164.04 |
| observation receiver, sample_clk | 202.43 | 193.12 | 185.94 | 92.17 |
| DAC transmitter, dac_sclk | 247.46 | 259.20 | 239.69 | 122.94 |
| DAC transmitter, sample_clk | 231.16 | 224.57 | 200.76 | 92.17 |
| strobe, sample_clk to dac_sclk (ns) | 1.187 | 1.106 | 0.983 | 1.356 |
| write start, sample_clk to dac_sclk (ns) | 1.001 | 1.197 | 0.941 | 1.356 |

The first transmitter run failed its strobe check with `FAIL expected two strobe paths into dac_sclk, found 1`.
The check still looked for the write start on `writing`, which since 39a77d9 stays with the FIFO, while the
dac_sclk capture takes the copy `strobe_writing`. With the launch name brought up to date both paths are found.
