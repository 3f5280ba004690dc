// LVDS receive link with deterministic release into the sample domain.
// The forwarded clock drives the IDDRX2F gearing through ECLKSYNCB and CLKDIVF. link_rx_align centres,
// word-aligns and deskews the lanes on the training pattern, then writes every data frame as three sample
// words into a Gray FIFO. The first training released after a sample-domain reset sets the release phase of the
// reference-aligned frame counter, and every later training is released at that same phase when its arrival lies
// within one sample period of the first. Any alarm raises the training request.
module link_rx #(
  parameter int LANES       = 12,
  parameter int WIDTH       = LANES / 6 * 32,
  parameter int SCAN_DWELL  = 32,
  parameter bit PHASE_CHECK = 1'b1
) (
  // Pins
  input  logic                 lvds_clk,
  input  logic [LANES-1:0]     lvds_data,

  // Link domain
  input  logic                 link_rst_req,
  output logic                 link_sclk,
  output logic                 link_rst,
  output logic [7*LANES-1:0]   eye_tap,
  output logic [4*LANES-1:0]   bit_slip,

  // Sample domain
  input  logic                 sample_clk,
  input  logic                 sample_rst,
  input  logic [1:0]           frame_phase,
  input  logic [1:0]           release_phase,
  input  logic [1:0]           release_frames,
  output logic                 sample_valid,
  output logic [WIDTH-1:0]     sample_data,
  output logic                 aligned,
  output logic                 train_req,
  output logic [7:0]           alarm,
  output logic [1:0]           arrival_phase,
  output logic [4:0]           link_phase
);

  localparam logic [191:0] TRAINING_FLAT = {16'hEC92, 16'hEC94, 16'hEC98, 16'hECA2, 16'hECA4, 16'hECA8, 16'hED12, 16'hED14, 16'hED18, 16'hED24, 16'hED28, 16'hED48};

  // Clocking
  logic eclk;
  logic sclk;
  logic eclk_stop;
  logic divider_rst;
  logic hold;
  logic clock_lost;

  ECLKSYNCB edge_sync (.ECLKI(lvds_clk), .STOP(eclk_stop), .ECLKO(eclk));

  logic align_word;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(align_word), .CDIVX(sclk));

  assign link_sclk = sclk;

  reset_sync link_reset_sync (.clk(sclk), .rst_in(hold | link_rst_req), .rst_out(link_rst));

  // Link-domain reset tree
  // link_rst also goes to the status word, which pulled its synchronizer across the die, so every lane, the
  // alignment and the FIFO write side take a registered copy of it placed with them.
  logic align_rst;
  logic write_rst;

  reset_copy align_reset (.clk(sclk), .rst_in(link_rst), .rst_out(align_rst));
  reset_copy write_reset (.clk(sclk), .rst_in(link_rst), .rst_out(write_rst));

  // Local copy of the sample-domain reset for every sample-domain register of the link
  logic local_rst;

  reset_copy sample_reset (.clk(sample_clk), .rst_in(sample_rst), .rst_out(local_rst));

  // Free-running beat for the activity check
  // It has no reset, so that it runs while the domain is held, and takes its power-up value from the declaration.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] beat = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sclk) beat <= beat + 1'b1;

  link_clock_monitor monitor (
    .sample_clk(sample_clk), .sample_rst(local_rst), .reset_request(link_rst_req), .beat(beat[1]),
    .eclk_stop(eclk_stop), .divider_rst(divider_rst), .hold(hold), .lost(clock_lost)
  );

  // Lanes
  logic                 delay_load_n;
  logic [LANES-1:0]     delay_move;
  logic [2*LANES-1:0]   bit_delay;
  logic [2*LANES-1:0]   nibble_delay;
  logic [15:0]          frame [LANES];
  logic [LANES-1:0]     frame_training;
  logic [LANES-1:0]     training_early;
  logic [LANES-1:0]     repeat_error;
  logic [LANES-1:0]     stuck;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic lane_rst;

    reset_copy lane_reset (.clk(sclk), .rst_in(link_rst), .rst_out(lane_rst));

    link_rx_lane #(.TRAINING(TRAINING_FLAT[16*lane +: 16])) receiver (
      .pad(lvds_data[lane]), .eclk(eclk), .sclk(sclk), .rst(lane_rst),
      .delay_load_n(delay_load_n), .delay_move(delay_move[lane]),
      .bit_delay(bit_delay[2*lane +: 2]), .nibble_delay(nibble_delay[2*lane +: 2]),
      .frame(frame[lane]), .frame_training(frame_training[lane]), .training_early(training_early[lane]),
      .repeat_error(repeat_error[lane]), .stuck(stuck[lane])
    );
  end

  // Alignment
  logic [1:0] frame_count;
  logic       phase_valid;
  logic [4:0] phase;
  logic       retrain_link;
  logic       trained;
  logic       all_training;
  logic       take;
  logic [4:0] write_phase;
  logic       fail_link;
  logic       stuck_link;
  logic       phase_link;
  logic       training_link;

  frame_vernier vernier (
    .sample_clk(sample_clk), .sample_rst(local_rst), .frame_phase(frame_phase),
    .sclk(sclk), .rst(align_rst), .frame_count(frame_count), .phase_valid(phase_valid), .phase(phase)
  );

  link_rx_align #(.LANES(LANES), .DWELL(SCAN_DWELL), .PHASE_CHECK(PHASE_CHECK)) align (
    .sclk(sclk), .rst(align_rst), .retrain(retrain_link),
    .delay_load_n(delay_load_n), .delay_move(delay_move), .bit_delay(bit_delay),
    .nibble_delay(nibble_delay), .align_word(align_word), .frame_training(frame_training),
    .training_early(training_early), .all_training(all_training),
    .repeat_error(repeat_error),
    .stuck(stuck), .frame_count(frame_count), .phase_valid(phase_valid), .phase(phase),
    .trained(trained), .take(take), .write_phase(write_phase), .eye_tap(eye_tap), .lane_delay(bit_slip),
    .alarm_fail(fail_link), .alarm_stuck(stuck_link), .alarm_phase(phase_link),
    .alarm_training(training_link)
  );

  // Frame to sample words: s0 is written with the frame, s1 and s2 in the next two cycles.
  // The first data frame is the one that ends training, and every frame after it is written.
  // The write enable of the pointers is two LUT levels from registers (take, writing, the registered training flag
  // of all lanes, the pending flag and the FIFO's registered full flag), so it needs no pipeline stage.
  logic [WIDTH-1:0] word [3];
  logic [WIDTH-1:0] held [2];
  logic [1:0]       pending;
  logic             pending_any;
  logic             writing;
  logic             frame_write;
  logic             write;
  logic [WIDTH-1:0] write_data;
  logic             overflow;

  always_comb
    for (int slot = 0; slot < 3; slot++)
      for (int stream = 0; stream < LANES / 6; stream++)
        word[slot][32*stream +: 32] = {frame[6*stream + 2*slot], frame[6*stream + 2*slot + 1]};

  assign frame_write = take && (writing || !all_training);

  always_ff @(posedge sclk or posedge write_rst)
    if (write_rst) begin
      writing     <= 1'b0;
      pending     <= '0;
      pending_any <= 1'b0;
    end else begin
      if (!trained)         writing <= 1'b0;
      else if (frame_write) writing <= 1'b1;

      if (frame_write) begin
        pending     <= 2'd2;
        pending_any <= 1'b1;
      end else if (pending_any) begin
        pending     <= pending - 1'b1;
        pending_any <= pending != 2'd1;
      end
    end

  // The held words load in every cycle without pending words, so that their enable is one register. take comes
  // every fourth cycle and pending words last two, so a frame write never meets pending words.
  always_ff @(posedge sclk)
    if (!pending_any) begin
      held[0] <= word[1];
      held[1] <= word[2];
    end else begin
      held[0] <= held[1];
    end

  assign write      = frame_write || pending_any;
  assign write_data = pending_any ? held[0] : word[0];

`ifndef SYNTHESIS
  always_ff @(posedge sclk)
    if (!write_rst && frame_write)
      assert (!pending_any) else $error("link_rx: frame write during pending words");
`endif

  logic read;
  logic read_hold;
  logic read_done;
  logic empty;
  logic underflow;

  // The RAM is written on every take and the two words after a frame, and only the pointer waits for the training
  // flags, which come from every lane across the bank and would otherwise drive the write enable of all 32 words.
  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(5)) buffer (
    .wr_clk(sclk), .wr_rst(write_rst || !trained), .wr_slot(take || pending_any), .wr_en(write),
    .wr_data(write_data),
    .wr_full(), .wr_overflow(overflow),
    .rd_clk(sample_clk), .rd_rst(read_hold), .rd_en(read), .rd_data(sample_data),
    .rd_empty(empty), .rd_underflow(underflow)
  );

  // Link-domain events into the sample domain
  logic [4:0] link_event;
  logic [4:0] sample_event;

  assign link_event = {fail_link, training_link, phase_link, stuck_link, overflow};

  for (genvar index = 0; index < 5; index++) begin : events
    pulse_sync crossing (
      .src_clk(sclk), .src_pulse(link_event[index]),
      .dst_clk(sample_clk), .dst_pulse(sample_event[index])
    );
  end

  logic retrain;

  pulse_sync retrain_crossing (
    .src_clk(sample_clk), .src_pulse(retrain),
    .dst_clk(sclk), .dst_pulse(retrain_link)
  );

  logic trained_seen;

  sync2 trained_sync (.clk(sample_clk), .rst(local_rst), .d(trained), .q(trained_seen));

  sync2 #(.WIDTH(5)) phase_sync (.clk(sample_clk), .rst(local_rst), .d(phase), .q(link_phase));

  // Receive depth of lane 0 in bits and the write phase of the frame, both set before trained rises and steady
  // while it is high
  logic [3:0] depth;
  logic [4:0] position;

  sync2 #(.WIDTH(4)) depth_sync (.clk(sample_clk), .rst(local_rst), .d(bit_slip[3:0]), .q(depth));

  sync2 #(.WIDTH(5)) position_sync (.clk(sample_clk), .rst(local_rst), .d(write_phase), .q(position));

  // Release
  typedef enum logic [2:0] {IDLE, WAIT_DATA, RELEASE, RUN, DROP} state_t;

  state_t     state;
  state_t     next;
  logic [3:0] countdown;
  logic [3:0] delay;
  logic [1:0] ahead;
  logic [1:0] waited;
  logic [1:0] release_at;
  logic [1:0] frames_at;
  logic       reference_known;
  logic [1:0] reference_release;
  logic [1:0] reference_frames;
  logic [3:0] reference_depth;
  logic [4:0] reference_position;
  logic       outside;
  logic       untimed;
  logic       refused_margin;
  logic       refused_arrival;
  logic       link_down;
  logic       slipped;
  logic       margin_alarm;
  logic       arrival_alarm;
  logic       slip_alarm;

  // Once a reference exists, every release keeps its phase and frame offset, whatever the host writes later
  assign release_at = reference_known ? reference_release : release_phase;
  assign frames_at  = reference_known ? reference_frames : release_frames;

  // Cycles from the first visible cycle to the release phase
  assign ahead = release_at >= frame_phase ? release_at - frame_phase : release_at + 2'd3 - frame_phase;
  assign delay = 4'(ahead) + {1'b0, frames_at, 1'b0} + 4'(frames_at);

  // Window around the reference, registered from quasi-static values
  // A pipeline one frame longer keeps the arrival phase but moves the depth by nine bits or more, while a retrain
  // at the same latency moves it by six at most. A write that has moved by a sample period or more shows the
  // arrival phase of a move the other way, so the write phase may move by six VCO periods at most, which leaves
  // one for the vernier's reading and one for the pointer synchronizer.
  always_ff @(posedge sample_clk or posedge local_rst)
    if (local_rst) begin
      outside <= 1'b0;
    end else begin
      logic [3:0] depth_step;
      logic [4:0] shift;
      depth_step = depth > reference_depth ? depth - reference_depth : reference_depth - depth;
      shift      = position >= reference_position ? position - reference_position
                                                  : position + 5'd24 - reference_position;
      outside    <= depth_step >= 4'd8 || (PHASE_CHECK && shift > 5'd6 && shift < 5'd18);
    end

  // The synchronizer shows a word in the third cycle of WAIT_DATA at the earliest, and a word seen there may have
  // been written before the read side left reset, so its arrival is not known. It raises the arrival alarm rather
  // than the margin alarm, so that a host setting the release from the margin alarm does not follow it.
  assign untimed         = waited != 2'd3;
  assign refused_arrival = untimed || (reference_known && outside);
  assign refused_margin  = !reference_known && ahead != 2'd1;
  assign link_down       = !trained_seen || hold;
  assign slipped         = underflow || sample_event[0];
  assign read            = state == RUN;

  always_comb begin
    next = state;
    case (state)
      IDLE:      if (trained_seen && !hold) next = WAIT_DATA;
      // if and else rather than a conditional, which Icarus refuses between enum values
      WAIT_DATA:
        if (!empty) begin
          if (refused_arrival || refused_margin) next = DROP;
          else if (delay == 4'd0)                next = RUN;
          else                                   next = RELEASE;
        end
      RELEASE:   if (countdown == 4'd1) next = RUN;
      RUN:       if (slipped) next = DROP;
      // wait for the link domain to leave its trained state
      DROP:      if (!trained_seen) next = IDLE;
      default:   next = IDLE;
    endcase
    if (state != IDLE && state != DROP && link_down) next = IDLE;
  end

  // The FIFO read side is held in reset from a register in IDLE and DROP, and a word read in the cycle that
  // leaves RUN is dropped, as the reset clears it.
  always_ff @(posedge sample_clk or posedge local_rst)
    if (local_rst) begin
      state              <= IDLE;
      read_hold          <= 1'b1;
      read_done          <= 1'b0;
      countdown          <= '0;
      waited             <= '0;
      arrival_phase      <= '0;
      reference_known    <= 1'b0;
      reference_release  <= '0;
      reference_frames   <= '0;
      reference_depth    <= '0;
      reference_position <= '0;
      retrain            <= 1'b0;
      aligned            <= 1'b0;
    end else begin
      state         <= next;
      read_hold     <= next == IDLE || next == DROP;
      read_done     <= read && !empty && next == RUN;
      retrain       <= 1'b0;

      if (state != WAIT_DATA) waited <= '0;
      else if (untimed)       waited <= waited + 1'b1;

      case (state)
        WAIT_DATA:
          if (!empty) begin
            arrival_phase <= frame_phase;
            countdown     <= delay;
            if (refused_arrival || refused_margin) begin
              retrain <= 1'b1;
            end else if (!reference_known) begin
              reference_known    <= 1'b1;
              reference_release  <= release_phase;
              reference_frames   <= release_frames;
              reference_depth    <= depth;
              reference_position <= position;
            end
          end

        RELEASE:
          countdown <= countdown - 1'b1;

        RUN: begin
          aligned <= !slipped;
          if (slipped) retrain <= 1'b1;
        end

        default: ;
      endcase

      if (state != IDLE && state != DROP && link_down) aligned <= 1'b0;
    end

  // The alarm pulses have no reset, so that a reset in the cycle after one cannot clear it before the alarm
  // gathering has taken it. In reset the state is IDLE, so they fall at the next edge.
  initial begin
    margin_alarm  = 1'b0;
    arrival_alarm = 1'b0;
    slip_alarm    = 1'b0;
  end

  always_ff @(posedge sample_clk) begin
    arrival_alarm <= state == WAIT_DATA && !empty && refused_arrival;
    margin_alarm  <= state == WAIT_DATA && !empty && !refused_arrival && refused_margin;
    slip_alarm    <= state == RUN && slipped;
  end

  // sample_valid is a register, so no reset reaches the data path combinationally
  assign sample_valid = read_done;

  assign train_req = !(trained_seen && (state == WAIT_DATA || state == RELEASE || state == RUN));

  assign alarm = {sample_event[4], clock_lost, sample_event[3], sample_event[2], sample_event[1],
                  slip_alarm, arrival_alarm, margin_alarm};

endmodule
