// ODDRX2F behavioural model: 4:1 output gearing, D0 leaves first
`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  // D is taken on the SCLK rising edge and sent on the four ECLK edges that start with the next
  // ECLK rising edge that is also an SCLK rising edge, one SCLK cycle later.

  logic [3:0] taken     = '0;
  logic [3:0] sending   = '0;
  logic [1:0] position  = '0;
  logic       word_edge = 1'b0;
  logic       out       = 1'b0;

  always @(posedge SCLK) begin
    logic [3:0] sampled;
    sampled = {D3, D2, D1, D0};
    #1;
    taken = sampled;
  end

  always @(ECLK) begin
    if (RST) begin
      out      = 1'b0;
      position = '0;
    end else if (ECLK === 1'b1 || ECLK === 1'b0) begin
      if (ECLK === 1'b1 && word_edge) begin
        sending  = taken;
        position = '0;
      end
      out      = sending[position];
      position = position + 1'b1;
      if (ECLK === 1'b0) word_edge = SCLK === 1'b0;
    end
  end

  assign Q = out;

endmodule
