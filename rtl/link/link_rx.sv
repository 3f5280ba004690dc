// LVDS receive link (port list fixed, body follows)
module link_rx #(
  parameter int LANES = 12,
  parameter int WIDTH = LANES / 6 * 32
) (
  // Pins
  input  logic                 lvds_clk,
  input  logic [LANES-1:0]     lvds_data,

  // Link domain
  input  logic                 link_rst_req,
  output logic                 link_sclk,
  output logic                 link_rst,
  output logic [7*LANES-1:0]   eye_tap,
  output logic [4*LANES-1:0]   bit_slip,

  // Sample domain
  input  logic                 sample_clk,
  input  logic                 sample_rst,
  input  logic [1:0]           frame_phase,
  input  logic [1:0]           release_phase,
  input  logic [1:0]           release_frames,
  output logic                 sample_valid,
  output logic [WIDTH-1:0]     sample_data,
  output logic                 aligned,
  output logic                 train_req,
  output logic [7:0]           alarm,
  output logic [1:0]           arrival_phase,
  output logic [4:0]           link_phase
);

  assign link_sclk     = 1'b0;
  assign link_rst      = 1'b1;
  assign eye_tap       = '0;
  assign bit_slip      = '0;
  assign sample_valid  = 1'b0;
  assign sample_data   = '0;
  assign aligned       = 1'b0;
  assign train_req     = 1'b1;
  assign alarm         = '0;
  assign arrival_phase = '0;
  assign link_phase    = '0;

endmodule
