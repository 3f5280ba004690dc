Board and host hand-off
=======================

On the board the engine is one LFE5U-85F (grade 7, CABGA756) placed between the baseband and the converters of a
two-PA radio. Both antennas' samples come from the baseband on a 12-lane LVDS link, pass through one actuator per
antenna and leave for the DAC on a 12-lane LVDS link. The output of one PA, picked by the observation switch,
comes back from the observation ADC on a 6-lane link. Each lane runs at 491.52 Mb/s with a forwarded 245.76 MHz
DDR clock per link, and every clock of the design and of the far ends comes from one shared 30.72 MHz reference.
The FPGA also drives the two PA enables, the observation switch, the converters' SPI and reset lines, and a line
that asks the baseband for training words.

The host sees a QSPI register port, an alarm output and a reset pin. A small RV32I processor inside runs our
firmware, which brings up the converters and links, adapts each antenna once in 40 ms, and recovers from link
faults by itself. In normal operation the host therefore resets the device, releases the processor and reads
status. This document collects what the board, the far ends and the host software must provide. The register map
is in the interface document (doc/interface.rst), the clocks and resets in the clock and reset plan
(doc/clock_reset.rst), and the design in the specification (doc/specification.rst).

Board
-----

Banks and pins
~~~~~~~~~~~~~~

flow/make_pins.py picks the pins from the Trellis database and writes constraints/dpd_top.lpf and
constraints/pin_plan.md, and flow/check_pins.py checks every port against them in CI. The links are on the 2.5 V
banks of the left and right sides, and the 3.3 V signals on bank 1 at the top and bank 4 at the bottom. The RTL
names each LVDS pair by its true pin, and nextpnr places the complement on the B pad of the pair, which the Pins
column gives second. Banks 0 (top) and 2 (right) carry no signal and are planned at 3.3 V and 2.5 V. Bank 8 holds
the configuration pins, which the design does not use.

.. list-table:: Bank 1, top, VCCIO 3.3 V
   :header-rows: 1

   * - Port
     - Pins
     - Dir
     - Standard
     - LPF setting
     - Far end
   * - ref_clk
     - B29
     - in
     - LVCMOS33
     - none
     - 30.72 MHz reference, PLL input URC_GPLL1T_IN
   * - rst_n
     - A31
     - in
     - LVCMOS33
     - none
     - host
   * - qspi_sclk
     - A30
     - in
     - LVCMOS33
     - none
     - host
   * - qspi_cs_n
     - A29
     - in
     - LVCMOS33
     - none
     - host
   * - qspi_io[0]
     - A28
     - inout
     - LVCMOS33
     - DRIVE=8
     - host
   * - qspi_io[1]
     - D26
     - inout
     - LVCMOS33
     - DRIVE=8
     - host
   * - qspi_io[2]
     - C26
     - inout
     - LVCMOS33
     - DRIVE=8
     - host
   * - qspi_io[3]
     - B26
     - inout
     - LVCMOS33
     - DRIVE=8
     - host
   * - host_alarm
     - A26
     - out
     - LVCMOS33
     - DRIVE=8
     - host
   * - bb_train_req
     - F25
     - out
     - LVCMOS33
     - DRIVE=8
     - baseband, training request

.. list-table:: Bank 6, left, VCCIO 2.5 V
   :header-rows: 1

   * - Port
     - Pins
     - Dir
     - Standard
     - LPF setting
     - Far end
   * - bb_clk_p
     - P5, P4
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband, forwarded clock (PCLKT6_1)
   * - bb_d_p[0]
     - R4, T5
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[1]
     - P2, P3
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[2]
     - N1, P1
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[3]
     - R1, T2
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[4]
     - T1, U1
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[5]
     - Y7, Y6
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[6]
     - Y4, W4
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[7]
     - AB5, AB6
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[8]
     - AD6, AE6
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[9]
     - AB3, AB4
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[10]
     - W2, Y1
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband
   * - bb_d_p[11]
     - AC3, AB2
     - in
     - LVDS
     - DIFFRESISTOR=100
     - baseband

.. list-table:: Bank 7, left, VCCIO 2.5 V
   :header-rows: 1

   * - Port
     - Pins
     - Dir
     - Standard
     - LPF setting
     - Far end
   * - obs_clk_p
     - N6, N7
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC, forwarded clock (PCLKT7_1)
   * - obs_d_p[0]
     - D4, E4
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC
   * - obs_d_p[1]
     - B1, C2
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC
   * - obs_d_p[2]
     - F3, E3
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC
   * - obs_d_p[3]
     - F2, E1
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC
   * - obs_d_p[4]
     - H2, H3
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC
   * - obs_d_p[5]
     - K2, J1
     - in
     - LVDS
     - DIFFRESISTOR=100
     - observation ADC

.. list-table:: Bank 3, right, VCCIO 2.5 V
   :header-rows: 1

   * - Port
     - Pins
     - Dir
     - Standard
     - LPF setting
     - Far end
   * - dac_clk_p
     - P28, P29
     - out
     - LVDS
     - none
     - DAC, forwarded clock (PCLKT3_1)
   * - dac_d_p[0]
     - R29, T28
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[1]
     - P31, P30
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[2]
     - N32, P32
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[3]
     - R32, T31
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[4]
     - T32, U32
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[5]
     - Y26, Y27
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[6]
     - Y29, W29
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[7]
     - AB28, AB27
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[8]
     - AD27, AE27
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[9]
     - AB30, AB29
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[10]
     - W31, Y32
     - out
     - LVDS
     - none
     - DAC
   * - dac_d_p[11]
     - AC30, AB31
     - out
     - LVDS
     - none
     - DAC

.. list-table:: Bank 4, bottom, VCCIO 3.3 V
   :header-rows: 1

   * - Port
     - Pins
     - Dir
     - Standard
     - LPF setting
     - Far end
   * - spi_sclk
     - AJ30
     - out
     - LVCMOS33
     - DRIVE=8
     - DAC and ADC
   * - spi_mosi
     - AJ29
     - out
     - LVCMOS33
     - DRIVE=8
     - DAC and ADC
   * - spi_miso
     - AG32
     - in
     - LVCMOS33
     - none
     - DAC and ADC, shared
   * - spi_dac_cs_n
     - AH32
     - out
     - LVCMOS33
     - DRIVE=8
     - DAC
   * - spi_adc_cs_n
     - AK30
     - out
     - LVCMOS33
     - DRIVE=8
     - ADC
   * - dac_reset_n
     - AK29
     - out
     - LVCMOS33
     - DRIVE=8
     - DAC
   * - adc_reset_n
     - AG30
     - out
     - LVCMOS33
     - DRIVE=8
     - ADC
   * - pa_en[0]
     - AH30
     - out
     - LVCMOS33
     - DRIVE=8
     - PA 0 enable
   * - pa_en[1]
     - AH28
     - out
     - LVCMOS33
     - DRIVE=8
     - PA 1 enable
   * - obs_sel
     - AJ28
     - out
     - LVCMOS33
     - DRIVE=8
     - observation switch, 0 selects PA 0

The three forwarded clocks are on the PCLK pairs of their banks. The baseband clock feeds edge clock 0 of bank 6,
the observation clock edge clock 1 of bank 7 (through an ECLKBRIDGECS, see the clock and reset plan), and the DAC
link runs on edge clock 0 of bank 3, which the upper-right PLL drives directly. The two converters share
spi_sclk, spi_mosi and spi_miso and have a chip select each, so each converter must release MISO while its chip
select is high.

Termination, drive and unused pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every LVDS input, both forwarded clocks and all 18 receive lanes, is terminated on chip. The LPF sets
DIFFRESISTOR=100 on the IOBUF line of each, and nextpnr writes it into the pad's configuration as
PIOA.DIFFRESISTOR 100 (seen in the configuration text of a small design placed on P5 with nextpnr 0.11.1). The
RTL puts no I/O attribute on any pad, so the LPF is the only place where pad settings are made. The board must
not add a second 100 Ω resistor at these receivers. The 13 DAC pairs are not terminated in the FPGA, so their
100 Ω must be at the DAC, inside it or on the board. Whether the device data sheet allows the on-chip resistor
in these banks at 2.5 V was not checked.

The 3.3 V outputs and qspi_io have DRIVE=8 (8 mA). The LPF sets no pull mode. nextpnr writes PULLMODE NONE on
the LVDS pads and nothing on the LVCMOS33 pads, whose pull then stays at the all-zero default, which the Trellis
database decodes as the weak pull-down. An unused pad gets no entry at all, and ecppack leaves its bits clear, so
by the same database it has no buffer type (BASE_TYPE NONE) and the weak pull-down. 266 of the 352 pads of banks
0 to 7 are unused. These states were read from the Trellis database and from the configuration text of the
small test design, and were not measured on a device.

The pads are not driven by the design before configuration has ended, and their state then comes from the
device, not from the bitstream. It must be taken from the device data sheet. Because the design cannot hold
pa_en low during that time, the board must keep both PAs off until the FPGA drives the enables, for example with
a pull-down at the PA switch. The same holds for dac_reset_n and adc_reset_n where a converter must stay in
reset until the FPGA releases it, and for rst_n (see below).

Reference clock
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Frequency
     - 30.72 MHz, from the same source as the baseband's and the converters' clocks
   * - Pin and standard
     - B29, LVCMOS33, bank 1 at 3.3 V, the dedicated input of the upper-right PLL
   * - Jitter
     - 0.25 ns for the reference and the PLL output together, an *assumed* figure of the reference sampling
       budget (see Far ends, Figures to confirm)
   * - PLL input jitter and duty cycle
     - the limits of the device data sheet, which were not checked
   * - Frequency accuracy
     - not set by the design. Every clock of the design follows the reference, and the links work at any
       accuracy as long as the far ends use the same source.
   * - Continuity
     - a reference that stops is seen by the oscillator watchdog, which clears the PA enables within 465 ns at
       the nominal oscillator frequency

The reference also drives the frame counter, which counts three sample periods per reference period and is
aligned to the first reference rise after each sample-domain reset. A glitch or a phase jump of the reference
that costs the PLL its lock resets every domain but the watchdog's, as a lost reference does, and only one that
the PLL rides through can set ALARM.ref_phase. Our PLL simulation model loses lock on any reference period more
than 1 % off the one before, so in simulation a single glitch resets the domains.

Power-up, configuration and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow packs the bitstream with ecppack and gives it no SPI mode, configuration clock or boot address, so the
configuration method (SPI flash, JTAG or a host) and its settings are the board's choice and are not set by the
design.

After configuration the PLL locks on ref_clk. rst_n does not reset the PLL. It asserts every domain reset at once
and asynchronously, and it also clears the registers that only rst_n resets (CONVERTER, which holds both
converters in reset, DAC_ALIGNED, FW_CONFIG and CPU_CONTROL). The design sets no minimum width for the rst_n
pulse, and the testbench holds it low for 1 µs. Every simulation starts with such a pulse, and the values of the
rst_n-only registers without one were not established, so rst_n must be low when configuration ends, or be
pulsed after it. With rst_n high, the domains leave reset in this order:

#. The watchdog's oscillator domain, on its third oscillator edge after rst_n rises. It does not wait for the
   PLL.
#. The control, sample and adaptation domains, each on the third edge of its own clock after the PLL has
   locked. The QSPI port and the registers work from the end of the control-domain reset.
#. The link domains, three ctrl_clk edges later, each on its own clock. The DAC link starts its divider at a
   fixed frame phase and sends 4,096 training frames (133 µs). A receive link leaves reset once its forwarded
   clock runs, and then asks for training.
#. The frame counter aligns on the first reference rise after the sample-domain reset.
#. The protection logic keeps the DAC muted and pa_en low until the baseband link and the frame counter are
   aligned, DAC_ALIGNED is set, the DAC link is not training and the watchdog is quiet, and then for 100 µs more
   (9,216 sample cycles). pa_en then follows CONTROL.pa_request.

The host must wait for STATUS.pll_lock before anything else. The lock time is in the device data sheet, and the
testbench allows 50 µs. Until the control-domain reset has ended the QSPI slave does not drive IO, and a read
returns the undriven bus, so the host polls the ID register until it reads 0x4450_4403. The rest of the
bring-up is given under Host software.

Far ends
--------

Link format
~~~~~~~~~~~

All three links share one format. A frame is 16 bits on every lane, most significant bit first, and lasts
32.552 ns, which is three sample periods and one reference period. Lane 6k + j carries one 16-bit component of
antenna k (k = 0 only on the observation link) in Q1.15, as j = 0 to 5 carry s0.I, s0.Q, s1.I, s1.Q, s2.I and
s2.Q, where s0, s1 and s2 are consecutive samples. The forwarded clock is a 245.76 MHz DDR clock, edge aligned
with the data. No bits are spare, so alignment relies on training words sent on request.

.. list-table:: Training words
   :header-rows: 1

   * - Lanes 0 to 5
     - Lanes 6 to 11
   * - 0xED48 0xED28 0xED24 0xED18 0xED14 0xED12
     - 0xECA8 0xECA4 0xECA2 0xEC98 0xEC94 0xEC92

Lane n sends word n while training (the observation link uses the first six). Every transmitter sends training
while its receiver asks for it and for at least 4,096 frames (133 µs) after its own clock starts. Training and
data change on frame boundaries, and the first frame that is not all training words is the first data frame.
A transmitter with no traffic, such as the baseband in a TDD uplink period, sends idle frames, which alternate
0x0000 and 0xFFFF on every lane from one frame to the next. Sixteen frames without a transition on a lane look
like a stuck lane to our receivers, which then mute the DAC and retrain.

Baseband and observation ADC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our receivers centre every lane in its eye with a DELAYF scan (127 taps, about 3.2 ns with the assumed 25 ps
tap, more than one unit interval), so any static skew between the forwarded clock and a lane is taken up. Both
far ends must meet the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Data valid window at our pins
     - at least 1,300 ps of the 2,034 ps unit interval, with the far end's jitter, inter-symbol interference and
       crosstalk (*assumed*)
   * - Clock-to-data drift after training
     - within ±250 ps (*assumed*)
   * - Lane-to-lane skew
     - at most 16.05 ns (half a frame less 226 ps), board included
   * - Forwarded clock
     - locked to ref_clk, from the same source, because the receive buffers have no rate matching. A lasting
       frequency offset is a fault (the top-level testbench sees +100 ppm raise the link alarm and drop the PA
       enables).
   * - Phase wander of the forwarded clock against ref_clk while aligned
     - within the ±600 ps that the testbench passes (sinusoidal, 40 µs period). A move of more than one VCO
       period (1.36 ns) from the phase at training raises the frame phase alarm and retrains the link. Between
       the two figures the result is not established.
   * - Frame arrival against ref_clk across retrains
     - within ±6.78 ns of the arrival at the first training after the last sample-domain reset (see Arrival
       window)
   * - Training
     - the baseband sends training while bb_train_req is high, the ADC while the firmware has set its training
       command over SPI (see Converter SPI)

The ADC's frames carry the PA that obs_sel selects.

bb_train_req is high while the baseband receiver is not aligned. It reaches its pad through a LUT with several
inputs, so a glitch on the pin cannot be ruled out (clock and reset plan, Routed crossings). A baseband that
sends training words into an aligned link raises the training alarm and forces a retrain. How long the baseband
must see the level before it acts on it is not set by the design and must be agreed with the baseband's
designers. The testbench's baseband follows the request two frames late.

Arrival window
~~~~~~~~~~~~~~

The first training after a sample-domain reset becomes the receiver's reference. Every later training, after a
slip, a lost clock or a restart of the far end, is released at the reference's frame phase, so the DAC output
keeps its timing against the reference and the pin-to-pin latency from the moved input changes by exactly the
move. The receiver measures the move only modulo one frame (32.55 ns, 24 VCO periods of 1.356 ns), because
its frame phase reading and its arrival phase both repeat every frame. That gives these bands for a move of
the far end's frames against ref_clk, the same on both receive links:

.. list-table::
   :header-rows: 1

   * - Move against the reference arrival
     - Result
   * - up to ±6.78 ns (5 VCO periods)
     - always released at the same output timing, with no host access
   * - ±6.78 to ±10.85 ns
     - released or refused depending on the reading of the frame phase (the link testbench released −9 to
       +8 ns). A one- or two-eclk slip (4.07 or 8.14 ns) recovered at every arrival point of the slip sweep.
   * - ±10.85 ns (8 VCO periods) or more, up to the next band
     - refused with the arrival alarm. The link stays down and the DAC muted until the input comes back or the
       sample domain is reset.
   * - ±24.4 to ±31.2 ns (18 to 23 VCO periods)
     - taken modulo a frame as a move of 1 to 6 VCO periods the other way and released with no alarm. The DAC
       output then runs one frame (32.55 ns) late or early, so the latency from the input becomes 472.862 or
       456.585 ns instead of 464.723 ns.

The far ends must therefore keep their frame arrival within ±6.78 ns of where it was at the reference training,
over every retrain and restart. A far end that can restart on another phase of the reference needs a
sample-domain reset from the host afterwards (see Host software), because the firmware does not reset that
domain. A move of the data alone, with the forwarded clock unchanged, is not detected by any check.

DAC
~~~

The DAC link sends its forwarded clock and 12 lanes from ODDRX2F cells on one edge clock, edge aligned, and its
frame boundary has a fixed phase to the reference after every reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Sampling point
     - half a unit interval (1,017 ps) after each clock edge, with the DAC's own delay
   * - Setup plus hold
     - 400 ps at most (*assumed*)
   * - Termination
     - 100 Ω per pair at the DAC, which the FPGA does not provide
   * - Conversion clock
     - from the same reference, because the link carries exactly 92.16 Msps per antenna with no rate matching
   * - Training
     - find bit and frame alignment from the training words, which the link sends for 4,096 frames after every
       reset of the DAC link and while CONTROL.dac_train is set
   * - Alignment report
     - bit 0 of status register 0x01, read over SPI
   * - Muted link
     - idle frames, which the DAC converts as samples of 0 and −1 LSB. The PA enables are low whenever the link
       trains or is muted.

The DAC leaves reset only when CONVERTER bit 0 is written, and may then have missed the link's start-up
training. The firmware therefore asks for training once in its bring-up (see Host software), as must any host
that does the bring-up itself later than 133 µs after the DAC link's reset.

Converter SPI
~~~~~~~~~~~~~

The SPI master runs in mode 0, eight bits per byte, most significant bit first. A converter transfer is two bytes
under one chip select, {read, address[6:0]} and then the data byte, with the reply shifted in during the second
byte. The register set below is our own assumption, used by the firmware and the testbench's converter models.
A DAC or ADC that differs needs a firmware change, which means a new bitstream.

.. list-table::
   :header-rows: 1

   * - Converter
     - Register
     - Use
   * - DAC
     - 0x00, read
     - identification, kept in FW_STATUS global word 2 [15:8]
   * - DAC
     - 0x01, read
     - [0] aligned on the training words
   * - ADC
     - 0x00, read
     - identification, kept in FW_STATUS global word 2 [23:16]
   * - ADC
     - 0x02, write
     - [0] 1 sends the training words, 0 sends samples

The firmware releases both converter resets and then waits 100 µs before its first SPI access, an *assumed*
wake-up time that the converters' data sheets must confirm. It runs spi_sclk at 5.76 MHz (divider 3). The
highest rate is 11.52 MHz (divider 1), where the converter must drive MISO within the 20 ns of the budget below.

Figures to confirm
~~~~~~~~~~~~~~~~~~

The timing budgets of the interface document mark every figure that comes from a far end, the board or a data
sheet that we have not checked as *assumed*. Each one must be confirmed by the board or far-end team named
below, and the margin shows how much it may be worse.

.. list-table::
   :header-rows: 1

   * - Budget
     - Assumed figure
     - Confirmed by
     - Margin left
   * - Receive lane
     - data valid window 1,300 ps at our pins
     - baseband, ADC, board
     - 510 ps (±255 ps around the sampling point) for the four figures together
   * - Receive lane
     - IDDRX2F setup plus hold 240 ps
     - device data sheet
     - as above
   * - Receive lane
     - eye centring error 50 ps (25 ps per DELAYF tap)
     - device data sheet
     - as above
   * - Receive lane
     - clock-to-data drift after training ±250 ps
     - baseband, ADC, board
     - as above
   * - Transmit lane
     - clock-to-lane skew at our pins ±200 ps (nextpnr does not report I/O cell delays)
     - device data sheet
     - 934 ps (±467 ps around the sampling point) for the four figures together
   * - Transmit lane
     - edge clock jitter from the PLL 100 ps
     - device data sheet
     - as above
   * - Transmit lane
     - board skew between the clock pair and a lane ±100 ps
     - board
     - as above
   * - Transmit lane
     - DAC setup plus hold 400 ps
     - DAC
     - as above
   * - QSPI writes
     - SCLK to IO skew, pins and board, 5 ns
     - host, board
     - setup 81.8 ns, hold 60.1 ns
   * - QSPI reads
     - SCLK pin to the first synchronizer flop 5 ns
     - routed delay
     - 1.7 ns for the four read figures together at 5.76 MHz. Routing gave 6.392 ns on seed 1 of ffc34f2,
       which leaves 0.3 ns.
   * - QSPI reads
     - ctrl_clk to the IO pad 8 ns
     - device data sheet
     - as above
   * - QSPI reads
     - board delay 2 ns
     - board
     - as above
   * - QSPI reads
     - host input setup 5 ns
     - host
     - as above
   * - Converter SPI at divider 1
     - ctrl_clk to the spi_sclk pad 8 ns
     - device data sheet
     - 6.4 ns for the four figures together, 5.0 to 5.4 ns with the routed MISO delay of 6ae359c. Each step of
       the divider adds 43.4 ns, so the firmware's divider 3 leaves 93.2 ns.
   * - Converter SPI at divider 1
     - board, both ways, 4 ns
     - board
     - as above
   * - Converter SPI at divider 1
     - converter clock-to-MISO 20 ns
     - DAC, ADC
     - as above
   * - Converter SPI at divider 1
     - MISO pad and routing to the synchronizer 5 ns
     - routed delay
     - as above
   * - Reference sampling
     - PLL static phase offset 0.5 ns
     - device data sheet
     - 4.38 ns left for the reference path minus the sample clock insertion delay. The path took 7.182 ns on
       seed 1 of ffc34f2, which holds only if the insertion delay is at least 1.75 ns.
   * - Reference sampling
     - reference and PLL output jitter 0.25 ns
     - reference source, device data sheet
     - as above
   * - Reference sampling
     - sampling flop setup or hold 0.3 ns
     - device data sheet
     - as above
   * - PA enable at the pins
     - sample_clk to pad 15 ns
     - device data sheet
     - 389 ns to the 1 µs limit for stuck lanes, 833 ns for a stopped clock, 520 ns for a lost reference

The PA switch's and the PA's own turn-off times come after our pins and are not in the 1 µs budget. The
converter SPI and level outputs come from their pads' IOLOGIC registers, whose clock-to-pad delay nextpnr does
not report, so their 8 ns is not checked in routed delays.

Host software
-------------

The host reaches the registers through the QSPI port. A transaction is a command byte (0x38 write, 0xEB read), a
24-bit word-aligned byte address and then 32-bit words, four bits per SCLK in mode 0, most significant nibble
first. A read has eight dummy cycles after the address. The address advances by 4 per word, so a burst covers
consecutive registers. The interface document gives the protocol and the register map in full.

Bring-up with the processor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the normal case. The host only starts the firmware, which then does the bring-up below (Bring-up without
the processor) by itself, sets the capture settings and runs a slot every 20 ms. The executable example is
start_firmware and test_adapt in tb/top/tb_adapt.svh, with steps 3 and 8 as in bring_up of
tb/top/tb_host.svh.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Then
   * - 1
     - rst_n low, then high
     - 1 µs low in the testbench
     -
   * - 2
     - read STATUS (0x000014)
     -
     - repeat until [0] pll_lock is set (the testbench allows 50 µs)
   * - 3
     - read ID (0x000000) and RELEASE (0x000004)
     - 0x4450_4403 and 0x0000_0300
     -
   * - 4
     - write ALIGN_DELAY, ALIGN_GAIN_I, ALIGN_GAIN_Q of both antennas (0x000700 + 0x10a and the next two
       words), then FW_CONFIG (0x00002C)
     - the host's aligner setting, FW_CONFIG = 0x1 (aligner_given)
     - optional. Without it the first slot of each antenna estimates the aligner. FW_CONFIG bit 1 selects the
       pair check instead of the interleaved meter.
   * - 5
     - write CPU_CONTROL (0x000020)
     - 0x1
     - the firmware starts at address 0. The testbench's CI run starts it 300 µs late, after the DAC link's
       start-up training, to show that the firmware trains the DAC itself.
   * - 6
     - read CPU_STATUS (0x000024)
     -
     - repeat until [1:0] = 01, running and not halted (the testbench allows 20 µs)
   * - 7
     - read FW_STATUS global word 2 (0x000A88)
     -
     - [7:0] counts the bring-up states (1 converters, 2 baseband link, 3 observation link, 4 DAC, 5
       protection) up to 6, running. The firmware waits for the baseband link without a limit, and for the
       observation link up to 10 ms, after which it goes on with adaptation frozen.
   * - 8
     - write ALARM (0x000018), then ALARM_MASK (0x00001C)
     - 0xFFFF_FFFF, then the host's mask
     - clears the alarms of the bring-up, among them ALARM.restart, which every control-domain reset sets

From then on the testbench reads CPU_STATUS and FW_STATUS global word 1 (slots run, 0x000A84) every 200 µs. The
firmware reads FW_CONFIG once when it starts, so a change takes effect only at the next rise of
CPU_CONTROL.run.

Bring-up without the processor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every test of tb/top other than the closed loop leaves the processor stopped and brings the engine up from the
host, in bring_up of tb/top/tb_host.svh. The firmware follows the same order (fw/bringup.c). A host without the
processor must also run the adaptation itself, which is out of the scope of this hand-off. In the netlist run
this bring-up took 430 µs from rst_n to both PA enables (runs/signoff-netlist.md).

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
     - Then
   * - 1 to 3
     - as with the processor
     -
     -
   * - 4
     - write CONVERTER (0x000608)
     - 0x3
     - both converters leave reset. The firmware waits 100 µs here and reads both identification registers.
   * - 5
     - read STATUS, and ALARM while not aligned
     -
     - repeat until [14] bb_aligned (the testbench allows 800 µs). Whenever ALARM bit 1 (baseband margin) is
       set, write 0x2 to ALARM, read BB_ARRIVAL (0x000108) and write BB_RELEASE (0x000100) =
       (BB_ARRIVAL[1:0] + 1) mod 3. Every margin alarm is followed, not only the first, because two trainings
       can arrive a sample period apart. The firmware does the same in every wait while a link is not aligned.
   * - 6
     - read STATUS, and ALARM while not aligned
     -
     - the same for [15] obs_aligned with ALARM bit 10, OBS_ARRIVAL (0x00010C) and OBS_RELEASE (0x000104).
       Whenever STATUS[16] obs_train_request changes, send the ADC's training command with its new value, and
       send 0 when the link is aligned.
   * - 7
     - CONTROL (0x000008) [4] dac_train set, STATUS read until [13] dac_training, then dac_train cleared
     -
     - the firmware's step, so that a DAC released late is trained. The testbench host leaves it out because
       it reaches this point within the DAC link's start-up training.
   * - 8
     - DAC status over SPI, repeated until [0] is set, then DAC_ALIGNED (0x00000C)
     - DAC_ALIGNED = 0x1
     - the testbench allows 100 µs
   * - 9
     - CAPTURE_FLOOR (0x000404), CAPTURE_DEADLINE (0x000408), the aligner settings of both antennas
     - 2\ :sup:`25`, 552,960
     - the firmware's values, for the adaptation that follows
   * - 10
     - write CONTROL
     - 0x7 (both PA requests, adapt_enable, antenna 0 observed)
     -
   * - 11
     - read STATUS
     -
     - repeat until [8:7] = 2 (running) and [10:9] = 11 (both PA enables), which takes the 100 µs hold
       (the testbench allows 300 µs, the firmware 10 ms)
   * - 12
     - write ALARM, then ALARM_MASK
     - 0xFFFF_FFFF, then the host's mask
     -

A converter transfer is SPI_CONTROL (0x000600) = 0x0301 for the DAC or 0x0302 for the ADC (divider 3 and the chip
select), SPI_DATA (0x000604) = first byte, SPI_DATA read until [31] busy clears, SPI_DATA = second byte, the same
wait, a read of SPI_DATA whose [7:0] is the reply, and SPI_CONTROL = 0x0300 to release the chip select. The DAC
status is the transfer 0x81, 0x00, and the ADC's training command is 0x02, then 0x01 (on) or 0x00 (off).

Alarms and status
~~~~~~~~~~~~~~~~~

host_alarm is high while any bit of ALARM AND ALARM_MASK is set. ALARM is sticky and cleared by writing 1s, and a
source that is still active sets its bit again at once. After every control-domain reset ALARM reads
0x0040_0000 (restart) and the bits of sources still active, such as dac_train while the DAC link trains and,
after power-up, watchdog until the reference and the PLL lock are seen. ALARM_MASK reads 0xFFFF_FFFF, so
host_alarm is high until the host clears ALARM.

.. list-table::
   :header-rows: 1

   * - Bits
     - Alarm
     - What the host does
   * - 0, 1 to 8
     - baseband link lost, receiver alarms (bit 1 margin, 2 arrival, 3 slip, 4 stuck, 5 frame phase,
       6 training, 7 clock lost, 8 alignment failed)
     - nothing for recovery, which is automatic. The margin alarm at bring-up is handled as in step 5, and
       with the processor running the firmware follows and clears it itself. An
       arrival alarm that repeats means that the input has left the arrival window, and only a sample-domain
       reset (RESET bit 3 written 1, then 0) brings the link back, after which the margin rule of step 5
       applies again.
   * - 9, 10 to 17
     - observation link lost, receiver alarms in the same order
     - nothing, the firmware freezes adaptation and resumes by itself. A repeating arrival alarm is handled
       as for the baseband link.
   * - 18
     - dac_train
     - nothing, it is set by every training of the DAC link, the start-up one included
   * - 19
     - dac_link
     - the design takes no action. A DAC link hold (RESET bit 2 written 1, read until it reads 1, then written
       0) restarts the link with training, and the firmware sets DAC_ALIGNED again once the DAC reports lock.
   * - 20
     - ref_phase
     - the reference rose at another frame phase. The frame counter is not moved, and only a sample-domain
       reset realigns it.
   * - 21
     - watchdog
     - the reference, the sample clock or the PLL lock went away and the PA enables were cleared. The watchdog
       clears by itself when they are back. Check ref_clk and STATUS.pll_lock. A sample-domain reset longer than
       about 0.4 µs sets it as well and needs no action.
   * - 22
     - restart
     - the control domain was reset (rst_n, PLL loss or RESET.ctrl). With CPU_CONTROL.run set the firmware
       starts again from its bring-up. A host that runs without the processor repeats its bring-up from
       step 9, because CONTROL, the lags and the aligner settings have returned to their reset values.
   * - 23
     - mute
     - nothing, MUTE_COUNT (0x000800) counts the mutes
   * - 24 to 31
     - bus_error, access_in_reset, lag_refused, table_refused, capture_failed, swap_refused,
       readback_refused, host_overrun
     - a refused or dropped access. Repeat a refused readback later and a dropped write (host_overrun) at once.
       The alarms do not tell the two bus masters apart, so bits 24 to 30 also come from the firmware's own
       accesses (a capture that misses its deadline sets capture_failed, for example), and a host that runs
       the processor may mask them.

STATUS holds synchronized copies of levels: [0] pll_lock, [6:1] domains in reset (bb, obs, dac, sample, adapt,
osc), [8:7] protection state (0 muted, 1 holding, 2 running), [10:9] pa_en at the pins, [12:11] bank_valid,
[13] dac_training, [14] bb_aligned, [15] obs_aligned, [16] obs_train_request and [17] frame_aligned. A
multi-bit field can be caught in transition and is read twice when it matters. CPU_STATUS [1] halted with its
cause in [3:2] and the PC in CPU_PC means that the firmware has stopped. It is restarted by writing CPU_CONTROL
0 and then 1.

Recovery without the host
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
     - Seen at the pins
   * - Baseband link or clock lost
     - DAC muted and PA enables dropped, bb_train_req high, retrain, release at the same output timing, then
       the 100 µs hold
     - DAC muted after 216 ns, pa_en low after 71 ns, back after 154.2 µs, then 920 DAC words equal to the
       active tables (runs/tb-events.md, 2064205)
   * - Slip of the baseband input inside the arrival window
     - as above, with the DAC output at the same time against the reference
     - every slip of 1 and 2 eclk at 22 arrival points (doc/specification.rst, Slip sweep at the pins)
   * - Observation link lost
     - no mute. The firmware aborts the slot, makes each antenna's last accepted bank active and freezes. It
       sends the ADC's training command while the receiver asks for it, and after the link is back each antenna
       estimates its aligner again in its next slot and resumes.
     - frozen on the accepted tables, resumed without the host (runs/tb-events.md, 2064205)
   * - DAC training or DAC link reset
     - PA enables off before the link trains. The firmware reads the DAC every 1 ms while DAC_ALIGNED is clear
       and sets it when the DAC reports lock, and the 100 µs hold follows.
     - the DAC link reset and retrain of the resets test of tb/top, with the host setting DAC_ALIGNED. The
       firmware's own confirmation was run at its bring-up only (doc/design_review.rst, F6).
   * - Adaptation-domain reset
     - the running slot is aborted, BANK and ACCEPTED keep their values, the firmware keeps its coefficients
       and its pending check
     - reset in each slot stage (runs/tb-events.md, 2064205)
   * - Reference or PLL lost
     - watchdog clears the PA enables. When the PLL locks again the control, sample and adaptation domains leave
       reset, and the firmware starts again because CPU_CONTROL.run is kept.
     - the watchdog and the PA enables in tb/top. The restart of the firmware after a PLL loss was not run at
       the pins.

A baseband that has restarted on another phase of the reference, or an arrival alarm that repeats, needs the
host (see Alarms and status). So does a halted processor.

Host timing rules
~~~~~~~~~~~~~~~~~

* SCLK must not exceed 5.76 MHz, because the slave oversamples it with ctrl_clk (46.08 MHz). At that rate a read
  closes with 1.7 ns under the assumed figures and 0.3 ns with the routed input delay of ffc34f2. A host that
  samples IO at the SCLK rise of mode 0 gains the difference of a slower clock, which at 5 MHz gives 14.9 ns.
  The testbench runs SCLK at 5.56 MHz (90 ns half period).
* CS_N falls at least one half period before the first SCLK rise and stays high for at least 87 ns between
  transactions. The testbench keeps it high for 200 ns.
* A read fetches one word ahead, so one word past the last word shifted out is read as well. No register changes
  when read. A word cut short by CS_N rising is discarded.
* An access to the adaptation range (0x000300 to 0x0005FF and from 0x100000) takes up to about 300 ns, well
  inside the eight dummy cycles.
* After a RESET.ctrl write, CS_N may fall for the next transaction 260 ns after the last SCLK rise of that
  write at the earliest.
* A meter start that must see a new CONTROL.obs_select is requested at least 412 ns (19 ctrl_clk cycles) after
  the CONTROL write has been answered, because a LAG or CONTROL change still in delivery can hold the
  adaptation domain's copy back by 23 adapt_clk cycles.
* SPI_CONTROL with divider 0 is refused (ALARM.bus_error), because it leaves no time for MISO. spi_sclk is
  ctrl_clk / (2 (divider + 1)). SPI_DATA is written only while busy is clear, otherwise the byte is dropped with
  ALARM.bus_error.
* While the processor runs it uses the converter SPI on its own (the ADC's training command and the DAC status
  every 1 ms while DAC_ALIGNED is clear) and changes CONTROL by a read followed by a write (fw/hardware.c). A
  host transfer or CONTROL write at the same time can interleave with the firmware's and be lost. The closed-loop
  tests of tb/top never write CONTROL or the SPI registers while the processor runs, and the design does not
  define that case.

Tables and status words
~~~~~~~~~~~~~~~~~~~~~~~

BANK (0x000300) and ACCEPTED (0x000308) give per antenna the active bank and the bank of the last accepted
tables. Gain table entries are read at TABLE_READ, 0x140000 + 8e + 4w with e = 8192a + 4096c + 512b + i for
entry i (0 to 511) of branch b in bank c of antenna a, where w = 0 gives GI and w = 1 GQ, each Q2.15 sign
extended from 18 bits. Both banks can be read, the active one included. A read while the table generator runs
is refused (reads 0, ALARM.readback_refused), so a host that reads beside the firmware checks that alarm after
each block and reads the block again. All 16,384 entries take about 50 ms at the port's rate, more than a 20 ms
slot. The coefficients behind the tables are at COEFFICIENT, 0x120000 + 0x400a + 0x200c + 8u + 4w with
u = 5b + k, in Q2.29 (w = 0 real and w = 1 imaginary part).

The firmware reports through the 64 FW_STATUS words, which keep their values through every reset. Words of
antenna a are at 0x000A00 + 0x40a + 4k and global words at 0x000A80 + 4k. The ones a host reads first are global
word 0 (firmware version), 1 (slots run), 2 (bring-up state and converter identifications), 5 (feedback losses)
and 7 (slot overruns), and per antenna word 11 ([0] frozen, [1] estimate due, [2] check pending) and word 13
(the last slot's outcome code). Global words 16 to 31 are a ring of the last 16 events. The interface document,
section Firmware status, lists every word and code.

Firmware image
~~~~~~~~~~~~~~

The firmware is C in fw/, built by ``make firmware`` (fw/build.sh with riscv64-unknown-elf-gcc for rv32i) into
build/fw/imem.hex and build/fw/dmem.hex. Synthesis reads both files as the initial contents of the processor's
instruction and data memories, so they are part of the bitstream. The instruction memory has no write port
other than its initial value, no register maps it, and a store to it halts the processor, so there is no field
loader over the host port. A new firmware image therefore means a new synthesis, place and route and
bitstream. ecpbram from Project Trellis is installed here and can replace block RAM contents in a packed
design, but the flow does not use it and it was not tried. The firmware is compiled for size, and 2,556 of the
instruction memory's 16,384 bytes are free. fw/image.py stops the build when fewer than 2,048 would be.

Build
-----

The bitstream is built from a clean checkout with the tools below, which are those installed on the machine
where the records in runs/ were made. The Fmax table and hash below are those of release 2.0 (b45affa). The tree
after it reads RELEASE 3.0 and carries the changes of runs/pnr-grade7-structure.md. It meets every clock on all
four seeds of both grades (runs N and R), but the closure does not yet hold a changed constant and its release
runs have not all been made, so its image is not a release. Its flow routes with router1, where release 2.0
used router2 (runs/pnr-router1.md).

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Used for
   * - Yosys
     - 0.69 (with read_slang built in)
     - synthesis, flow/synth.sh
   * - nextpnr-ecp5
     - nextpnr-0.11.1, with its Python
     - place and route, flow/pnr.sh, and the floorplan script flow/floorplan.py
   * - Project Trellis
     - ecppack 1.4-12-ge821bcb, database in /usr/local/share/trellis/database
     - packing, and the device data for flow/check_pins.py
   * - riscv64-unknown-elf-gcc
     - 14.2.0
     - firmware
   * - Python
     - 3.11.7
     - pin check and firmware image
   * - Verilator
     - 5.046
     - lint and simulation, not needed for the bitstream
   * - Icarus Verilog
     - 13.0
     - four-state run, not needed for the bitstream

The one command, from the root of the checkout, is::

   make bitstream

It builds the firmware, synthesizes the whole top, places and routes it on grade 7 with the committed seed 1,
and packs it with ecppack into build/top/dpd_top.bit. When the inputs of that run have not changed, its routed
configuration and bitstream are reused. Place and route dominates the time, about 15 minutes for one seed alone
and 20 to 25 minutes for five runs side by side. ``make pnr`` routes grade 7 and grade 8 on seeds 1 to 4, eight
runs side by side. flow/timing_summary.py, given the run's folder, prints the Fmax of every clock and fails on a
missed clock or a hold violation. The grade-7 placement was timed with the grade-7 delays only. The grade-8 column
below is a placement of the same netlist for grade 8 (``flow/pnr.sh 1``).

.. list-table:: Fmax of the release 2.0 runs (runs/release-2.0.md), seed 1 is the committed seed
   :header-rows: 1

   * - Clock
     - Constraint (MHz)
     - Grade 7, seed 1 (MHz)
     - Grade 7, seed 2 (MHz)
     - Grade 7, seeds 3 and 4 (MHz)
     - Grade 8, seed 1 (MHz)
   * - sample_clk
     - 92.16
     - 93.68
     - 93.30
     - 72.92 and 86.87, missed
     - 102.18
   * - adapt_clk
     - 61.44
     - 67.53
     - 65.89
     - 65.10, 69.01
     - 76.93
   * - ctrl_clk
     - 46.08
     - 48.78
     - 49.52
     - 49.34, 46.94
     - 57.22
   * - dac_sclk
     - 122.88
     - 151.19
     - 150.85
     - 154.85, 161.13
     - 183.18
   * - bb_sclk
     - 122.88
     - 139.98
     - 146.24
     - 139.90, 143.53
     - 155.81
   * - obs_sclk
     - 122.88
     - 146.28
     - 126.09
     - 134.25, 144.84
     - 146.41
   * - osc_clk
     - 45 (the oscillator's fast corner)
     - 267.59
     - 272.78
     - 277.47, 237.30
     - 294.90

Seed 1 has 1.6 % in hand on sample_clk at grade 7, so a change anywhere in the RTL must be expected to need a new
closure (runs/pnr-grade7.md, run H).

The released bitstream of grade-7 seed 1 has the SHA-256
6447a95147b4b397ea1d3ae41bad9910033b1da04479854e05eeea927f57f4a0. ``make bitstream`` in a fresh clone of the
release tree gave the same bytes. Synthesis and place and route were deterministic here: the release tree's
netlist is byte-identical to that of ca3b46b, and its five runs gave byte-identical configurations to the earlier
runs of ca3b46b (runs/release-2.0.md). Other
versions of Yosys, nextpnr and Trellis were not tried, and the hash holds only for the versions in the table
above. Release 1.0's grade-8 bitstream had the SHA-256
8ac24592558a78b0ff2d3c5088fb01563bb6380e264b78f0d468941eb4dde08c (runs/release-1.0.md).

Version
-------

Three read-only values identify what is loaded. The host reads the first two as soon as the port answers, and
the third once the firmware has started (FW_STATUS reads 0 from a new bitstream until then).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Value in this tree
     - Fields
   * - 0x000000
     - ID
     - 0x4450_4403
     - [31:8] ASCII "DPD", [7:0] register map version 0x03
   * - 0x000004
     - RELEASE
     - 0x0000_0300
     - [15:8] major and [7:0] minor release number, other bits 0
   * - 0x000A80
     - FW_STATUS global word 0
     - 0x0300_0000
     - firmware version, [31:24] major, [23:16] minor, [15:0] build

The firmware writes its version at the start of its bring-up and after every slot.

Releases 1.0 and 2.0 both read RELEASE 0x0000_0100 and firmware version 0x0100_0000, so those two are told apart
by their bitstream hashes. In release 2.0 the constant was left at 1.0 because changing it alone lost grade 7 on
all four seeds (runs/pnr-grade7.md, run H).
