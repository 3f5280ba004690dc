// Register block under test with its output nets, the stubbed actuator and meter ports, and pulse counters
  // stubbed unit levels, idle unless a test drives them
  logic        generator_busy = 1'b0;
  logic        capture_start_ready = 1'b1;
  logic        capture_busy = 1'b0;
  logic        meter_start_ready = 1'b1;
  logic        meter_busy = 1'b0;
  logic        meter_busy_antenna = 1'b0;
  logic        meter_done = 1'b0;
  logic        meter_failed = 1'b0;
  logic [1:0]  meter_end_cause = '0;

  // outputs
  logic [1:0]  active_bank, table_we, table_read, table_lock;
  logic [2:0]  table_branch;
  logic [8:0]  table_index;
  logic [35:0] table_data;
  logic        table_read_bank;
  logic [1:0]  table_refused = '0;
  logic [35:0] table_read_data [2];
  logic        generator_start, generator_antenna, coefficient_we;
  logic [5:0]  coefficient_address;
  logic [35:0] coefficient_data;
  logic        capture_start, capture_half, capture_read, capture_read_stream, capture_read_half;
  logic [31:0] capture_floor;
  logic [23:0] capture_deadline, meter_deadline;
  logic [12:0] capture_read_address;
  logic [7:0][2:0] covariance_signal_lag, covariance_envelope_lag, solver_signal_lag;
  logic        covariance_start, covariance_abort, covariance_half, result_read;
  logic [1:0]  covariance_mode;
  logic [9:0]  result_address;
  logic        solver_start, solver_antenna, solver_active_bank;
  logic signed [5:0] solver_lambda_log2;
  logic [2:0]  solver_step_shift;
  logic        store_valid, store_write;
  logic [8:0]  store_address;
  logic [31:0] store_wdata;
  logic        meter_start, meter_antenna, meter_abort, meter_read;
  logic [6:0]  meter_read_address;
  logic        meter_read_valid = 1'b0;
  logic [31:0] meter_read_data = '0;
  logic        table_refused_event, swap_refused_event, capture_failed_event, readback_refused_event;
  logic        bus_error_event;

  assign table_read_data[0] = '0;
  assign table_read_data[1] = '0;

  adapt_regs dut (
    .clk, .rst,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rdata,
    .adapt_enable, .obs_select, .signal_lag, .envelope_lag,
    .active_bank, .table_we, .table_branch, .table_index, .table_data, .table_refused,
    .table_read, .table_read_bank, .table_read_data,
    .generator_start, .generator_antenna, .generator_busy, .generator_done(1'b0), .generator_refused(1'b0),
    .coefficient_we, .coefficient_address, .coefficient_data, .coefficient_refused(1'b0),
    .generator_table_we(2'b00), .generator_table_branch(3'd0), .generator_table_index(9'd0),
    .generator_table_data(36'd0),
    .capture_start, .capture_half, .capture_start_ready, .capture_floor, .capture_deadline,
    .capture_busy, .capture_busy_half(1'b0), .capture_done(1'b0), .capture_failed(1'b0),
    .capture_end_cause(2'd0), .capture_retries(16'd0),
    .capture_read, .capture_read_ready(1'b1), .capture_read_stream, .capture_read_half, .capture_read_address,
    .capture_read_valid(1'b0), .capture_read_data(36'd0),
    .covariance_signal_lag, .covariance_envelope_lag,
    .covariance_start, .covariance_abort, .covariance_mode, .covariance_half, .covariance_start_ready(1'b1),
    .covariance_busy(1'b0), .covariance_busy_half(1'b0), .covariance_done(1'b0), .covariance_cycles(32'd0),
    .result_read, .result_read_ready(1'b1), .result_address, .result_valid(1'b0),
    .result_re(66'd0), .result_im(66'd0),
    .solver_start, .solver_antenna, .solver_active_bank, .solver_lambda_log2, .solver_step_shift,
    .solver_signal_lag, .solver_start_ready(1'b1), .solver_busy(1'b0), .solver_done(1'b0),
    .solver_flag(2'd0), .solver_flag_unknown(6'd0), .solver_least_pivot_exponent(12'sd0), .solver_cycles(32'd0),
    .solver_coefficient_we(1'b0), .solver_coefficient_address(6'd0), .solver_coefficient_data(36'd0),
    .store_valid, .store_write, .store_address, .store_wdata, .store_ready(1'b1), .store_rdata(32'd0),
    .meter_start, .meter_antenna, .meter_abort, .meter_start_ready, .meter_deadline, .meter_busy,
    .meter_busy_antenna, .meter_done, .meter_failed, .meter_end_cause, .meter_interleave_active(meter_busy),
    .meter_read, .meter_read_address, .meter_read_valid, .meter_read_data, .table_lock,
    .table_refused_event, .swap_refused_event, .capture_failed_event, .readback_refused_event, .bus_error_event
  );

  // Actuator stub: a write is refused a cycle later when its antenna is locked by the meter.
  always_ff @(posedge clk) table_refused <= table_we & table_lock;

  // Meter sum stub: the word names its own address, two cycles after the request.
  logic       meter_read_pending = 1'b0;
  logic [6:0] meter_read_held = '0;

  always_ff @(posedge clk) begin
    meter_read_pending <= meter_read;
    meter_read_valid   <= meter_read_pending;
    if (meter_read) meter_read_held <= meter_read_address;
    if (meter_read_pending) meter_read_data <= {16'h5EED, 9'd0, meter_read_held};
  end

  // pulse counters
  int meter_starts = 0, capture_starts = 0, meter_reads = 0;
  int table_writes [2] = '{0, 0};
  int table_refusals = 0, swap_refusals = 0, readback_refusals = 0;
  logic last_meter_antenna = 1'b0;

  always_ff @(posedge clk) begin
    if (meter_start) begin
      meter_starts <= meter_starts + 1;
      last_meter_antenna <= meter_antenna;
    end
    if (capture_start)          capture_starts    <= capture_starts + 1;
    if (meter_read)             meter_reads       <= meter_reads + 1;
    if (table_we[0])            table_writes[0]   <= table_writes[0] + 1;
    if (table_we[1])            table_writes[1]   <= table_writes[1] + 1;
    if (table_refused_event)    table_refusals    <= table_refusals + 1;
    if (swap_refused_event)     swap_refusals     <= swap_refusals + 1;
    if (readback_refused_event) readback_refusals <= readback_refusals + 1;
  end

  // per-test result
  string test_name;
  int    test_errors;
  int    errors = 0;
  int    tests_passed = 0;
  int    tests_failed = 0;

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("  %s: %s", test_name, what);
      test_errors++;
    end
  endtask

  task automatic end_test;
    if (test_errors == 0) begin
      $display("PASS %s", test_name);
      tests_passed++;
    end else begin
      $display("FAIL %s", test_name);
      tests_failed++;
    end
  endtask

  task automatic finish_tests;
    if (errors != 0) begin
      $display("FAIL bus: %0d accesses not answered", errors);
      tests_failed++;
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "%0d tests failed", tests_failed);
    $finish;
  endtask

  initial begin
    #50ms;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end
