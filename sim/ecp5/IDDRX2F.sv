// IDDRX2F behavioural model: 1:4 input gearing, Q0 holds the earliest bit
`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // Bits are sampled on both ECLK edges. A bit whose input changed inside the setup/hold window
  // around its sampling edge is replaced by a random one, which gives the eye its edges. The word
  // boundary is the ECLK rising edge that is also an SCLK rising edge. ALIGNWD is not modelled.

`ifdef ECP5_IDDR_SETUP_PS
  localparam longint SETUP = `ECP5_IDDR_SETUP_PS;
`else
  localparam longint SETUP = 120;
`endif
`ifdef ECP5_IDDR_HOLD_PS
  localparam longint HOLD = `ECP5_IDDR_HOLD_PS;
`else
  localparam longint HOLD = 120;
`endif

  logic [3:0] shift      = '0;
  logic [3:0] word       = '0;
  logic [3:0] q          = '0;
  logic       word_edge  = 1'b0;
  longint     last_input = 0;
  longint     last_clock = 0;

  initial if (ALIGNWD === 1'b1) $error("IDDRX2F model: ALIGNWD is not modelled");

  // A late input change spoils the bit just sampled
  always @(D) begin
    if ($time - last_clock < HOLD && last_clock != 0) shift[0] = 1'($urandom);
    last_input = $time;
  end

  always @(ECLK) begin
    if (ECLK === 1'b1 || ECLK === 1'b0) begin
      logic bit_in;
      bit_in     = $time - last_input < SETUP ? 1'($urandom) : D;
      shift      = {shift[2:0], bit_in};
      last_clock = $time;
      if (ECLK === 1'b1 && word_edge) word = shift;
      if (ECLK === 1'b0) word_edge = SCLK === 1'b0;
    end
  end

  // Outputs move just after the SCLK edge, so fabric flops on the same edge take the previous word
  always @(posedge SCLK or posedge RST) begin
    if (RST) q <= '0;
    else begin
      #1;
      q = word;
    end
  end

  assign {Q0, Q1, Q2, Q3} = q;

endmodule
