// Clocks, domain resets and the reference-aligned frame counter. One EHXPLLL makes every fabric clock from the
// 30.72 MHz reference. The sample clock runs half a sample period late, so the reference edge falls mid-way
// between two sample edges and the frame counter, aligned once after lock from the sampled reference, gets the
// same phase after every reset.
module clock_reset (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic [5:0] soft_reset,
  input  logic       ctrl_soft_reset,

  output logic       dac_eclk,
  output logic       sample_clk,
  output logic       adapt_clk,
  output logic       ctrl_clk,
  output logic       osc_clk,
  output logic       pll_lock,

  output logic       ctrl_rst,
  output logic       sample_rst,
  output logic       adapt_rst,
  output logic       osc_rst,
  output logic       bb_reset_request,
  output logic       obs_reset_request,
  output logic       dac_reset_request,

  output logic [1:0] bb_frame_phase,
  output logic [1:0] obs_frame_phase,
  output logic [1:0] dac_frame_phase,
  output logic       frame_aligned,
  output logic       ref_rise,
  output logic       ref_phase_error
);

  localparam int SoftBb = 0, SoftObs = 1, SoftDac = 2, SoftSample = 3, SoftAdapt = 4, SoftOsc = 5;

  logic host_reset;
  logic pll_reset;

  // PLL
  // VCO 737.28 MHz. CLKOS_CPHASE is 11 rather than 7 to delay the sample clock by 4 VCO periods (180 degrees).
  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "245.76", FREQUENCY_PIN_CLKOS = "92.16",
     FREQUENCY_PIN_CLKOS2 = "61.44", FREQUENCY_PIN_CLKOS3 = "46.08" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(3),   .CLKOP_CPHASE(2),   .CLKOP_FPHASE(0),   .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8),   .CLKOS_CPHASE(11),  .CLKOS_FPHASE(0),   .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0),  .CLKOS2_ENABLE("ENABLED"),
    .CLKOS3_DIV(16), .CLKOS3_CPHASE(15), .CLKOS3_FPHASE(0),  .CLKOS3_ENABLE("ENABLED")
  ) pll (
    .CLKI(ref_clk), .CLKFB(dac_eclk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(dac_eclk), .CLKOS(sample_clk), .CLKOS2(adapt_clk), .CLKOS3(ctrl_clk),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // about 38.75 MHz
  OSCG #(.DIV(8)) oscillator (.OSC(osc_clk));

  // domain resets
  assign host_reset = !rst_n;
  assign pll_reset  = host_reset || !pll_lock;

  reset_sync ctrl_reset   (.clk(ctrl_clk),   .rst_in(pll_reset || ctrl_soft_reset),      .rst_out(ctrl_rst));
  reset_sync sample_reset (.clk(sample_clk), .rst_in(pll_reset || soft_reset[SoftSample]), .rst_out(sample_rst));
  reset_sync adapt_reset  (.clk(adapt_clk),  .rst_in(pll_reset || soft_reset[SoftAdapt]),  .rst_out(adapt_rst));
  reset_sync osc_reset    (.clk(osc_clk),    .rst_in(host_reset || soft_reset[SoftOsc]),   .rst_out(osc_rst));

  // Link domains synchronize these on their own clocks, which exist only inside the link blocks. The requests
  // start from a copy of the PLL reset released on ctrl_clk, so that rst_n reaches only synchronizers of this
  // block and each link sees a request launched by a ctrl_clk flop (asserted with rst_n or a lock loss, released
  // three ctrl_clk edges later). On the routed die rst_n ran from its pad through the request logic to the link
  // synchronizers in 8.3 to 9.0 ns, over one link period.
  logic link_pll_reset;

  reset_sync link_request_reset (.clk(ctrl_clk), .rst_in(pll_reset), .rst_out(link_pll_reset));

  assign bb_reset_request  = link_pll_reset || soft_reset[SoftBb];
  assign obs_reset_request = link_pll_reset || soft_reset[SoftObs];
  assign dac_reset_request = link_pll_reset || soft_reset[SoftDac];

  // reference sampling
  // The flops reset high so that the first rise counts only after the reference has been seen low.
  logic ref_capture;
  logic ref_sample;
  logic ref_last;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      ref_capture <= 1'b1;
      ref_sample  <= 1'b1;
      ref_last    <= 1'b1;
    end else begin
      ref_capture <= ref_clk;
      ref_sample  <= ref_capture;
      ref_last    <= ref_sample;
    end

  assign ref_rise = ref_sample && !ref_last;

  // frame counter
  // Phase 0 is the cycle in which the reference rise is seen. It is aligned once and only checked afterwards.
  logic [1:0] frame_phase;
  logic [1:0] phase_next;

  assign phase_next = !frame_aligned ? (ref_rise ? 2'd1 : frame_phase)
                                     : (frame_phase == 2'd2 ? 2'd0 : frame_phase + 2'd1);

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      frame_phase     <= '0;
      frame_aligned   <= 1'b0;
    end else begin
      frame_phase     <= phase_next;
      if (ref_rise) frame_aligned <= 1'b1;
    end

  // The phase error event has no reset, like every event that the alarm gathering takes
  initial ref_phase_error = 1'b0;

  always_ff @(posedge sample_clk)
    ref_phase_error <= frame_aligned && ref_rise && frame_phase != 2'd0;

  // link phase copies
  // Each link counts its own copy, which sits with the link, and takes only a registered advance flag from here.
  // The phase stays 0 until the first reference rise and counts from then on, so advance is frame_aligned or
  // ref_rise one cycle ahead. On the routed die the copies loaded from phase_next pulled a shared LUT of the
  // counter into the DAC link's corner and the counter's own loop ran 10.4 ns through it.
  logic advance_next;

  assign advance_next = frame_aligned || ref_rise || (ref_capture && !ref_sample);

  frame_phase_copy bb_copy  (.clk(sample_clk), .rst(sample_rst), .advance_next, .phase(bb_frame_phase));
  frame_phase_copy obs_copy (.clk(sample_clk), .rst(sample_rst), .advance_next, .phase(obs_frame_phase));
  frame_phase_copy dac_copy (.clk(sample_clk), .rst(sample_rst), .advance_next, .phase(dac_frame_phase));

`ifndef SYNTHESIS
  always_ff @(posedge sample_clk)
    if (!sample_rst)
      assert (bb_frame_phase == frame_phase && obs_frame_phase == frame_phase && dac_frame_phase == frame_phase)
        else $error("clock_reset: link frame phases %0d %0d %0d against %0d", bb_frame_phase, obs_frame_phase,
                    dac_frame_phase, frame_phase);
`endif

endmodule
