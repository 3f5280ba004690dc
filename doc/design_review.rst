Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding
below is a concrete case that broke the plan, with the change we made and the test or run that covers it. The
second table holds cases found later by reading the plan again. The status column says what the current
design does with the case; "open" rows are also listed in the README's known issues.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 30

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Covariance products cut to 18 bits with a monomial basis. At -15 dBFS RMS most k = 4 products round to
       zero, and the Gram matrix comes out indefinite (negative eigenvalues and LDLᴴ pivots). Truncation makes
       the bias worse.
     - high
     - Orthogonal basis ψ\ :sub:`k` in a ROM, rounding at every cut, z exact and A at 36 bits with 66-bit
       accumulators (24 MULT18 per row pipeline).
     - Model study (runs/model-word-widths.md): no negative undamped pivot at -20 dBFS. RTL array bit-exact
       against the model at -20 dBFS and full scale (tb/adapt, tb/top).
   * - R2
     - The rank test cannot tell a healthy basis from a deficient one once damping is added, since a duplicated
       branch then gives pivots of order λ.
     - high
     - Energy floor on the diagonal, then an undamped factorization of the unit-diagonal matrix with pivot
       threshold τ set above the arithmetic noise, then the damped one with λ above its floor.
     - Model tests: duplicated (d, m) layout and all-zero capture raise the flag and leave coefficients and
       tables bit-identical; default layout is never flagged on the three PA models.
   * - R3
     - φ(b, 0) does not depend on the envelope lag, so branches that share a signal lag have identical k = 0
       columns and an ordinary layout is singular.
     - high
     - The k = 0 term is kept once per distinct signal lag. Equal (d, m) pairs are refused by the register map.
     - Model test with a shared-signal-lag layout that adapts; register write of a duplicate pair refused
       (tb/top).
   * - R4
     - A capture taken in a TDD gap or with the PA off gives zero or noise-only data, a division by zero or a
       gain that climbs by μ every step.
     - high
     - Capture validity (PA enables, mute, link alignment, 256-sample window power floor) with restarts, floors
       on Σ|x|² and Σ|y|² and a window on the gain ratio. An invalid capture ends the slot with no step.
     - Model tests: TDD gaps at several phases, PA disabled for 50 slots, zero input.
   * - R5
     - CLKDIVF starts on either ECLK edge and the sample-to-sclk crossing has 1.36 ns between edges, so DAC
       samples move by a fraction of a frame after a reset. On receive, a quarter-frame guard is finer than the
       one-sample resolution of the arrival.
     - high
     - TX ECLKSYNCB and CLKDIVF released at a fixed reference-aligned state, sclk phase measured against a
       sample-domain frame strobe on a timed path and corrected by ALIGNWD. RX release margin of one sample
       period on both sides and an alarm when the arrival changes between trainings.
     - CLKDIVF models with a random start edge; latency at the pins identical over resets of each domain and
       retrains (tb/link, tb/top).
   * - R6
     - A sample-domain reset alone clears the bank select while bank 1 is live, so the generator later writes
       the live bank.
     - high
     - The active-bank bit is owned by the adaptation domain and reaches the sample domain by a level
       synchronizer with no reset value there. The antenna stays muted until it has arrived.
     - Sample-domain reset after an odd number of swaps (tb/actuator, tb/top).
   * - R7
     - A receiver that resets waits for training that the far end never sends, so the DAC stays muted.
     - high
     - Every receiver drives a training request (bb_train_req pin, SPI command to the ADC).
     - 500 ns clock gap and link-domain resets in mid-traffic recover with no host access (tb/top).
   * - R8
     - Comparing normalized error power of captures 40 ms apart lets a traffic level change decide the
       rollback.
     - medium
     - Replaced, see S2. The check compares two back-to-back captures at matched drive.
     - Model tests: ±3 dB traffic steps roll back no good step; a step with μ too large is rolled back.
   * - R9
     - After a rollback nothing changes, so the antenna alternates between good and bad tables.
     - medium
     - λ doubles after a rollback and halves after each accepted step down to its floor. No check in the slot
       after a rollback, and a per-antenna flag records the bank holding the last accepted tables.
     - Model test that forces a rollback: no alternation over ten iterations.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 30

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The baseband clock drops one 245.76 MHz cycle, so every lane is framed two bits off. The FIFO does not
       slip, the clock detector sees a running clock and no training word appears, so scrambled samples reach
       the PAs. Data pairs failing under a live clock are not seen either.
     - high
     - The RX frame boundary is compared with the reference-aligned frame counter to one ECLK cycle, every lane
       must toggle within 16 frames (idle frames alternate 0 and -1), and a failure mutes, drops the PA enables
       and retrains.
     - One-cycle clock slip and a stuck lane, each muting within 1 µs (tb/link, tb/top).
   * - S2
     - The rollback prediction Σ|e|² + 2μ·Re(Δᴴp) + μ²·ΔᴴRΔ uses the same linear model that produced the step.
       With the loop phase turned so the step acts in reverse, the measured error is below the prediction and a
       bad step is kept.
     - high
     - The step is checked by measurement: two short captures back to back, new and previous tables, at drive
       powers within 0.5 dB. The step is rolled back when the new tables' normalized error is higher by more
       than a margin.
     - Model tests: reversed step rolled back; ±3 dB traffic steps roll back no good step.
   * - S3
     - A bad step that pushes the gain outside the validity window makes every later capture invalid, so it is
       never checked and stays on air.
     - high
     - A capture that fails the gain window or Σ|y|² floor while a step is unchecked restores the last accepted
       tables and coefficients.
     - Model test with a step that moves the gain outside the window.
   * - S4
     - Slots locked to an LTE TDD configuration 0 frame can start in the 3 ms uplink every time, beyond a 2 ms
       retry budget, so no capture ever succeeds.
     - high
     - The next antenna's capture runs in the free half while the current one is accumulated and solved, and
       its retries span more than one TDD period.
     - Model test with TDD configuration 0 at the worst phase.
   * - S5
     - An adaptation-domain reset alone clears the active-bank bits and last-accepted flags, so the sample
       domain follows to a rejected or half-written bank.
     - high
     - Active-bank bits, last-accepted flags and accepted coefficients are set at configuration only and are
       outside the adaptation-domain reset, which aborts the running slot.
     - Adapt-domain reset with bank 1 active (tb/top); model test of the reset.
   * - S6
     - PA enables return while the DAC link is still training, so the DAC can convert training words into the
       PAs. A TX-domain reset or a DAC retrain in mid-traffic does the same.
     - high
     - PA enables are dropped before any TX reset or DAC training and return only after the DAC is reported
       aligned and zero samples are being sent.
     - PA enables held low while the DAC link trains (tb/top).
