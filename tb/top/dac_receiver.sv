// DAC link receiver model: samples the lanes mid-bit, locks on the training words and decodes frames
module dac_receiver #(
  parameter int LANES = 12
) (
  input logic             clk_p,
  input logic [LANES-1:0] d_p,
  input logic [1:0]       pa_en,
  input logic             enable
);

  import tb_pkg::*;

  localparam int STREAMS = LANES / 6;

  // alignment state, read by the DAC SPI model
  bit     locked = 0;
  int     phase = -1;
  int     candidate = -1;
  int     candidate_frames = 0;
  longint phase_changes = 0;
  longint training_frames = 0;
  longint data_frames = 0;
  longint bits_seen = 0;
  real    last_edge_ps = 0.0;

  // PA enable while training is on the lanes
  longint pa_on_training = 0;
  logic   pa_sense = 1'b1;
  real    pa_on_training_first_ps = -1.0;

  // decoded samples per antenna, with the pin time of each
  logic [31:0] received [STREAMS][$];
  real         received_ps [STREAMS][$];
  bit          frame_toggle = 0;
  logic [31:0] frame_samples [STREAMS][3];
  real         frame_ps;

  logic [15:0] shift [LANES];
  real         edge_ps [16];

  function automatic bit all_training();
    for (int lane = 0; lane < LANES; lane++)
      if (shift[lane] != TRAINING_WORD[lane]) return 0;
    return 1;
  endfunction

  task automatic clear_log();
    foreach (received[s]) begin
      received[s].delete();
      received_ps[s].delete();
    end
  endtask

  // Edge-aligned DDR: every bit is sampled a quarter clock period after its edge
  always @(clk_p) begin
    automatic real edge_time = $realtime;
    int  position;
    last_edge_ps = edge_time;
    #(BIT_PS / 2.0);
    if (!enable) begin
      locked = 0;
      phase = -1;
      candidate = -1;
    end
    for (int lane = 0; lane < LANES; lane++) shift[lane] = {shift[lane][14:0], d_p[lane]};
    position = int'(bits_seen % 16);
    edge_ps[position] = edge_time;
    bits_seen++;

    // training at any bit position moves the frame boundary after 4 frames
    if (all_training()) begin
      training_frames++;
      if ((pa_en != 2'b00) == pa_sense) begin
        pa_on_training++;
        if (pa_on_training_first_ps < 0.0) pa_on_training_first_ps = edge_time;
      end
      if (position == candidate) candidate_frames++;
      else begin
        candidate = position;
        candidate_frames = 1;
      end
      if (candidate_frames >= 4 && phase != candidate) begin
        if (locked) phase_changes++;
        phase = candidate;
        locked = 1;
      end
    end else if (locked && position == phase) begin
      frame_ps = edge_ps[(position + 1) % 16];
      for (int s = 0; s < STREAMS; s++)
        for (int k = 0; k < 3; k++) begin
          frame_samples[s][k] = {shift[6 * s + 2 * k], shift[6 * s + 2 * k + 1]};
          received[s].push_back(frame_samples[s][k]);
          received_ps[s].push_back(frame_ps + k * SAMPLE_PS);
        end
      data_frames++;
      frame_toggle = !frame_toggle;
    end
  end

  // A clock that stops for 100 ns drops the lock
  always begin
    #(100000);
    if (locked && $realtime - last_edge_ps > 100000.0) begin
      locked = 0;
      phase = -1;
      candidate = -1;
    end
  end

endmodule
