// Magnitude index of a Q1.15 sample by an 8-step vectoring CORDIC.
// The sample is folded into the first quadrant and scaled by 4, and eight
// pipelined add-shift steps rotate it onto the positive real axis. The index is
// the CORDIC-gained magnitude divided by 512 and clamped to 511, ten cycles after
// the sample. index_early is the same value one cycle before, for a user that
// registers the index where it is read. The last step and the clamp share one
// stage, whose register is index_early: on the routed die the clamp and a user's
// select ran from the last step's register to the user's registers in 10.49 ns.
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

  logic signed [WIDTH-1:0] x_stage [STEPS];
  logic signed [WIDTH-1:0] y_stage [STEPS];

  // fold and scale
  always_ff @(posedge clk)
    if (rst) begin
      x_stage[0] <= '0;
      y_stage[0] <= '0;
    end else begin
      x_stage[0] <= WIDTH'(in_i[15] ? -32'(in_i) : 32'(in_i)) <<< 2;
      y_stage[0] <= WIDTH'(in_q[15] ? -32'(in_q) : 32'(in_q)) <<< 2;
    end

  // rotation steps but the last
  for (genvar step = 0; step < STEPS - 1; step++) begin : rotate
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

  // last step, which needs x alone, then scale and clamp
  localparam int LAST = STEPS - 1;

  // the index takes the bits from 9 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [WIDTH-1:0] x_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-10:0]       coarse;

  assign x_last = !y_stage[LAST][WIDTH-1] ? x_stage[LAST] + (y_stage[LAST] >>> LAST)
                                          : x_stage[LAST] - (y_stage[LAST] >>> LAST);
  assign coarse = x_last[WIDTH-1:9];

  always_ff @(posedge clk)
    if (rst) begin
      index_early <= '0;
      index       <= '0;
    end else begin
      index_early <= (coarse > 511) ? 9'd511 : coarse[8:0];
      index       <= index_early;
    end

endmodule
