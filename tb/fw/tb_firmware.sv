// Firmware on cpu_system against a behavioural register map of the engine (tb/fw/engine_model.cpp)
module tb_firmware;

  import "DPI-C" function int model_open(input string trace, input string log, input string layout);
  import "DPI-C" function int model_access(input int write, input int address, input int wdata,
                                           output int rdata, output int skip);
  import "DPI-C" function int model_poke(output int index, output int value);
  import "DPI-C" function void model_close(input string reason);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bus_valid, bus_write, bus_done;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        running, halted;
  logic [1:0]  halt_cause;
  logic [31:0] pc;

  always #5 clk = ~clk;

  cpu_system dut (
    .clk, .rst,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_done, .bus_rdata,
    .running, .halted, .halt_cause, .pc
  );

  string trace, log, layout, image;
  longint limit = 64'd400_000_000;
  longint elapsed = 0;
  int quiet = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace) || !$value$plusargs("log=%s", log)
        || !$value$plusargs("layout=%s", layout))
      $fatal(1, "tb_firmware: +trace, +log and +layout are required");
    void'($value$plusargs("limit=%d", limit));
    if (model_open(trace, log, layout) != 0) $fatal(1, "tb_firmware: cannot open %s", trace);
    // Another firmware image replaces the one loaded at elaboration.
    #1;
    if ($value$plusargs("imem=%s", image)) $readmemh(image, dut.memory.instruction_memory);
    if ($value$plusargs("dmem=%s", image)) $readmemh(image, dut.memory.data_memory);
    repeat (4) @(posedge clk);
    rst = 1'b0;
  end

  // register bus, one answer per access
  int rdata, skip, state, index, value;
  int pending_skip = 0;

  always @(posedge clk) begin
    bus_done <= 1'b0;
    if (!rst && bus_valid && !bus_done) begin
      state = model_access(int'(bus_write), int'(bus_addr), bus_wdata, rdata, skip);
      bus_rdata <= rdata;
      bus_done  <= 1'b1;
      pending_skip = skip;
      quiet = 0;

      // Data memory is written only while the core waits for the bus.
      while (model_poke(index, value) != 0)
        dut.memory.data_memory[index] = value;

      if (state == 1) begin
        model_close("done");
        $finish;
      end
    end
  end

  // While the firmware polls STATUS in a loop, the cycle counter jumps ahead as if the bus had been slow.
  always @(negedge clk)
    if (pending_skip != 0) begin
      dut.cycle_count <= dut.cycle_count + 64'(pending_skip);
      pending_skip = 0;
    end

  // halt and time-out
  always @(posedge clk) begin
    if (!rst && halted) begin
      model_close($sformatf("halt cause %0d pc %08x", halt_cause, pc));
      $finish;
    end
    elapsed++;
    quiet++;
    if (elapsed > limit || quiet > 2_000_000) begin
      model_close($sformatf("timeout after %0d cycles at pc %08x", elapsed, pc));
      $finish;
    end
  end

endmodule
