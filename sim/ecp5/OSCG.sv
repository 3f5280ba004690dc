// OSCG behavioural model: 310 MHz nominal divided by DIV (DIV = 8 gives about 38.75 MHz)
`timescale 1ps/1ps
module OSCG #(
  parameter DIV = 128
) (
  output OSC
);

  localparam longint HALF_PERIOD = 1000000 * DIV / 310 / 2;

  logic clock = 1'b0;

  initial forever #(HALF_PERIOD) clock = ~clock;

  assign OSC = clock;

endmodule
