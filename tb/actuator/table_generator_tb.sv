// Unit testbench of the table generator against the reference tables
// Inputs change on the falling clock edge.

module table_generator_tb;

  parameter PSI_FILE = "rtl/gen/psi_rom.hex";

  localparam time PERIOD = 16276;
  localparam int  ENTRIES = 4096;

  logic [35:0] coefficient_image [64];
  logic [35:0] expect_generated  [ENTRIES];
  string case_path;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case=<folder>");
    $readmemh({case_path, "/coefficients.hex"}, coefficient_image);
    $readmemh({case_path, "/expect_generated.hex"}, expect_generated);
  end

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // device under test
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        antenna = 1'b0;
  logic        busy;
  logic        done;
  logic        refused;
  logic        coefficient_we = 1'b0;
  logic [5:0]  coefficient_address = '0;
  logic [35:0] coefficient_data = '0;
  logic        coefficient_refused;
  logic [1:0]  table_we;
  logic [2:0]  table_branch;
  logic [8:0]  table_index;
  logic [35:0] table_data;
  logic [1:0]  table_refused = '0;

  table_generator #(.PSI_FILE(PSI_FILE)) dut (.*);

  // table port monitor
  int writes [2];
  int errors_values = 0;
  int errors_order = 0;
  int errors_status = 0;
  int expected_entry = 0;

  int entry;

  always @(posedge clk)
    for (int a = 0; a < 2; a++)
      if (!rst && table_we[a] !== 1'b0) begin
        entry = int'({table_branch, table_index});
        writes[a]++;
        if (entry != expected_entry % ENTRIES) begin
          errors_order++;
          if (errors_order < 10) $display("order: entry %0d written, %0d expected", entry, expected_entry);
        end
        if (table_data !== expect_generated[entry]) begin
          errors_values++;
          if (errors_values < 10)
            $display("values: branch %0d index %0d G %h expected %h", table_branch, table_index,
                     table_data, expect_generated[entry]);
        end
        expected_entry++;
      end

  task automatic run(logic target, output int cycles);
    antenna = target;
    start   = 1'b1;
    @(negedge clk);
    start   = 1'b0;
    cycles = 1;
    while (done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 30000) begin
        errors_status++;
        $display("status: no done after %0d cycles", cycles);
        break;
      end
    end
  endtask

  int cycles;

  initial begin
    writes = '{0, 0};
    repeat (4) @(negedge clk);

    rst = 1'b0;

    // coefficients, from the first cycle after reset
    for (int a = 0; a < 64; a++) begin
      coefficient_we      = a % 8 < 5;
      coefficient_address = 6'(a);
      coefficient_data    = coefficient_image[a];
      @(negedge clk);
    end
    coefficient_we = 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || writes[0] + writes[1] != 0) begin
      errors_status++;
      $display("status: busy or writes before start");
    end

    // antenna 1, with a late coefficient write refused and a refused table write reported
    fork
      run(1'b1, cycles);
      begin
        repeat (3) @(negedge clk);
        coefficient_we      = 1'b1;
        coefficient_address = {3'd7, 3'd4};
        coefficient_data    = 36'h0_1234_5678;
        @(negedge clk);
        coefficient_we = 1'b0;
        if (coefficient_refused !== 1'b1) begin
          errors_status++;
          $display("status: coefficient write while busy not refused");
        end
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (5000) @(negedge clk);
        table_refused = 2'b10;
        @(negedge clk);
        table_refused = 2'b00;
      end
    join
    $display("antenna 1: %0d cycles, %0d writes", cycles, writes[1]);
    if (writes[1] != ENTRIES || writes[0] != 0 || refused !== 1'b1 || busy !== 1'b0 || cycles > 20490) begin
      errors_status++;
      $display("status: writes %0d/%0d refused %b busy %b", writes[0], writes[1], refused, busy);
    end

    // antenna 0, clean run
    run(1'b0, cycles);
    $display("antenna 0: %0d cycles, %0d writes", cycles, writes[0]);
    if (writes[0] != ENTRIES || refused !== 1'b0) begin
      errors_status++;
      $display("status: writes %0d refused %b", writes[0], refused);
    end

    // reset in mid-run with a coefficient write and a start in reset, start in the first cycle after
    repeat (3000) @(negedge clk);
    rst                 = 1'b1;
    coefficient_we      = 1'b1;
    coefficient_address = 6'd0;
    coefficient_data    = 36'h1_8000_7fff;
    start               = 1'b1;
    repeat (3) @(negedge clk);
    coefficient_we = 1'b0;
    if (busy !== 1'b0 || table_we !== '0) begin
      errors_status++;
      $display("status: busy or writing in reset");
    end
    rst = 1'b0;
    expected_entry = 0;
    writes = '{0, 0};
    run(1'b0, cycles);
    $display("antenna 0 after reset: %0d cycles, %0d writes", cycles, writes[0]);
    if (writes[0] != ENTRIES || writes[1] != 0 || refused !== 1'b0) begin
      errors_status++;
      $display("status: writes %0d/%0d refused %b", writes[0], writes[1], refused);
    end

    $display("check %-10s %s (%0d errors)", "generated", errors_values == 0 ? "PASS" : "FAIL", errors_values);
    $display("check %-10s %s (%0d errors)", "order", errors_order == 0 ? "PASS" : "FAIL", errors_order);
    $display("check %-10s %s (%0d errors)", "status", errors_status == 0 ? "PASS" : "FAIL", errors_status);
    if (errors_values + errors_order + errors_status != 0) $fatal(1, "table_generator_tb FAILED");
    $display("table_generator_tb PASSED");
    $finish;
  end

endmodule
