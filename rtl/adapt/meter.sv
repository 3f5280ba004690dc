// Interleaved meter: error power of both actuator banks of one antenna, per magnitude bin, on the same traffic.
// While it runs, the started antenna's actuator alternates its active and its other bank every 512 samples, and
// every aligned pair whose bank tag and validity flag hold from 32 samples before it to 2 after it, and whose
// 256-sample window of x reaches the floor, adds |e|^2 and a count to its bank's bin. A pair waits 256 samples in
// a delay line until its window is decided, then one read-modify-write per sample adds it to a 32-entry sum
// memory, which the adapt domain reads after the end. Start, abort and the end cross by four-phase handshakes.
module meter #(
  parameter int PAIR_LATENCY = 12
) (
  // sample domain
  input  logic        sample_clk,
  input  logic        sample_rst,
  input  logic [10:0] sample_delay,
  input  logic [31:0] pair_x,
  input  logic [35:0] pair_y,
  input  logic        pair_valid,
  input  logic        pair_tag,
  output logic [1:0]  interleave,
  output logic        running,

  // adapt domain
  input  logic        adapt_clk,
  input  logic        adapt_rst,
  input  logic        start,
  input  logic        start_antenna,
  output logic        start_ready,
  input  logic        abort_run,
  input  logic [31:0] window_floor,
  input  logic [23:0] deadline,
  output logic        busy,
  output logic        busy_antenna,
  output logic        done,
  output logic        failed,
  output logic [1:0]  end_cause,
  output logic        interleave_active,
  input  logic        result_read,
  input  logic [6:0]  result_address,
  output logic        result_valid,
  output logic [31:0] result_data
);

  localparam int SPAN         = 35;
  localparam int GUARD        = 32;
  localparam int TARGET_BITS  = 18;
  localparam int DRAIN        = 16;
  localparam int REMAINING_WIDTH = 41;
  localparam int SUM_WIDTH    = 56;
  localparam int COUNT_WIDTH  = 19;
  localparam int CELL_WIDTH   = SUM_WIDTH + COUNT_WIDTH;
  localparam int WORD_WIDTH   = 41;

  localparam logic [1:0] CAUSE_COMPLETE = 2'd0;
  localparam logic [1:0] CAUSE_DEADLINE = 2'd1;
  localparam logic [1:0] CAUSE_ABORTED  = 2'd2;

  // adapt side request, held stable while request is high
  logic        request;
  logic        aborting;
  logic        request_antenna;
  logic [31:0] request_floor;
  logic [23:0] request_deadline;

  // sample side result, held stable while complete is high
  logic        armed;
  logic        complete;
  logic [1:0]  complete_cause;

  // As in the capture, the words handed across with request and complete have no reset, so that a reset of
  // their own domain cannot change them under the other side's synchronizer.
  initial begin
    request_antenna  = 1'b0;
    request_floor    = '0;
    request_deadline = '0;
    complete_cause   = CAUSE_COMPLETE;
  end

  //--------------------------------------------------------------------------------------------------------
  // sample domain

  logic sample_request, sample_abort;

  sync2 request_sync (.clk(sample_clk), .rst(sample_rst), .d(request),  .q(sample_request));
  sync2 abort_sync   (.clk(sample_clk), .rst(sample_rst), .d(aborting), .q(sample_abort));

  // run state
  logic        draining;
  logic [4:0]  drain_left;
  logic        run_antenna;
  logic [31:0] floor_held;
  logic [23:0] limit;
  logic [9:0]  phase;
  logic [9:0]  phase_next;
  logic [3:0]  lead;
  logic        pairs_on;
  logic [10:0] zero_left;
  logic [11:0] early_left;
  logic [8:0]  pair_slot;
  logic        clearing;
  logic [4:0]  clear_address;
  logic        pipeline_idle;
  logic        reach_done, reach_deadline, run_end;
  logic [15:0] deadline_windows;

  assign phase_next        = phase + 1'b1;
  assign pairs_on          = running && lead == '0;
  assign deadline_windows  = 16'((request_deadline - 24'd2) >> 8);

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      armed          <= 1'b0;
      running        <= 1'b0;
      draining       <= 1'b0;
      complete       <= 1'b0;
      drain_left     <= '0;
      interleave     <= '0;
      run_antenna    <= 1'b0;
      floor_held     <= '0;
      limit          <= '0;
      phase          <= '0;
      lead           <= '0;
      zero_left      <= '0;
      early_left     <= '0;
      pair_slot      <= '0;
      clearing       <= 1'b0;
      clear_address  <= '0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
        if (&clear_address) clearing <= 1'b0;
      end

      if (pairs_on) begin
        pair_slot <= pair_slot + 1'b1;
        if (zero_left != '0)  zero_left  <= zero_left - 1'b1;
        if (early_left != '0) early_left <= early_left - 1'b1;
      end

      // The run's words load in every cycle with the meter and its pipeline idle, so that the start decision
      // drives only the run flags. It reached the wide loads across the unit, and no window uses these words
      // until the run starts.
      if (!running && !draining && pipeline_idle) begin
        floor_held <= request_floor;
        // Pairs from the deadline's window on are never judged, as a window waits for the look-ahead of its
        // last pair.
        limit      <= request_deadline < 24'd2 ? '0 : {deadline_windows, 8'd0};
        phase      <= '0;
        lead       <= 4'(PAIR_LATENCY);
        zero_left  <= sample_delay;
        early_left <= 12'(sample_delay) + 12'(GUARD);
        pair_slot  <= '0;
      end

      if (!sample_request) begin
        armed      <= 1'b1;
        running    <= 1'b0;
        draining   <= 1'b0;
        complete   <= 1'b0;
        interleave <= '0;
      end else if (armed && !running && !draining && !complete && pipeline_idle) begin
        running       <= 1'b1;
        run_antenna   <= request_antenna;
        interleave    <= '0;
        clearing      <= 1'b1;
        clear_address <= '0;
      end else if (running) begin
        phase <= phase_next;
        if (lead != '0) lead <= lead - 1'b1;
        interleave[run_antenna]  <= phase_next[9];
        interleave[!run_antenna] <= 1'b0;

        if (run_end) begin
          running    <= 1'b0;
          interleave <= '0;
          draining   <= 1'b1;
          drain_left <= 5'(DRAIN - 1);
        end
      end else if (draining) begin
        // the actuators' bank pipeline empties before the adapt side may open the tables again
        drain_left <= drain_left - 1'b1;
        if (drain_left == '0) begin
          draining <= 1'b0;
          complete <= 1'b1;
        end
      end
    end

  always_ff @(posedge sample_clk)
    if (sample_request && running && run_end)
      complete_cause <= reach_done ? CAUSE_COMPLETE : reach_deadline ? CAUSE_DEADLINE : CAUSE_ABORTED;

  // input registers, pair n during stage 1
  logic [31:0] x_input;
  logic [35:0] y_input;
  logic        tag_input;
  logic        live_input, good_input, zero_input, first_input, last_input, odd_input;

  // The capture registers the same aligned pair, and synthesis merges the two stages into one register that
  // feeds both units (5.51 ns from it into the meter's error path on one routed die). With keep here the
  // merged register takes the meter's names; both stages stay apart only if the capture's is kept too.
  (* keep *) always_ff @(posedge sample_clk) begin
    x_input   <= pair_x;
    y_input   <= pair_y;
    tag_input <= pair_tag;
  end

  // Pairs before D + 32 are never good, as in the model, which starts its flags there.
  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      live_input  <= 1'b0;
      good_input  <= 1'b0;
      zero_input  <= 1'b0;
      first_input <= 1'b0;
      last_input  <= 1'b0;
      odd_input   <= 1'b0;
    end else begin
      live_input  <= pairs_on;
      good_input  <= pairs_on && pair_valid && early_left == '0;
      zero_input  <= zero_left != '0;
      first_input <= pair_slot[7:0] == 8'd0;
      last_input  <= &pair_slot[7:0];
      odd_input   <= pair_slot[8];
    end

  //--------------------------------------------------------------------------------------------------------
  // guard: run of good pairs with one tag, saturated at the span of 35

  logic [5:0] run_length;
  logic       run_tag;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      run_length <= '0;
      run_tag    <= 1'b0;
    end else begin
      run_tag <= tag_input;
      if (!good_input)                                 run_length <= '0;
      else if (run_length == '0 || tag_input != run_tag) run_length <= 6'd1;
      else if (run_length != 6'(SPAN))                  run_length <= run_length + 1'b1;
    end

  // The run of pair n + 2 is in its register during stage 4 of pair n.
  logic keep_guard;
  assign keep_guard = run_length == 6'(SPAN);

  //--------------------------------------------------------------------------------------------------------
  // window power, x of pairs before D counts as zero

  // The squares of x are built in LUTs from the eight radix-4 digits of |x|, so the meter takes only the two
  // MULT18 of |e|^2. Each digit picks 0, a, 2a or 3a, and three adder levels join the rows: a^2 is in stage 6.
  localparam int POWER_STAGE = 7;

  logic [30:0] square_x [2];

  for (genvar c = 0; c < 2; c++) begin : square_x_lane
    logic signed [15:0] sample;
    logic [15:0]        magnitude;
    logic [15:0]        magnitude_held [2];
    logic [17:0]        triple [2];
    logic [17:0]        row [8];
    logic [19:0]        pair_sum [4];
    logic [23:0]        quad_sum [2];

    assign sample = x_input[16*(1-c) +: 16];

    // Rows 0 to 3 and rows 4 to 7 each take their own copy of |x| and 3|x|, because one copy fanned out to all
    // eight rows and that net with the first adder level did not fit a sample period on grade 7.
    always_comb
      for (int k = 0; k < 8; k++)
        case (magnitude_held[k / 4][2*k +: 2])
          2'd0:    row[k] = '0;
          2'd1:    row[k] = 18'(magnitude_held[k / 4]);
          2'd2:    row[k] = 18'(magnitude_held[k / 4]) << 1;
          default: row[k] = triple[k / 4];
        endcase

    always_ff @(posedge sample_clk)
      magnitude <= sample[15] ? 16'(-17'(sample)) : 16'(sample);

    for (genvar h = 0; h < 2; h++) begin : half
      logic [15:0] magnitude_copy;
      logic [17:0] triple_copy;

      (* keep *) always_ff @(posedge sample_clk) begin
        magnitude_copy <= magnitude;
        triple_copy    <= 18'(magnitude) + (18'(magnitude) << 1);
      end

      assign magnitude_held[h] = magnitude_copy;
      assign triple[h]         = triple_copy;
    end

    always_ff @(posedge sample_clk) begin
      for (int j = 0; j < 4; j++) pair_sum[j] <= 20'(row[2*j]) + (20'(row[2*j+1]) << 2);
      for (int m = 0; m < 2; m++) quad_sum[m] <= 24'(pair_sum[2*m]) + (24'(pair_sum[2*m+1]) << 4);
      square_x[c] <= 31'(quad_sum[0]) + (31'(quad_sum[1]) << 8);
    end
  end

  logic                              zero_delay [2:POWER_STAGE-1];
  logic [POWER_STAGE:2]              live_window;
  logic                              first_window [2:POWER_STAGE];
  logic                              last_window [2:POWER_STAGE];
  logic                              odd_window [2:POWER_STAGE];
  logic [31:0]                       power;
  logic signed [REMAINING_WIDTH-1:0] remaining, remaining_next, floor_start;
  logic [1:0]                        window_strong;

  always_ff @(posedge sample_clk) begin
    zero_delay[2]   <= zero_input;
    first_window[2] <= first_input;
    last_window[2]  <= last_input;
    odd_window[2]   <= odd_input;
    for (int stage = 3; stage <= POWER_STAGE; stage++) begin
      if (stage < POWER_STAGE) zero_delay[stage] <= zero_delay[stage-1];
      first_window[stage] <= first_window[stage-1];
      last_window[stage]  <= last_window[stage-1];
      odd_window[stage]   <= odd_window[stage-1];
    end
    power <= zero_delay[POWER_STAGE-1] ? '0 : 32'(square_x[0]) + 32'(square_x[1]);
  end

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) live_window <= '0;
    else            live_window <= {live_window[POWER_STAGE-1:2], live_input};

  // As in the capture, a window starts at floor - 1 and is strong when its power drives that below zero.
  assign floor_start    = $signed(REMAINING_WIDTH'(floor_held)) - REMAINING_WIDTH'(1);
  assign remaining_next = (first_window[POWER_STAGE] ? floor_start : remaining) - REMAINING_WIDTH'(power);

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      remaining     <= '0;
      window_strong <= '0;
    end else if (live_window[POWER_STAGE]) begin
      remaining <= remaining_next;
      if (last_window[POWER_STAGE]) window_strong[odd_window[POWER_STAGE]] <= remaining_next[REMAINING_WIDTH-1];
    end

  //--------------------------------------------------------------------------------------------------------
  // error power, e = symsat18((y - 4x + 1) >> 1)

  logic signed [19:0] difference [2];
  logic signed [17:0] error [2];
  logic signed [35:0] error_square [2];
  logic        [34:0] error_power;

  function automatic logic signed [17:0] symmetric_saturate(input logic signed [19:0] value);
    logic signed [18:0] half;
    half = 19'(value >>> 1);
    if (half > 19'sd131071)       return 18'sd131071;
    else if (half < -19'sd131071) return -18'sd131071;
    else                          return 18'(half);
  endfunction

  always_ff @(posedge sample_clk)
    for (int c = 0; c < 2; c++) begin
      difference[c] <= 20'(signed'(y_input[18*(1-c) +: 18])) - (20'(signed'(x_input[16*(1-c) +: 16])) <<< 2)
                       + 20'sd1;
      error[c]      <= symmetric_saturate(difference[c]);
    end

  registered_multiplier #(.WIDTH(36)) square_e_i (
    .clk(sample_clk), .a(error[0]), .b(error[0]), .product(error_square[0]));
  registered_multiplier #(.WIDTH(36)) square_e_q (
    .clk(sample_clk), .a(error[1]), .b(error[1]), .product(error_square[1]));

  always_ff @(posedge sample_clk)
    error_power <= 35'(error_square[0]) + 35'(error_square[1]);

  //--------------------------------------------------------------------------------------------------------
  // magnitude bin, index >> 5, in stage 11

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] index;
  /* verilator lint_on UNUSEDSIGNAL */

  mag_index magnitude (.clk(sample_clk), .rst(1'b0), .in_i(x_input[31:16]), .in_q(x_input[15:0]), .index(index), .index_early());

  //--------------------------------------------------------------------------------------------------------
  // alignment to stage 11 and the delay line

  logic [34:0] power_delay [7:11];
  logic        keep_delay [5:11], bank_delay [5:11];
  logic [9:1]  live_early;
  logic [WORD_WIDTH-1:0] line [512];
  logic [WORD_WIDTH-1:0] line_word;
  logic [8:0]  write_slot;
  logic        filled;

  always_ff @(posedge sample_clk) begin
    power_delay[7] <= error_power;
    for (int stage = 8; stage <= 11; stage++) power_delay[stage] <= power_delay[stage-1];
    keep_delay[5] <= keep_guard;
    bank_delay[5] <= run_tag;
    for (int stage = 6; stage <= 11; stage++) begin
      keep_delay[stage] <= keep_delay[stage-1];
      bank_delay[stage] <= bank_delay[stage-1];
    end
  end

  assign line_word = {power_delay[11], index[8:5], keep_delay[11], bank_delay[11]};

  logic live_line, read_live, live_exit, live_add;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      live_early <= '0;
      live_line  <= 1'b0;
    end else begin
      live_early <= {live_early[8:1], live_input};
      live_line  <= live_early[9];
    end

  // The word of pair m is written in stage 11, and the word read in the same cycle is that of pair m - 256.
  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      write_slot <= '0;
      filled     <= 1'b0;
      read_live  <= 1'b0;
    end else if (!running) begin
      write_slot <= '0;
      filled     <= 1'b0;
      read_live  <= 1'b0;
    end else begin
      read_live <= live_line && filled;
      if (live_line) begin
        write_slot <= write_slot + 1'b1;
        if (write_slot == 9'd255) filled <= 1'b1;
      end
    end

  logic [WORD_WIDTH-1:0] line_read, exit_word;

  always_ff @(posedge sample_clk) begin
    if (live_line) line[write_slot] <= line_word;
    line_read <= line[{!write_slot[8], write_slot[7:0]}];
    exit_word <= line_read;
  end

  //--------------------------------------------------------------------------------------------------------
  // exit: window verdict, deadline and the add into the sum memory

  logic [23:0]           exit_index;
  logic [4:0]            add_address;
  logic [34:0]           add_power;
  logic                  add_enable, add_at_limit;
  logic [TARGET_BITS:0]  total;
  logic                  accumulate;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      live_exit    <= 1'b0;
      live_add     <= 1'b0;
      exit_index   <= '0;
      add_enable   <= 1'b0;
      add_at_limit <= 1'b0;
    end else if (!running) begin
      live_exit    <= 1'b0;
      live_add     <= 1'b0;
      exit_index   <= '0;
      add_enable   <= 1'b0;
      add_at_limit <= 1'b0;
    end else begin
      live_exit    <= read_live;
      live_add     <= live_exit;
      add_enable   <= live_exit && exit_word[1] && window_strong[exit_index[8]] && exit_index != limit;
      add_at_limit <= live_exit && exit_index == limit;
      if (live_exit) exit_index <= exit_index + 1'b1;
    end

  logic [4:0] exit_address;

  assign exit_address = {exit_word[0], exit_word[5:2]};

  always_ff @(posedge sample_clk) begin
    add_address <= exit_address;
    add_power   <= exit_word[40:6];
  end

  assign pipeline_idle  = !(|live_early) && !live_input && !live_line && !read_live && !live_exit && !live_add;
  assign accumulate     = running && add_enable && !total[TARGET_BITS];
  assign reach_done     = accumulate && total == {1'b0, {TARGET_BITS{1'b1}}};
  assign reach_deadline = running && add_at_limit;
  assign run_end        = reach_done || reach_deadline || sample_abort;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst)      total <= '0;
    else if (clearing)   total <= '0;
    else if (accumulate) total <= total + 1'b1;

  // Sum memory, one cell per (bank, bin): {Se[55:0], count[18:0]}. It has no reset and is cleared in the first
  // 32 cycles of a run, long before the first pair leaves the delay line. The adapt domain reads it through the
  // same port while no run is on, so its read address and data cross as static values.
  logic [CELL_WIDTH-1:0] sums [32];
  logic [CELL_WIDTH-1:0] sum_cell, cell_read, cell_written, cell_base, cell_next;
  logic                  same_cell;
  logic [4:0]            host_address;
  logic [4:0]            read_address;

  assign read_address = running ? exit_address : host_address;
  assign sum_cell     = sums[read_address];

  // The memory is written one cycle after the add, from registers, because the add's own logic reached the
  // write port of the distributed RAM across the unit. A cell is read a cycle before its add, so the read misses
  // the writes of the two adds before it, and a sum of either is taken from a register instead, the later first.
  logic                  write_pending;
  logic [4:0]            write_address;
  logic                  same_pending;
  logic [CELL_WIDTH-1:0] pending_cell;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) write_pending <= 1'b0;
    else            write_pending <= accumulate;

  always_ff @(posedge sample_clk) begin
    cell_read     <= sum_cell;
    same_cell     <= exit_address == add_address && accumulate;
    same_pending  <= exit_address == write_address && write_pending;
    pending_cell  <= cell_written;
    write_address <= add_address;
    if (accumulate) cell_written <= cell_next;
  end

  assign cell_base = same_cell ? cell_written : same_pending ? pending_cell : cell_read;
  assign cell_next = {cell_base[CELL_WIDTH-1 -: SUM_WIDTH] + SUM_WIDTH'(add_power),
                      cell_base[COUNT_WIDTH-1:0] + 1'b1};

  always_ff @(posedge sample_clk)
    if (clearing)           sums[clear_address]   <= '0;
    else if (write_pending) sums[write_address] <= cell_written;

  //--------------------------------------------------------------------------------------------------------
  // adapt domain

  logic adapt_complete;
  logic adapt_armed;

  sync2 complete_sync (.clk(adapt_clk), .rst(adapt_rst), .d(complete), .q(adapt_complete));
  sync2 armed_sync    (.clk(adapt_clk), .rst(adapt_rst), .d(armed),    .q(adapt_armed));
  sync2 running_sync  (.clk(adapt_clk), .rst(adapt_rst), .d(running),  .q(interleave_active));

  // As in the capture, the sample side stays unarmed from its reset until it has seen request low.
  assign start_ready  = adapt_armed && !request && !adapt_complete;
  assign busy         = request;

  always_ff @(posedge adapt_clk)
    if (start && start_ready) begin
      request_antenna  <= start_antenna;
      request_floor    <= window_floor;
      request_deadline <= deadline;
    end

  // METER_CONTROL and the table locks read the antenna from a copy that the reset clears
  always_ff @(posedge adapt_clk or posedge adapt_rst)
    if (adapt_rst) begin
      request      <= 1'b0;
      aborting     <= 1'b0;
      busy_antenna <= 1'b0;
      done         <= 1'b0;
      failed       <= 1'b0;
      end_cause    <= CAUSE_COMPLETE;
    end else begin
      done   <= 1'b0;
      failed <= 1'b0;

      if (start && start_ready) begin
        request      <= 1'b1;
        busy_antenna <= start_antenna;
      end else if (request && adapt_complete) begin
        request   <= 1'b0;
        aborting  <= 1'b0;
        done      <= complete_cause == CAUSE_COMPLETE;
        failed    <= complete_cause != CAUSE_COMPLETE;
        end_cause <= complete_cause;
      end else if (request && !adapt_armed) begin
        request   <= 1'b0;
        aborting  <= 1'b0;
        failed    <= 1'b1;
        end_cause <= CAUSE_ABORTED;
      end else if (request && abort_run) begin
        aborting <= 1'b1;
      end
    end

  // result read, data two cycles after the request
  logic [1:0] result_word;
  logic       result_pending;

  always_ff @(posedge adapt_clk)
    if (result_read) {host_address, result_word} <= result_address;

  always_ff @(posedge adapt_clk or posedge adapt_rst)
    if (adapt_rst) begin
      result_pending <= 1'b0;
      result_valid   <= 1'b0;
      result_data    <= '0;
    end else begin
      result_pending <= result_read;
      result_valid   <= result_pending;
      if (result_pending)
        case (result_word)
          2'd0:    result_data <= sum_cell[COUNT_WIDTH +: 32];
          2'd1:    result_data <= 32'(sum_cell[CELL_WIDTH-1 -: SUM_WIDTH-32]);
          2'd2:    result_data <= 32'(sum_cell[COUNT_WIDTH-1:0]);
          default: result_data <= '0;
        endcase
    end

endmodule
