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

  // Register-bus waits and the timing log, both off unless asked for. +waits holds the cycles that dpd_top takes
  // for an access, by address as tb/top/bus_waits.sv writes them, and a default for each register domain.
  // +timing logs every access with the cycles that each firmware function ran since the access before, the
  // functions numbered by the word ranges of +functions.
  int waits [int];
  int wait_local = 1;
  int wait_remote = 1;
  int waited = 0;
  int timing = 0;
  int function_of [4096];
  longint function_cycles [int];
  int ran [$];

  initial begin
    string path, kind;
    int file, address, cycles, first, last, number;
    foreach (function_of[k]) function_of[k] = -1;
    if ($value$plusargs("waits=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "tb_firmware: cannot open %s", path);
      while ($fscanf(file, "%s %h %d\n", kind, address, cycles) == 3)
        if (kind == "local") wait_local = cycles;
        else if (kind == "remote") wait_remote = cycles;
        else waits[address | (int'(kind == "write") << 24)] = cycles;
      $fclose(file);
    end
    if ($value$plusargs("functions=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "tb_firmware: cannot open %s", path);
      number = 0;
      while ($fscanf(file, "%h %h\n", first, last) == 2) begin
        for (int word = first; word < last && word < 4096; word++) function_of[word] = number;
        number++;
      end
      $fclose(file);
    end
    if ($value$plusargs("timing=%s", path)) begin
      timing = $fopen(path, "w");
      if (timing == 0) $fatal(1, "tb_firmware: cannot open %s", path);
    end
  end

  function automatic int wait_for(input logic write, input logic [23:0] address);
    int key = address[23:20] != 4'h0 ? int'({address[23:16], 16'h0000}) : int'({address[23:2], 2'b00});
    key |= int'(write) << 24;
    if (waits.exists(key)) return waits[key];
    if ((address[23:12] == 12'h000 && address[11:8] >= 4'h3 && address[11:8] <= 4'h5) || address[23:20] != 4'h0)
      return wait_remote;
    return wait_local;
  endfunction

  always @(posedge clk)
    if (timing != 0 && !rst && running) begin
      automatic int number = function_of[pc[13:2]];
      if (!function_cycles.exists(number)) begin
        function_cycles[number] = 0;
        ran.push_back(number);
      end
      function_cycles[number]++;
    end

  // register bus, one answer per access
  int rdata, skip, state, index, value;
  int pending_skip = 0;

  always @(posedge clk) begin
    bus_done <= 1'b0;
    if (!rst && bus_valid && !bus_done) waited++;
    if (!rst && bus_valid && !bus_done && waited >= wait_for(bus_write, bus_addr)) begin
      waited = 0;
      state = model_access(int'(bus_write), int'(bus_addr), bus_wdata, rdata, skip);
      bus_rdata <= rdata;
      bus_done  <= 1'b1;
      pending_skip = skip;
      quiet = 0;
      if (timing != 0) begin
        $fwrite(timing, "%0d %0d %06h %08h %0d", dut.cycle_count, bus_write, bus_addr,
                bus_write ? bus_wdata : rdata, skip);
        foreach (ran[k]) $fwrite(timing, " %0d:%0d", ran[k], function_cycles[ran[k]]);
        $fwrite(timing, "\n");
        function_cycles.delete();
        ran.delete();
      end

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

  final if (timing != 0) $fclose(timing);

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
