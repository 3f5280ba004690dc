Host and pin interface
======================

The engine is controlled through a QSPI slave on the 3.3 V top banks. Every host access becomes one 32-bit
transfer on the register bus, which runs in ctrl_clk (46.08 MHz). Registers that belong to another clock domain
are reached through a handshake crossing, so an access to them takes a few cycles longer but is otherwise the
same. The bus is a request and acknowledge bus with two masters, the QSPI slave and the control processor,
behind a fixed-priority arbiter in front of the register file. The host wins when both request in the same
cycle, an access is never split, and nothing in the map depends on which master issues it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Function
   * - ref_clk
     - in
     - LVCMOS33
     - 30.72 MHz reference, dedicated PLL input
   * - rst_n
     - in
     - LVCMOS33
     - host reset, active low, resets every domain
   * - bb_clk_p, bb_d_p[11:0]
     - in
     - LVDS
     - baseband link, 245.76 MHz forwarded DDR clock and 12 lanes
   * - obs_clk_p, obs_d_p[5:0]
     - in
     - LVDS
     - observation ADC link, 6 lanes
   * - dac_clk_p, dac_d_p[11:0]
     - out
     - LVDS
     - DAC link, 12 lanes
   * - bb_train_req
     - out
     - LVCMOS33
     - asks the baseband for training words, high while the baseband receiver is not aligned, from a flop in
       the pad's IOLOGIC one sample clock after the receiver's state, and high during a sample-domain reset
   * - qspi_sclk, qspi_cs_n, qspi_io[3:0]
     - in, in, inout
     - LVCMOS33
     - host register port
   * - host_alarm
     - out
     - LVCMOS33
     - high while any unmasked sticky alarm is set
   * - spi_sclk, spi_mosi, spi_miso, spi_dac_cs_n, spi_adc_cs_n
     - out, out, in, out, out
     - LVCMOS33
     - converter SPI master
   * - dac_reset_n, adc_reset_n
     - out
     - LVCMOS33
     - converter resets, driven from CONVERTER
   * - pa_en[1:0]
     - out
     - LVCMOS33
     - PA enables, gated by the protection logic
   * - obs_sel
     - out
     - LVCMOS33
     - observation switch, 0 selects PA 0

Only the positive side of each LVDS pair appears in the RTL. The pin plan (constraints/pin_plan.md) lists both.

QSPI protocol
-------------

All phases use IO[3:0], four bits per SCLK, most significant nibble first, in SPI mode 0. The slave samples
IO on the rising edge of SCLK and changes its outputs after the falling edge. SCLK must not exceed 5.76 MHz,
because the slave oversamples it with ctrl_clk.

A transaction starts when CS_N falls. The master sends a command byte (0x38 write, 0xEB read) and a 24-bit byte
address in six nibbles. The address must be word aligned, and the low two bits are ignored. For a write the
master then sends eight nibbles per 32-bit word, and each completed word is written at the current address,
which then advances by 4. For a read the master releases IO after the last address nibble and clocks eight dummy
cycles, after which the slave drives eight nibbles per word until CS_N rises, again advancing by 4 per word. A
word cut short by CS_N rising is discarded. Any other command byte is ignored until CS_N rises.

Example, writing 0x0000_0003 to CONTROL (0x000008)::

   CS_N low, IO nibbles 3 8 | 0 0 0 0 0 8 | 0 0 0 0 0 0 0 3, CS_N high

Timing
~~~~~~

IO, SCLK and CS_N pass through two-flop synchronizers in ctrl_clk (21.7 ns). The slave changes IO at most three
ctrl_clk cycles plus the output delay after SCLK falls (65 ns plus about 8 ns assumed pad delay), so at 5.76 MHz
the master must sample within the second half of the SCLK period, at the rising edge, as mode 0 requires. CS_N
must stay high for at least 4 ctrl_clk cycles (87 ns) between transactions. The 8 dummy cycles (64 ctrl_clk
cycles at the highest SCLK rate) cover the slowest read, a capture readback word through the adapt-domain
handshake, which takes at most 12 ctrl_clk cycles.

Register bus rules
------------------

Every access is one 32-bit word, and accesses are served strictly one after another. The next access starts
only after the previous one has been answered by the domain that owns the register. An access to the
adaptation domain crosses a four-phase handshake and takes at most about 300 ns (14 ctrl_clk cycles), well
inside the eight dummy cycles of a read. A write that has been answered has taken effect in its domain, except
for the configuration words listed under Configuration crossings.

A write to an unmapped register address writes nothing and sets ALARM.bus_error. A read of one returns 0 and
raises no alarm, because the host port fetches one word ahead in a read burst. While the
adaptation domain is held in reset, every access to its range is refused: a write is discarded, a read returns
0, and ALARM.access_in_reset is set. The same happens to an access that is in flight when that reset starts and
has not yet been answered, and then it is not defined whether a write took effect. An access answered before
the reset completes as usual, a read with its word. Registers of the control domain are always served outside a
control-domain reset, because the host port is in the same domain.

A control-domain reset (rst_n, PLL loss or RESET.ctrl) holds the host port and the control registers together,
so the port accepts nothing while it lasts. The slave's pin synchronizers have no reset and keep following
SCLK, CS_N and IO, so the slave knows at the end of the reset whether CS_N is already low. The rule is:

- A transaction whose CS_N falls while the reset is held, earlier than one ctrl_clk cycle before its end, is
  refused as a whole. The slave ignores it until CS_N rises and never drives IO in it, so a write changes
  nothing and a read returns whatever the host sees on undriven IO.
- A transaction whose CS_N falls later, in the last cycle of the reset, in the first cycle after it or any
  time after that, is served in full.

A RESET.ctrl write starts the reset 4 to 5 ctrl_clk cycles after the last SCLK rise of its data word, and the
reset ends 7 cycles later (4 cycles of the soft reset and 3 of the reset synchronizer). A host that lets CS_N
fall for its next transaction at least 12 ctrl_clk cycles (260 ns) after that SCLK rise is therefore always
served, and ALARM.restart shows that the reset took place.

In a read burst the slave fetches one word ahead, so one word past the last word shifted out is read as well.
No register changes state when read.

Configuration crossings
~~~~~~~~~~~~~~~~~~~~~~~

The branch lags, release settings, aligner delay and observation select are kept in the control domain. A
config crossing delivers each of two words, one to the sample domain and one to the adaptation domain, whenever
it changes. The receiving domain loads every field of the word in the same cycle, within 12 cycles of its own
clock after the write has been answered. A write that follows another change of the same word within about
300 ns waits for that delivery, and then takes up to 23 adapt_clk cycles for the adaptation word (the sample
word's figure for this case, at most 27 sample_clk cycles by the same count, was not measured). After a reset of the receiving domain the word is delivered again,
so these settings survive a sample-domain or adaptation-domain reset. A control-domain reset returns them to
their reset values, which are then delivered.

Register map
------------

Unless a field says otherwise, reserved bits read 0 and are ignored on write. Access types are RO (read only),
RW (read and write), W1C (write 1 to clear), W1P (write 1 for a one-cycle action, reads 0) and WO (write only,
reads 0). A write to a RO register or into a RO window (CAPTURE_X, CAPTURE_Y, TABLE_READ, METER_RESULT,
COV_RESULT) changes nothing and raises no alarm.

Identification and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000000
     - ID
     - ctrl
     - RO
     - 0x4450_4403
     - [31:8] ASCII "DPD", [7:0] register map version
   * - 0x000004
     - RELEASE
     - ctrl
     - RO
     - 0x0000_0300
     - [15:8] major and [7:0] minor number of the release (3.0). Release 2.0 read 0x0000_0100, as release 1.0
       did, see the hand-off's Version section
   * - 0x000008
     - CONTROL
     - ctrl
     - RW
     - 0
     - [1:0] pa_request, PA enable request per antenna. [2] adapt_enable, without it capture and covariance
       starts are refused. [3] obs_select, drives obs_sel and selects the antenna whose actuator input goes to
       the aligner. A meter start for the other antenna is refused. [4] dac_train, the DAC link sends training while set (see DAC link hold).
   * - 0x00000C
     - DAC_ALIGNED
     - ctrl
     - RW
     - 0
     - [0] dac_aligned. Set by the host after it has read the DAC's alignment over SPI. Cleared by hardware
       while a DAC link hold is requested and when the DAC link starts training. Reset by rst_n only, so it
       survives a control-domain reset.
   * - 0x000010
     - RESET
     - ctrl
     - RW
     - 0
     - Soft resets, a 1 holds the domain in reset until it is written 0. [0] bb, [1] obs, [2] dac, [3] sample,
       [4] adapt, [5] osc. Bit 2 reads 1 only once the reset has reached the DAC link (see DAC link hold).
       [8] ctrl, W1P: resets the control domain for 4 ctrl_clk cycles.
   * - 0x000014
     - STATUS
     - ctrl
     - RO
     - 0
     - [0] pll_lock. [6:1] domain in reset: bb, obs, dac, sample, adapt, osc. [8:7] protection state
       (0 muted, 1 holding, 2 running). [10:9] pa_en as driven at the pins. [12:11] bank_valid per antenna.
       [13] dac_training. [14] bb_aligned. [15] obs_aligned. [16] obs_train_request, the observation link
       wants the ADC's training pattern. [17] frame_aligned.
   * - 0x000018
     - ALARM
     - ctrl
     - W1C
     - 0x0040_0000
     - Sticky alarms, see below. A source that is still active sets its bit again at once.
   * - 0x00001C
     - ALARM_MASK
     - ctrl
     - RW
     - 0xFFFF_FFFF
     - host_alarm is high while any bit of ALARM AND ALARM_MASK is set
   * - 0x000020
     - CPU_CONTROL
     - ctrl
     - RW
     - 0
     - [0] run. 1 releases the control processor from reset, 0 holds it there. Reset by rst_n only. The
       firmware starts at address 0 whenever run rises or a control-domain reset ends with run set.
   * - 0x000024
     - CPU_STATUS
     - ctrl
     - RO
     - 0
     - [0] running, cleared when the core halts. [1] halted. [3:2] halt cause: 1 illegal instruction, 2 ECALL
       or EBREAK, 3 misaligned or unmapped access. A halted core stays halted until run is cleared or the
       control domain is reset.
   * - 0x000028
     - CPU_PC
     - ctrl
     - RO
     - 0
     - address of the instruction in the execute stage, and of the faulting instruction after a halt
   * - 0x00002C
     - FW_CONFIG
     - ctrl
     - RW
     - 0, by rst_n only
     - Read by the firmware when it starts. [0] aligner_given: ALIGN_* of both antennas hold a setting from the
       host, so the first slots make no estimate (a loop-moved outcome or a restored feedback link still
       estimates again). [1] pair_check: the rollback check runs on check pairs instead of the interleaved meter.
       The firmware reads it once, so a change takes effect at the next start through CPU_CONTROL.run.

STATUS bits are two-flop synchronized copies of levels in their own domains. Multi-bit fields can be seen in
transition and should be read twice when they matter.

.. list-table:: ALARM bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - bb_lost
     - the baseband receiver leaves the aligned state for any reason
   * - 8:1
     - bb_link
     - the baseband receiver raises bit n-1 of its alarm vector (link block documentation)
   * - 9
     - obs_lost
     - the observation receiver leaves the aligned state
   * - 17:10
     - obs_link
     - the observation receiver raises bit n-10 of its alarm vector
   * - 18
     - dac_train
     - the DAC link is sending training
   * - 19
     - dac_link
     - the DAC link raises either bit of its alarm vector
   * - 20
     - ref_phase
     - the reference rise is seen at another frame phase than at alignment
   * - 21
     - watchdog
     - the oscillator watchdog saw the reference, the sample clock or PLL lock go away and cleared the PA enables.
       A sample-domain reset longer than about 15 osc_clk cycles (0.4 µs) sets it too, because the reset holds the
       reference toggle and the sample-clock divider that the watchdog watches
   * - 22
     - restart
     - the control domain has been reset (pin, PLL loss or soft reset), set by the reset itself
   * - 23
     - mute
     - the protection logic muted the DAC and dropped the PA enables, counted in MUTE_COUNT
   * - 24
     - bus_error
     - a write to an unmapped register, or a SPI_DATA write while the SPI master is busy
   * - 25
     - access_in_reset
     - an access to the adaptation domain was refused because it was in reset
   * - 26
     - lag_refused
     - a LAG write was refused because of an equal (d, m) pair
   * - 27
     - table_refused
     - a host table write was refused
   * - 28
     - capture_failed
     - a capture ended without a valid result (deadline or abort)
   * - 29
     - swap_refused
     - a bank swap was refused
   * - 30
     - readback_refused
     - a capture or covariance readback was refused because the array or the solver was running, a table
       readback because the generator was running, or a meter result read because the meter was busy
   * - 31
     - host_overrun
     - a QSPI write word completed while the previous access was still in progress, and was dropped

Links
~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000100
     - BB_RELEASE
     - sample (config)
     - RW
     - 0
     - [1:0] frame phase (0 to 2, a 3 is stored as 2) and [3:2] frame offset at which the baseband elastic
       buffer is released. Used until a training has been released after a sample-domain reset (see
       BB_ARRIVAL).
   * - 0x000104
     - OBS_RELEASE
     - sample (config)
     - RW
     - 0
     - the same for the observation link
   * - 0x000108
     - BB_ARRIVAL
     - ctrl
     - RO
     - 0
     - [6:2] link phase, the phase of the receiver's frame against the reference frame in VCO periods (0 to 23).
       It is a synchronized copy of the receiver's vernier at all times, so it reads nonzero before the first
       training and moves while a training runs. [1:0] arrival phase of the baseband frame boundary, measured at
       the last training.
       After every margin alarm (ALARM.bb_link bit 0) at bring-up, the host writes BB_RELEASE phase as this
       phase plus one and clears the alarm, until the link aligns. The first training released after a sample-domain reset is the reference. Every
       later training is released at its phase and frame offset, and BB_RELEASE is not used again until the
       next sample-domain reset.
   * - 0x00010C
     - OBS_ARRIVAL
     - ctrl
     - RO
     - 0
     - the same for the observation link

Actuator layout
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000200 + 32a + 4b
     - LAG (antenna a, branch b)
     - sample and adapt (config)
     - RW
     - see below
     - [2:0] signal lag d, [6:4] envelope lag m

A LAG write whose (d, m) equals that of another branch of the same antenna is refused and sets
ALARM.lag_refused, and the register keeps its value. Two branches exchange their pairs through a free pair,
which always exists because there are 64 pairs and 8 branches. The reset layout (d, m) for branches 0 to 7 is
(0,0), (1,1), (2,2), (3,3), (0,1), (1,0), (0,2), (2,0) for both antennas. A lag change takes effect in the
actuator one sample (envelope lag) or two samples (signal lag) after it arrives, so the output is not defined for
8 samples after it.

Banks and tables
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000300
     - BANK
     - adapt
     - RO
     - 0 from the bitstream
     - [1:0] active bank per antenna
   * - 0x000304
     - SWAP
     - adapt
     - W1P
     - 0
     - [1:0] toggle the active bank of the antenna. A bit is refused (ALARM.swap_refused) while the generator
       writes that antenna's shadow bank or the meter interleaves it.
   * - 0x000308
     - ACCEPTED
     - adapt
     - RW
     - 0 from the bitstream
     - [1:0] bank that holds the last accepted tables, per antenna. No effect on the datapath.
   * - 0x000310
     - TABLE_ADDR
     - adapt
     - RW
     - 0
     - [8:0] index, [11:9] branch, [12] antenna. Advances by one after every TABLE_DATA_Q write, refused or
       not, index first, then branch, then antenna.
   * - 0x000314
     - TABLE_DATA_I
     - adapt
     - RW
     - 0
     - [17:0] GI, Q2.15
   * - 0x000318
     - TABLE_DATA_Q
     - adapt
     - WO
     - 0
     - [17:0] GQ. Writes {GI, GQ} into the shadow bank of the addressed antenna and branch.
   * - 0x00031C
     - TABLE_REFUSED
     - adapt
     - RO
     - 0
     - number of refused table writes, wrapping
   * - 0x000320
     - COEFF_ADDR
     - adapt
     - RW
     - 0
     - [5:3] branch, [2:0] order (0 to 4) of the next generator coefficient. Advances by one as a 6-bit number
       after every COEFF_DATA_Q write, so the unused orders 5 to 7 follow order 4 of a branch.
   * - 0x000324
     - COEFF_DATA_I
     - adapt
     - RW
     - 0
     - [17:0] real part of a(b, k), Q2.15
   * - 0x000328
     - COEFF_DATA_Q
     - adapt
     - WO
     - 0
     - [17:0] imaginary part. Writes {real, imaginary} into the generator's coefficient memory.
   * - 0x000330
     - SOLVER_CONTROL
     - adapt
     - RW
     - 0x0000_3000
     - Write: [0] start (W1P), [1] antenna, [13:8] lambda_log2 L (signed, −16 to 0), [18:16] step shift s
       (0 to 4). Read: the fields of the last write, [0] reads 0.
   * - 0x000334
     - SOLVER_STATUS
     - adapt
     - RO
     - 0
     - [0] busy, [1] done, [3:2] flag (0 step written, 1 energy floor, 2 undamped pivot below τ, 3 damped
       pivot not positive), [4] start refused, [14:8] unknown 5b + k at which the flag was raised, [31:20]
       exponent E of the least undamped pivot, signed
   * - 0x000338
     - SOLVER_CYCLES
     - adapt
     - RO
     - 0
     - adapt_clk cycles of the last solver run
   * - 0x00032C
     - GENERATOR
     - adapt
     - RW
     - 0
     - Write: [0] start (W1P), [1] antenna. Read: [1] antenna, [2] busy, [3] done, [4] refused. Done and
       refused are cleared by the next start.

BANK and ACCEPTED have no reset at all, so they keep their values through every domain reset, and a
sample-domain reset cannot switch an antenna to the other bank. After a sample-domain reset the actuator output
stays zero until the bank level has been seen again (STATUS.bank_valid). The shadow bank is the one that BANK
does not name. A host table write is refused when the actuator sees its target bank in use, which also covers
the 8 adapt_clk cycles after a swap while the new level crosses to the sample domain, and while the table
generator runs. Table writes of an antenna are also refused while the interleaved meter runs on it (see
METER_CONTROL). A generator run that meets a refused write still completes and reports GENERATOR.refused.

Capture and covariance
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000400
     - CAPTURE_CONTROL
     - adapt
     - RW
     - 0
     - [0] start (W1P). [2] half to capture into. [3] half to read back through CAPTURE_X and CAPTURE_Y.
       A start is judged in the cycle after the write, against the half that the write sets.
   * - 0x000404
     - CAPTURE_FLOOR
     - adapt
     - RW
     - 0
     - [31:0] power floor. A 256-sample window of x passes when the sum of xI^2 + xQ^2 over it, with xI and
       xQ as integers, is at least this value.
   * - 0x000408
     - CAPTURE_DEADLINE
     - adapt
     - RW
     - 184,320
     - [23:0] sample cycles a capture may take before it fails (reset value 2 ms)
   * - 0x00040C
     - CAPTURE_STATUS
     - adapt
     - RO
     - 0
     - [0] busy, [1] half being captured, [2] done, [3] failed, [5:4] end cause (0 complete, 1 deadline,
       2 aborted by a sample-domain reset), [6] start refused, [31:16] retries of the last capture
   * - 0x000410
     - METER_CONTROL
     - adapt
     - RW
     - 0
     - Write: [0] start (W1P), [1] antenna, [2] abort (W1P). Read: [1] antenna of the last start that ran
       (0 after an adaptation-domain reset).
   * - 0x000414
     - METER_STATUS
     - adapt
     - RO
     - 0
     - [0] busy, [1] done (2\ :sup:`18` pairs counted), [2] failed, [3] start refused, [5:4] end cause
       (0 complete, 1 deadline, 2 aborted by METER_CONTROL.abort or a sample-domain reset), [6] interleave
       active in the actuator
   * - 0x000418
     - METER_DEADLINE
     - adapt
     - RW
     - 1,105,920
     - [23:0] sample cycles the meter may take before it fails (reset value 12 ms)
   * - 0x000500
     - COV_CONTROL
     - adapt
     - RW
     - 0
     - [0] start (W1P), [1] half to read, [2] antenna whose branch lags are used, [3] abort (W1P): ends a
       running run without done, and a start in the next 64 adapt_clk cycles is refused (an abort while no
       run is running does nothing), [5:4] mode: 0 full, 1
       power only, 2 correlation (a start with mode 3 is refused)
   * - 0x000504
     - COV_STATUS
     - adapt
     - RO
     - 0
     - [0] busy, [1] half being read, [2] done, [3] start refused
   * - 0x000508
     - COV_CYCLES
     - adapt
     - RO
     - 0
     - adapt_clk cycles of the last run
   * - 0x100000 + 4n
     - CAPTURE_X (n = 0 to 8191)
     - adapt
     - RO
     - undefined
     - {xI, xQ} of sample n of the readback half
   * - 0x110000 + 8n + 4w
     - CAPTURE_Y (n = 0 to 8191)
     - adapt
     - RO
     - undefined
     - w = 0 yI, w = 1 yQ of sample n, each sign extended from 18 bits
   * - 0x120000 + 0x400a + 0x200c + 8u + 4w
     - COEFFICIENT (antenna a, bank c, u = 5b + k)
     - adapt
     - RW
     - bitstream: a(0, 0) = 2\ :sup:`29` in bank 0 of both antennas, all others 0
     - Q2.29 coefficient a(b, k) behind the tables of bank c, w = 0 real and w = 1 imaginary part. A write
       while the solver runs is discarded.
   * - 0x140000 + 8e + 4w
     - TABLE_READ (e = 8192a + 4096c + 512b + i)
     - adapt
     - RO
     - undefined
     - entry i of branch b in bank c of antenna a, w = 0 GI and w = 1 GQ, each sign extended from 18 bits. Refused
       (reads 0, ALARM.readback_refused) while the table generator runs.
   * - 0x160000 + 0x100p + 0x10j + 4w
     - METER_RESULT (bank p = 0, 1, bin j = 0 to 15)
     - adapt
     - RO
     - undefined
     - w = 0 Se[31:0], w = 1 Se[55:32], w = 2 pair count [18:0] of physical bank p and bin j, w = 3 reads 0.
       Valid after done until the next start. Refused (reads 0, ALARM.readback_refused) while
       METER_STATUS.busy is set.
   * - 0x200000 + 32j + 4w
     - COV_RESULT (j = row * 5 + lane, 0 to 959)
     - adapt
     - RO
     - undefined
     - w = 0, 1, 2 real part bits [31:0], [63:32] and [65:64] sign extended, w = 3, 4, 5 the imaginary part

Done, failed and the refusal flags of CAPTURE_STATUS and COV_STATUS are sticky and cleared by the next start
request, whether it is run or refused. A start is refused (and the refusal flag set) without adapt_enable, while
the unit is busy, for a capture into the half that the array is reading, and for a capture while the meter is
busy. A request is either run or flagged
refused, never both, because both follow from the same ready state of the unit. A capture counts a sample only
while both PA enables are on, the DAC is not muted and both links deliver aligned samples. Addresses inside the
window ranges but beyond the listed n, j or w read undefined data and raise no alarm.

The done, failed and start refused bits of METER_STATUS follow the same rule. A meter start is refused without
adapt_enable, while the meter is busy, while a capture runs, while the table generator runs, and when its
antenna is not the one that CONTROL.obs_select names, because the meter reads only the aligner's pairs of the
observed antenna. A capture start is refused while METER_STATUS.busy is set, whichever antenna the meter
interleaves, because the capture would hold interleaved traffic. Abort ends a running meter as failed with end
cause 2, and so does a sample-domain reset. After a failure the sums hold the pairs counted so far. The meter
uses CAPTURE_FLOOR as its window floor, taken with the start. While METER_STATUS.busy is set for antenna a,
every table write to a is refused (TABLE_REFUSED counts a host write, GENERATOR.refused a generator write) and a
SWAP bit for a is refused (ALARM.swap_refused), while the other antenna is unaffected.

The meter start is judged against the adaptation domain's copy of obs_select, which travels with adapt_enable
in the adaptation configuration word. The copy is loaded within 7 adapt_clk cycles after the CONTROL write has
been answered, and the next access to the adaptation domain is decoded no sooner than 8 cycles after it, so a
start that follows the CONTROL write sees the new value. This holds while no earlier change of the word is
still being delivered. A LAG or CONTROL write answered shortly before can hold the word back for up to 23
adapt_clk cycles, so a start that must see a new obs_select is requested at least 19 ctrl_clk cycles (412 ns)
after the CONTROL write has been answered.

Converters, aligner and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000600
     - SPI_CONTROL
     - ctrl
     - RW
     - 0x0000_0100
     - [0] DAC chip select, [1] ADC chip select (1 drives the pin low). [15:8] divider, spi_sclk =
       ctrl_clk / (2 * (divider + 1)). A write with divider 0 is refused as a whole, the register keeps its
       value and ALARM.bus_error is set.
   * - 0x000604
     - SPI_DATA
     - ctrl
     - RW
     - 0
     - Write: [7:0] byte shifted out MSB first on spi_mosi, mode 0. Read: [7:0] last byte received from
       spi_miso, [31] busy.
   * - 0x000608
     - CONVERTER
     - ctrl
     - RW
     - 0
     - [0] dac_reset_n pin, [1] adc_reset_n pin (0 holds the converter in reset). Reset by rst_n only, so a
       control-domain reset does not reset the converters.
   * - 0x000700 + 0x10a
     - ALIGN_DELAY (antenna a)
     - sample (config)
     - RW
     - 0
     - [10:0] delay D of x against y in samples, [20:16] fraction f, the feedback delay in 1/32 sample
   * - 0x000704 + 0x10a
     - ALIGN_GAIN_I
     - sample (config)
     - RW
     - 0x0000_8000
     - [17:0] real part of the feedback gain g, Q3.15, reads sign extended
   * - 0x000708 + 0x10a
     - ALIGN_GAIN_Q
     - sample (config)
     - RW
     - 0
     - [17:0] imaginary part of g
   * - 0x000800
     - MUTE_COUNT
     - ctrl
     - RO
     - 0
     - number of times the protection logic muted, saturating. A condition that returns during the 100 µs hold
       counts as another mute. A sample-domain reset restarts the protection muted and is not counted.
   * - 0x000A00 to 0x000AFF
     - FW_STATUS
     - ctrl
     - RW
     - 0 from the bitstream
     - 64 words of LUT RAM that the firmware writes and the host reads, kept through every reset (see Firmware
       status)

Chip selects are plain register bits, so a multi-byte SPI command is a CS write, one SPI_DATA write per byte
(each after busy has dropped), and a CS release. The observation ADC's training pattern is requested this way
when STATUS.obs_train_request is set.

Firmware status
---------------

The firmware writes the FW_STATUS window after every slot and at every event, with one exception: after a
restored feedback link the words of the antenna that is not in the slot are rewritten only in its own next slot
(specification, Known gaps). Words of antenna a are at
0x000A00 + 0x40·a + 4k, global words at 0x000A80 + 4k.

.. list-table:: Words of antenna a
   :header-rows: 1

   * - k
     - Content
   * - 0
     - slots run, frozen slots included
   * - 1
     - accepted steps (checks that accepted)
   * - 2
     - rollbacks, every cause
   * - 3
     - rank flags
   * - 4
     - ACCEPTED bit of the antenna
   * - 5
     - lambda_log2, signed
   * - 6
     - step shift
   * - 7, 8
     - Se of the last accumulated main capture, bits [31:0] and [63:32]
   * - 9, 10
     - Sx of the last accumulated main capture, bits [31:0] and [63:32]
   * - 11
     - [0] frozen, [1] estimate due (also after a failed phase window, a second failed gain window in a row
       and a loop-moved rollback, until the antenna's next slot estimates), [2] check pending (BANK differs
       from ACCEPTED)
   * - 12
     - invalid captures (no valid capture and failed power checks of main captures)
   * - 13
     - last slot outcome, [7:0] code and [15:8] detail (table below)
   * - 14
     - duration of the last slot of the antenna in ctrl_clk cycles
   * - 15
     - aligner estimates made, those after a restored feedback link included

.. list-table:: Global words
   :header-rows: 1

   * - k
     - Content
   * - 0
     - firmware version, 0x0300_0000: [31:24] major, [23:16] minor, [15:0] build
   * - 1
     - slots run
   * - 2
     - [7:0] bring-up state (1 converters, 2 baseband link, 3 observation link, 4 DAC, 5 protection,
       6 running), [15:8] DAC identification, [23:16] ADC identification
   * - 3
     - SOLVER_CYCLES of the last solve
   * - 4
     - events written
   * - 5
     - feedback losses
   * - 6
     - slots aborted by an adaptation-domain reset
   * - 7
     - slot overruns
   * - 8, 9
     - antenna 0, 1: [3:0] deferred checks in a row, [7:4] accepted steps in a row, [15:8] blamed rollbacks in a
       row (saturating), [23:16] gain-window failures in a row, [24] rejected tables whose swap back is owed
   * - 10, 11
     - antenna 0, 1: aligner setting [10:0] D and [20:16] f, [27:24] refusal of the last estimate
   * - 12, 13
     - antenna 0, 1: steps made
   * - 14, 15
     - antenna 0, 1: realignments (estimates started by a slot)
   * - 16 to 31
     - event ring, event n at word 16 + (n mod 16): [7:0] code, [15:8] detail, [16] antenna, [31:17] slot
       number (bits [14:0] of global word 1 when the event was written)

Codes 1 to 15 end a slot and are the outcome of word 13. Codes from 16 are events inside a slot, except that
code 16 is also the outcome of a slot that made its aligner estimate and nothing else, and code 17 the outcome of
a slot whose pair check accepted after more than one capture of its own and that ended without a step. The events of a slot come
in the order of the model's SlotRecord.events.

.. list-table:: Event and outcome codes
   :header-rows: 1

   * - Code
     - Name
     - Detail
   * - 1
     - step
     -
   * - 2
     - frozen
     -
   * - 3
     - no alignment (estimate refused)
     - refusal: 1 no capture, 2 feedback floor, 3 peak floor, 4 delay range, 5 gain saturated
   * - 4
     - check deferred
     -
   * - 5
     - check without capture
     -
   * - 6
     - rollback
     - cause: 0 blamed on the step, 1 loop moved, 2 undecided
   * - 7
     - no valid capture
     -
   * - 8
     - invalid capture
     - failed check: 2 Sy floor, 3 gain window, 4 phase window (1 is not used)
   * - 9
     - rank flag
     - SOLVER_STATUS flag: 1 energy floor, 2 undamped pivot below tau, 3 damped pivot not positive
   * - 10
     - reset (slot aborted by an adaptation-domain reset)
     - stage: 0 to 8 as model STAGES (check, check swap, check accepted capture, check swap back, capture,
       accumulate, solve, generate, swap), 9 estimate, 10 between slots, 11 rollback swap
   * - 11
     - feedback lost
     - stage as for code 10
   * - 12
     - generator refused (no swap)
     -
   * - 13
     - time-out of a unit
     - stage as for code 10
   * - 16
     - aligner estimated
     -
   * - 17
     - accept
     -
   * - 18
     - level mismatch
     -
   * - 19
     - confirm
     -
   * - 20
     - accepted tables fail
     - failed check as for code 8
   * - 21
     - new tables fail
     - failed check as for code 8
   * - 22
     - drive mismatch
     -
   * - 23
     - feedback restored
     -
   * - 24
     - meter (interleaved check decided)
     - ⌊128 · P\ :sub:`new` / P\ :sub:`old`\ ⌋, at most 255 (255 also when P\ :sub:`old` is 0), so 128 is
       0 dB and the margin of 1.023 lies at 130.9

A feedback loss seen between slots carries the antenna of the slot before and stage 10. A restored link writes
code 23 before the events of the slot. Both estimates have been due since the loss, so the slot's antenna and
then the other antenna each estimate in their next slot.

Protection and DAC link hold
----------------------------

The protection logic mutes the DAC and drops both PA enables whenever the
baseband link is not aligned, the frame counter is not aligned, dac_aligned is clear, the DAC link is training,
a DAC link hold is requested, or the oscillator watchdog has tripped. A muted DAC link sends idle frames, which
alternate 0x0000 and 0xFFFF on every lane from one frame to the next, so the DAC sees samples of 0 and -1 LSB and
every lane keeps toggling. When every condition has cleared, it stays muted for 100 us (9,216 sample cycles) and
then unmutes and lets pa_en follow CONTROL.pa_request. No host access is needed to recover. The reaction time is
derived in the clock and reset plan.

Writing RESET.dac or CONTROL.dac_train to 1 requests a DAC link hold. The control domain clears dac_aligned and
asks the protection logic to drop the PA enables, and only when both pa_en pins are low does the reset or the
training request reach the DAC link. Writing the bit to 0 releases the link at once. The PA enables then stay off
until the host has read the DAC over SPI and set DAC_ALIGNED, and the 100 us hold has passed. A reset from the
rst_n pin, a PLL loss or a sample-domain reset restarts the DAC link and clears the PA enables in the same event,
asynchronously. When the DAC link restarts, its edge clock stops at once and the frame in flight is cut short,
so the DAC must lock again on the training that follows, with both PA enables off.

Where requests meet
-------------------

The register bus serves one access at a time, so two accesses never overlap, whichever master issues them.
The cases below are those where an access meets hardware activity or a reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write to the bank in use, or within 8 adapt_clk cycles of a swap of that antenna
     - refused, ALARM.table_refused, TABLE_REFUSED counts, TABLE_ADDR still advances
   * - Table write while the table generator runs (either antenna)
     - refused as above
   * - Swap of an antenna while the generator writes its shadow bank
     - refused, ALARM.swap_refused, the bank does not change
   * - Swap after a host table write
     - cannot overlap, because the write is answered only after the actuator has accepted or refused it
   * - Coefficient write while the generator runs
     - discarded, GENERATOR.refused
   * - Coefficient write (COEFF_DATA_Q) while the solver runs
     - discarded, GENERATOR.refused
   * - COEFFICIENT write while the solver runs
     - discarded, the access is answered
   * - Solver start while the solver, the array or the generator runs, or without adapt_enable
     - refused, SOLVER_STATUS.start_refused
   * - Covariance readback while the solver runs
     - refused, reads 0, ALARM.readback_refused
   * - Table readback while the generator runs
     - refused, reads 0, ALARM.readback_refused
   * - Table readback of the bank in use
     - served, the table port reads while the sample side reads the same bank
   * - Host and processor access in the same cycle
     - the host goes first, the processor's access follows when the host's has been answered
   * - Capture or covariance readback while the array runs
     - refused, reads 0, ALARM.readback_refused
   * - Capture readback of the half being captured
     - returns whatever the buffer holds, order free
   * - Capture start into the half the array reads, or while a capture runs
     - refused, CAPTURE_STATUS.start_refused
   * - Covariance start while it runs, or within 64 adapt_clk cycles of an abort of a running run
     - refused, COV_STATUS.start_refused. A COV_CONTROL write with both start and abort during a run therefore
       ends the run and refuses the start
   * - Covariance abort while no run is running, or again within the 64 cycles
     - ignored, the refusal time does not restart
   * - Covariance readback within 64 adapt_clk cycles of an abort
     - served, but the result memory holds no defined value after an abort
   * - Meter start while the meter, a capture or the generator runs, or without adapt_enable
     - refused, METER_STATUS.start_refused
   * - Table write or SWAP of the antenna that the meter interleaves
     - refused (TABLE_REFUSED or GENERATOR.refused, ALARM.swap_refused) until METER_STATUS.busy falls, 16 sample
       cycles and the end report's synchronizer after the interleave has stopped. The other antenna is served.
   * - Capture start while the meter runs
     - refused, CAPTURE_STATUS.start_refused, for either antenna, until METER_STATUS.busy falls
   * - Meter start for the antenna that CONTROL.obs_select does not name
     - refused, METER_STATUS.start_refused. The start is judged on obs_select as the adaptation domain has it,
       which follows a CONTROL write in time for the next start unless a LAG or CONTROL change was still being
       delivered (see METER_STATUS)
   * - METER_RESULT read while the meter is busy
     - refused, reads 0, ALARM.readback_refused
   * - Sample-domain reset during a meter run
     - the run ends as failed with end cause 2, the interleave stops at once. A run whose sample side had
       already ended keeps its own outcome (done, or failed with end cause 1)
   * - Adaptation-domain reset during a meter run
     - the request drops, the sample side stops the interleave within a few sample cycles, and no status of
       that run is reported
   * - Covariance start on a half that is still being captured
     - accepted, the array reads whatever the buffer holds, order free. The host waits for CAPTURE_STATUS.done.
   * - Sample-domain reset during a capture
     - the capture ends with failed and end cause 2. A capture whose sample side had already ended keeps its
       own outcome (done, or failed with end cause 1)
   * - Adaptation-domain reset during a generator run or covariance run
     - the run stops, BANK and ACCEPTED keep their values, the shadow bank holds a partial table
   * - Access to the adaptation domain while it is in reset
     - refused, reads 0, ALARM.access_in_reset
   * - Write of a configuration word while the receiving domain is in reset
     - accepted in the control domain and delivered after the reset
   * - Control-domain reset in mid-transaction
     - the slave ignores the rest of the transaction until CS_N rises. An access in flight may or may not
       complete
   * - Transaction that begins while a control-domain reset ends
     - refused whole if CS_N fell more than one ctrl_clk cycle before the reset ended, otherwise served in
       full (see Register bus rules)

Timing budgets of the external interfaces
-----------------------------------------

Each budget below starts from the figure that the interface must meet and takes away every contribution we
know of. Figures that come from a far-end part, the board or a device data sheet that we have not checked are
marked *assumed*. The routed delays inside the FPGA come from nextpnr and are bounded in flow/crossing_bounds.tsv.
Its rows with pins as source or destination hold the figures of these tables, the input paths included, each on
its own.

LVDS receive links
~~~~~~~~~~~~~~~~~~

The baseband and observation links are received with IDDRX2F behind a DELAYF per lane. Training centres each
lane in its eye with a DELAYF scan and takes whole bits with bit slip, so the static skew between the forwarded
clock and a lane does not enter the budget. What remains is the eye that the far end delivers, the sampling
window of the input register and what changes after training.

.. list-table:: Receive lane, one unit interval
   :header-rows: 1

   * - Item
     - Figure
   * - Unit interval at 491.52 Mb/s
     - 2,034 ps
   * - Data valid window at our pins (far-end jitter, inter-symbol interference, crosstalk)
     - 1,300 ps, *assumed*
   * - IDDRX2F setup plus hold
     - 240 ps, *assumed* (our simulation model uses 120 + 120 ps)
   * - Eye centring error of the scan, one DELAYF tap each side (the whole eye lies in the scan, below)
     - 50 ps, *assumed* 25 ps per tap
   * - Clock-to-data drift after training (temperature, supply), both sides
     - 500 ps, *assumed* ±250 ps
   * - Margin
     - 510 ps, ±255 ps around the sampling point

The scan's 127 taps (3,175 ps with the assumed tap) hold a whole eye at every clock-to-data phase when the
window left after setup and hold is at most 3,175 - 2,034 = 1,141 ps, which the budget's 1,060 ps is. A wider eye
can be cut off by the end of the scan, and its run is then centred up to (W - 1,141 ps) / 4 off the eye centre,
where W is the window. Such a run still keeps at least (W + 1,141 ps) / 4, over 550 ps, to its real edge, more than
the 505 ps of the budget's eye, so the budget's case stays the worst.

The far end must also keep the lane-to-lane skew at or under 16.05 ns (half a frame less 226 ps), with any eye
on each lane that meets the budget above, because the receiver's deskew order needs that margin (see the
specification). Its forwarded clock must be locked to ref_clk, because the receive buffer has no rate matching.
A lasting offset is a fault (the top-level testbench sees +100 ppm raise the link alarm and drop the PA enables),
and a sinusoidal phase wander of ±600 ps passes with no alarm in the same testbench. The DELAYF range (127 taps, about 3.2 ns with the assumed tap) covers
more than one unit interval, so any static clock-to-lane skew is taken up.

LVDS transmit link
~~~~~~~~~~~~~~~~~~

The DAC link sends its forwarded clock and its 12 lanes from ODDRX2F cells on the same edge clock of bank 3, edge
aligned. The DAC must therefore sample half a unit interval after each clock edge, with its own delay, as the
testbench's DAC model does.

.. list-table:: Transmit lane at the DAC, one unit interval
   :header-rows: 1

   * - Item
     - Figure
   * - Unit interval
     - 2,034 ps
   * - Clock-to-lane skew at our pins, both sides
     - 400 ps, *assumed* ±200 ps (nextpnr does not report I/O cell delays)
   * - Edge clock jitter from the PLL
     - 100 ps, *assumed*
   * - Board skew between the clock pair and a lane, both sides
     - 200 ps, *assumed* ±100 ps
   * - DAC setup plus hold
     - 400 ps, *assumed*
   * - Margin
     - 934 ps, ±467 ps around the sampling point

QSPI host port
~~~~~~~~~~~~~~

SCLK, CS_N and IO each pass a two-flop synchronizer in ctrl_clk (T\ :sub:`c` = 21.7 ns), and the slave acts on
an SCLK edge when the synchronized level changes. IO is taken from its own synchronizer in the same cycle, so the
host's data must be stable at the ctrl_clk edge that catches the SCLK rise, which is up to one T\ :sub:`c` after
it. On a read the slave registers the next nibble in the cycle after it sees the fall, which is two to three
T\ :sub:`c` after the fall reaches the first flop. The figures assume SCLK at its 5.76 MHz limit with a 50 %
duty cycle (half period 86.8 ns).

.. list-table:: Host writes (IO into the slave)
   :header-rows: 1

   * - Item
     - Figure
   * - IO changes at the SCLK fall, so it is set up half a period before the rise
     - 86.8 ns
   * - Skew between the SCLK and IO paths, pins and board
     - 5 ns, *assumed*
   * - Setup margin
     - 81.8 ns
   * - Hold needed after the rise, one T\ :sub:`c` plus skew
     - 26.7 ns
   * - Hold margin (IO holds for half a period)
     - 60.1 ns

.. list-table:: Host reads (IO out of the slave), from the SCLK fall at the pin
   :header-rows: 1

   * - Item
     - Figure
   * - SCLK pin to the first synchronizer flop
     - 5 ns, *assumed*, bounded in routing by the QSPI inputs row
   * - Synchronizer and output register, three T\ :sub:`c` at most
     - 65.1 ns
   * - ctrl_clk to the IO pad
     - 8 ns, *assumed*, bounded in routing by the ctrl_clk to pins row
   * - Board delay
     - 2 ns, *assumed*
   * - Host input setup
     - 5 ns, *assumed*
   * - Total against the half period of 86.8 ns
     - 85.1 ns, margin 1.7 ns

Reads close at 5.76 MHz only with these assumed figures. In routing, SCLK, CS_N and IO took up to 6.392 ns to
their synchronizers on seed 1 of ffc34f2, 1.4 ns over the assumed 5 ns, which leaves 0.3 ns of the read margin
(runs/signoff-crossings.md). A host that samples IO later than the rising edge, or a slower SCLK, gains the
difference (at 5 MHz the margin is 14.9 ns). CS_N must fall at least one half period before the first SCLK rise
and stay high for 87 ns between transactions, both far above the synchronizer's 21.7 ns.

Converter SPI
~~~~~~~~~~~~~

spi_sclk, spi_mosi and the chip selects are registers in ctrl_clk, so the converters see MOSI change with the
falling edge and hold for a whole half period on either side of the rise. MISO goes through a two-flop
synchronizer, and the bit is taken in the cycle that drives spi_sclk low. That is the pin level two T\ :sub:`c`
earlier, 43.4 ns before the falling edge. The converter drives the bit after the previous falling edge, so the
round trip must fit into two half periods minus 43.4 ns, which is 2 × divider × T\ :sub:`c`.

.. list-table:: MISO round trip at divider 1 (spi_sclk 11.52 MHz)
   :header-rows: 1

   * - Item
     - Figure
   * - Time available, 2 × 1 × 21.7 ns
     - 43.4 ns
   * - ctrl_clk to the spi_sclk pad
     - 8 ns, *assumed*
   * - Board, both ways
     - 4 ns, *assumed*
   * - Converter clock-to-MISO
     - 20 ns, *assumed*
   * - MISO pad and routing to the synchronizer
     - 5 ns, *assumed*
   * - Margin
     - 6.4 ns

A divider of 0 leaves no time at all for the round trip, so SPI_CONTROL refuses it, and each larger divider
adds 43.4 ns.

In routing, MISO took 5.996 to 6.407 ns to its synchronizer on seeds 1 to 3 of 6ae359c, so those runs leave a
margin of 5.0 to 5.4 ns at divider 1. spi_sclk, spi_mosi and the chip selects took up to 9.683 ns to their pads
against the 8 ns assumed (runs/signoff-crossings.md). The chip selects are now flops of their own that follow
SPI_CONTROL one ctrl_clk cycle later, and MISO's first synchronizer flop is fixed in the free tile nearest its pad
(flow/floorplan.py). Fixed in fabric tiles at their pads with their input logic, the output flops drew the
control logic and the processor into the actuators (fca54a1, runs/pnr-route.md). Since 98fdccd spi_sclk,
spi_mosi, both chip selects, dac_reset_n, adc_reset_n, obs_sel and host_alarm come from the output registers of
their pads' IOLOGIC, so no fabric routing lies between the flop and the pad; the 8 ns above then stands for the
clock insertion and the I/O cell's own clock-to-pad delay, which nextpnr does not report. dac_reset_n, adc_reset_n
and obs_sel are copies of their register bits, written by the same access, because a flop in the IOLOGIC drives
only its pad.

Reference clock
~~~~~~~~~~~~~~~

ref_clk (30.72 MHz) feeds the dedicated input of the upper-right PLL and is also sampled by a sample_clk flop to
align the frame counter. The PLL phases put each sampling edge half a sample period (5.43 ns) from the nearest
reference edge, so that is the budget for the sampling error.

.. list-table:: Reference sampling, either side of the sampling edge
   :header-rows: 1

   * - Item
     - Figure
   * - Half a sample period
     - 5.43 ns
   * - PLL static phase offset between CLKI and its outputs
     - 0.5 ns, *assumed*
   * - Reference and PLL output jitter
     - 0.25 ns, *assumed*
   * - Sampling flop setup or hold
     - 0.3 ns, *assumed*
   * - Left for the reference path to the flop minus the sample clock insertion delay
     - 4.38 ns

The reference path to the flop is held to 4.38 ns in routing on its own. That is sufficient only because the
sample clock insertion delay, which nextpnr does not report, is positive. The path took 4.760 to 5.157 ns on
seeds 1 to 3 of 6ae359c (5.698 ns on grade 7) and 7.182 ns on seed 1 of ffc34f2, over the figure
(runs/signoff-crossings.md). At 7.182 ns the sampling edge stays inside the half period only if the sample clock
insertion delay is at least 1.75 ns. The reference must
also meet the PLL's input jitter and duty-cycle limits of the device data sheet, which we have not checked.

PA enables and control outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

pa_en must be low at the pins within 1 µs of a lost baseband link or clock. The reaction inside the FPGA is
derived in the specification (section PA protection), and only the path to the pins is added here.

.. list-table:: Baseband fault to pa_en low at the pins
   :header-rows: 1

   * - Case
     - Inside the FPGA
     - sample_clk to pad
     - At the pins
     - Margin to 1 µs
   * - Stuck data lanes
     - 596 ns
     - 15 ns, *assumed*
     - 611 ns
     - 389 ns
   * - Forwarded clock stopped
     - 152 ns
     - 15 ns, *assumed*
     - 167 ns
     - 833 ns
   * - Reference or PLL lost (asynchronous clear)
     - 465 ns
     - 15 ns, *assumed*
     - 480 ns
     - 520 ns

The PA enable switch and the PA's own turn-off time come after our pins and are not in this budget. obs_sel,
dac_reset_n, adc_reset_n and bb_train_req are levels that change only under register control or at a link
fault, so they have no timing budget beyond their pin rows in the bound table. The row of obs_sel, dac_reset_n,
adc_reset_n and host_alarm holds them to the 8 ns of the host port, which they exceeded on seed 1 of 6ae359c
(8.079 ns), on its grade-7 run (9.059 ns) and on seed 4 of f6a4927 (8.646 ns).
