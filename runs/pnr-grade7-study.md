# Grade 7: link receivers and sample-clock crossings

Grade 7 of the whole top misses sample_clk (91.83 MHz against 92.17), baseband_link.link_sclk (112.82) and
observation_link.link_sclk (111.09 against 122.94) on 70eb86d, 649c9ff and 2064205 alike (runs/pnr-route.md). This
study changed the RTL of those paths in a branch of 2064205 and routed it. It did not close grade 7, and none of
its changes is in the RTL.

## What the worst paths are

The names in the nextpnr report come from ABC and point elsewhere. Traced through the netlist's src attributes:

- Both link clocks: the eye-scan compare `run_length[lane] + 1'b1 > best_length[lane]` in link_rx_align.sv, which
  drives the enables of best_length and best_end, 14 flops a lane. The report names the chain after
  delay_load_n in one link and buffer.wr_data in the other.
- sample_clk: the DAC link's hold flop (link_tx.sv) through `dac_training = training_seen || hold` into the source
  side of the sample alarm crossing (event_sync.sv), 3.84 ns of routing across the die. The earlier "configuration
  word hold to frame phase" path is the same one under other ABC names.

## Changes tried

| Change | Reason |
|---|---|
| link_rx_align.sv: the compare registered as `run_longer <= run_length >= best_length && run_length != 127` | exact, including the wrap, because the lengths change only in SCAN_NEXT and the flag has two cycles before the next one |
| async_fifo.sv: wr_full selected between two registered compares by the write enable | the next link path, 8 levels, 9.03 to 9.11 ns |
| link_rx.sv: held words load in every cycle without pending words, not on frame_write | the frame_write decode on 2 × WIDTH enables, 8.19 to 8.57 ns against 8.13 |
| event_sync.sv: source side per bit, with the OR of the word only in front of req | the cross-die event reaches its own gather flop through one LUT |
| meter.sv: `total == 2^18 − 1` kept as a flop | the wide compare in the stop decision |

Each new flop got a simulation assertion against the expression it replaces. On the changed RTL, lint was clean,
tb/link gave its 54 expected results, tb/meter 28 of 28 and tb/top short 183 of 183. A copy of the hold flop kept
for dac_training was tried first and dropped, because the placer put the copy beside the DAC link.

## Results

| Run (MHz) | sample_clk | bb_sclk | obs_sclk | adapt_clk |
|---|---|---|---|---|
| 2064205, grade 7 seed 1 | **91.83** | **112.82** | **111.09** | 73.20 |
| compare, FIFO, meter and first event_sync change, grade 7 seed 1 | **88.37** | 130.11 | 137.04 | **59.39** |
| all changes, grade 7 seed 1 | **86.83** | **118.85** | **106.52** | 70.65 |
| all changes, grade 7 seed 2 | **86.60** | **120.06** | **120.08** | 72.07 |
| all changes, grade 7 seed 3 | 93.77 | **116.58** | **110.99** | 62.45 |
| all changes, grade 8 seeds 1 to 3 | 94.10 to 108.06 | 127.15 to 134.21 | 144.82 to 160.85 | met |
| all changes, grade 8 seed 4 | **91.66** | 132.35 | 141.92 | 74.10 |

The first set met both link clocks on grade 7 with margin, but adapt_clk fell to 59.39 MHz on the y-bank read
address into EBR row 70. With every change in, the links miss again on the alignment sequencer (lane training flag
to timer and align_word, 8 LUTs, 1.92 to 2.12 ns of logic and 6.50 to 7.26 ns of routing), sample_clk misses on the
baseband link's release state machine, which is placed in three pieces across the die (1.50 ns logic, 10.02 ns
routing), and grade 8 seed 4 loses sample_clk on the capture buffers. The receivers alone at grade 7
(tb/link/timing.sh) reach 142 to 143 MHz with about 4.1 ns of routing, so what is missing is placement in the whole
top more than logic depth: sample_clk has many endpoints within about 1 ns of its limit, and each run shows
another.

## Next

Registered `timer == K` flags in link_rx_align, a registered copy of the release state machine's inputs beside the
receiver or a floorplan region for it and the alarm crossing, and grade 8 seed 4 on the changed RTL. Not run on the
changed RTL: the crossing check, tb-events, tb-long, the planted faults, tb/regs, the netlist run and ecppack.
