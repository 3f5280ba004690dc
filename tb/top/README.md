# Top-level testbench

tb_top drives dpd_top at its pins. The baseband transmitter, the observation ADC, the DAC receiver, the QSPI host
and the converter SPI slaves are models written for this testbench, and the ECP5 primitives come from sim/ecp5/.
Expected DAC words, tables and covariance results come from the bit-exact model in model/dpd. The two PAs are the
C++ chains of model/pa, called through DPI, so the observation link carries the selected PA's output of our own
DAC words.

## Running

    tb/top/run.sh short [seed] [test pattern]     # CI length
    tb/top/run.sh long [seed]                     # release length
    tb/top/run.sh coverage [seed]                 # short list, built with --coverage-line
    tb/top/run.sh negative [seed]                 # every check fed a bad input once

TB_BUILD moves the build and run folders (default build/tb), TB_JOBS sets how many simulations run at once
(default 3), and TB_SOURCES adds testbench files to the build with dpd_top. The script writes vectors with tb/top/vectors.py, builds the models alone (loopback) and with dpd_top, and runs
one simulation per line of tests/cases/tb_<mode>.list, three at a time, in build/tb/<mode>-<seed>/. Captures
dumped by a simulation are checked against the model by check_capture.py. Every check prints one PASS or FAIL
line, and the script ends with a line `N passed, M failed` over all of them. A simulation that ends without its
own count line (crash, time-out, build failure) counts as a failure.

## Models

| Model | Pins | Behaviour |
|---|---|---|
| link_source (baseband, 12 lanes) | bb_clk_p, bb_d_p, bb_train_req | 491.52 Mb/s, forwarded DDR clock, frames start on the reference edge plus an offset. Per-lane skew in ps (whole bits and a fraction), ppm offset, sinusoidal phase wander, clock gaps with data running on, a one-eclk slip, stuck lanes. Training for 4,096 frames after its clock starts and, two frames late, while bb_train_req is high. Traffic loops over a stimulus block; idle frames alternate 0x0000 and 0xFFFF. |
| link_source (observation ADC, 6 lanes) | obs_clk_p, obs_d_p | Runs while adc_reset_n is high, trains for 4,096 frames and while its training register is set. Sends the PA output of the antenna that obs_sel selects, sample for sample as the DAC receiver decodes it. |
| dac_receiver | dac_clk_p, dac_d_p | Samples every bit a quarter clock period after its edge, locks on four consecutive training frames, decodes data frames and logs every word with its pin time. Counts training frames seen while either pa_en pin is high. |
| qspi_master | qspi_* | Mode 0, 0x38 write and 0xEB read with 8 dummy cycles, bursts, SCLK 5.56 MHz. |
| converters | spi_* | Two-byte transfers, MSB first: `{read, address[6:0]}` then data. DAC register 0x01 reads [0] aligned (the DAC receiver is locked) and [1] lock lost since the last read. ADC register 0x02 [0] makes the ADC send its training pattern. |

The converter register sets are our own assumption, because the interface document defines only the SPI master.

## Checks

| Test | Checks |
|---|---|
| loopback | the baseband model looped into the DAC receiver, both antennas word for word |
| actuator | bring-up, pin-to-pin latency (at most 1.5 µs), a QSPI word cut short, pass-through, layout writes, table sets through the generator and the host port, each swap on one sample for every branch, a sample-domain reset after an odd number of swaps (bank 1 kept, no mixed sample), an adaptation-domain reset with bank 1 active |
| resets | every domain reset alone in mid-traffic and a DAC retrain, each followed by latency and data checks against the first measurement; an adaptation-domain reset released one adapt_clk period later on each of 48 host accesses (each must be served or refused with ALARM.access_in_reset, served ones first), and reads started in 4 ns steps after a control-domain reset (every read starting after the reset must return the ID) |
| link_faults | 500 ns baseband clock gap, one-eclk slip, stuck lane: DAC muted and pa_en low within 1 µs at the pins, recovery with no host access, latency afterwards |
| drift | ±600 ps wander passes with no alarm and exact data, +100 ppm raises the link alarm and drops the PAs |
| capture | one capture at -20 dBFS RMS (and one at -3 dBFS in the long run): x against the stimulus, y against 4 × the observation words, all 960 covariance results bit-exact against the model |
| reset_edges | first transfers after link-domain and sample-domain resets (see Test-only paths); a read of CAPTURE_DEADLINE and a write to an unmapped adaptation address with the adaptation domain reset from 80 ns before to 80 ns after the answer, 4 ns apart (the read returns its word or 0 with ALARM.access_in_reset, the write raises bus_error or access_in_reset); the protection's mute event (DAC_ALIGNED cleared while holding) with a short sample-domain reset 6 ns apart from 30 ns before to 90 ns after it, and every event raised before the reset in ALARM.mute |
| capture_half | with CONTROL = 0x7, a capture into half 0, then a power-only covariance run on it and a capture start 1, 4, 10 and 20 µs later: into half 1 it runs and captures the antenna 0 stimulus, into half 0 (half 1 selected first without a start) it is refused with CAPTURE_STATUS 0x40 |
| result_reset | with CONTROL = 0x4, runs that end at their deadline (capture 300, meter 600 sample cycles) with RESET.sample written in 4 ns steps from 60 ns before to 100 ns after the sample side completes: failed with end cause 1 or 2 in every step, both seen, never done |
| bringup_release | the host bring-up in one loop from the CONVERTER write on, which reads STATUS, sends the ADC's training command whenever obs_train_request changes and follows every margin alarm of a link that is down (alarm cleared, release phase = arrival + 1). The ADC's lanes are 275, 350, 300, 400, 325 and 375 ps late and its frames a quarter frame (8.138 ns) after the reference: the first training, on the start-up training, arrives at phase 0, and every later one scans its first taps on data and arrives at phase 1. Both links must align within 508.3 µs of their far end's start (start-up training, then three trainings of under 125 µs), then the usual 464.723 ns pin to pin. +release_once or +corrupt=release_once writes the release once, and the observation link never aligns. +obs_skew_ps, +obs_offset_ps, +converter_delay_us and +status_delay_us set the input and the host's timing (a CONVERTER write after the DAC link's start-up training adds the DAC training of step 7) |
| bringup_release_firmware | the same power-up with the processor doing the bring-up from the shipped firmware, and the same checks |

Every test also checks that no DAC training frame left the pins while a PA enable was high. In the actuator,
reset and drift tests the lanes of both receive links are 0, 0.7 and 2.4 ns late against their forwarded clocks
in turn, so the eye scan, bit slip and deskew have work to do.

A DAC word is compared with the model output of the input sample that arrived at the baseband pins one latency
earlier, so every word is checked, not only a window. A swap is seen as a run of words on the old tables followed
by words on the new ones, and a word that matches neither fails.

## Test-only paths

In the short run the capture buffers and the covariance result memory are read directly from the RTL
(dut.buffers.x_group, dut.buffers.y_bank, dut.array.result_memory), because reading all 30,720 words through QSPI takes about 45 ms of simulated time. A
slice of each (436 words) is read through the host port as well and compared with the direct copy. The long run
reads everything through the host port. Tables are loaded through the table generator and the host port in both
runs. Two reset tests reach inside as well. adapt_reset_edge forces dut.soft_reset to hold the adaptation
domain in reset and releases it at swept times around one host access, and ctrl_reset_edge times its next
transaction from the fall of dut.ctrl_rst.

The closed-loop lines (adapt, adapt_readback, adapt_models_*, adapt_event_*, tb_adapt.svh) read inside as well,
and force nothing: each capture from the capture buffers' write port, the adaptation units' start and done
strobes for the event log, and after every slot all 16 tables straight from the actuators' table memories,
which tb/top/check_loop.py compares with the model. Over the host port each slot reads the first and last eight
entries of every branch and bank. With +full_readback the lines also read every bank that a slot wrote, whole
(4,096 entries, about 12.6 ms at the host port's 5.56 MHz SCLK), beside the running loop, and with
+initial_readback the four banks the loop starts from. That reader takes its timing from inside: it counts the
actuators' table writes per bank (a write during the read fails the bank), waits while dut.generator_busy is set,
and reads a block of 16 entries again when the adaptation registers raised readback_refused_event during it.
No other internal signal is read or forced, except by tb/top/bus_skew.sv and tb/top/crossing_premises.sv below,
and tb/top/bus_waits.sv, which only reads the processor's register bus and prints the cycles of its accesses by
address for tests/cases/ctrl_bus_waits.txt.

tb/top/bus_skew.sv (`make tb-bus-skew`) is bound into tb_top and forces the adapt bus crossing's address, write
data and direction (dut.adapt_bus.dst_*) to noise on the first two adapt_clk edges after the launching ctrl_clk
edge, that is until the request's second synchronizer flop is set. That is the two adapt_clk periods that the
crossing's routed bound allows (flow/crossing_bounds.tsv), so the tests that use the adapt bus (actuator, resets,
reset_edges, capture, adapt) must give their usual results. Each also checks that the noise reached
dut.adapt_registers.bus_addr and that every access was noise exactly on those edges and settled after them.
+bus_skew_edges=N keeps the noise N edges longer. With N = 1 the actuator test still passes, which is the cycle
in hand, and +corrupt=bus_late (N = 2, `make tb-bus-skew-negative`) must make its generator, swap and
reset-access checks fail. Verilator carries out `force` like a deposit and does not evaluate a standing force
again when a variable on its right-hand side changes, so the model forces the view again at every falling edge.

tb/top/crossing_premises.sv (`make tb-crossing-premises`) is bound into tb_top in the same way and checks the
premises of three argued classes of logic in front of a synchronizer (doc/clock_reset.rst) on every edge of their
source clock. It reads each flop at the falling edge of its own clock, so that two reads in a row give the values
before and after one rising edge, and it forces nothing unless a fault is planted.

| Check | Class | Fails when |
|---|---|---|
| train_request_release | train-request | tx_released changes on a ctrl_clk edge with a PA enable set or the protection Running, rises without the TX hold and its acknowledgement, or falls other than one cycle after the hold ended |
| hold_ack_pulse | hold-ack | a sample_clk edge that moves tx_hold_sync and the protection state together leaves a PA enable set, or an edge on which the acknowledgement could pulse (low before and after, high for some mix of old and new flop values) does anything else |
| hold_ack_enable | hold-ack | a PA enable rises outside Running or before tx_hold_sync has been low for 9,216 edges |
| training_status_order | dac-training-status | training_seen and the DAC link's hold change in opposite directions other than training_seen falling as the hold rises on a clock edge, a change under the sample reset included |
| training_status_retrain | dac-training-status | after such a drop the hold ends before training_seen has risen again, or with DAC_ALIGNED set |
| crossing_premises_exercised | all three | the test saw no rise of tx_released, no acknowledged TX hold, no PA enable set or no end of a DAC training |

The target runs resets, reset_edges and adapt, the lines that hold the TX for DAC resets and retrains and reset
every domain. In reset_edges training_status_order fails on the design as it is: a sample-domain reset asserted
while the DAC link trains clears training_seen and sets the hold at the same moment, a case that the class's
argument does not name, and training_status_retrain passes for each of them.

`make tb-crossing-premises-negative` runs tests/cases/tb_crossing_premises_negative.list, one planted fault per
line, and requires the named check to fail. Apart from premise_ack the faults are deposits made just before a
read, which the design takes as the result of the rising edge before it.

| +corrupt= | Test | Fault |
|---|---|---|
| premise_ack | resets | the synchronized acknowledgement forced high, so tx_released rises while the PA enables are still on |
| premise_enable | link_faults | the PA enables set 100 edges into Holding |
| premise_state | drift | the state moved from Running to Holding as tx_hold_sync rises, with the PA enables kept on |
| premise_order | capture | training_seen held low until the edge on which the link's hold falls |
| premise_retrain | actuator | the link's hold raised on the edge on which a training ends, and the new training hidden from training_seen until the hold ends |

## Simulation notes

The tasks that have many call sites (register polls, SPI transfers, checks) run in processes of their own and are
called through a go/done pair. Verilator inlines every task call, and the fully inlined test program was an
88,000-line coroutine that took nine minutes to compile; it now builds in about 40 s. Arrays of queues are
avoided where other modules write them, because this Verilator lost pushes into them.
