// Start refusals, sticky status and meter locks of the adaptation-domain registers, with stubbed units
`timescale 1ps / 1ps

module adapt_regs_tb;

  localparam logic [23:0] BANK             = 24'h000300;
  localparam logic [23:0] SWAP             = 24'h000304;
  localparam logic [23:0] TABLE_ADDR       = 24'h000310;
  localparam logic [23:0] TABLE_DATA_I     = 24'h000314;
  localparam logic [23:0] TABLE_DATA_Q     = 24'h000318;
  localparam logic [23:0] TABLE_REFUSED    = 24'h00031C;
  localparam logic [23:0] CAPTURE_CONTROL  = 24'h000400;
  localparam logic [23:0] CAPTURE_STATUS   = 24'h00040C;
  localparam logic [23:0] METER_CONTROL    = 24'h000410;
  localparam logic [23:0] METER_STATUS     = 24'h000414;
  localparam logic [23:0] METER_DEADLINE   = 24'h000418;
  localparam logic [23:0] METER_RESULT     = 24'h160000;
  localparam logic [23:0] COV_CONTROL      = 24'h000500;

  localparam int CAPTURE_REFUSED_BIT = 6;
  localparam int METER_DONE_BIT      = 1;
  localparam int METER_FAILED_BIT    = 2;
  localparam int METER_REFUSED_BIT   = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #8138 clk = !clk;

  // bus
  logic        bus_valid = 1'b0;
  logic        bus_write = 1'b0;
  logic [23:0] bus_addr  = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ready;
  logic [31:0] bus_rdata;

  // levels of the control domain and of the stubbed units
  logic        adapt_enable = 1'b1;
  logic        obs_select = 1'b0;
  logic [2:0]  signal_lag   [2][8];
  logic [2:0]  envelope_lag [2][8];

  initial
    for (int antenna = 0; antenna < 2; antenna++)
      for (int branch = 0; branch < 8; branch++) begin
        signal_lag[antenna][branch]   = 3'(branch);
        envelope_lag[antenna][branch] = 3'(branch);
      end

  `include "harness.svh"

  // covariance pulses, with the cycle of the last of each
  int covariance_starts = 0, covariance_aborts = 0;
  int cycle = 0, covariance_start_cycle = 0, covariance_abort_cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (covariance_start) begin
      covariance_starts      <= covariance_starts + 1;
      covariance_start_cycle <= cycle;
    end
    if (covariance_abort) begin
      covariance_aborts      <= covariance_aborts + 1;
      covariance_abort_cycle <= cycle;
    end
  end

  // bus master, one access at a time as the crossing delivers them
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles = 0;
    @(posedge clk);
    bus_valid <= 1'b1;
    bus_write <= write;
    bus_addr  <= address;
    bus_wdata <= data;
    do begin
      @(posedge clk);
      cycles++;
    end while (!bus_ready && cycles < 200);
    value = bus_rdata;
    bus_valid <= 1'b0;
    repeat (2) @(posedge clk);
    if (cycles >= 200) begin
      $display("FAIL bus: access to %06h not answered", address);
      errors++;
    end
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // stub levels between tests: every unit idle, adapt_enable set, antenna 0 observed
  task automatic idle_units;
    @(posedge clk);
    adapt_enable        <= 1'b1;
    obs_select          <= 1'b0;
    generator_busy      <= 1'b0;
    capture_start_ready <= 1'b1;
    capture_busy        <= 1'b0;
    meter_start_ready   <= 1'b1;
    meter_busy          <= 1'b0;
    meter_busy_antenna  <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // The stubbed meter runs on antenna a: busy, not ready, and locking a's tables.
  task automatic meter_running(input bit antenna);
    @(posedge clk);
    meter_start_ready  <= 1'b0;
    meter_busy         <= 1'b1;
    meter_busy_antenna <= antenna;
    repeat (2) @(posedge clk);
  endtask

  task automatic meter_ends(input bit done, input logic [1:0] cause);
    @(posedge clk);
    meter_busy      <= 1'b0;
    meter_done      <= done;
    meter_failed    <= !done;
    meter_end_cause <= cause;
    @(posedge clk);
    meter_done   <= 1'b0;
    meter_failed <= 1'b0;
    @(posedge clk);
    meter_start_ready <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // A meter start write: checks whether it ran or was refused, and that never both happened.
  task automatic meter_start_expect(input bit antenna, input bit run);
    int starts_before = meter_starts;
    logic [31:0] status;
    write_register(METER_CONTROL, 32'h1 | (32'(antenna) << 1));
    read_register(METER_STATUS, status);
    check(meter_starts - starts_before == (run ? 1 : 0),
          $sformatf("meter start pulses %0d, expected %0d", meter_starts - starts_before, run ? 1 : 0));
    check(status[METER_REFUSED_BIT] == !run,
          $sformatf("METER_STATUS.start_refused %0b, expected %0b", status[METER_REFUSED_BIT], !run));
    if (run) check(last_meter_antenna == antenna, "meter started on the wrong antenna");
  endtask

  task automatic capture_start_expect(input bit run);
    int starts_before = capture_starts;
    logic [31:0] status;
    write_register(CAPTURE_CONTROL, 32'h1);
    read_register(CAPTURE_STATUS, status);
    check(capture_starts - starts_before == (run ? 1 : 0),
          $sformatf("capture start pulses %0d, expected %0d", capture_starts - starts_before, run ? 1 : 0));
    check(status[CAPTURE_REFUSED_BIT] == !run,
          $sformatf("CAPTURE_STATUS.start_refused %0b, expected %0b", status[CAPTURE_REFUSED_BIT], !run));
  endtask

  // One table word to the given antenna, and whether it was refused, counted and the address advanced.
  task automatic table_write_expect(input bit antenna, input bit refused);
    logic [31:0] count_before, count_after, address_after;
    int writes_before = table_writes[antenna];
    int events_before = table_refusals;
    logic [12:0] address = {antenna, 3'd2, 9'd100};
    read_register(TABLE_REFUSED, count_before);
    write_register(TABLE_ADDR, 32'(address));
    write_register(TABLE_DATA_I, 32'h1_2345);
    write_register(TABLE_DATA_Q, 32'h2_3456);
    read_register(TABLE_REFUSED, count_after);
    read_register(TABLE_ADDR, address_after);
    check(table_writes[antenna] - writes_before == 1, "no table write reached the actuator port");
    check(count_after - count_before == (refused ? 1 : 0),
          $sformatf("TABLE_REFUSED moved by %0d, expected %0d", count_after - count_before, refused ? 1 : 0));
    check(table_refusals - events_before == (refused ? 1 : 0), "table_refused alarm event count");
    check(address_after[12:0] == address + 13'd1, "TABLE_ADDR did not advance by one");
  endtask

  // SWAP of the given bits, and which of them changed BANK
  task automatic swap_expect(input logic [1:0] bits, input logic [1:0] toggled, input int refusals);
    logic [31:0] bank_before, bank_after;
    int events_before = swap_refusals;
    read_register(BANK, bank_before);
    write_register(SWAP, 32'(bits));
    read_register(BANK, bank_after);
    check((bank_before[1:0] ^ bank_after[1:0]) == toggled,
          $sformatf("BANK went from %0d to %0d, expected toggle %02b", bank_before[1:0], bank_after[1:0], toggled));
    check(swap_refusals - events_before == refusals,
          $sformatf("%0d swap_refused events, expected %0d", swap_refusals - events_before, refusals));
  endtask

  // A COV_CONTROL write and the cycles of covariance_abort and covariance_start that it gave. The abort must
  // not follow the start, which it would end.
  task automatic covariance_write_expect(input logic [31:0] data, input int aborts, input int starts);
    int aborts_before = covariance_aborts;
    int starts_before = covariance_starts;
    write_register(COV_CONTROL, data);
    repeat (4) @(posedge clk);
    check(covariance_aborts - aborts_before == aborts,
          $sformatf("covariance_abort high %0d cycles, expected %0d", covariance_aborts - aborts_before, aborts));
    check(covariance_starts - starts_before == starts,
          $sformatf("covariance start pulses %0d, expected %0d", covariance_starts - starts_before, starts));
    if (aborts == 1 && starts == 1)
      check(covariance_abort_cycle <= covariance_start_cycle,
            $sformatf("covariance_abort %0d cycles after the start",
                      covariance_abort_cycle - covariance_start_cycle));
  endtask

  logic [31:0] value;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // accepted starts
    for (int antenna = 0; antenna < 2; antenna++) begin
      begin_test($sformatf("meter-start-antenna-%0d", antenna));
      idle_units();
      obs_select <= 1'(antenna);
      meter_start_expect(1'(antenna), 1'b1);
      end_test();
    end

    begin_test("capture-start");
    idle_units();
    capture_start_expect(1'b1);
    end_test();

    // meter refusals
    begin_test("meter-refused-without-adapt-enable");
    idle_units();
    adapt_enable <= 1'b0;
    meter_start_expect(1'b0, 1'b0);
    end_test();

    begin_test("meter-refused-while-busy");
    idle_units();
    meter_running(1'b0);
    meter_start_expect(1'b0, 1'b0);
    meter_ends(1'b1, 2'd0);
    end_test();

    begin_test("meter-refused-while-capture-runs");
    idle_units();
    capture_busy        <= 1'b1;
    capture_start_ready <= 1'b0;
    meter_start_expect(1'b0, 1'b0);
    end_test();

    begin_test("meter-refused-while-generator-runs");
    idle_units();
    generator_busy <= 1'b1;
    meter_start_expect(1'b0, 1'b0);
    end_test();

    for (int antenna = 0; antenna < 2; antenna++) begin
      begin_test($sformatf("meter-refused-unobserved-antenna-%0d", antenna));
      idle_units();
      obs_select <= !1'(antenna);
      meter_start_expect(1'(antenna), 1'b0);
      end_test();
    end

    // capture refusals
    for (int antenna = 0; antenna < 2; antenna++) begin
      begin_test($sformatf("capture-refused-while-meter-runs-antenna-%0d", antenna));
      idle_units();
      meter_running(1'(antenna));
      capture_start_expect(1'b0);
      meter_ends(1'b1, 2'd0);
      capture_start_expect(1'b1);
      end_test();
    end

    begin_test("capture-refused-without-adapt-enable");
    idle_units();
    adapt_enable <= 1'b0;
    capture_start_expect(1'b0);
    end_test();

    // Sticky flags: every start request clears done, failed and refused, and nothing else does.
    begin_test("meter-status-sticky");
    idle_units();
    obs_select <= 1'b1;
    meter_start_expect(1'b0, 1'b0);
    write_register(METER_DEADLINE, 32'd5000);
    write_register(METER_CONTROL, 32'h4);
    write_register(CAPTURE_CONTROL, 32'h0);
    read_register(METER_STATUS, value);
    check(value[METER_REFUSED_BIT], "start_refused cleared by a write without start");
    meter_start_expect(1'b1, 1'b1);
    meter_running(1'b1);
    meter_ends(1'b1, 2'd0);
    read_register(METER_STATUS, value);
    check(value[METER_DONE_BIT] && !value[METER_FAILED_BIT] && !value[METER_REFUSED_BIT],
          $sformatf("after a complete run METER_STATUS = %02h", value[6:0]));
    write_register(METER_CONTROL, 32'h4);
    read_register(METER_STATUS, value);
    check(value[METER_DONE_BIT], "done cleared by a write without start");
    meter_start_expect(1'b0, 1'b0);
    read_register(METER_STATUS, value);
    check(!value[METER_DONE_BIT], "done not cleared by a refused start");
    meter_start_expect(1'b1, 1'b1);
    meter_running(1'b1);
    meter_ends(1'b0, 2'd2);
    read_register(METER_STATUS, value);
    check(!value[METER_DONE_BIT] && value[METER_FAILED_BIT] && !value[METER_REFUSED_BIT] && value[5:4] == 2'd2,
          $sformatf("after an aborted run METER_STATUS = %02h", value[6:0]));
    meter_start_expect(1'b1, 1'b1);
    read_register(METER_STATUS, value);
    check(!value[METER_FAILED_BIT], "failed not cleared by the next start");
    end_test();

    begin_test("capture-refusal-sticky");
    idle_units();
    meter_running(1'b0);
    capture_start_expect(1'b0);
    meter_ends(1'b1, 2'd0);
    write_register(CAPTURE_CONTROL, 32'h8);
    read_register(CAPTURE_STATUS, value);
    check(value[CAPTURE_REFUSED_BIT], "start_refused cleared by a write without start");
    capture_start_expect(1'b1);
    end_test();

    // tables and banks of the interleaved antenna
    for (int antenna = 0; antenna < 2; antenna++) begin
      begin_test($sformatf("table-write-interleaved-antenna-%0d", antenna));
      idle_units();
      meter_running(1'(antenna));
      check(table_lock == (2'b01 << antenna), $sformatf("table_lock %02b while the meter runs", table_lock));
      table_write_expect(1'(antenna), 1'b1);
      table_write_expect(!1'(antenna), 1'b0);
      meter_ends(1'b1, 2'd0);
      check(table_lock == 2'b00, "table_lock held after the meter ended");
      table_write_expect(1'(antenna), 1'b0);
      end_test();

      begin_test($sformatf("swap-interleaved-antenna-%0d", antenna));
      idle_units();
      meter_running(1'(antenna));
      swap_expect(2'b01 << antenna, 2'b00, 1);
      swap_expect(2'b10 >> antenna, 2'b10 >> antenna, 0);
      swap_expect(2'b11, 2'b10 >> antenna, 1);
      meter_ends(1'b1, 2'd0);
      swap_expect(2'b01 << antenna, 2'b01 << antenna, 0);
      end_test();
    end

    // meter sums
    begin_test("meter-result-refused-while-busy");
    idle_units();
    meter_running(1'b0);
    begin
      int reads_before, events_before;
      reads_before  = meter_reads;
      events_before = readback_refusals;
      read_register(METER_RESULT + 24'h0124, value);
      check(value == 32'd0, $sformatf("read %08h while busy, expected 0", value));
      check(meter_reads == reads_before, "the sum memory was read while busy");
      check(readback_refusals - events_before == 1, "no readback_refused event");
    end
    meter_ends(1'b1, 2'd0);
    end_test();

    begin_test("meter-result-read");
    idle_units();
    begin
      int events_before;
      events_before = readback_refusals;
      read_register(METER_RESULT + 24'h0124, value);
      check(value == {16'h5EED, 9'd0, 7'h49},
            $sformatf("read %08h, expected the word of bank 1, bin 2, word 1", value));
      check(readback_refusals == events_before, "readback_refused raised for a read while idle");
    end
    end_test();

    // covariance abort
    begin_test("covariance-abort");
    idle_units();
    covariance_write_expect(32'h8, 1, 0);
    end_test();

    begin_test("covariance-write-without-abort");
    idle_units();
    covariance_write_expect(32'h16, 0, 0);
    covariance_write_expect(32'h1, 0, 1);
    end_test();

    begin_test("covariance-abort-with-start");
    idle_units();
    covariance_write_expect(32'h9, 1, 1);
    end_test();

    finish_tests();
  end

endmodule
