// Magnitude index of a Q1.15 sample by an 8-step vectoring CORDIC.
// The sample is folded into the first quadrant and scaled by 4, and eight
// pipelined add-shift steps rotate it onto the positive real axis. The index is
// the CORDIC-gained magnitude divided by 512 and clamped to 511, ten cycles after
// the sample. index_early is the same value one cycle before, from a register of
// its own, for a user that registers the index where it is read.
//
// The folded sample lies in the first quadrant, so the first step always adds y to
// x and x from y; the fold and that step share one stage, and the clamp has the
// stage that frees. On the routed die the clamp and the branches' index select ran
// from the last step's register to the index registers in 10.49 ns.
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

  logic signed [WIDTH-1:0] x_stage [1:STEPS];
  logic signed [WIDTH-1:0] y_stage [1:STEPS];

  // fold, scale and the first step, whose y is never negative
  logic signed [WIDTH-1:0] folded_i, folded_q;

  assign folded_i = WIDTH'(in_i[15] ? -32'(in_i) : 32'(in_i)) <<< 2;
  assign folded_q = WIDTH'(in_q[15] ? -32'(in_q) : 32'(in_q)) <<< 2;

  always_ff @(posedge clk)
    if (rst) begin
      x_stage[1] <= '0;
      y_stage[1] <= '0;
    end else begin
      x_stage[1] <= folded_i + folded_q;
      y_stage[1] <= folded_q - folded_i;
    end

  // the other rotation steps
  for (genvar step = 1; step < STEPS; step++) begin : rotate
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

  always_ff @(posedge clk)
    if (rst) begin
      index_early <= '0;
      index       <= '0;
    end else begin
      index_early <= (coarse > 511) ? 9'd511 : coarse[8:0];
      index       <= index_early;
    end

endmodule
