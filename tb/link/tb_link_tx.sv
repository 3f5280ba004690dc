// Self-checking testbench for link_tx: a pin-level receiver finds the frames from the training words,
// checks every data frame against the sample stream and measures the latency from sample to pin.
// +test=<name> selects the case and +mutate spoils its input, so its check must fail.
`timescale 1ps/1ps
module tb_link_tx;

  localparam longint FRAME = 32552;
  localparam int     LANES = 12;

  localparam logic [15:0] TRAINING [12] = '{
    16'hED48, 16'hED28, 16'hED24, 16'hED18, 16'hED14, 16'hED12,
    16'hECA8, 16'hECA4, 16'hECA2, 16'hEC98, 16'hEC94, 16'hEC92
  };

  string test;
  bit    mutate;
  int    errors;

  `include "reference_clocks.svh"

  // The edge clock reaches the link late by edge_delay, which only the strobe test sets
  longint edge_delay = 0;
  logic   link_eclk  = 1'b0;

  always @(dac_eclk) link_eclk <= #(edge_delay) dac_eclk;

  // Sample stream: sample m carries m on antenna 0 and m ^ 5A5A on antenna 1
  logic        mute         = 1'b0;
  logic        train_req    = 1'b0;
  logic        ready;
  logic        dac_training;
  logic [1:0]  alarm;
  logic [3:0]  align_count;
  logic        tx_clk;
  logic [LANES-1:0] tx_data;
  logic [15:0] sample_count = '0;
  bit          skipped      = 1'b0;
  longint      data_frames  = 0;
  longint      sample_time [65536];

  function automatic logic [63:0] sample_word(logic [15:0] m);
    return {m ^ 16'h5A5A, ~(m ^ 16'h5A5A), m, ~m};
  endfunction

  always @(posedge sample_clk) begin
    if (ready) sample_time[sample_count] = $time;
    sample_count <= sample_count + 16'(mutate && test == "align" && data_frames == 200 && !skipped ? 2 : 1);
    if (mutate && data_frames == 200) skipped = 1'b1;
  end

  link_tx dut (
    .dac_eclk(link_eclk), .link_rst_req(dac_reset_request), .dac_sclk(), .dac_rst(),
    .sample_clk(sample_clk), .sample_rst(sample_rst), .frame_phase(frame_phase),
    .sample_data(sample_word(sample_count)), .mute(mute), .train_req(train_req), .ready(ready),
    .dac_training(dac_training), .alarm(alarm), .align_count(align_count),
    .lvds_clk(tx_clk), .lvds_data(tx_data)
  );

  // Strobe margin: every change of the strobe and of the write start must lie at least one VCO period away from
  // every dac_sclk rising edge, on either side
  localparam longint VCO = FRAME / 24;

  longint last_sclk   = -1;
  longint last_launch = -1;
  longint closest     = FRAME;

  always @(posedge dut.dac_sclk) begin
    last_sclk = $time;
    if (last_launch >= 0 && $time - last_launch < closest) closest = $time - last_launch;
  end

  always @(dut.strobe or dut.writing) begin
    last_launch = $time;
    if (last_sclk >= 0 && $time - last_sclk < closest) closest = $time - last_sclk;
  end

  // Pin receiver: bits taken 1 ns after each clock edge, frame boundary from lane 0's training word
  logic [15:0] shift [LANES];
  longint      bit_time [16];
  int          bit_phase       = -1;
  int          bits_seen       = 0;
  longint      training_frames = 0;
  longint      idle_frames     = 0;
  longint      latency         = -1;
  int          expect_sample   = -1;
  bit          idle_high;

  always @(tx_clk) begin
    #1000;
    for (int lane = 0; lane < LANES; lane++) shift[lane] = {shift[lane][14:0], tx_data[lane]};
    bit_time[bits_seen % 16] = $time - 1000;
    bits_seen++;
    if (shift[0] == TRAINING[0] && shift[1] == TRAINING[1]) bit_phase = bits_seen % 16;
    if (bit_phase >= 0 && bits_seen % 16 == bit_phase) frame_end();
  end

  task automatic frame_end();
    bit all_training;
    bit all_low;
    bit all_high;
    logic [15:0] m;
    all_training = 1'b1;
    all_low      = 1'b1;
    all_high     = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (shift[lane] != TRAINING[lane]) all_training = 1'b0;
      if (shift[lane] != 16'h0000)       all_low      = 1'b0;
      if (shift[lane] != 16'hFFFF)       all_high     = 1'b0;
    end
    if (all_training) begin
      if (data_frames > 0 && !dac_training && !mute) fail("training frame while dac_training is low");
      training_frames++;
      expect_sample = -1;
      return;
    end
    if (all_low || all_high) begin
      if (idle_frames > 0 && all_high == idle_high) fail("idle frames do not alternate");
      idle_high = all_high;
      idle_frames++;
      expect_sample = -1;
      return;
    end
    // Frames are only judged once the link reports data
    if (dac_training) return;
    m = shift[0];
    for (int slot = 0; slot < 3; slot++)
      for (int stream = 0; stream < 2; stream++)
        if ({shift[6*stream + 2*slot], shift[6*stream + 2*slot + 1]} != sample_word(m + 16'(slot))[32*stream +: 32])
          fail($sformatf("frame with sample %0d: slot %0d stream %0d wrong", m, slot, stream));
    if (expect_sample >= 0 && int'(m) != expect_sample) fail($sformatf("sample %0d after %0d", m, expect_sample - 3));
    expect_sample = int'(16'(m + 16'd3));
    latency = bit_time[(bits_seen - 16) % 16] - sample_time[m];
    data_frames++;
  endtask

  always @(negedge dac_training) $display("%0t training ends after %0d frames at the pins", $time, training_frames);

  always @(posedge sample_clk)
    for (int index = 0; index < 2; index++) if (alarm[index]) $display("%0t alarm %0d", $time, index);

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR: %s", $time, message);
  endtask

  task automatic wait_data(input longint limit_ns);
    longint deadline;
    longint frames_before;
    deadline = $time + limit_ns * 1000;
    frames_before   = data_frames;
    while (data_frames < frames_before + 20 && $time < deadline) #(100000);
    if (data_frames < frames_before + 20) fail($sformatf("no data frames within %0d ns", limit_ns));
  endtask

  task automatic restart_receiver();
    bit_phase       = -1;
    training_frames = 0;
    expect_sample   = -1;
  endtask

  initial begin
    longint reference;
    int     counts [$];

    if (!$value$plusargs("test=%s", test)) test = "align";
    mutate = $test$plusargs("mutate");
    $display("test %s%s", test, mutate ? " (mutated)" : "");

    if (test == "strobe" && mutate) edge_delay = VCO;
    #(3000000);
    host_rst_n = 1'b1;
    wait_data(200000);
    reference = latency;
    $display("latency %0d ps after %0d training frames, %0d ALIGNWD pulses", reference, training_frames, align_count);
    if (training_frames < 4096) fail($sformatf("only %0d training frames after the clock started", training_frames));

    case (test)
      "align": begin
        #(FRAME * 400);
        if (latency != reference) fail("latency moved");
      end

      "resets": begin
        for (int round = 0; round < 10; round++) begin
          if (round % 5 == 4) begin
            soft_reset[3] = 1'b1;
            #(100000);
            soft_reset[3] = 1'b0;
          end else begin
            soft_reset[2] = 1'b1;
            #(100000);
            soft_reset[2] = 1'b0;
          end
          if (mutate && round == 2) phase_rotation++;
          restart_receiver();
          #(1000000);
          wait_data(200000);
          counts.push_back(int'(align_count));
          $display("reset %0d: latency %0d ps, %0d ALIGNWD pulses", round, latency, align_count);
          if (latency != reference) fail($sformatf("latency %0d ps differs from %0d ps", latency, reference));
        end
        counts.sort();
        if (counts[0] == counts[counts.size()-1]) fail("CLKDIVF started on one edge only");
      end

      "strobe": begin
        #(FRAME * 400);
        if (latency != reference) fail("latency moved");
      end

      "request": begin
        if (!mutate) train_req = 1'b1;
        restart_receiver();
        #(FRAME * 100);
        if (training_frames < 50) fail($sformatf("%0d training frames while requested", training_frames));
        if (!dac_training && !mutate) fail("dac_training low while training");
        train_req = 1'b0;
        wait_data(50000);
        if (latency != reference) fail("latency moved after training");
      end

      "mute": begin
        if (!mutate) mute = 1'b1;
        #(FRAME * 100);
        if (idle_frames < 50) fail($sformatf("%0d idle frames while muted", idle_frames));
        mute = 1'b0;
        wait_data(50000);
        if (latency != reference) fail("latency moved after mute");
      end

      default: fail({"unknown test ", test});
    endcase

    $display("%0d data frames checked, strobe changes %0d ps from the nearest dac_sclk edge", data_frames, closest);
    if (closest < VCO) fail($sformatf("strobe changes %0d ps from a dac_sclk edge, less than one VCO period", closest));
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
