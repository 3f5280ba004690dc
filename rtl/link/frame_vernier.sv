// Phase of the link frame counter against the reference-aligned sample frame, in VCO periods.
// The sample domain runs a 12-state Johnson count of sample cycles, three per frame. The link domain
// samples it on both sclk edges, eight times per frame at one eclk (three VCO periods) apart, and the
// eight sample periods (eight VCO periods each) are hit at all eight residues, so the sum of the
// eight counts moves by one for every VCO period of phase.
module frame_vernier (
  input  logic       sample_clk,
  input  logic       sample_rst,
  input  logic [1:0] frame_phase,

  input  logic       sclk,
  input  logic       rst,
  input  logic [1:0] frame_count,
  output logic       phase_valid,
  output logic [4:0] phase
);

  // Sample-domain Johnson count, value = 3 * frame number + frame_phase (mod 12)
  // frame_phase holds 0 until the frame counter aligns and then steps once per cycle, so the value is the number
  // of phase steps seen, and the count advances on each step. frame_phase then passes one gate instead of an
  // adder and the encoder, because it arrives from across the die.
  logic [1:0] phase_last;
  logic [5:0] johnson;

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      phase_last <= '0;
      johnson    <= '0;
    end else begin
      phase_last <= frame_phase;
      if (frame_phase != phase_last) johnson <= {johnson[4:0], !johnson[5]};
    end

  // Both-edge samples, the falling-edge one moved onto the rising edge
  logic [5:0] seen_rise;
  logic [5:0] seen_fall;
  logic [5:0] seen_fall_rise;

  sync2 #(.WIDTH(6)) rise_sync (.clk(sclk), .rst(rst), .d(johnson), .q(seen_rise));

  // The falling-edge pair takes no link reset. It samples a count of the sample domain and needs none, and a
  // reset into it is a half-cycle path from the reset synchronizer, which routing across the die cannot meet.
  sync2_noreset #(.WIDTH(6)) fall_sync (.clk(~sclk), .d(johnson), .q(seen_fall));

  always_ff @(posedge sclk or posedge rst)
    if (rst) seen_fall_rise <= '0;
    else     seen_fall_rise <= seen_fall;

  function automatic logic [3:0] decode(logic [5:0] code);
    logic [2:0] ones;
    ones = 3'($countones(code));
    return (code[0] || code == 6'd0) ? 4'(ones) : 4'd12 - 4'(ones);
  endfunction

  // Steps between two samples of one frame, which lie less than four counts apart. Modulo 12 and truncated to two
  // bits this is the difference of the low two bits, because 4 divides 12.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] step(logic [3:0] value, logic [3:0] first);
    return {value[1] ^ first[1] ^ (!value[0] && first[0]), value[0] ^ first[0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] pair_sum(logic [1:0] a, logic [1:0] b);
    logic carry;
    carry = a[0] && b[0];
    return {a[1] && b[1] || carry && (a[1] ^ b[1]), a[1] ^ b[1] ^ carry, a[0] ^ b[0]};
  endfunction

  // Phase of a frame sum, in VCO periods modulo a frame
  function automatic logic [4:0] wrap(logic [5:0] total);
    return total + 6'd17 >= 6'd48 ? 5'(total + 6'd17 - 6'd48) :
           total + 6'd17 >= 6'd24 ? 5'(total + 6'd17 - 6'd24) : 5'(total + 6'd17);
  endfunction

  // Table forms, each a loop over every input value
  // The step and pair sum above are gates and these are tables, so that synthesis maps them to LUTs. As arithmetic
  // they become adders, dividers and carry chains several levels deep.
  function automatic logic [3:0] decode_table(logic [5:0] code);
    decode_table = '0;
    for (int value = 0; value < 64; value++)
      if (code == 6'(value)) decode_table = decode(6'(value));
  endfunction

  function automatic logic [1:0] third_table(logic [3:0] count);
    third_table = '0;
    for (int value = 0; value < 16; value++)
      if (count == 4'(value)) third_table = 2'(value % 3);
  endfunction

  function automatic logic [4:0] wrap_table(logic [5:0] total);
    wrap_table = '0;
    for (int value = 0; value < 64; value++)
      if (total == 6'(value)) wrap_table = wrap(6'(value));
  endfunction

  // Sum over one frame, relative to the first sample. The decode, the steps of each sample pair, the sum and
  // the modulo each have a register stage of their own, which delays the result by a constant and leaves the
  // sampled instants and the sum intact.
  logic [3:0] first;
  logic [1:0] first_third;
  logic [2:0] pair;
  logic [1:0] pair_count;
  logic [4:0] steps;
  logic [3:0] rise_value;
  logic [3:0] fall_value;
  logic [5:0] total;
  logic       total_valid;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      rise_value  <= '0;
      fall_value  <= '0;
      first       <= '0;
      first_third <= '0;
      pair        <= '0;
      pair_count  <= '0;
      steps       <= '0;
      total       <= '0;
      total_valid <= 1'b0;
      phase       <= '0;
      phase_valid <= 1'b0;
    end else begin
      rise_value  <= decode_table(seen_rise);
      fall_value  <= decode_table(seen_fall_rise);
      pair_count  <= frame_count;
      total_valid <= 1'b0;
      phase_valid <= total_valid;

      // The first falling-edge sample of a frame is the reference of its pair and of the rest of the frame
      if (frame_count == 2'd0) begin
        first       <= fall_value;
        first_third <= third_table(fall_value);
        pair        <= 3'(step(rise_value, fall_value));
      end else begin
        pair <= pair_sum(step(fall_value, first), step(rise_value, first));
      end

      if (pair_count == 2'd0) steps <= 5'(pair);
      else                    steps <= steps + 5'(pair);

      if (pair_count == 2'd3) begin
        total       <= {1'b0, first_third, 3'b000} + 6'(steps) + 6'(pair);
        total_valid <= 1'b1;
      end

      if (total_valid) phase <= wrap_table(total);
    end

`ifndef SYNTHESIS
  // The gates and tables against the arithmetic they replace
  function automatic logic [1:0] step_modulo(logic [3:0] value, logic [3:0] origin);
    return 2'(value >= origin ? value - origin : value + 4'd12 - origin);
  endfunction

  always_ff @(posedge sclk)
    if (!rst) begin
      assert (step(rise_value, fall_value) == step_modulo(rise_value, fall_value) &&
              step(fall_value, first) == step_modulo(fall_value, first) &&
              step(rise_value, first) == step_modulo(rise_value, first) &&
              pair_sum(step(fall_value, first), step(rise_value, first)) ==
              3'(step(fall_value, first)) + 3'(step(rise_value, first)))
        else $error("frame_vernier: step of %0d and %0d from %0d", rise_value, fall_value, first);
      assert (decode_table(seen_rise) == decode(seen_rise) && decode_table(seen_fall_rise) == decode(seen_fall_rise) &&
              third_table(fall_value) == 2'(fall_value % 4'd3) && wrap_table(total) == wrap(total))
        else $error("frame_vernier: tables at codes %b, %b, value %0d, total %0d", seen_rise, seen_fall_rise,
                    fall_value, total);
    end
`endif

endmodule
