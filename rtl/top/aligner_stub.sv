// Feedback aligner stand-in: x delayed by D samples (0 to 2047) against y, and y = 4 * y_obs
module aligner_stub (
  input  logic        clk,
  input  logic        rst,
  input  logic [10:0] delay,
  input  logic [31:0] x_in,
  input  logic [31:0] y_obs,
  output logic [31:0] x_out,
  output logic [35:0] y_out
);

  logic [31:0] line [2048];
  logic [10:0] write_addr;
  logic [31:0] line_q;
  logic [31:0] x_last;
  logic        bypass;
  logic [31:0] y_stage;

  // delay line
  // D = 0 reads the sample being written, so it is taken from a register instead of the RAM.
  always_ff @(posedge clk) begin
    line[write_addr] <= x_in;
    line_q           <= line[write_addr - delay];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_addr <= '0;
      x_last     <= '0;
      bypass     <= 1'b1;
      y_stage    <= '0;
      x_out      <= '0;
      y_out      <= '0;
    end else begin
      write_addr <= write_addr + 1'b1;
      x_last     <= x_in;
      bypass     <= delay == 11'd0;
      y_stage    <= y_obs;
      x_out      <= bypass ? x_last : line_q;
      y_out      <= {y_stage[31:16], 2'b00, y_stage[15:0], 2'b00};
    end

endmodule
