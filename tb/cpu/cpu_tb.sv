// Testbench of cpu_system: serves the register bus with random waits and checks what the test program reports
module cpu_tb;
  localparam logic [15:0] PortPage = 16'hFFF0;
  localparam int ResetCycles = 4;
  localparam int HaltWatch = 40;

  // port offsets, as in harness.h
  localparam logic [7:0] PortActual = 8'h00;
  localparam logic [7:0] PortExpect = 8'h04;
  localparam logic [7:0] PortDone   = 8'h08;
  localparam logic [7:0] PortCause  = 8'h0C;
  localparam logic [7:0] PortHaltPc = 8'h10;
  localparam logic [7:0] PortPrint  = 8'h14;
  localparam logic [7:0] PortFail   = 8'h18;
  localparam logic [7:0] PortStamp  = 8'h1C;
  localparam logic [7:0] PortPc     = 8'h20;
  localparam logic [7:0] PortCount  = 8'h24;
  localparam logic [7:0] PortReset  = 8'h28;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        bus_valid, bus_write;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done = 1'b0;
  logic [31:0] bus_rdata = '0;
  logic        running, halted;
  logic [1:0]  halt_cause;
  logic [31:0] pc;

  // A synthesized netlist carries its images in the block RAM initial values and takes no parameters
`ifdef NETLIST
  cpu_system dut (.*);
`else
  cpu_system #(.IMEM_FILE("imem.hex"), .DMEM_FILE("dmem.hex")) dut (.*);
`endif

  // settings
  string name = "cpu";
  int    wait_max = 7;
  int    timeout = 200000;
  int    corrupt_read = -1;
  int    halt_pc_offset = 0;
  int    stamp_skew = 0;
  logic [31:0] random_state = 32'h1234_5678;

  initial begin
    int seed;
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("wait_max=%d", wait_max));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("corrupt_read=%d", corrupt_read));
    void'($value$plusargs("halt_pc_offset=%d", halt_pc_offset));
    void'($value$plusargs("stamp_skew=%d", stamp_skew));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 * (seed + 1);
  end

  function automatic int random_upto(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit <= 0 ? 0 : int'(random_state % (limit + 1));
  endfunction

  function automatic logic [31:0] default_word(logic [23:0] address);
    return {address[7:0], address} ^ 32'h5A5A_5A5A;
  endfunction

  // A run with +counter_preset=N writes N into the core's cycle counter as the reset ends, so a carry into the
  // high word can be seen in a short run. COUNTER_PATH names the counter inside the core.
  logic [63:0] counter_preset;
  logic        counter_preset_enable;
  initial counter_preset_enable = $value$plusargs("counter_preset=%h", counter_preset);
`ifdef COUNTER_PATH
  always @(negedge rst)
    if (counter_preset_enable) begin
      @(negedge clk);
      `COUNTER_PATH = counter_preset;
    end
`else
  initial if (counter_preset_enable) $fatal(1, "+counter_preset needs COUNTER_PATH");
`endif

  // results
  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;
  int     accesses = 0;
  int     reads = 0;
  int     restarts = 0;
  int     longest_wait = 0;

  task automatic finish();
    if (errors == 0) $display("PASS %s: %0d checks, %0d bus accesses, %0d restarts, longest wait %0d, %0d cycles",
                              name, checks, accesses, restarts, longest_wait, cycle);
    else $display("FAIL %s: %0d errors, %0d checks", name, errors, checks);
    $fflush();
    if (errors != 0) $fatal(1, "%s failed", name);
    $finish;
  endtask

  task automatic error(string message);
    $display("error in %s at cycle %0d (pc %08h): %s", name, cycle, pc, message);
    errors++;
    if (errors >= 10) finish();
  endtask

  // reported state of the program
  logic [31:0] actual;
  logic        actual_valid = 1'b0;
  logic        halt_expected = 1'b0;
  logic [1:0]  expected_cause;
  logic [31:0] expected_pc;
  logic        stamp_valid = 1'b0;
  logic [31:0] stamp_value;
  longint      stamp_cycle;

  // bus server
  typedef enum {Idle, Waiting, Answered, Gap} bus_phase_t;
  bus_phase_t  phase = Idle;
  int          wait_left;
  int          waited;
  logic        held_write;
  logic [23:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_pc;
  longint      rise_cycle;

  // register-bus words written so far, searched by address because Icarus has no associative arrays
  localparam int MemoryWords = 256;
  logic [23:0] memory_address [MemoryWords];
  logic [31:0] memory_word [MemoryWords];
  int          memory_used = 0;

  function automatic int memory_find(logic [23:0] address);
    for (int i = 0; i < memory_used; i++) if (memory_address[i] == address) return i;
    return -1;
  endfunction

  // run control
  int          reset_left = ResetCycles;
  int          reset_cycle = 0;
  longint      release_cycle = 0;
  logic        halt_seen = 1'b0;
  longint      halt_cycle;
  logic [31:0] halt_pc;
  logic [1:0]  halt_cause_seen;

  task automatic restart();
    rst <= 1'b1;
    reset_left = ResetCycles - 1;
    phase = Idle;
    bus_done <= 1'b0;
    stamp_valid = 1'b0;
    actual_valid = 1'b0;
    restarts++;
  endtask

  function automatic logic [31:0] read_word(logic [23:0] address);
    logic [31:0] word;
    if (address[23:8] == PortPage) word = address[7:0] == PortCount ? 32'(accesses) : default_word(address);
    else if (memory_find(address) >= 0) word = memory_word[memory_find(address)];
    else word = default_word(address);
    if (reads == corrupt_read) word ^= 32'h1;
    reads++;
    return word;
  endfunction

  task automatic port_write(logic [7:0] offset, logic [31:0] value);
    case (offset)
      PortActual: begin
        actual = value;
        actual_valid = 1'b1;
      end
      PortExpect: begin
        checks++;
        if (!actual_valid) error($sformatf("check %0d has no actual value", checks));
        else if (actual !== value) error($sformatf("check %0d: got %08h, expected %08h", checks, actual, value));
        actual_valid = 1'b0;
      end
      PortDone: begin
        if (halt_expected) error("the announced halt did not happen");
        if (checks == 0) error("program made no checks");
        if (value != 32'(checks)) error($sformatf("program made %0d checks, testbench saw %0d", value, checks));
        finish();
      end
      PortCause: expected_cause = value[1:0];
      PortHaltPc: begin
        expected_pc = value + 32'(halt_pc_offset);
        halt_expected = 1'b1;
      end
      PortPrint: $display("%s prints %08h at cycle %0d", name, value, cycle);
      PortFail: error($sformatf("program reports failure %0d", value));
      PortStamp: begin
        if (stamp_valid && value - stamp_value != 32'(rise_cycle - stamp_cycle + stamp_skew))
          error($sformatf("counter advanced by %0d while %0d cycles passed", value - stamp_value,
                          rise_cycle - stamp_cycle));
        stamp_valid = 1'b1;
        stamp_value = value;
        stamp_cycle = rise_cycle;
      end
      PortPc: if (held_pc !== value) error($sformatf("pc %08h during the store at %08h", held_pc, value));
      default: error($sformatf("write to unknown port offset %02h", offset));
    endcase
  endtask

  task automatic memory_write(logic [23:0] address, logic [31:0] value);
    int index = memory_find(address);
    if (index < 0 && memory_used == MemoryWords) begin
      error("more register-bus words written than the testbench keeps");
    end else begin
      if (index < 0) begin
        index = memory_used;
        memory_address[index] = address;
        memory_used++;
      end
      memory_word[index] = value;
    end
  endtask

  task automatic answer();
    accesses++;
    bus_done <= 1'b1;
    if (held_write) begin
      bus_rdata <= 32'hDEAD_BEEF;
      if (held_addr[23:8] == PortPage) port_write(held_addr[7:0], held_wdata);
      else memory_write(held_addr, held_wdata);
    end else begin
      bus_rdata <= read_word(held_addr);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > timeout) begin
      error($sformatf("time-out after %0d cycles", timeout));
      finish();
    end

    // reset
    if (reset_left > 0) begin
      rst <= 1'b1;
      reset_left--;
    end else begin
      rst <= 1'b0;
    end
    if (rst) begin
      reset_cycle++;
      phase = Idle;
      bus_done <= 1'b0;
      halt_seen = 1'b0;
      release_cycle = cycle;
      if (reset_cycle > 1 && (bus_valid || running || halted))
        error($sformatf("in reset: bus_valid %b, running %b, halted %b", bus_valid, running, halted));
      if (reset_cycle > 1 && pc != 0) error($sformatf("pc %08h in reset", pc));
    end else begin
      reset_cycle = 0;

      // run state
      if ((^{bus_valid, running, halted, halt_cause, pc}) === 1'bx)
        error($sformatf("unknown output: bus_valid %b, running %b, halted %b, cause %b, pc %h", bus_valid, running,
                        halted, halt_cause, pc));
      if (bus_valid && (^{bus_write, bus_addr, bus_write ? bus_wdata : 32'h0}) === 1'bx)
        error($sformatf("unknown bus request: write %b, address %h, data %h", bus_write, bus_addr, bus_wdata));
      if (running && halted) error("running and halted together");
      if (!running && !halted && cycle - release_cycle > 2) error("neither running nor halted");
      if (halted && !halt_seen) begin
        halt_seen = 1'b1;
        halt_cycle = cycle;
        halt_pc = pc;
        halt_cause_seen = halt_cause;
        if (phase != Idle) error("halted with a bus access outstanding");
        if (!halt_expected) error($sformatf("unexpected halt, cause %0d at %08h", halt_cause, pc));
        else if (halt_cause != expected_cause || pc != expected_pc)
          error($sformatf("halt cause %0d at %08h, expected cause %0d at %08h", halt_cause, pc, expected_cause,
                          expected_pc));
        else $display("%s halted with cause %0d at %08h", name, halt_cause, pc);
      end
      if (halt_seen) begin
        if (!halted) error("halted dropped without a reset");
        if (pc != halt_pc || halt_cause != halt_cause_seen) error("pc or cause changed after the halt");
        if (cycle - halt_cycle == HaltWatch) begin
          if (!halt_expected) finish();
          halt_expected = 1'b0;
          restart();
        end
      end

      // bus
      case (phase)
        Idle: if (bus_valid) begin
          held_write = bus_write;
          held_addr = bus_addr;
          held_wdata = bus_wdata;
          held_pc = pc;
          rise_cycle = cycle;
          if (bus_addr[1:0] != 2'b00) error($sformatf("bus address %06h not word aligned", bus_addr));
          if (halted) error("bus access after the halt");
          if (halt_expected) error($sformatf("bus access to %06h after the halt was announced", bus_addr));
          wait_left = random_upto(wait_max);
          waited = 0;
          phase = Waiting;
        end
        Waiting: begin
          if (!bus_valid) error("bus_valid dropped before bus_done");
          else if (bus_write != held_write || bus_addr != held_addr || (held_write && bus_wdata != held_wdata))
            error("bus request changed while waiting");
          if (pc != held_pc) error($sformatf("pc moved from %08h while the bus access waited", held_pc));
          waited++;
        end
        Answered: begin
          bus_done <= 1'b0;
          if (!bus_valid) error("bus_valid dropped before bus_done was seen");
          phase = Gap;
        end
        Gap: begin
          if (bus_valid) error("bus_valid not dropped for a cycle after bus_done");
          phase = Idle;
        end
      endcase

      // answer or reset a waiting access
      if (phase == Waiting) begin
        if (held_addr == {PortPage, PortReset}) begin
          if (waited == 3) restart();
        end else if (wait_left == 0) begin
          if (waited > longest_wait) longest_wait = waited;
          answer();
          phase = Answered;
        end else begin
          wait_left--;
        end
      end
    end
  end
endmodule
