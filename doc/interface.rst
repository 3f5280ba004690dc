Host and pin interface
======================

The engine is controlled through a QSPI slave on the 3.3 V top banks. Every host access becomes one 32-bit
transfer on the register bus, which runs in ctrl_clk (46.08 MHz). Registers that belong to another clock domain
are reached through a handshake crossing, so an access to them takes a few cycles longer but is otherwise the
same. The bus is a request and acknowledge bus with a single master today (the QSPI slave). The control
processor will be a second master behind an arbiter in front of the register file, and nothing in the map
depends on which master issues an access.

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
     - asks the baseband for training words, high while the baseband receiver is not aligned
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

IO, SCLK and CS_N pass through two-flop synchronizers in ctrl_clk (21.7 ns). The slave changes IO at most four
ctrl_clk cycles plus the output delay after SCLK falls (87 ns plus about 8 ns assumed pad delay), so at 5.76 MHz
the master must sample within the second half of the SCLK period, at the rising edge, as mode 0 requires. CS_N
must stay high for at least 4 ctrl_clk cycles (87 ns) between transactions. The 8 dummy cycles (64 ctrl_clk
cycles at the highest SCLK rate) cover the slowest read, a capture readback word through the adapt-domain
handshake, which takes at most 12 ctrl_clk cycles.

Register bus rules
------------------

Every access is one 32-bit word. An access to an unmapped address reads 0, writes nothing and sets
ALARM.bus_error. A register is owned by one clock domain, given in the tables below. While that domain is held
in reset, a write to it is discarded, a read returns 0, and ALARM.access_in_reset is set. Accesses are served
strictly in order, and the next access starts only after the previous one has been acknowledged by the domain
that owns it. A write that has been acknowledged has taken effect in the owning domain.

Register map
------------

Unless a field says otherwise, reserved bits read 0 and are ignored on write. Access types are RO (read only),
RW (read and write), W1C (write 1 to clear), W1P (write 1 for a pulse, reads 0) and WO (write only, reads 0).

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
     - 0x4450_4401
     - [31:8] ASCII "DPD", [7:0] register map version
   * - 0x000008
     - CONTROL
     - ctrl
     - RW
     - 0
     - [1:0] pa_request, PA enable request per antenna. [2] adapt_enable. [3] obs_select, drives obs_sel.
       [4] dac_train, the TX link sends training while set. [5] bb_retrain, [6] obs_retrain, force the
       receiver to drop alignment and train again.
   * - 0x00000C
     - DAC_ALIGNED
     - ctrl
     - RW
     - 0
     - [0] dac_aligned. Set by the host after it has read the DAC's alignment over SPI. Cleared by hardware
       when the TX link domain enters reset or starts training.
   * - 0x000010
     - RESET
     - ctrl
     - RW
     - 0
     - Soft resets, a 1 holds the domain in reset until it is written 0. [0] bb, [1] obs, [2] dac, [3] sample,
       [4] adapt, [5] osc. [8] ctrl is a pulse: writing 1 resets the ctrl domain for 3 ctrl_clk cycles, and the
       bit reads 0.
   * - 0x000014
     - STATUS
     - ctrl
     - RO
     - see text
     - [0] pll_lock. [6:1] domain in reset (bb, obs, dac, sample, adapt, osc). [9:8] protection state
       (0 muted, 1 holding, 2 running). [11:10] pa_en as driven at the pins. [13:12] bank_valid per antenna.
       [14] dac_training. [15] bb_aligned. [16] obs_aligned. [17] obs_train_request. [18] frame_aligned.
   * - 0x000018
     - ALARM
     - ctrl
     - W1C
     - 0
     - Sticky alarms, see below.
   * - 0x00001C
     - ALARM_MASK
     - ctrl
     - RW
     - 0xFFFF_FFFF
     - host_alarm = OR over (ALARM AND ALARM_MASK)

ALARM bits, each set by the event and cleared only by writing 1:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - bb_lost
     - the baseband receiver leaves the aligned state for any reason
   * - 1
     - bb_clock
     - the baseband forwarded clock stops
   * - 2
     - bb_slip
     - the baseband elastic buffer over- or underflows
   * - 3
     - bb_lane
     - a baseband lane shows no transition in 16 frames
   * - 4
     - bb_phase
     - the baseband frame boundary moves against the reference-aligned frame counter
   * - 5
     - bb_training
     - training words reappear on an aligned baseband link
   * - 6
     - bb_margin
     - the baseband arrival is within one sample period of the release edge
   * - 7
     - bb_arrival
     - the baseband arrival edge differs from the previous training
   * - 8 to 15
     - obs_*
     - the same events as bits 0 to 7 on the observation link
   * - 16
     - dac_train
     - the TX link starts sending training
   * - 17
     - ref_phase
     - the reference edge is seen at a different sample phase than at alignment
   * - 18
     - watchdog
     - the oscillator watchdog saw the reference or the PLL stop and cleared the PA enables
   * - 19
     - pll_unlock
     - the PLL loses lock
   * - 20
     - mute
     - the protection logic muted the DAC and dropped the PA enables
   * - 21
     - bus_error
     - an access to an unmapped address
   * - 22
     - access_in_reset
     - an access to a register whose domain was in reset
   * - 23
     - lag_refused
     - a branch lag write was refused because of an equal (d, m) pair
   * - 24
     - table_refused
     - a host table write was refused
   * - 25
     - capture_failed
     - a capture ended without a valid result
   * - 26
     - swap_refused
     - a bank swap was refused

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
     - sample
     - RW
     - 0
     - [1:0] frame phase (0 to 2) at which the baseband elastic buffer is released
   * - 0x000104
     - OBS_RELEASE
     - sample
     - RW
     - 0
     - [1:0] the same for the observation link
   * - 0x000108
     - BB_ARRIVAL
     - ctrl
     - RO
     - 0
     - arrival position of the baseband frame boundary measured at the last training
   * - 0x00010C
     - OBS_ARRIVAL
     - ctrl
     - RO
     - 0
     - the same for the observation link

Actuator layout and tables
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - sample
     - RW
     - d = b, m = 0
     - [2:0] signal lag d, [6:4] envelope lag m. A write whose (d, m) equals that of another branch of the same
       antenna is refused and sets ALARM.lag_refused. Two branches can exchange their pairs through a free pair.
   * - 0x000300
     - BANK
     - adapt
     - RO
     - bitstream 0
     - [1:0] active bank per antenna. Not reset by any reset, so it keeps its value through every domain reset.
   * - 0x000304
     - SWAP
     - adapt
     - W1P
     - 0
     - [1:0] toggle the active bank of the antenna. Refused (ALARM.swap_refused) while a table write to that
       antenna is in progress.
   * - 0x000308
     - ACCEPTED
     - adapt
     - RW
     - 0
     - [1:0] bank that holds the last accepted tables, per antenna. Written by the host or firmware, no effect
       on the datapath.
   * - 0x000310
     - TABLE_ADDR
     - ctrl
     - RW
     - 0
     - [8:0] index, [11:9] branch, [12] antenna. Advances by one (index first, then branch) after every
       TABLE_DATA_Q write, refused or not.
   * - 0x000314
     - TABLE_DATA_I
     - ctrl
     - RW
     - 0
     - [17:0] GI, held until the next TABLE_DATA_Q write
   * - 0x000318
     - TABLE_DATA_Q
     - adapt
     - WO
     - 0
     - [17:0] GQ. Writes {GI, GQ} into the shadow bank of the addressed antenna and branch. Refused
       (ALARM.table_refused, counter TABLE_REFUSED) if the addressed bank is in use.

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
     - [0] start (W1P). [1] antenna. [2] half. [3] readback half.
   * - 0x000404
     - CAPTURE_FLOOR
     - adapt
     - RW
     - 0
     - power floor of every 256-sample window of x
   * - 0x000408
     - CAPTURE_STATUS
     - adapt
     - RO
     - 0
     - [0] busy, [1] done, [2] failed, [31:16] retry count of the last capture
   * - 0x000500
     - COV_CONTROL
     - adapt
     - RW
     - 0
     - [0] start (W1P), [1] half, [2] antenna whose branch lags are used
   * - 0x000504
     - COV_STATUS
     - adapt
     - RO
     - 0
     - [0] busy, [1] done
   * - 0x000508
     - COV_CYCLES
     - adapt
     - RO
     - 0
     - adapt_clk cycles of the last complete run
   * - 0x100000 + 4n
     - CAPTURE_X (n = 0 to 8191)
     - adapt
     - RO
     - undefined
     - {xI, xQ} of sample n of the readback half
   * - 0x110000 + 8n, + 8n + 4
     - CAPTURE_Y (n = 0 to 8191)
     - adapt
     - RO
     - undefined
     - yI and yQ of sample n, each sign extended to 32 bits
   * - 0x200000 + 32j + 4w
     - COV_RESULT (j = row * 5 + lane)
     - adapt
     - RO
     - undefined
     - w = 0, 1, 2 real part bits [31:0], [63:32], [65:64] sign extended, w = 3, 4, 5 imaginary part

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
     - 0
     - [0] DAC chip select, [1] ADC chip select (1 drives the pin low). [15:8] divider, spi_sclk =
       ctrl_clk / (2 * (divider + 1)).
   * - 0x000604
     - SPI_DATA
     - ctrl
     - RW
     - 0
     - Write: [7:0] byte shifted out MSB first on spi_mosi. Read: [7:0] last byte received from spi_miso,
       [31] busy. A write while busy is discarded and sets ALARM.bus_error.
   * - 0x000608
     - CONVERTER
     - ctrl
     - RW
     - 0
     - [0] dac_reset_n pin, [1] adc_reset_n pin (0 holds the converter in reset)
   * - 0x000700
     - ALIGN_DELAY
     - sample
     - RW
     - 0
     - [10:0] integer delay D of x in samples. The stub gives y = 4 * y_obs.
   * - 0x000800
     - MUTE_COUNT
     - ctrl
     - RO
     - 0
     - number of times the protection logic muted, saturating
   * - 0x000804
     - TABLE_REFUSED
     - ctrl
     - RO
     - 0
     - number of refused table writes, saturating

Where requests meet
-------------------

The host port serves one access at a time, so two host accesses never overlap. The cases below are the ones
where a host access meets hardware activity.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write to the bank in use, or during a swap that has not reached the sample domain
     - refused, ALARM.table_refused, TABLE_ADDR still advances
   * - Swap during a table write to the same antenna
     - cannot happen from one master, because the write is acknowledged only after it is done
   * - Capture readback while a capture runs into the same half
     - returns whatever the buffer holds, order free
   * - Covariance start while the same half is being captured
     - the array reads whatever the buffer holds, order free, the host must wait for capture done
   * - Write to a register whose domain is in reset
     - discarded, ALARM.access_in_reset
