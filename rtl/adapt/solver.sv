// Damped Cholesky solver and coefficient step.
// A run reads R, p and Sx from the array's result memory, converts and scales the system into a working
// memory of 124-bit complex words, factors it twice (undamped for the rank test, then with lambda on the
// diagonal) with the forward substitution folded into the second factorization, substitutes backward and
// steps the coefficients. Every operation goes through one issue slot onto two multipliers and two adders at
// fixed offsets, and the issue logic holds an operation back only for a busy port or a value not yet written.
module solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  output logic               start_ready,
  input  logic               antenna,
  input  logic               active_bank,
  input  logic signed [5:0]  lambda_log2,
  input  logic [2:0]         step_shift,
  input  logic [7:0][2:0]    signal_lag,
  output logic               busy,
  output logic               done,
  output logic [1:0]         flag,
  output logic [5:0]         flag_unknown,
  output logic signed [11:0] least_pivot_exponent,
  output logic [31:0]        run_cycles,

  output logic               result_read,
  input  logic               result_read_ready,
  output logic [9:0]         result_address,
  input  logic               result_valid,
  input  logic [65:0]        result_re,
  input  logic [65:0]        result_im,

  output logic               coefficient_we,
  output logic [5:0]         coefficient_address,
  output logic [35:0]        coefficient_data,

  input  logic               store_valid,
  input  logic               store_write,
  input  logic [8:0]         store_address,
  input  logic [31:0]        store_wdata,
  output logic               store_ready,
  output logic [31:0]        store_rdata
);

  localparam int MAX_UNKNOWNS = 40;
  localparam logic [9:0] VECTOR = 10'h380;

  // result memory indices
  localparam logic [9:0] RESULT_CROSS = 10'd900;
  localparam logic [9:0] RESULT_SX    = 10'd940;

  // operation offsets from the issue cycle, in which the operand address is presented
  localparam int MUL_A       = 2;
  localparam int WRITE_L     = 3;
  localparam int PRODUCT_A   = 7;
  localparam int ACC_READ    = 9;
  localparam int SUM_A       = 13;
  localparam int RESULT_A    = 19;
  localparam int WRITE_ACC   = 20;
  localparam int CHAIN_SPACE = 6;
  localparam int DEPTH       = WRITE_ACC;
  localparam int ADD_DEPTH   = RESULT_A - SUM_A;

  localparam logic [1:0] FLAG_STEP = 2'd0;
  localparam logic [1:0] FLAG_ENERGY = 2'd1;
  localparam logic [1:0] FLAG_TAU = 2'd2;
  localparam logic [1:0] FLAG_DAMPED = 2'd3;
  // an exponent outside the format, which the model raises as an error, ends a run with flag 3 here
  localparam logic [5:0] RANGE_UNKNOWN = 6'd63;

  typedef enum logic [3:0] {
    NONE, TERM, DIAG, LMUL, LOADY, SCALE, FWD, BWD, STEP
  } kind_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [9:0] x_address;
    logic [9:0] acc_address;
    logic       slot;
    logic       reciprocal_slot;
    logic       pivot;
    logic [5:0] column;
    logic       first;
    logic       write;
    logic       capture;
    logic       lmul;
    logic       free_slot;
    logic [6:0] shift;
    logic       dry;
    // units and memory ports, decoded when the operation is sequenced
    logic       mul;
    logic       mul_b;
    logic       acc_read;
    logic       acc_write;
    logic       l_write;
    logic       scale_write;
  } op_t;

  //--------------------------------------------------------------------------------------------------------
  // A stored number has 62 bits: sign, exponent in 11-bit two's complement (-1024 for zero) and the 50
  // fraction bits below the leading one. No adder sits in front of the arithmetic units this way.
  function automatic logic [61:0] pack(logic [65:0] x);
    return x[65] ? {1'b0, 11'h400, 50'd0} : {x[64], x[61:51], x[49:0]};
  endfunction

  function automatic logic [65:0] unpack(logic [61:0] x);
    return x[60:50] == 11'h400 ? {1'b1, 65'd0} : {1'b0, x[61], {2{x[60]}}, x[60:50], 1'b1, x[49:0]};
  endfunction

  function automatic logic [65:0] negate(logic [65:0] x);
    return x[65] ? x : {x[65], !x[64], x[63:0]};
  endfunction

  localparam logic [65:0] ZERO = {1'b1, 65'd0};

  //--------------------------------------------------------------------------------------------------------
  // run settings, taken at start

  typedef enum logic [3:0] {
    IDLE, TABLE, DIAGONAL, LOAD, FACTOR, BACKWARD, STEP_CHECK, STEP_WRITE, DRAIN, FINISH
  } run_t;

  run_t               run;
  logic               ready;
  logic               run_antenna, run_bank, damped;
  logic signed [5:0]  run_lambda;
  logic [2:0]         run_shift;
  logic [7:0]         owner;
  logic [5:0]         unknowns;
  logic [5:0]         unknown_u [MAX_UNKNOWNS];
  logic [5:0]         shift_of [MAX_UNKNOWNS];

  always_comb
    for (int b = 0; b < 8; b++) begin
      owner[b] = 1'b1;
      for (int c = 0; c < b; c++)
        if (signal_lag[c] == signal_lag[b]) owner[b] = 1'b0;
    end

  logic [7:0] run_owner;

  // An unknown is walked as its position {b, k}: branch order, k = 0 only on owners.
  function automatic logic [5:0] next_position(logic [5:0] p, logic [7:0] owners);
    if (p[2:0] != 3'd4) return p + 6'd1;
    return {p[5:3] + 3'd1, 2'b00, !owners[p[5:3] + 3'd1]};
  endfunction

  function automatic logic [5:0] unknown_of(logic [5:0] p);
    return {p[5:3], 2'b00} + 6'(p[5:3]) + 6'(p[2:0]);
  endfunction

  //--------------------------------------------------------------------------------------------------------
  // outcome and sequencer state

  typedef enum logic [3:0] {
    S_IDLE, S_WAIT, S_LMUL_FIRST, S_LMUL, S_DIAG, S_TERM, S_LOADY, S_SCALE, S_FWD, S_NEXT,
    S_ROW, S_BLOADY, S_BTERM, S_STEP, S_END
  } sequence_t;

  logic        range_seen;
  logic        pivot_failed;
  logic [5:0]  pivot_fail_column;
  logic        finish_now;
  sequence_t   sequence_state;
  logic [5:0]  factor_k, step_j, row_i;
  logic [9:0]  base_k, base_j;
  logic        sequence_taken_reciprocal;
  logic        step_dry;
  logic        reciprocal_valid [2];
  logic [9:0]  triangle;

  //--------------------------------------------------------------------------------------------------------
  // working memory: 1,024 complex words, the lower triangle by columns and the vector at VECTOR

  logic [123:0] matrix [1024];
  logic [9:0]   matrix_read_address, matrix_write_address;
  logic [123:0] matrix_write_data, matrix_read_raw, matrix_read;
  logic         matrix_write;

  always_ff @(posedge clk) begin
    if (matrix_write) matrix[matrix_write_address] <= matrix_write_data;
    matrix_read_raw <= matrix[matrix_read_address];
    matrix_read     <= matrix_read_raw;
  end

  //--------------------------------------------------------------------------------------------------------
  // result reader for the diagonal pass and the loads, at most four reads outstanding

  typedef struct packed {
    logic               sx;
    logic               diagonal;
    logic               conjugate;
    logic               damp;
    logic               pivot;
    logic [9:0]         address;
    logic signed [7:0]  scale;
    logic [5:0]         index;
  } read_tag_t;

  logic       reader_active, reader_request, reader_taken;
  logic [2:0] outstanding;
  read_tag_t  reader_tag, response_tag;

  // walk state: column j and row i as unknown indices and as u
  logic       walk_cross;
  logic [5:0] walk_i, walk_j, walk_iu, walk_ju;
  logic [9:0] walk_address;
  logic [9:0] column_index_base;

  // Index of R(u, v) for u <= v: 5 (5 (pairs_before(b_u) + b_v - b_u) + k_u) + k_v, split into a part of
  // u and a part of v. The table holds 25 (pairs_before(b) - b).
  function automatic logic [9:0] row_base(logic [5:0] p);
    logic [9:0] pairs;
    case (p[5:3])
      3'd0: pairs = 10'd0;
      3'd1: pairs = 10'd175;
      3'd2: pairs = 10'd325;
      3'd3: pairs = 10'd450;
      3'd4: pairs = 10'd550;
      3'd5: pairs = 10'd625;
      3'd6: pairs = 10'd675;
      default: pairs = 10'd700;
    endcase
    return pairs + {5'd0, p[2:0], 2'b00} + 10'(p[2:0]);
  endfunction

  function automatic logic [9:0] lane_part(logic [5:0] p);
    return {2'b00, p[5:3], 5'd0} - {4'd0, p[5:3], 3'd0} + {7'd0, p[5:3]} + 10'(p[2:0]);
  endfunction

  assign reader_request = reader_active && outstanding != 3'd4;
  assign result_read    = reader_request;
  assign reader_taken   = reader_request && result_read_ready;

  always_comb begin
    reader_tag         = '0;
    reader_tag.address = walk_address;
    reader_tag.index   = walk_i;
    reader_tag.damp    = damped;
    if (run == DIAGONAL) begin
      reader_tag.sx       = walk_cross;
      reader_tag.diagonal = 1'b1;
      result_address      = walk_cross ? RESULT_SX : row_base(walk_iu) + lane_part(walk_iu);
    end else if (walk_cross) begin
      reader_tag.scale = -8'(shift_of[walk_i]) - 8'sd1;
      result_address   = RESULT_CROSS + 10'(unknown_of(walk_iu));
    end else begin
      reader_tag.diagonal  = walk_i == walk_j;
      reader_tag.conjugate = walk_i != walk_j;
      reader_tag.pivot     = walk_i == '0;
      reader_tag.scale     = -8'(shift_of[walk_i]) - 8'(shift_of[walk_j]);
      result_address       = column_index_base + lane_part(walk_iu);
    end
  end

  solver_queue #(.WIDTH($bits(read_tag_t)), .DEPTH(4)) tags (
    .clk, .rst, .clear(1'b0), .push(reader_taken), .push_data(reader_tag), .pop(result_valid),
    .head(response_tag), .count(outstanding));

  //--------------------------------------------------------------------------------------------------------
  // diagonal pass: energy floor and shifts

  logic signed [65:0] energy_floor;
  logic               floor_failed;
  logic [5:0]         floor_unknown;

  //--------------------------------------------------------------------------------------------------------
  // conversion for the loads

  logic [65:0]        convert_re, convert_im;
  logic signed [7:0]  convert_log2;
  read_tag_t [3:0]    convert_tag;
  logic [3:0]         convert_valid;

  solver_convert convert_real (
    .clk, .value(result_re), .scale(response_tag.scale), .result(convert_re), .magnitude_log2(convert_log2));
  solver_convert convert_imaginary (
    .clk, .value(result_im), .scale(response_tag.scale), .result(convert_im), .magnitude_log2());

  always_ff @(posedge clk or posedge rst)
    if (rst) convert_valid <= '0;
    else     convert_valid <= {convert_valid[2:0], result_valid};

  always_ff @(posedge clk) begin
    convert_tag[0] <= response_tag;
    for (int s = 1; s < 4; s++) convert_tag[s] <= convert_tag[s - 1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      energy_floor  <= 66'sd1;
      floor_failed  <= 1'b0;
      floor_unknown <= '0;
    end else if (start && start_ready) begin
      energy_floor <= 66'sd1;
      floor_failed <= 1'b0;
    end else if (run == DIAGONAL && result_valid && response_tag.sx) begin
      energy_floor <= $signed(result_re) >>> 12 > 66'sd1 ? $signed(result_re) >>> 12 : 66'sd1;
    end else if (run == DIAGONAL && result_valid && $signed(result_re) < energy_floor && !floor_failed) begin
      floor_failed  <= 1'b1;
      floor_unknown <= unknown_u[response_tag.index];
    end

  always_ff @(posedge clk)
    if (run == DIAGONAL && convert_valid[3] && !convert_tag[3].sx)
      shift_of[convert_tag[3].index] <= 6'(convert_log2 >>> 1);

  // load results pass the accumulating adder, which adds lambda on a damped diagonal
  logic [65:0]          load_im [ADD_DEPTH];
  read_tag_t [ADD_DEPTH-1:0] load_tag;
  logic [ADD_DEPTH-1:0] load_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) load_valid <= '0;
    else     load_valid <= {load_valid[ADD_DEPTH-2:0], convert_valid[3] && run == LOAD};

  always_ff @(posedge clk) begin
    load_im[0]  <= convert_tag[3].diagonal ? ZERO : convert_tag[3].conjugate ? negate(convert_im) : convert_im;
    load_tag[0] <= convert_tag[3];
    for (int s = 1; s < ADD_DEPTH; s++) begin
      load_im[s]  <= load_im[s - 1];
      load_tag[s] <= load_tag[s - 1];
    end
  end

  //--------------------------------------------------------------------------------------------------------
  // issue

  op_t        candidate, sequenced;
  op_t [DEPTH:1] stage;
  logic       issue;
  logic       l_valid [2];
  logic       y_valid;
  logic [2:0] chain_wait;
  logic [3:0] step_credit;

  // The candidate waits in a register, and its hazards against the stages are found one cycle ahead, for the
  // stages as they will stand after the shift. These are exact while the candidate is held. After an issue the
  // slot is taken for a cycle anyway, and a candidate loaded into an empty register waits one cycle (fresh).
  logic           blocked, advance, fresh;
  logic [3:0]     hazard;
  logic           port_next, operand_next, accumulator_next;
  logic [DEPTH:0] candidate_writes;

  // memory writes of the candidate by offset from issue: L of a DIAG, a SCALE product, an accumulated result
  always_comb begin
    candidate_writes            = '0;
    candidate_writes[WRITE_L]   = candidate.l_write;
    candidate_writes[PRODUCT_A] = candidate.scale_write;
    candidate_writes[WRITE_ACC] = candidate.acc_write;
  end

  always_comb begin
    port_next        = 1'b0;
    operand_next     = 1'b0;
    accumulator_next = 1'b0;
    for (int s = 1; s < DEPTH; s++) begin
      if (stage[s].acc_write) begin
        if (candidate_writes[WRITE_ACC - s - 1]) port_next = 1'b1;
        if (stage[s].acc_address == candidate.x_address) operand_next = 1'b1;
        if (WRITE_ACC - s - 1 >= ACC_READ && stage[s].acc_address == candidate.acc_address)
          accumulator_next = 1'b1;
      end
      if (s < WRITE_L && stage[s].l_write) begin
        if (candidate_writes[WRITE_L - s - 1]) port_next = 1'b1;
        if (stage[s].x_address == candidate.x_address) operand_next = 1'b1;
      end
      if (s < PRODUCT_A && stage[s].scale_write) begin
        if (candidate_writes[PRODUCT_A - s - 1]) port_next = 1'b1;
        if (stage[s].acc_address == candidate.x_address) operand_next = 1'b1;
      end
    end
  end

  // write port, operand not yet written, accumulator not yet written, read port taken by an accumulator read
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hazard <= '0;
      fresh  <= 1'b0;
    end else begin
      hazard <= {port_next, operand_next, accumulator_next && candidate.acc_read, stage[ACC_READ - 1].acc_read};
      fresh  <= !advance;
    end

  // Every operation holds the issue slot for two cycles, so that operand reads, accumulator reads and the
  // writes of a stream of operations fall on fixed, alternating cycles.
  always_comb begin
    blocked = !candidate.valid || stage[1].valid || !fresh || pivot_failed;
    if (hazard != '0) blocked = 1'b1;

    // operand registers
    if ((candidate.kind == TERM || candidate.kind == DIAG) && !l_valid[candidate.slot]) blocked = 1'b1;
    if ((candidate.kind == FWD || candidate.kind == BWD) && !y_valid) blocked = 1'b1;
    if (candidate.kind == BWD && chain_wait != '0) blocked = 1'b1;
    if (candidate.kind == STEP && !candidate.dry && step_credit == '0) blocked = 1'b1;
  end

  assign issue   = !blocked;
  assign advance = (issue || !candidate.valid) && !pivot_failed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 1; s <= DEPTH; s++) stage[s] <= '0;
    end else begin
      stage[1] <= issue ? candidate : '0;
      for (int s = 2; s <= DEPTH; s++) stage[s] <= stage[s - 1];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) chain_wait <= '0;
    else if (issue && candidate.kind == BWD) chain_wait <= 3'(CHAIN_SPACE - 1);
    else if (chain_wait != '0) chain_wait <= chain_wait - 1'b1;

  logic in_flight;

  always_comb begin
    in_flight = 1'b0;
    for (int s = 1; s <= DEPTH; s++) if (stage[s].valid) in_flight = 1'b1;
  end

  //--------------------------------------------------------------------------------------------------------
  // operand registers: L of the step (two slots), the loaded vector value and the reciprocals

  logic [123:0] l_value [2];
  logic [123:0] y_value;
  logic [65:0]  reciprocal [2];
  logic [65:0]  product_0, product_1;

  // L of a later step, from an LMUL or from the second multiplier cycle of a DIAG
  logic l_done;
  logic l_slot;

  always_comb begin
    l_done = 1'b0;
    l_slot = stage[PRODUCT_A].slot;
    if (stage[PRODUCT_A].valid && stage[PRODUCT_A].kind == LMUL) l_done = 1'b1;
    if (stage[PRODUCT_A + 1].valid && stage[PRODUCT_A + 1].kind == DIAG && stage[PRODUCT_A + 1].lmul) begin
      l_done = 1'b1;
      l_slot = stage[PRODUCT_A + 1].slot;
    end
  end

  always_ff @(posedge clk)
    if (l_done) l_value[l_slot] <= {pack(product_0), pack(product_1)};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      l_valid[0] <= 1'b0;
      l_valid[1] <= 1'b0;
    end else begin
      if (l_done) l_valid[l_slot] <= 1'b1;
      if (issue && candidate.free_slot) l_valid[candidate.slot] <= 1'b0;
      if (run == IDLE) begin
        l_valid[0] <= 1'b0;
        l_valid[1] <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (stage[MUL_A].valid && stage[MUL_A].kind == LOADY) y_value <= matrix_read;

  always_ff @(posedge clk or posedge rst)
    if (rst) y_valid <= 1'b0;
    else if (issue && candidate.kind == LOADY) y_valid <= 1'b0;
    else if (stage[MUL_A].valid && stage[MUL_A].kind == LOADY) y_valid <= 1'b1;

  //--------------------------------------------------------------------------------------------------------
  // multipliers: pair A (xr yr, xi yi) at MUL_A and pair B (xi yr, xr yi) one cycle later

  logic [65:0]  x_re, x_im, y_re, y_im, mul_a0, mul_a1, mul_b0, mul_b1;
  logic [123:0] x_held;
  logic [123:0] y_word;
  logic         mul_valid, mul_error_0, mul_error_1, mul_out_0, mul_out_1;

  // c of the row two steps ahead, read by the TERM that carries capture, for the L of its DIAG
  logic [123:0] next_c;

  always_ff @(posedge clk) begin
    x_held <= matrix_read;
    if (stage[MUL_A].valid && stage[MUL_A].kind == TERM && stage[MUL_A].capture) next_c <= matrix_read;
  end

  // Operand selects, decoded a cycle ahead from the stages that move into MUL_A and MUL_A + 1, so that only
  // the data muxes lie in front of the multipliers. The operand words themselves are taken in their cycle.
  typedef enum logic [2:0] {Y_L0, Y_L1, Y_R0, Y_R1, Y_VECTOR, Y_MU} y_source_t;
  typedef enum logic [1:0] {X_READ, X_HELD, X_NEXT_C} x_source_t;

  y_source_t  y_source;
  x_source_t  x_source;
  logic       mul_first, mul_b1_imaginary, mul_valid_1;
  logic [6:0] mu_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      y_source         <= Y_MU;
      x_source         <= X_READ;
      mul_first        <= 1'b0;
      mul_b1_imaginary <= 1'b0;
      mul_valid        <= 1'b0;
      mul_valid_1      <= 1'b0;
      mu_shift         <= '0;
    end else begin
      kind_t kind;
      logic  slot, reciprocal_slot, first;
      first           = stage[MUL_A - 1].mul;
      kind            = kind_t'(first ? stage[MUL_A - 1].kind : stage[MUL_A].kind);
      slot            = first ? stage[MUL_A - 1].slot : stage[MUL_A].slot;
      reciprocal_slot = first ? stage[MUL_A - 1].reciprocal_slot : stage[MUL_A].reciprocal_slot;
      mu_shift        <= first ? stage[MUL_A - 1].shift : stage[MUL_A].shift;
      mul_first       <= first;
      x_source        <= x_source_t'(first ? X_READ : kind == DIAG ? X_NEXT_C : X_HELD);
      case (kind)
        TERM:        y_source <= y_source_t'(slot ? Y_L1 : Y_L0);
        // the second cycle of a DIAG forms the L of two steps ahead with the reciprocal
        DIAG:        y_source <= y_source_t'(first ? (slot ? Y_L1 : Y_L0) : reciprocal_slot ? Y_R1 : Y_R0);
        LMUL, SCALE: y_source <= y_source_t'(reciprocal_slot ? Y_R1 : Y_R0);
        FWD, BWD:    y_source <= Y_VECTOR;
        default:     y_source <= Y_MU;
      endcase
      mul_b1_imaginary <= !first || kind == TERM || kind == DIAG || kind == FWD || kind == BWD;
      mul_valid        <= first || (stage[MUL_A].mul_b && stage[MUL_A].kind != STEP);
      mul_valid_1      <= (first || (stage[MUL_A].mul_b && stage[MUL_A].kind != STEP)) &&
                          !(stage[MUL_A].valid && stage[MUL_A].kind == STEP);
    end

  always_comb begin
    logic [123:0] x;
    logic [65:0]  mu;
    // mu 2^-s 2^-t = 1.5 * 2^(-1-s-t), the exponent formed at issue
    mu = {1'b0, 1'b0, {6{mu_shift[6]}}, mu_shift, 2'b11, 49'd0};
    case (y_source)
      Y_L0:     y_word = l_value[0];
      Y_L1:     y_word = l_value[1];
      Y_R0:     y_word = {pack(reciprocal[0]), pack(reciprocal[0])};
      Y_R1:     y_word = {pack(reciprocal[1]), pack(reciprocal[1])};
      Y_VECTOR: y_word = y_value;
      default:  y_word = {pack(mu), pack(mu)};
    endcase
    case (x_source)
      X_READ:   x = matrix_read;
      X_HELD:   x = x_held;
      default:  x = {next_c[61:0], next_c[123:62]};
    endcase
    x_re   = unpack(x[123:62]);
    x_im   = unpack(x[61:0]);
    y_re   = unpack(y_word[123:62]);
    y_im   = unpack(y_word[61:0]);
    mul_a0 = mul_first ? x_re : x_im;
    mul_a1 = mul_first ? x_im : x_re;
    mul_b0 = y_re;
    mul_b1 = mul_b1_imaginary ? y_im : y_re;
  end

  solver_multiply multiply_0 (
    .clk, .in_valid(mul_valid), .a(mul_a0), .b(mul_b0), .out_valid(mul_out_0), .result(product_0),
    .range_error(mul_error_0));
  solver_multiply multiply_1 (
    .clk, .in_valid(mul_valid_1), .a(mul_a1), .b(mul_b1), .out_valid(mul_out_1), .result(product_1),
    .range_error(mul_error_1));

  //--------------------------------------------------------------------------------------------------------
  // combining adder: x conj(y) takes re = a0 + a1, im = b0 - b1; x y takes re = a0 - a1, im = b0 + b1

  logic        combine_valid, combine_subtract, combine_out, combine_error;
  logic [65:0] combined;

  // operations whose complex product is combined and accumulated
  function automatic logic accumulates(kind_t kind);
    return kind == TERM || kind == FWD || kind == BWD;
  endfunction

  always_comb begin
    combine_valid    = 1'b0;
    combine_subtract = 1'b0;
    if (stage[PRODUCT_A].valid && (accumulates(stage[PRODUCT_A].kind) || stage[PRODUCT_A].kind == DIAG)) begin
      combine_valid    = 1'b1;
      combine_subtract = stage[PRODUCT_A].kind == FWD;
    end else if (stage[PRODUCT_A + 1].valid && accumulates(stage[PRODUCT_A + 1].kind)) begin
      combine_valid    = 1'b1;
      combine_subtract = stage[PRODUCT_A + 1].kind != FWD;
    end
  end

  solver_add combine (
    .clk, .in_valid(combine_valid), .a_in(product_0), .b_in(product_1), .subtract(combine_subtract),
    .out_valid(combine_out), .result(combined), .range_error(combine_error));

  //--------------------------------------------------------------------------------------------------------
  // accumulating adder: acc - term, or a loaded value plus lambda

  logic [123:0] acc_word;
  logic [61:0]  acc_held;
  logic [65:0] chain_re, chain_im, sum_a, sum_b, accumulated;
  logic        sum_valid, sum_subtract, sum_out, sum_error;
  logic [65:0] lambda;

  assign lambda      = {1'b0, 1'b0, 13'($signed(run_lambda)), 1'b1, 50'd0};

  // the accumulator read at ACC_READ arrives two cycles later, waits for SUM_A and is held for the two parts
  logic [123:0] acc_wait;

  always_ff @(posedge clk) begin
    acc_wait <= matrix_read;
    acc_word <= acc_wait;
    acc_held <= acc_word[61:0];
  end

  always_comb begin
    sum_valid    = 1'b0;
    sum_subtract = 1'b1;
    sum_a        = ZERO;
    sum_b        = combined;
    if (run == LOAD) begin
      sum_valid    = convert_valid[3];
      sum_subtract = 1'b0;
      sum_a        = convert_re;
      sum_b        = convert_tag[3].diagonal && convert_tag[3].damp ? lambda : ZERO;
    end else if (stage[SUM_A].valid && (accumulates(stage[SUM_A].kind) || stage[SUM_A].kind == DIAG)) begin
      sum_valid = 1'b1;
      if (stage[SUM_A].kind == BWD && !stage[SUM_A].first)
        sum_a = stage[RESULT_A].valid && stage[RESULT_A].kind == BWD ? accumulated : chain_re;
      else
        sum_a = unpack(acc_word[123:62]);
    end else if (stage[SUM_A + 1].valid && accumulates(stage[SUM_A + 1].kind)) begin
      sum_valid = 1'b1;
      if (stage[SUM_A + 1].kind == BWD && !stage[SUM_A + 1].first)
        sum_a = stage[RESULT_A + 1].valid && stage[RESULT_A + 1].kind == BWD ? accumulated : chain_im;
      else
        sum_a = unpack(acc_held);
    end
  end

  solver_add accumulate (
    .clk, .in_valid(sum_valid), .a_in(sum_a), .b_in(sum_b), .subtract(sum_subtract),
    .out_valid(sum_out), .result(accumulated), .range_error(sum_error));

  logic [65:0] result_held;

  always_ff @(posedge clk) begin
    if (stage[RESULT_A].valid && stage[RESULT_A].kind == BWD) chain_re <= accumulated;
    if (stage[RESULT_A + 1].valid && stage[RESULT_A + 1].kind == BWD) chain_im <= accumulated;
    result_held <= accumulated;
  end

  //--------------------------------------------------------------------------------------------------------
  // write port: the load, a DIAG's L at MUL_A, a SCALE product, or an accumulated result

  always_comb begin
    matrix_write         = 1'b0;
    matrix_write_address = stage[WRITE_ACC].acc_address;
    matrix_write_data    = {pack(result_held), pack(accumulated)};
    if (load_valid[ADD_DEPTH-1]) begin
      matrix_write         = 1'b1;
      matrix_write_address = load_tag[ADD_DEPTH-1].address;
      matrix_write_data    = {pack(accumulated), pack(load_im[ADD_DEPTH-1])};
    end else if (stage[WRITE_L].valid && stage[WRITE_L].kind == DIAG) begin
      matrix_write         = 1'b1;
      matrix_write_address = stage[WRITE_L].x_address;
      matrix_write_data    = stage[WRITE_L].slot ? l_value[1] : l_value[0];
    end else if (stage[PRODUCT_A].valid && stage[PRODUCT_A].kind == SCALE) begin
      matrix_write         = 1'b1;
      matrix_write_address = stage[PRODUCT_A].acc_address;
      matrix_write_data    = {pack(product_0), pack(product_1)};
    end else if (stage[WRITE_ACC].acc_write) begin
      matrix_write = 1'b1;
      if (stage[WRITE_ACC].kind == DIAG) matrix_write_data = {pack(result_held), pack(ZERO)};
    end
  end

  // read port: an accumulator read, otherwise the candidate's operand
  always_comb
    matrix_read_address = stage[ACC_READ].acc_read ? stage[ACC_READ].acc_address : candidate.x_address;

  //--------------------------------------------------------------------------------------------------------
  // pivots: check, least undamped pivot, reciprocal into the slot of the column

  logic        pivot_in, pivot_busy, reciprocal_done, reciprocal_error;
  logic [65:0] pivot_value, reciprocal_result;
  logic [63:0] least_pivot;
  logic [5:0]  pivot_column;
  logic        pending_slot;
  logic        least_valid;

  always_comb begin
    pivot_in     = 1'b0;
    pivot_value  = accumulated;
    pivot_column = stage[RESULT_A + 1].column;
    if (load_valid[ADD_DEPTH-1] && load_tag[ADD_DEPTH-1].pivot && load_tag[ADD_DEPTH-1].diagonal) begin
      pivot_in     = 1'b1;
      pivot_column = '0;
    end else if (stage[RESULT_A].valid && stage[RESULT_A].kind == DIAG && stage[RESULT_A].pivot) begin
      pivot_in     = 1'b1;
      pivot_column = stage[RESULT_A].column;
    end
  end

  logic pivot_bad;
  assign pivot_bad = pivot_value[65] || pivot_value[64] ||
                     (!damped && $signed(pivot_value[63:51]) < -13'sd32);

  solver_reciprocal reciprocal_unit (
    .clk, .rst, .start(pivot_in && !pivot_bad), .divisor(pivot_value[64:0]), .done(reciprocal_done),
    .result(reciprocal_result), .range_error(reciprocal_error));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pivot_busy          <= 1'b0;
      pivot_failed        <= 1'b0;
      pivot_fail_column   <= '0;
      reciprocal_valid[0] <= 1'b0;
      reciprocal_valid[1] <= 1'b0;
      least_valid         <= 1'b0;
      least_pivot         <= '0;
      pending_slot        <= 1'b0;
    end else begin
      if (pivot_in && pivot_bad && !pivot_failed) begin
        pivot_failed      <= 1'b1;
        pivot_fail_column <= pivot_column;
      end
      if (pivot_in && !pivot_bad) begin
        pivot_busy        <= 1'b1;
        pending_slot      <= pivot_column[0];
        if (!damped && (!least_valid || {!pivot_value[63], pivot_value[62:0]} < {!least_pivot[63], least_pivot[62:0]})) begin
          least_valid <= 1'b1;
          least_pivot <= pivot_value[63:0];
        end
      end
      if (reciprocal_done) begin
        pivot_busy                             <= 1'b0;
        reciprocal[pending_slot]       <= reciprocal_result;
        reciprocal_valid[pending_slot] <= 1'b1;
      end
      if (sequence_taken_reciprocal) reciprocal_valid[factor_k[0]] <= 1'b0;
      if (run == IDLE) begin
        pivot_failed        <= 1'b0;
        reciprocal_valid[0] <= 1'b0;
        reciprocal_valid[1] <= 1'b0;
      end
      if (run == IDLE) least_valid <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) range_seen <= 1'b0;
    else if (run == IDLE) range_seen <= 1'b0;
    else if ((mul_out_0 && mul_error_0) || (mul_out_1 && mul_error_1) || (combine_out && combine_error) ||
             (sum_out && sum_error) || (reciprocal_done && reciprocal_error))
      range_seen <= 1'b1;

  //--------------------------------------------------------------------------------------------------------
  // step values: Q2.29 of mu 2^-s Delta, real part then imaginary part from multiplier 0

  logic signed [35:0] fixed_step, step_re_pending;
  logic [65:0]        product_1_held, step_value;
  logic               step_push;
  logic [71:0]        step_head;
  logic [3:0]         step_count;
  logic               step_pop;

  always_ff @(posedge clk) begin
    product_1_held <= product_1;
    step_value     <= stage[PRODUCT_A + 1].valid && stage[PRODUCT_A + 1].kind == STEP ? product_1_held : product_0;
  end

  solver_fixed_step fixed (.clk, .value(step_value), .step(fixed_step));

  // The products are registered before the two-cycle fixed-step unit, to keep the operation decode off its
  // shifters, so the real part leaves at PRODUCT_A + 3 and the imaginary one after it.
  assign step_push = stage[PRODUCT_A + 4].valid && stage[PRODUCT_A + 4].kind == STEP && !stage[PRODUCT_A + 4].dry;

  always_ff @(posedge clk) step_re_pending <= fixed_step;

  solver_queue #(.WIDTH(72), .DEPTH(8)) steps (
    .clk, .rst, .clear(run == IDLE), .push(step_push), .push_data({step_re_pending, fixed_step}),
    .pop(step_pop), .head(step_head), .count(step_count));

  // issued steps that have no place in the queue yet
  always_ff @(posedge clk or posedge rst)
    if (rst) step_credit <= 4'd8;
    else if (run == IDLE) step_credit <= 4'd8;
    else step_credit <= step_credit - 4'(issue && candidate.kind == STEP && !candidate.dry) + 4'(step_pop);

  //--------------------------------------------------------------------------------------------------------
  // sequencer: the next operation, taken into the candidate register when that is issued or empty

  assign sequence_taken_reciprocal = sequence_state == S_WAIT && factor_k != unknowns &&
                                     reciprocal_valid[factor_k[0]];

  always_comb begin
    sequenced             = '0;
    sequenced.valid       = 1'b1;
    sequenced.slot        = step_j[0];
    sequenced.x_address   = base_k + 10'(row_i - factor_k);
    sequenced.acc_address = base_j + 10'(row_i - step_j);
    sequenced.column          = step_j;
    sequenced.reciprocal_slot = factor_k[0];
    case (sequence_state)
      S_LMUL_FIRST: begin
        sequenced.kind      = LMUL;
        sequenced.slot      = !factor_k[0];
        sequenced.x_address = base_k + 10'd1;
      end
      S_LMUL: begin
        sequenced.kind      = LMUL;
        sequenced.slot      = factor_k[0];
        sequenced.x_address = base_k + 10'd2;
      end
      S_DIAG: begin
        sequenced.kind        = DIAG;
        sequenced.x_address   = base_k + 10'(step_j - factor_k);
        sequenced.acc_address = base_j;
        sequenced.pivot       = step_j == factor_k + 6'd1;
        sequenced.free_slot   = 1'b1;
        sequenced.lmul        = step_j + 6'd2 <= unknowns - 6'd1;
      end
      S_TERM: begin
        sequenced.kind    = TERM;
        sequenced.capture = row_i == step_j + 6'd2;
      end
      S_LOADY: begin
        sequenced.kind      = LOADY;
        sequenced.x_address = VECTOR + 10'(factor_k);
      end
      S_SCALE: begin
        sequenced.kind        = SCALE;
        sequenced.x_address   = VECTOR + 10'(factor_k);
        sequenced.acc_address = VECTOR + 10'(factor_k);
      end
      S_FWD: begin
        sequenced.kind        = FWD;
        sequenced.acc_address = VECTOR + 10'(row_i);
      end
      S_BLOADY: begin
        sequenced.kind      = LOADY;
        sequenced.x_address = base_k + 10'(step_j - row_i);
      end
      S_BTERM: begin
        sequenced.kind        = BWD;
        sequenced.x_address   = VECTOR + 10'(step_j);
        sequenced.acc_address = VECTOR + 10'(row_i);
        sequenced.first       = step_j == row_i + 6'd1;
        sequenced.write       = step_j == unknowns - 6'd1;
      end
      S_STEP: begin
        sequenced.kind      = STEP;
        sequenced.x_address = VECTOR + 10'(row_i);
        sequenced.shift     = -7'd1 - 7'(run_shift) - 7'(shift_of[row_i]);
        sequenced.dry       = step_dry;
      end
      default: sequenced.valid = 1'b0;
    endcase
    sequenced.mul         = sequenced.kind != LOADY;
    sequenced.mul_b       = sequenced.kind == TERM || sequenced.kind == FWD || sequenced.kind == BWD ||
                            sequenced.kind == STEP || (sequenced.kind == DIAG && sequenced.lmul);
    sequenced.acc_read    = sequenced.kind == TERM || sequenced.kind == DIAG || sequenced.kind == FWD ||
                            (sequenced.kind == BWD && sequenced.first);
    sequenced.acc_write   = sequenced.kind == TERM || sequenced.kind == DIAG || sequenced.kind == FWD ||
                            (sequenced.kind == BWD && sequenced.write);
    sequenced.l_write     = sequenced.kind == DIAG;
    sequenced.scale_write = sequenced.kind == SCALE;
    if (!sequenced.valid || pivot_failed || !busy) sequenced = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) candidate <= '0;
    else if (run == IDLE) candidate <= '0;
    else if (advance) candidate <= sequenced;

  logic sequence_start_factor, sequence_start_backward, sequence_start_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sequence_state <= S_IDLE;
      factor_k       <= '0;
      step_j         <= '0;
      row_i          <= '0;
      base_k         <= '0;
      base_j         <= '0;
    end else if (sequence_start_factor) begin
      sequence_state <= S_WAIT;
      factor_k       <= '0;
      base_k         <= '0;
    end else if (sequence_start_backward) begin
      // rows from n - 2 down, base_k holding the start of column row_i
      sequence_state <= sequence_t'(unknowns > 6'd1 ? S_ROW : S_END);
      row_i          <= unknowns - 6'd2;
      base_k         <= triangle - 10'd3;
    end else if (sequence_start_step) begin
      sequence_state <= S_STEP;
      row_i          <= '0;
    end else begin
      case (sequence_state)
        S_WAIT:
          if (factor_k == unknowns) sequence_state <= S_END;
          else if (reciprocal_valid[factor_k[0]])
            sequence_state <= sequence_t'(factor_k == unknowns - 6'd1 ? (damped ? S_LOADY : S_NEXT) : S_LMUL_FIRST);
        // a step is its TERMs, then its DIAG, which also forms the L of two steps ahead
        S_LMUL_FIRST:
          if (advance) begin
            step_j <= factor_k + 6'd1;
            base_j <= base_k + 10'(unknowns - factor_k);
            row_i  <= factor_k + 6'd2;
            sequence_state <= sequence_t'(factor_k + 6'd2 <= unknowns - 6'd1 ? S_LMUL : S_DIAG);
          end
        S_LMUL: if (advance) sequence_state <= S_TERM;
        S_TERM:
          if (advance) begin
            if (row_i == unknowns - 6'd1) sequence_state <= S_DIAG;
            else row_i <= row_i + 6'd1;
          end
        S_DIAG:
          if (advance) begin
            if (step_j == unknowns - 6'd1) begin
              sequence_state <= sequence_t'(damped ? S_LOADY : S_NEXT);
            end else begin
              sequence_state <= sequence_t'(step_j + 6'd1 == unknowns - 6'd1 ? S_DIAG : S_TERM);
              base_j         <= base_j + 10'(unknowns - step_j);
              step_j         <= step_j + 6'd1;
              row_i          <= step_j + 6'd2;
            end
          end
        S_LOADY: if (advance) sequence_state <= S_SCALE;
        S_SCALE:
          if (advance) begin
            sequence_state <= sequence_t'(factor_k == unknowns - 6'd1 ? S_NEXT : S_FWD);
            row_i          <= factor_k + 6'd1;
          end
        S_FWD:
          if (advance) begin
            if (row_i == unknowns - 6'd1) sequence_state <= S_NEXT;
            else row_i <= row_i + 6'd1;
          end
        S_NEXT: begin
          sequence_state <= S_WAIT;
          base_k         <= base_k + 10'(unknowns - factor_k);
          factor_k       <= factor_k + 6'd1;
        end
        S_ROW: begin
          sequence_state <= S_BLOADY;
          step_j         <= row_i + 6'd1;
        end
        S_BLOADY: if (advance) sequence_state <= S_BTERM;
        S_BTERM:
          if (advance) begin
            if (step_j != unknowns - 6'd1) begin
              sequence_state <= S_BLOADY;
              step_j         <= step_j + 6'd1;
            end else if (row_i == '0) begin
              sequence_state <= S_END;
            end else begin
              sequence_state <= S_ROW;
              row_i          <= row_i - 6'd1;
              base_k         <= base_k - 10'(unknowns) + 10'(row_i) - 10'd1;
            end
          end
        S_STEP:
          if (advance) begin
            if (row_i == unknowns - 6'd1) sequence_state <= S_END;
            else row_i <= row_i + 6'd1;
          end
        S_END: sequence_state <= S_END;
        default: sequence_state <= S_IDLE;
      endcase
      if (run == IDLE) sequence_state <= S_IDLE;
    end

  //--------------------------------------------------------------------------------------------------------
  // run sequence

  logic [10:0] loads_expected, loads_written;
  logic        table_done;
  logic        pass_end, pass_over, range_end;
  logic        store_start, store_finished;
  logic [5:0]  table_position;

  assign sequence_start_factor   = run == LOAD && loads_written == loads_expected && !in_flight && !load_valid[ADD_DEPTH-1];
  assign sequence_start_backward = pass_over && run == FACTOR && damped && !pivot_failed;
  assign sequence_start_step     = pass_over && (run == BACKWARD || run == STEP_CHECK);

  always_ff @(posedge clk or posedge rst)
    if (rst) loads_written <= '0;
    else if (run != LOAD) loads_written <= '0;
    else if (load_valid[ADD_DEPTH-1]) loads_written <= loads_written + 1'b1;

  // walk of the diagonal pass and the loads
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reader_active     <= 1'b0;
      walk_cross        <= 1'b0;
      walk_i            <= '0;
      walk_iu           <= '0;
      walk_j            <= '0;
      walk_ju           <= '0;
      walk_address      <= '0;
      column_index_base <= '0;
    end else if (run == IDLE || finish_now) begin
      reader_active <= 1'b0;
    end else if (reader_taken) begin
      if (run == DIAGONAL) begin
        if (walk_cross) begin
          walk_cross <= 1'b0;
        end else begin
          walk_i  <= walk_i + 6'd1;
          walk_iu <= next_position(walk_iu, run_owner);
          if (walk_i == unknowns - 6'd1) reader_active <= 1'b0;
        end
      end else begin
        walk_address <= walk_address + 10'd1;
        if (walk_cross) begin
          walk_i  <= walk_i + 6'd1;
          walk_iu <= next_position(walk_iu, run_owner);
          if (walk_i == unknowns - 6'd1) reader_active <= 1'b0;
        end else if (walk_i != unknowns - 6'd1) begin
          walk_i  <= walk_i + 6'd1;
          walk_iu <= next_position(walk_iu, run_owner);
        end else if (walk_j != unknowns - 6'd1) begin
          walk_j            <= walk_j + 6'd1;
          walk_ju           <= next_position(walk_ju, run_owner);
          walk_i            <= walk_j + 6'd1;
          walk_iu           <= next_position(walk_ju, run_owner);
          column_index_base <= row_base(next_position(walk_ju, run_owner));
        end else if (!damped) begin
          walk_cross   <= 1'b1;
          walk_i       <= '0;
          walk_iu      <= '0;
          walk_address <= VECTOR;
        end else begin
          reader_active <= 1'b0;
        end
      end
    end else if (run == TABLE && table_done) begin
      reader_active <= 1'b1;
      walk_cross    <= 1'b1;
      walk_i        <= '0;
      walk_iu       <= '0;
    end else if ((run == DIAGONAL && !reader_active && outstanding == '0 && convert_valid == '0 && !floor_failed) ||
                 (pass_over && run == FACTOR && !damped && !pivot_failed)) begin
      reader_active     <= 1'b1;
      walk_cross        <= 1'b0;
      walk_i            <= '0;
      walk_iu           <= '0;
      walk_j            <= '0;
      walk_ju           <= '0;
      walk_address      <= '0;
      column_index_base <= '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run         <= IDLE;
      ready       <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      flag        <= FLAG_STEP;
      flag_unknown <= '0;
      least_pivot_exponent <= '0;
      run_cycles  <= '0;
      damped      <= 1'b0;
      store_start <= 1'b0;
      step_dry    <= 1'b0;
      table_position <= '0;
      table_done  <= 1'b0;
      triangle    <= '0;
      unknowns    <= '0;
      run_antenna <= 1'b0;
      run_bank    <= 1'b0;
      run_lambda  <= '0;
      run_shift   <= '0;
      run_owner   <= '0;
      loads_expected <= '0;
    end else begin
      ready       <= 1'b1;
      done        <= 1'b0;
      store_start <= 1'b0;
      if (busy) run_cycles <= run_cycles + 1'b1;

      case (run)
        IDLE:
          if (start && start_ready) begin
            run          <= TABLE;
            busy         <= 1'b1;
            run_cycles   <= '0;
            run_antenna  <= antenna;
            run_bank     <= active_bank;
            run_lambda   <= lambda_log2;
            run_shift    <= step_shift;
            run_owner    <= owner;
            damped       <= 1'b0;
            table_position <= '0;
            table_done   <= 1'b0;
            triangle     <= '0;
            unknowns     <= '0;
            flag         <= FLAG_STEP;
            flag_unknown <= '0;
          end
        TABLE:
          if (table_done) begin
            run <= DIAGONAL;
          end else begin
            if (table_position[2:0] != 3'd0 || run_owner[table_position[5:3]]) begin
              unknown_u[unknowns] <= unknown_of(table_position);
              unknowns            <= unknowns + 6'd1;
              triangle            <= triangle + 10'(unknowns) + 10'd1;
            end
            table_done     <= table_position == 6'o74;
            table_position <= table_position[2:0] == 3'd4 ? {table_position[5:3] + 3'd1, 3'd0}
                                                           : table_position + 6'd1;
          end
        DIAGONAL:
          if (floor_failed && outstanding == '0 && convert_valid == '0) begin
            run <= FINISH;
            flag <= FLAG_ENERGY;
            flag_unknown <= floor_unknown;
          end else if (!reader_active && outstanding == '0 && convert_valid == '0 && !floor_failed) begin
            run            <= LOAD;
            loads_expected <= 11'(triangle) + 11'(unknowns);
          end
        LOAD:
          if (sequence_start_factor) run <= FACTOR;
        FACTOR:
          if (pivot_failed && !in_flight && !pivot_busy) begin
            run          <= FINISH;
            flag         <= damped ? FLAG_DAMPED : FLAG_TAU;
            flag_unknown <= unknown_u[pivot_fail_column];
          end else if (pass_over) begin
            if (!damped) begin
              run            <= LOAD;
              damped         <= 1'b1;
              loads_expected <= 11'(triangle);
              least_pivot_exponent <= 12'($signed(least_pivot[63:51]));
            end else begin
              run <= BACKWARD;
            end
          end
        BACKWARD:
          if (pass_over) begin
            run      <= STEP_CHECK;
            step_dry <= 1'b1;
          end
        STEP_CHECK:
          if (pass_over) begin
            run         <= STEP_WRITE;
            step_dry    <= 1'b0;
            store_start <= 1'b1;
          end
        STEP_WRITE:
          if (store_finished) begin
            run  <= FINISH;
            flag <= FLAG_STEP;
          end
        FINISH: begin
          run  <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: run <= IDLE;
      endcase

      // the end of a pass with an exponent outside the format
      if (range_end) begin
        run          <= FINISH;
        flag         <= FLAG_DAMPED;
        flag_unknown <= RANGE_UNKNOWN;
      end
    end

  assign pass_end    = sequence_state == S_END && !candidate.valid && !in_flight && !pivot_busy &&
                       (run == FACTOR || run == BACKWARD || run == STEP_CHECK);
  assign range_end   = pass_end && range_seen && !pivot_failed;
  assign pass_over   = pass_end && !range_seen;
  assign start_ready = ready && !busy;
  assign finish_now  = run == FINISH;

  //--------------------------------------------------------------------------------------------------------
  // coefficient store

  solver_store store (
    .clk, .rst, .running(busy), .start(store_start), .antenna(run_antenna), .active_bank(run_bank),
    .owner(run_owner), .step_valid(step_count != '0), .step_re(step_head[71:36]),
    .step_im(step_head[35:0]), .step_pop, .finished(store_finished), .coefficient_we,
    .coefficient_address, .coefficient_data, .store_valid, .store_write, .store_address, .store_wdata,
    .store_ready, .store_rdata);

endmodule
