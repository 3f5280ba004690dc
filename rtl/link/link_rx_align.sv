// Receive alignment in the link clock domain.
// Every lane's input delay is swept over all 128 taps while the transmitter sends training, and each lane is
// set to the middle of its widest error-free run, where a later run must be two taps wider to be taken. A
// per-lane bit and nibble delay is then stepped until the lane's own training word appears at a fixed frame
// counter phase, and the lanes are delayed to the latest one, which gives the frame boundary. Data frames are
// passed on from the first non-training frame; lost activity, a moved frame phase or a reappearing training
// frame restart it.
module link_rx_align #(
  parameter int LANES      = 12,
  parameter int SETTLE     = 8,
  parameter int DWELL      = 32,
  parameter int MIN_EYE    = 16,
  parameter bit PHASE_CHECK = 1'b1
) (
  input  logic               sclk,
  input  logic               rst,
  input  logic               retrain,

  // Lanes
  output logic               delay_load_n,
  output logic [LANES-1:0]   delay_move,
  output logic [2*LANES-1:0] bit_delay,
  output logic [2*LANES-1:0] nibble_delay,
  input  logic [LANES-1:0]   frame_training,
  input  logic [LANES-1:0]   training_early,
  input  logic [LANES-1:0]   repeat_error,
  input  logic [LANES-1:0]   stuck,

  // Frame counter and its phase against the reference
  output logic [1:0]         frame_count,
  input  logic               phase_valid,
  input  logic [4:0]         phase,

  // Divider word alignment
  output logic               align_word,

  // State
  output logic               trained,
  output logic               all_training,
  output logic               take,
  output logic [4:0]         write_phase,
  output logic [7*LANES-1:0] eye_tap,
  output logic [4*LANES-1:0] lane_delay,

  // Alarm pulses
  output logic               alarm_fail,
  output logic               alarm_stuck,
  output logic               alarm_phase,
  output logic               alarm_training
);

  typedef enum logic [3:0] {
    SCAN_START, SCAN_SETTLE, SCAN_DWELL, SCAN_NEXT, CENTRE_LOAD, CENTRE_STEP,
    SLIP, DESKEW, WORD_SLIP, VERIFY, TRAINED, RUN, FAIL
  } state_t;

  state_t state;

  logic [7:0]  timer;
  logic [6:0]  tap;
  logic [1:0]  take_phase;
  logic [3:0]  start;
  logic [4:0]  checks;
  logic [4:0]  phase_reference;
  logic [4:0]  reference_above;
  logic [4:0]  reference_below;
  logic [1:0]  word_slips;

  logic [LANES-1:0] lane_error;
  logic [LANES-1:0] found;
  logic [6:0]  run_length [LANES];
  logic [LANES-1:0] run_longer;
  logic [LANES-1:0] leading;
  logic [6:0]  best_length [LANES];
  logic [6:0]  best_end [LANES];
  logic [7:0]  middle [LANES];
  logic [3:0]  position [LANES];

  logic all_found;
  logic eye_too_small;
  logic start_fits;

  // Training flags of every lane, registered from the lanes' early flags
  // The flags come from the whole bank, so the sequencer and the receive FIFO's write enable see one register in
  // place of an AND over twelve lanes. found changes only on a slip check and on entering SLIP, never in the cycle
  // before a check, so all_found equals the AND of the present found and training flags in every check cycle.
  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      all_training <= 1'b0;
      all_found    <= 1'b0;
    end else begin
      all_training <= &training_early;
      all_found    <= &(found | training_early);
    end

  // Frame counter
  always_ff @(posedge sclk or posedge rst)
    if (rst) frame_count <= '0;
    else     frame_count <= frame_count + 1'b1;

  // Take is registered one cycle ahead to keep the state decode off the receive FIFO's write path. It misses
  // the take of the cycle that enters TRAINED, which still carries training, and may follow RUN by one cycle,
  // when the buffer is already being dropped.
  always_ff @(posedge sclk or posedge rst)
    if (rst) take <= 1'b0;
    else     take <= (state == TRAINED || state == RUN) && frame_count + 1'b1 == take_phase;

  // Time of the frame write against the reference frame, in VCO periods modulo a frame. The vernier gives the
  // phase of frame count 0 and every take step is one sclk (six VCO periods) later. It is written in the first
  // cycle of TRAINED, with trained, and has no reset, so that a link reset does not change it while the sample
  // side may still see trained.
  initial write_phase = '0;

  always_ff @(posedge sclk)
    if (state == TRAINED && !trained) begin
      logic [5:0] sum;
      // Six per take step as two shifted copies, because synthesis maps a product to a MULT18X18D
      sum         = 6'(phase_reference) + {2'b00, take_phase, 2'b00} + {3'b000, take_phase, 1'b0};
      write_phase <= sum >= 6'd24 ? 5'(sum - 6'd24) : 5'(sum);
    end

  // Lane groups of three, for the flags that gather every lane
  localparam int GROUPS = (LANES + 2) / 3;

  // Deskew start candidate: every lane lies at most eight bits after it, and one lane sits on it
  logic [GROUPS-1:0] group_covered;
  logic [GROUPS-1:0] group_on;
  logic [GROUPS-1:0] group_far;
  logic [LANES-1:0]  edge_lane;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      group_covered <= '0;
      group_on      <= '0;
      group_far     <= '0;
      edge_lane     <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        logic covered;
        logic on;
        logic far;
        covered = 1'b1;
        on      = 1'b0;
        far     = 1'b0;
        for (int lane = 3 * group; lane < 3 * group + 3; lane++)
          if (lane < LANES) begin
            logic [3:0] offset;
            logic       whole;
            offset          = position[lane] - start;
            whole           = offset[2:0] == 3'd0;
            covered         = covered && (!offset[3] || whole);
            on              = on || (whole && position[lane][3] == start[3]);
            far             = far || (whole && position[lane][3] != start[3]);
            edge_lane[lane] <= whole;
          end
        group_covered[group] <= covered;
        group_on[group]      <= on;
        group_far[group]     <= far;
      end
    end

  assign start_fits = &group_covered && |group_on;

  // Deskew centre order
  // A lane's position includes the DELAYF delay of its centre, so lanes less than eight bits apart at the pins
  // can lie eight bits apart, and then both clusters fit a start. At the eye centre the pin arrival plus the
  // centre delay is a whole number of bits, so of two lanes eight bits apart the later one (on the start) has
  // its eye later in the scan whenever their skew at the pins is under eight bits. A start with a lane eight bits
  // after it is taken only when every lane on it has a larger middle than every lane eight bits after it, which
  // at most one of the two starts can meet.
  // The middle is the sum of the run's first and last taps, in half taps. A run cut off by the end of the scan
  // keeps its one real edge in the sum, so an eye one tap later gives a larger middle, whether its run is whole
  // or cut.
  // The order holds when some value lies at or above every middle eight bits on and below every middle on the
  // start. The order check sweeps the timer over 0 to 250 and reads the centring's compare behind, which takes
  // the timer in place of the tap while ordering. A middle is at most 255 - MIN_EYE. edge_lane marks the lanes
  // on the start or eight bits after it, and position bit 3 against start bit 3 tells the two apart.
  if (MIN_EYE < 4) begin : min_eye_check
    $error("link_rx_align: the order check needs MIN_EYE of at least 4");
  end

  logic [LANES-1:0]  behind;
  logic              ordering;
  logic [GROUPS-1:0] group_split;
  logic              ordered;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      group_split <= '0;
      ordered     <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        logic split;
        split = 1'b1;
        for (int lane = 3 * group; lane < 3 * group + 3; lane++)
          if (lane < LANES)
            split = split && (!edge_lane[lane] || (position[lane][3] ^ start[3] ^ behind[lane]));
        group_split[group] <= split;
      end
      ordered <= ordering && (ordered || &group_split);
    end

  // Narrow eye per lane and per group
  // eye_small follows best_length < MIN_EYE, so it changes only where best_length does. run_short is registered
  // from run_length, which stands still for the SETTLE + DWELL cycles before each SCAN_NEXT. The group flags take
  // the new eye_small values, because CENTRE_LOAD follows the last SCAN_NEXT directly.
  logic [LANES-1:0]  eye_small;
  logic [LANES-1:0]  run_short;
  logic [GROUPS-1:0] group_narrow;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      eye_small    <= {LANES{7'(MIN_EYE) != 7'd0}};
      run_short    <= {LANES{7'd1 < 7'(MIN_EYE)}};
      group_narrow <= {GROUPS{7'(MIN_EYE) != 7'd0}};
    end else begin
      logic [LANES-1:0] small_next;
      for (int lane = 0; lane < LANES; lane++) begin
        run_short[lane] <= 7'(run_length[lane] + 1'b1) < 7'(MIN_EYE);
        if (state == SCAN_START)
          small_next[lane] = 7'(MIN_EYE) != 7'd0;
        else if (state == SCAN_NEXT && !lane_error[lane] && run_longer[lane])
          small_next[lane] = run_short[lane];
        else
          small_next[lane] = eye_small[lane];
      end
      eye_small <= small_next;
      for (int group = 0; group < GROUPS; group++) begin
        logic narrow;
        narrow = 1'b0;
        for (int lane = 3 * group; lane < 3 * group + 3; lane++)
          if (lane < LANES) narrow = narrow || small_next[lane];
        group_narrow[group] <= narrow;
      end
    end

  assign eye_too_small = |group_narrow;

  // Eye scan compare, registered
  // The run that holds the best (leading) goes on growing it, and a later run takes over only when it is two
  // taps longer. Whole eyes differ by a tap of rounding, so a lane keeps the first of two whole eyes, and a lane
  // whose eyes lie a little later in the scan never takes a later eye than one whose eyes lie earlier. Lanes
  // under eight bits apart at the pins then never sample nine bits apart. Lengths and leading change only in
  // SCAN_NEXT, which comes at least SETTLE + DWELL cycles after the one before. 127 is the length's wrap.
  always_ff @(posedge sclk or posedge rst)
    if (rst) run_longer <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        run_longer[lane] <= (leading[lane] || run_length[lane] > best_length[lane]) && run_length[lane] != 7'd127;

  // Fault flags and check events, registered to keep the comparisons out of the sequencer's paths
  // Each check event is computed one cycle early and carries its own state condition: its state is left only
  // through the event itself, which cannot come in two cycles running, or through retrain. The sequencer
  // therefore acts on the event alone.
  logic lane_stuck;
  logic phase_moved;
  logic fits;
  logic slip_due;
  logic spanning;
  logic order_due;
  logic deskew_order;
  logic deskew_next;
  logic deskew_slip;
  logic deskew_done;
  logic deskew_failed;
  logic verify_due;
  logic centre_end;
  logic checks_three;
  logic checks_full;
  logic tap_end;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      verify_due    <= 1'b0;
      centre_end    <= 1'b0;
      checks_three  <= 1'b0;
      checks_full   <= 1'b0;
      tap_end       <= 1'b0;
      behind        <= '0;
      lane_stuck    <= 1'b0;
      phase_moved   <= 1'b0;
      fits          <= 1'b0;
      slip_due      <= 1'b0;
      spanning      <= 1'b0;
      order_due     <= 1'b0;
      deskew_order  <= 1'b0;
      deskew_next   <= 1'b0;
      deskew_slip   <= 1'b0;
      deskew_done   <= 1'b0;
      deskew_failed <= 1'b0;
    end else begin
      logic deciding;
      logic ordered_now;
      logic taken;
      lane_stuck  <= |stuck;
      // A drift of more than one VCO period either way, modulo the 24 of a frame, as three equality compares with
      // the reference and its neighbours, which VERIFY writes together. Only from the first cycle after VERIFY,
      // because VERIFY writes the reference on the edge that enters TRAINED.
      phase_moved <= PHASE_CHECK && phase_valid && (state == TRAINED || state == RUN) && phase != phase_reference &&
                     phase != reference_above && phase != reference_below;
      fits        <= start_fits;
      spanning    <= |group_far;
      // Slip check: the timer only restarts on a check
      slip_due    <= state == SLIP && !retrain && timer >= 8'd14 && frame_count == 2'd2;
      // Deskew outcome: fits and spanning hold their values from count 2 of a candidate, because start changes
      // only after count 3 or after the order check. The order check restarts the timer, and at count 253 ordered
      // has taken the compares of counts 0 to 250.
      deciding      = state == DESKEW && !retrain && !ordering && timer[1:0] == 2'd2;
      order_due     <= state == DESKEW && !retrain && ordering && timer == 8'd252;
      ordered_now   = order_due && !retrain;
      taken         = (deciding && fits && !spanning) || (ordered_now && ordered);
      deskew_order  <= deciding && fits && spanning;
      deskew_next   <= ordered_now && !ordered && start != 4'd15;
      deskew_slip   <= taken && !start[1] && word_slips != 2'd2;
      deskew_done   <= taken && !(!start[1] && word_slips != 2'd2);
      deskew_failed <= ((deciding && !fits) || (ordered_now && !ordered)) && start == 4'd15;
      // Verify check: VERIFY never restarts the timer, and it ends long before the timer could wrap
      verify_due    <= state == VERIFY && !retrain && 2'(frame_count + 1'b1) == take_phase && timer >= 8'd15 &&
                       timer != 8'd255;
      // Last centring step: tap and timer[0] stay put in the cycle before an odd timer
      centre_end    <= state == CENTRE_STEP && !retrain && !timer[0] && tap == 7'd127;
      // checks and tap change at least two cycles before the cycles that test them
      checks_three  <= checks == 5'd3;
      checks_full   <= checks == 5'd16;
      tap_end       <= tap == 7'd127;
      // A centring step is taken on odd timer values, and tap moves only on them, so the compare is made in the
      // even cycle before. The centre is the middle's half rounded down.
      for (int lane = 0; lane < LANES; lane++)
        behind[lane] <= (ordering ? timer : {tap, 1'b1}) < middle[lane];
    end

  // Receive depth per lane, read in the sample domain while trained is seen there. Like write_phase it has no
  // reset and changes only at the end of a deskew, long before trained rises again.
  initial lane_delay = '0;

  always_ff @(posedge sclk)
    if (deskew_done)
      for (int lane = 0; lane < LANES; lane++) lane_delay[4*lane +: 4] <= position[lane] - start + {2'b00, start[1:0]};

  // Sequencer
  // The timer's compares are registered from the timer, each valid in the state that reads it. The timer is held
  // at zero in TRAINED and RUN, which do not read it and restart it on every way out.
  logic timer_settle;
  logic timer_dwell;
  logic word_done;
  logic timer_hold;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      state           <= SCAN_START;
      timer           <= '0;
      timer_settle    <= 8'(SETTLE) == 8'd0;
      timer_dwell     <= 8'(DWELL) == 8'd0;
      word_done       <= 1'b0;
      timer_hold      <= 1'b0;
      tap             <= '0;
      take_phase      <= '0;
      start           <= '0;
      checks          <= '0;
      phase_reference <= '0;
      reference_above <= 5'd1;
      reference_below <= 5'd23;
      word_slips      <= '0;
      ordering        <= 1'b0;
      leading         <= '0;
      align_word      <= 1'b0;
      lane_error      <= '0;
      found           <= '0;
      delay_load_n    <= 1'b0;
      delay_move      <= '0;
      bit_delay       <= '0;
      nibble_delay    <= '0;
      trained         <= 1'b0;
      alarm_fail      <= 1'b0;
      alarm_stuck     <= 1'b0;
      alarm_phase     <= 1'b0;
      alarm_training  <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        run_length[lane]  <= '0;
        best_length[lane] <= '0;
        best_end[lane]    <= '0;
        middle[lane]      <= '0;
        position[lane]    <= '0;
      end
    end else begin
      logic [7:0] timer_next;

      delay_move     <= '0;
      align_word     <= 1'b0;
      alarm_fail     <= 1'b0;
      alarm_stuck    <= 1'b0;
      alarm_phase    <= 1'b0;
      alarm_training <= 1'b0;
      timer_next     = timer + 1'b1;

      case (state)
        // Eye scan
        SCAN_START: begin
          delay_load_n <= 1'b0;
          bit_delay    <= '0;
          nibble_delay <= '0;
          trained      <= 1'b0;
          tap          <= '0;
          timer_next   = '0;
          word_slips   <= '0;
          leading      <= '0;
          for (int lane = 0; lane < LANES; lane++) begin
            run_length[lane]  <= '0;
            best_length[lane] <= '0;
            best_end[lane]    <= '0;
          end
          state <= SCAN_SETTLE;
        end

        SCAN_SETTLE: begin
          delay_load_n <= 1'b1;
          lane_error   <= '0;
          if (timer_settle) begin
            timer_next = '0;
            state <= SCAN_DWELL;
          end
        end

        SCAN_DWELL: begin
          lane_error <= lane_error | repeat_error;
          if (timer_dwell) state <= SCAN_NEXT;
        end

        SCAN_NEXT: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_error[lane]) begin
              run_length[lane] <= '0;
              leading[lane]    <= 1'b0;
            end else begin
              run_length[lane] <= run_length[lane] + 1'b1;
              if (run_longer[lane]) begin
                leading[lane]     <= 1'b1;
                best_length[lane] <= run_length[lane] + 1'b1;
                best_end[lane]    <= tap;
              end
            end
          end
          timer_next = '0;
          if (tap_end) begin
            state <= CENTRE_LOAD;
          end else begin
            tap        <= tap + 1'b1;
            delay_move <= '1;
            state      <= SCAN_SETTLE;
          end
        end

        // Move every lane to the middle of its widest run
        CENTRE_LOAD: begin
          for (int lane = 0; lane < LANES; lane++)
            middle[lane] <= {best_end[lane], 1'b0} - {1'b0, best_length[lane]} + 8'd1;
          delay_load_n <= 1'b0;
          tap          <= '0;
          timer_next   = '0;
          if (eye_too_small) begin
            alarm_fail <= 1'b1;
            state      <= FAIL;
          end else begin
            state <= CENTRE_STEP;
          end
        end

        CENTRE_STEP: begin
          delay_load_n <= 1'b1;
          if (timer[0]) begin
            delay_move <= behind;
            tap        <= tap + 1'b1;
          end
          if (centre_end) state <= SLIP;
        end

        // Bit and nibble slip until each lane shows its training word at frame count 3
        SLIP: begin
          for (int lane = 0; lane < LANES; lane++) begin
            bit_delay[2*lane +: 2]    <= position[lane][1:0];
            nibble_delay[2*lane +: 2] <= position[lane][3:2];
          end
          if (slip_due) begin
            if (all_found)        state <= DESKEW;
            else if (checks_full) state <= FAIL;
          end
        end

        // Delay every lane to the latest one
        // Each candidate start takes four cycles, so that its check passes two register stages, and 255 more
        // when its centre order is checked. tap stays at 0, so the compares that reach ordered before the
        // sweep's own are those of value 0. The earliest lane must need two or three bits of delay. With zero or
        // one the divider has started on the other eclk edge, which would take every frame two bits earlier than
        // after another reset, so the divider is held for one eclk cycle by ALIGNWD and the slip search runs
        // again.
        DESKEW: begin
          tap <= '0;
          if (deskew_failed)           state <= FAIL;
          else if (deskew_slip)        state <= WORD_SLIP;
          else if (deskew_done)        state <= VERIFY;
          else if (deskew_next)        start <= start + 1'b1;
          else if (!ordering && !deskew_order && timer[1:0] == 2'd3) start <= start + 1'b1;
        end

        WORD_SLIP:
          if (word_done) state <= SLIP;

        VERIFY:
          if (verify_due) begin
            if (!all_training)     state <= FAIL;
            else if (checks_three) state <= TRAINED;
          end

        // Wait for the first data frame
        TRAINED: begin
          trained    <= 1'b1;
          timer_next = '0;
          if (take && !all_training) state <= RUN;
        end

        RUN: begin
          timer_next = '0;
          if (take && all_training) begin
            alarm_training <= 1'b1;
            state          <= FAIL;
          end
        end

        // Hold off before the next scan
        FAIL: begin
          trained <= 1'b0;
          if (timer_hold) state <= SCAN_START;
        end

        default: state <= SCAN_START;
      endcase

      // Check events
      // Only the state changes are made in the case above, where each event is decoded with its own state. The
      // other registers take the events alone.
      // The slip search starts after centring and after each word slip
      if (centre_end || word_done) begin
        timer_next = '0;
        checks <= '0;
        found  <= '0;
        for (int lane = 0; lane < LANES; lane++) position[lane] <= '0;
      end

      if (slip_due) begin
        timer_next = '0;
        checks <= checks + 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (frame_training[lane]) found[lane]    <= 1'b1;
          else                      position[lane] <= position[lane] + 1'b1;
        if (all_found)        start      <= '0;
        else if (checks_full) alarm_fail <= 1'b1;
      end

      if (deskew_order || deskew_next) begin
        ordering   <= deskew_order;
        timer_next = '0;
      end

      if (deskew_slip) begin
        align_word <= 1'b1;
        word_slips <= word_slips + 1'b1;
        timer_next = '0;
      end

      if (deskew_done) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [3:0] total;
          total = position[lane] - start + {2'b00, start[1:0]};
          bit_delay[2*lane +: 2]    <= total[1:0];
          nibble_delay[2*lane +: 2] <= total[3:2];
        end
        take_phase <= 2'd3 - start[3:2];
        timer_next = '0;
        checks     <= '0;
      end

      // The order check ends next to the timer's wrap, so a failure restarts the timer to hold the full 256
      // cycles
      if (deskew_failed) begin
        alarm_fail <= 1'b1;
        timer_next = '0;
      end

      if (verify_due) begin
        if (!all_training) alarm_fail <= 1'b1;
        checks <= checks + 1'b1;
        if (checks_three && all_training) begin
          phase_reference <= phase;
          reference_above <= phase == 5'd23 ? 5'd0 : phase + 1'b1;
          reference_below <= phase == 5'd0 ? 5'd23 : phase - 1'b1;
        end
      end

      // Faults while aligned
      if (state == TRAINED || state == RUN) begin
        if (lane_stuck) begin
          alarm_stuck <= 1'b1;
          state       <= FAIL;
        end else if (phase_moved) begin
          alarm_phase <= 1'b1;
          state       <= FAIL;
        end
      end

      if (state != DESKEW) ordering <= 1'b0;

      if (retrain) begin
        trained <= 1'b0;
        state   <= SCAN_START;
      end

      timer        <= timer_next;
      timer_settle <= state == SCAN_SETTLE ? timer == 8'(SETTLE - 1) : 8'(SETTLE) == 8'd0;
      timer_dwell  <= state == SCAN_DWELL ? timer == 8'(DWELL - 1) : 8'(DWELL) == 8'd0;
      word_done    <= state == WORD_SLIP && !retrain && timer == 8'd14;
      timer_hold   <= timer == 8'd254 && !(state == TRAINED || state == RUN);
    end

  always_comb
    for (int lane = 0; lane < LANES; lane++) eye_tap[7*lane +: 7] = middle[lane][7:1];

`ifndef SYNTHESIS
  // The registered flags against the expressions they replace
  logic checked;
  logic moved_expected;
  logic [LANES-1:0] covered_model;
  logic [LANES-1:0] on_model;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      checked        <= 1'b0;
      moved_expected <= 1'b0;
      covered_model  <= '0;
      on_model       <= '0;
    end else begin
      logic [4:0] drift;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] offset;
        offset              = position[lane] - start;
        covered_model[lane] <= offset <= 4'd8;
        on_model[lane]      <= offset == 4'd0;
      end
      drift          = phase >= phase_reference ? phase - phase_reference : phase + 5'd24 - phase_reference;
      moved_expected <= PHASE_CHECK && phase_valid && (state == TRAINED || state == RUN) && drift > 5'd1 &&
                        drift < 5'd23;
      checked        <= 1'b1;
      if (phase_valid)
        assert (phase < 5'd24) else $error("link_rx_align: vernier phase %0d", phase);
      assert (phase_moved == moved_expected)
        else $error("link_rx_align: phase_moved %b at phase %0d against %0d", phase_moved, phase, phase_reference);
      if (checked)
        assert (all_training == &frame_training)
          else $error("link_rx_align: all_training %b for training flags %b", all_training, frame_training);
      if (slip_due)
        assert (all_found == &(found | frame_training))
          else $error("link_rx_align: all_found %b for found %b and training flags %b", all_found, found,
                      frame_training);
      assert (slip_due == (state == SLIP && timer >= 8'd15 && frame_count == 2'd3))
        else $error("link_rx_align: slip_due %b in state %s at frame count %0d, timer %0d", slip_due, state.name(),
                    frame_count, timer);
      if (state == DESKEW && !ordering && timer[1:0] == 2'd3)
        assert ({deskew_order, deskew_next, deskew_slip, deskew_done, deskew_failed} ==
                {fits && spanning, 1'b0, fits && !spanning && !start[1] && word_slips != 2'd2,
                 fits && !spanning && !(!start[1] && word_slips != 2'd2), !fits && start == 4'd15})
          else $error("link_rx_align: deskew events %b%b%b%b%b at start %0d", deskew_order, deskew_next,
                      deskew_slip, deskew_done, deskew_failed, start);
      else if (state == DESKEW && ordering && timer == 8'd254)
        assert ({deskew_order, deskew_next, deskew_slip, deskew_done, deskew_failed} ==
                {1'b0, !ordered && start != 4'd15, ordered && !start[1] && word_slips != 2'd2,
                 ordered && !(!start[1] && word_slips != 2'd2), !ordered && start == 4'd15})
          else $error("link_rx_align: deskew order events %b%b%b%b%b at start %0d", deskew_order, deskew_next,
                      deskew_slip, deskew_done, deskew_failed, start);
      else
        assert ({deskew_order, deskew_next, deskew_slip, deskew_done, deskew_failed} == 5'b00000)
          else $error("link_rx_align: deskew events %b%b%b%b%b in state %s at timer %0d", deskew_order,
                      deskew_next, deskew_slip, deskew_done, deskew_failed, state.name(), timer);
      if (state == DESKEW && ordering) begin
        assert (fits && spanning) else $error("link_rx_align: order check at start %0d, which does not fit", start);
        assert (timer <= 8'd254 && tap == 7'd0)
          else $error("link_rx_align: order check at tap %0d, timer %0d", tap, timer);
      end
      assert (verify_due == (state == VERIFY && frame_count == take_phase && timer >= 8'd16))
        else $error("link_rx_align: verify_due %b in state %s at frame count %0d, timer %0d", verify_due,
                    state.name(), frame_count, timer);
      assert (centre_end == (state == CENTRE_STEP && timer[0] && tap == 7'd127))
        else $error("link_rx_align: centre_end %b in state %s at tap %0d, timer %0d", centre_end, state.name(), tap,
                    timer);
      if (state == CENTRE_STEP && timer[0])
        for (int lane = 0; lane < LANES; lane++)
          assert (behind[lane] == (tap < middle[lane][7:1]))
            else $error("link_rx_align: lane %0d behind %b at tap %0d, middle %0d", lane, behind[lane], tap,
                        middle[lane]);
      if (slip_due || verify_due)
        assert (checks_three == (checks == 5'd3) && checks_full == (checks == 5'd16))
          else $error("link_rx_align: check flags %b%b for %0d checks", checks_three, checks_full, checks);
      if (state == SCAN_NEXT)
        assert (tap_end == (tap == 7'd127)) else $error("link_rx_align: tap_end %b at tap %0d", tap_end, tap);
      if (state == SCAN_SETTLE)
        assert (timer_settle == (timer == 8'(SETTLE))) else $error("link_rx_align: timer_settle %b at %0d",
                                                                   timer_settle, timer);
      if (state == SCAN_DWELL)
        assert (timer_dwell == (timer == 8'(DWELL))) else $error("link_rx_align: timer_dwell %b at %0d",
                                                                 timer_dwell, timer);
      if (state == FAIL)
        assert (timer_hold == (timer == 8'd255)) else $error("link_rx_align: timer_hold %b at %0d", timer_hold,
                                                             timer);
      assert (word_done == (state == WORD_SLIP && timer == 8'd15))
        else $error("link_rx_align: word_done %b in state %s at timer %0d", word_done, state.name(), timer);
      assert (eye_too_small == |eye_small)
        else $error("link_rx_align: eye_too_small %b for narrow lanes %b", eye_too_small, eye_small);
      if (checked)
        assert (start_fits == (&covered_model && |on_model))
          else $error("link_rx_align: start_fits %b at start %0d", start_fits, start);
      // The candidate's outcome against a direct check of every lane pair, and the start eight bits on, which
      // must never be taken as well
      if (state == DESKEW && (ordering ? timer == 8'd253 : timer[1:0] == 2'd2 && !(fits && spanning))) begin
        logic taken [2];
        for (int side = 0; side < 2; side++) begin
          logic [3:0] base;
          logic       covered_all;
          logic       on_any;
          logic       order;
          base        = start + 4'(8 * side);
          covered_all = 1'b1;
          on_any      = 1'b0;
          order       = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            covered_all = covered_all && 4'(position[lane] - base) <= 4'd8;
            on_any      = on_any || position[lane] == base;
            for (int other = 0; other < LANES; other++)
              if (position[lane] == base && 4'(position[other] - base) == 4'd8 && middle[lane] <= middle[other])
                order = 1'b0;
          end
          taken[side] = covered_all && on_any && order;
        end
        assert ((ordering ? ordered : fits) == taken[0])
          else $error("link_rx_align: deskew start %0d taken %b, expected %b", start, ordering ? ordered : fits,
                      taken[0]);
        assert (!(taken[0] && taken[1])) else $error("link_rx_align: deskew starts %0d and %0d both taken", start,
                                                     4'(start + 4'd8));
      end
      if (state == SCAN_NEXT)
        for (int lane = 0; lane < LANES; lane++)
          assert (run_short[lane] == (7'(run_length[lane] + 1'b1) < 7'(MIN_EYE)))
            else $error("link_rx_align: lane %0d run_short %b for run %0d", lane, run_short[lane], run_length[lane]);
      for (int lane = 0; lane < LANES; lane++)
        assert (eye_small[lane] == (best_length[lane] < 7'(MIN_EYE)))
          else $error("link_rx_align: lane %0d eye_small %b at best length %0d", lane, eye_small[lane],
                      best_length[lane]);
      if (state == SCAN_NEXT)
        for (int lane = 0; lane < LANES; lane++)
          assert (run_longer[lane] == ((leading[lane] || 8'(run_length[lane]) + 8'd1 >= 8'(best_length[lane]) + 8'd2)
                                       && run_length[lane] != 7'd127))
            else $error("link_rx_align: lane %0d run_longer %b for run %0d, best %0d", lane, run_longer[lane],
                        run_length[lane], best_length[lane]);
      // A leading run is the best so far
      if (state == SCAN_NEXT)
        for (int lane = 0; lane < LANES; lane++)
          if (leading[lane])
            assert (run_length[lane] == best_length[lane] && best_end[lane] == 7'(tap - 1'b1))
              else $error("link_rx_align: lane %0d leading with run %0d, best %0d ending at %0d", lane,
                          run_length[lane], best_length[lane], best_end[lane]);
    end
`endif

endmodule
