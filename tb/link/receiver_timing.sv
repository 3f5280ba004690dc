// One receive link with the real clock tree, its release setting and a status fold, for the receivers'
// place-and-route tops. The observation link takes its own reset request and the edge-clock bridge of dpd_top.
module receiver_timing #(
  parameter int LANES       = 12,
  parameter bit OBSERVATION = 1'b0,
  parameter int WIDTH       = LANES / 6 * 32
) (
  input  logic             ref_clk,
  input  logic             rst_n,
  input  logic             lvds_clk,
  input  logic [LANES-1:0] lvds_data,
  input  logic [3:0]       qspi_io,
  output logic             train_req,
  output logic [7:0]       status
);

  logic       sample_clk, sample_rst, bb_reset_request, obs_reset_request;
  logic [1:0] frame_phase;

  clock_reset clocks (
    .ref_clk, .rst_n, .soft_reset(6'd0), .ctrl_soft_reset(1'b0),
    .dac_eclk(), .sample_clk, .adapt_clk(), .ctrl_clk(), .osc_clk(), .pll_lock(),
    .ctrl_rst(), .sample_rst, .adapt_rst(), .osc_rst(),
    .bb_reset_request, .obs_reset_request, .dac_reset_request(),
    .bb_frame_phase(frame_phase), .obs_frame_phase(), .dac_frame_phase(), .frame_aligned(), .ref_rise(),
    .ref_phase_error()
  );

  logic edge_clock;

  if (OBSERVATION) begin : bridge
    ECLKBRIDGECS observation_bridge (.CLK0(lvds_clk), .CLK1(lvds_clk), .SEL(1'b0), .ECSOUT(edge_clock));
  end else begin : direct
    assign edge_clock = lvds_clk;
  end

  logic [3:0]       release_setting;
  logic             valid, aligned;
  logic [WIDTH-1:0] data;
  logic [7:0]       alarm;
  logic [1:0]       arrival_phase;
  logic [4:0]       link_phase;

  always_ff @(posedge sample_clk) release_setting <= qspi_io;

  link_rx #(.LANES(LANES)) link (
    .lvds_clk(edge_clock), .lvds_data, .link_rst_req(OBSERVATION ? obs_reset_request : bb_reset_request),
    .link_sclk(), .link_rst(), .eye_tap(), .bit_slip(),
    .sample_clk, .sample_rst, .frame_phase,
    .release_phase(release_setting[1:0]), .release_frames(release_setting[3:2]),
    .sample_valid(valid), .sample_data(data), .aligned, .train_req,
    .alarm, .arrival_phase, .link_phase
  );

  // The sample-domain outputs are folded onto eight pins so that every receiver flop stays in use
  localparam int WORDS = (WIDTH + 17 + 7) / 8;

  logic [8*WORDS-1:0] observed;

  always_ff @(posedge sample_clk) begin
    observed <= (8*WORDS)'({link_phase, arrival_phase, alarm, aligned, valid, data});
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic folded;
      folded = 1'b0;
      for (int word = 0; word < WORDS; word++) folded ^= observed[8 * word + bit_index];
      status[bit_index] <= folded;
    end
  end

endmodule
