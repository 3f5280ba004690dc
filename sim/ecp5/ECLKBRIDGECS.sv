// ECLKBRIDGECS behavioural model: edge clock bridge with its clock select
`timescale 1ps/1ps
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  // The select is a plain multiplexer here. The design ties SEL low, so the glitch-free switch of the
  // hardware is not modelled.
  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
