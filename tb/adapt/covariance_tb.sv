// Capture and covariance array against the bit-exact model, with a capture overlapping a run and aborted runs
`timescale 1ps / 1ps
`include "offer.svh"

module covariance_tb;

  localparam int SAMPLES = 8192;
  localparam int ENTRIES = 960;

  localparam logic [1:0] MODE_FULL  = 2'd0;
  localparam logic [1:0] MODE_POWER = 2'd1;

  // one pass of a full run, 8,192 reads and the gap
  localparam int PASS_CYCLES = 8196;

  localparam int ABORT_SETTLE = 64;

  logic sample_clk = 1'b0;
  logic adapt_clk  = 1'b0;
  logic sample_rst = 1'b1;
  logic adapt_rst  = 1'b1;

  always #5425 sample_clk = !sample_clk;
  always #8138 adapt_clk  = !adapt_clk;

  // stimulus and expected results, two cases
  string       folder [2];
  string       first_folder, second_folder;
  logic [35:0] x_word [2][SAMPLES];
  logic [35:0] y_word [2][SAMPLES];
  logic [7:0]  layout [2][8];
  logic [131:0] expected [2][ENTRIES];

  // capture
  logic [31:0] sample_x;
  logic [35:0] sample_y;
  logic        sample_valid;
  logic        capture_start;
  logic        capture_half;
  logic        capture_start_ready;
  logic        capture_busy, capture_busy_half, capture_done, capture_failed;
  logic [1:0]  capture_cause;
  logic [15:0] capture_retries;
  logic        array_read, array_read_half;
  logic [12:0] array_read_address;
  logic [31:0] array_x;
  logic [35:0] array_y;
  logic        host_read = 1'b0;
  logic        host_read_stream = 1'b0;
  logic        host_read_half = 1'b0;
  logic [12:0] host_read_address = '0;
  logic        host_read_ready, host_read_valid;
  logic [35:0] host_read_data;

  // covariance
  logic [7:0][2:0] signal_lag, envelope_lag;
  logic        run_start, run_half, run_start_ready, run_busy, run_busy_half, run_done;
  logic [1:0]  run_mode;
  logic        run_abort;
  logic [31:0] run_cycles;
  logic        result_read, result_read_ready, result_valid;
  logic [9:0]  result_address;
  logic [65:0] result_re, result_im;

  capture buffers (
    .sample_clk, .sample_rst, .sample_x, .sample_y, .sample_valid,
    .adapt_clk, .adapt_rst,
    .start(capture_start), .start_half(capture_half), .start_ready(capture_start_ready),
    .window_floor(32'd0), .deadline(24'hFFFFFF),
    .busy(capture_busy), .busy_half(capture_busy_half), .done(capture_done), .failed(capture_failed),
    .end_cause(capture_cause), .retries(capture_retries),
    .array_busy(run_busy), .array_half(run_busy_half),
    .array_read, .array_read_half, .array_read_address, .array_x, .array_y,
    .host_read, .host_read_ready, .host_read_stream, .host_read_half, .host_read_address,
    .host_read_valid, .host_read_data
  );

  covariance array (
    .clk(adapt_clk), .rst(adapt_rst),
    .signal_lag, .envelope_lag,
    .start(run_start), .start_half(run_half), .start_mode(run_mode), .abort_run(run_abort),
    .start_ready(run_start_ready),
    .busy(run_busy), .busy_half(run_busy_half), .done(run_done), .run_cycles,
    .capture_read(array_read), .capture_read_half(array_read_half), .capture_read_address(array_read_address),
    .capture_x(array_x), .capture_y(array_y),
    .result_read, .result_read_ready, .result_address, .result_valid, .result_re, .result_im
  );

  int errors = 0;
  int power_cycles;

  logic [35:0]  x_file [SAMPLES];
  logic [35:0]  y_file [SAMPLES];
  logic [7:0]   layout_file [8];
  logic [131:0] expected_file [ENTRIES];

  task automatic load_case(input int which);
    $readmemh({folder[which], "/cov_x.hex"}, x_file);
    $readmemh({folder[which], "/cov_y.hex"}, y_file);
    $readmemh({folder[which], "/layout.hex"}, layout_file);
    $readmemh({folder[which], "/cov_result.hex"}, expected_file);
    for (int n = 0; n < SAMPLES; n++) begin
      x_word[which][n] = x_file[n];
      y_word[which][n] = y_file[n];
    end
    for (int b = 0; b < 8; b++) layout[which][b] = layout_file[b];
    for (int entry = 0; entry < ENTRIES; entry++) expected[which][entry] = expected_file[entry];
  endtask

  // Inputs change and outputs are sampled on falling edges, away from the DUT's rising edges.

  // sample side stream of one case, started once the request has crossed
  task automatic stream(input int which);
    repeat (16) @(negedge sample_clk);
    for (int n = 0; n < SAMPLES; n++) begin
      sample_x     = x_word[which][n][31:0];
      sample_y     = y_word[which][n];
      sample_valid = 1'b1;
      @(negedge sample_clk);
    end
    sample_valid = 1'b0;
  endtask

  task automatic start_capture(input logic half);
    capture_half = half;
    `OFFER(adapt_clk, capture_start, capture_start_ready)
  endtask

  // A host read waits for a gap between the array's passes, and must not disturb the array.
  task automatic host_readback(input int which, input logic stream_y, input int address);
    logic [35:0] expected_word;
    int          waited;
    host_read_stream  = stream_y;
    host_read_half    = 1'b0;
    host_read_address = 13'(address);
    waited = $time;
    `OFFER(adapt_clk, host_read, host_read_ready)
    while (!host_read_valid) @(negedge adapt_clk);
    expected_word = stream_y ? y_word[0][address] : {4'b0, x_word[0][address][31:0]};
    if (host_read_data !== expected_word) begin
      $display("FAIL: host read of half 0 word %0d gave %h, expected %h", address, host_read_data, expected_word);
      errors++;
    end
    $display("host read %0d of half 0 answered after %0d adapt_clk cycles", which, ($time - waited) / 16276);
  endtask

  task automatic wait_capture(input string what);
    while (!(capture_done || capture_failed)) @(negedge adapt_clk);
    if (capture_failed) begin
      $display("FAIL %s: capture failed, cause %0d", what, capture_cause);
      errors++;
    end
  endtask

  task automatic prepare_run(input int which, input logic half, input logic [1:0] mode);
    for (int b = 0; b < 8; b++) begin
      signal_lag[b]   = layout[which][b][6:4];
      envelope_lag[b] = layout[which][b][2:0];
    end
    run_half = half;
    run_mode = mode;
  endtask

  task automatic start_run(input int which, input logic half);
    prepare_run(which, half, MODE_FULL);
    `OFFER(adapt_clk, run_start, run_start_ready)
  endtask

  task automatic start_power_run(input int which, input logic half);
    prepare_run(which, half, MODE_POWER);
    `OFFER(adapt_clk, run_start, run_start_ready)
  endtask

  // Called on the first falling edge after a start, so that the array sees the abort on the given rising edge
  // counted from the start. The next start is offered together with the abort and is taken in the first cycle
  // the array allows, so every cycle until then counts as refused.
  task automatic abort_and_restart(input int edges, input string where, input int which, input logic half,
                                   input logic [1:0] mode);
    int busy_cycles;
    int refused;
    repeat (edges - 1) @(negedge adapt_clk);
    if (!run_busy) begin
      $display("FAIL abort %s: the run had already ended", where);
      errors++;
    end
    run_abort = 1'b1;
    prepare_run(which, half, mode);
    run_start = 1'b1;
    @(negedge adapt_clk);
    run_abort = 1'b0;

    busy_cycles = 0;
    refused     = 0;
    while (!run_start_ready && refused < 4 * ABORT_SETTLE) begin
      if (run_busy) busy_cycles++;
      if (run_done) begin
        $display("FAIL abort %s: done rose %0d cycles after the abort", where, refused + 1);
        errors++;
      end
      refused++;
      @(negedge adapt_clk);
    end
    if (run_done) begin
      $display("FAIL abort %s: done rose as the start was offered", where);
      errors++;
    end
    @(negedge adapt_clk);
    run_start = 1'b0;

    $display("abort %s: busy high %0d cycles after it, start refused for %0d cycles", where, busy_cycles,
             refused);
    if (busy_cycles > 1) begin
      $display("FAIL abort %s: busy did not fall within two cycles", where);
      errors++;
    end
    if (refused < ABORT_SETTLE - 1 || refused > ABORT_SETTLE + 1) begin
      $display("FAIL abort %s: start refused for %0d cycles, expected %0d", where, refused, ABORT_SETTLE);
      errors++;
    end
    if (!run_busy) begin
      $display("FAIL abort %s: the next run did not start", where);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL covariance_tb: %0d errors", errors);
  endtask

  task automatic compare_entries(input int which, input int first, input int last);
    int bad;
    logic [131:0] word;
    bad = 0;
    for (int entry = first; entry <= last; entry++) begin
      result_address = 10'(entry);
      `OFFER(adapt_clk, result_read, result_read_ready)
      while (!result_valid) @(negedge adapt_clk);
      word = {result_re, result_im};
      if (word !== expected[which][entry]) begin
        if (bad < 8)
          $display("FAIL %s row %0d lane %0d: got re %h im %h, model re %h im %h", folder[which], entry / 5,
                   entry % 5, result_re, result_im, expected[which][entry][131:66], expected[which][entry][65:0]);
        bad++;
      end
    end
    $display("%s: %0d of %0d entries differ from the model", folder[which], bad, last - first + 1);
    errors += bad;
    if (errors != 0) $fatal(1, "FAIL covariance_tb: %0d errors", errors);
  endtask

  task automatic check_results(input int which);
    while (!run_done) @(negedge adapt_clk);
    $display("run %0d: %0d adapt_clk cycles, %.3f ms at 61.44 MHz", which, run_cycles, run_cycles / 61440.0);
    compare_entries(which, 0, ENTRIES - 1);
  endtask

  // Control outputs must never be unknown, which only a four-state simulator can see. The check uses an XOR
  // reduction because $isunknown of a concatenation misreports in Icarus.
  always @(negedge adapt_clk)
    if ((^{capture_start_ready, capture_busy, capture_busy_half, capture_done, capture_failed, capture_cause,
           host_read_ready, host_read_valid, run_start_ready, run_busy, run_busy_half, run_done, array_read,
           array_read_half, result_read_ready, result_valid}) === 1'bx) begin
      $fatal(1, "FAIL: unknown control output at %0t", $time);
    end

  initial begin
    if (!$value$plusargs("first=%s", first_folder) || !$value$plusargs("second=%s", second_folder)) begin
      $fatal(1, "FAIL: +first=DIR and +second=DIR are required");
    end
    folder[0] = first_folder;
    folder[1] = second_folder;
    load_case(0);
    load_case(1);

    sample_x = '0; sample_y = '0; sample_valid = 1'b0;
    capture_start = 1'b0; capture_half = 1'b0;
    run_start = 1'b0; run_half = 1'b0; run_mode = MODE_FULL; run_abort = 1'b0;
    result_read = 1'b0; result_address = '0;
    signal_lag = '0; envelope_lag = '0;

    repeat (4) @(posedge adapt_clk);
    sample_rst = 1'b0;
    adapt_rst  = 1'b0;
    repeat (4) @(posedge adapt_clk);

    // first case into half 0
    fork
      start_capture(1'b0);
      stream(0);
    join
    wait_capture("first capture");

    // A run with the other layout is aborted while its first reads are in flight. The run on half 0 follows
    // in the first cycle allowed, while the second case is captured into half 1.
    start_run(1, 1'b0);
    abort_and_restart(2, "after the start", 0, 1'b0, MODE_FULL);
    if ($test$plusargs("short")) begin
      repeat (20000) @(negedge adapt_clk);
      $display("PASS covariance_tb, short run");
      $finish;
    end
    repeat (10) @(negedge adapt_clk);
    capture_half = 1'b0;
    #1;
    if (capture_start_ready) begin
      $display("FAIL: capture into the half being read was offered");
      errors++;
    end
    fork
      start_capture(1'b1);
      stream(1);
    join
    wait_capture("overlapping capture");
    host_readback(0, 1'b0, 1234);
    host_readback(1, 1'b1, 4321);
    if (!run_busy) begin
      $display("FAIL: the overlapping capture did not overlap the run");
      errors++;
    end
    check_results(0);

    // abort in the middle of pass 3, then a sample-domain reset during the next run leaves that run alone
    start_run(0, 1'b0);
    abort_and_restart(3 * PASS_CYCLES + SAMPLES / 2, "in the middle of pass 3", 1, 1'b1, MODE_FULL);
    repeat (5000) @(negedge sample_clk);
    sample_rst = 1'b1;
    repeat (3) @(negedge sample_clk);
    sample_rst = 1'b0;
    check_results(1);

    // An abort while idle ends nothing. The power-only run offered in the next cycle must complete and match
    // the full run of its case. Whether the start is held off is only reported.
    begin
      int refused;
      @(negedge adapt_clk);
      run_abort = 1'b1;
      @(negedge adapt_clk);
      run_abort = 1'b0;
      if (run_busy || run_done) begin
        $display("FAIL abort while idle: busy %0b, done %0b after it", run_busy, run_done);
        errors++;
      end
      prepare_run(0, 1'b0, MODE_POWER);
      run_start = 1'b1;
      #1;
      refused = 0;
      while (!run_start_ready && refused < 4 * ABORT_SETTLE) begin
        if (run_busy || run_done) begin
          $display("FAIL abort while idle: busy %0b, done %0b", run_busy, run_done);
          errors++;
        end
        refused++;
        @(negedge adapt_clk);
      end
      @(negedge adapt_clk);
      run_start = 1'b0;
      $display("abort while idle: start refused for %0d cycles", refused);
    end
    while (!run_done) @(negedge adapt_clk);
    power_cycles = run_cycles;
    $display("power-only run: %0d adapt_clk cycles", power_cycles);
    compare_entries(0, ENTRIES - 20, ENTRIES - 1);

    // Aborts on the edge that would raise done, one before it and in the last drain. The last one restarts a
    // full run, which is aborted in the gap after pass 1, so that the whole drain of that pass runs after the
    // abort. The run after that is checked whole.
    start_power_run(0, 1'b0);
    abort_and_restart(power_cycles, "on the edge of done", 0, 1'b0, MODE_POWER);
    abort_and_restart(power_cycles - 1, "one edge before done", 0, 1'b0, MODE_POWER);
    abort_and_restart(power_cycles - 12, "in the last drain", 1, 1'b1, MODE_FULL);
    abort_and_restart(2 * PASS_CYCLES - 3, "in the gap after pass 1", 0, 1'b0, MODE_FULL);
    check_results(0);

    // abort with the drain of pass 1 half written, 24 cycles into pass 2
    start_run(0, 1'b0);
    abort_and_restart(2 * PASS_CYCLES + 24, "in the drain of pass 1", 1, 1'b1, MODE_FULL);
    check_results(1);

    // adapt-domain reset in mid-run, then a start offered in the first cycle after it
    start_run(1, 1'b1);
    repeat (200000) @(negedge adapt_clk);
    adapt_rst = 1'b1;
    #1;
    if (run_busy || run_start_ready || result_read_ready || capture_start_ready) begin
      $display("FAIL: a port is offered during the adapt-domain reset");
      errors++;
    end
    repeat (3) @(negedge adapt_clk);
    adapt_rst = 1'b0;
    start_run(1, 1'b1);
    check_results(1);

    if (errors != 0) $fatal(1, "FAIL covariance_tb: %0d errors", errors);
    $display("PASS covariance_tb");
    $finish;
  end

  initial begin
    #(64'd80_000_000_000);
    $fatal(1, "FAIL covariance_tb: time-out");
  end

endmodule
