// Source-synchronous LVDS transmitter model: forwarded DDR clock and 16-bit frames per lane
module link_source #(
  parameter int LANES = 12
) (
  input  logic             enable,
  input  logic             train_req,
  output logic             clk_p,
  output logic [LANES-1:0] d_p
);

  import tb_pkg::*;

  localparam int STREAMS = LANES / 6;

  // Per-stream storage has two entries even for one stream: queues in a one-entry array lost their pushes here.
  localparam int STORE = 2;

  // line settings
  real ppm = 0.0;
  real wander_ps = 0.0;
  real wander_period_ps = 50.0e6;
  real offset_ps = 0.0;
  int  clock_delay_ps = 500;
  int  lane_skew_ps [LANES];
  logic [LANES-1:0] stuck_mask = '0;
  logic [LANES-1:0] stuck_value = '0;
  int  training_after_start = 4096;

  // state seen by the testbench
  bit     running = 0;
  bit     gap = 0;
  longint frames = 0;
  longint training_frames = 0;
  real    slip_ps = 0.0;
  real    last_frame_ps = 0.0;

  // payload
  // Samples waiting to be sent, a ring per stream; pushes come from other modules, which queues did not survive
  localparam int RING = 4096;
  logic [31:0] ring [STORE][RING];
  longint      ring_head [STORE];
  longint      ring_tail [STORE];
  real         sent_ps [STORE][$];
  logic [31:0] sent_words [STORE][$];
  bit          loop_mode = 0;
  localparam int LOOP_DEPTH = 16384;
  logic [31:0] loop_words [STORE][LOOP_DEPTH];
  int          loop_length [STORE];
  int          loop_index [STORE];
  int          log_base [STORE];

  initial begin
    clk_p = 1'b0;
    d_p = '0;
    foreach (ring_head[stream]) begin
      ring_head[stream] = 0;
      ring_tail[stream] = 0;
    end
    foreach (lane_skew_ps[lane]) lane_skew_ps[lane] = 0;
  end

  // training request as the far end sees it, two frames late
  logic [1:0] request_pipe = '0;

  function automatic real wander_at(input real t);
    if (wander_ps == 0.0) return 0.0;
    return wander_ps * $sin(2.0 * 3.14159265358979 * t / wander_period_ps);
  endfunction

  task automatic clock_gap(input real duration_ps);
    gap = 1;
    #(duration_ps);
    gap = 0;
  endtask

  // One eclk period with no edges; every later bit arrives 4.07 ns late
  task automatic slip_one_cycle();
    slip(1);
  endtask

  // Whole eclk periods late (positive) or early. A late slip holds the clock and data. An early one sends the
  // next four bits per period at twice the bit rate, which puts one extra eclk cycle on the clock pin, because
  // a forwarded clock cannot move earlier without edges to spare.
  int squeeze_bits = 0;

  task automatic slip(input int cycles);
    if (cycles > 0) slip_ps += 2.0 * BIT_PS * cycles;
    else squeeze_bits += -4 * cycles;
  endtask

  task automatic push(input int stream, input logic [31:0] word);
    ring[stream][ring_tail[stream] % RING] = word;
    ring_tail[stream]++;
  endtask

  // Loop position of the next logged sample
  task automatic clear_log();
    foreach (sent_ps[s]) begin
      sent_ps[s].delete();
      sent_words[s].delete();
      if (loop_length[s] > 0)
        log_base[s] = (loop_index[s] - int'(ring_tail[s] - ring_head[s]) + loop_length[s]) % loop_length[s];
    end
  endtask

  function automatic logic [15:0] component(input logic [31:0] word, input int lane);
    return lane[0] ? word[15:0] : word[31:16];
  endfunction

  // frame content
  logic [15:0] word [LANES];
  bit          idle_high = 0;

  task automatic build_frame(input real frame_ps);
    bit training;
    request_pipe = {request_pipe[0], train_req};
    training = request_pipe[1] || frames < training_after_start;
    idle_high = !idle_high;
    if (training) begin
      training_frames++;
      // an ADC does not hold back the samples it could not send while training
      if (!loop_mode) foreach (ring_head[stream]) ring_head[stream] = ring_tail[stream];
      for (int lane = 0; lane < LANES; lane++) word[lane] = TRAINING_WORD[lane];
      return;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (loop_mode && loop_length[s] > 0 && ring_tail[s] - ring_head[s] < 3)
        for (int k = 0; k < 3; k++) begin
          push(s, loop_words[s][loop_index[s]]);
          loop_index[s] = (loop_index[s] + 1) % loop_length[s];
        end
      if (ring_tail[s] - ring_head[s] >= 3) begin
        for (int k = 0; k < 3; k++) begin
          logic [31:0] sample = ring[s][ring_head[s] % RING];
          ring_head[s]++;
          word[6 * s + 2 * k]     = sample[31:16];
          word[6 * s + 2 * k + 1] = sample[15:0];
          sent_ps[s].push_back(frame_ps + k * SAMPLE_PS);
          sent_words[s].push_back(sample);
        end
      end else begin
        for (int lane = 6 * s; lane < 6 * s + 6; lane++) word[lane] = idle_high ? 16'hFFFF : 16'h0000;
      end
    end
  endtask

  // Lane skew is split into whole bits, taken from a history register, and a fraction below one bit that
  // delays the pin update inside the bit.
  localparam int BIT_WHOLE_PS = 2035;
  logic [LANES-1:0] history [32];
  int history_head = 0;
  int event_delay [$];
  int event_lanes [$];

  task automatic plan_events();
    int delays [$];
    event_delay.delete();
    delays.push_back(clock_delay_ps);
    foreach (lane_skew_ps[lane]) delays.push_back(clock_delay_ps + lane_skew_ps[lane] % BIT_WHOLE_PS);
    delays.sort();
    foreach (delays[k]) if (k == 0 || delays[k] != delays[k - 1]) event_delay.push_back(delays[k]);
  endtask

  initial begin
    real bit_ps;
    real t0;
    longint index;
    logic [LANES-1:0] bits;
    forever begin
      wait (enable);
      running = 1;
      plan_events();
      foreach (history[k]) history[k] = '0;
      // first frame on the next reference edge
      t0 = REF_START_PS + offset_ps + FRAME_PS * $ceil(($realtime - REF_START_PS + 1.0) / FRAME_PS);
      slip_ps = 0.0;
      squeeze_bits = 0;
      index = 0;
      frames = 0;
      while (enable) begin
        real target;
        automatic int phase = int'(index % 16);
        bit_ps = BIT_PS / (1.0 + ppm * 1.0e-6);
        if (squeeze_bits > 0) begin
          slip_ps -= bit_ps / 2.0;
          squeeze_bits--;
        end
        target = t0 + index * bit_ps + slip_ps;
        target += wander_at(target);
        if (phase == 0) begin
          if (target + clock_delay_ps > $realtime) #(target + clock_delay_ps - $realtime - 1.0);
          last_frame_ps = target + clock_delay_ps;
          build_frame(last_frame_ps);
          frames++;
        end
        for (int lane = 0; lane < LANES; lane++) bits[lane] = word[lane][15 - phase];
        history_head = (history_head + 1) % 32;
        history[history_head] = bits;
        foreach (event_delay[e]) begin
          automatic real when = target + event_delay[e];
          if (when > $realtime) #(when - $realtime);
          if (event_delay[e] == clock_delay_ps) clk_p = gap ? 1'b0 : (phase % 2 == 0);
          for (int lane = 0; lane < LANES; lane++)
            if (clock_delay_ps + lane_skew_ps[lane] % BIT_WHOLE_PS == event_delay[e]) begin
              automatic logic [LANES-1:0] late = history[(history_head + 32 - lane_skew_ps[lane] / BIT_WHOLE_PS) % 32];
              d_p[lane] = stuck_mask[lane] ? stuck_value[lane] : late[lane];
            end
        end
        index++;
      end
      clk_p = 1'b0;
      running = 0;
    end
  end

endmodule
