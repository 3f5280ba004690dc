// Two-flop synchronizer without reset, for levels whose owner is in another domain
module sync2_noreset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  // configuration value
  initial begin
    meta   = '0;
    stable = '0;
  end

  always_ff @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
