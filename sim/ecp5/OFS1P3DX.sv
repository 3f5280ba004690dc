// OFS1P3DX behavioural model: output register of a PIO's IOLOGIC, clock enable SP, asynchronous clear CD
`timescale 1ps/1ps
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  CD,
  input  D,
  input  SP,
  input  SCLK,
  output logic Q
);

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
