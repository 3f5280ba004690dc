// DAC transmitter on its bank 3 pins with the real clock tree, for place and route of link_tx alone
module tx_timing_top (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [3:0]  qspi_io,
  output logic        dac_clk_p,
  output logic [11:0] dac_d_p,
  output logic [7:0]  status
);

  logic       dac_eclk, sample_clk, sample_rst, dac_reset_request;
  logic [1:0] frame_phase;

  clock_reset clocks (
    .ref_clk, .rst_n, .soft_reset(6'd0), .ctrl_soft_reset(1'b0),
    .dac_eclk, .sample_clk, .adapt_clk(), .ctrl_clk(), .osc_clk(), .pll_lock(),
    .ctrl_rst(), .sample_rst, .adapt_rst(), .osc_rst(),
    .bb_reset_request(), .obs_reset_request(), .dac_reset_request,
    .bb_frame_phase(), .obs_frame_phase(), .dac_frame_phase(frame_phase), .frame_aligned(), .ref_rise(),
    .ref_phase_error()
  );

  // Sample source: a 64-bit LFSR, with mute and training request from pins
  logic [63:0] samples;
  logic [1:0]  controls;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) samples <= 64'h1;
    else            samples <= {samples[62:0], samples[63] ^ samples[62] ^ samples[60] ^ samples[59]};

  always_ff @(posedge sample_clk) controls <= qspi_io[1:0];

  logic       ready, training;
  logic [1:0] alarm;
  logic [3:0] align_count;

  link_tx #(.LANES(12)) dac_link (
    .dac_eclk, .link_rst_req(dac_reset_request), .dac_sclk(), .dac_rst(),
    .sample_clk, .sample_rst, .frame_phase, .sample_data(samples), .mute(controls[0]),
    .train_req(controls[1]), .ready, .dac_training(training), .alarm, .align_count,
    .lvds_clk(dac_clk_p), .lvds_data(dac_d_p)
  );

  always_ff @(posedge sample_clk) status <= {align_count, alarm, training, ready};

endmodule
