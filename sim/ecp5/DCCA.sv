// DCCA behavioural model: clock enable taken while the clock is low
`timescale 1ps/1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  logic enable = 1'b0;

  always @(CLKI or CE)
    if (!CLKI) enable = CE;

  assign CLKO = CLKI & enable;

endmodule
