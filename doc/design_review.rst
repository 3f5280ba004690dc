Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below
is a concrete case that broke the plan, with the change we made and the test or run that covers it. The second
table holds cases found later by reading the plan again, and the third cases found in the built design. The status
column says what the current design does with the case. "Fixed in the model" means that the rule is in the model
and in the firmware, whose decisions tb/fw compares with the model's on the RTL core, and an open part is also
listed under known gaps in the specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 27 30 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Covariance products cut to 18 bits with a monomial basis. At -15 dBFS RMS most k = 4 products round to
       zero, and the Gram matrix comes out indefinite (negative eigenvalues and LDLᴴ pivots). Truncation makes
       the bias worse.
     - high
     - Orthogonal basis ψ\ :sub:`k` in a ROM, rounding at every cut, z exact and A at 36 bits with 66-bit
       accumulators (24 MULT18 per row pipeline).
     - Model: test_covariance_full_length, test_covariance_matches_integer_loops and
       test_saturated_cross_row_stays_within_66_bits, and the word-width study (runs/model-word-widths.md) with no
       negative undamped pivot at -20 dBFS. RTL: tb/adapt covariance cases low-default, low-random, full-random and
       limits bit-exact, and tb/top capture_low_covariance (960 results at -20 dBFS, runs/tb-short.md).
     - fixed
   * - R2
     - The rank test cannot tell a healthy basis from a deficient one once damping is added, since a duplicated
       branch then gives pivots of order λ.
     - high
     - Energy floor on the diagonal, then an undamped factorization of the unit-diagonal matrix with pivot
       threshold τ set above the arithmetic noise, then the damped one with λ above its floor.
     - Model: test_duplicated_pair_flags_and_writes_nothing, test_zero_capture_flags_and_writes_nothing,
       test_default_layout_adapts_without_flag, test_rank_flags, test_duplicated_pair_raises_rank_flag and
       test_zero_capture_raises_rank_flag. RTL: tb/solver duplicated-pair, zero-capture and constant-envelope
       bit-exact with the model, and 1,479 cases of the long set. At the pins, tb/top adapt_event_rank (no step,
       both banks unchanged).
     - fixed
   * - R3
     - φ(b, 0) does not depend on the envelope lag, so branches that share a signal lag have identical k = 0
       columns and an ordinary layout is singular.
     - high
     - The k = 0 term is kept once per distinct signal lag. Equal (d, m) pairs are refused by the register map.
     - Model: test_shared_signal_lags_adapt, test_k0_kept_once_per_signal_lag, test_shared_lags_need_the_k0_rule
       and test_equal_pairs_refused. tb/top actuator check layout (duplicate pair refused), tb/actuator case
       shared.
     - fixed
   * - R4
     - A capture taken in a TDD gap or with the PA off gives zero or noise-only data, a division by zero or a
       gain that climbs by μ every step.
     - high
     - Capture validity (PA enables, mute, link alignment, 256-sample window power floor) with restarts, floors
       on Σ|x|² and Σ|y|² and a window on the gain ratio. An invalid capture ends the slot with no step.
     - Model: test_tdd_gaps_keep_adapting, test_pa_disabled_for_50_slots_changes_nothing,
       test_zero_input_makes_no_step, test_capture_search_matches_the_sample_rule and
       test_estimate_with_the_pa_off_does_not_stop_adaptation. RTL: tb/adapt capture testbench with its planted
       faults, tb/top capture_low_done and capture_low_x, and adapt_event_tdd (a step on each antenna under TDD
       configuration 0).
     - fixed
   * - R5
     - CLKDIVF starts on either ECLK edge and the sample-to-sclk crossing has 1.36 ns between edges, so DAC
       samples move by a fraction of a frame after a reset. On receive, a quarter-frame guard is finer than the
       one-sample resolution of the arrival.
     - high
     - TX ECLKSYNCB and CLKDIVF released at a fixed reference-aligned state, sclk phase measured against a
       sample-domain frame strobe on a timed path and corrected by ALIGNWD. RX release margin of one sample
       period on both sides and an alarm when the arrival changes between trainings.
     - tb/link: tb_link_tx resets and strobe (112,576 ps after each of 10 resets), tb_link_rx resets, margin,
       depth, bringup and rebase (133,894 ps after each of 8 resets), and the model testbench of the random CLKDIVF
       start. tb/top: resets bb_reset_latency_a0 and dac_retrain_hold, actuator after_sample_reset_latency_a0 and
       _a1 (464.723 ns every time, runs/tb-short.md), and the netlist run (runs/signoff-netlist.md). Slips, see F3.
     - fixed
   * - R6
     - A sample-domain reset alone clears the bank select while bank 1 is live, so the generator later writes
       the live bank.
     - high
     - The active-bank bit is owned by the adaptation domain and reaches the sample domain by a level
       synchronizer with no reset value there. The antenna stays muted until it has arrived.
     - tb/actuator cases with the planted faults of runs/ooc-actuator-grade8.md (bank_valid and bank register in
       reset), tb/top actuator sample_reset_banks_a0 and _a1 after an odd number of swaps.
     - fixed
   * - R7
     - A receiver that resets waits for training that the far end never sends, so the DAC stays muted.
     - high
     - Every receiver drives a training request (bb_train_req pin, SPI command to the ADC).
     - tb/link tb_link_rx gap and tb_link_tx request. tb/top link_faults clock_gap_mute, clock_gap_pa_drop and
       clock_gap_recovery (back after 200.6 µs with no host access), and every link-domain reset of the resets test
       (runs/tb-short.md).
     - fixed
   * - R8
     - Comparing normalized error power of captures 40 ms apart lets a traffic level change decide the
       rollback.
     - medium
     - Replaced, see S2. The check compares two back-to-back captures at matched drive.
     - Model: test_level_steps_roll_back_no_good_step, test_level_step_inside_a_check_pair_is_retaken,
       test_level_steps_in_every_check_pair_roll_back, test_check_capture_off_the_fitting_drive_is_retaken,
       test_check_is_deferred_twice_then_taken_at_any_level and test_step_raising_error_is_rolled_back, with the
       spread of runs/model-rollback.md. A step below the 2 dB margin is kept (runs/model-acpr-bar.md, PA model 1,
       antenna 0). With the interleaved check, which judges a step at the drive of its own slot, level steps of
       6 dB between an antenna's slots roll back every other step (runs/model-interleaved-check-bar.md), so that
       test runs with the pair check only.
     - fixed with the pair check, open with the interleaved check under level steps between slots
   * - R9
     - After a rollback nothing changes, so the antenna alternates between good and bad tables.
     - medium
     - λ doubles after a rollback and halves after each accepted step down to its floor. No check in the slot
       after a rollback, and a per-antenna flag records the bank holding the last accepted tables.
     - Model: test_forced_rollback_does_not_alternate, test_lambda_doubles_on_rollback_and_halves_to_floor,
       test_step_shift_grows_from_the_second_blamed_rollback_in_a_row, test_step_shift_stops_at_four and
       test_step_shift_comes_back_after_eight_accepts_in_a_row.
     - fixed in the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 27 30 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The baseband clock drops one 245.76 MHz cycle, so every lane is framed two bits off. The FIFO does not
       slip, the clock detector sees a running clock and no training word appears, so scrambled samples reach
       the PAs. Data pairs failing under a live clock are not seen either.
     - high
     - The RX frame boundary is compared with the reference-aligned frame counter to one ECLK cycle, every lane
       must toggle within 16 frames (idle frames alternate 0 and -1), and a failure mutes, drops the PA enables
       and retrains.
     - Model: test_idle_frames_toggle and test_lane_without_transition_for_16_frames_is_flagged. tb/link tb_link_rx
       frameslip, slip, stuck and training. tb/top link_faults clock_slip_recovery, clock_slip_latency,
       stuck_lane_mute, stuck_lane_pa_drop and stuck_lane_recovery, drift ppm_slip_alarm and ppm_pa_drop (runs/tb-
       short.md). Recovery from the slip at any arrival, see F3. A move of the data alone against an unchanged
       clock is still not seen (tb_link_rx).
     - fixed, data move without a clock cycle open
   * - S2
     - The rollback prediction Σ|e|² + 2μ·Re(Δᴴp) + μ²·ΔᴴRΔ uses the same linear model that produced the step.
       With the loop phase turned so the step acts in reverse, the measured error is below the prediction and a
       bad step is kept.
     - high
     - The step is checked by measurement: two short captures back to back, new and previous tables, at drive
       powers within 0.5 dB. The step is rolled back when the new tables' normalized error is higher by more
       than a margin.
     - Model: test_feedback_phase_turned_after_alignment_is_rolled_back,
       test_wrong_sign_step_inside_the_phase_window_is_rolled_back,
       test_turn_beyond_the_phase_window_is_caught_before_a_step,
       test_pair_over_the_margin_is_confirmed_by_a_second_pair, test_moved_loop_outranks_a_drive_mismatch and
       test_rollback_not_blamed_on_the_step_keeps_the_shift. At the pins, tb/top adapt_event_rollback with the
       pair check (a step fitted on a turned loop rolled back, accepted tables restored word for word).
     - fixed in the model
   * - S3
     - A bad step that pushes the gain outside the validity window makes every later capture invalid, so it is
       never checked and stays on air.
     - high
     - A capture that fails the gain window or Σ|y|² floor while a step is unchecked restores the last accepted
       tables and coefficients.
     - Model: test_step_outside_validity_window_is_rolled_back and
       test_second_gain_window_failure_in_a_row_estimates_the_aligner_again.
     - fixed in the model
   * - S4
     - Slots locked to an LTE TDD configuration 0 frame can start in the 3 ms uplink every time, beyond a 2 ms
       retry budget, so no capture ever succeeds.
     - high
     - The next antenna's capture runs in the free half while the current one is accumulated and solved, and
       its retries span more than one TDD period.
     - Model: test_tdd_configuration_0_outside_a_two_millisecond_window and test_tdd_locked_slots_still_adapt. Slot
       times, see F2.
     - fixed
   * - S5
     - An adaptation-domain reset alone clears the active-bank bits and last-accepted flags, so the sample
       domain follows to a rejected or half-written bank.
     - high
     - Active-bank bits, last-accepted flags and accepted coefficients are set at configuration only and are
       outside the adaptation-domain reset, which aborts the running slot.
     - Model: test_reset_at_each_stage_keeps_banks_damping_and_pending_check and
       test_adaptation_reset_at_a_stage_keeps_banks_and_damping. tb/top actuator adapt_reset_banks_a0 and _a1 with
       bank 1 active, resets adapt_reset_edge (48 accesses), and adapt_event_reset_swap (banks and tables
       unchanged after a reset at the firmware's swap).
     - fixed
   * - S6
     - PA enables return while the DAC link is still training, so the DAC can convert training words into the
       PAs. A TX-domain reset or a DAC retrain in mid-traffic does the same.
     - high
     - PA enables are dropped before any TX reset or DAC training and return only after the DAC is reported
       aligned and zero samples are being sent.
     - tb/top pa_enable_while_dac_trains in every test, resets dac_reset_hold and dac_retrain_hold. tb/link
       tb_link_tx mute and request.
     - fixed

Review of the built design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 27 30 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The pair check cannot see a step that raises the error by less than its 2 dB margin. PA model 1,
       antenna 0 accepted a step from −57.8 to −55.1 dB and ended 14 dB worse than on other seeds, because two
       89 µs captures of the same tables differ by 1 to 2.7 dB.
     - high
     - Interleaved check, the default in the model and the firmware: both banks alternate every 512 samples on
       the same traffic, and a meter binned by magnitude compares their error power over 2\ :sup:`18` pairs, with
       a resolution of 0.34 dB at worst. The pair check stays selectable (FW_CONFIG.pair_check).
     - runs/model-interleaved-check-bar.md: over three PA models, three seeds and both antennas no accepted step
       raised the error by more than 0.12 dB and no rollback dropped a gain of more than 0.15 dB.
       tests/model/test_model_meter.py (31 tests). tb/meter: the meter RTL equal to the model's sums in all 21
       cases (28 of 28 with the four-state and planted runs). fw/check.sh and tb/fw compare the firmware's meter
       decisions with the model's on register models of METER_* (planted faults caught).
     - fixed in the model, the firmware and the meter RTL, and run together at the pins: the meter rolled back
       the raised steps of adapt_event_rollback and adapt_event_rollback_tdd, and accepted all 36 steps of the
       ten-iteration runs, each bit-exact with the model (runs/tb-events.md, runs/tb-adapt.md)
   * - F2
     - The worst slot took 22.0 ms with the 3 ms solver budget, and a first slot with its aligner estimate
       took 22.2 ms at the pins.
     - medium
     - A slot that estimates the aligner makes no step, and a re-estimate found during a slot is made in the
       antenna's next slot. The interleaved meter runs inside the accumulation, and the estimate's arithmetic
       takes 3.4 ms instead of 4.7 ms.
     - Specification, Slot time budget: 14.3 ms for an estimate slot and 18.4 ms for a step slot under TDD
       configuration 0 with its shortest downlink and 40 unknowns, from cycle counts, with a 15 ms meter
       deadline (a 12 ms one left every check under that frame without a result). runs/model-slot-schedule.md,
       tests/model/test_model_schedule.py (12 tests, 3 planted faults), an estimate slot of 6.64 ms at the pins
       (runs/model-firmware-arithmetic.md) and a step slot of 14.4 ms at the pins (runs/tb-adapt.md). At the
       pins under TDD configuration 0 the step slots took 17.16 and 14.03 ms and the slot that checked and
       stepped 15.97 ms (adapt_event_tdd, tdd_slot_times, runs/tb-events.md), a check slot with its
       rollback 13.1 ms without TDD, and under TDD a rollback slot of 15.09 ms with the meter and of 8.87 ms
       with a confirmed pair (adapt_event_rollback_tdd and _pair, rollback_tdd_slot_times). The pair check is
       bounded in captures (at most four of the slot's own, a step only after at most one, the deciding
       capture accumulated as the main capture): 19.2 ms at worst from the frame, 18.85 ms at most in the
       model's ten-phase sweep, tests/model/test_model_pair_schedule.py (16 tests, 3 planted faults), and at
       the pins a pair check that accepted and stepped in 17.89 ms (adapt_event_tdd_pair, runs/tb-events.md).
     - fixed with both checks
   * - F3
     - A one-eclk slip whose arrival crosses a sample edge leaves the baseband link down, because only one
       arrival is accepted.
     - high
     - Every later training is released at the reference's phase and frame offset when its write phase lies
       within six VCO periods and its arrival within one sample period of the reference, and anything else
       raises the arrival alarm. Inside that window the output timing does not move.
     - tb/link slip, slipearly, slipearly3, window, window3, late, untimed and margin with their mutants
       (54 of 54). tb/top link_faults clock_slip_* (460.655 ns after a late slip) and the slip_* sweep of
       tests/cases/tb_slip.list (22 arrivals from power-on, 16 slips each, 2,827 passed and 110 failed): one- and
       two-eclk slips recover at the same output timing at every arrival, three-eclk slips stay down with the
       arrival alarm, and six-eclk moves come back one frame off with no alarm (the 110 failures). Before the
       fix 18 of 44 one-eclk slips stayed down.
     - fixed for moves within six VCO periods. A larger move needs a sample-domain reset, and a six-eclk move
       comes back one frame off (open)
   * - F4
     - First-cycle access after a link-domain or sample-domain reset was covered only by traffic checks.
     - medium
     - tb/top reset_edges sweeps the end of the bb, obs, dac and sample resets against the first transfer. It
       found a phase alarm raised on the first TRAINED cycle (the drift was judged against the old reference)
       and a capture start flagged refused that still ran. Both are fixed.
     - tb/top reset_edges (34 checks) with a planted wrong expectation in tb_negative.list.
     - fixed
   * - F5
     - With frame offset 3 the earliest accepted arrival writes 15 words before the first read, so the 16-word
       receive FIFO overflowed at every training, even at the reference arrival (tb_link_rx resets at frame
       offset 3 raised the slip alarm after each alignment).
     - high
     - Receive FIFO of 32 words. The read does not start on the pointers, so the latency does not change.
     - tb/link slipearly3 and window3 (at most 15 of 32 words)
     - fixed
   * - F6
     - The processor is released more than about 130 µs after PLL lock, so the DAC link's start-up training has
       ended before the firmware releases the converter resets. The DAC never locks, and the firmware polls its
       SPI status for good in bring-up state 4 with the PA enables low.
     - high
     - In bring-up state 4 the firmware sets CONTROL.dac_train until STATUS.dac_training shows the link's
       training and then waits for the DAC's lock, so the DAC is trained after it has left reset, whenever the
       processor starts.
     - tb/top adapt in CI releases the processor 300 µs late: bring-up reaches state 6 and the slot is
       bit-exact (4,123 DAC training frames, 27 of them from the request). The same run with the firmware
       before the change stays in state 4 (poll at 3.58 ms).
     - fixed
   * - F7
     - After a restored feedback link, the antenna that is not in the slot keeps its FW_STATUS words (frozen,
       estimate due, old estimate count) until its own next slot, so the host reads a stale state for 20 to
       30 ms.
     - low
     - The firmware writes both antennas' words at the restored-link event, as it does at the loss.
     - tb/top adapt_event_feedback_loss, feedback_thawed_both 200 µs after the restored event (runs/tb-events.md,
       70eb86d), which fails on the same tree without the rewrite
     - fixed
   * - F8
     - bb_train_req was decoded from the receiver's three-bit release state straight to its pad, so a step between
       two states that changes two bits could send the baseband a short false training request.
       The same held for STATUS.obs_train_request, and the DAC link's training status left dac_sclk through the
       OR of its three-bit tail counter, which can pulse low between two counts and clear DAC_ALIGNED.
     - medium
     - bb_train_req comes from a flop in its pad's IOLOGIC output register, STATUS takes a registered copy of
       the observation request, and the DAC link sends a training_active flop equal to tail ≠ 0 (asserted in
       simulation). The other logic in front of synchronizers is argued class by class in the clock and reset
       plan, and the crossing check fails on logic of several inputs that no argued class covers.
     - flow/crossing_check.py on the routed seeds (bb_train_req as an ioreg row, 51 of 51 inputs argued),
       tests/flow/test_crossing_check.py (unargued logic, a class without its argument and an OR that is not
       idle on one input vector each fail)
     - fixed
   * - F9
     - The instruction memory held 16,376 of its 16,384 bytes, so no fix could be made in the field without
       taking code out first.
     - medium
     - The firmware is compiled at -Os throughout (13,828 bytes, 2,556 free), and fw/image.py fails the build
       when less than 2 KB would stay free. A 24 KB memory in two arrays was tried first and is not used: with
       its upper 8 KB in row 22 the sample and baseband link clocks were lost on three of four seeds, and with
       the upper part moved router2 diverged on all four.
     - make firmware; place and route on four seeds with the -Os image
     - fixed
   * - F10
     - A JAL or JALR to a target with bit 1 set wrote its link register before the core halted, where the ISA
       raises the exception on the jump itself with no register written.
     - low
     - The register write is suppressed when the JAL target or the JALR sum has bit 1 set.
     - tb/cpu link-* (nine cases from the ISA, five of which fail on the earlier core), planted fault
       link-misaligned
     - fixed
   * - F11
     - The Sx floor of the capture checks could never fail: the capture keeps only samples whose every 256-sample
       window reaches 2\ :sup:`25`, so the 31 whole windows in the summed samples give Sx ≥ 31 · 2\ :sup:`25`,
       above the floor of 2\ :sup:`29`.
     - low
     - The Sx floor is taken out of the firmware, the model and the specification. Failure code 1 is no longer
       used.
     - tb/fw (firmware decisions equal the model's), model tests
     - fixed
   * - F12
     - Line coverage was measured on the short list, whose one slot never steps, so the meter, the check and the
       rollback were not run (meter 72.0 %).
     - low
     - make coverage runs a list that steps and checks on both antennas, and every RTL file must reach 90 % or
       have each block it misses listed with its reason (tests/cases/coverage_exceptions.tsv).
     - make coverage, tests/flow/test_line_coverage.py
     - fixed
   * - F13
     - On grade 7 sample_clk missed on two of four seeds of release 2.0 (72.92 and 86.87 MHz), and on each of
       eight runs the worst path moved to another sample-domain unit: the alarm gathering across the die, the
       capture's power compare into its result registers, the meter's control and sum write, a router detour into
       an actuator branch and reset copies across the die. One changed constant lost every grade-7 seed.
     - high
     - Signals that leave a unit are registered beside the source and again at the destination (alarms, the
       mute, bb_train_req), every sample-domain unit has its own reset copy (protection, alarm gathering, valid
       line, the pad register), the DAC link's reset tree has a hub copy and a read-side copy, the capture writes
       its results and the meter its sums from registers, and the meter's wide words load while it is idle. The
       capture acts on a window's compare and its deadline from flops, each capture y bank has its own read
       address copy, each actuator branch holds its lags and registers its index mark, and the covariance drain
       selects with a reduced, copied lane select.
     - make pnr (grade 7 and grade 8, seeds 1 to 4, the committed seed with 3 % in hand), runs/pnr-grade7-structure.md:
       runs N and R meet every clock on all eight runs, R with 18.7 % in hand on the committed seed's sample_clk
     - open: met on runs N and R, not held with one more changed constant (O one grade-7 seed of four, P′ and
       Q′ two, R′ none)
   * - F14
     - The processor's fetch loop ran in one cycle from the instruction memory through the register file and the
       branch compare back to the memory address. ctrl_clk missed on 3 of 28 grade-7 runs, and the processor
       alone reached 56.20 to 57.77 MHz on grade 7 against 61.4.
     - medium
     - Three stages with execute from an instruction register. Decode follows JAL and backward branches, the
       other path of a branch is read on the instruction memory's second port, and JALR takes one more cycle.
     - tb/cpu 152 of 152 (28 pipeline cases from the ISA), tb/fw 119 of 119, processor alone on grade 7 72.18 to
       73.45 MHz (runs/ooc-cpu-pipeline.md)
     - fixed
   * - F15
     - The slot budget came from the -O2 firmware, while the image ships at -Os. Worked out again from the
       shipped image's cycles, the pair check's slot that checks and steps took 20.77 ms under TDD configuration 0.
     - high
     - Eight small helpers of fw/wide.c at -O2 by attribute, and the wide product built in place.
     - make slot-budget: 18.29 ms with the interleaved check and 19.64 ms with the pair check on the three-stage
       core, 2,520 bytes of instruction memory free (runs/model-slot-budget-os.md); the TDD event lines at the pins
     - fixed
   * - F16
     - bb_train_req's IOLOGIC register was reset straight from the sample-domain reset, whose net ran 10.41 ns
       across the die on one run.
     - low
     - Two reset copies in a row, the second fixed beside the pad by flow/floorplan.py, which also checks its
       place in every routed run.
     - flow/floorplan.py on the routed runs of make pnr (fails on release 2.0)
     - fixed
   * - F17
     - Every make call rebuilt the firmware and so synthesized again, and make crossings placed and routed every
       run again.
     - low
     - Each stage depends on a key of its inputs' content, tool versions and settings (flow/stage_key.py).
     - tests/flow/test_stage_key.py, runs/build-stages.md
     - fixed
   * - F18
     - The train-request, hold-ack and dac-training-status classes rested on reasoning over state machines with
       no simulation behind them.
     - medium
     - tb/top/crossing_premises.sv checks each argument's premises on every source edge. It found a case the
       dac-training-status argument had missed (a sample-domain reset during a training), which the argument now
       covers.
     - make tb-crossing-premises (118 of 118) and tb-crossing-premises-negative (5 of 5)
     - fixed
   * - F19
     - A capture start into the free half while the array reads the other was refused, and a start into the half
       the array reads was neither run nor refused, because the CAPTURE_CONTROL write decided the start from the
       half of the previous write.
     - medium
     - The start is decided in the cycle after the write, from the half it writes, and a start whose unit has
       dropped its ready before taking it is flagged refused.
     - tb/top capture_half (8 checks at the pins, each failing before the fix)
     - fixed
   * - F20
     - A sample-domain reset landing just after a capture or meter run had ended on the sample side turned a run
       that missed its deadline into done, because the result words were cleared while complete was on its way.
       A read answered just before an adaptation-domain reset returned 0 without an alarm, and events raised
       just before a source-domain reset were lost from ALARM.
     - high
     - Words handed to another domain have no reset: the capture and meter settings and results, the bus
       crossing's answer, the alarm event crossings' source side, both sides of every pulse crossing, and the
       receive links' depth and write phase.
     - tb/top result_reset and reset_edges (adapt_read, adapt_event, sample_event sweeps), each failing before the
       fix; make crossings
     - fixed
   * - F21
     - At bring-up a link whose trainings arrive one sample period apart (the eye scan starting while the far end
       still sends data) never aligned, because the release was written once from the first margin alarm.
     - high
     - The host procedure and the firmware follow every margin alarm while a link has no reference. An arrival
       that alternates on every training would still not converge (README, known issues).
     - tb/top bringup_release and bringup_release_firmware at the pins, tb/fw margin-repeats cases, each failing
       on the once-only procedure or firmware
     - fixed
   * - F22
     - Lane skews under half a frame could leave no deskew start, because a lane's position includes the delay
       of its centre tap (up to about one bit).
     - medium
     - Deskew accepts lanes 0 to 8 bits after the start, and lanes 8 bits apart are ordered by where their eyes
       lie in the scan (F23).
     - tb/link skew cases (the reported set, even spreads to 7.5 UI, one lane 7.6 and 7.9 UI late, random spreads
       to 16.15 ns, and an 8.5 UI spread that must fail), make tb-link-deskew
     - fixed
   * - F23
     - A lane 16.23 ns after the others never aligned at some clock-to-data phases. When no whole eye fits in the
       scan, every run is cut off by its end, and the rounded centres of lanes 1.8 taps apart came out equal, so
       neither deskew start passed the order check. With eyes near the budget's narrowest, two whole eyes fit,
       rounding picked a different one per lane, and such lanes were sampled 9 bits apart and took data a frame
       off.
     - high
     - The order compares the runs' middles in half taps (first plus last tap), which keep a cut run's real edge.
       A later run replaces the kept one only when two taps longer, so lanes whose eyes lie slightly apart keep
       the same eye. With equal eyes the order holds up to 16.23 ns (the skew limit is set by F24).
     - tb/link skewlimit at 16,230 ps, clean and narrow (1,300 ps) eyes, the common skew on and off the tap grid,
       both receivers, and the reported sets late6, late3 and late2. The off-grid steps and late2 fail on the RTL
       before the fix. make tb-link-deskew runs all 82 steps of each sweep.
     - fixed
   * - F24
     - A lane 16.226 ns after the others, with an eye of the whole unit interval while the others have the
       budget's 1,300 ps window, or the other way round, aligned with one lane a frame apart and no alarm. The
       wide eye's run is cut off by an end of the scan and its middle lies up to 7 taps from the eye centre,
       while the narrow eye's run is whole, so the middles did not follow the 1.8-tap offset of the eyes.
     - high
     - No change to the RTL. The skew limit is 16.05 ns for every eye the budget allows: the scan model finds
       wrong orders up to 182.5 ps short of half a frame over every pair of eye widths, and the limit leaves
       43.5 ps beyond that.
     - tb/link skewmix cases at 16,050 ps (the late lane's eye narrow, clean or 1,714 ps and the others' clean or
       narrow), both receivers, on and off the tap grid, and the reported sets with the late lane at 16,050 ps.
       The skewover cases at 16,230 ps and the reported sets at 16,226 ps fail as wanted. make tb-link-deskew
       runs all 82 steps of each sweep. model/study/deskew_order.py bound over every width pair
       (runs/deskew-eye-widths.md).
     - fixed
