// Instruction and data memories of the control processor, block RAM loaded from the firmware images
module cpu_memory #(
  parameter     IMEM_FILE  = "build/fw/imem.hex",
  parameter     DMEM_FILE  = "build/fw/dmem.hex",
  parameter int IMEM_WORDS = 4096,
  parameter int DMEM_WORDS = 1024
) (
  input  logic                          clk,

  // instruction memory, fetch port and load port
  input  logic                          fetch_enable,
  input  logic [$clog2(IMEM_WORDS)-1:0] fetch_address,
  output logic [31:0]                   fetch_data,
  input  logic [$clog2(IMEM_WORDS)-1:0] constant_address,
  output logic [31:0]                   constant_data,

  // data memory
  input  logic [$clog2(DMEM_WORDS)-1:0] data_address,
  input  logic [3:0]                    data_byte_write,
  input  logic [31:0]                   data_wdata,
  output logic [31:0]                   data_rdata
);

  logic [31:0] instruction_memory [IMEM_WORDS];
  logic [31:0] data_memory        [DMEM_WORDS];

`ifndef SYNTHESIS
  // Icarus only warns when an image is missing or short and leaves the memory unknown, so the simulation
  // stops here instead. Synthesis needs no check because yosys refuses a missing $readmemh file itself.
  function automatic void require_image(input string name, input int words);
    int file, count;
    /* verilator lint_off UNUSEDSIGNAL */
    int word;
    /* verilator lint_on UNUSEDSIGNAL */
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cpu_memory: firmware image %s not found", name);
    count = 0;
    while ($fscanf(file, "%h", word) == 1) count++;
    $fclose(file);
    if (count != words) $fatal(1, "cpu_memory: %s holds %0d words, %0d expected", name, count, words);
  endfunction
`endif

  initial begin
`ifndef SYNTHESIS
    require_image(IMEM_FILE, IMEM_WORDS);
    require_image(DMEM_FILE, DMEM_WORDS);
`endif
    $readmemh(IMEM_FILE, instruction_memory);
    $readmemh(DMEM_FILE, data_memory);
  end

  always_ff @(posedge clk)
    if (fetch_enable) fetch_data <= instruction_memory[fetch_address];

  always_ff @(posedge clk)
    constant_data <= instruction_memory[constant_address];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (data_byte_write[b]) data_memory[data_address][8*b +: 8] <= data_wdata[8*b +: 8];
    data_rdata <= data_memory[data_address];
  end

endmodule
