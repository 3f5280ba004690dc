// dpd_top for the netlist run: the synthesized netlist (module dpd_top_netlist) under the name the testbench uses
module dpd_top (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        bb_clk_p,
  input  logic [11:0] bb_d_p,
  input  logic        obs_clk_p,
  input  logic [5:0]  obs_d_p,
  output logic        dac_clk_p,
  output logic [11:0] dac_d_p,
  output logic        bb_train_req,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_alarm,
  output logic        spi_sclk,
  output logic        spi_mosi,
  output logic        spi_dac_cs_n,
  output logic        spi_adc_cs_n,
  input  logic        spi_miso,
  output logic        dac_reset_n,
  output logic        adc_reset_n,
  output logic [1:0]  pa_en,
  output logic        obs_sel
);

  dpd_top_netlist netlist (.*);

  // Names that tests outside the smoke list reach into. The netlist has none of them, so the wrapper declares
  // them and holds idle, unconnected RTL copies of the two units whose memories those tests read. They only let
  // tb_top compile, and no smoke check reads them.
  logic [5:0] soft_reset = '0;
  logic       ctrl_rst = 1'b1;

  capture buffers ();
  covariance array ();

endmodule
