// MULT18X18D behavioural model: 18 x 18 multiplier with input, pipeline and output registers on CLK0
`timescale 1ps/1ps
// The clock divider options and the CLK1..CLK3 inputs have no function here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5,
  input  SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5,
  input  SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
  output SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
  output SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
  output ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2,
  output ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2,
  output ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
  output P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // unmodelled options
  // Every register runs on CLK0 with a synchronous reset, which is all the design uses. Anything else stops the
  // simulation rather than giving plausible numbers.
  localparam logic REGISTER_A        = REG_INPUTA_CLK != "NONE";
  localparam logic REGISTER_B        = REG_INPUTB_CLK != "NONE";
  localparam logic REGISTER_C        = REG_INPUTC_CLK != "NONE";
  localparam logic REGISTER_PIPELINE = REG_PIPELINE_CLK != "NONE";
  localparam logic REGISTER_OUTPUT   = REG_OUTPUT_CLK != "NONE";

  initial begin
    if ((REGISTER_A && REG_INPUTA_CLK != "CLK0") || (REGISTER_B && REG_INPUTB_CLK != "CLK0") ||
        (REGISTER_C && REG_INPUTC_CLK != "CLK0") || (REGISTER_PIPELINE && REG_PIPELINE_CLK != "CLK0") ||
        (REGISTER_OUTPUT && REG_OUTPUT_CLK != "CLK0"))
      $fatal(1, "MULT18X18D model: registers are modelled on CLK0 only");
    if (RESETMODE != "SYNC")
      $fatal(1, "MULT18X18D model: only RESETMODE \"SYNC\" is modelled");
    if (MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE" || CAS_MATCH_REG != "FALSE" ||
        SOURCEB_MODE != "B_SHIFT")
      $fatal(1, "MULT18X18D model: bypass, high-speed clock, cascade match and B source modes are not modelled");
  end

  // CE and RST selection, by the digit that ends the option ("CE2", "RST0")
  function automatic logic [7:0] line_of(input logic [31:0] option);
    return option[7:0] - 8'd48;
  endfunction

  localparam logic [7:0] A_CE         = line_of(32'(REG_INPUTA_CE));
  localparam logic [7:0] A_RST        = line_of(32'(REG_INPUTA_RST));
  localparam logic [7:0] B_CE         = line_of(32'(REG_INPUTB_CE));
  localparam logic [7:0] B_RST        = line_of(32'(REG_INPUTB_RST));
  localparam logic [7:0] C_CE         = line_of(32'(REG_INPUTC_CE));
  localparam logic [7:0] C_RST        = line_of(32'(REG_INPUTC_RST));
  localparam logic [7:0] PIPELINE_CE  = line_of(32'(REG_PIPELINE_CE));
  localparam logic [7:0] PIPELINE_RST = line_of(32'(REG_PIPELINE_RST));
  localparam logic [7:0] OUTPUT_CE    = line_of(32'(REG_OUTPUT_CE));
  localparam logic [7:0] OUTPUT_RST   = line_of(32'(REG_OUTPUT_RST));

  initial
    if ((A_CE | A_RST | B_CE | B_RST | C_CE | C_RST | PIPELINE_CE | PIPELINE_RST | OUTPUT_CE | OUTPUT_RST) > 3)
      $fatal(1, "MULT18X18D model: a CE or RST option is not CE0..CE3 or RST0..RST3");

  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets  = {RST3, RST2, RST1, RST0};

  // operands
  wire [17:0] a_pin  = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_pin  = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_pin  = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] a_cascade = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
                           SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] b_cascade = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
                           SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};
  wire [18:0] a_input = {SIGNEDA, SOURCEA ? a_cascade : a_pin};
  wire [18:0] b_input = {SIGNEDB, SOURCEB ? b_cascade : b_pin};

  // The sign flags travel with their operand through the input registers and with the product through the
  // pipeline and output registers.
  logic [18:0] a_register;
  logic [18:0] b_register;
  logic [17:0] c_register;

  wire a_enable = enables[A_CE[1:0]];
  wire a_reset  = resets[A_RST[1:0]];
  wire b_enable = enables[B_CE[1:0]];
  wire b_reset  = resets[B_RST[1:0]];
  wire c_enable = enables[C_CE[1:0]];
  wire c_reset  = resets[C_RST[1:0]];

  always @(posedge CLK0) begin
    if (a_reset)       a_register <= '0;
    else if (a_enable) a_register <= a_input;
    if (b_reset)       b_register <= '0;
    else if (b_enable) b_register <= b_input;
    if (c_reset)       c_register <= '0;
    else if (c_enable) c_register <= c_pin;
  end

  wire [18:0] a_stage = REGISTER_A ? a_register : a_input;
  wire [18:0] b_stage = REGISTER_B ? b_register : b_input;
  wire [17:0] c_stage = REGISTER_C ? c_register : c_pin;

  // product
  wire signed [18:0] a_value = {a_stage[18] & a_stage[17], a_stage[17:0]};
  wire signed [18:0] b_value = {b_stage[18] & b_stage[17], b_stage[17:0]};
  wire signed [37:0] full_product = a_value * b_value;
  wire        [36:0] product = {a_stage[18] | b_stage[18], full_product[35:0]};

  // pipeline and output registers
  logic [36:0] pipeline_register;
  logic [36:0] output_register;

  wire pipeline_enable = enables[PIPELINE_CE[1:0]];
  wire pipeline_reset  = resets[PIPELINE_RST[1:0]];
  wire output_enable   = enables[OUTPUT_CE[1:0]];
  wire output_reset    = resets[OUTPUT_RST[1:0]];

  wire [36:0] pipeline_stage = REGISTER_PIPELINE ? pipeline_register : product;

  always @(posedge CLK0) begin
    if (pipeline_reset)       pipeline_register <= '0;
    else if (pipeline_enable) pipeline_register <= product;
    if (output_reset)         output_register <= '0;
    else if (output_enable)   output_register <= pipeline_stage;
  end

  // GSR clears every register at configuration
  initial
    if (GSR == "ENABLED") begin
      a_register        = '0;
      b_register        = '0;
      c_register        = '0;
      pipeline_register = '0;
      output_register   = '0;
    end

  wire [36:0] result = REGISTER_OUTPUT ? output_register : pipeline_stage;

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17,
          P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
          ROA1, ROA0} = a_stage[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2,
          ROB1, ROB0} = b_stage[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2,
          ROC1, ROC0} = c_stage;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
          SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
          SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
