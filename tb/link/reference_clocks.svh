// Reference, PLL and frame counter of the top level, shared by the link testbenches
logic       ref_clk        = 1'b0;
logic       host_rst_n     = 1'b0;
logic [5:0] soft_reset     = '0;
logic       sample_clk;
logic       dac_eclk;
logic       sample_rst;
logic       bb_reset_request;
logic       dac_reset_request;
logic [1:0] reference_phase;
logic [1:0] frame_phase;
int         phase_rotation = 0;

initial begin
  #(FRAME);
  forever begin
    ref_clk = 1'b1;
    #(FRAME / 2);
    ref_clk = 1'b0;
    #(FRAME - FRAME / 2);
  end
end

clock_reset clocks (
  .ref_clk(ref_clk), .rst_n(host_rst_n), .soft_reset(soft_reset), .ctrl_soft_reset(1'b0),
  .dac_eclk(dac_eclk), .sample_clk(sample_clk), .adapt_clk(), .ctrl_clk(), .osc_clk(), .pll_lock(),
  .ctrl_rst(), .sample_rst(sample_rst), .adapt_rst(), .osc_rst(),
  .bb_reset_request(bb_reset_request), .obs_reset_request(), .dac_reset_request(dac_reset_request),
  .bb_frame_phase(reference_phase), .obs_frame_phase(), .dac_frame_phase(), .frame_aligned(), .ref_rise(),
  .ref_phase_error()
);

// A rotated frame phase stands for a reference that has moved
assign frame_phase = 2'((int'(reference_phase) + phase_rotation) % 3);
