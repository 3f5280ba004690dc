Clock and reset plan
====================

All fabric clocks come from one EHXPLLL locked to the 30.72 MHz reference, so the sample, adaptation and
control clocks are related to each other and to the DAC edge clock, while the two receive links run on the
clocks that the baseband and the ADC forward. Seven clock domains result, each with its own reset synchronizer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Domain
   * - ref_clk
     - 30.72 MHz
     - pin B29, dedicated input of the upper-right PLL (URC_GPLL1T_IN)
     - PLL input, sampled in the sample domain
   * - dac_eclk
     - 245.76 MHz
     - PLL CLKOP (divider 3), ECLKSYNCB of bank 3
     - DAC link gearing
   * - dac_sclk
     - 122.88 MHz
     - CLKDIVF of dac_eclk
     - dac
   * - bb_sclk, obs_sclk
     - 122.88 MHz
     - forwarded clock on a PCLK pin, ECLKSYNCB, CLKDIVF
     - bb, obs
   * - sample_clk
     - 92.16 MHz
     - PLL CLKOS (divider 8), phase 180 degrees
     - sample
   * - adapt_clk
     - 61.44 MHz
     - PLL CLKOS2 (divider 12)
     - adapt
   * - ctrl_clk
     - 46.08 MHz
     - PLL CLKOS3 (divider 16)
     - ctrl
   * - osc_clk
     - 38.75 MHz nominal
     - OSCG, DIV 8
     - osc

The VCO runs at 737.28 MHz (30.72 MHz × 24), with the feedback taken from CLKOP (CLKFB_DIV 8). CLKOS has
CLKOS_CPHASE 11 instead of 7, which delays the sample clock by 4 VCO periods, half a sample period (5.43 ns).
The reference rise then falls mid-way between two sample edges (see Frame counter).

The same phases set the one timed crossing, the frame strobe of the DAC link. Counted in VCO periods from the
reference edge, dac_eclk rises at 0, 3, 6 and so on, sample_clk at 4, 12 and 20, and dac_sclk at either 0, 6, 12,
18 or 3, 9, 15, 21, depending on the CLKDIVF start edge. The sample edge at 12 starts frame phase 0 and coincides
with a dac_sclk edge, so link_tx launches its strobe on the edge at 20, which starts frame phase 1. In the divider
phase that locks, the strobe rises one VCO period (1.36 ns) before the sclk edge at 21 and falls one after the edge
at 27. In the other phase the nearest sclk edges are two VCO periods away. nextpnr-ecp5 treats two clocks as
related only when both trace back through combinational cells to one net, which two PLL outputs do not, so it lists
the strobe as an unrelated crossing with a delay and no check. tb/link/timing.sh checks that delay against one VCO
period. Neither figure holds the clock insertion delays of sample_clk and dac_sclk, which nextpnr does not report.
On the transmitter placed on its own pins, the routed strobe and write-start paths arrive 0.93 to 1.18 ns after
launch on three seeds (runs/ooc-link-grade8.md), which leaves 0.18 to 0.43 ns for that difference. On the whole
top the placer put the launch flops with their sample-domain loads, 1.4 to 2.9 ns of routing from their capture,
so the write start has a copy of its own (strobe_writing) that only the capture takes, and flow/floorplan.py
fixes both launch flops in one tile and both capture flops in the next tile to the right, among the DAC link's
logic.

The receive links have no such strobe. Their CLKDIVF also starts on either edge clock edge, and the receiver
corrects it after deskew with ALIGNWD (see the specification, section Receiver), so the first write into the
receive FIFO does not depend on the divider's start edge.

The upper-right PLL reaches bank 3's edge clock directly. We checked this in nextpnr with a small design that
places ref_clk on B29 and drives bank 3's ECLKSYNCB from CLKOP: nextpnr placed the PLL at X125/Y4 and routed
CLKOP through G_JURCPLL0CLKOP to the ECLKSYNC0 input of bank 3, so the lower-right PLL is not needed. The
same routing is used by the whole top level.

The left side has two CLKDIVF, and nextpnr ties CLKDIVF z-index n to edge clock n of bank 6 or 7. Both receive
links would take edge clock 0 of their bank and collide on the same CLKDIVF, which stops the packer ("failed to
route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI"). One receiver must therefore use edge clock 1. nextpnr moves a link to
edge clock 1 when its ECLKSYNCB is fed through an ECLKBRIDGECS on the left side (both bridge inputs tied to the
forwarded clock, SEL low). A small two-receiver design with the bridge on the observation link places and routes
with both links at 884 MHz Fmax, while without it packing fails. The top level therefore feeds the
observation link's forwarded clock through such a bridge, and the whole top then packs with the baseband link on
bank 6 ECLK0, the observation link on bank 7 ECLK1 and the DAC link on bank 3 ECLK0. Simulation uses the same
bridge, so the RTL and the synthesized netlist have one structure. Our ECLKBRIDGECS model passes CLK0 with SEL low
and CLK1 with SEL high, without the glitch-free switch of the hardware, which the design never uses.

Resets
------

Each domain has a reset synchronizer (rtl/common/reset_sync.sv) that asserts asynchronously and releases on
three edges of the domain's own clock. The sources are listed below. A soft reset is a bit of the RESET
register, and holds the domain until it is written 0.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources
     - What a reset of this domain alone does
   * - ctrl
     - rst_n, PLL not locked, RESET.ctrl (4 cycles)
     - Every control-domain register returns to its reset value, including CONTROL, so the PA requests drop and
       the PA enables follow. CONVERTER and DAC_ALIGNED keep their values, because only rst_n resets them.
       ALARM.restart is set. Configuration words return to their reset values and are
       delivered again. The QSPI slave ignores the rest of a transaction in progress. Its pin synchronizers
       have no reset and keep running through the reset. The other domains keep running.
   * - sample
     - rst_n, PLL not locked, RESET.sample
     - The PA enables are cleared at once (asynchronously) and the protection logic starts again from muted,
       so it waits 100 us after all conditions are met. The frame counter is realigned to the reference. The
       actuators output 0 until they have seen the bank level again. A running capture ends as failed, and so
       does a running meter (end cause 2), whose interleave stops at once. A run that had already ended on
       the sample side reports its own outcome, because its result words have no reset. Both receive FIFOs restart and the
       links take a new release reference at their next training. Lags and release settings are delivered
       again from the control domain. The DAC link restarts and trains as for a dac reset, which sets
       ALARM.dac_train and clears DAC_ALIGNED when the training starts.
   * - adapt
     - rst_n, PLL not locked, RESET.adapt
     - Capture control, covariance array, solver and table generator stop. The meter's adapt side drops its
       request, so the sample side stops the interleave within a few sample cycles, and no status is reported
       for that run. BANK and ACCEPTED keep their values because they have no reset. Table writes are refused
       while the reset is held. Accesses to the adapt register range are refused (ALARM.access_in_reset).
   * - bb, obs
     - rst_n, PLL not locked, RESET.bb or RESET.obs, loss of the link's own clock
     - The receiver drops alignment and requests training (bb_train_req, or STATUS.obs_train_request). For the
       baseband link this mutes the DAC and drops the PA enables until the link has held alignment for 100 us.
   * - dac
     - rst_n, PLL not locked, RESET.dac after the DAC link hold, a sample-domain reset
     - The TX link restarts its divider at a fixed frame phase and sends training. The PA enables are off
       before the reset reaches the link, and stay off until DAC_ALIGNED is set again and 100 us have passed.
   * - osc
     - rst_n, RESET.osc
     - The watchdog output is held tripped, so the PA enables are cleared, and the protection logic starts
       again from muted when the reset ends.

The link domains have no clock outside their link blocks, so the top level passes each link a reset request
and the link synchronizes it on its own clock. The request is the PLL reset (rst_n or no lock) passed through a
reset synchronizer of its own in ctrl_clk, asserted with rst_n and released three ctrl_clk edges later, ORed with
the link's RESET bit. rst_n therefore reaches only synchronizers of the clock and reset block, and each link sees
a request launched by a ctrl_clk flop; from the pad straight to the link synchronizers it took 8.3 to 9.0 ns on
a176a05, over one link period. A link domain is also reset asynchronously when its
clock stops, and released on the same clock once the clock is back.

Reset distribution
~~~~~~~~~~~~~~~~~~

A domain reset leaves its synchronizer on one net, and every unit takes a registered copy of it at its boundary
(rtl/common/reset_copy.sv, or the same flop written out in the actuator). The copy is asserted asynchronously
with the domain reset and released on the next edge of the domain clock, so the domain reset itself has only a
few loads per unit and the copy is placed with the logic it resets. Inside a receive link the link reset has one
copy per lane, one for the alignment and one for the FIFO write side, because the synchronizer output also feeds
the status word and is placed towards the control registers. In the DAC link the synchronizer output drives only
registered copies, all released on the same edge: one for the control logic, one for each pair of lanes with
their output cells, one for the clock lane and one exported to the status crossing. One net from the
synchronizer to about 400 loads out to the output cells took 8.2 to 10.5 ns on a176a05, against the 8.14 ns
period. The two words that hold the first samples of a frame take no reset, because they are loaded in every
frame and the lanes send training words until reading runs.

.. list-table:: Registered reset copies
   :header-rows: 1

   * - Unit
     - Reset
     - Copies
   * - actuator (each antenna)
     - sample, adapt (table port)
     - 1 each
   * - link_rx (each link)
     - sample
     - 1
   * - link_rx (each link)
     - link
     - one per lane, alignment, FIFO write side
   * - link_tx
     - sample; dac
     - 1; a training request synchronizer copy released one edge early, and a hub copy, then control, strobe
       capture and FIFO read side, divider alignment, each pair of lanes, clock lane, status export
   * - aligner
     - sample
     - 1
   * - capture, and the valid line in front of it
     - sample, adapt
     - 1 each
   * - protection
     - sample
     - 1
   * - alarm gathering (the alignment-loss edges, obs_train_flag)
     - sample
     - 1
   * - bb_train_req output register in its pad's IOLOGIC
     - sample
     - 2 in a row, the second in the tile nearest the pad
   * - meter
     - sample, adapt
     - 1 each
   * - covariance array, solver, table generator, adaptation registers
     - adapt
     - 1 each

The pad register of bb_train_req is reset through two copies in a row. The second is fixed in the free tile
nearest the pad by flow/floorplan.py, which also checks its place in the routed netlist, and the first is left to
the placer, so the run from the domain reset across the die has a cycle of its own. When the domain reset went
straight into the pad register, it took 10.41 ns from (40,29) to (110,0) on one run (runs/pnr-grade7.md, run D,
grade 8 seed 4). The pad
register then leaves reset two edges after the domain, while the receiver, reset with it, still asks for
training, so its output does not change.

Registers that only carry data take no reset: the actuator delay line, magnitude index pipeline, tap, multiplier
and adder registers, the receive hold words and the FIFO read words. Words handed to another domain take no
reset either, so that a reset of their source cannot change them while the other side may still sample them:
the capture and meter settings and results, the bus crossing's answer, the source side of both alarm event
crossings, both sides of every pulse crossing, and the receive links' depth and write phase. Their initial
values are those of the bitstream. The specification counts samples taken
before a sample-domain reset as zero, so the actuator marks every delay line position that holds a sample taken
since the reset. A branch reads an unmarked tap as zero and an unmarked magnitude index as index 0, and y is held
at zero until eight samples have been taken, so the output equals that of a cleared pipeline. A copy released one
edge late is compensated where it is visible: the actuator's bank_valid counter is one count shorter, so
STATUS.bank_valid still rises three sample cycles after the reset, and the first sample after the reset is still
taken. The receive link's sample_valid and the read-side reset of its FIFO are registers, so no reset reaches the
sample data combinationally.

Every adaptation-domain unit, the actuators' table ports and the adaptation registers with the adapt side of the
bus crossing included, releases on the same adapt_clk edge, one after adapt_rst. No unit can therefore issue a
transfer to another that is still in reset, and an access in the first cycle after the reset meets every unit
out of reset together. The configuration crossing into the adaptation domain takes adapt_rst itself.

Frame counter
-------------

The frame counter counts sample cycles modulo 3, so one count cycle is one frame and one reference period. It
is aligned once after each sample-domain reset. The reference is sampled by a sample-clock flop, passed through
two more flops, and the first rise after a low is phase 0. Afterwards a rise at any other phase sets
ALARM.ref_phase but does not move the counter. With the sample clock delayed by half a sample period, the
sampling edge lies 5.4 ns from each reference edge, minus the difference between the reference input path
delay and the sample clock insertion delay. That difference is not reported by nextpnr, which does not relate
the PLL input to its outputs, so it is listed under unchecked items in the run records. The sampling flop
cannot go into the pad's input register, because the pad also feeds the PLL and nextpnr then refuses to pack it
there (tried on a small design with ref_clk on B29), so flow/floorplan.py fixes it in the free tile nearest the
pad, as it does the first MISO synchronizer flop.

Each link keeps a copy of the counter beside its own logic. A copy stays at 0 until it is told to advance and
then counts modulo 3, and the advance flag it takes is registered next to it from frame_aligned or the
reference rise one cycle ahead. The copies therefore equal the counter in every cycle, which the top-level
testbench asserts, and the only path from the clock block to a link is the one into that flag.

Clock crossings
---------------

Every crossing of the top level and the control blocks is listed here. The link blocks list their own
(rtl/link/CROSSINGS.md). No crossing other than the TX frame strobe inside the DAC link is timed as synchronous,
so every path below is a false path for nextpnr, and its bound is the synchronizer's. flow/crossing_bounds.tsv
gives each crossing its own bound, and flow/crossing_check.py holds every routed path that ends in another domain
to it (see Routed crossings).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
   * - ctrl
     - sample
     - lags, release settings, aligner delay, obs select (116 bits)
     - config_sync, four-phase handshake with held data
   * - ctrl
     - adapt
     - lags, adapt_enable and obs_select (98 bits)
     - config_sync
   * - ctrl
     - adapt
     - register bus access
     - bus_crossing, four-phase handshake, request and response held while sampled
   * - ctrl
     - sample
     - pa_request, dac_aligned, tx_hold
     - sync2 in protection
   * - sample
     - ctrl
     - status levels, arrival phases, tx_hold_ack
     - sync2
   * - sample, adapt
     - ctrl
     - alarm events
     - event_sync, four-phase handshake of a gathered event vector. A sample-domain event is registered
       beside its source and again where it is gathered, so it reaches ALARM two sample cycles later than
       its source
   * - sample
     - osc
     - sample-clock divider bit, reference toggle
     - sync2 in the watchdog
   * - PLL lock
     - osc, ctrl
     - lock level
     - sync2
   * - osc
     - sample
     - watchdog trip
     - asynchronous clear of the PA enable flops, release through reset_sync
   * - dac link
     - sample
     - dac_training
     - sync2 in protection
   * - adapt
     - sample
     - active bank level
     - sync2_noreset inside the actuator, no reset value
   * - ctrl
     - osc, bb, obs, dac
     - RESET.osc, RESET.bb, RESET.obs, RESET.dac (held levels)
     - reset_sync of the receiving domain, asserted asynchronously, released on its own clock
   * - bb, obs, dac
     - ctrl
     - link domain reset status (STATUS reset bits)
     - sync2 of the status word
   * - sample
     - adapt
     - capture complete and armed
     - sync2 inside the capture unit
   * - adapt
     - sample
     - capture request, with the floor and deadline words held while it is up
     - sync2 inside the capture unit, four-phase handshake
   * - pins
     - ctrl
     - qspi_sclk, qspi_cs_n, qspi_io
     - sync2_noreset, so a transaction whose CS_N falls in the first ctrl_clk cycle after a control-domain
       reset is served
   * - pins
     - ctrl
     - spi_miso
     - sync2
   * - pins
     - sample
     - ref_clk
     - one sampling flop placed by the PLL phase, two more flops
   * - pins
     - ctrl
     - rst_n into CONVERTER, DAC_ALIGNED, FW_CONFIG and the processor run bit
     - none, asserted and released asynchronously, while ctrl_rst holds the register bus for three more ctrl_clk
       edges
   * - bb, obs
     - edge clock
     - align_word into the receive CLKDIVF (ALIGNWD)
     - none, a pulse one link_sclk cycle wide
   * - adapt
     - sample
     - meter request, with antenna, floor (32 bits) and deadline (24 bits) held while it is up
     - sync2 inside the meter, four-phase handshake like the capture's. The sample side reads the held words two
       or more cycles after the request level, and they stay stable until complete has crossed back.
   * - adapt
     - sample
     - meter abort level
     - sync2, held until complete crosses back
   * - sample
     - adapt
     - meter complete with its end cause (2 bits held), armed, running (METER_STATUS.interleave_active)
     - sync2 inside the meter. The cause is stable while complete is high.
   * - sample
     - adapt
     - meter sum memory (LUT RAM, asynchronous read) and its read-address select
     - none, static while read. The adapt side reads only while busy is low, at least 16 sample cycles plus the
       complete synchronizer after the last write. Paths must stay below 16 sample periods (174 ns). On the
       meter routed alone they took 5.7 and 5.6 ns, and nextpnr does not time the memory's write port to its
       read data.
   * - adapt
     - sample
     - host read address through the meter's sum memory into the sample-side cell register
     - none, that register is not used while no run is on, and the first read of a run that counts comes about
       280 cycles after its start. Routed alone, 3.6 and 3.8 ns.

The capture unit's and the meter's handshakes are their own and do not pass through config_sync. The meter's
interleave is a sample-domain register, and the actuators' table lock is in the adaptation domain with their
table ports, so neither adds a crossing. A soft-reset bit is a level that the host
holds, so its path needs no more than the release of the receiving reset synchronizer.

Multi-bit words cross only through the handshakes, which hold the data for at least two cycles of the
receiving clock before it is taken. The status bus and the arrival phases are independent bits or quasi-static
fields, which the register map tells the host to read twice.

Protection timing
-----------------

The PA enables must drop within 1 us of a baseband link or clock loss. The worst case is the lane inactivity
check, which needs 16 frames without a transition (521 ns) before the receiver drops its aligned output. A
clock loss is seen after 8 quiet sample cycles plus the two-flop delay, about 110 ns. The protection logic
turns a fault into a muted state combinationally and registers pa_en on the next sample edge (10.9 ns), so the
pins follow the fault within about 540 ns plus the output buffer delay. The DAC samples are muted at the next
frame boundary of the TX link (at most 32.6 ns later) and reach the DAC pins after the TX link latency, which
the link testbench measures and must stay below 400 ns for the 1 us figure to hold.

The oscillator watchdog trips after 15 osc_clk cycles without a change of the reference toggle or the
sample-clock divider bit, or when the synchronized lock drops. At 38.75 MHz that is 387 ns plus 3 cycles of
synchronizer and register, 465 ns, and the trip clears the PA enable flops without a clock. The OSCG frequency
varies between devices, so the figure scales with it.

Routed crossings
----------------

flow/crossing_check.py reads the detailed net timings of a nextpnr report and the routed netlist beside it. For
each register or pad input, nextpnr gives the arrival time from every launching clock, which is the whole path
from the clock edge through the LUTs in between, without setup time and without clock insertion delay. The
check walks back through the combinational cells of the netlist to find the launching registers of each input,
because the report names the launching clock only once per net. Every input reached from another domain is a
crossing, and it must match a row of flow/crossing_bounds.tsv by its source and destination domains, a pattern
of the capturing cell and port with its RTL file, and a pattern that every launching register matches. The first
matching row holds the crossing to its bound. A crossing without a row fails, and so does a row that matches
nothing. Logic of several inputs in front of the first flop of a synchronizer fails, unless its row names the
class that argues it (see Logic in front of a synchronizer). Rows of held words that are decoded only after
their qualifier has been synchronized allow logic. A LUT of one register (an inverter) is counted only, because
it cannot glitch.

Where a row's bound comes from its handshake rather than from an interface budget, it is one period of the
capturing clock less than the time from the launch to the first edge that uses the value, so that a cycle is left
in hand. For most of these rows that is one period. The adapt bus crossing's held
access is first used on the fourth adapt_clk edge after its launch (two synchronizer flops, then dst_busy, then the
adapt registers' access state), so its row allows two periods, 32.56 ns. `make tb-bus-skew` shows this at the
pins: tb/top/bus_skew.sv forces the crossing's outputs to noise on the first two edges after every launch, and
the tests that use the adapt bus still pass. Noise on the first three edges passes as well, and on the first four
fails (`make tb-bus-skew-negative`).

On the four routed seeds of a176a05 it fails on the same rows (runs/pnr-route.md): the T4 frame strobe 1.87 to
2.86 ns and the write start 1.40 to 1.45 ns against 1.356 ns, the reference path 4.97 to 5.16 ns against
4.38 ns, rst_n into the link and DAC reset synchronizers up to 9.05 ns against 8.14 ns, MISO 5.33 to 6.05 ns
against 5.00 ns, and on seeds 1, 3 and 4 the converter SPI and level outputs up to 9.24 ns against 8.00 ns.
Before it, the check was run on eleven routed reports of the whole top (runs/signoff-crossings.md): seeds 1 to 4 of
f6a4927, seeds 1 and 2 of 2097c56, seeds 1 to 3 and the grade-7 seed of 6ae359c (every unit in but the meter),
and seed 1 of ffc34f2, the first with the meter. Every crossing input matched one of the 71 rows on every run.
Every row matched an input on ffc34f2, while on the older trees the two meter rows match nothing, so those runs
fail on them as well. Every run fails on the rows below.

.. list-table:: Routed crossings that fail somewhere (ns)
   :header-rows: 1

   * - Crossing
     - Bound
     - f6a4927, seeds 1 to 4
     - 2097c56, seeds 1 and 2
     - 6ae359c, seeds 1 to 3
     - 6ae359c, grade 7
     - ffc34f2, seed 1
   * - T4 frame strobe and write start
     - 1.356
     - 2.310, 1.826, 1.678, 2.179
     - 2.094, 1.407
     - 3.248, 3.820, 3.388
     - 3.977
     - 1.642
   * - rst_n into the DAC reset synchronizer
     - 8.14
     - 9.356, 6.280, 7.839, 8.509
     - 5.371, 4.646
     - 7.183, 9.243, 9.572
     - 11.412
     - 11.181
   * - rst_n into the baseband link reset synchronizer
     - 8.14
     - 7.517, 7.678, 7.377, 8.704
     - 6.251, 4.977
     - 7.296, 7.352, 7.994
     - 9.595
     - 10.515
   * - rst_n into the observation link reset synchronizer
     - 8.14
     - 7.923, 7.230, 7.180, 7.368
     - 4.616, 4.959
     - 9.192, 9.548, 9.163
     - 10.436
     - 11.830
   * - ref_clk sampling flop
     - 4.38
     - 4.383, 4.176, 4.941, 3.976
     - 2.288, 2.600
     - 4.760, 5.143, 5.157
     - 5.698
     - 7.182

Each run of 6ae359c has 2,142 crossing inputs and ffc34f2 has 2,384 (1,901 on the earlier trees). The QSPI inputs,
MISO, SPI and control-level rows also fail on some runs, against the figures of the interface budgets (interface
document, Timing budgets of the external interfaces), and the other rows are within their bounds on every run where
they match. The two meter rows (held settings and host read address into the sample domain, end cause and sums into
the adaptation domain) pass on ffc34f2. The frame strobe fails on every run, although the transmitter on its own
pins meets it (0.93 to 1.18 ns), because its sample-domain flop is placed with its sample-domain loads, far from
the DAC-domain flop that captures it (X39/Y64 against X89/Y74 on seed 1 of 6ae359c). Its launch and capture flops
need a placement constraint that keeps them together. The rst_n paths cost at most one cycle of release latency,
because only the first stage of a reset synchronizer sees a changing value.

63 inputs in 23 rows have a LUT of several inputs in front of their first flop. Most of them are the OR of the
reset sources (rst_n, PLL lock, the soft reset bit, the link hold) in front of a reset synchronizer, where a
glitch asserts the domain reset. The others are the watchdog trip ORed with the sample reset into the PA enable
reset, the link reset requests, a few status levels, and bb_train_req at its pad, where a glitch reaches the
baseband. bb_train_req has since moved into the output register of its pad's IOLOGIC, and the others are argued
by class below, apart from two that are not.

Logic in front of a synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A LUT can pulse while two or more of its inputs change together, from one clock, from different clocks or from a
pad, and a synchronizer can sample that pulse. A crossing row whose synchronizer has such logic in front of it
must therefore name the class that argues it, as ``argued:<class>`` in the logic column, or ``or:<class>`` where
the argument rests on the logic being an OR of requests. For an ``or:`` class the check evaluates the LUTs
between the launching registers and the flop from their INITVAL in the routed netlist, with the PLL lock taken
as an input, and requires exactly one input vector to leave the flop input idle. A class named in the table
must have its row below, and logic of several inputs on a row without a class fails.

On every routed seed 51 crossing inputs have logic of several inputs in front of their first flop, and all of
them are argued below, some reset synchronizers being counted once for each source domain.

.. list-table:: Argued classes of logic in front of a synchronizer
   :header-rows: 1

   * - Class
     - Where
     - Logic
     - Why a glitch does no harm
   * - reset-request
     - LSR of every reset_sync: ctrl, sample, adapt, osc, link_request_reset, the bb, obs and DAC link resets,
       and pa_reset in the protection logic (27 flops, 45 crossing inputs)
     - OR of active-high requests: rst_n and the PLL lock inverted, the soft reset bits, the ctrl soft reset
       count, the link holds, the watchdog trip and sample_rst
     - The output is idle for one input vector only, with every request idle, so it can rise only when an
       input leaves its idle value, which is a real request. A glitch can only drop it for a moment while one
       request ends as another starts. The flops are set asynchronously and need three edges of their own clock
       with LSR low to release, so such a drop clears at most the first stage, which LSR then sets again.
   * - link-request
     - request_sync of the three links (R2, T1), ctrl to sample (3 inputs)
     - OR of link_pll_reset and the link's RESET bit, both ctrl_clk flops
     - Idle for one input vector only, as above, so it cannot pulse high without a request. A drop needs one
       request to end on the ctrl_clk edge on which the other starts, and one cycle of request_seen low
       releases nothing: the receive monitor waits 64 steady cycles, and the transmitter steps its hold over
       three frame phase 0 cycles with the request low.
   * - train-request
     - dac_train into train_sync (T6), ctrl to dac (1 input)
     - CONTROL.dac_train AND tx_released, both ctrl_clk flops
     - It can pulse high only when CONTROL.dac_train is cleared on the edge on which the acknowledgement sets
       tx_released, or is set on the edge on which tx_released clears, one cycle after the previous hold ended.
       The PA enables are then off, either acknowledged or within the 100 us hold after a hold. The pulse gives
       at most one dac_sclk cycle of request and so at most one training frame, which the same write one
       ctrl_clk cycle later, or earlier, gives without a glitch. train_request_release (tb/top/crossing_premises.sv)
       requires the PA enables off on every ctrl_clk edge that changes tx_released.
   * - hold-ack
     - tx_hold_ack || sample_rst into hold_ack_crossing, sample to ctrl (1 input)
     - sample_rst OR (tx_hold_sync AND protection state Muted AND both pa_en flops low), six sample-domain flops
     - A pulse needs tx_hold_sync to change on the same sample edge as the protection state: Muted to Holding,
       Holding to Running, or back to Muted. The pa_en flops are low after each of these edges and cannot be
       set again before tx_hold_sync has been low for the 100 us of Holding, and no pulse can occur on an edge
       that sets a PA enable, because that edge leaves the state in Running. An acknowledgement taken from a pulse is therefore true when
       tx_released acts on it. hold_ack_pulse and hold_ack_enable (tb/top/crossing_premises.sv) check these premises
       on every sample_clk edge.
   * - dac-training-status
     - dac_training into STATUS.dac_training, sample to ctrl (1 input)
     - training_seen (the T9 synchronizer output) OR the DAC link's hold flop
     - It cannot pulse high while both are low. It can drop only when training_seen falls as hold rises: at
       the end of a training on the edge on which hold rises for a new DAC link reset, or when a sample-domain
       reset during a training clears training_seen and sets hold at once. The control side then sees
       dac_training low for one ctrl_clk cycle, as it does without a glitch when the hold comes one sample
       cycle later, and the rising edge it sees after that clears DAC_ALIGNED for a link that trains again.
       training_status_order and training_status_retrain (tb/top/crossing_premises.sv) check both on every
       sample_clk edge. The reset case was first found by these checks in reset_edges, 28 times, each followed
       by a new training with DAC_ALIGNED clear.

Two more classes were found that could not be argued, and both now leave their domain from a flop. STATUS took
the observation receiver's train_req, the inverted decode of trained_seen and the release state, whose step from
WAIT_DATA to RELEASE changes two state bits and could pulse it high, and the firmware follows that bit on a
single read. STATUS now takes a registered copy (obs_train_flag). The DAC link's training status (T9) was the OR
of its 3-bit tail counter, which could drop for one sample cycle between two counts and let the control side see
a new training and clear DAC_ALIGNED. It is now the flop training_active, which the RTL asserts equal to
training_tail != 0 in every dac_sclk cycle.

The figures hold no clock insertion delay or skew between the clocks, which nextpnr does not report, so T4 and
the reference sampling are checked on their data paths alone. nextpnr does not time the FIFO data in LUT RAM
(R8, T8), the meter's sum memory, the capture EBR, the PLL lock or the I/O cell delays, so the check does not
cover them. Only maximum
delays are checked, and a bus skew bound (R5 to R7) is checked through the delay of each bit. Every run, grade 7
included, is checked on its own routed netlist, which flow/pnr.sh writes beside the report (the 6ae359c grade-7
column above was read on the netlist of grade-8 seed 1 of the same synthesis). A multiplier
counts as clocked only by its register settings, because the packer ties the clock inputs of an unregistered one
to those of its neighbour in the DSP block.
