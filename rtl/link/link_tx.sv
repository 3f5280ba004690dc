// LVDS transmit link with frames tied to the reference.
// ECLKSYNCB and CLKDIVF are restarted at a fixed frame phase, and the divider's start edge is then
// checked by sampling a sample-domain frame strobe with dac_sclk on a timed path. ALIGNWD is pulsed until
// the strobe is seen in STROBE_HITS consecutive cycles, and the DAC frame counter starts on that strobe.
// Samples cross in a Gray FIFO that carries only data; the read side reads three words per frame from a
// fixed frame after the first write, so the latency does not depend on the pointer synchronizers.
module link_tx #(
  parameter int LANES        = 12,
  parameter int STROBE_HITS  = 2,
  parameter int TRAIN_FRAMES = 4096
) (
  // Clock from the PLL
  input  logic                 dac_eclk,

  // Link domain
  input  logic                 link_rst_req,
  output logic                 dac_sclk,
  output logic                 dac_rst,

  // Sample domain
  input  logic                 sample_clk,
  input  logic                 sample_rst,
  input  logic [1:0]           frame_phase,
  input  logic [63:0]          sample_data,
  input  logic                 mute,
  input  logic                 train_req,
  output logic                 ready,
  output logic                 dac_training,
  output logic [1:0]           alarm,
  output logic [3:0]           align_count,

  // Pins
  output logic                 lvds_clk,
  output logic [LANES-1:0]     lvds_data
);

  localparam logic [191:0] TRAINING_FLAT = {16'hEC92, 16'hEC94, 16'hEC98, 16'hECA2, 16'hECA4, 16'hECA8, 16'hED12, 16'hED14, 16'hED18, 16'hED24, 16'hED28, 16'hED48};

  // Clock start at a fixed frame phase
  logic eclk;
  logic eclk_stop;
  logic divider_rst;
  logic align_word;
  logic hold;
  logic request_seen;
  logic [1:0] start_step;

  ECLKSYNCB edge_sync (.ECLKI(dac_eclk), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(align_word), .CDIVX(dac_sclk));

  // Local copy of the sample-domain reset for every sample-domain register of the link
  logic local_rst;

  reset_copy sample_reset (.clk(sample_clk), .rst_in(sample_rst), .rst_out(local_rst));

  sync2 #(.RESET_VALUE(1'b1)) request_sync (
    .clk(sample_clk), .rst(local_rst), .d(link_rst_req), .q(request_seen)
  );

  // Divider reset is released on one frame_phase 0 cycle and the edge clock on the next
  always_ff @(posedge sample_clk or posedge local_rst)
    if (local_rst) begin
      start_step  <= '0;
      eclk_stop   <= 1'b1;
      divider_rst <= 1'b1;
      hold        <= 1'b1;
    end else if (request_seen) begin
      start_step  <= '0;
      eclk_stop   <= 1'b1;
      divider_rst <= 1'b1;
      hold        <= 1'b1;
    end else if (frame_phase == 2'd0 && start_step != 2'd3) begin
      start_step  <= start_step + 1'b1;
      divider_rst <= 1'b0;
      eclk_stop   <= start_step == 2'd0;
      hold        <= start_step != 2'd2;
    end

  // Link-domain reset tree. The synchronizer output drives only registered copies, all asserted with it: a hub
  // copy, and behind the hub, released on the same later edge, one for the control logic, one for the strobe
  // capture and the FIFO read side, one for the divider alignment, one for each pair of lanes with its output
  // cells, one for the clock lane, and the exported copy for the status crossing at the control registers. The
  // training request's synchronizer, which the placer pulls towards its source in the other domain, has a copy
  // of its own taken from the synchronizer and not the hub, so that neither the control copy nor the hub is
  // pulled back from the DAC. That copy is released one edge before the others; the request it synchronizes is
  // read only by the training logic, which the control copy holds in reset for that edge. Shared, the control
  // copy sat at (49,40) and reached the training request at (68,53) in 10.20 ns and the status crossings at
  // (115,76) in 6.37 ns; a hub that fed the request's copy sat at (44,45), 7.36 ns from the lane copies; and
  // the control copy reached the divider alignment at (115,79) in 7.56 ns.
  // On the routed die one net from the synchronizer to about 400 loads out to the output cells took 8.2 to
  // 10.5 ns of the 8.14 ns period.
  localparam int LaneGroups = (LANES + 1) / 2;

  logic                  tx_rst_root;
  logic                  tx_rst_hub;
  logic                  tx_rst;
  logic                  request_rst;
  logic                  read_rst;
  logic                  align_rst;
  logic [LaneGroups-1:0] lane_rst;
  logic                  clock_lane_rst;

  // The synchronizer is placed towards its sources in the other domains, so one hub copy takes the run to the
  // copies at the DAC with a cycle of its own (8.10 ns from (50,39) to (77,68) on one grade-7 run).
  reset_sync dac_reset_sync (.clk(dac_sclk), .rst_in(hold | link_rst_req), .rst_out(tx_rst_root));
  reset_copy hub_reset      (.clk(dac_sclk), .rst_in(tx_rst_root), .rst_out(tx_rst_hub));
  reset_copy control_reset  (.clk(dac_sclk), .rst_in(tx_rst_hub), .rst_out(tx_rst));
  reset_copy request_reset  (.clk(dac_sclk), .rst_in(tx_rst_root), .rst_out(request_rst));
  reset_copy read_reset     (.clk(dac_sclk), .rst_in(tx_rst_hub), .rst_out(read_rst));
  reset_copy align_reset    (.clk(dac_sclk), .rst_in(tx_rst_hub), .rst_out(align_rst));
  reset_copy clock_reset    (.clk(dac_sclk), .rst_in(tx_rst_hub), .rst_out(clock_lane_rst));
  reset_copy status_reset   (.clk(dac_sclk), .rst_in(tx_rst_hub), .rst_out(dac_rst));

  for (genvar g = 0; g < LaneGroups; g++) begin : lane_resets
    reset_copy lane_reset (.clk(dac_sclk), .rst_in(tx_rst_hub), .rst_out(lane_rst[g]));
  end

  // Sample-domain frame strobe and write start
  // Both are launched on the edge that starts frame phase 1. With the PLL phases of clock_reset that edge lies
  // one VCO period before a dac_sclk edge in one divider phase and four in the other, while the phase 0 edge
  // coincides with a dac_sclk edge in one of them.
  localparam logic [1:0] LaunchAfter = 2'd0;

  logic       strobe;
  logic       writing;
  logic       strobe_writing;
  logic       locked;
  logic       locked_seen;
  logic       idle_high;
  logic       muted;
  logic       mute_in;
  logic [63:0] write_data;
  logic       overflow;

  sync2 locked_sync (.clk(sample_clk), .rst(local_rst), .d(locked), .q(locked_seen));

  always_ff @(posedge sample_clk or posedge local_rst)
    if (local_rst) begin
      idle_high <= 1'b0;
      mute_in   <= 1'b1;
      muted     <= 1'b1;
    end else begin
      mute_in <= mute;
      if (frame_phase == LaunchAfter) idle_high <= ~idle_high;
      if (frame_phase == LaunchAfter) muted     <= mute_in;
    end

  // The two T4 launch flops, strobe and strobe_writing, are taken only by the dac_sclk capture, so that both can
  // be placed next to it (flow/floorplan.py); strobe_writing is a copy of writing, which stays with the FIFO's
  // write side. keep on all three stops yosys from merging the copies.
  (* keep *) always_ff @(posedge sample_clk or posedge local_rst)
    if (local_rst)                       writing <= 1'b0;
    else if (!locked_seen || hold)       writing <= 1'b0;
    else if (frame_phase == LaunchAfter) writing <= 1'b1;

  (* keep *) always_ff @(posedge sample_clk or posedge local_rst)
    if (local_rst) begin
      strobe         <= 1'b0;
      strobe_writing <= 1'b0;
    end else begin
      strobe <= frame_phase == LaunchAfter;
      if (!locked_seen || hold)            strobe_writing <= 1'b0;
      else if (frame_phase == LaunchAfter) strobe_writing <= 1'b1;
    end

  assign ready      = writing;
  // Mute is taken at frame boundaries so that the DAC sees whole idle frames
  assign write_data = muted ? {64{idle_high}} : sample_data;

  // Timed crossing into dac_sclk: both clocks come from one VCO
  logic [1:0] captured;

  always_ff @(posedge dac_sclk or posedge read_rst)
    if (read_rst) captured <= '0;
    else          captured <= {strobe_writing, strobe};

  // Divider phase: count the cycles that see the strobe, slip by ALIGNWD until the count is right
  typedef enum logic [1:0] {MEASURE, SLIP, LOCKED} align_state_t;

  align_state_t state;
  logic         strobe_last;
  logic [2:0]   hits;
  logic [2:0]   hits_last;
  logic [3:0]   wait_cycles;
  logic [3:0]   slips;
  logic [1:0]   frame_count;
  logic         align_fail;
  logic         strobe_rise;

  assign strobe_rise = captured[0] && !strobe_last;

  always_ff @(posedge dac_sclk or posedge align_rst)
    if (align_rst) begin
      state       <= MEASURE;
      strobe_last <= 1'b0;
      hits        <= '0;
      hits_last   <= '0;
      wait_cycles <= '0;
      slips       <= '0;
      frame_count <= '0;
      align_word  <= 1'b0;
      align_fail  <= 1'b0;
      locked      <= 1'b0;
    end else begin
      strobe_last <= captured[0];
      align_word  <= 1'b0;
      align_fail  <= 1'b0;
      frame_count <= frame_count + 1'b1;
      // A count that did not start on a rising strobe stays at zero and is ignored
      if (strobe_rise)                 hits <= 3'd1;
      else if (captured[0] && hits != 0) hits <= hits + 1'b1;

      case (state)
        // Act only on two equal counts in a row, because the first one after a reset can be partial
        MEASURE:
          if (strobe_last && !captured[0] && hits != 0) begin
            hits_last <= hits;
            if (hits == hits_last && hits == 3'(STROBE_HITS)) begin
              state <= LOCKED;
            end else if (hits == hits_last) begin
              align_word  <= 1'b1;
              wait_cycles <= '0;
              slips       <= slips + 1'b1;
              align_fail  <= slips == 4'd7;
              state       <= SLIP;
            end
          end

        SLIP: begin
          wait_cycles <= wait_cycles + 1'b1;
          hits        <= '0;
          hits_last   <= '0;
          if (wait_cycles == 4'd15) state <= MEASURE;
        end

        LOCKED: begin
          locked <= 1'b1;
          if (strobe_rise && frame_count != 2'd3) begin
            locked     <= 1'b0;
            align_fail <= 1'b1;
            hits_last  <= '0;
            state      <= MEASURE;
          end
        end

        default: state <= MEASURE;
      endcase

      if (strobe_rise) frame_count <= '0;
    end

  // Data FIFO
  logic        read;
  logic [63:0] read_data;
  logic        underflow;

  async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) buffer (
    .wr_clk(sample_clk), .wr_rst(local_rst || !writing), .wr_slot(writing), .wr_en(writing), .wr_data(write_data),
    .wr_full(), .wr_overflow(overflow),
    .rd_clk(dac_sclk), .rd_rst(read_rst || !captured[1]), .rd_en(read), .rd_data(read_data),
    .rd_empty(), .rd_underflow(underflow)
  );

  // Reading starts two frames after the strobe that carried the first write
  logic       reading;
  logic [1:0] lead;
  logic [63:0] first;
  logic [63:0] second;
  logic        training;
  logic [12:0] training_frames;
  logic        request_dac;

  sync2 train_sync (.clk(dac_sclk), .rst(request_rst), .d(train_req), .q(request_dac));

  always_ff @(posedge dac_sclk or posedge tx_rst)
    if (tx_rst) begin
      reading <= 1'b0;
      lead    <= '0;
    end else begin
      if (!locked || !captured[1]) begin
        reading <= 1'b0;
        lead    <= '0;
      end else if (strobe_rise && !reading) begin
        lead    <= lead + 1'b1;
        reading <= lead == 2'd2;
      end
    end

  assign read = reading && frame_count != 2'd3;

  // Read data follows one cycle after each read, so s0 and s1 are held and s2 is used as it arrives. The two
  // words take no reset: they are loaded in every frame, and the lanes send training words until reading runs.
  always_ff @(posedge dac_sclk) begin
    if (frame_count == 2'd1) first  <= read_data;
    if (frame_count == 2'd2) second <= read_data;
  end

  // Training after reset for TRAIN_FRAMES frames and while requested; switched on frame boundaries
  always_ff @(posedge dac_sclk or posedge tx_rst)
    if (tx_rst) begin
      training        <= 1'b1;
      training_frames <= '0;
    end else if (frame_count == 2'd3) begin
      if (!training_frames[12] && training_frames != 13'(TRAIN_FRAMES)) training_frames <= training_frames + 1'b1;
      training <= request_dac || !reading || training_frames < 13'(TRAIN_FRAMES - 1);
    end

  // Status stays up until the last training frame has left the pins
  logic [2:0] training_tail;

  always_ff @(posedge dac_sclk or posedge tx_rst)
    if (tx_rst)                            training_tail <= '1;
    else if (training)                      training_tail <= '1;
    else if (frame_count == 2'd3 && training_tail != 0) training_tail <= training_tail - 1'b1;

  // training_tail != 0 as a flop of its own, because the OR of the counting bits can pulse low between two counts
  // and the sample domain would take that for the end of a training
  logic training_active;

  always_ff @(posedge dac_sclk or posedge tx_rst)
    if (tx_rst)                                          training_active <= 1'b1;
    else if (training)                                   training_active <= 1'b1;
    else if (frame_count == 2'd3 && training_tail != 0) training_active <= training_tail != 3'd1;

`ifndef SYNTHESIS
  always_ff @(posedge dac_sclk)
    if (!tx_rst)
      assert (training_active == (training_tail != 0))
        else $error("link_tx: training_active %b with training_tail %0d", training_active, training_tail);
`endif

  // Frame words, loaded at frame count 3 and shifted out MSB first, each lane on its pair's reset copy
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int Offset = 32 * (lane / 6) + (lane % 2 == 0 ? 16 : 0);

    logic [15:0] data_word;
    logic [15:0] outgoing;

    always_comb
      case ((lane % 6) / 2)
        0:       data_word = first[Offset +: 16];
        1:       data_word = second[Offset +: 16];
        default: data_word = read_data[Offset +: 16];
      endcase

    always_ff @(posedge dac_sclk or posedge lane_rst[lane / 2])
      if (lane_rst[lane / 2])       outgoing <= '0;
      else if (frame_count == 2'd3) outgoing <= training ? TRAINING_FLAT[16*lane +: 16] : data_word;
      else                          outgoing <= {outgoing[11:0], 4'b0000};

    ODDRX2F gearing (
      .SCLK(dac_sclk), .ECLK(eclk), .RST(lane_rst[lane / 2]),
      .D0(outgoing[15]), .D1(outgoing[14]), .D2(outgoing[13]), .D3(outgoing[12]),
      .Q(lvds_data[lane])
    );
  end

  ODDRX2F clock_gearing (
    .SCLK(dac_sclk), .ECLK(eclk), .RST(clock_lane_rst), .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(lvds_clk)
  );

  // Status into the sample domain
  logic training_seen;
  logic underflow_seen;
  logic fail_seen;

  sync2 training_status (.clk(sample_clk), .rst(local_rst), .d(training_active), .q(training_seen));

  sync2 #(.WIDTH(4)) count_status (.clk(sample_clk), .rst(local_rst), .d(slips), .q(align_count));

  pulse_sync underflow_crossing (
    .src_clk(dac_sclk), .src_pulse(underflow),
    .dst_clk(sample_clk), .dst_pulse(underflow_seen)
  );

  pulse_sync fail_crossing (
    .src_clk(dac_sclk), .src_pulse(align_fail),
    .dst_clk(sample_clk), .dst_pulse(fail_seen)
  );

  assign dac_training = training_seen || hold;
  assign alarm        = {fail_seen, overflow || underflow_seen};

endmodule
