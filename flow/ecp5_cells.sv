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

(* blackbox *)
module MULT18X18D #(
  parameter string REG_INPUTA_CLK   = "NONE",
  parameter string REG_INPUTA_CE    = "CE0",
  parameter string REG_INPUTA_RST   = "RST0",
  parameter string REG_INPUTB_CLK   = "NONE",
  parameter string REG_INPUTB_CE    = "CE0",
  parameter string REG_INPUTB_RST   = "RST0",
  parameter string REG_INPUTC_CLK   = "NONE",
  parameter string REG_INPUTC_CE    = "CE0",
  parameter string REG_INPUTC_RST   = "RST0",
  parameter string REG_PIPELINE_CLK = "NONE",
  parameter string REG_PIPELINE_CE  = "CE0",
  parameter string REG_PIPELINE_RST = "RST0",
  parameter string REG_OUTPUT_CLK   = "NONE",
  parameter string REG_OUTPUT_CE    = "CE0",
  parameter string REG_OUTPUT_RST   = "RST0",
  parameter string CLK0_DIV         = "ENABLED",
  parameter string CLK1_DIV         = "ENABLED",
  parameter string CLK2_DIV         = "ENABLED",
  parameter string CLK3_DIV         = "ENABLED",
  parameter string HIGHSPEED_CLK    = "NONE",
  parameter string GSR              = "ENABLED",
  parameter string CAS_MATCH_REG    = "FALSE",
  parameter string SOURCEB_MODE     = "B_SHIFT",
  parameter string MULT_BYPASS      = "DISABLED",
  parameter string RESETMODE        = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  logic SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5,
  input  logic SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  logic SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5,
  input  logic SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output logic SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
  output logic SROA4, SROA3, SROA2, SROA1, SROA0,
  output logic SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
  output logic SROB4, SROB3, SROB2, SROB1, SROB0,
  output logic ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
  output logic ROA2, ROA1, ROA0,
  output logic ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
  output logic ROB2, ROB1, ROB0,
  output logic ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
  output logic ROC2, ROC1, ROC0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
  output logic P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output logic SIGNEDP
);
endmodule

(* blackbox *)
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic CD, D, SP, SCLK,
  output logic Q
);
endmodule
