// LVDS transmit link (port list fixed, body follows)
module link_tx #(
  parameter int LANES        = 12,
  parameter int STROBE_HITS  = 2
) (
  // Clock from the PLL
  input  logic                 dac_eclk,

  // Link domain
  input  logic                 link_rst_req,
  output logic                 dac_sclk,
  output logic                 dac_rst,

  // Sample domain
  input  logic                 sample_clk,
  input  logic                 sample_rst,
  input  logic [1:0]           frame_phase,
  input  logic [63:0]          sample_data,
  input  logic                 mute,
  input  logic                 train_req,
  output logic                 ready,
  output logic                 dac_training,
  output logic [1:0]           alarm,
  output logic [3:0]           align_count,

  // Pins
  output logic                 lvds_clk,
  output logic [LANES-1:0]     lvds_data
);

  assign dac_sclk     = 1'b0;
  assign dac_rst      = 1'b1;
  assign ready        = 1'b0;
  assign dac_training = 1'b1;
  assign alarm        = '0;
  assign align_count  = '0;
  assign lvds_clk     = 1'b0;
  assign lvds_data    = '0;

endmodule
