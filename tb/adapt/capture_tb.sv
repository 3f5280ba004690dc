// Capture buffers: restarts, deadline, resets, half conflicts and host readback
`timescale 1ps / 1ps
`include "offer.svh"

module capture_tb;

  localparam int SAMPLES = 8192;
  localparam int STREAM  = 24000;

  localparam logic [1:0] CAUSE_COMPLETE = 2'd0;
  localparam logic [1:0] CAUSE_DEADLINE = 2'd1;
  localparam logic [1:0] CAUSE_ABORTED  = 2'd2;

  logic sample_clk = 1'b0;
  logic adapt_clk  = 1'b0;
  logic sample_rst = 1'b1;
  logic adapt_rst  = 1'b1;

  always #5425 sample_clk = !sample_clk;
  always #8138 adapt_clk  = !adapt_clk;

  logic [31:0] sample_x = '0;
  logic [35:0] sample_y = '0;
  logic        sample_valid = 1'b0;
  logic        start = 1'b0;
  logic        start_half = 1'b0;
  logic        start_ready;
  logic [31:0] window_floor = '0;
  logic [23:0] deadline = 24'hFFFFFF;
  logic        busy, busy_half, done, failed;
  logic [1:0]  end_cause;
  logic [15:0] retries;
  logic        array_busy = 1'b0;
  logic        array_half = 1'b0;
  logic        host_read = 1'b0;
  logic        host_read_ready;
  logic        host_read_stream = 1'b0;
  logic        host_read_half = 1'b0;
  logic [12:0] host_read_address = '0;
  logic        host_read_valid;
  logic [35:0] host_read_data;
  logic [31:0] array_x;
  logic [35:0] array_y;

  capture dut (
    .sample_clk, .sample_rst, .sample_x, .sample_y, .sample_valid,
    .adapt_clk, .adapt_rst,
    .start, .start_half, .start_ready, .window_floor, .deadline,
    .busy, .busy_half, .done, .failed, .end_cause, .retries,
    .array_busy, .array_half,
    .array_read(1'b0), .array_read_half(1'b0), .array_read_address(13'd0), .array_x, .array_y,
    .host_read, .host_read_ready, .host_read_stream, .host_read_half, .host_read_address,
    .host_read_valid, .host_read_data
  );

  // stream of one scenario
  logic [31:0] stream_x [STREAM];
  logic [35:0] stream_y [STREAM];
  logic        stream_valid [STREAM];
  bit          streaming;
  int          errors = 0;
  int          perturb = -1;
  int          seed = 7;
  string       scenario;

  function automatic logic signed [15:0] scaled(input int amplitude);
    return 16'(($signed($urandom) % (2 * amplitude + 1)) - amplitude);
  endfunction

  task automatic build_stream(input int weak_from, input int weak_to, input int drop_at, input int drop_length);
    for (int t = 0; t < STREAM; t++) begin
      int amplitude;
      amplitude = (t >= weak_from && t < weak_to) ? 600 : 32767;
      stream_x[t] = {scaled(amplitude), scaled(amplitude)};
      stream_y[t] = {$urandom, $urandom} & 36'hFFFFFFFFF;
      stream_valid[t] = !(t >= drop_at && t < drop_at + drop_length);
    end
  endtask

  // Reference rule: a capture is 8,192 consecutive valid samples, and every 256-sample window of them has
  // a power sum(xI^2 + xQ^2) of at least the floor.
  function automatic longint window_power(input int first);
    longint total;
    total = 0;
    for (int t = first; t < first + 256; t++)
      total += longint'($signed(stream_x[t][31:16])) ** 2 + longint'($signed(stream_x[t][15:0])) ** 2;
    return total;
  endfunction

  task automatic reference(input int floor, output int first, output int restarts, output bit complete);
    int t, run;
    first = 0;
    restarts = 0;
    complete = 0;
    t = 0;
    run = 0;
    while (t < STREAM) begin
      if (!stream_valid[t]) begin
        if (run != 0) restarts++;
        run = 0;
        t++;
      end else begin
        if (run == 0) first = t;
        run++;
        t++;
        if (run % 256 == 0) begin
          if (window_power(t - 256) < floor) begin
            restarts++;
            run = 0;
          end else if (run == SAMPLES) begin
            complete = 1;
            return;
          end
        end
      end
    end
  endtask

  // Inputs change and outputs are sampled on falling edges, away from the DUT's rising edges.
  task automatic drive_stream();
    streaming = 1'b1;
    for (int t = 0; t < STREAM && streaming; t++) begin
      @(negedge sample_clk);
      sample_x     = stream_x[t];
      sample_y     = stream_y[t];
      sample_valid = stream_valid[t];
    end
    @(negedge sample_clk);
    sample_valid = 1'b0;
  endtask

  task automatic request_capture(input logic half);
    start_half = half;
    `OFFER(adapt_clk, start, start_ready)
  endtask

  bit ended_done, ended_failed;

  task automatic wait_end();
    while (!(done || failed)) @(negedge adapt_clk);
    ended_done   = done;
    ended_failed = failed;
    streaming    = 1'b0;
  endtask

  task automatic fail(input string what);
    $display("FAIL %s: %s", scenario, what);
    errors++;
  endtask

  task automatic read_word(input logic stream, input logic half, input int address, output logic [35:0] word);
    host_read_stream = stream;
    host_read_half = half;
    host_read_address = 13'(address);
    `OFFER(adapt_clk, host_read, host_read_ready)
    while (!host_read_valid) @(negedge adapt_clk);
    word = host_read_data;
  endtask

  task automatic check_buffer(input logic half, input int first);
    int bad;
    logic [35:0] word, expected;
    bad = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      read_word(1'b0, half, n, word);
      expected = {4'b0, stream_x[first + n]};
      if (n == perturb) expected[0] = !expected[0];
      if (word !== expected) bad++;
      read_word(1'b1, half, n, word);
      if (word !== stream_y[first + n]) bad++;
    end
    if (bad != 0) fail($sformatf("%0d buffer words differ from the stream from sample %0d", bad, first));
  endtask

  task automatic run_capture(input string name, input logic half, input int floor, input int weak_from,
                             input int weak_to, input int drop_at, input int drop_length);
    int first, restarts;
    bit complete;
    scenario = name;
    build_stream(weak_from, weak_to, drop_at, drop_length);
    reference(floor, first, restarts, complete);
    window_floor = 32'(floor);

    // let the samples of the last stream leave the input pipeline
    repeat (16) @(negedge sample_clk);
    fork
      request_capture(half);
      begin
        repeat (24) @(negedge sample_clk);
        drive_stream();
      end
      wait_end();
    join
    if (!complete)                          fail("reference did not complete, scenario too short");
    else if (!ended_done)                   fail($sformatf("failed with cause %0d", end_cause));
    else if (retries != 16'(restarts))      fail($sformatf("%0d retries, reference %0d", retries, restarts));
    else                                    check_buffer(half, first);
    $display("%s: first sample %0d, retries %0d, reference %0d", name, first, retries, restarts);
  endtask

  // Control outputs must never be unknown, which only a four-state simulator can see. The check uses an XOR
  // reduction because $isunknown of a concatenation misreports in Icarus.
  always @(negedge adapt_clk)
    if ((^{start_ready, busy, busy_half, done, failed, end_cause, host_read_ready, host_read_valid}) === 1'bx) begin
      $fatal(1, "FAIL: unknown control output at %0t", $time);
    end

  initial begin
    void'($value$plusargs("perturb=%d", perturb));
    void'($urandom(seed));

    // start offered during reset and in the first cycle after it
    scenario = "reset";
    repeat (3) @(negedge adapt_clk);
    start = 1'b1;
    #1;
    if (start_ready) fail("start offered during reset");
    sample_rst = 1'b0;
    adapt_rst  = 1'b0;
    @(negedge adapt_clk);
    scenario = "first cycle after reset";
    if (start_ready) fail("start offered before the sample side is armed");
    start = 1'b0;
    #1;
    if (host_read_ready !== 1'b1) fail("host read refused after reset");

    run_capture("clean", 1'b0, 0, -1, -1, -1, 0);
    run_capture("validity drop", 1'b1, 0, -1, -1, 3000, 5);
    run_capture("weak window", 1'b0, 1 << 30, 1000, 1300, -1, 0);
    run_capture("weak window at the end", 1'b1, 1 << 30, 7936, 8250, -1, 0);

    // deadline
    scenario = "deadline";
    build_stream(-1, -1, -1, 0);
    deadline = 24'd5000;
    window_floor = '0;
    fork
      request_capture(1'b0);
      begin repeat (24) @(negedge sample_clk); drive_stream(); end
      wait_end();
    join
    if (!ended_failed || end_cause != CAUSE_DEADLINE) fail($sformatf("no deadline failure, cause %0d", end_cause));
    deadline = 24'hFFFFFF;

    // half conflict with the array
    scenario = "half conflict";
    repeat (8) @(negedge adapt_clk);
    array_busy = 1'b1;
    array_half = 1'b1;
    start_half = 1'b1;
    #1;
    if (start_ready) fail("capture into the half being read was offered");
    start_half = 1'b0;
    #1;
    if (!start_ready) fail("capture into the free half was refused");
    array_busy = 1'b0;

    // sample-domain reset in mid-capture
    scenario = "sample reset";
    build_stream(-1, -1, -1, 0);
    fork
      request_capture(1'b1);
      begin repeat (24) @(negedge sample_clk); drive_stream(); end
      begin
        repeat (2000) @(negedge sample_clk);
        sample_rst = 1'b1;
        repeat (3) @(negedge sample_clk);
        sample_rst = 1'b0;
      end
      wait_end();
    join
    if (!ended_failed || end_cause != CAUSE_ABORTED) fail($sformatf("sample reset not reported, cause %0d", end_cause));
    run_capture("after sample reset", 1'b1, 0, -1, -1, -1, 0);

    // adapt-domain reset in mid-capture, then a start in the first cycle after it
    scenario = "adapt reset";
    build_stream(-1, -1, -1, 0);
    fork
      request_capture(1'b0);
      begin repeat (24) @(negedge sample_clk); drive_stream(); end
      begin
        repeat (1500) @(negedge adapt_clk);
        adapt_rst = 1'b1;
        #1;
        if (busy || start_ready || host_read_ready) fail("adapt side offers transfers in reset");
        repeat (3) @(negedge adapt_clk);
        adapt_rst = 1'b0;
        streaming = 1'b0;
      end
    join
    if (dut.running) fail("sample side still capturing after the request was withdrawn");
    run_capture("after adapt reset", 1'b0, 0, -1, -1, -1, 0);

    if (errors != 0) $fatal(1, "FAIL capture_tb: %0d errors", errors);
    $display("PASS capture_tb");
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $fatal(1, "FAIL capture_tb: time-out in %s", scenario);
  end

endmodule
