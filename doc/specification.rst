Design specification
====================

The engine sits between the baseband and the converters of a two-PA small-cell unit. Baseband samples arrive on a
12-lane LVDS link at 92.16 Msps per antenna, pass through one generalized memory polynomial (GMP) actuator per
antenna and leave on a 12-lane DAC link. A 6-lane observation link brings back the output of whichever PA the
observation switch selects. One adapter serves both antennas in turn with one 20 ms slot each, and each antenna
is updated once in 40 ms. In a slot it captures 8,192 samples of the actuator input and the aligned feedback,
accumulates the Gram matrix and the error cross-correlation, solves the damped normal equations, and writes new
gain tables into the shadow bank of the antenna's actuator, which then swaps banks without a glitch. In the
antenna's next slot a meter compares the error power of the new and the accepted tables on the same traffic, with
the actuator alternating between its banks, and a step that raised the error is rolled back.

The device is an LFE5U-85F, grade 8, in CABGA756. Every unit is written in RTL, and the RV32I control processor
runs our own C firmware (fw/). The bit-exact Python model (model/dpd) defines every datapath and every firmware
decision, and this document states it in enough detail to verify the RTL and the firmware against it. The host
register map and pins are in the interface document (doc/interface.rst), and the clocks, resets and crossings in
the clock and reset plan (doc/clock_reset.rst).

.. list-table:: Units and their state
   :header-rows: 1

   * - Unit
     - Clock
     - RTL
     - Defined by
   * - Baseband and observation receive links
     - link, sample
     - rtl/link/link_rx.sv and below
     - this document, Link format
   * - DAC transmit link
     - dac, sample
     - rtl/link/link_tx.sv
     - this document, Link format
   * - Actuator, two instances
     - sample, adapt (table writes)
     - rtl/actuator/actuator.sv
     - model/dpd/fixed.py
   * - Feedback aligner
     - sample
     - rtl/adapt/aligner.sv
     - model/dpd/aligner.py
   * - Capture buffers
     - sample, adapt
     - rtl/adapt/capture.sv
     - model/dpd/fixed.py, firmware.py
   * - Interleaved meter
     - sample, adapt
     - rtl/adapt/meter.sv
     - model/dpd/firmware.py (meter_sums)
   * - Covariance array
     - adapt
     - rtl/adapt/covariance.sv
     - model/dpd/fixed.py
   * - Solver and step
     - adapt
     - rtl/adapt/solver.sv and below
     - model/dpd/solver.py
   * - Table generator
     - adapt
     - rtl/actuator/table_generator.sv
     - model/dpd/fixed.py
   * - Protection
     - sample, osc
     - rtl/ctrl/protection.sv
     - this document, Protection
   * - Control processor and firmware
     - ctrl
     - rtl/ctrl/cpu/, fw/
     - model/dpd/firmware.py

Link format
-----------

All three links share one format. A lane runs at 491.52 Mb/s with a forwarded DDR clock of 245.76 MHz, edge
aligned. A frame is 16 bits on every lane, most significant bit first, which is 32.552 ns, exactly three sample
periods (T\ :sub:`s` = 10.851 ns) and one period of the 30.72 MHz reference. The IDDRX2F and ODDRX2F gearing moves
4 bits per 122.88 MHz sclk cycle, and a frame is 4 sclk cycles.

Every lane carries one 16-bit sample component per frame. Lane 6k + j carries, for antenna k (k = 0 on the
observation link):

.. list-table:: Lane map
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - component
     - s0.I
     - s0.Q
     - s1.I
     - s1.Q
     - s2.I
     - s2.Q

Here s0, s1 and s2 are consecutive samples in time order. The baseband and DAC links have 12 lanes (192 bits per
frame, two antennas), and the observation link has 6 (96 bits). Because 12 × 491.52 Mb/s equals
2 × 92.16 Msps × 32 bits exactly, the links have no spare bits, and alignment relies on a training pattern sent on
request.

Training
~~~~~~~~

A transmitter sends a per-lane training word while the receiver's request is asserted, and for at least 4,096
frames (133 µs) after its own clock starts. Lane n sends word n of the list below (the observation link uses the
first six). Each word has 8 ones, all 16 of its rotations are distinct, no rotation of one word equals a rotation
of another, and any 4 cyclically consecutive bits contain a transition. A receiver can therefore find the bit
and nibble boundary from any lane's word and detect a swapped or misrouted lane.

.. list-table:: Training words
   :header-rows: 1

   * - Lanes 0 to 5
     - Lanes 6 to 11
   * - 0xED48 0xED28 0xED24 0xED18 0xED14 0xED12
     - 0xECA8 0xECA4 0xECA2 0xEC98 0xEC94 0xEC92

.. list-table:: Training requests
   :header-rows: 1

   * - Link
     - Request
     - Transmitter
   * - Baseband in
     - pin bb_train_req, 3.3 V, high while the receiver is not aligned
     - the baseband
   * - Observation in
     - STATUS.obs_train_request. The firmware (the host until the processor exists) sends the ADC's
       training command over the converter SPI.
     - the ADC
   * - DAC out
     - CONTROL.dac_train, and any reset of the dac domain
     - our link_tx, which sends 4,096 training frames after a reset and then as long as requested

A receiver that loses alignment for any reason raises its request again. Recovery does not depend on the far end
noticing the fault.

Idle frames
~~~~~~~~~~~

While the DAC is muted, link_tx sends idle frames that alternate 0x0000 and 0xFFFF on all lanes, one value per
frame. Mute takes effect on frame boundaries, and the DAC only sees whole idle frames. Each lane therefore
toggles within any 16 frames, even with no traffic, which lets the far end use the same activity check as our
receivers. The baseband must send the same idle frames, and not zero samples, whenever it has no traffic (a TDD
uplink period, for example). Sixteen frames of zero samples look like a stuck link to our receiver, which then
mutes the DAC, retrains, and unmutes only 100 µs after the link has aligned again.

Receiver
~~~~~~~~

The receiver (link_rx) runs in its own link domain on the forwarded clock (ECLKSYNCB, then CLKDIVF ÷2 to
122.88 MHz). Alignment runs on the training words in this order:

#. Eye scan. Each lane's DELAYF is stepped through its 128 taps. At each tap the lane waits 8 sclk cycles to
   settle and then watches 32 sclk cycles for a nibble that differs from the one a frame earlier. The widest
   error-free run of taps is kept per lane, and a run shorter than 16 taps is an alignment failure. A later run
   replaces the kept one only when it is at least two taps longer. Two whole eyes in the scan differ in length by
   a tap of rounding, so a lane keeps the first, and of two lanes whose eyes lie slightly apart the later one
   never keeps a later eye than the earlier one. The scan takes 128 × 43 sclk cycles (45 µs), well inside the
   4,096 training frames.
#. Centre. The run's middle is the sum of its first and last taps, in half taps. Each lane's delay is moved to
   the middle halved and rounded down.
#. Slip. Each lane steps a bit delay (0 to 3) and a nibble delay (0 to 3) until its own training word appears at
   frame count 3. A lane that has not found it after 16 checks fails the alignment.
#. Deskew. The lanes are delayed to the latest one. The skew between lanes must stay at or under 16.05 ns
   (8 bits less 226 ps), whatever eye each lane has within the receive budget. A lane's position includes the
   delay of its centre tap, which can add up to about one bit, so a start fits when every lane lies 0 to 8 bits
   after it and one lane on it. Lanes 8 bits apart fit two starts, and the start is then the one whose lanes
   have larger middles than every lane 8 bits after it. At the eye centre the arrival plus the centre delay is a
   whole number of bits, so of two lanes less than 8 bits apart at the pins the later one has its eye later in
   the scan, by 8 bits less the skew. A whole run's middle lies within a tap of its eye centre. A run cut off by
   either end of the scan keeps one real edge, and its middle is off the centre by half the part cut away, up to
   7 taps for an eye of the whole unit interval. With one lane's run cut and the other's whole, the scan model
   (model/study/deskew_order.py bound, runs/deskew-eye-widths.md) finds wrong orders up to 182.5 ps short of 8
   bits, for eyes of the whole unit interval and of 1,315 ps. The limit leaves 43.5 ps beyond that. The order
   check sweeps a value over 0 to 250 half taps against every middle and adds 255 sclk cycles to such a start.
   When no start fits, or neither order holds, the alignment fails. Over the limit the outcome is not defined,
   and the order can fail to hold or pick the wrong start. If the earliest lane needs zero or one bit of delay,
   CLKDIVF has started on the other edge clock edge. The divider is held for one eclk cycle with ALIGNWD, which
   moves the nibble grid by two bits, and the slip search runs again (at most twice per training). The earliest
   lane thus always needs two or three bits, and the time at which a frame is taken depends on the pins alone,
   not on the divider's start edge.
#. Verify. Four consecutive frames must show each lane's training word at the chosen frame phase. The link
   frame phase against the reference (below) is recorded.
#. Trained. The training request drops. The first frame that is not all training words is the first data frame,
   and all frames from it on are written into the receive FIFO as three sample words (s0, s1, s2).

A failure waits 256 sclk cycles and starts again from the eye scan. A failed verify waits 224 to 239 cycles,
because the step's timer, restarted at the end of deskew, runs on through the verify checks. A deskew that fails
on the order check of the last start (15), at count 254 of the sweep, waits one cycle only, because the hold flag
is taken from the timer before its restart.

The receive FIFO is a Gray-coded asynchronous FIFO of 32 words (32 bits per antenna), read in the sample domain.
The read side does not start on the pointers. It records the frame phase (sample cycle modulo 3 of the
reference-aligned frame counter) at which the first word becomes visible, the arrival phase, and starts reading
on a fixed frame phase, the release.

The first training after a sample-domain reset is released at the programmed release phase plus the programmed
number of whole frames (BB_RELEASE and OBS_RELEASE, frame offset 0 to 3), and only if its arrival is exactly one
sample period ahead of the release edge. An arrival at either other phase raises the margin alarm and retrains.
The training that is released becomes the reference. Its release phase and frame offset, lane 0's receive depth
and its write phase (below) are kept until the next sample-domain reset, and a later write of the release has no
effect until then.

Every later training is released at the reference's release phase and frame offset. Its arrival may lie one
sample period before the reference's, on it, or one sample period after it, and the release edge then follows
the arrival by two, one or no sample periods, plus three per frame of offset. The first word therefore leaves the
receiver at the same time against the reference frame as after bring-up, whatever the arrival. If the baseband
input itself has moved, the pin-to-pin latency changes by the move in the other direction. For example, after a
one-eclk slip the input arrives 4.07 ns later, the DAC words leave at the same time as before, and the latency
measured from the moved input is 4.07 ns shorter.

The write phase is the time of the frame write in the link domain against the reference frame, in VCO periods
modulo a frame (24). It is the frame phase of the vernier (see Link faults while aligned) at the end of verify,
plus six for each link_sclk cycle of the take phase, so an input one eclk later raises it by three. A later
training is refused with the arrival alarm, and retrains, if its write phase differs from the reference's by
more than six VCO periods either way, or its lane 0 depth by eight bits or more (a pipeline one frame longer).
The link then stays down and the DAC muted, and the alarm repeats at every training until the input is back
inside the window or the sample domain is reset.

A word that is already visible in the third sample cycle after the read side leaves reset, the first cycle in
which the pointer synchronizer can show one, may have been written earlier, so its arrival is not known. It is
not released, and it raises the arrival alarm rather than the margin alarm, so that a release set from the
margin alarm at bring-up does not follow it. A far end that sends training while the request is asserted never
causes this, because the request drops on the same edge and the first data word comes several frames later.

At bring-up the release setting has its reset value (phase 0, offset 0). If the first arrival does not pass the
margin rule, the margin alarm repeats on every training and BB_ARRIVAL shows the arrival phase. The host reacts
to every margin alarm by writing the release phase as the arrival phase plus one (modulo 3), keeping the frame
offset, and clearing the alarm. Two trainings of one input can arrive a sample period apart, because the eye
scan starts at once and the far end may still be switching to training, so the release follows each refused
training. The first training that arrives at the same phase as the one before it is released and becomes the
reference. The same holds for OBS_RELEASE and OBS_ARRIVAL. On the observation link,
releasing every training at the reference's time keeps the loop delay from the DAC through the PA and the ADC
unchanged, so the aligner's delay setting stays valid after a slip of the observation clock.

Release window
^^^^^^^^^^^^^^

The window follows from the three arrival phases of a frame, the read pipeline, the two synchronizers and the
FIFO depth.

* The reference arrives one cycle before its release. A training that arrives on the release cycle itself is
  read in the next cycle, as the reference is, so one sample period late is the latest arrival that keeps the
  release. An arrival two sample periods late would show the phase of one sample period early, so the window is
  one sample period either way.
* The pointer synchronizer can show a write that lands near a sample edge one cycle early or late, so the
  arrival can differ from the reference's by one sample period with no move at all. A write that moves by less
  than one sample period (8 VCO periods, 10.85 ns) still arrives inside the window.
* The vernier reads each frame phase to within one VCO period, so a write phase within six VCO periods of the
  reference's is a true move of less than eight. A true move of five VCO periods (6.78 ns) or less is always
  accepted, a move of eight or more is always refused, and between them the reading decides. A one-eclk slip
  (three VCO periods) is accepted at any arrival, also when the new training picks the neighbouring DELAYF eye
  and the take moves by another eclk (six in all).
* Moves are seen modulo one frame (24 VCO periods, 32.55 ns), because the vernier and the arrival phase both
  repeat every frame. A late move of 18 VCO periods (six eclk) is therefore taken as an early move of six and
  released, and the DAC words then leave one frame later than before the move (the latency from the moved input
  becomes 472.862 ns instead of 464.723 ns). An early move of six eclk comes back one frame earlier (456.585 ns).
  The receiver cannot tell these moves from short ones without a frame count on the link.
* The FIFO holds the words from the first write to the first read. The earliest accepted arrival with frame
  offset 3 fills it to 15 words in tb_link_rx, which leaves 17 of 32. With 16 words, frame offset 3 overflowed at
  every training, even at the reference arrival. The depth does not change the latency, because the read does
  not start on the pointers.

.. list-table:: Release window, tb/link (tb/link/run.sh, 50 cases and their 50 mutants, 100 of 100 as wanted)
   :header-rows: 1

   * - Case
     - Input
     - Result
   * - slip
     - one eclk late
     - frame phase alarm after 137 ns, retrain with no host access, latency 129,825 ps against 133,894 ps
   * - slipearly
     - one eclk early (the forwarded clock gains a short cycle)
     - frame phase alarm after 126 ns, latency 137,963 ps
   * - slipearly3
     - one eclk early, frame offset 3
     - latency 235,619 ps against 231,550 ps
   * - window, window3
     - moved in 1 ns steps from −12 to +12 ns with a link reset at each step, frame offset 0 and 3
     - released from −9 to +8 ns (write phase −6 to +6), at the reference latency minus the move, and refused
       with the arrival alarm from +9 ns and from −10 ns. The FIFO held at most 6 and 15 words.
   * - late
     - first word seen one cycle late after a retrain
     - arrival phase 1 against 0, released, latency unchanged
   * - untimed
     - far end sends data as soon as the link trains
     - arrival alarm, nothing released, then recovery at the reference latency
   * - margin
     - release written after the reference exists, then a sample-domain reset
     - ignored with a reference, margin alarm after the reset

Link faults while aligned
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan detected a lost link by a missing clock, a FIFO slip or reappearing training words. None of these sees a
forwarded clock that drops a single 245.76 MHz cycle. All lanes are then framed two bits off, while the clock keeps
running, the FIFO does not slip and no training word appears, and scrambled samples would reach the PAs. Neither do
they see a data pair that fails under a live clock. Two checks were added for this and apply from the first data
frame on:

* Frame phase. A vernier (frame_vernier) samples a 12-state Johnson count of sample cycles on both sclk edges,
  eight times per frame, and sums the eight values. The forwarded clock and the sample clock are both locked to
  the shared reference, and the eight samples fall at all eight residues of the sample period. The sum therefore
  moves by one for each VCO period (1.36 ns) of phase, 24 steps per frame. A
  move of more than one VCO period from the value recorded at training is a fault. A one-eclk slip moves it by
  three.
* Lane activity. A lane with no bit transition in 64 sclk cycles (16 frames, 521 ns) is stuck, which is why idle
  frames toggle.

Either fault, a reappearing training frame, a lost clock or a FIFO underflow drops the aligned output, which
mutes the DAC and drops the PA enables (see Protection), and raises the training request.

.. list-table:: Receive link alarm vector (ALARM.bb_link and ALARM.obs_link, bit n)
   :header-rows: 1

   * - Bit
     - Name
     - Raised when
   * - 0
     - margin
     - before a reference exists, the arrival is not one sample period ahead of the programmed release edge
   * - 1
     - arrival
     - the write phase differs from the reference's by more than six VCO periods, lane 0's depth by eight bits
       or more, or the first word was visible in the first cycle the read side can show it
   * - 2
     - slip
     - the receive FIFO underflows or overflows while running
   * - 3
     - stuck
     - a lane shows no transition in 16 frames
   * - 4
     - frame phase
     - the link frame phase moves by more than one VCO period
   * - 5
     - training
     - training words reappear after the first data frame
   * - 6
     - clock lost
     - the forwarded clock has not toggled for 8 sample cycles
   * - 7
     - alignment failed
     - eye too small, no training word found, no deskew start, or a failed verify

The transmit link reports two alarm bits (ALARM.dac_link): a FIFO overflow or underflow, and a failure to find
the divider phase after 8 ALIGNWD pulses or a strobe seen at the wrong frame count after locking.

Transmitter
~~~~~~~~~~~

The DAC link's sclk comes from CLKDIVF, whose start edge on the 245.76 MHz edge clock is not defined, and the
sample and sclk edges come within one VCO period (1.36 ns) of each other. So link_tx does the following after
each reset of its domain:

#. ECLKSYNCB is stopped and CLKDIVF held in reset. The divider reset is released on a frame-phase-0 sample cycle,
   and the edge clock on the next one.
#. A sample-domain strobe, high for one sample cycle per frame, is sampled by dac_sclk on a timed path (both
   clocks come from one VCO, and this is the only crossing timed as synchronous). The strobe and the write
   start are launched on the sample edge that starts frame phase 1, which lies one VCO period (1.36 ns) before
   the dac_sclk edge that takes them with the top level's PLL phases. The number of sclk edges that
   see it is 1 or 2 depending on the divider phase. When two counts in a row differ from 2, ALIGNWD is pulsed to
   slip the divider by one edge clock cycle and the count is taken again.
#. Once locked, the DAC frame counter starts on the strobe. The DAC frame boundary then has a fixed phase to the
   reference after any reset.
#. The sample domain writes three words per frame into a Gray FIFO that carries only data. The DAC side starts
   reading two frames after the strobe that carried the first write and reads on a fixed frame count. The
   latency therefore does not depend on the pointer synchronizers.
#. Training is sent for 4,096 frames and while CONTROL.dac_train is set, switched on frame boundaries, and
   STATUS.dac_training stays up until the last training frame has left the pins.

The plan restored the PA enables as soon as our link was aligned. A DAC still training on our words, or a TX
reset or DAC retrain in mid-traffic, would then let the DAC convert training words into the PAs. The PA enables
are now dropped before any TX reset or DAC training reaches the link, and return only after the host (later the
firmware) has read the DAC's alignment over SPI and set DAC_ALIGNED, with zero samples being sent for the 100 µs
hold. The sequence is in the interface document, section Protection and DAC link hold.

Deterministic latency
---------------------

The pin-to-pin latency is the sum of three fixed pipelines. The receive release and the DAC frame boundary are
tied to the reference-aligned frame counter, and the actuator has a fixed depth that a table swap does not
change. The sum is therefore the same after every reset, retrain and table swap.

.. list-table:: Pin-to-pin latency, s0 of a frame
   :header-rows: 1

   * - Stage
     - Latency
     - Sample periods
     - Frames
     - Source
   * - Receive: first bit of the baseband frame at the pins to the s0 word in the sample domain, release one
       sample after arrival, frame offset 0
     - 133.89 ns
     - 12.34
     - 4.11
     - tb_link_rx, test resets, at b111d55: 133,894 ps after each of 8 resets
   * - Actuator: x to y, CORDIC 10 cycles, tap and table read, four products (two cycles each in a
       MULT18X18D), first sum, three adder levels, rounding and saturation
     - 227.86 ns
     - 21
     - 7.00
     - RTL (actuator.sv), checked by tb/actuator
   * - Transmit: sample presented to link_tx to the first bit of its DAC frame at the pins
     - 112.58 ns
     - 10.375
     - 3.46
     - tb_link_tx, test resets, at b111d55: 112,576 ps after each of 10 resets, with 0 or 1 ALIGNWD pulses
   * - Total
     - 474.33 ns
     - 43.71
     - 14.57
     -
   * - Pin to pin in dpd_top, lanes skewed by 0, 0.7 and 2.4 ns
     - 464.723 ns
     - 43
     -
     - tb/top, test actuator (runs/tb-short.md), identical after every domain reset, the DAC retrain and the
       release sweeps

The baseband sample enters the actuator through a combinational select (zero when the receiver has no valid
word), and the actuator output drives link_tx directly. No other register lies on the path. The receive figure
ends on the sample edge that takes s0 into the actuator, and the transmit figure starts on the edge that writes the
actuator output into link_tx, 21 sample periods later.

The link testbenches run on clock_reset itself, so both link figures hold for the top level's PLL phases. The
receive latency depends on where the baseband frame arrives against the sample clock. The release follows the
arrival in whole sample periods, so for any arrival it lies within one sample period (10.85 ns) of the value
above, and for a given board it is fixed. That is why the top level, whose lanes arrive at other times than in
the link testbench, measures 9.6 ns less than the sum of the stages. With this allowance the total stays under
486 ns. Each whole frame of receive offset (BB_RELEASE frame offset, up to 3) adds 32.55 ns, so the largest
setting gives under 584 ns. Against the 1.5 µs limit the margin is more than 900 ns.

After a retrain the release stays on the reference's frame phase, so a move of the baseband input inside the
release window leaves the DAC timing unchanged and changes the latency from the input by the move in the other
direction. After a one-eclk late slip, tb/top (link_faults, clock_slip_latency) measures 460.655 ns from the
moved input, against 464.723 ns before it.

The total is for a sample that is s0 in both frames. The three samples of a baseband frame arrive together and
leave the receiver one sample period apart, and the DAC frame takes three samples together again. If the two
frame groupings are offset, the latency of s1 and s2 differs from that of s0 by a whole number of sample periods
(at most two). The offset is fixed by the arrival phase, and the latency of each sample stays constant. The
top-level testbench measures the latency at the pins of dpd_top and requires it to stay within 50 ps over each
domain reset and retrain. The synthesized netlist gives the same 464.723 ns (runs/signoff-netlist.md).

Clocks
------

One EHXPLLL, locked to the 30.72 MHz reference on the dedicated input of the upper-right PLL, makes every fabric
clock except the two receive link clocks, which the baseband and the ADC forward.

.. list-table:: PLL settings
   :header-rows: 1

   * - Output
     - Divider
     - CPHASE
     - Frequency
     - Clock
   * - VCO
     - CLKI_DIV 1, CLKFB_DIV 8, feedback CLKOP
     -
     - 737.28 MHz
     -
   * - CLKOP
     - 3
     - 2
     - 245.76 MHz
     - dac_eclk, dac_sclk = ÷2 by CLKDIVF
   * - CLKOS
     - 8
     - 11 (4 VCO periods late)
     - 92.16 MHz
     - sample_clk
   * - CLKOS2
     - 12
     - 11
     - 61.44 MHz
     - adapt_clk
   * - CLKOS3
     - 16
     - 15
     - 46.08 MHz
     - ctrl_clk

The sample clock is delayed by half a sample period so that the reference edge falls mid-way between two sample
edges. The frame counter is aligned once after each sample-domain reset to the first reference rise seen after a
low. The on-chip oscillator (OSCG, DIV 8, about 38.75 MHz) clocks the PA watchdog. The crossings, the edge clock
arrangement on the left side and the frame counter are in the clock and reset plan (doc/clock_reset.rst), and the
link crossings in rtl/link/CROSSINGS.md.

With CPHASE 2 and 11 the sample edge that starts frame phase 0 falls exactly on an edge clock edge, and a
strobe launched there would decide the divider phase, and with it the DAC latency by one edge clock period
(4.07 ns), on a path with no timing margin. link_tx therefore launches the strobe and the write start on the
sample edge that starts frame phase 1, which lies one VCO period before the dac_sclk edge that takes them. The
link testbenches run on clock_reset with these settings and check the strobe margin in every transmit run.
The routed strobe paths arrive 0.93 to 1.18 ns after launch on three seeds, inside one VCO period
(runs/ooc-link-grade8.md), but the difference between the two clocks' insertion delays is not reported.

Resets
------

Each of the seven domains (bb, obs, dac, sample, adapt, ctrl, osc) has its own reset synchronizer, which asserts
asynchronously and releases on three edges of the domain's own clock. A link domain is also reset asynchronously
when its clock stops. The clock and reset plan, section Resets, lists the sources and what a reset of each domain
alone does. In short:

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
     - Recovery
   * - bb
     - receiver drops alignment, DAC muted, PA enables dropped, bb_train_req high
     - retrain, then 100 µs hold, no host access
   * - obs
     - receiver drops alignment, captures fail validity, STATUS.obs_train_request
     - ADC training over SPI, retrain, aligner estimated again on each antenna before it adapts
   * - dac
     - PA enables dropped before the reset reaches the link, link restarts its divider and trains
     - host sets DAC_ALIGNED after reading the DAC, then 100 µs hold
   * - sample
     - PA enables cleared at once, frame counter realigned, actuator outputs zero until the bank level has been
       seen again, running capture and meter end as failed (cause 2) unless already ended, receive FIFOs restart and take a new
       release reference, DAC link restarts its divider and trains (ALARM.dac_train, DAC_ALIGNED cleared)
     - DAC_ALIGNED set again after the DAC has been read, then protection holds 100 µs after all conditions have
       cleared. Configuration words are delivered again.
   * - adapt
     - capture control, covariance array, solver, table generator and the meter's adapt side stop (the meter's
       interleave ends within a few sample cycles), running slot aborted
     - BANK and ACCEPTED keep their values (no reset). The firmware keeps the coefficients, λ, the step shift
       and a pending check.
   * - ctrl
     - control registers to their reset values except CONVERTER and DAC_ALIGNED (rst_n only), PA requests drop,
       QSPI transaction ignored until CS_N rises, ALARM.restart
     - host reprograms CONTROL. Other domains keep running.
   * - osc
     - watchdog held tripped, PA enables cleared
     - protection restarts from muted

The plan reset the adaptation domain's bank bits with the rest of the domain. A reset of that domain alone would
then switch the sample domain to a bank that holds rejected or half-written tables. The active-bank bits, the
last-accepted flags and the accepted coefficients are therefore outside the adaptation-domain reset, and the
reset only aborts the running slot.

.. list-table:: Ports that refuse transfers while the logic behind them is in reset
   :header-rows: 1

   * - Port
     - Behind it
     - While in reset
   * - Register bus to the adapt range (bus_crossing)
     - adapt
     - refused, a read returns 0, ALARM.access_in_reset. An access in flight when the reset starts is refused
       the same way unless it was answered before the reset, and whether the write of a refused one took effect
       is undefined. An answered access completes as usual.
   * - Capture start (capture.start_ready)
     - sample or adapt
     - not ready until the sample side is armed again, which it is only after it has seen the request low.
       A start in the first adapt cycle after reset is not taken.
   * - Covariance start (covariance.start_ready)
     - adapt
     - not ready in reset and in the first cycle after it
   * - Meter start (meter.start_ready)
     - sample or adapt
     - not ready until the sample side is armed again after it has seen the request low, as for the capture. A
       start offered from the first adapt cycle after a sample-domain reset is taken 3 cycles later, and after an
       adaptation-domain reset 2 cycles later (tb/meter, reset-then-start and adapt-reset-then-start).
   * - Capture readback (capture.host_read_ready)
     - adapt
     - not ready in reset and in the first cycle after it, nor while the array reads
   * - Table write port (actuator write side)
     - adapt
     - writes discarded in reset, and refused for 8 adapt cycles after it
   * - Generator coefficient write
     - adapt
     - discarded in reset
   * - Receive FIFO write
     - link
     - held in reset while the link is in reset or not trained
   * - Receive FIFO read, sample_valid
     - sample
     - held in reset, no valid word, until the release has passed again
   * - Transmit FIFO write and read
     - sample, dac
     - write side held unless the link is locked and writing, read side held until the strobe carries a write
   * - Configuration crossings (config_sync)
     - sample or adapt
     - accepted in the control domain and delivered after the reset ends
   * - QSPI slave
     - ctrl
     - rest of the transaction ignored until CS_N rises

Number formats
--------------

Values are two's complement. Qm.f gives the scale, value = integer / 2\ :sup:`f`, and the width column gives
the bits. ``>>`` is an arithmetic (floor) shift, round_n(v) = (v + 2^(n-1)) >> n rounds half up, sat_n clamps to
the n-bit range, and symsat_n clamps to ±(2^(n-1) − 1). Each cut of a product in the datapath is rounded rather
than truncated, because a truncation bias summed over 8,192 samples makes the Gram matrix indefinite.

.. list-table:: Datapath words
   :header-rows: 1

   * - Word
     - Width
     - Format
     - Rule
   * - Link sample, actuator input x, DAC output
     - 16 + 16
     - Q1.15, word {I, Q}
     -
   * - CORDIC working value
     - 21
     - \|I\| << 2, \|Q\| << 2
     - 8 vectoring steps, no rounding
   * - Magnitude index
     - 9
     - 0 to 511
     - min(511, X >> 9), full scale gives 421
   * - ψ ROM entry
     - 18
     - Q1.16
     - ψ\ :sub:`0` = 65,536, not stored. The ROM word is {ψ4, ψ3, ψ2, ψ1}, 72 bits.
   * - Gain table entry G
     - 18 + 18
     - Q2.15, word {GI, GQ}
     -
   * - Actuator branch product x·G
     - 34 per real product, 35 after the first sum
     - scale 2\ :sup:`30`
     - exact
   * - Actuator sum
     - 38
     - scale 2\ :sup:`30`
     - exact over 8 branches, then sat16(round_15)
   * - Aligner tap h
     - 18
     - Q2.16
     - 32 phases of 4 taps, h\ :sub:`0` = (0, 65536, 0, 0)
   * - Aligner FIR output w
     - 20 + 20 (19 used)
     - Q2.17
     - round_14 of the exact 4-tap sum, cannot saturate (Σ|h| ≤ 1.32)
   * - Aligner gain g
     - 18 + 18
     - Q3.15
     -
   * - Aligned feedback y
     - 18 + 18
     - Q1.17, word {yI, yQ}
     - sat18(round_15(w·g)), complex product
   * - Error e
     - 18 + 18
     - Q2.16
     - symsat18((y − 4x + 1) >> 1) per component
   * - Capture x word
     - 36
     - {4'b0, xI, xQ}
     -
   * - Capture y word
     - 36
     - {yI, yQ}
     -
   * - Array operand u, v
     - 18 + 18
     - x sign-extended, or e, or y
     -
   * - z = conj(u)·v
     - 37 + 37
     - exact
     -
   * - A = z·ψ\ :sub:`k`
     - 36 + 36
     - round_14 per component, \|A\| < 2\ :sup:`35`
     -
   * - Lane product A·ψ\ :sub:`j`
     - 53 + 53
     - exact (lane 0: A << 16)
     -
   * - Accumulator, result
     - 66 + 66
     - R ≈ R\ :sub:`real` · 2\ :sup:`48`, p ≈ p\ :sub:`real` · 2\ :sup:`49`
     - exact, cannot overflow for basis rows
   * - Solver number
     - 51-bit mantissa, exponent −1022 to 1023
     - m · 2\ :sup:`e`, \|m\| in [2\ :sup:`50`, 2\ :sup:`51`)
     - each operation correctly rounded, nearest, ties to even
   * - Coefficient a(b, k)
     - 32 + 32
     - Q2.29
     - sat32
   * - Generator coefficient
     - 18 + 18
     - Q2.15
     - sat18(round_14(a))
   * - Generator sum
     - 39 + 39
     - scale 2\ :sup:`31`
     - exact, then sat18(round_16)

The widths that were open in the plan were set with the model's word-width study (runs/model-word-widths.md,
model/study/word_widths.py):

* z exact and A at 36 bits. With z and A cut to 18 bits, the Gram matrix of the default layout at −20 dBFS RMS
  has 7 or 8 negative undamped pivots (least −1.1e-2 to −2.7e-2) on three seeds. With exact z and 36-bit A it has
  none, least pivot 1.5e-7 to 2.3e-7. The array therefore uses 24 MULT18 per row pipeline, not 14.
* ψ ROM 18 bits. The least pivot at −20 dBFS hardly moves between 12 and 18 bits, and 18 bits fill one MULT18
  port.
* Tables Q2.15. The actuator's output error against float64 tables is −84.3 dB, against −74.5 dB for Q2.13.
* Solver mantissa 51 bits, not 34. With 34 bits the arithmetic noise n·u = 36 · 2\ :sup:`−34` = 2.1e-9 is less
  than a factor 80 below the least healthy pivot at −20 dBFS (1.6e-7), and no rank threshold can sit well clear
  of both. With 51 bits n·u = 1.6e-14, and τ = 2\ :sup:`−32` is 14,000 times above the noise and 700 times below
  the least healthy pivot.

Actuator
--------

Each antenna has an actuator with eight branches b = 0 to 7. Branch b has a signal lag d\ :sub:`b` and an
envelope lag m\ :sub:`b`, each 0 to 7 samples. With idx(n) the CORDIC magnitude index of x(n),

.. code-block:: text

   S(n) = Σ_b x(n − d_b) · G_b[idx(n − m_b)]        exact complex integer sum
   y(n) = sat16((S + 2^14) >> 15)                   per component
   Re(x·G) = xI·GI − xQ·GQ,  Im(x·G) = xI·GQ + xQ·GI

Samples before the first one after a sample-domain reset count as zero. The output appears 21 sample cycles after
the input. Each branch holds a 1024 × 36 table (two banks of 512 entries, the bank as top address bit) in two EBR
next to its four MULT18. An actuator uses 16 EBR and 32 MULT18.

The actuator has no reset in its datapath. It marks each delay line position that holds a sample taken since the
reset, treats the tap and magnitude index of an unmarked position as zero, and holds its output at zero for the
first eight samples, which gives the same output as a cleared pipeline. Each branch registers its own signal and
envelope lag. Each branch also selects its magnitude index one cycle ahead and registers it, with its own copy of
the bank select, next to its table, so that the table's read address comes from registers of the branch alone,
and it selects its tap one cycle ahead from the delay line one position earlier and registers it with its mark,
so that the shared delay line and the lag select end at a register of the branch; the output timing is unchanged.
An envelope lag change takes effect one sample after it arrives and a signal lag change two samples after.

Magnitude index
~~~~~~~~~~~~~~~

.. code-block:: text

   X = |I| << 2 ; Y = |Q| << 2              (|−32768| = 32768)
   for i in 0..7:
       if Y >= 0: X, Y = X + (Y >> i), Y − (X >> i)
       else:      X, Y = X − (Y >> i), Y + (X >> i)
   idx = min(511, X >> 9)

The CORDIC gain is K = Π\ :sub:`i` √(1 + 2\ :sup:`−2i`) = 1.64674. Index i stands for the magnitude
r\ :sub:`i` = (i + 0.5) / (256 K) of full scale, and full scale is index 421. The indices above it are reached
only by samples whose magnitude exceeds full scale, which I and Q together allow up to √2 times.

Basis
~~~~~

The basis functions are φ(b, k)(n) = x(n − d\ :sub:`b`) · ψ\ :sub:`k`\ (r(n − m\ :sub:`b`)) for k = 0 to 4, so
there are at most 40 coefficients a(b, k), and table b holds G\ :sub:`b`\ (r) = Σ\ :sub:`k` a(b, k) ψ\ :sub:`k`\
(r). ψ\ :sub:`0` = 1, and ψ\ :sub:`1` to ψ\ :sub:`4` are polynomials of degree 1 to 4 in r. They span the same
space as r\ :sup:`k` but keep the Gram matrix far better conditioned. The ROM is built as follows
(model/gen_roms.py writes rtl/gen/psi_rom.hex from it):

#. The magnitude is held at its value at the last index with r ≤ 0.8 (index 336). Each ψ\ :sub:`k` is then flat
   above it, and the ROM range is spent where the stimulus lives.
#. The constant ψ\ :sub:`0` = 1 and the monomials r to r\ :sup:`4` of the held magnitude, in that order, are
   orthogonalized (Gram-Schmidt) over all 512 indices under the weight r\ :sub:`i`\ ² · p(r\ :sub:`i`), where
   r\ :sub:`i` is the magnitude of index i itself, not the held one. p(r) = (2r/P) e\ :sup:`−r²/P` is the
   Rayleigh density of a complex Gaussian of power P = 10\ :sup:`−1.2` (−12 dBFS RMS).
#. ψ\ :sub:`1` to ψ\ :sub:`4` are each scaled so that the peak magnitude is 131,071, with a positive value at the
   hold, and rounded to the nearest integer.

The k = 0 rule
~~~~~~~~~~~~~~

φ(b, 0) = x(n − d\ :sub:`b`) does not depend on m\ :sub:`b`. Branches that share a signal lag have identical
k = 0 columns, and an ordinary layout such as (0,0), (0,1), (0,2) is singular. The k = 0 term is therefore
kept once per distinct signal lag, by the lowest-numbered branch with that lag. The other branches hold
a(b, 0) = 0, and their k = 0 rows and columns are left out of the solve. The default layout, (d, m) = (0,0),
(1,1), (2,2), (3,3), (0,1), (1,0), (0,2), (2,0) for branches 0 to 7, has four distinct signal lags and so
36 unknowns. The register map refuses a layout with two equal (d, m) pairs, which would be singular in all
orders.

Tables and swap
~~~~~~~~~~~~~~~

The active bank of each antenna is a bit in the adaptation domain (BANK) with no reset, initialized to 0 by the
bitstream. The sample domain follows it through a two-flop level synchronizer with no reset value, and all eight
branches switch on the same sample. After a sample-domain reset the actuator outputs zero until it has seen the
level again (3 sample cycles, STATUS.bank_valid). The bitstream loads bank 0 of branch 0 with 32,768 + 0j at
every index and all other entries with zero. The actuator thus passes samples through until the first tables are
written.

Table writes go only to the shadow bank. The write side compares the bank level with the in-use bit that the
sample domain reports back, and refuses writes (TABLE_REFUSED, ALARM.table_refused) for 8 adapt cycles after any
level change and whenever the two disagree, and a stale report cannot open the port. A swap of the antenna
whose shadow bank the generator is writing is refused (ALARM.swap_refused), and the firmware swaps only after the
generator has reported done. The swap therefore reaches the sample domain after the last shadow write.

Feedback aligner
----------------

The aligner lines up the observed PA output with the actuator input of the observed antenna. It runs on
sample_clk (rtl/adapt/aligner.sv), takes the settings of the antenna that CONTROL.obs_select names, and is defined
by the model with settings (D, f, g):

.. code-block:: text

   x_cap(n) = x(n − D)                                   D = 0..2047, zero before the first sample
   s(n)     = Σ_{t=0..3} h_f[t] · y_obs(n + 1 − t)        per component, exact
   w(n)     = (s + 2^13) >> 14                           Q2.17, 20 bits
   y(n)     = sat18((w · g + 2^14) >> 15)                complex product, g Q3.15

The phase f = 0 to 31 delays the feedback by f/32 of a sample. Each tap set h\ :sub:`f` is the least-squares
fit of taps at sample offsets −1 to 2 to a delay of f/32 sample, with equal weight on 401 equally spaced
frequencies from −0.2 to 0.2 cycles per sample, rounded to the nearest Q2.16 value (rtl/gen/aligner_taps.hex).
h\ :sub:`0` is forced to a pure delay. The tap y\ :sub:`obs`\ (n + 1) is one sample ahead, which the RTL pays
for with one more register on the reference path.

The plan left the FIR length and width open. The model fixes 4 taps of 18 bits and keeps w at 20 bits, of
which 19 are used because the taps of any phase sum to at most 1.32 in magnitude. How closely the 4-tap FIR
follows a true fractional delay over the 20 MHz carrier has not been measured.

x goes through a delay line of 2,048 words in 4 EBR, and y\ :sub:`obs` through a window of four samples whose
taps come from the 32-phase ROM (in LUTs). The FIR takes 8 MULT18X18D (16 × 18 bits). The gain needs four
19 × 18 products, so we split w = 2 · (w >>> 1) + w[0], form the four products of w >>> 1 and g on 4 MULT18X18D
and add the terms w[0] · g in LUTs. The aligner thus uses 12 MULT18 against the 10 of the estimate.

With edge 0 the first rising edge of sample_clk with rst low and x(n), y\ :sub:`obs`\ (n) the inputs sampled on
edge n, the pair (x(n − D), y(n)) is registered on edge n + 11, and the outputs are zero through edge 10. The
latency is the same after every reset. At D = 0 the sample would collide with the write in the delay line, so it
comes from two registers beside it. The capture validity flag of sample n is formed on edge n and passes a line of
12 registers in dpd_top (ALIGNER_LATENCY), so it leaves the line together with the pair of sample n. An 11-register
line put the flag of sample n + 1 beside the pair of sample n (a Verilator run of the aligner with that line showed
the pair of sample 39 beside the flag of sample 40). Only the window taps, the write address, a warm-up count and
the output registers are reset.

.. list-table:: Setting latency
   :header-rows: 1

   * - Setting
     - First output pair that uses a value first sampled on edge k
   * - D
     - edge k + 12
   * - f
     - edge k + 11
   * - g (ALIGN_GAIN_I, ALIGN_GAIN_Q)
     - edge k + 5

Between edges k + 5 and k + 11 a pair can combine a new gain with the old D and f, but each pair uses one tap
set and one gain. After a change of obs_select, x\ :sub:`cap` holds the previously observed antenna's samples
until D new samples have entered the delay line, so a capture must start at least D + 12 sample cycles after the
new setting has been delivered. The firmware waits 1,100 ctrl_clk cycles (24 µs) after every setting or
observation change before a capture, which covers D up to 2,047. The gain halves are separate registers, so a
gain written in two accesses passes through one intermediate value.

Estimation
~~~~~~~~~~

The firmware estimates the setting from two ordinary captures of 8,192 valid samples. The first is taken with
the probe setting (D = 0, f = 0, g = 32,768), so its y is exactly 4 · y\ :sub:`obs`, and the array's correlation
mode forms c(l) = Σ conj(x(n − l)) y(n) over n = 64 to 4159 for l = 0 to 63, exact. With l\ :sub:`p` the lag of
the largest \|c\|² (the lowest on a tie), a parabola through \|c\|² at l\ :sub:`p` − 1, l\ :sub:`p`,
l\ :sub:`p` + 1 gives the peak offset, rounded half up to 1/32 sample. The total delay T = 32 l\ :sub:`p` +
offset gives D = ⌈T/32⌉ and f = 32 D − T. The factor 4 in y scales every \|c\|² by 16, which changes none of
these decisions. The second capture is taken with (D, f) and unity gain, and its power rows give the
least-squares gain g = ⌊(2 · 131,072 · conj(Cxy) / Sy + 1) / 2⌋ per component, Q3.15. Each c(l) fits 46 bits and
\|c\|² 92 bits, and the parabola terms need about 99 bits, so the RV32 firmware carries them as multi-word
integers. A capture that misses its deadline refuses the estimate.

An estimate is accepted only when the following hold, checked in this order. The first that fails names the
refusal.

#. Feedback floor. Σ(y\ :sub:`I`\ ² + y\ :sub:`Q`\ ²) of the y\ :sub:`obs` words over the 4,096 samples
   n = 64 to 4159 is at least 2\ :sup:`28` (2\ :sup:`32` in the probe capture's units). This is the per-sample
   level of the capture's Sy floor, because 2\ :sup:`33` over 8,192 samples is counted in Q1.17 units, which are
   four times the observation words.
#. Peak floor. The far lags are those more than 8 from l\ :sub:`p`. With N\ :sub:`far` of them,
   N\ :sub:`far` · \|c(l\ :sub:`p`)\|² ≥ 16 · Σ\ :sub:`far` \|c(l)\|², so the peak stands 12 dB above their
   mean, and \|c(l\ :sub:`p`)\|² > 0.
#. Delay range. The peak is not on lag 0 or 63, the parabola opens downwards, and 0 ≤ D ≤ 63.
#. Gain. The rounded gain fits 18 bits in both components (−131,072 to 131,071). A gain outside that range
   is refused, not saturated.

A refused estimate writes nothing to the aligner, so the previous setting stays, and the antenna's estimate is
due. While it is due, every slot of that antenna is an estimate slot, which makes the estimate and ends, with
"no alignment" when the estimate is refused again (no capture, no check, no step). The other antenna adapts
meanwhile. With the PA on, the model
shows the peak 23.7 to 24.8 dB above the far lags and a feedback power of 2\ :sup:`33.6` or more at −24 dBFS.
With the PA off the feedback power is 2\ :sup:`17.1` and the peak 4.9 to 8.6 dB, and with the noise raised to
−30 dBFS (feedback power 2\ :sup:`32`) the peak floor refuses at 3.9 to 6.3 dB (runs/model-aligner-estimate.md).

A main capture that passes both power floors and fails the gain window counts one gain-window failure. A
capture that passes every window clears the count, a floor failure leaves it as it is, and every estimate
attempt clears it. The second gain-window failure in a row makes the estimate due for the antenna's next slot,
as a failed phase window does at the first. An estimate cannot share a slot with a full accumulation, because
12.8 ms of array run and up to 12.7 ms of estimate do not fit in 20 ms.

Capture
-------

The capture buffers hold two streams of 8,192 words, x (actuator input of the observed antenna after the
aligner's integer delay) and y (aligned feedback), in two halves each (ping-pong), with the half as the top
address bit. Each stream takes 32 EBR, 64 in all. Sample n of a capture is at address n. The x buffer keeps the 32
data bits of x in 32 EBR of 16,384 × 1, written in eight groups of four, each group with its own copy of the
address and write strobe, because a single address register driving all 32 blocks was the slowest sample-domain
path of the whole top. The y buffer is eight banks of 2,048 words, each 4 EBR of 2,048 × 9, whose outputs are
registered before the bank select.

A sample counts only while both PA enables are on, the DAC is not muted, both the baseband and the observation
link are aligned and the observation link delivers a word. A sample that does not count restarts the capture at
address 0. So does a 256-sample window of x whose power Σ(xI² + xQ²) is below the floor (CAPTURE_FLOOR,
32 bits). The power is exact, on two MULT18, and the check is the model's bit for bit. The firmware sets the
floor to 2\ :sup:`25` per window (−39 dBFS RMS). A capture that has not completed within CAPTURE_DEADLINE sample
cycles fails. TDD gaps and muted periods therefore restart the capture inside the slot, and the retry count is
reported. The top four bits of the x word are always zero and are not stored.

Start, completion and abort cross between the sample and adapt domains by four-phase handshakes. The covariance
array and the host share one read port of the buffers, and the array has priority.

Covariance array
----------------

The array computes, from a capture x, y and e = symsat18((y − 4x + 1) >> 1), 192 rows of five complex sums over
n = 7 to 8191 (8,185 terms, which gives data at all lags up to 7). A row is (u, du, v, dv, k, mu, mv, kind):

.. code-block:: text

   z[n]  = conj(u[n − du]) · v[n − dv]                                exact
   basis: A[n]  = round14(z[n] · ψ_k[idx[n − mu]])                     per component
          acc_j = Σ_n A[n] · ψ_j[idx[n − mv]]     j = 0..4            (lane 0: A << 16)
   power: acc_0 = Σ_n z[n], acc_1..4 = 0

.. list-table:: Row list, in array order
   :header-rows: 1

   * - Rows
     - Count
     - Content
   * - 0 to 179
     - 180
     - Gram: for b = 0..7, b2 = b..7, k = 0..4, (x, d\ :sub:`b`, x, d\ :sub:`b2`, k, m\ :sub:`b`, m\ :sub:`b2`).
       R[(b, k), (b2, j)] = acc\ :sub:`j`, and R is Hermitian.
   * - 180 to 187
     - 8
     - Cross-correlation: for b = 0..7, (x, d\ :sub:`b`, e, 0, 0, m\ :sub:`b`, m\ :sub:`b`).
       p[(b, j)] = acc\ :sub:`j`.
   * - 188 to 191
     - 4
     - Power: Sx = Σ|x|², Se = Σ|e|², Sy = Σ|y|², Cxy = Σ conj(x) y

In a diagonal block (b = b2) only the entries with j ≥ k are used and mirrored, because rounding A makes the two
halves differ slightly. The result index is row · 5 + lane, 960 entries of 2 × 66 bits.

Schedule
~~~~~~~~

A run reads one half of the capture 96 times. Pass p feeds the same read stream to two row pipelines, which take
rows 2p and 2p + 1. Each pipeline takes its lagged operands and envelope values from shared 8-deep shift registers
and forms z (4 MULT18), A (4 MULT18, z split at bit 17) and four lanes of A · ψ\ :sub:`j` (4 MULT18 each, A split
into two signed 18-bit halves), 24 MULT18 per pipeline and 48 for the array. Lane 0 is a shift. Each accumulator
is split into a 33-bit low part with its carry and a 33-bit high part, so that the add loop at 61.44 MHz is only
34 bits long. Accumulators are cleared through their flip-flop reset one cycle before the first term of a pass,
and between passes the ten sums are drained into the result memory.

COV_CONTROL.abort ends a run at once: busy falls and done does not rise. The reads, tags and drains already in
the pipeline run out in fewer than 50 cycles, and a start is refused for 64 cycles after the abort, so that the
next run begins on an empty pipeline. What the result memory holds after an abort is not defined.

.. list-table:: Array cycle count
   :header-rows: 1

   * - Part
     - adapt_clk cycles
   * - 96 passes of 8,192 reads
     - 786,432
   * - 95 gaps of 4 cycles between passes
     - 380
   * - pipeline and last drain
     - 37
   * - Total, measured (COV_CYCLES, covariance testbench, default layout)
     - 786,849 = 12.807 ms

A run forms 2 × 5 × 786,432 = 7.86 million complex lane products and takes 64 % of the 20 ms slot
(runs/ooc-covariance-grade8.md).

Modes
~~~~~

COV_CONTROL.mode selects what a run computes. The result memory keeps every index that a mode does not write,
so a power-only or correlation run leaves the Gram matrix of the last full run in place.

.. list-table:: Array modes
   :header-rows: 1

   * - Mode
     - Passes
     - Reads a pass
     - Indices written
     - adapt_clk cycles (COV_CYCLES)
   * - 0, full
     - 96 (rows 0 to 191)
     - 8,192
     - 0 to 959
     - 786,849 = 12.807 ms
   * - 1, power only
     - 2 (passes 94 and 95, rows 188 to 191)
     - 8,192
     - 940 to 959, lanes 1 to 4 zero
     - 16,425 = 0.267 ms
   * - 2, correlation
     - 33
     - 4,160
     - 5l for l = 0 to 63, and 320
     - 137,445 = 2.237 ms
   * - 3
     - refused, start_ready stays low
     -
     - none
     -

A power-only run is the last two passes of a full run, with the same sums over n = 7 to 8191, so its four
results equal those of a full run on the same capture bit for bit.

A correlation run uses only the z products of the two row pipelines. Pass p = 0 to 31 gives pipeline 0 the row
conj(x[n − 2p]) · y[n] and pipeline 1 the row conj(x[n − 2p − 1]) · y[n], both as power rows, so lane 0 sums z
exactly. Pass 32 gives pipeline 0 the row conj(y[n]) · y[n], whose imaginary part is zero term by term, so
index 320 holds Σ(y\ :sub:`I`\ ² + y\ :sub:`Q`\ ²) with im = 0. Every pass reads addresses 0 to 4159 and sums
n = 64 to 4159. The tap registers reach back 7 samples only, so in this mode x first passes a 64-word line in LUT
RAM, which delays it by 8 · ⌊l/8⌋, and the tap register adds l mod 8. The two lags of a pass share ⌊l/8⌋, and
the delay changes on the first sample of a pass, which no sum uses. Each c(l) fits 47 bits and the feedback
power 48 bits, well inside the 66-bit accumulators.

The plan had separate phases for capture and accumulation. We overlap them instead, and the next antenna's
capture runs into the free half while the current one is accumulated and solved. With LTE TDD configuration 0
and the shortest special subframe (1.21 ms of downlink and 3.79 ms without in each 5 ms) a slot can start in the
uplink every time, and a 2 ms retry budget is not enough.
The capture deadline is therefore 6 ms (552,960 samples), which spans more than one TDD period, and a capture
inside the slot would need 12.81 + 6 + 3 + 0.35 = 22.2 ms.

Solver and step
---------------

The solver (rtl/adapt/solver.sv) runs in the adaptation domain and is bit-exact with the model
(model/dpd/solver.py). Its number format has a 51-bit mantissa, and a nonzero number m · 2\ :sup:`e` has
2\ :sup:`50` ≤ \|m\| < 2\ :sup:`51`, and E = e + 50 must lie in −1022 to 1023 (an exponent outside that range is
an error, not a subnormal or infinity). Add, subtract, multiply, divide and conversion from an integer are each
correctly rounded to nearest with ties to even. Scaling by a power of two moves only the exponent. A complex
product rounds each real product and then the sum:

.. code-block:: text

   x·y:        re = rnd(rnd(xr·yr) − rnd(xi·yi)),  im = rnd(rnd(xr·yi) + rnd(xi·yr))
   x·conj(y):  re = rnd(rnd(xr·yr) + rnd(xi·yi)),  im = rnd(rnd(xi·yr) − rnd(xr·yi))

Datapath
~~~~~~~~

All arithmetic goes through two multipliers (9 MULT18X18D each, the 51-bit mantissas cut into three 17-bit
pieces), a combining adder, an accumulating adder, a reciprocal unit (two quotient bits a cycle) and two
integer converters for the loads. Every unit rounds correctly to nearest with ties to even and checks the
exponent range as the model does. Leading zeros are counted by a tree, and each unit forms the exponent and its
range check for a rounding carry and without one a stage early, so that the carry, which is found from the kept
bits directly, only selects. A number is stored in 62 bits (sign, exponent in 11-bit two's complement
with −1024 for zero, 50 fraction bits), and a complex word in 124 bits. The working memory holds 1,024 complex
words in 7 EBR: the lower triangle of the system by columns from address 0 (820 words for 40 unknowns), and the
right-hand side, which becomes y, z and finally x, from address 0x380.

A run has these parts:

#. The unknowns are listed from the signal lags, and Sx and the diagonal R\ :sub:`uu` are read. The energy
   floor is checked and t\ :sub:`u` found.
#. The scaled system is loaded: every entry is converted with one rounding and scaled by a power of two, and a
   lower entry takes the conjugate of the array's upper one.
#. The undamped factorization runs column by column in right-looking order. Column k first forms L\ :sub:`ik`
   for the next two rows, then, step by step, subtracts c\ :sub:`ik` · conj(L\ :sub:`jk`) from every entry
   (i, j) below and on the diagonal of column j, so every sum keeps k ascending as the model has it. The DIAG
   operation of step j also forms the L of step j + 2 in its free multiplier cycle. Each pivot is checked
   against τ as it leaves the accumulating adder, and its reciprocal goes to the next column.
#. The system is loaded again, with λ added once to the diagonal, and factored with damping. The forward
   substitution and the scaling by the pivot reciprocals are folded into this factorization: once column k is
   done, z\ :sub:`k` = y\ :sub:`k` · r\ :sub:`k` is formed and y\ :sub:`k` is subtracted, times
   L\ :sub:`ik`, from every later y\ :sub:`i`.
#. The backward substitution runs row by row from the last, each row's sum a chain in the accumulating adder.
#. The step products μ · 2\ :sup:`−s` · Δ are formed once to check their exponents, then again into the step
   writer, which writes the other bank of the coefficient store and the generator words.

Every operation holds the single issue slot for two cycles and uses the units at fixed offsets, so operand
reads, accumulator reads and writes of a stream fall on alternating cycles. The sequencer fills a candidate
register one operation ahead, and the hazards of the candidate (a value it reads still in the pipeline, the
write port or the read port taken) are found a cycle before the issue, against the stages as they will stand
then. The operand selects of the multipliers are likewise decoded one cycle before the operation reaches them.

An exponent outside the format's range, which the model raises as an error, ends the run with flag 3 and unknown
index 63 unless a pivot below τ came first. The step products are checked in a first pass, so no store word is
written before such an error is known. SOLVER_STATUS's pivot exponent is defined only after a run with flag 0.

.. list-table:: Solver cycle count (adapt_clk, SOLVER_CYCLES, reader never stalled)
   :header-rows: 1

   * - Case
     - 36 unknowns (default layout)
     - 40 unknowns (eight distinct signal lags)
   * - Total
     - 39,899 = 0.649 ms
     - 53,163 = 0.865 ms

With reader stalls the longest 40-unknown run of the solver testbench took 55,625 cycles. Out of context the
solver uses 9,042 LUT4 and 1,539 CCU2C (13,076 logic cells), 7,988 FF, 8 EBR and 18 MULT18X18D, and reaches
98.28, 101.10 and 92.62 MHz on three grade-8 seeds and 86.68 MHz on grade 7, against 82 MHz
(runs/ooc-solver-grade8.md).

Operation order
~~~~~~~~~~~~~~~

The unknowns u = 5b + k are taken in branch order, with k = 0 only on the lowest branch of each signal lag.

#. Energy floor. If any diagonal entry R\ :sub:`uu` is below max(1, (Sx << 18) >> 30), the rank flag is raised.
#. Scaling. t\ :sub:`u` = ⌊⌊log\ :sub:`2` R\ :sub:`uu`\ ⌋ / 2⌋. A\ :sub:`uv` = F(R\ :sub:`uv`) ·
   2\ :sup:`−tu−tv` from the array's upper triangle (u ≤ v), and b\ :sub:`u` = F(p\ :sub:`u`) · 2\ :sup:`−tu−1`,
   where F converts the 66-bit integer with one rounding. The diagonal of A then lies in [1, 4), and the extra
   2\ :sup:`−1` on b undoes the array's scale of 2\ :sup:`49` on p against 2\ :sup:`48` on R.
#. Rank test. LDLᴴ of A without damping. A pivot below τ = 2\ :sup:`−32` raises the rank flag.
#. Damped factorization. LDLᴴ of A + λI with λ = 2\ :sup:`L`, L ≥ −16. λ is added once to A\ :sub:`jj` before
   the sum. A damped pivot that is not positive raises the rank flag as well.
#. Substitution forward, times the pivot reciprocals, and backward. Δ\ :sub:`u` = x\ :sub:`u` · 2\ :sup:`−tu`.
#. Step. a\ :sub:`u` ← sat32(a\ :sub:`u` − Q2.29(μ · 2\ :sup:`−s` · Δ\ :sub:`u`)) with μ = 3/4 and the
   antenna's step shift s (0 to 4, see Rollback check), the product rounded in the format and then to Q2.29
   (nearest, ties to even). The shift only moves the exponent of μ. The generator takes sat18(round_14(a)) as
   Q2.15.

The factorization of column j, with k ascending in each sum:

.. code-block:: text

   d_j  = A_jj (+ λ) − Σ_{k<j} rnd(rnd(Re c_jk · Re L_jk) + rnd(Im c_jk · Im L_jk))
   r_j  = rnd(1 / d_j)
   c_ij = A_ij − Σ_{k<j} c_ik · conj(L_jk)          for i > j, A_ij = conj(A_ji)
   L_ij = c_ij · r_j                                 each part scaled by r_j

and the substitution:

.. code-block:: text

   forward:   y_i = b_i − Σ_{k<i} L_ik · y_k
   scale:     z_i = y_i · r_i
   backward:  x_i = z_i − Σ_{k>i, ascending} x_k · conj(L_ki)

A rank flag writes nothing. Coefficients, tables and banks stay bit-identical, and the slot ends. The model study
shows the default layout above τ on all three PA models at −12 and −20 dBFS (least pivot 1.5e-3 and 1.6e-7), and
a duplicated branch, an all-zero capture and a constant envelope flagged (runs/model-word-widths.md).

The measured cycle counts are in the Datapath table above.

Rollback check
~~~~~~~~~~~~~~

The plan predicted the previous coefficients' error power from the new capture as
Σ|e|² + 2μ·Re(Δᴴp) + μ²·ΔᴴRΔ. That prediction uses the same linear model that produced the step, and a step
that acts in reverse (for example with the feedback phase turned after alignment) is predicted wrongly and kept.
The check now measures both tables instead, at the drive that the step was fitted for.

Every capture is judged on the array's power rows, summed over samples 7 to 8191. It passes when
Sy ≥ 2\ :sup:`33`, 8 Sx² ≤ \|Cxy\|² ≤ 32 Sx² and \|Im Cxy\| ≤ Re Cxy, checked in that order, and the first
failure names the outcome. The drive needs no floor of its own here. The capture takes only samples whose every
256-sample window reaches the window floor, so the 31 whole windows in the summed samples already give
Sx ≥ 31 · 2\ :sup:`25`, and a floor on Sx below that could never fail. The phase window is needed because a loop turned by more than
90 degrees makes every step act in reverse, while within 45 degrees the step μ = 3/4 still contracts
(\|1 − μ e\ :sup:`jθ`\| < 1 needs μ < 2 cos θ). A main capture that fails the phase window makes no step, and
the antenna's next slot estimates the aligner again.

The pair check described here runs when FW_CONFIG.pair_check is set. The default is the interleaved check of the
next section.

When an antenna's active bank differs from its last accepted bank, its next slot begins with a check pair:

#. A capture of 8,192 samples with the new tables. If it passes the power checks but its Sx lies more than 0.5 dB
   from the Sx of the capture that the step was fitted on, it is retaken, because residual distortion depends on
   drive. When neither of two attempts meets that level, the check is deferred to the next slot. After two
   deferrals in a row any level is taken.
#. A swap to the accepted bank, a capture of the same length with the accepted tables, and a swap back.
#. If the accepted tables' capture fails a power check (Sy floor, gain or phase window), the loop itself
   has moved, and the attempt is retaken. Otherwise, if the new tables' capture fails one, the step is rolled
   back. If the two drive powers Sx differ by more than 0.5 dB, the attempt is retaken.
#. The pair passes when Se/Sx of the new tables exceeds that of the accepted tables by at most 2 dB. A pair that
   exceeds the margin is confirmed by a second pair, and the sums of Sx and Se over both pairs decide.

The check is bounded in captures so that its slot fits 20 ms under TDD configuration 0, where each capture can
wait up to 3.9 ms for the downlink (see Slot time budget). A capture counts against the slot unless it is the
capture taken ahead during the other antenna's accumulation. Every new-tables capture starts an attempt, a level
retake included, and an attempt starts only while the slot has taken at most two captures, so a check takes at
most four. A confirming pair that cannot start for this reason finds no valid pair, and the step is rolled back
(or, if the accepted tables failed a power check on its one attempt, rolled back as a moved loop).

When the check accepts, the new-tables capture of the pair that decided is the slot's main capture: it was taken
with the tables that stay active and at the current alignment, which is what the main capture would be. The slot
accumulates it, solves and steps only if the check took at most one capture of its own, which is the case when
the first new-tables capture was taken ahead and the first pair decided at its first attempt. After more, the
slot ends with the accept (outcome code 17), and the antenna's next slot has no check and steps on its main
capture as usual.

.. list-table:: Check outcomes
   :header-rows: 1

   * - Outcome
     - When
     - Action
   * - accept
     - the first pair passes, or the summed pairs pass
     - active bank marked accepted, λ halved down to its floor. After at most one capture of the slot's own the
       slot accumulates the deciding pair's new-tables capture and steps, otherwise it ends
   * - rollback
     - the new tables fail a power check, the summed pairs fail, or the confirming pair finds no valid pair
       (also when the capture bound leaves it no attempt)
     - accepted bank active again, λ doubled (up to 2\ :sup:`0`). From the second rollback in a row of this kind
       the step shift s rises by one (up to 4).
   * - loop moved
     - no valid pair, and the accepted tables failed a power check on some attempt
     - as rollback without raising s, and the next slot estimates the aligner
   * - undecided
     - no valid pair, the drive powers of a pair disagreed, and no attempt found a moved loop
     - as rollback without raising s
   * - deferred
     - no valid pair, and only the level of the new tables' capture missed
     - slot ends, the check stays pending
   * - no capture
     - a check capture missed its deadline
     - slot ends, the check stays pending

An accept clears the deferral count and the count of blamed rollbacks. Every rollback clears the count of accepted
steps and the deferral count. A loop-moved rollback makes the estimate due for the antenna's next slot, which makes
it with the accepted tables. Rollback makes the accepted bank active with a swap, since the shadow bank still holds
the accepted tables, and the slot ends with no new step. There is no check in a slot that ended in a rollback, so
rejected tables do not return. The step shift falls by one after 8 accepted steps in a row, so a step length that
failed is tried again after 320 ms at the earliest. Against the unit diagonal of the scaled Gram matrix λ only has
an effect from about 2\ :sup:`−8`, so an overlong step is cured by the shift rather than by damping.

The 2 dB margin comes from the spread of Se/Sx between two 8,192-sample captures with the same tables, 0.76 to
2.55 dB RMS and up to 5.01 dB worst depending on PA model and drive (runs/model-rollback.md). A step in the wrong
direction raises Se/Sx by about 5 dB. The confirming pair keeps one unlucky pair from rolling back a good step,
and the level match keeps a change of traffic level from deciding the check. At ±0.5 dB of drive the merit of a
step moves by 0.8 dB at most, against up to 4.7 dB at 3 dB.

The check has a limit that verification must allow for. A step that raises the normalized error by less than the
2 dB margin is accepted, so the rule that a step raising error power is rolled back holds only above the margin
and the spread of the check. Near convergence such a step can cost far more ACPR than its error suggests (see
Closed-loop result).

The check needs only the power rows of two captures, which the array's power-only mode computes in about
16,400 cycles (0.27 ms) instead of the 12.8 ms of a full run.

Interleaved check
~~~~~~~~~~~~~~~~~

The pair check's 2 dB margin is set by the spread of two short captures, not by the tables. The interleaved check
removes that spread by measuring both banks on the same traffic. It is the default check of the model
(``Thresholds.check_mode``) and of the firmware, which runs it on the meter (rtl/adapt/meter.sv, registers
METER_CONTROL, METER_STATUS, METER_DEADLINE and METER_RESULT) unless FW_CONFIG.pair_check selects the pair check.

While the check runs, the antenna's actuator alternates between the new and the accepted tables every 512 samples,
switching all branches on the same sample. The bank of each x sample travels with it through the aligner's delay
line, so each pair (x\ :sub:`cap`\ (n), y(n)) is tagged with the bank that produced it, and it carries the
validity flag of its own sample, as a capture does. A pair counts only when its bank and the flag held from 32
samples before it to 2 after it, which covers the actuator lags, the PA memory and the fractional filter's
look-ahead, and when its 256-sample window of x (counted from the meter's start) reaches the capture's window
floor, so uplink gaps count nothing. The meter keeps, per bank and per bin of the magnitude index (idx >> 5,
16 bins), the error power Σ\|e\|² and the number of pairs, and stops at its 2\ :sup:`18`-th counted pair
(2.84 ms of traffic). Each bank's error power is then

.. code-block:: text

   P_bank = Σ_bins (n_old + n_new) · ⌊Se_bank / n_bank⌋       over bins that both banks saw

and the step is accepted when 1,000 · P_new ≤ 1,023 · P_old (0.1 dB). Weighting both banks with the pooled count of
each bin judges them on the same amplitude distribution. Without the bins, the number of signal peaks that happen
to fall into each bank decided the comparison, because at convergence half of the error energy sits in the
largest 0.2 % of samples (runs/model-interleaved-check.md).

With the same tables in both banks the statistic spreads by 0.05, 0.19 and 0.13 dB RMS on PA models 0, 1 and 2,
0.34 dB at worst, which is the check's resolution. In the ten-iteration loop over three PA models, three seeds and
both antennas, no accepted step raised the error power by more than 0.12 dB (measured on 2\ :sup:`18` samples of
the same traffic per bank), no rollback discarded a step that lowered it by more than 0.15 dB, and the ACPR bar
holds within 0.12 dB (runs/model-interleaved-check.md).

The slot order changes with it. The main capture is taken first, with the new tables, and is normally the
capture taken during the other antenna's accumulation. The firmware then starts the full array run on it and the
meter together, so the meter sees the traffic that follows the main capture. When the meter has ended, the
firmware starts the capture for the other antenna's next slot (the observation select serves one antenna at a
time), reads the 96 result words and works out the decision (about 33,000 ctrl_clk cycles), all while the array
still runs. The decision is used only once the array has finished and the main capture has passed its power
checks.

If the main capture fails the Sy floor, the gain window or the phase window while a step is pending, the step is
dropped without blame, and a failed phase window or the second gain-window failure in a row also makes the
estimate due. The Sy floor is included because tables that silence the feedback would otherwise stay active,
with every later capture failing that floor before any check decides. An accept goes on to the solve with the main capture's accumulation, and a rollback swaps the accepted
bank back and ends the slot. A meter that ends at its deadline leaves the check pending ("check without
capture"). Because the meter overlaps the accumulation, the check adds no time to the slot on continuous
traffic. Under LTE TDD configuration 0 with special subframe configuration 0, the shortest downlink (one subframe
and a DwPTS of 6592 Ts in every 5 ms, 1.21 ms), the meter's 2.84 ms of traffic, 3.05 ms with the pairs lost at
the bank changes, take 10.6 to 14.4 ms depending on where in the frame the meter starts. The meter deadline is
therefore 15 ms, and the slot that checks a step then ends up to 2.4 ms later than the array run. A 12 ms
deadline left every check under this frame without a result, so no step after the first was ever judged.

The check judges a step at the traffic level of its own slot. When the drive changes by 6 dB from one slot of an
antenna to the next, a step fitted at the high level can raise the error at the low level by 4 to 14 dB and is
rolled back, although it lowers the error summed over both levels. With drive alternating like this, every other
step is kept (runs/model-interleaved-check-bar.md). The pair check's level match defers such a check instead.
With the slot order above, the bar of the ten-iteration loop is unchanged: no accepted step raised the error by
more than 0.12 dB, and the rollbacks discarded true changes of −0.15 to +0.06 dB
(runs/model-interleaved-check-bar.md).

Meter
^^^^^

A start (METER_CONTROL) names the antenna. From the meter's sample 0 on, that antenna's actuator takes its other
bank for samples 512 to 1,023, 1,536 to 2,047 and so on, counted at its input, and its active bank in between.
The other-bank flag of each sample follows it down the actuator's pipeline to the table read, so all eight
branches switch on the same output sample and the pin-to-pin latency does not change. The physical bank of each
x sample is written with it into the aligner's delay line (one bit beside the 32 bits of x, in the spare bits of
the same four EBR), so the pair (x\ :sub:`cap`\ (n), y(n)) arrives with the bank that produced x(n − D). The
meter takes the pairs and the validity flags exactly as the capture does, and counts pair n from 12 sample
cycles after sample n entered the actuator.

For every pair the meter forms e as the array does, \|e\|² on two MULT18, and the bin idx >> 5 with its own copy
of the CORDIC index. The window power \|x\ :sub:`cap`\ \|² is built in LUTs from the eight radix-4 digits of each
\|x\| component, each picking 0, a, 2a or 3a, in three adder levels, so the meter takes no more multipliers than
the two for \|e\|². A pair is kept when a run counter shows the flag high and the tag unchanged over the 35 pairs
from n − 32 to n + 2. As in the model, the flags of the pairs before D + 32 count as low, so the first pair
counted is D + 64, and x\ :sub:`cap` counts as zero for n < D in the window sums. The window verdict (the sum
of \|x\ :sub:`cap`\ \|² over 256 pairs counted from the meter's start, at least CAPTURE_FLOOR) is known only
after the window's last sample, so every pair waits 256 samples in a delay line of 512 × 41 bits (2 EBR) holding
\|e\|², the bin, the keep flag and the bank. On leaving the delay line, a pair is counted when it was kept and
its window is strong, and one read-modify-write per sample adds \|e\|² and 1 into the cell of its bank and bin.
The 32 cells of 56 + 19 bits sit in LUT RAM and are cleared in the first 32 cycles of a run. The read comes one
cycle before the add, and when the pair ahead adds to the same cell, its new sum is taken from a register instead.

The meter ends at its 2\ :sup:`18`-th counted pair (done). Like the model it judges only whole windows whose last
pair has its two look-ahead samples, so with a deadline of N samples only pairs below ⌊(N − 2) / 256⌋ · 256 can
count, and the meter fails when the first pair beyond them leaves the delay line (end cause 1). The end is
decided 270 sample cycles after the pair that causes it reached the meter. The meter then drops the interleave,
waits 16 sample cycles for the actuator pipeline to drain and reports the end to the adaptation domain. Until
that report METER_STATUS.busy stays set, and table writes and SWAP of that antenna are refused, so neither can
meet a sample that still reads the other bank.

.. list-table:: Meter alone, out of context, grade 8 (tb/meter/ooc.sh, seeds 1 and 2, targets 123 MHz sample and 82 MHz adapt)
   :header-rows: 1

   * - Window power
     - LUT
     - FF
     - LUT RAM
     - EBR
     - MULT18
     - sample_clk (MHz)
     - adapt_clk (MHz)
   * - in LUTs, as built (47cd122)
     - 3,472
     - 1,749
     - 38
     - 2
     - 2
     - 155.2, 158.1
     - 187.8, 187.2
   * - on two MULT18 (7ebee3b)
     - 2,577
     - 1,323
     - 38
     - 2
     - 4
     - 173.2, 167.6
     - 197.9, 190.2

The LUT squarer costs about 900 LUTs and 430 FF to save two MULT18. On grade 7 the sample clock reaches 139.3 and
137.8 MHz with the squarer in LUTs and 146.5 and 145.0 MHz with the multipliers.

Table generator
---------------

For the antenna being adapted, the generator writes the shadow bank:

.. code-block:: text

   G_b[i] = sat18((Σ_k a(b, k) · ψ_k[i] + 2^15) >> 16)      per component, a in Q2.15

One order per cycle on two MULT18 (real and imaginary part of a), 5 cycles per entry, 8 × 512 entries in 20,480
adapt cycles (0.33 ms). Order 0 uses ψ\ :sub:`0` = 65,536 without a ROM read. The coefficients sit in a 64 × 36
distributed RAM, written from the register map (COEFF_ADDR, COEFF_DATA) and refused while the generator runs.
The generator keeps its own copy of the 512 × 72 ψ ROM in 2 EBR, and the covariance array another.

Protection
----------

The protection logic in the sample domain mutes the DAC (the DAC link sends idle frames) and drops both PA
enables whenever the baseband link is not aligned, the frame counter is not aligned, DAC_ALIGNED is clear, the
DAC link is training, a DAC link hold is requested, or the oscillator watchdog has tripped. When all conditions
have cleared it keeps muting for 100 µs (9,216 sample cycles), then unmutes and lets pa_en follow
CONTROL.pa_request. The watchdog runs on the on-chip oscillator and clears the PA enable flops asynchronously when
the reference, the sample clock or the PLL lock goes away, because the sample-domain logic cannot be trusted then.

The limit is 1 µs from a lost baseband link or clock to a muted DAC and dropped PA enables. The synchronizer
details are in the clock and reset plan, section Protection timing. With T\ :sub:`s` = 10.85 ns and
sclk = 8.14 ns:

.. list-table:: Reaction to a baseband fault
   :header-rows: 1

   * - Fault
     - Detection
     - PA enables at the pins
     - Last data sample at the DAC pins
   * - Data lanes stuck, clock running
     - 16 frames without a transition (520.8 ns), 3 sclk cycles to leave the trained state (24.4 ns), two-flop
       synchronizer and state update (3 T\ :sub:`s`, 32.6 ns), 577.8 ns derived. The alarm is seen at 585 ns
       (tb_link_rx, test stuck, at b4779cb).
     - + 1 T\ :sub:`s`: about 596 ns
     - + the mute registers of the protection and the DAC link (2 T\ :sub:`s`, 21.7 ns) + up to one frame to
       the next frame boundary (32.6 ns) + transmit latency (112.6 ns): about 763 ns
   * - Forwarded clock stopped
     - 8 quiet sample cycles after a two-flop synchronizer, seen at 130 ns (tb_link_rx, test gap, at b4779cb),
       + 1 T\ :sub:`s` to drop the aligned output
     - about 152 ns
     - about 319 ns
   * - Reference or PLL lost
     - watchdog: 15 osc_clk cycles plus 3 of synchronizer and register at 38.75 MHz, 465 ns
     - asynchronous clear: 465 ns
     - the DAC link loses its clock with the PLL, and the DAC sees no further frames

All cases are inside 1 µs, and the tightest is the stuck-lane case with about 237 ns to spare at the DAC. The
mute leaves the protection from a flop and is registered again at the DAC link, so that its run across the die
has a cycle of its own. The
top-level testbench checks the stuck lane, a one-eclk slip and a 500 ns clock gap at the pins of dpd_top. For the
gap it sees the DAC muted after 227 ns and pa_en low after 82 ns, and for the stuck lane 726 ns and 603 ns
(runs/tb-short.md). The OSCG frequency varies between devices and the watchdog time scales with it. A device
whose oscillator runs more than 53 % slow would miss the figure for the reference loss.

Recovery needs no host access. A receiver that loses alignment raises its training request, the far end sends
training, the receiver aligns and releases at the same frame phase, and 100 µs after the last condition has
cleared the DAC unmutes and the PA enables return to the host's request. A lost feedback link does not mute
anything. The firmware aborts the slot, a running meter and a running array run, makes each antenna's last
accepted bank active, marks the estimate due on both antennas and freezes adaptation. When the observation link is aligned again the freeze ends, and each
antenna estimates its aligner in its own next slot. Each antenna resumes on its own once its estimate is
accepted, and an antenna whose estimate is refused retries in each of its slots while the other adapts.

Control processor
-----------------

The control processor (rtl/ctrl/cpu/, module ``cpu_system``) is our own RV32I core in the control domain. It has
the base integer instructions only, with no CSRs and no interrupts, and runs the firmware from a 16 KB
instruction memory and a 4 KB data memory, both in block RAM. It reaches the registers of the design as a second
master on the register bus, behind the host in the arbiter of ctrl_regs.

The core has three stages. Fetch is the address register of the instruction memory. Decode looks at the word at
the memory output and chooses the next fetch address: the target of a JAL, the target of a branch with a negative
offset (a loop, taken as a guess), and otherwise the next word. Execute works from an instruction register, so
none of its paths starts at the block RAM. It reads the register file (LUT RAM, one copy per read port), resolves
branches and JALR, and retires the instruction, or holds it for further cycles while a load or store completes.
The register file is cleared at configuration only. A reset of the core keeps its contents, and the firmware's
start file must set every register it reads. x0 is never written, so it reads zero.

While a branch is in decode, the instruction memory's second port reads the other path, the target of a forward
branch or the word after a backward one. When execute finds that the guess was wrong, it takes that word into
execute at once and fetches the word after it, so a branch costs one cycle either way. The second port serves
loads from the instruction memory only in the first cycle of an access, and execute never moves on in that cycle,
so the other path is always read in time. A word taken from the second port enters execute without a guess of its
own: if it is a JAL, or a branch that goes the other way, one cycle is lost. A JALR target comes from a register,
so execute refetches and the word in decode is dropped. A dropped word never halts, writes or accesses the bus.

.. list-table:: Execute cycles
   :header-rows: 1

   * - Instruction
     - Cycles
   * - LUI, AUIPC, OP-IMM, OP (shifts by a register included), FENCE
     - 1
   * - JAL, branches, taken or not
     - 1
   * - JALR
     - 2
   * - JAL or a wrongly guessed branch, at the other path of a wrongly guessed branch
     - 2
   * - Load or store to instruction memory, data memory or the counter
     - 2
   * - Load or store to the register bus
     - 2 + n, where n counts the cycles from the rise of bus_valid to bus_done, inclusive

On the 113 slot cases of the firmware testbench (tb/fw) the firmware takes 2.3 % more ctrl_clk cycles than on the
earlier two-stage core, between 0.6 % and 4.8 % a case, most of it in the JALR of each function return.

A load or store is registered in its first cycle, while both memories already read at its address. The memory
map decodes the registered access in the second cycle, where a load answers, a store to data memory writes, a
register-bus access is issued and a refused access halts the core. A register-bus request (bus_valid with
bus_write, bus_addr and bus_wdata) is held until bus_done, and bus_valid is low for at least one cycle between
two requests. The core has one access outstanding at most.

.. list-table:: Memory map of the processor
   :header-rows: 1

   * - Address
     - Size
     - Content
     - Accesses
   * - 0x0000_0000
     - 16 KB
     - instruction memory, loaded from build/fw/imem.hex
     - fetch, loads of every width
   * - 0x0001_0000
     - 4 KB
     - data memory, loaded from build/fw/dmem.hex
     - loads and stores of every width
   * - 0x0002_0000
     - 4 B
     - ctrl_clk cycle counter, low word. A read latches the high word.
     - word loads
   * - 0x0002_0004
     - 4 B
     - high word latched by the last read of the low word
     - word loads
   * - 0x0100_0000 + A
     - 16 MB
     - register-bus access to byte address A
     - word loads and stores

Loads and stores use the byte lanes of a little-endian memory. Every other access halts the core with cause 3:
a misaligned halfword or word, any store to the instruction memory or the counter, a byte or halfword access to
the counter or the register bus, and any address outside the table. The 64-bit counter counts from 0 after
every reset of the processor, so it restarts when CPU_CONTROL.run rises.

A halt stops the core on the faulting instruction, with no register, memory or bus write made by it. halted
stays set until the processor is reset, and CPU_PC holds the PC below.

.. list-table:: Halt causes
   :header-rows: 1

   * - Cause
     - Condition
     - CPU_PC
   * - 1
     - illegal instruction: any word that is not an RV32I instruction, including every CSR instruction,
       FENCE.I, compressed and all-zero words
     - the illegal instruction
   * - 2
     - ECALL or EBREAK
     - that instruction
   * - 3
     - jump or taken branch to an address with bit 1 set
     - the jump or branch
   * - 3
     - fetch at or beyond 0x0000_4000, by a jump, a branch or running off the end of the memory
     - the address fetched
   * - 3
     - refused load or store, as listed with the memory map
     - the load or store

FENCE is executed as a no-op whatever its fields. The images are $readmemh files of 32-bit words, one per line,
with 4,096 (instruction) and 1,024 (data) words. fw/image.py fills the instruction words after the image with
illegal instructions (bits 1:0 clear) that differ from word to word, because synthesis drops a memory bit whose
content is constant, and a later image that uses those words would then build another netlist. In simulation the processor stops with $fatal when an image is
missing or has another number of words, because Icarus would otherwise run with an unknown memory. yosys stops
on a missing image by itself.

Out of context, cpu_system uses 1,856 LUTs (TRELLIS_COMB), 32 LUT-RAM slices, 262 flip-flops and 10 EBR. Timed
at 62 MHz, a third above ctrl_clk, it reaches 72.18, 73.17 and 73.45 MHz on grade 7 and 81.29, 81.41 and 80.78
MHz on grade 8, seeds 1 to 3 (runs/ooc-cpu-pipeline.md).

Firmware sequence
-----------------

The RV32I core runs the firmware in fw/, which is the C form of model/dpd/firmware.py with the aligner estimate of
the section Feedback aligner. It is built with riscv64-unknown-elf-gcc for rv32i/ilp32 at -Os, freestanding and
linked with libgcc, into build/fw/imem.hex and build/fw/dmem.hex (``make firmware``). Code and constants take 13,864
of the 16,384 bytes of instruction memory, and the build fails when less than 2 KB would stay free, which keeps room
for later changes. At -O2 the same code took 16,300 bytes. At -Os every copy of a 192-bit integer becomes a
byte-wise memcpy call, which doubled the time of the capture checks, so the eight small helpers of fw/wide.c that
the checks call most are compiled at -O2 by attribute (HOT), and the multiply builds its product in place instead of
copying it. .data, .bss and the stack sit in the 4 KB data memory. start.S copies .data from instruction memory on
every start, so a restart through CPU_CONTROL.run begins from the same state as the bitstream. Register addresses
and fields are in fw/registers.h only.

The 66-bit array sums and every product and quotient formed from them are carried as signed 192-bit integers,
which holds every decision exact for any value the result memory can hold. Products use a table of the 15
multiples of each word of the shorter operand and add four bits at a time. A square takes each cross product
once, and a top word below 2\ :sup:`16` is squared by shift and add. On the RTL core, with the register waits
of dpd_top, the shipped image takes up to 168,116 ctrl_clk cycles (3.65 ms) for an aligner estimate's correlation
words and delay, 11,447 (0.25 ms) for the power checks of a main capture and 46,346 (1.01 ms) to read the meter
and decide (tb/fw/slot_budget.py, runs/model-slot-budget-os.md). A register access takes 3 ctrl_clk cycles in
the control domain and 12 to 15 in the adaptation domain.

Bring-up after a start of the firmware:

#. Read FW_CONFIG, once. With aligner_given the setting of each antenna is read from ALIGN_* and no estimate is
   due, otherwise both estimates are due and the setting is the unity setting. pair_check selects the pair
   check. A change of FW_CONFIG takes effect at the next start through CPU_CONTROL.run.
#. Release the converter resets (CONVERTER), wait 100 µs, and read the DAC and ADC identification registers
   over SPI (kept in FW_STATUS).
#. Wait for STATUS.bb_aligned without a limit. After every baseband margin alarm (ALARM.bb_link bit 0), clear
   that alarm bit and write the release phase as the BB_ARRIVAL phase plus one, keeping the frame offset.
#. Wait up to 10 ms for STATUS.obs_aligned, with the ADC's training pattern requested over SPI while
   STATUS.obs_train_request is set and the observation release set the same way from OBS_ARRIVAL. Without the
   feedback link the bring-up goes on and adaptation starts frozen, and its margin alarms are still followed.
#. Set CONTROL.dac_train until STATUS.dac_training shows the DAC link's training, clear it, then read the DAC's
   alignment over SPI until it reports lock and set DAC_ALIGNED. The DAC leaves reset only in step 2, so it can
   have missed the link's start-up training (4,096 frames, about 133 µs after the DAC link reset), as it does when
   the processor is released late.
#. Write CAPTURE_FLOOR (2\ :sup:`25`), CAPTURE_DEADLINE (552,960) and the setting of both antennas, select
   antenna 0, set CONTROL.pa_request and adapt_enable, and wait up to 10 ms for the protection to run.
#. Run a slot every 921,600 ctrl_clk cycles (20 ms), alternating between the antennas from antenna 0. Unless
   the host gave the alignment, the first slot of each antenna is its estimate slot.

The firmware follows STATUS.obs_train_request with the ADC's training pattern and, while a link is not aligned,
both links' margin alarms at all times, and every 1 ms it
sets DAC_ALIGNED again from the DAC's SPI status when it is clear and no DAC link hold or training is in
progress, so both links recover without the host.

Each slot writes CAPTURE_FLOOR, CAPTURE_DEADLINE and METER_DEADLINE (1,382,400) again first, because an
adaptation-domain reset returns them to their reset values. The slot then follows the model exactly. It is an
estimate slot if the estimate is due. Otherwise it runs the pair check if that is selected and a step is
pending, then the main capture, the accumulation (with the interleaved meter if a step is pending), the power
checks, the meter's decision, the solve and the step. The active and accepted banks are read from BANK and
ACCEPTED, never cached. A swap is read back from BANK, and a swap that an adaptation-domain reset lost aborts the
slot. Rejected tables are marked before their swap back, so a swap back lost to a reset is repeated at the start
of the next slot.

While an antenna is accumulated, the capture of the other antenna's next slot runs into the free half, but only
when that slot is sure to begin with a capture of the active tables at the current alignment, that is when
adaptation is not frozen and the other antenna's estimate is not due. With a pending interleaved check that
capture starts when the meter has ended, otherwise with the array run. It is then the first check capture or the
main capture of the slot, so no decision changes. It is dropped at a feedback loss or an adaptation-domain reset.
A capture always goes to the half that does not hold the capture taken ahead.

A lost feedback link (STATUS.obs_aligned low) is seen in every wait. It aborts the slot, a running meter (so
that the swap back is not refused) and a running array run (COV_CONTROL.abort, which a time-out also writes),
makes the accepted bank active again on both antennas, marks both estimates due and freezes adaptation. At the
first slot time at which the link is aligned again the freeze ends, and each antenna estimates in its own next
slot, because two estimates do not fit in one slot. An adaptation-domain reset
(STATUS bit adapt, or a unit that shows neither busy nor done after a start) aborts the slot at the stage it has
reached. A slot that overruns delays the next one, and the schedule restarts from the end of the overrun.

.. list-table:: Slot state machine
   :header-rows: 1

   * - State
     - Action
     - Next
   * - Frozen
     - feedback link lost, both estimates due
     - the next slot times, until the observation link is aligned again
   * - Estimate
     - only if the antenna's estimate is due, see Estimation
     - end of slot (aligner estimated, or no alignment)
   * - Pair check
     - only with FW_CONFIG.pair_check and a pending step, see Rollback check
     - accept goes to Accumulate with the deciding pair's new-tables capture if the check took at most one
       capture of the slot's own, every other outcome ends the slot
   * - Capture
     - 8,192 valid samples into the free half, deadline 6 ms, normally taken during the other antenna's slot
     - Accumulate, or end of slot with no valid capture
   * - Accumulate
     - full array run, with the interleaved meter if a step is pending, then the Sy floor, the gain window and
       the phase window
     - Solve after an accept or without a pending step. A failed window ends the slot (no step) and drops a
       pending step. A failed phase window, or the second failed gain window in a row, makes
       the estimate due. A meter rollback ends the slot, and a meter without result leaves the check pending.
   * - Solve
     - energy floor, rank test, damped solve
     - Step, or end of slot with the rank flag
   * - Step
     - a ← a − μ 2\ :sup:`−s` Δ, generator into the shadow bank, swap, Sx of the capture kept as the level at which
       a pair check will judge the step
     - end of slot, the new bank pending until the next check

An adaptation-domain reset aborts the running slot where it stands. Bank bits, accepted flags, each bank's
coefficients and tables, λ, the step shift, the counts and a pending check are kept, because they live in the
bank registers and the firmware (control domain), and the reset says nothing about the loop. λ does not return
to its floor. The model lets the reset land at each stage boundary (check, check swap, accepted-tables capture,
swap back, capture, accumulate, solve, generate, swap). In the interleaved slot the stage check is the meter's
start and accumulate the wait for the array. The consequences are:

* During the accepted-tables capture of a check, BANK equals ACCEPTED. The unchecked step is dropped, and its
  bank is rewritten by the next step.
* At generate, nothing has been written to the shadow bank yet.
* At swap, the shadow bank holds the new tables but is never made active, and the next step rewrites it.

.. list-table:: Firmware thresholds (model/dpd/firmware.py)
   :header-rows: 1

   * - Threshold
     - Value
     - Meaning
   * - Window floor
     - 2\ :sup:`25` per 256 samples
     - −39 dBFS RMS
   * - Sy floor
     - 2\ :sup:`33`
     - y at −42 dBFS RMS (y is in Q1.17)
   * - Gain window
     - 8 · Sx² ≤ \|Cxy\|² ≤ 32 · Sx²
     - \|Cxy\|/Sx within ±3 dB of the nominal 4
   * - Phase window
     - \|Im Cxy\| ≤ Re Cxy
     - Cxy within ±45 degrees of the phase that the aligner's gain sets
   * - Level match
     - 1,122 / 1,000
     - new tables' check capture within 0.5 dB of the fitting capture's Sx
   * - Deferrals
     - 2
     - checks deferred in a row before any level is taken
   * - Drive match
     - 1,122 / 1,000
     - 0.5 dB between the two captures of a pair
   * - Rollback margin
     - 1,585 / 1,000
     - 2 dB on Se/Sx
   * - Meter margin
     - 1,023 / 1,000
     - 0.1 dB on the binned error power of the interleaved check
   * - Meter deadline
     - 1,382,400 sample cycles
     - 15 ms, 0.6 ms above the longest meter under TDD configuration 0
   * - Check attempts
     - 2
     - per pair, a level retake included
   * - Check captures
     - 4
     - a pair check's captures in its slot, not counting the one taken ahead
   * - Step captures
     - 1
     - a pair check's captures in its slot after which its slot still steps
   * - Step shift
     - 0 to 4
     - raised from the second blamed rollback in a row, lowered after 8 accepted steps in a row
   * - Capture deadline
     - 552,960 sample cycles
     - 6 ms
   * - Estimate feedback floor
     - 2\ :sup:`28`
     - over 4,096 observation words
   * - Estimate peak floor
     - 16
     - 12 dB over the mean of the lags more than 8 from the peak
   * - Estimate gain
     - −131,072 to 131,071
     - per component, refused rather than saturated
   * - Gain-window failures
     - 2 in a row
     - before the aligner is estimated again
   * - λ
     - 2\ :sup:`−16` to 2\ :sup:`0`
     - doubles on every rollback, halves on every accept. Floor set by the study: ACPR flat from 2\ :sup:`−24` to
       2\ :sup:`−12`, 4.6 dB worse at 2\ :sup:`−8`
   * - μ
     - 3/4
     -
   * - τ
     - 2\ :sup:`−32`
     -

.. list-table:: Slot time budget, interleaved check, TDD configuration 0, 40 unknowns
   :header-rows: 1

   * - Step
     - Estimate slot
     - Step slot
     - Source
   * - Processor time of the slot (status words, bank reads, polls)
     - 0.03 ms
     - 0.05 ms
     - about 2,300 ctrl_clk cycles
   * - Capture, after the 24 µs settle wait
     - 2 × up to 3.97 ms (probe and gain)
     - up to 3.97 ms if not taken ahead, otherwise 0
     - 8,191 samples before the downlink ends, 3.79 ms without downlink, a window lost at the restart, 89 µs of
       samples
   * - Array run
     - 2.24 ms correlation, 0.27 ms power only
     - 12.81 ms full, with the meter (up to 14.43 ms) and its decision (up to 1.01 ms) beside it
     - COV_CYCLES 137,445, 16,425 and 786,849
   * - Processor arithmetic
     - 3.65 ms correlation words and delay, 0.39 ms gain
     - 0.25 ms power checks
     - -Os image on the RTL core, tb/fw/slot_budget.py
   * - Solve
     -
     - 0.87 ms (0.65 ms with the default 36 unknowns)
     - SOLVER_CYCLES 53,163 (39,899)
   * - Generate and swap
     -
     - 0.34 ms
     - 20,480 cycles
   * - Worst slot
     - 10.7 ms
     - 18.3 ms
     - tb/fw/slot_budget.py, every phase of the frame

The step slot with its capture taken ahead, the ordinary case, takes 14.1 ms (14.3 ms with 40 unknowns) on
continuous traffic, and a slot that rolls back 13.1 ms. Under TDD configuration 0 the slot that checks a step on its
capture taken ahead waits for the meter instead of the array, 0.01 + 14.43 + 0.02 (settle for the capture taken
ahead) + 1.01 (meter read and decision) + 0.25 + 0.87 + 0.34 = 16.9 ms at worst. A capture is not taken ahead when
the other antenna's slot ran no accumulation (an estimate, a frozen or an invalid slot), and the step slot then
waits for its own capture. That capture ends in a downlink, so a meter started after it is done within 10.7 ms, and
its decision ends inside the array run. The capture taken ahead is done 14.8 ms into the slot at the latest, before
the next slot begins. Every slot therefore ends within 20 ms, with 1.7 ms in hand at worst (18.3 ms for a step or a
check and step on the slot's own capture). The estimate slot's worst case hangs on its arithmetic: its gain capture
still fits the downlink in which the probe capture ended, and with about 0.1 ms more arithmetic it waits for the
next one and the slot takes 14.8 ms. The model's schedule gives the same picture from the samples that its captures
and meter waited for: no slot over 20 ms on continuous traffic or at ten phases of the TDD frame, and at most 17.89
ms for a step slot, 16.45 ms for a slot that checks and steps and 13.14 ms for an estimate slot
(runs/model-slot-schedule.md).

With FW_CONFIG.pair_check the check's captures come before the accumulation, and only the first can be taken ahead.
The capture bound of the check (see Rollback check) keeps these slots within 20 ms as well. A slot that checks and
steps has taken one capture of its own, the accepted tables' capture, and accumulates the check's new-tables
capture. At worst it takes 0.01 + 0.27 + 0.37 (power-only run and checks on the capture taken ahead) + 0.02 + 3.97 +
0.27 + 0.45 (the accepted tables' capture, its checks and the margin) + 12.81 + 0.25 + 0.87 + 0.34 = 19.6 ms, with
0.36 ms in hand. A check that ends without a step takes at most four captures of its own and the one taken ahead. A
capture and its checks take about 0.7 ms, so two captures of the check share a downlink and such a slot takes about
11 ms (10.5 ms for the four-capture rollbacks of the tb/fw cases). Once a capture's checks take more than about 1.0
ms, every capture waits for a downlink of its own, and the slot takes 20.3 ms, as the -Os image did before its
helpers were compiled at -O2. The step slot that follows an accept without a step is the step slot of the table. An
overrun would delay the next slot and is counted in FW_STATUS. In the model's ten-phase TDD sweep the pair check's
slots took at most 18.85 ms to check and step (runs/model-slot-schedule.md).

Closed-loop result
~~~~~~~~~~~~~~~~~~

In the model, ten slots per antenna on each of the three PA models at −12 dBFS, after the first estimate slot
of each antenna, bring the adjacent-channel power of the bit-exact run within 0.12 dB of the double-precision twin
with the interleaved check (runs/model-acpr-bar-interleaved.md, seeds 1 to 3), against the 0.5 dB limit. Both
engines took the same decisions in every slot. The check rolled back one step of PA model 1, antenna 0 on each
seed and one or two steps of PA model 2. With FW_CONFIG.pair_check the figures are those of runs/model-acpr-bar.md,
0.13 dB at worst with the check's capture bound, every check accepted, and nine steps instead of ten on both
antennas of PA models 1 and 2 on seed 1, where a confirmed pair ended its slot at the accept. Without DPD the worse adjacent channel lies at −34.7 to −37.6 dBc on
seed 1.

.. list-table:: ACPR after ten iterations, interleaved check, worse adjacent channel, bit-exact / double (dBc)
   :header-rows: 1

   * - PA model
     - Antenna
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst difference (dB)
   * - 0
     - 0
     - −76.19 / −76.21
     - −76.44 / −76.55
     - −76.36 / −76.41
     - +0.12
   * - 0
     - 1
     - −76.23 / −76.25
     - −76.44 / −76.52
     - −75.72 / −75.71
     - +0.08
   * - 1
     - 0
     - −67.52 / −67.52
     - −67.96 / −68.00
     - −67.73 / −67.75
     - +0.04
   * - 1
     - 1
     - −68.48 / −68.48
     - −68.41 / −68.42
     - −66.76 / −66.79
     - +0.03
   * - 2
     - 0
     - −55.35 / −55.35
     - −54.17 / −54.17
     - −54.95 / −54.96
     - +0.01
   * - 2
     - 1
     - −54.78 / −54.78
     - −55.02 / −55.02
     - −53.81 / −53.81
     - +0.00

With the earlier one-burst estimate and the pair check, PA model 1, antenna 0 ended 14 dB worse than its
neighbour, because a step that raised the normalized error from −57.8 to −55.1 dB was accepted inside the 2 dB
margin. The pair check keeps that margin (see Rollback check).

Verification
------------

Each unit has its own testbench, which compares it with the model bit for bit, and tb/top runs dpd_top at its pins
with the firmware on the processor. The sections below describe the testbenches of the meter and the firmware
decisions, the closed-loop event lines and the slip sweep at the pins, and the release runs of the whole top. Every
run named here has a planted fault or a corrupted input that it must catch.

Meter testbench
~~~~~~~~~~~~~~~

The meter is tested alone at its ports (tb/meter/run.sh). A generator writes the pair stream that the aligner
would deliver and takes the expected sums from the model's own meter code, run on the same pairs, so every rule
of the interleaved check (guard, flag, window floor, x before D, stop and deadline) is the model's. The
testbench plays pair n in the cycle that the meter's start latency gives, checks the interleave schedule on both
antennas, the end cause and the moment the run ends, and compares all 32 bins word for word, twice, 2,000 adapt
cycles apart.

.. list-table:: tb/meter/run.sh on an export of 1c1980d (meter of 47cd122), 28 passed, 0 failed
   :header-rows: 1

   * - Run
     - Result
   * - 21 cases: steady traffic on both banks and both antennas, a delay of 2,047, TDD configuration 0, traffic
       near the floor, the floor equal to a window's power and one above, low flags alone and in runs, flag
       drops and bank glitches at the guard edges, rails and saturation, strong pairs before D, the deadline at
       the shortest value that completes, one less, 0, 1 and with no downlink, abort, a reset of either domain in
       mid-run with a start in the first cycle after it, starts while running
     - all equal to the model. Before the model's fix of fbd81e7, deadline 1 failed for want of vectors,
       because the model's meter_sums raised IndexError there.
   * - Both reset cases again in Icarus, four-state
     - no output unknown once its domain is out of reset, sums equal to the model
   * - One expected word corrupted, four faults planted in the meter (guard one short, a window equal to the
       floor judged weak, x before D counted, pairs before D + 32 counted), and a four-state run of a copy whose
       busy antenna has no reset
     - all fail, as they must

A complete run stops after exactly 2\ :sup:`18` counted pairs, and the meter ends 14 to 29 cycles after the last
counted pair leaves its 256-sample delay line. The testbench drives the meter's ports alone, so the register
rules of adapt_regs and the actuator (refused starts, the table lock, the SWAP refusal, METER_RESULT while busy)
and the tag through the aligner's delay line are not covered by it. A run after a failure (partial sums) and
results read during a run are not checked either.

Firmware decision test
~~~~~~~~~~~~~~~~~~~~~~

The firmware image runs on cpu_system in Verilator against a register map of the engine that answers from a
recorded trace (tb/fw/run.sh). The trace comes from the model's firmware cases, run through firmware.Adapter. For
each antenna it holds every capture in order with its power rows (and for an estimate probe the correlation
lags), every meter run with its sums by physical bank or its deadline, every solver flag, and the resets and link
changes of the case. The firmware's decisions are then compared with the model's: every slot event and its
detail, every solver start, the bank, aligner setting and array mode of every capture, the bank bits at every
meter start, and at every slot end the bank bits, the accepted bits and the FW_STATUS words of that antenna.

Each case runs with the pair check (FW_CONFIG.pair_check) and most run again with the interleaved check. The
model's first estimate is handed to the firmware as the host's setting (FW_CONFIG.aligner_given), except in the
cases that test the estimate of a first slot. The register map flags a capture, swap, generator start or change
of the observation select while the meter runs. The units answer at once and the cycle counter moves ahead while
the firmware polls STATUS, so the test checks decisions and not slot timing. A reset lands at the start of a unit
operation, at the meter's start, at the wait for the array after the meter, or at the end of a capture taken
ahead, and the feedback link is lost and restored only at slot boundaries.

.. list-table:: tb/fw/run.sh at 2064205, 119 of 119
   :header-rows: 1

   * - Run
     - Result
   * - 113 cases, 67 with the pair check and 46 with the interleaved check (rank flag, invalid captures, TDD gaps,
       rollbacks, confirm pairs, level and drive mismatch, deferrals, moved loop, phase window, the estimate
       refusals, slots that only estimate, feedback lost and restored, resets at every slot stage and on a capture
       taken ahead, λ and step-shift rules, the pair check's capture bound and its step on the capture taken
       ahead, the meter at its margin, over it and without downlink)
     - all agree: 992 slots, 1,258 events, 295 solver starts, 1,177 capture starts and 102 meter starts
   * - A trace with a solver flag corrupted, a meter's banks swapped in the trace, a run cut at 100,000 cycles,
       and the firmware with the pair margin 1.54, with the meter's banks read the wrong way round and with the
       meter margin 1.022
     - all fail, as they must

The meter's time, a meter refused at its start and a meter aborted by a feedback loss inside a slot are not
exercised here. fw/check.sh runs the firmware natively against a register model of METER_* and covers the
abort (a feedback loss in the middle of the meter).

Closed-loop events at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event lines of tb/top (tests/cases/tb_events.list) run dpd_top with the firmware on the processor and PA
model 0 on both antennas, and plant one fault each at a stage of a slot. The host writes a known aligner setting
and FW_CONFIG.aligner_given before it releases the processor. Faults are timed on internal strobes (capture,
array, solver and generator start, the firmware's SWAP write), because the host port is too slow to hit a stage,
but every judgement uses the pins and the documented registers only. A latency monitor judges every 200 µs
window of both antennas for the whole run against the first pin-to-pin latency, within 50 ps, so it holds for
tables that the firmware made.

.. list-table:: Event lines at the pins, seed 1, firmware of 2064205, 242 of 242 (runs/tb-events.md)
   :header-rows: 1

   * - Line
     - Fault
     - Result
   * - adapt_event_rollback
     - loop phase of antenna 0 turned by 35° while the step's capture is taken
     - 16 passed. The meter rolled the step back, and the accepted bank's 336 coefficient and table
       words and 877 DAC words equal those before the step
   * - adapt_event_rank
     - constant-envelope QPSK on both antennas
     - 12 passed. Rank flag 2 at unknown 1, no step, 1,344 words of both banks of both antennas
       unchanged
   * - adapt_event_baseband_loss
     - 500 ns gap of the baseband clock at a capture start
     - 16 passed. DAC muted after 215.7 ns and pa_en low after 70.5 ns, PA enables back after 154.2 µs with no
       host access, then 920 DAC words equal the output of the active tables
   * - adapt_event_tdd
     - LTE TDD configuration 0 with a DwPTS of 6592 Ts, every slot starting in the uplink
     - 16 passed. Steps on both antennas, antenna 0's next slot metered, accepted and stepped in 15.96 ms, no
       slot over 17.15 ms, no mute
   * - adapt_event_tdd_pair
     - the same with FW_CONFIG.pair_check
     - 18 passed. Antenna 0's check decided on the capture taken ahead, accepted and stepped in the same slot in
       17.89 ms, no mute
   * - adapt_event_rollback_tdd
     - the TDD gating above with the turned loop of adapt_event_rollback
     - 25 passed. The meter rolled antenna 0's step back in a slot of 15.09 ms, no slot over 17.17 ms,
       tables and 877 DAC words back to those before the step, no mute
   * - adapt_event_rollback_tdd_pair
     - the same with FW_CONFIG.pair_check
     - 25 passed. A confirmed pair rolled the step back in a slot of 8.87 ms, no slot over 17.17 ms
   * - adapt_event_feedback_loss
     - observation link stopped in antenna 1's accumulation
     - 20 passed. Frozen on the accepted tables (877 DAC words exact), the array idle while the link
       is down, both antennas' status written at the restored link, and adaptation resumed with no host write
   * - adapt_event_reset_* (capture, accumulation, solve, generator, check, swap)
     - adaptation-domain reset at each slot stage of antenna 0
     - 14 or 15 passed each. Reset outcome at the stage, banks, flags and tables unchanged,
       and the next slot went on
   * - adapt_event_latency
     - three slots with two table swaps
     - 8 passed. 43 samples (464.723 ns) in all 273 windows of 200 µs

Every line also holds the pin-to-pin latency at 43 samples in every 200 µs window with traffic, and its latency
check fails against 44 samples.

Slip sweep at the pins
~~~~~~~~~~~~~~~~~~~~~~

The slip lines of tb/top (tests/cases/tb_slip.list) start dpd_top from power-on with the baseband frames
arriving at 11 points across a sample period (steps of 0.986 ns), with the lanes aligned or skewed by 0, 0.7 and
2.4 ns. After bring-up each point makes 16 slips of 1, 2, 3 and 6 eclk either way, every second one bringing the
input back to the reference. A late slip holds the forwarded clock and the data, and an early one sends four bits
per period at twice the rate, which puts one extra eclk cycle on the clock pin. Each slip must mute the DAC and
drop both PA enables within 1 µs with no wrong word before the mute. A move within the release window must then
recover with no host access, with the DAC words at the same time against the reference (the latency from the
moved input changed by exactly the move, within 50 ps), and a move beyond it must leave the link down with
ALARM.bb_arrival, idle DAC words and both PA enables low.

.. list-table:: Slip sweep, 22 points of 16 slips, on the receiver of 8dab49b (export of 2d6a307)
   :header-rows: 1

   * - Slip
     - Result
   * - 1 and 2 eclk away from the reference, 88 slips
     - all recovered at the same output timing
   * - 3 eclk away, 44 slips
     - all stayed down with the arrival alarm
   * - 6 eclk away, 44 slips
     - all came back one frame late (late slip) or early (early slip) with no alarm, which fails 110 checks
   * - back to the reference, 176 slips
     - all recovered at the baseline latency
   * - every slip
     - no word other than the model's output or idle before the mute, DAC idle 190.6 to 311.8 ns and PA enables
       low 62.6 to 177.5 ns after the slip, recovery after 112.2 to 152.2 µs
   * - two negative lines (a latency offset, a 50 ns fault limit, a host read during recovery, an inverted
       alarm expectation)
     - each targeted check failed, as it must

The tally is 2,827 passed and 110 failed. With the receiver before the reference-timed release, only 26 of the 44
one-eclk slips away from the reference recovered, and 18 stayed down. Only the baseband link at frame offset 0
was swept, with ideal clocks, so the part of the window that depends on the vernier's reading is always seen on
one side.

Release runs of the whole top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state run (tb/fourstate/run.sh) starts dpd_top from power-up in Icarus 13 and fails any control pin or
unit output that is X or Z once the ctrl, sample, adapt, osc and DAC link resets have ended. It checks 28 pins
and 136 outputs of the 18 units for 150 µs, during which the host starts a solver run and the processor. The
testbench asserts rst_n and the PLL reset term 1 ns after time zero, because a level set at time zero gives no
edge and the reset synchronizers would start from X. The receive links stay in reset in that run, because their
forwarded clocks are held.

.. list-table:: Release runs of the whole top
   :header-rows: 1

   * - Run
     - Tree
     - Result
     - Record
   * - Four-state run, with X planted on the observation select and the solver flag as its negative run
     - 07b888f, 6abac4c with the meter in, a8753b4, and release 1.0 (d1aada1)
     - 47 passed, 0 failed on each, the planted X reported (since a8753b4 also on obs_sel's pad register). The
       meter's own outputs are not in the checked set.
     - runs/signoff-fourstate.md
   * - Line coverage of the coverage list (make coverage): the short list, four closed-loop slots that step and
       check on both antennas, feedback loss, rollback under TDD with either check, a reset in the solve stage and
       the rank flag
     - 1554bae, and release 1.0 (d1aada1)
     - 3,481 of 3,597 RTL lines, 96.8 % (bar 90 % in total and in every file), 286 checks passed. The least
       covered file is covariance.sv at 91.7 %, and no block is waived. Release 1.0: 3,494 of 3,610 lines,
       96.8 %, 286 checks passed, every file at 90 % or more
     - runs/signoff-coverage.md
   * - Smoke test on the synthesized netlist (tb/netlist/run.sh): start of the actuator test, and the processor
       released on the netlist for 2 ms
     - 649c9ff, 2064205, release 1.0 (d1aada1)
     - 9 passed, 0 failed, 464.723 ns pin to pin (43 samples) as in the RTL, processor running. The negative run
       clears antenna 0's table and the instruction memory, and both are caught (649c9ff).
     - runs/signoff-netlist.md
   * - Ten-iteration closed loops, PA models 0 and 1, then 2 and 0, 22 slots each (tb/top/run.sh long 1
       adapt_models)
     - 2089bc7, 2064205, release 1.0 (570eea7)
     - 152 passed, 0 failed, every slot bit-exact against the model's replay, every check accepted, 24 banks
       per run read whole over the host port equal to the table memories, ACPR at the PA output within 0.40 dB
       (2089bc7), 0.51 dB (2064205) and 0.48 dB (release 1.0) of the model through the observation path
     - runs/tb-adapt.md
   * - Long list without the two ten-iteration loops (loopback, actuator, resets, link faults, drift, reset
       edges, capture, one update with its written bank read over the host port)
     - e2c49dd, 2064205, release 1.0 (d1aada1)
     - 266 passed, 0 failed, both captures and their 960 results equal the model, 4,096 table entries read
       over the host port equal the table memories
     - runs/tb-long.md

The four-state run was made at a8753b4, whose RTL and firmware are those of 649c9ff. The release 1.0 runs are
gathered in runs/release-1.0.md.

Resource budget
---------------

The device has 83,640 LUTs, 208 EBR and 156 MULT18X18D. The table sets the requirements' estimate next to what
has been measured, and names the run record of each figure. Derived multiplier counts come from the RTL or from
the word widths above.

.. list-table:: Resources per unit, grade 8
   :header-rows: 1

   * - Unit
     - Estimate LUT / EBR / MULT18
     - Measured LUT / EBR / MULT18
     - Record
   * - Links, per link (3)
     - 1,500 / 1 / 0
     - baseband receiver 1,601 LUT4 and 268 carry cells, observation receiver 998 and 160, transmitter 353
       and 19. No EBR (the FIFOs use distributed RAM), no MULT18.
     - synth_ecp5 of each link alone at d5b0b18 (before the reference-timed release, runs/ooc-link-grade8.md)
   * - Actuator, per antenna (2)
     - 6,000 / 16 / 32
     - 4,971 / 16 / 32, 3,386 FF (the product registers sit inside the multipliers)
     - runs/ooc-actuator-grade8.md, one actuator out of context at 6ec383b
   * - Feedback aligner
     - 4,500 / 4 / 10
     - 1,099 / 4 / 12, 1,196 FF
     - runs/ooc-aligner-grade8.md, out of context at 649c9ff
   * - Capture buffers
     - 1,000 / 64 / 0
     - 699 / 64 / 2, 1,164 FF
     - runs/ooc-covariance-grade8.md, out of context at 649c9ff
   * - Covariance array
     - 9,000 / 6 / 28
     - 9,527 / 10 / 48, 10,053 FF (with the power-only and correlation modes and the abort)
     - runs/ooc-covariance-grade8.md, out of context at 649c9ff
   * - Interleaved meter
     - not estimated
     - 3,472 / 2 / 2, 1,749 FF, 38 RAMW (window power in LUTs)
     - tb/meter/ooc.sh at 47cd122 and 649c9ff, out of context
   * - Solver and step
     - 7,000 / 8 / 8
     - 9,042 LUT4 and 1,539 CCU2C (13,076 logic cells) / 8 / 18, 7,988 FF, 56 RAMW
     - runs/ooc-solver-grade8.md, out of context at 9d1485a and 649c9ff
   * - Table generator
     - 1,500 / 0 / 2
     - 750 / 2 / 2, 376 FF, 36 RAMW
     - runs/ooc-actuator-grade8.md, out of context at 39318e7 and 649c9ff
   * - Control, host port, protection
     - 5,000 / 10 / 0
     - processor 1,696 / 10 / 0 (245 FF, 32 RAMW). Host port, registers and protection not measured alone.
     - runs/ooc-cpu-grade8.md, out of context at 649c9ff
   * - Total
     - 44,500 / 127 / 112
     - 47,010 TRELLIS_COMB (56.2 %, of them 45,270 LUT4 and 2,030 LUT RAM cells) / 132 / 148, 34,555 FF,
       every unit in
     - whole top at 70eb86d and 649c9ff, seed 1 routed on grade 8 (runs/pnr-route.md)

The word widths move the multiplier count above the estimate: 64 in the actuators, 12 in the aligner, 2 for the
capture window power, 48 in the array, 18 in the solver, 2 in the generator and 2 for the meter's \|e\|² make 148
of the device's 156, which is what the whole top maps. The meter builds its window power in LUTs to stay at two
multipliers, and any further width must go into LUTs as well. The array holds 10 EBR against the 6 of the estimate,
2 for its ψ ROM and 8 for the 960 results of 132 bits, and the generator 2 for its own ψ ROM. Sharing one ROM
through a read port would save 2 EBR. The measured units (two actuators, generator, capture and array) use 20,918
LUTs, 108 EBR and 116 MULT18 together, against 23,500 LUTs, 102 EBR and 94 MULT18 estimated for them. The baseband
receiver is over its 1,500 LUTs once its carry cells are counted, while the three links together (2,952 LUT4 and
447 carry cells) stay inside 4,500.

The out-of-context runs aim at a third above each clock (123 MHz for the sample clock, 82 MHz for the adaptation
clock, 62 MHz for the control clock, 164 MHz for link_sclk). Every unit clears that target on every seed (seeds 1
to 3 unless named):

.. list-table:: Out-of-context Fmax, grade 8
   :header-rows: 1

   * - Unit
     - Sample clock
     - Other clock
     - Record
   * - Actuator, registered multipliers
     - 169.4 to 180.4 MHz
     - 125.6 to 135.9 MHz (table writes)
     - runs/ooc-actuator-grade8.md at 6ec383b
   * - Table generator
     -
     - 146.4 to 150.0 MHz (adapt)
     - runs/ooc-actuator-grade8.md at 649c9ff
   * - Feedback aligner
     - 185.4 to 190.3 MHz
     -
     - runs/ooc-aligner-grade8.md at 649c9ff
   * - Capture buffers
     - 186.7 to 209.3 MHz
     - 171.1 to 194.3 MHz (adapt)
     - runs/ooc-covariance-grade8.md at 649c9ff
   * - Covariance array with its modes
     -
     - 100.9 to 111.8 MHz (adapt)
     - runs/ooc-covariance-grade8.md at 649c9ff
   * - Damped Cholesky solver and step
     -
     - 97.9 to 104.0 MHz (adapt)
     - runs/ooc-solver-grade8.md at 649c9ff
   * - Interleaved meter, window power in LUTs
     - 158.9 and 165.3 MHz, seeds 1 and 2
     - 192.5 and 179.9 MHz (adapt)
     - tb/meter/ooc.sh at 649c9ff
   * - Control processor with its memories
     -
     - 64.6 to 66.3 MHz (ctrl, target 62 MHz)
     - runs/ooc-cpu-grade8.md at 649c9ff
   * - Baseband receiver on its own pins
     - 181.5 to 189.7 MHz
     - 164.5 to 167.5 MHz (link_sclk)
     - runs/ooc-link-grade8.md at 649c9ff
   * - Observation receiver on its bank 7 pins
     - 185.9 to 202.4 MHz
     - 167.7 to 173.6 MHz (link_sclk)
     - runs/ooc-link-grade8.md at 649c9ff
   * - DAC transmitter on its own pins
     - 200.8 to 231.2 MHz
     - 239.7 to 259.2 MHz (dac_sclk)
     - runs/ooc-link-grade8.md at 649c9ff

On grade 7 one seed each gives 115.1 MHz for the array and 129.1 MHz (adapt) and 161.2 MHz (sample) for the
capture at e971fcb, 158.0 MHz for the aligner, 86.7 MHz for the solver and 54.5 MHz for the processor
(runs/ooc-\*-grade8.md). Those runs were not repeated.

The whole top meets every clock on grade 8. Synthesis of 70eb86d maps to 34,563 TRELLIS_FF, 132 DP16KD and
148 MULT18X18D, and all four seeds route with no hold violation reported. 649c9ff, whose RTL differs only in
the firmware image, gives exactly the same figures on every run, and its seed 1 bitstream packs. The
floorplan (flow/floorplan.py) fixes the actuator tables and multipliers, the array's, aligner's and solver's
multipliers, the capture buffers and the pad flops to sites. Grade 7 misses three clocks.

.. list-table:: Whole top, every unit in, router2, release 1.0 (570eea7) on grade 8, grade 7 on the RTL of 70eb86d (MHz)
   :header-rows: 1

   * - Clock
     - Required
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Grade 7
   * - sample_clk
     - 92.16
     - 94.30
     - 107.87
     - 104.61
     - 103.31
     - **91.83**
   * - adapt_clk
     - 61.44
     - 65.68
     - 81.12
     - 86.27
     - 68.58
     - 73.20
   * - ctrl_clk
     - 46.08
     - 53.01
     - 56.37
     - 55.92
     - 55.52
     - 47.27
   * - dac_sclk
     - 122.88
     - 199.52
     - 200.64
     - 185.46
     - 170.85
     - 134.25
   * - bb_sclk
     - 122.88
     - 136.61
     - 131.72
     - 130.38
     - 125.63
     - **112.82**
   * - obs_sclk
     - 122.88
     - 135.61
     - 124.01
     - 133.48
     - 123.24
     - **111.09**

On grade 7 the sample clock misses by 0.34 MHz on the sample configuration word's path into the frame phase
(8.98 ns of routing), bb_sclk on the word alignment's delay-load loop and obs_sclk on the receive buffer's write
word loop, with 6.5 to 6.7 ns of routing each.

After release 1.0 the receivers were reworked for grade 7. Each lane takes the gearing's registered output
directly and registers its frame once more at the end, so the frame leaves at the same cycle while its training
flag is ready one cycle ahead. The alignment sequencer and the receive FIFO's write enable then see one
registered AND of all lanes, and the sequencer's eye-scan compare, timer, tap and check counts, verify check,
narrow-eye test and phase drift check are registered flags. On that RTL (ca3b46b) both receive clocks meet on
every seed of both grades, all four grade-8 seeds meet every clock, and grade-7 seeds 1 and 2 meet every clock,
with 1.2 and 1.6 % in hand on the sample clock (runs/pnr-grade7.md).

.. list-table:: Whole top on ca3b46b, grade 7 (MHz)
   :header-rows: 1

   * - Clock
     - Required
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - sample_clk
     - 92.16
     - 93.68
     - 93.30
     - **72.92**
     - **86.87**
   * - adapt_clk
     - 61.44
     - 67.53
     - 65.89
     - 65.10
     - 69.01
   * - ctrl_clk
     - 46.08
     - 48.78
     - 49.52
     - 49.34
     - 46.94
   * - dac_sclk
     - 122.88
     - 151.19
     - 150.85
     - 154.85
     - 161.13
   * - bb_sclk
     - 122.88
     - 139.98
     - 146.24
     - 139.90
     - 143.53
   * - obs_sclk
     - 122.88
     - 146.28
     - 126.09
     - 134.25
     - 144.84

The two misses are an actuator branch's index register behind a 10 ns detour of the router (seed 3) and the
capture's power compare into its result registers (seed 4). On seed 2 the bus crossing into the capture's y-bank
read address takes 16.37 ns. Its bound is two adapt_clk periods, because the adapt registers first take the held
access on the fourth adapt_clk edge after its launch, and the crossing check passes on all four seeds. Release 2.0
is this RTL, placed and routed on these seeds (runs/release-2.0.md). Its RELEASE register still reads 1.0, because
changing that constant alone lost grade 7 on all four seeds (runs/pnr-grade7.md, run H).

The tree since then is routed with router1. On its placements router2 left the register bus, the resets and
sample-domain paths on detours of up to 10 ns through the congested middle of the die and did not route grade-7
seed 2. With router1 all four seeds of both grades meet every clock, grade-7 seed 1 with 128.16 MHz on the sample
clock and at least 28 % in hand on every clock (runs/pnr-router1.md).

Earlier routed runs are kept in runs/pnr-route.md and the older runs/pnr-\*.md records, from 74.0 MHz on the
sample clock without multiplier registers or floorplan (4a4a609) through the integrated tree that first routed
on every seed (a176a05). The per-crossing check of the routed runs is in the clock and reset plan, section
Routed crossings.

Known gaps
----------

The following targets are missed or parts are missing. Each is also a reason why the figures above are not a
sign-off.

.. list-table::
   :header-rows: 1

   * - Gap
     - State
   * - Rollback margin
     - The interleaved check judges a step at the drive of its own slot, so under drive that changes by 6 dB
       between an antenna's slots it rolls back every other step. On traffic that repeats with a period of a
       whole number of 1,024-sample bank pairs each bank sees a fixed part of it, and the check misjudges a
       step by several dB (runs/model-pin-stimulus.md). The pair check, still selectable, accepts a step that
       raises the normalized error by less than 2 dB.
   * - Slot budget
     - Met with the interleaved check, from the -Os image's cycles on the RTL core (18.3 ms worst under TDD
       configuration 0 with its shortest downlink and 40 unknowns, runs/model-slot-budget-os.md), and at the pins
       under that frame (16.07 ms for a slot that checked and stepped and 17.18 ms for a step slot, same record,
       15.09 ms for a slot that rolled back, runs/tb-events.md). Met with FW_CONFIG.pair_check through the check's
       capture bound and the arithmetic helpers at -O2 (19.6 ms worst from the frame, 0.36 ms in hand, 18.85 ms at
       most in the model's sweep), and at the pins under that frame a pair check slot accepted and stepped in
       17.93 ms and a confirmed rollback took 8.87 ms. The bound costs the pair check a step whenever its first
       capture was not taken ahead or a pair had to be confirmed or retaken.
   * - Closed loop at the pins
     - The ten-iteration runs on the band-limited periodic block are bit-exact after every slot with every
       check accepted (runs/tb-adapt.md, 2089bc7 and 2064205), on continuous traffic only. Below about −66 dBc the
       observation capture reads its ADC's noise, so the ACPR at the pins follows the PA output only with that
       noise taken out. Tables are compared in full from the actuators' memories after every slot. Over the
       host port (TABLE_READ) the ten-iteration runs read whole each bank that a slot wrote and the four they
       start from, and the other banks at the first and last eight entries of each branch. The short run reads
       only those edges over the host port.
   * - Whole-top timing
     - Every clock is met on all four grade-8 seeds of 70eb86d, 649c9ff, release 1.0 and ca3b46b (runs/pnr-route.md,
       runs/release-1.0.md, runs/pnr-grade7.md). On grade 7, release 2.0 (the RTL of ca3b46b) meets every clock
       on seeds 1 and 2, with 1.6 and 1.2 % in hand on the sample clock, and misses sample_clk on seeds 3 and 4
       (72.92 and 86.87 MHz).
   * - Slip recovery
     - A move of the baseband input by more than six VCO periods (8.14 ns) from the reference, such as a baseband
       that restarts on another phase of the reference, keeps the link down with the arrival alarm until the sample
       domain is reset. The firmware does not reset it, so the host must. Between five and eight VCO periods the
       vernier's reading decides. A move of 18 to 23 VCO periods either way is taken modulo a frame and released,
       and the DAC output then runs one frame (32.55 ns) later or earlier than before. A move of the data alone
       against an unchanged forwarded clock is not seen by any check, and scrambled samples reach the actuator
       (tb_link_rx, a two-bit data move without a clock cycle, 240 inconsistent words and no alarm).
   * - Receive gearing
     - IDDRX2F has its own ALIGNWD input, which the design leaves at 0 because our model follows the divider.
       Whether the hardware needs the same pulse there has not been checked.
   * - Transmit start
     - link_tx steps its clock start on frame-phase-0 cycles, but the frame phase is held at 0 until the frame
       counter has aligned after a sample-domain reset, so the two releases can fall on consecutive cycles
       rather than at a fixed frame phase. ALIGNWD corrects the divider afterwards and the latency does not
       move.
   * - Oscillator tolerance
     - A device whose OSCG runs more than 53 % slow misses the 1 µs reaction to a reference loss. The tolerance
       is not checked.
