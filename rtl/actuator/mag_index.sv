// Magnitude index of a Q1.15 sample by an 8-step vectoring CORDIC.
// The sample is folded into the first quadrant and scaled by 4, and eight
// pipelined add-shift steps rotate it onto the positive real axis. The index is
// the CORDIC-gained magnitude divided by 512 and clamped to 511, ten cycles after
// the sample. index_early is the same value one cycle before, unregistered, for a
// user that registers the index where it is read.
module mag_index (
  input  logic              clk,
  input  logic              rst,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic        [8:0]  index,
  output logic        [8:0]  index_early
);

  localparam int STEPS = 8;
  localparam int WIDTH = 21;

  logic signed [WIDTH-1:0] x_stage [STEPS+1];
  logic signed [WIDTH-1:0] y_stage [STEPS+1];

  // fold and scale
  always_ff @(posedge clk)
    if (rst) begin
      x_stage[0] <= '0;
      y_stage[0] <= '0;
    end else begin
      x_stage[0] <= WIDTH'(in_i[15] ? -32'(in_i) : 32'(in_i)) <<< 2;
      y_stage[0] <= WIDTH'(in_q[15] ? -32'(in_q) : 32'(in_q)) <<< 2;
    end

  // rotation steps
  for (genvar step = 0; step < STEPS; step++) begin : rotate
    always_ff @(posedge clk)
      if (rst) begin
        x_stage[step+1] <= '0;
        y_stage[step+1] <= '0;
      end else if (!y_stage[step][WIDTH-1]) begin
        x_stage[step+1] <= x_stage[step] + (y_stage[step] >>> step);
        y_stage[step+1] <= y_stage[step] - (x_stage[step] >>> step);
      end else begin
        x_stage[step+1] <= x_stage[step] - (y_stage[step] >>> step);
        y_stage[step+1] <= y_stage[step] + (x_stage[step] >>> step);
      end
  end

  // scale and clamp
  logic [WIDTH-10:0] coarse;
  assign coarse = x_stage[STEPS][WIDTH-1:9];

  assign index_early = (coarse > 511) ? 9'd511 : coarse[8:0];

  always_ff @(posedge clk)
    if (rst) index <= '0;
    else     index <= index_early;

endmodule
