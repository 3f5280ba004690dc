// Pulse crossing by toggle and two-flop synchronizer
module pulse_sync (
  input  logic src_clk,
  input  logic src_pulse,
  input  logic dst_clk,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_last;

  // Neither side has a reset. A reset that cleared the toggle on one side only would show as a pulse that was
  // never sent, or lose one that was still on its way; every source is in reset with its domain and sends none.
  initial begin
    src_toggle      = 1'b0;
    dst_toggle_last = 1'b0;
  end

  always_ff @(posedge src_clk)
    if (src_pulse) src_toggle <= ~src_toggle;

  sync2_noreset toggle_sync (.clk(dst_clk), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk)
    dst_toggle_last <= dst_toggle;

  assign dst_pulse = dst_toggle ^ dst_toggle_last;

endmodule
