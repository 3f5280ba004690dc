// Baseband receiver on its bank 6 pins, for place and route of link_rx alone
module rx_timing_top (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        bb_clk_p,
  input  logic [11:0] bb_d_p,
  input  logic [3:0]  qspi_io,
  output logic        bb_train_req,
  output logic [7:0]  status
);

  receiver_timing #(.LANES(12)) baseband (
    .ref_clk, .rst_n, .lvds_clk(bb_clk_p), .lvds_data(bb_d_p), .qspi_io, .train_req(bb_train_req), .status
  );

endmodule
