# Link clock crossings

Each receive link has its own link domain (`link_sclk`, 122.88 MHz from CLKDIVF on the forwarded clock), and the transmit link has `dac_sclk` (122.88 MHz from CLKDIVF on PLL CLKOP). Every other signal of the links is in the sample domain (`sample_clk`, 92.16 MHz). The receive clocks are not related to the PLL, so every receive crossing is asynchronous. The transmit clocks come from the same VCO as `sample_clk`, and one path between them is timed as synchronous on purpose (row T4).

The bound column says what the routed design must meet for the synchronizer to work. "Skew" means the largest difference of routed delay between the bits of one bus, and "delay" the largest routed delay from the source register to the first synchronizer flop.

## Receive link (`link_rx`, two instances)

| # | Source | Destination | Signal | Synchronizer | Bound |
|---|---|---|---|---|---|
| R1 | link | sample | `beat[1]`, free-running activity toggle | `sync2` in `link_clock_monitor` | Toggles every 16.3 ns, sampled every 10.85 ns. Eight quiet sample cycles (87 ns) declare the clock lost. |
| R2 | any | sample | `link_rst_req` | `sync2` with reset value 1 | Level, held by its source for at least three sample cycles. |
| R3 | sample | link | `hold` and `link_rst_req` as link reset | `reset_sync` (3 stages) | Asynchronous assertion, release on `link_sclk`. |
| R4 | sample | edge clock | `eclk_stop`, `divider_rst` | ECLKSYNCB stops on a low clock; CLKDIVF reset is asynchronous | Static while the sequence in `link_clock_monitor` runs; steps are four sample cycles apart. |
| R5 | sample | link | Johnson count of sample cycles (6 bits) | two `sync2`, one on each `link_sclk` edge | One bit changes per sample period. Skew under 8 ns. |
| R6 | link | sample | FIFO write pointer, Gray (6 bits) | `sync2` in `async_fifo` | Skew under one `link_sclk` period (8.1 ns). |
| R7 | sample | link | FIFO read pointer, Gray (6 bits) | `sync2` in `async_fifo` | Skew under one sample period (10.8 ns). |
| R8 | link | sample | FIFO data (LUT RAM, asynchronous read) | guarded by R6 | Write to read-register delay under two sample periods (21.7 ns). |
| R9 | link | sample | `trained` level | `sync2` | Level. |
| R10 | link | sample | frame phase (5 bits), status only | `sync2` | Quasi-static: it changes only during training or at a fault, when a torn value is harmless. |
| R10a | link | sample | receive depth of lane 0 (4 bits), arrival check | `sync2` | Quasi-static: set at the end of deskew, before `trained` rises, and held until the next deskew; it has no reset, so a link reset cannot change it while `trained` may still be seen high. |
| R10b | link | sample | write phase (5 bits), arrival check | `sync2` | Quasi-static: registered from the frame phase recorded at the end of verify and the take phase, on the edge on which `trained` rises, and held until the next training reaches TRAINED; it has no reset, so a link reset cannot change it while `trained` may still be seen high. The first word reaches the FIFO at least four frames later. |
| R11 | link | sample | alarm pulses: overflow, lane stuck, frame phase, training seen, alignment failure | `pulse_sync` each | Pulses must be three sample cycles apart. Alignment failures are at least 256 cycles apart; an overflow repeats every frame while it lasts. |
| R12 | sample | link | retrain request | `pulse_sync` | Sent at most once per training. |
| R13 | link | host | `eye_tap`, `bit_slip` | none in the link | Quasi-static status, valid while `aligned` is high. The reader must synchronize it. |

## Transmit link (`link_tx`)

| # | Source | Destination | Signal | Synchronizer | Bound |
|---|---|---|---|---|---|
| T1 | any | sample | `link_rst_req` | `sync2` with reset value 1 | As R2. |
| T2 | sample | dac | `hold` and `link_rst_req` as DAC reset | `reset_sync` | As R3. |
| T3 | sample | edge clock | `eclk_stop`, `divider_rst` | as R4 | Released on frame_phase 0 cycles, one frame apart. |
| T4 | sample | dac | frame strobe and write start (2 bits) | none, timed path | Both clocks come from one VCO. Launched on the edge that starts frame phase 1, which with the PLL phases of `clock_reset` lies one VCO period (1.36 ns) before a `dac_sclk` edge in the locked divider phase (two hits, both one VCO period from the strobe edges) and four VCO periods in the other (one hit, two VCO periods from the neighbouring edges). nextpnr does not relate two PLL outputs, so the path is not checked by it. `tb/link/timing.sh tx` takes the arrival of both nets from the detailed timing report and requires at most 1.356 ns; clock insertion delays are in neither figure. |
| T5 | dac | sample | `locked` level | `sync2` | Level. |
| T6 | sample | dac | `train_req` | `sync2` | Level. |
| T7 | sample / dac | dac / sample | FIFO pointers, Gray | `sync2` in `async_fifo` | As R6 and R7. |
| T8 | sample | dac | FIFO data | none, read two frames after write | Write to read-register delay under one frame (32.6 ns). |
| T9 | dac | sample | training status, ALIGNWD count (4 bits) | `sync2` | Level and quasi-static count. |
| T10 | dac | sample | underflow, alignment failure pulses | `pulse_sync` | As R11. |
| T11 | dac | edge clock | `align_word` to CLKDIVF ALIGNWD | none | One `dac_sclk` cycle wide, taken by CLKDIVF on `dac_eclk`. |

## Notes

Every sample-domain register of a link except those of the toggle crossings is reset by the link's own copy of `sample_rst` (`reset_copy`), which is asserted with it and released one sample edge later. The toggle crossings (R11, R12 and T10, `pulse_sync`) have no reset on either side. A reset of one side alone would otherwise change the toggle under the other side's synchronizer, which then sees a pulse that was never sent or misses one still on its way. Their sources are held in reset with their domain and send nothing while it lasts, and a pulse that arrives while the destination is in reset is ignored there. The FIFO read side of a receive link is held in reset by a register (`read_hold`) in IDLE and DROP, and `sample_valid` is a register too, so no reset reaches the sample data combinationally. The FIFO read word has no reset and is valid only in the cycle after a read.

The read side of the receive FIFO does not use the pointers to decide when to start. It records the frame phase at which the first word becomes visible and starts reading on a fixed phase of the reference-aligned frame counter. The first release after a sample-domain reset needs the arrival one sample period before the programmed release phase, and it fixes that phase and the frame offset for every later training. A later arrival may then lie one sample period either side of the first, which covers one sample period of synchronizer uncertainty plus a move of the write by up to six VCO periods, measured by the write phase (R10b). The transmit FIFO is read on a fixed frame count, so its pointers are only used for the slip alarm.

A word that is visible in the third sample cycle after the read side leaves reset, the first in which the pointer synchronizer can show it, may have been written earlier, so it is not released. The far end keeps training until the training request drops, which happens on that same edge, so the first data word comes several frames later.
