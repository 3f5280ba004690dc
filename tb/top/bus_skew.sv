// Adapt bus crossing with its held access unsettled for the two adapt_clk periods that its crossing bound allows
module bus_skew;

  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;
  logic [1:0]  settled = '0;
  logic [1:0]  needed;
  logic        shown;
  int unsigned noisy_edges = 0;
  int unsigned access_edges = 0;
  string       corrupt;

  // +bus_skew_edges=N holds the noise N edges past the synchronizer, and +corrupt=bus_late is N = 2
  initial begin
    int edges;
    needed = 2'd0;
    if ($value$plusargs("bus_skew_edges=%d", edges)) needed = 2'(edges);
    if ($value$plusargs("corrupt=%s", corrupt))
      for (int k = 0; k + 8 <= corrupt.len(); k++)
        if (corrupt.substr(k, k + 7) == "bus_late") needed = 2'd2;
  end

  // edges since the request was synchronized
  always @(posedge tb_top.dut.adapt_bus.dst_clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (!tb_top.dut.adapt_bus.req_seen) settled <= '0;
    else if (settled != 2'd3)           settled <= settled + 2'd1;
  end

  assign shown = tb_top.dut.adapt_bus.req_seen && settled >= needed;

  // In simulation the second synchronizer flop is set on the second adapt_clk edge after the launch, so noise
  // before it stands for a path that takes up to two periods.
  initial begin
    force tb_top.dut.adapt_bus.dst_addr  = shown ? tb_top.dut.adapt_bus.addr_hold  : noise[23:0];
    force tb_top.dut.adapt_bus.dst_wdata = shown ? tb_top.dut.adapt_bus.wdata_hold : noise[55:24];
    force tb_top.dut.adapt_bus.dst_write = shown ? tb_top.dut.adapt_bus.write_hold : noise[63];
  end

  // The noise must reach the adapt registers' inputs, or the run shows nothing.
  always @(posedge tb_top.dut.adapt_bus.dst_clk)
    if (tb_top.dut.adapt_bus.req || tb_top.dut.adapt_bus.req_seen) begin
      access_edges <= access_edges + 1;
      if (tb_top.dut.adapt_registers.bus_addr != tb_top.dut.adapt_bus.addr_hold) noisy_edges <= noisy_edges + 1;
    end

  final
    if (noisy_edges > 0)
      $display("PASS bus_skew_noise: the adapt registers saw noise on %0d of %0d edges of bus accesses",
               noisy_edges, access_edges);
    else
      $display("FAIL bus_skew_noise: no noise reached the adapt registers in %0d edges of bus accesses", access_edges);

endmodule

bind tb_top bus_skew bus_skew_model ();
