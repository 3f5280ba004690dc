// Instruction and data memories of the control processor, block RAM loaded from the firmware images.
// The 24 KB instruction memory is two arrays, the first 16 KB (imem.hex) and the last 8 KB (imem_high.hex). As one
// array of 6,144 words it maps to 2048x9 blocks behind a three-way select on the fetch loop, while two arrays
// map to 4096x4 and 2048x9 blocks behind one two-way select.
module cpu_memory #(
  parameter     IMEM_FILE       = "build/fw/imem.hex",
  parameter     IMEM_HIGH_FILE  = "build/fw/imem_high.hex",
  parameter     DMEM_FILE       = "build/fw/dmem.hex",
  parameter int IMEM_WORDS      = 6144,
  parameter int DMEM_WORDS      = 1024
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

  localparam int LOW_WORDS  = 4096;
  localparam int HIGH_WORDS = IMEM_WORDS - LOW_WORDS;

  logic [31:0] instruction_low  [LOW_WORDS];
  logic [31:0] instruction_high [HIGH_WORDS];
  logic [31:0] data_memory      [DMEM_WORDS];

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
    require_image(IMEM_FILE, LOW_WORDS);
    require_image(IMEM_HIGH_FILE, HIGH_WORDS);
    require_image(DMEM_FILE, DMEM_WORDS);
`endif
    $readmemh(IMEM_FILE, instruction_low);
    $readmemh(IMEM_HIGH_FILE, instruction_high);
    $readmemh(DMEM_FILE, data_memory);
  end

  // instruction memory halves and their selects
  localparam int LOW_BITS = $clog2(LOW_WORDS);

  logic [31:0] fetch_low, fetch_high, constant_low, constant_high;
  logic        fetch_upper, constant_upper;

  always_ff @(posedge clk)
    if (fetch_enable) begin
      fetch_low   <= instruction_low[fetch_address[LOW_BITS-1:0]];
      fetch_high  <= instruction_high[fetch_address[$clog2(HIGH_WORDS)-1:0]];
      fetch_upper <= fetch_address[LOW_BITS];
    end

  always_ff @(posedge clk) begin
    constant_low   <= instruction_low[constant_address[LOW_BITS-1:0]];
    constant_high  <= instruction_high[constant_address[$clog2(HIGH_WORDS)-1:0]];
    constant_upper <= constant_address[LOW_BITS];
  end

  assign fetch_data    = fetch_upper ? fetch_high : fetch_low;
  assign constant_data = constant_upper ? constant_high : constant_low;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (data_byte_write[b]) data_memory[data_address][8*b +: 8] <= data_wdata[8*b +: 8];
    data_rdata <= data_memory[data_address];
  end

endmodule
