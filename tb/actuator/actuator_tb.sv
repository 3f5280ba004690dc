// Unit testbench of the actuator: outputs, bank swaps, refused writes and resets

module actuator_tb;

  localparam int LATENCY = 21;
  localparam int STREAM  = 16384;
  localparam int RESTART = 2048;
  localparam int CYCLES  = 40000;
  localparam time SAMPLE_PERIOD = 10851;
  localparam time TABLE_PERIOD  = 16276;

  // case data
  logic [31:0] stream         [STREAM];
  logic [31:0] restart        [RESTART];
  logic [31:0] expect_unity   [STREAM];
  logic [31:0] expect_first   [STREAM];
  logic [31:0] expect_second  [STREAM];
  logic [31:0] expect_restart [RESTART];
  logic [35:0] table_first    [4096];
  logic [35:0] table_second   [4096];
  logic [11:0] config_words   [17];

  string case_path;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case=<folder>");
    $readmemh({case_path, "/stream.hex"}, stream);
    $readmemh({case_path, "/restart.hex"}, restart);
    $readmemh({case_path, "/expect_unity.hex"}, expect_unity);
    $readmemh({case_path, "/expect_first.hex"}, expect_first);
    $readmemh({case_path, "/expect_second.hex"}, expect_second);
    $readmemh({case_path, "/expect_restart.hex"}, expect_restart);
    $readmemh({case_path, "/table_first.hex"}, table_first);
    $readmemh({case_path, "/table_second.hex"}, table_second);
    $readmemh({case_path, "/config.hex"}, config_words);
  end

  // clocks
  logic clk = 1'b0;
  logic table_clk = 1'b0;

  always #(SAMPLE_PERIOD / 2) clk = !clk;

  initial begin
    #3917;
    forever #(TABLE_PERIOD / 2) table_clk = !table_clk;
  end

  // device under test
  logic        rst = 1'b1;
  logic [31:0] x = '0;
  logic        mute = 1'b0;
  logic [2:0]  signal_lag [8];
  logic [2:0]  envelope_lag [8];
  logic        bank_level = 1'b0;
  logic        interleave = 1'b0;
  logic        table_lock = 1'b0;
  logic [31:0] y;
  logic        bank_valid;
  logic        bank_in_use;
  logic        table_rst = 1'b1;
  logic        table_we = 1'b0;
  logic [2:0]  table_branch = '0;
  logic [8:0]  table_index = '0;
  logic [35:0] table_data = '0;
  logic        table_refused;
  logic        table_read = 1'b0;
  logic        table_read_bank = 1'b0;
  logic [35:0] table_read_data;

  always_comb
    for (int b = 0; b < 8; b++) begin
      signal_lag[b]   = config_words[b][2:0];
      envelope_lag[b] = config_words[8 + b][2:0];
    end

  actuator dut (.*);

  // edge counters, read by every process before their own update
  int edge_count = 1;
  int table_edge = 1;

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge table_clk) table_edge <= table_edge + 1;

  // sample-side launch record
  typedef enum logic [1:0] {IDLE, TRAFFIC, AFTER_RESET} phase_t;

  phase_t launch_phase [CYCLES];
  int     launch_index [CYCLES];
  logic   launch_mute  [CYCLES];
  int     first_reset = -1;
  int     last_reset = -1;
  int     stream_position = 0;

  // Inputs change on the falling edge; index k means the DUT samples them at rising edge k.
  task automatic launch(phase_t phase, int index, logic [31:0] sample, logic muted, logic reset);
    @(negedge clk);
    x    = sample;
    mute = muted;
    rst  = reset;
    launch_phase[edge_count] = phase;
    launch_index[edge_count] = index;
    launch_mute[edge_count]  = muted;
    if (reset && first_reset < 0 && phase == IDLE && stream_position > 0) first_reset = edge_count;
    if (reset && first_reset >= 0) last_reset = edge_count;
    if (phase == TRAFFIC) stream_position = index;
  endtask

  // error counters per check
  int errors_unity = 0, errors_first = 0, errors_second = 0, errors_mixing = 0;
  int errors_swap = 0, errors_refused = 0, errors_reset = 0, errors_mute = 0;
  int checked_traffic = 0, checked_restart = 0, switches = 0;

  // table sets: 0 unity, 1 first, 2 second
  int   current_set = 0;
  int   next_set = 0;
  time  flip_time = 0;
  time  switch_time = 0;
  logic ambiguous = 1'b0;
  logic reset_done = 1'b0;
  logic start_reset = 1'b0;

  function automatic logic [31:0] expected(int set, int index);
    case (set)
      0:       return expect_unity[index];
      1:       return expect_first[index];
      default: return expect_second[index];
    endcase
  endfunction

  task automatic count_set_error(int set);
    case (set)
      0:       errors_unity++;
      1:       errors_first++;
      default: errors_second++;
    endcase
  endtask

  // sample side
  initial begin
    for (int k = 0; k < CYCLES; k++) launch_mute[k] = 1'b0;
    for (int k = 0; k < 8; k++) launch(IDLE, 0, '0, 1'b0, 1'b1);
    for (int k = 0; k < 24; k++) launch(IDLE, 0, '0, 1'b0, 1'b0);

    // traffic with a mute burst early on
    for (int n = 0; n < STREAM; n++) begin
      if (start_reset) begin
        // sample-domain reset in mid-traffic, new stream from the first cycle after it
        for (int k = 0; k < 64; k++) launch(IDLE, 0, stream[n + k], 1'b0, 1'b1);
        for (int r = 0; r < RESTART; r++) launch(AFTER_RESET, r, restart[r], 1'b0, 1'b0);
        reset_done = 1'b1;
        break;
      end
      launch(TRAFFIC, n, stream[n], n >= 300 && n < 340, 1'b0);
    end
    for (int k = 0; k < 40; k++) launch(IDLE, 0, '0, 1'b0, 1'b0);
    finish_test();
  end

  // output checks
  logic valid_last = 1'b0;

  int          source;
  logic [31:0] want;
  logic        in_reset_window;

  always @(posedge clk) begin
    source = edge_count - LATENCY;
    in_reset_window = first_reset >= 0 && edge_count > first_reset;

    // muted until the level is seen; outputs are unknown only before the first reset edge
    if (edge_count > 1 && valid_last !== 1'b1 && y !== '0) begin
      errors_reset++;
      $display("reset: y %h after bank_valid was low, edge %0d", y, edge_count);
    end
    valid_last = bank_valid;
    if (in_reset_window && edge_count <= last_reset + 3 && bank_valid !== 1'b0) begin
      errors_reset++;
      $display("reset: bank_valid high at edge %0d, reset released at %0d", edge_count, last_reset + 1);
    end
    if (in_reset_window && edge_count == last_reset + 4 && bank_valid !== 1'b1) begin
      errors_reset++;
      $display("reset: bank_valid still low at edge %0d", edge_count);
    end

    if (launch_mute[edge_count - 1]) begin
      if (y !== '0) begin
        errors_mute++;
        $display("mute: y %h, edge %0d", y, edge_count);
      end
    end else if (source >= 0) begin
      if (in_reset_window && source <= last_reset) begin
        if (y !== '0) begin
          errors_reset++;
          $display("reset: y %h from a sample before the reset, edge %0d", y, edge_count);
        end
      end else if (launch_phase[source] == IDLE) begin
        // idle samples within the deepest lag of traffic still see it
        if (y !== '0 && !reset_done) begin
          errors_unity++;
          $display("idle: y %h, edge %0d", y, edge_count);
        end
      end else if (launch_phase[source] == AFTER_RESET) begin
        checked_restart++;
        want = expect_restart[launch_index[source]];
        if (y !== want) begin
          errors_reset++;
          if (errors_reset < 10)
            $display("restart: sample %0d y %h expected %h", launch_index[source], y, want);
        end
      end else begin
        checked_traffic++;
        want = expected(current_set, launch_index[source]);
        if (next_set != current_set && y == want && y == expected(next_set, launch_index[source]))
          ambiguous = 1'b1;
        if (y !== want) begin
          if (next_set != current_set && y == expected(next_set, launch_index[source])) begin
            // the swap; every later sample must come from the new bank
            if ($time - flip_time < 10 * SAMPLE_PERIOD ||
                ($time - flip_time > 15 * SAMPLE_PERIOD && !ambiguous)) begin
              errors_swap++;
              $display("swap: first new sample %0d ps after the level change", $time - flip_time);
            end
            current_set = next_set;
            switch_time = $time;
            switches++;
          end else if (y == expected(0, launch_index[source]) || y == expected(1, launch_index[source]) ||
                       y == expected(2, launch_index[source])) begin
            errors_swap++;
            if (errors_swap < 10)
              $display("swap: sample %0d from the wrong bank, y %h", launch_index[source], y);
          end else begin
            count_set_error(current_set);
            if (next_set != current_set || $time - switch_time < 30 * SAMPLE_PERIOD) errors_mixing++;
            if (errors_unity + errors_first + errors_second < 10)
              $display("table set %0d: sample %0d y %h expected %h", current_set,
                       launch_index[source], y, want);
          end
        end
      end
    end
  end

  // table side
  logic refuse_expected [CYCLES];
  int   refused_seen = 0;
  int   refused_expected = 0;

  logic level_next = 1'b0;
  logic table_reset_next = 1'b1;

  task automatic table_cycle(logic we, logic [2:0] branch, logic [8:0] index, logic [35:0] data,
                             logic refuse);
    @(negedge table_clk);
    if (bank_level != level_next) begin
      flip_time = $time;
      ambiguous = 1'b0;
    end
    bank_level   = level_next;
    table_rst    = table_reset_next;
    table_we     = we;
    table_branch = branch;
    table_index  = index;
    table_data   = data;
    refuse_expected[table_edge] = refuse;
    if (refuse) refused_expected++;
  endtask

  task automatic table_idle(int count);
    repeat (count) table_cycle(1'b0, '0, '0, '0, 1'b0);
  endtask

  task automatic table_write(logic [2:0] branch, logic [8:0] index, logic [35:0] data, logic refuse);
    table_cycle(1'b1, branch, index, data, refuse);
  endtask

  task automatic load(int set);
    for (int entry = 0; entry < 4096; entry++)
      table_write(3'(entry / 512), 9'(entry % 512), set == 1 ? table_first[entry] : table_second[entry], 1'b0);
  endtask

  task automatic flip(logic level, int set);
    level_next = level;
    next_set = set;
  endtask

  task automatic wait_samples(int position);
    while (stream_position < position) table_idle(1);
  endtask

  localparam logic [35:0] GARBAGE = {18'h1ffff, 18'h20000};

  initial begin
    for (int k = 0; k < CYCLES; k++) refuse_expected[k] = 1'b0;
    table_idle(6);
    table_reset_next = 1'b0;
    table_idle(20);

    // first tables into bank 1 under traffic, swap, writes aimed at the bank in flight
    wait_samples(1000);
    load(1);
    table_idle(4);
    flip(1'b1, 1);
    table_idle(1);
    table_write(3'd0, 9'(config_words[16]), GARBAGE, 1'b1);
    table_idle(3);
    table_write(3'd0, 9'(config_words[16]), GARBAGE, 1'b1);
    wait_samples(stream_position + 300);

    // adaptation-domain reset alone: writes in reset are dropped, the first one after it refused
    table_reset_next = 1'b1;
    table_idle(1);
    table_write(3'd0, 9'(config_words[16]), GARBAGE, 1'b0);
    table_write(3'd0, 9'(config_words[16]), GARBAGE, 1'b0);
    table_reset_next = 1'b0;
    table_write(3'd0, 9'(config_words[16]), GARBAGE, 1'b1);
    table_idle(20);

    // back to bank 0, which must still hold unity gain
    flip(1'b0, 0);
    table_write(3'd0, 9'(config_words[16]), GARBAGE, 1'b1);
    table_idle(1);
    wait_samples(stream_position + 300);

    // second tables into bank 1, third swap
    load(2);
    table_idle(4);
    flip(1'b1, 2);
    table_idle(1);
    wait_samples(stream_position + 400);
    start_reset = 1'b1;

    // the shadow bank stays writable while the sample domain is in reset
    while (!rst) table_idle(1);
    table_idle(8);
    table_write(3'd0, 9'(config_words[16]), 36'h2_0000_0000, 1'b0);
    forever table_idle(1);
  end

  always @(posedge table_clk) begin
    if (table_refused === 1'b1) refused_seen++;
    if (table_edge > 1 && table_refused !== refuse_expected[table_edge - 1]) begin
      errors_refused++;
      $display("refused: %b expected %b, table edge %0d", table_refused,
               refuse_expected[table_edge - 1], table_edge);
    end
  end

  // summary
  task automatic report(string name, int errors);
    $display("check %-10s %s (%0d errors)", name, errors == 0 ? "PASS" : "FAIL", errors);
  endtask

  task automatic finish_test();
    if (switches != 3) begin
      errors_swap++;
      $display("swap: %0d bank switches seen, 3 expected", switches);
    end
    if (!reset_done || checked_restart != RESTART || checked_traffic < STREAM / 2) begin
      errors_reset++;
      $display("reset: %0d restart samples compared, %0d expected", checked_restart, RESTART);
    end
    if (refused_seen != refused_expected) begin
      errors_refused++;
      $display("refused: %0d pulses, %0d expected", refused_seen, refused_expected);
    end
    $display("case %s: %0d + %0d samples compared, %0d switches, %0d refused writes", case_path,
             checked_traffic, checked_restart, switches, refused_seen);
    report("unity", errors_unity);
    report("first", errors_first);
    report("second", errors_second);
    report("mixing", errors_mixing);
    report("swap", errors_swap);
    report("refused", errors_refused);
    report("reset", errors_reset);
    report("mute", errors_mute);
    if (errors_unity + errors_first + errors_second + errors_mixing + errors_swap +
        errors_refused + errors_reset + errors_mute != 0)
      $fatal(1, "actuator_tb FAILED");
    $display("actuator_tb PASSED");
    $finish;
  endtask

endmodule
