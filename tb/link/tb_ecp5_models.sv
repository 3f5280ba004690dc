// Self-checking testbench for the ECP5 simulation models, for Verilator and Icarus.
// +mutate runs the reference 5 % fast, so the frequency checks must fail.
`timescale 1ps/1ps
module tb_ecp5_models;

  integer errors = 0;
  reg     mutate;
  integer ref_half;
  reg     ref_clk = 1'b0;
  reg     ref_run = 1'b1;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("%0t ERROR: %s", $time, message);
    end
  endtask

  initial begin
    mutate   = $test$plusargs("mutate");
    ref_half = mutate ? 15462 : 16276;
  end

  always begin
    #(ref_half);
    if (ref_run) ref_clk = ~ref_clk;
  end

  // PLL as the design uses it
  wire eclk, sample_clk, adapt_clk, ctrl_clk, lock, osc;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(8), .CLKOP_DIV(3), .CLKOS_DIV(8), .CLKOS2_DIV(12), .CLKOS3_DIV(16),
    .CLKOP_CPHASE(2), .CLKOS_CPHASE(7), .CLKOS2_CPHASE(11), .CLKOS3_CPHASE(15),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED")
  ) pll (
    .CLKI(ref_clk), .CLKFB(eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1),
    .ENCLKOS2(1'b1), .ENCLKOS3(1'b1), .CLKOP(eclk), .CLKOS(sample_clk), .CLKOS2(adapt_clk),
    .CLKOS3(ctrl_clk), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  OSCG #(.DIV(8)) oscillator (.OSC(osc));

  integer count_eclk = 0, count_sample = 0, count_adapt = 0, count_ctrl = 0, count_osc = 0, count_bridged = 0;
  integer ref_edges = 0, aligned_edges = 0;
  time    last_ref = 0;

  always @(posedge eclk)       count_eclk   = count_eclk + 1;
  always @(posedge sample_clk) count_sample = count_sample + 1;
  always @(posedge adapt_clk)  count_adapt  = count_adapt + 1;
  always @(posedge ctrl_clk)   count_ctrl   = count_ctrl + 1;
  always @(posedge osc)        count_osc    = count_osc + 1;
  always @(posedge ref_clk)    last_ref     = $time;
  always @(posedge sample_clk) if (lock && $time == last_ref) aligned_edges = aligned_edges + 1;

  task automatic expect_count(input string name, input integer count, input integer low, input integer high);
    begin
      if (count < low || count > high) fail($sformatf("%s: %0d edges in 10 us, expected %0d..%0d", name, count, low, high));
    end
  endtask

  // Edge clock through ECLKSYNCB, CLKDIVF and 4:1 / 1:4 gearing over DELAYF
  reg  stop = 1'b1, divider_rst = 1'b1, align = 1'b0, gear_rst = 1'b1;
  reg  load_n = 1'b0, move = 1'b0;
  reg  [3:0] send = 4'd0;
  wire gated, sclk, line, delayed, cflag;
  wire [3:0] received;

  // The bridge passes CLK0 with SEL low, as on the observation link, and CLK1 with SEL high
  reg  bridge_select = 1'b0;
  wire bridged;

  ECLKBRIDGECS bridge (.CLK0(eclk), .CLK1(sample_clk), .SEL(bridge_select), .ECSOUT(bridged));

  always @(posedge bridged) count_bridged = count_bridged + 1;

  ECLKSYNCB edge_sync (.ECLKI(bridged), .STOP(stop), .ECLKO(gated));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(gated), .RST(divider_rst), .ALIGNWD(align), .CDIVX(sclk));
  ODDRX2F serializer (.SCLK(sclk), .ECLK(gated), .RST(gear_rst), .D0(send[3]), .D1(send[2]), .D2(send[1]),
                      .D3(send[0]), .Q(line));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(line), .LOADN(load_n), .MOVE(move),
                      .DIRECTION(1'b0), .Z(delayed), .CFLAG(cflag));
  IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(gated), .RST(gear_rst), .ALIGNWD(1'b0),
                        .Q3(received[0]), .Q2(received[1]), .Q1(received[2]), .Q0(received[3]));

  // Pseudo-random nibbles, and the received stream compared at every bit offset
  reg  [15:0] lfsr = 16'hACE1;
  reg  [63:0] sent_bits = 64'd0, got_bits = 64'd0;
  integer     mismatches [0:31];
  integer     words = 0;
  integer     k;

  always @(posedge sclk) begin
    lfsr      <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    send      <= lfsr[3:0];
    sent_bits <= {sent_bits[59:0], send};
    got_bits  <= {got_bits[59:0], received};
    words     <= words + 1;
    if (words > 8)
      for (k = 0; k < 32; k = k + 1)
        if (got_bits[15:0] != sent_bits[k +: 16]) mismatches[k] = mismatches[k] + 1;
  end

  task automatic clear_mismatches;
    begin
      for (k = 0; k < 32; k = k + 1) mismatches[k] = 0;
      words = 0;
    end
  endtask

  function automatic integer best_offset_errors(input integer dummy);
    integer best;
    begin
      best = 1 << 30;
      for (k = 0; k < 32; k = k + 1) if (mismatches[k] < best) best = mismatches[k];
      return best;
    end
  endfunction

  task automatic step_taps(input integer taps);
    integer step;
    begin
      for (step = 0; step < taps; step = step + 1) begin
        #2000 move = 1'b1;
        #2000 move = 1'b0;
      end
    end
  endtask

  // CLKDIVF phase: parity of eclk edges before the first sclk edge after reset
  integer before_sclk, phase_one, phase_zero, round;

  task automatic restart_divider(output integer parity);
    integer start_count;
    begin
      divider_rst = 1'b1;
      #20000;
      @(negedge eclk);
      divider_rst = 1'b0;
      start_count = count_eclk;
      @(posedge sclk);
      parity = (count_eclk - start_count) % 2;
    end
  endtask

  initial begin : checks
    integer parity, parity_after, edges_before, edges_after;
    time    rise, fall;
    clear_mismatches();

    // Lock and frequencies
    wait (lock);
    $display("%0t PLL locked", $time);
    #1000000;
    count_eclk = 0; count_sample = 0; count_adapt = 0; count_ctrl = 0; count_osc = 0; aligned_edges = 0;
    count_bridged = 0;
    #10000000;
    expect_count("CLKOP", count_eclk, 2456, 2459);
    expect_count("ECLKBRIDGECS CLK0", count_bridged, 2456, 2459);
    expect_count("CLKOS", count_sample, 921, 922);
    expect_count("CLKOS2", count_adapt, 614, 615);
    expect_count("CLKOS3", count_ctrl, 460, 461);
    expect_count("OSCG", count_osc, 386, 389);
    if (aligned_edges < 300) fail($sformatf("CLKOS on the reference edge only %0d times", aligned_edges));

    bridge_select = 1'b1;
    #1000000;
    count_bridged = 0;
    #10000000;
    expect_count("ECLKBRIDGECS CLK1", count_bridged, 921, 922);
    bridge_select = 1'b0;
    #1000000;

    // Divider start edge and word alignment
    stop = 1'b0;
    phase_one = 0;
    phase_zero = 0;
    for (round = 0; round < 20; round = round + 1) begin
      restart_divider(parity);
      if (parity) phase_one = phase_one + 1;
      else        phase_zero = phase_zero + 1;
    end
    if (phase_one == 0 || phase_zero == 0) fail($sformatf("CLKDIVF start parity %0d/%0d", phase_zero, phase_one));
    @(posedge sclk);
    edges_before = count_eclk;
    @(posedge sclk);
    @(posedge sclk);
    edges_before = count_eclk - edges_before;
    edges_after = count_eclk;
    @(negedge sclk);
    align = 1'b1;
    @(posedge sclk);
    align = 1'b0;
    @(posedge sclk);
    edges_after = count_eclk - edges_after;
    if (edges_before != 4 || edges_after != 5) fail($sformatf("ALIGNWD: %0d then %0d eclk per two sclk", edges_before, edges_after));

    // Gearing loopback: sampled on the data edges at tap 0, mid-bit at tap 40 (1 ns)
    gear_rst = 1'b0;
    #4000 load_n = 1'b1;
    #200000 clear_mismatches();
    #400000;
    if (best_offset_errors(0) == 0) fail("no bit errors when sampling on the data edges");
    step_taps(40);
    #100000 clear_mismatches();
    #400000;
    if (best_offset_errors(0) != 0) fail($sformatf("%0d word errors at tap 40", best_offset_errors(0)));
    step_taps(100);
    if (!cflag) fail("CFLAG not set at the last tap");

    // Delay line: 127 taps of 25 ps
    @(posedge line);
    rise = $time;
    @(posedge delayed);
    if ($time - rise != 127 * 25) fail($sformatf("delay %0d ps at tap 127", $time - rise));

    // Loss of reference
    ref_run = 1'b0;
    #100000;
    if (lock) fail("LOCK still high 100 ns after the reference stopped");
    count_eclk = 0;
    #100000;
    if (count_eclk != 0) fail("CLKOP still running without a reference");

    if (errors == 0) $display("PASS models");
    else             $display("FAIL models: %0d errors", errors);
    $finish;
  end

endmodule
