// Observation receiver on its bank 7 pins behind the edge-clock bridge of dpd_top, for place and route alone
module obs_timing_top (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       obs_clk_p,
  input  logic [5:0] obs_d_p,
  input  logic [3:0] qspi_io,
  output logic [7:0] status
);

  logic       sample_clk, sample_rst, obs_reset_request;
  logic [1:0] frame_phase;

  clock_reset clocks (
    .ref_clk, .rst_n, .soft_reset(6'd0), .ctrl_soft_reset(1'b0),
    .dac_eclk(), .sample_clk, .adapt_clk(), .ctrl_clk(), .osc_clk(), .pll_lock(),
    .ctrl_rst(), .sample_rst, .adapt_rst(), .osc_rst(),
    .bb_reset_request(), .obs_reset_request, .dac_reset_request(),
    .frame_phase, .frame_aligned(), .ref_rise(), .ref_phase_error()
  );

  logic obs_edge_clock;

  ECLKBRIDGECS observation_bridge (.CLK0(obs_clk_p), .CLK1(obs_clk_p), .SEL(1'b0), .ECSOUT(obs_edge_clock));

  logic [3:0]  release_setting;
  logic        valid, aligned, train_req;
  logic [31:0] data;
  logic [7:0]  alarm;
  logic [1:0]  arrival_phase;
  logic [4:0]  link_phase;

  always_ff @(posedge sample_clk) release_setting <= qspi_io;

  link_rx #(.LANES(6)) observation_link (
    .lvds_clk(obs_edge_clock), .lvds_data(obs_d_p),
    .link_rst_req(obs_reset_request), .link_sclk(), .link_rst(), .eye_tap(), .bit_slip(),
    .sample_clk, .sample_rst, .frame_phase,
    .release_phase(release_setting[1:0]), .release_frames(release_setting[3:2]),
    .sample_valid(valid), .sample_data(data), .aligned, .train_req,
    .alarm, .arrival_phase, .link_phase
  );

  // The sample-domain outputs are folded onto eight pins so that every receiver flop stays in use
  logic [47:0] observed;

  always_ff @(posedge sample_clk) begin
    observed <= {link_phase, arrival_phase, alarm, train_req, aligned, valid, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic folded;
      folded = 1'b0;
      for (int word = 0; word < 6; word++) folded ^= observed[8 * word + bit_index];
      status[bit_index] <= folded;
    end
  end

endmodule
