// CLKDIVF behavioural model: divide by two with a random start edge after every reset release
`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // The hardware does not define which CLKI edge the divider starts on, so after each release of RST we
  // skip zero or one CLKI edges at random ($urandom, so the simulator seed selects it). A rising ALIGNWD,
  // sampled on CLKI, holds CDIVX for one extra CLKI cycle.

  initial if (DIV != "2.0") $error("CLKDIVF model: only DIV \"2.0\" is modelled");

  logic divided   = 1'b0;
  logic align_old = 1'b0;
  int   skip      = 0;

  initial skip = $urandom % 2;

  always @(negedge RST) skip = $urandom % 2;

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided <= 1'b0;
    end else begin
      if (ALIGNWD && !align_old) skip++;
      if (skip > 0) skip--;
      else          divided <= ~divided;
    end

  always @(posedge CLKI) align_old <= ALIGNWD;

  assign CDIVX = divided;

endmodule
