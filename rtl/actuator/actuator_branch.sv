// One actuator branch: gain table (two banks), complex product and its first sum.
// The table is 1024 x 36 with the bank as the top address bit, written on the
// adaptation clock and read on the sample clock. Keeping the table, the four
// multipliers and the real/imaginary sum in one module lets placement keep them
// together.
module actuator_branch #(
  parameter bit PASS_THROUGH = 1'b0
) (
  input  logic               clk,
  input  logic               bank_next,
  input  logic        [8:0]  index_next,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im,

  input  logic               table_clk,
  input  logic               table_we,
  input  logic        [9:0]  table_address,
  input  logic        [35:0] table_data,
  output logic        [35:0] table_q
);

  // gain table
  logic [35:0] gain_table [1024];

  // Bank 0 of branch 0 holds unity gain (32768 + 0j in Q2.15) at every index, so
  // the actuator passes samples through until the first table is loaded.
  initial
    for (int entry = 0; entry < 1024; entry++)
      gain_table[entry] = (PASS_THROUGH && entry < 512) ? 36'h2_0000_0000 : 36'h0;

  // The write port also reads, for the host's table readback; a write and a read never share a cycle.
  always_ff @(posedge table_clk) begin
    if (table_we) gain_table[table_address] <= table_data;
    table_q <= gain_table[table_address];
  end

  // The bank and the index are registered here, one cycle before the table read, so that the read address
  // comes from registers of this branch only. keep holds the eight bank copies apart.
  logic        bank;
  logic [8:0]  index;
  logic [35:0] gain_read;
  logic [35:0] gain;

  (* keep *) always_ff @(posedge clk)
    bank <= bank_next;

  always_ff @(posedge clk)
    index <= index_next;

  always_ff @(posedge clk) begin
    gain_read <= gain_table[{bank, index}];
    gain      <= gain_read;
  end

  // complex product
  // Each product takes two cycles inside its MULT18X18D, so the fabric registers on either side are the only
  // cells that routing reaches from the multiplier.
  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [33:0] ii, qq, iq, qi;

  assign gain_i = gain[35:18];
  assign gain_q = gain[17:0];

  always_ff @(posedge clk) begin
    tap_i <= sample_i;
    tap_q <= sample_q;
  end

  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;

  assign operand_i = {{2{tap_i[15]}}, tap_i};
  assign operand_q = {{2{tap_q[15]}}, tap_q};

  registered_multiplier #(.WIDTH(34)) multiply_ii (.clk(clk), .a(operand_i), .b(gain_i), .product(ii));
  registered_multiplier #(.WIDTH(34)) multiply_qq (.clk(clk), .a(operand_q), .b(gain_q), .product(qq));
  registered_multiplier #(.WIDTH(34)) multiply_iq (.clk(clk), .a(operand_i), .b(gain_q), .product(iq));
  registered_multiplier #(.WIDTH(34)) multiply_qi (.clk(clk), .a(operand_q), .b(gain_i), .product(qi));

  // first sum
  always_ff @(posedge clk) begin
    product_re <= 35'(ii) - 35'(qq);
    product_im <= 35'(iq) + 35'(qi);
  end

endmodule
