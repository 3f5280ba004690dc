// Adapt bus crossing with its held access unsettled for the two adapt_clk periods that its crossing bound allows
module bus_skew;

  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;
  logic [2:0]  since = '0;
  logic [3:0]  upcoming = 4'd1;
  logic [3:0]  first_settled;
  logic        shown = 1'b0;
  logic        launched;
  int unsigned noisy_edges = 0;
  int unsigned access_edges = 0;
  int unsigned window_errors = 0;
  string       corrupt;

  // +bus_skew_edges=N keeps the noise N edges longer, and +corrupt=bus_late is N = 2
  initial begin
    int edges;
    first_settled = 4'd3;
    if ($value$plusargs("bus_skew_edges=%d", edges)) first_settled = 4'd3 + 4'(edges);
    if ($value$plusargs("corrupt=%s", corrupt))
      for (int k = 0; k + 8 <= corrupt.len(); k++)
        if (corrupt.substr(k, k + 7) == "bus_late") first_settled = 4'd5;
  end

  assign launched = tb_top.dut.adapt_bus.req_sync.meta || tb_top.dut.adapt_bus.req_seen;

  // Edge 1 is the first adapt_clk edge after the launch, where the request's first synchronizer flop is set.
  always @(posedge tb_top.dut.adapt_bus.dst_clk)
    if (!launched)        since <= '0;
    else if (since != 7) since <= since + 3'd1;

  // The view for the next edge is forced again at every falling edge. Verilator 5.046 does not evaluate a
  // standing force again when a variable on its right-hand side changes, which showed the noise one edge late.
  always @(negedge tb_top.dut.adapt_bus.dst_clk) begin
    noise    = {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    upcoming = launched ? 4'(since) + 4'd2 : 4'd1;
    shown    = launched && upcoming >= first_settled;
    if (shown) begin
      force tb_top.dut.adapt_bus.dst_addr  = tb_top.dut.adapt_bus.addr_hold;
      force tb_top.dut.adapt_bus.dst_wdata = tb_top.dut.adapt_bus.wdata_hold;
      force tb_top.dut.adapt_bus.dst_write = tb_top.dut.adapt_bus.write_hold;
    end else begin
      force tb_top.dut.adapt_bus.dst_addr  = noise[23:0];
      force tb_top.dut.adapt_bus.dst_wdata = noise[55:24];
      force tb_top.dut.adapt_bus.dst_write = noise[63];
    end
  end

  // What the adapt registers sample on each edge of an access: noise before first_settled, the access from then on
  always @(posedge tb_top.dut.adapt_bus.dst_clk)
    if (tb_top.dut.adapt_bus.req || launched) begin
      automatic logic noisy = tb_top.dut.adapt_registers.bus_addr != tb_top.dut.adapt_bus.addr_hold
                              || tb_top.dut.adapt_registers.bus_wdata != tb_top.dut.adapt_bus.wdata_hold;
      access_edges <= access_edges + 1;
      if (noisy) noisy_edges <= noisy_edges + 1;
      if (launched && noisy == (upcoming >= first_settled)) begin
        window_errors <= window_errors + 1;
        if (window_errors < 5)
          $display("bus_skew: edge %0d of an access at %t is %s", upcoming, $time, noisy ? "noise" : "settled");
      end
    end

  final begin
    if (noisy_edges > 0)
      $display("PASS bus_skew_noise: the adapt registers saw noise on %0d of %0d edges of bus accesses",
               noisy_edges, access_edges);
    else
      $display("FAIL bus_skew_noise: no noise reached the adapt registers in %0d edges of bus accesses", access_edges);
    if (window_errors == 0 && access_edges > 0)
      $display("PASS bus_skew_window: every access was noise on edges 1 to %0d after its launch and settled from edge %0d",
               first_settled - 1, first_settled);
    else
      $display("FAIL bus_skew_window: %0d edges outside the window, %0d edges of bus accesses", window_errors,
               access_edges);
  end

endmodule

bind tb_top bus_skew bus_skew_model ();
