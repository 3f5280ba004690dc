// Control processor: the RV32I core, its memories, the cycle counter and the register-bus master.
// A data access is registered in its first cycle, while both memories already read at its address. The memory
// map decodes the registered access in the second cycle: a load from memory or the counter answers, a store to
// data memory writes, a register-bus access is issued and answers with bus_done, and a refused access halts the
// core. Only whole words reach the counter and the register bus.
module cpu_system #(
  parameter IMEM_FILE = "build/fw/imem.hex",
  parameter DMEM_FILE = "build/fw/dmem.hex"
) (
  input  logic        clk,
  input  logic        rst,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  output logic        running,
  output logic        halted,
  output logic [1:0]  halt_cause,
  output logic [31:0] pc
);

  logic        fetch_enable;
  logic [13:2] fetch_address, alternate_address;
  logic [31:0] fetch_data, constant_data;
  logic        data_valid, data_write, data_ready, data_fault;
  logic [31:0] data_address, data_wdata, data_rdata;
  logic [3:0]  data_byte_enable;

  rv32_core core (
    .clk, .rst,
    .fetch_enable, .fetch_address, .fetch_instruction(fetch_data),
    .alternate_address, .alternate_instruction(constant_data),
    .data_valid, .data_write, .data_address, .data_byte_enable, .data_wdata,
    .data_ready, .data_fault, .data_rdata,
    .running, .halted, .halt_cause, .pc
  );

  // first cycle
  logic        first, started, access_write;
  logic [31:0] access_address, access_wdata;
  logic [3:0]  access_byte_enable;

  assign first = data_valid && !started;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started            <= 1'b0;
      access_address     <= '0;
      access_write       <= 1'b0;
      access_wdata       <= '0;
      access_byte_enable <= '0;
    end else begin
      started <= data_valid && !data_ready && !data_fault;
      if (first) begin
        access_address     <= data_address;
        access_write       <= data_write;
        access_wdata       <= data_wdata;
        access_byte_enable <= data_byte_enable;
      end
    end

  // memory map
  logic in_imem, in_dmem, in_counter, in_bus, whole_word;

  assign in_imem    = access_address[31:14] == '0;
  assign in_dmem    = access_address[31:12] == 20'h00010;
  assign in_counter = access_address[31:3] == 29'h0000_4000;
  assign in_bus     = access_address[31:24] == 8'h01;
  assign whole_word = access_byte_enable == 4'b1111;

  assign data_fault = started && !((in_imem && !access_write) || in_dmem
                                   || (in_counter && !access_write && whole_word) || (in_bus && whole_word));

  // memories
  // The load port of the instruction memory reads the core's alternate fetch in every cycle but the first of an
  // access, and the core never moves on in that cycle.
  logic [31:0] memory_data;

  cpu_memory #(.IMEM_FILE(IMEM_FILE), .DMEM_FILE(DMEM_FILE)) memory (
    .clk,
    .fetch_enable, .fetch_address, .fetch_data,
    .constant_address(first ? data_address[13:2] : alternate_address), .constant_data,
    .data_address(started ? access_address[11:2] : data_address[11:2]),
    .data_byte_write(started && access_write && in_dmem ? access_byte_enable : 4'b0000),
    .data_wdata(access_wdata), .data_rdata(memory_data)
  );

  // cycle counter
  logic [63:0] cycle_count;
  logic [31:0] count_high;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 64'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_high <= '0;
    else if (started && in_counter && !access_address[2])
      count_high <= cycle_count[63:32];

  // register bus
  assign bus_write = access_write;
  assign bus_addr  = access_address[23:0];
  assign bus_wdata = access_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bus_valid <= 1'b0;
    else if (bus_valid)
      bus_valid <= !bus_done;
    else
      bus_valid <= started && in_bus && whole_word;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (first && fetch_enable) $fatal(1, "cpu_system: core moved on in the first cycle of an access");
`endif

  // answer
  always_comb begin
    if (in_bus) begin
      data_ready = bus_valid && bus_done;
      data_rdata = bus_rdata;
    end else begin
      data_ready = started && !data_fault;
      data_rdata = !in_counter ? (in_imem ? constant_data : memory_data)
                   : access_address[2] ? count_high : cycle_count[31:0];
    end
  end

endmodule
