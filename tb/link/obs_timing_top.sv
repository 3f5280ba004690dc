// Observation receiver on its bank 7 pins, for place and route of link_rx alone
module obs_timing_top (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       obs_clk_p,
  input  logic [5:0] obs_d_p,
  input  logic [3:0] qspi_io,
  output logic [7:0] status
);

  receiver_timing #(.LANES(6), .OBSERVATION(1'b1)) observation (
    .ref_clk, .rst_n, .lvds_clk(obs_clk_p), .lvds_data(obs_d_p), .qspi_io, .train_req(), .status
  );

endmodule
