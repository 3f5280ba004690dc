// Port and parameter declarations of the ECP5 primitives we instantiate, for read_slang only
// read_slang cannot see parameters of Yosys's own blackbox library, so synthesis reads these instead and
// synth_ecp5 then replaces them with its library cells of the same name.

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module OSCG #(
  parameter int DIV = 128
) (
  output logic OSC
);
endmodule

(* blackbox *)
module ECLKSYNCB (
  input  logic ECLKI, STOP,
  output logic ECLKO
);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI, RST, ALIGNWD,
  output logic CDIVX
);
endmodule

(* blackbox *)
module DCCA (
  input  logic CLKI, CE,
  output logic CLKO
);
endmodule

(* blackbox *)
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SCLK, ECLK, RST, ALIGNWD,
  output logic Q3, Q2, Q1, Q0
);
endmodule

(* blackbox *)
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK, ECLK, RST, D3, D2, D1, D0,
  output logic Q
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A, LOADN, MOVE, DIRECTION,
  output logic Z, CFLAG
);
endmodule

(* blackbox *)
module ECLKBRIDGECS (
  input  logic CLK0, CLK1, SEL,
  output logic ECSOUT
);
endmodule
