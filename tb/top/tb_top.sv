
// Top-level testbench: dpd_top between pin-level link, host and converter models
module tb_top;

  import tb_pkg::*;

  // pins
  logic       ref_clk = 1'b0;
  logic       rst_n = 1'b0;
  wire        bb_clk_p;
  wire [11:0] bb_d_p;
  wire        obs_clk_p;
  wire [5:0]  obs_d_p;
  wire        dac_clk_p;
  wire [11:0] dac_d_p;
  wire        bb_train_req;
  wire        qspi_sclk;
  wire        qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        host_alarm;
  wire        spi_sclk;
  wire        spi_mosi;
  wire        spi_miso;
  wire        spi_dac_cs_n;
  wire        spi_adc_cs_n;
  wire        dac_reset_n;
  wire        adc_reset_n;
  wire [1:0]  pa_en;
  wire        obs_sel;

  // far-end models
  logic adc_training;

  logic bb_on = 1'b0;

  link_source #(.LANES(12)) bb (.enable(bb_on), .train_req(bb_train_req), .clk_p(bb_clk_p), .d_p(bb_d_p));
  logic obs_hold = 1'b0;

  link_source #(.LANES(6)) obs (
    .enable(adc_reset_n === 1'b1 && !obs_hold), .train_req(adc_training), .clk_p(obs_clk_p), .d_p(obs_d_p)
  );
  dac_receiver #(.LANES(12)) dac (.clk_p(dac_clk_p), .d_p(dac_d_p), .pa_en(pa_en), .enable(dac_reset_n));
  qspi_master host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));
  converters converters (
    .sclk(spi_sclk), .mosi(spi_mosi), .dac_cs_n(spi_dac_cs_n), .adc_cs_n(spi_adc_cs_n), .miso(spi_miso),
    .dac_locked(dac.locked), .adc_training(adc_training)
  );

`ifdef LOOPBACK
  // The baseband transmitter drives the DAC receiver directly, to check the models against each other
  assign dac_clk_p = bb_clk_p;
  assign dac_d_p = bb_d_p;
  assign bb_train_req = 1'b0;
  assign pa_en = 2'b00;
  assign obs_sel = 1'b0;
  assign dac_reset_n = rst_n;
  assign adc_reset_n = rst_n;
  assign spi_sclk = 1'b0;
  assign spi_mosi = 1'b0;
  assign spi_dac_cs_n = 1'b1;
  assign spi_adc_cs_n = 1'b1;
  assign host_alarm = 1'b0;
`else
  dpd_top dut (
    .ref_clk(ref_clk), .rst_n(rst_n),
    .bb_clk_p(bb_clk_p), .bb_d_p(bb_d_p), .obs_clk_p(obs_clk_p), .obs_d_p(obs_d_p),
    .dac_clk_p(dac_clk_p), .dac_d_p(dac_d_p), .bb_train_req(bb_train_req),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .host_alarm(host_alarm),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_dac_cs_n(spi_dac_cs_n), .spi_adc_cs_n(spi_adc_cs_n),
    .spi_miso(spi_miso), .dac_reset_n(dac_reset_n), .adc_reset_n(adc_reset_n), .pa_en(pa_en), .obs_sel(obs_sel)
  );
`endif

  // reference clock on an exact long-term grid
  initial begin
    real edge_time = REF_START_PS;
    forever begin
      #(edge_time - $realtime);
      ref_clk = ~ref_clk;
      edge_time += REF_PS / 2.0;
    end
  end

  // closed loop: both PAs see their DAC stream, the observation ADC sends the selected one
  import "DPI-C" function chandle tb_pa_create(input int model, input longint seed);
  import "DPI-C" function int tb_pa_step(input chandle chain, input int word);

  chandle pa [2];
  int     pa_model [2] = '{0, 1};
  longint pa_frames = 0;

  initial forever begin
    @(dac.frame_toggle);
    if (pa[0] != null) begin
      for (int k = 0; k < 3; k++) begin
        logic [31:0] out [2];
        for (int antenna = 0; antenna < 2; antenna++)
          out[antenna] = tb_pa_step(pa[antenna], pa_en[antenna] ? dac.frame_samples[antenna][k] : 32'h0);
        obs.push(0, out[obs_sel]);
      end
      pa_frames++;
    end
  end

  `include "tb_host.svh"
  `include "tb_check.svh"
  `include "tb_tests.svh"
`ifndef LOOPBACK
  `include "tb_dut_tests.svh"
  `include "tb_reset_edges.svh"
  `include "tb_adapt.svh"
  `include "tb_events.svh"
  `include "tb_slip.svh"
  `include "tb_handover.svh"
  `include "tb_release.svh"
`endif

endmodule
