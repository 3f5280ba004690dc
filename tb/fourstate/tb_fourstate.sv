// Four-state power-up of dpd_top: no control or DAC pin may be X or Z once every domain reset has ended
`timescale 1ps/1ps
module tb_fourstate;

  localparam real REF_PS = 1.0e12 / 30.72e6;

  logic       ref_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bb_clk_p = 1'b0;
  logic [11:0] bb_d_p = '0;
  logic       obs_clk_p = 1'b0;
  logic [5:0] obs_d_p = '0;
  logic       qspi_sclk = 1'b0;
  logic       qspi_cs_n = 1'b1;
  wire  [3:0] qspi_io;
  logic       spi_miso = 1'b0;

  wire        dac_clk_p;
  wire [11:0] dac_d_p;
  wire        bb_train_req;
  wire        host_alarm;
  wire        spi_sclk, spi_mosi, spi_dac_cs_n, spi_adc_cs_n;
  wire        dac_reset_n, adc_reset_n;
  wire [1:0]  pa_en;
  wire        obs_sel;

  // The host releases IO between transactions, and the board holds the lines low.
  pulldown (weak0) io_pull [3:0] (qspi_io);

  dpd_top dut (
    .ref_clk, .rst_n, .bb_clk_p, .bb_d_p, .obs_clk_p, .obs_d_p, .dac_clk_p, .dac_d_p, .bb_train_req,
    .qspi_sclk, .qspi_cs_n, .qspi_io, .host_alarm,
    .spi_sclk, .spi_mosi, .spi_dac_cs_n, .spi_adc_cs_n, .spi_miso, .dac_reset_n, .adc_reset_n, .pa_en, .obs_sel
  );

  always #(REF_PS / 2.0) ref_clk = ~ref_clk;

  // pins under check, one bit each
  localparam int PINS = 28;

  wire [PINS-1:0] pins = {pa_en, obs_sel, bb_train_req, host_alarm, spi_sclk, spi_mosi, spi_dac_cs_n, spi_adc_cs_n,
                          dac_reset_n, adc_reset_n, dac_clk_p, dac_d_p, qspi_io};

  function automatic string pin_name(input int index);
    case (index)
      27: return "pa_en[1]";
      26: return "pa_en[0]";
      25: return "obs_sel";
      24: return "bb_train_req";
      23: return "host_alarm";
      22: return "spi_sclk";
      21: return "spi_mosi";
      20: return "spi_dac_cs_n";
      19: return "spi_adc_cs_n";
      18: return "dac_reset_n";
      17: return "adc_reset_n";
      16: return "dac_clk_p";
      default:
        if (index >= 4) return $sformatf("dac_d_p[%0d]", index - 4);
        else return $sformatf("qspi_io[%0d]", index);
    endcase
  endfunction

  // every domain whose logic drives a checked pin
  wire resets_active = dut.ctrl_rst !== 1'b0 || dut.sample_rst !== 1'b0 || dut.adapt_rst !== 1'b0 ||
                       dut.osc_rst !== 1'b0 || dut.dac_rst !== 1'b0;

  real   reset_end = -1.0;
  int    bad_pins = 0;
  int    good_pins = 0;
  bit    reported [PINS];
  int    toggles [PINS];
  logic [PINS-1:0] last_pins;

  task automatic check_pins(input string when);
    for (int index = 0; index < PINS; index++)
      if ((pins[index] === 1'bx || pins[index] === 1'bz) && !reported[index]) begin
        reported[index] = 1'b1;
        bad_pins++;
        $display("FAIL fourstate_%s: %b at %0.1f ns (%s)", pin_name(index), pins[index], $realtime / 1000.0, when);
      end
  endtask

  integer run_us = 10;
  integer timeout_us = 200;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("timeout_us=%d", timeout_us));

    #(200000);
    rst_n = 1'b1;
    $display("rst_n released at %0.1f ns", $realtime / 1000.0);
  end

  initial begin
    #(longint'(timeout_us) * 1000000);
    $display("FAIL fourstate_reset: domain resets still active at %0.1f ns (ctrl %b sample %b adapt %b osc %b dac %b)",
             $realtime / 1000.0, dut.ctrl_rst, dut.sample_rst, dut.adapt_rst, dut.osc_rst, dut.dac_rst);
    $display("0 passed, 1 failed");
    $finish;
  end

  // Planted fault for the negative run: an unknown observation select register right after reset
  initial begin
    if ($test$plusargs("plant_x")) begin
      wait (reset_end >= 0.0);
      #1000;
      force dut.registers.obs_select = 1'bx;
      #1000;
      release dut.registers.obs_select;
      $display("planted X on dut.registers.obs_select at %0.1f ns", ($realtime - 1000.0) / 1000.0);
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    wait (!resets_active);
    reset_end = $realtime;
    $display("every domain reset ended at %0.1f ns (PLL lock %b)", reset_end / 1000.0, dut.pll_lock);
    check_pins("at reset end");
    fork
      forever begin
        last_pins = pins;
        @(pins);
        for (int index = 0; index < PINS; index++) if (pins[index] !== last_pins[index]) toggles[index]++;
        check_pins("after reset end");
      end
      #(longint'(run_us) * 1000000);
    join_any
    disable fork;
    check_pins("end of run");
    if (resets_active) begin
      $display("FAIL fourstate_reset: a domain reset was asserted again during the run");
      bad_pins++;
    end
    for (int index = 0; index < PINS; index++)
      if (!reported[index]) begin
        good_pins++;
        $display("PASS fourstate_%s: known from %0.1f ns to %0.1f ns, %0d changes, ends %b", pin_name(index),
                 reset_end / 1000.0, $realtime / 1000.0, toggles[index], pins[index]);
      end
    $display("%0d passed, %0d failed", good_pins, bad_pins);
    $finish;
  end

endmodule
