// Feedback aligner: integer delay of the reference, fractional delay and complex gain of the feedback.
// x runs through a 2,048-word delay line in EBR, and y_obs through a 4-tap FIR whose taps the fraction picks
// from a 32-phase ROM, then through the complex gain, rounded and saturated to Q1.17. The FIR looks one sample
// ahead, so the pair (x(m - D), y(m)) leaves on the edge that comes 11 edges after the one that sampled x(m).
// The bank tag of each x sample travels with it through the delay line.
module aligner #(
  parameter TAP_FILE = "rtl/gen/aligner_taps.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [10:0] delay,
  input  logic [4:0]  fraction,
  input  logic [17:0] gain_i,
  input  logic [17:0] gain_q,
  input  logic [31:0] x_in,
  input  logic        tag_in,
  input  logic [31:0] y_obs,
  output logic [31:0] x_out,
  output logic        tag_out,
  output logic [35:0] y_out
);

  // edges from the one that samples x(m) and y_obs(m) to the output of the pair of sample m
  localparam int LATENCY = 11;

  // setting
  // A new D, f or g is first used by the output pair 12, 11 or 5 edges after the edge that first samples it.
  logic [10:0]        delay_held;
  logic [4:0]         fraction_held;
  logic signed [17:0] gain_held_i, gain_held_q;
  logic [71:0]        tap_word;

  (* rom_style = "logic" *) logic [71:0] tap_memory [32];

  initial $readmemh(TAP_FILE, tap_memory);

  always_ff @(posedge clk) begin
    delay_held    <= delay;
    fraction_held <= fraction;
    gain_held_i   <= gain_i;
    gain_held_q   <= gain_q;
    tap_word      <= tap_memory[fraction_held];
  end

  // Outputs stay zero until the pair of the first sample after reset arrives, as if the model's streams were
  // preceded by zeros.
  logic [3:0] warmup;
  logic       primed;

  assign primed = warmup == 4'(LATENCY);

  always_ff @(posedge clk or posedge rst)
    if (rst)          warmup <= '0;
    else if (!primed) warmup <= warmup + 1'b1;

  //--------------------------------------------------------------------------------------------------------
  // reference delay line

  logic [32:0] x_sample;
  logic [32:0] x_direct [1:2];
  logic [10:0] write_address;
  logic        wrapped;
  logic [10:0] read_address;
  logic [32:0] line [2048];
  logic [32:0] line_read, line_held;
  logic        bypass [0:2];
  logic        before_start [0:2];
  logic [32:0] x_aligned [0:7];

  // Sample x(j) sits at address j + 1. With D = 0 the read would meet the write of the same address, so that
  // sample is taken from the registers beside the line instead.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address <= '0;
      wrapped       <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      if (&write_address) wrapped <= 1'b1;
    end

  always_ff @(posedge clk) begin
    x_sample            <= {tag_in, x_in};
    line[write_address] <= x_sample;
    read_address        <= write_address - delay_held + 1'b1;
    bypass[0]           <= delay_held == '0;
    before_start[0]     <= !wrapped && write_address < delay_held;

    line_read   <= line[read_address];
    line_held   <= line_read;
    x_direct[1] <= x_sample;
    x_direct[2] <= x_direct[1];
    for (int stage = 1; stage <= 2; stage++) begin
      bypass[stage]       <= bypass[stage-1];
      before_start[stage] <= before_start[stage-1];
    end

    x_aligned[0] <= bypass[2] ? x_direct[2] : before_start[2] ? '0 : line_held;
    for (int stage = 1; stage <= 7; stage++) x_aligned[stage] <= x_aligned[stage-1];
  end

  //--------------------------------------------------------------------------------------------------------
  // fractional delay, s = sum of h[t] * y_obs(m + 1 - t)

  // window[t] holds y_obs(m + 1 - t); the taps that reach before the first sample start from zero
  logic [2:0][31:0] recent;
  logic      [31:0] oldest;
  logic [3:0][31:0] window;

  always_ff @(posedge clk or posedge rst)
    if (rst) recent <= '0;
    else     recent <= {recent[1:0], y_obs};

  always_ff @(posedge clk) oldest <= recent[2];

  assign window = {oldest, recent};

  logic signed [33:0] tap_product [4][2];

  for (genvar t = 0; t < 4; t++) begin : tap
    logic signed [17:0] coefficient;
    logic signed [17:0] sample_i, sample_q;

    assign coefficient = tap_word[18*t +: 18];
    assign sample_i    = 18'(signed'(window[t][31:16]));
    assign sample_q    = 18'(signed'(window[t][15:0]));

    registered_multiplier #(.WIDTH(34)) product_i (
      .clk(clk), .a(sample_i), .b(coefficient), .product(tap_product[t][0]));
    registered_multiplier #(.WIDTH(34)) product_q (
      .clk(clk), .a(sample_q), .b(coefficient), .product(tap_product[t][1]));
  end

  logic signed [34:0] pair_early [2], pair_late [2];
  logic signed [35:0] fir_sum [2];
  logic signed [21:0] fir_rounded [2];

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++) begin
      pair_early[c]  <= 35'(tap_product[0][c]) + 35'(tap_product[1][c]);
      pair_late[c]   <= 35'(tap_product[2][c]) + 35'(tap_product[3][c]);
      fir_sum[c]     <= 36'(pair_early[c]) + 36'(pair_late[c]);
      fir_rounded[c] <= 22'((fir_sum[c] + 36'sd8192) >>> 14);
    end

`ifndef SYNTHESIS
  // w must fit 19 bits for the split below; the taps of every phase sum to under 2 in magnitude
  always @(posedge clk)
    if (primed)
      for (int c = 0; c < 2; c++)
        assert (fir_rounded[c][21:18] == {4{fir_rounded[c][18]}})
          else $error("aligner: w outside 19 bits: %0d", fir_rounded[c]);
`endif

  //--------------------------------------------------------------------------------------------------------
  // complex gain, y = sat18((w * g + 2^14) >> 15)

  // w = 2 * (w >>> 1) + w[0]: the 18-bit half goes through MULT18X18D and the low bit adds g in LUTs.
  logic signed [17:0] half_i, half_q;
  logic signed [35:0] product_ii, product_qq, product_iq, product_qi;

  assign half_i = fir_rounded[0][18:1];
  assign half_q = fir_rounded[1][18:1];

  registered_multiplier #(.WIDTH(36)) gain_ii (.clk(clk), .a(half_i), .b(gain_held_i), .product(product_ii));
  registered_multiplier #(.WIDTH(36)) gain_qq (.clk(clk), .a(half_q), .b(gain_held_q), .product(product_qq));
  registered_multiplier #(.WIDTH(36)) gain_iq (.clk(clk), .a(half_i), .b(gain_held_q), .product(product_iq));
  registered_multiplier #(.WIDTH(36)) gain_qi (.clk(clk), .a(half_q), .b(gain_held_i), .product(product_qi));

  logic signed [18:0] low_re, low_im;
  logic signed [19:0] low_rounded_re, low_rounded_im, low_held_re, low_held_im;
  logic signed [36:0] half_re, half_im;
  logic signed [37:0] scaled_re, scaled_im;

  always_ff @(posedge clk) begin
    low_re         <= (fir_rounded[0][0] ? 19'(gain_held_i) : 19'sd0) - (fir_rounded[1][0] ? 19'(gain_held_q) : 19'sd0);
    low_im         <= (fir_rounded[0][0] ? 19'(gain_held_q) : 19'sd0) + (fir_rounded[1][0] ? 19'(gain_held_i) : 19'sd0);
    low_rounded_re <= 20'(low_re) + 20'sd16384;
    low_rounded_im <= 20'(low_im) + 20'sd16384;
    low_held_re    <= low_rounded_re;
    low_held_im    <= low_rounded_im;

    half_re   <= 37'(product_ii) - 37'(product_qq);
    half_im   <= 37'(product_iq) + 37'(product_qi);
    scaled_re <= (38'(half_re) <<< 1) + 38'(low_held_re);
    scaled_im <= (38'(half_im) <<< 1) + 38'(low_held_im);
  end

  function automatic logic [17:0] saturate(input logic signed [37:0] value);
    logic signed [22:0] shifted;
    shifted = 23'(value >>> 15);
    if (shifted > 23'sd131071)       return 18'h1FFFF;
    else if (shifted < -23'sd131072) return 18'h20000;
    else                             return 18'(shifted);
  endfunction

  //--------------------------------------------------------------------------------------------------------
  // output pair

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      x_out   <= '0;
      tag_out <= 1'b0;
      y_out   <= '0;
    end else if (primed) begin
      {tag_out, x_out} <= x_aligned[7];
      y_out   <= {saturate(scaled_re), saturate(scaled_im)};
    end

endmodule
