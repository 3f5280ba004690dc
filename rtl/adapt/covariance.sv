// Covariance and cross-correlation array.
// A run reads one half of the capture 96 times, 8,192 samples a pass, and every pass feeds the same stream
// to two row pipelines, so that rows 2p and 2p+1 of the 192-row list are summed in pass p. Each pipeline
// takes its lagged operands and envelope values from shared 8-deep shift registers, forms z = conj(u)*v,
// A = round14(z*psi_k) and five lanes of A*psi_j, and accumulates them over n = 7..8191 in 66-bit split
// accumulators. Between passes the ten sums are drained into the result memory at index row*5 + lane.
// The power-only mode runs the last two passes alone, and the correlation mode runs 33 shorter passes of
// power-type rows, conj(x[n - l]) y[n] for two lags l a pass, with x delayed by 8 * (l / 8) before the taps.
// An abort ends a run at once, without done. The reads, tags and drains already in the pipeline then run out
// while a start is refused for ABORT_SETTLE cycles, so that the next run begins on an empty pipeline.
module covariance #(
  parameter     PSI_FILE     = "rtl/gen/psi_rom.hex",
  parameter int READ_LATENCY = 3,   // must match the capture read port
  parameter int PASS_GAP     = 4
) (
  input  logic            clk,
  input  logic            rst,

  // run control
  input  logic [7:0][2:0] signal_lag,
  input  logic [7:0][2:0] envelope_lag,
  input  logic            start,
  input  logic            start_half,
  input  logic [1:0]      start_mode = 2'd0,   // full mode where left unconnected
  input  logic            abort_run = 1'b0,
  output logic            start_ready,
  output logic            busy,
  output logic            busy_half,
  output logic            done,
  output logic [31:0]     run_cycles,

  // capture read
  output logic            capture_read,
  output logic            capture_read_half,
  output logic [12:0]     capture_read_address,
  input  logic [31:0]     capture_x,
  input  logic [35:0]     capture_y,

  // results
  input  logic            result_read,
  output logic            result_read_ready,
  input  logic [9:0]      result_address,
  output logic            result_valid,
  output logic [65:0]     result_re,
  output logic [65:0]     result_im
);

  localparam int PASSES    = 96;
  localparam int LANES     = 5;
  localparam int PSI_ONE   = 65536;
  localparam int FIRST_SUM = 7;

  localparam logic [1:0] MODE_POWER       = 2'd1;
  localparam logic [1:0] MODE_CORRELATION = 2'd2;
  localparam logic [1:0] MODE_REFUSED     = 2'd3;

  // power-only runs: passes 94 and 95, rows 188 to 191
  localparam int POWER_PASS = 94;

  // correlation runs: n = 64 to 4159, 64 lags and the feedback power in the last pass
  localparam int CORRELATION_FIRST  = 64;
  localparam int CORRELATION_LAST   = 4159;
  localparam int CORRELATION_LAGS   = 64;
  localparam int CORRELATION_PASSES = 33;

  // The front end must match mag_index, which gives the index 10 cycles after the sample, plus 1 for the ROM.
  localparam int FRONT_LATENCY = 11;
  localparam int TAG_LATENCY   = READ_LATENCY + FRONT_LATENCY;

  // stage of the accumulator inputs, counted from the tap registers
  localparam int ACCUMULATE_STAGE = 9;

  // After an abort, the tags already issued pass the TAG_LATENCY read and front-end stages and the
  // ACCUMULATE_STAGE tap stages, and a drain they start writes 2 * LANES entries through a three-register write
  // pipeline: fewer than 50 cycles in all. The unit testbench starts a run in the first cycle the settle time
  // allows, after aborts at the start, in the middle and at the end of a pass, and checks it bit for bit.
  localparam int ABORT_SETTLE = 64;

  typedef logic [1:0] source_t;

  localparam source_t SOURCE_X = 2'd0;
  localparam source_t SOURCE_E = 2'd1;
  localparam source_t SOURCE_Y = 2'd2;

  typedef struct packed {
    source_t    u;
    logic [2:0] u_lag;
    source_t    v;
    logic [2:0] v_lag;
    logic [2:0] order;
    logic [2:0] u_envelope;
    logic [2:0] v_envelope;
    logic       power;
  } row_t;

  typedef struct packed {
    logic pass_first;
    logic pass_second;
    logic sum;
    logic sum_first;
    logic sum_last;
  } tag_t;

  //--------------------------------------------------------------------------------------------------------
  // run sequencer

  logic            ready;
  logic [1:0]      mode;
  logic            correlation;
  logic [12:0]     first_sum;
  logic [12:0]     last_address;
  logic [6:0]      last_pass;
  logic [23:0]     lag_d;
  logic [23:0]     lag_m;
  logic            reading;
  logic [12:0]     address;
  logic [6:0]      pass;
  logic [2:0]      gap;
  logic [6:0]      passes_drained;
  logic            drain_finished;
  logic [6:0]      settle;

  assign start_ready  = ready && !busy && settle == '0 && start_mode != MODE_REFUSED;
  assign correlation  = mode == MODE_CORRELATION;
  assign first_sum    = correlation ? 13'(CORRELATION_FIRST) : 13'(FIRST_SUM);
  assign last_address = correlation ? 13'(CORRELATION_LAST) : 13'h1FFF;
  assign last_pass    = correlation ? 7'(CORRELATION_PASSES - 1) : 7'(PASSES - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready      <= 1'b0;
      busy       <= 1'b0;
      busy_half  <= 1'b0;
      done       <= 1'b0;
      mode       <= '0;
      run_cycles <= '0;
      lag_d      <= '0;
      lag_m      <= '0;
      reading    <= 1'b0;
      address    <= '0;
      pass       <= '0;
      gap        <= '0;
      settle     <= '0;
    end else begin
      ready <= 1'b1;
      done  <= 1'b0;
      if (settle != '0) settle <= settle - 1'b1;

      if (abort_run && busy) begin
        busy    <= 1'b0;
        reading <= 1'b0;
        gap     <= '0;
        settle  <= 7'(ABORT_SETTLE);
      end else if (start && start_ready) begin
        busy       <= 1'b1;
        busy_half  <= start_half;
        mode       <= start_mode;
        run_cycles <= '0;
        lag_d      <= signal_lag;
        lag_m      <= envelope_lag;
        reading    <= 1'b1;
        address    <= '0;
        pass       <= start_mode == MODE_POWER ? 7'(POWER_PASS) : '0;
        gap        <= '0;
      end else if (busy) begin
        run_cycles <= run_cycles + 1'b1;

        if (gap != '0) begin
          gap <= gap - 1'b1;
          reading <= gap == 3'd1;
        end else if (reading) begin
          address <= address + 1'b1;
          if (address == last_address) begin
            address <= '0;
            pass    <= pass + 1'b1;
            reading <= 1'b0;
            gap     <= (pass == last_pass) ? 3'd0 : 3'(PASS_GAP);
          end
        end

        if (drain_finished && passes_drained == last_pass + 1'b1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

  assign capture_read         = reading;
  assign capture_read_half    = busy_half;
  assign capture_read_address = address;

  // sample tags, aligned with the inputs of the tap registers
  tag_t tag_issue;
  tag_t [TAG_LATENCY-1:0] tag_line;

  assign tag_issue.pass_first  = reading && address == 13'd0;
  assign tag_issue.pass_second = reading && address == 13'd1;
  assign tag_issue.sum         = reading && address >= first_sum;
  assign tag_issue.sum_first   = reading && address == first_sum;
  assign tag_issue.sum_last    = reading && address == last_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int stage = 0; stage < TAG_LATENCY; stage++) tag_line[stage] <= '0;
    end else begin
      tag_line[0] <= tag_issue;
      for (int stage = 1; stage < TAG_LATENCY; stage++) tag_line[stage] <= tag_line[stage-1];
    end

  //--------------------------------------------------------------------------------------------------------
  // front end: magnitude index, psi ROM, x and y delay

  logic [8:0]  index;
  logic [71:0] psi_memory [512];
  logic [71:0] psi_word;
  logic [31:0] x_line [FRONT_LATENCY];
  logic [35:0] y_line [FRONT_LATENCY];

  initial $readmemh(PSI_FILE, psi_memory);

  mag_index magnitude (
    .clk   (clk),
    .rst   (rst),
    .in_i  (capture_x[31:16]),
    .in_q  (capture_x[15:0]),
    .index (index),
    .index_early ()
  );

  always_ff @(posedge clk) begin
    psi_word  <= psi_memory[index];
    x_line[0] <= capture_x;
    y_line[0] <= capture_y;
    for (int stage = 1; stage < FRONT_LATENCY; stage++) begin
      x_line[stage] <= x_line[stage-1];
      y_line[stage] <= y_line[stage-1];
    end
  end

  // error e = symsat18((y - 4x + 1) >> 1)
  function automatic logic signed [17:0] error_component(input logic signed [17:0] y, input logic signed [15:0] x);
    logic signed [19:0] difference;
    logic signed [18:0] halved;
    difference = 20'(y) - (20'(x) <<< 2) + 20'sd1;
    halved     = 19'(difference >>> 1);
    if (halved > 19'sd131071)       return 18'sd131071;
    else if (halved < -19'sd131071) return -18'sd131071;
    else                            return 18'(halved);
  endfunction

  // tap registers, entry L holds {psi word, x} of sample n - L
  localparam int TAP = 72 + 32;

  logic [8*TAP-1:0] tap   [2];
  logic [35:0]      e_tap [2];
  logic [35:0]      y_tap [2];
  tag_t             tag_tap;
  logic [31:0]      x_front;
  logic [35:0]      y_front;

  assign x_front = x_line[FRONT_LATENCY-1];
  assign y_front = y_line[FRONT_LATENCY-1];
  assign tag_tap = tag_line[TAG_LATENCY-1];

  // coarse lag of the correlation, 8 * coarse samples of x ahead of the taps
  // The line is kept in LUT RAM, because synthesis otherwise takes an EBR and the tap register as its output.
  logic [2:0]  coarse;
  (* ram_style = "distributed" *) logic [31:0] coarse_line [64];
  logic [5:0]  coarse_pointer;
  logic [31:0] x_shifted;

  always_ff @(posedge clk) begin
    coarse_line[coarse_pointer] <= x_front;
    coarse_pointer              <= coarse_pointer + 1'b1;
  end

  assign x_shifted = coarse == '0 ? x_front : coarse_line[coarse_pointer - {coarse, 3'b000}];

  // Each pipeline has its own copy of the taps, since its multipliers sit at one end of DSP row 10 and the
  // other pipeline's at the other.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : tap_copy
    (* keep *) always_ff @(posedge clk) begin
      tap[pipe]   <= {tap[pipe][7*TAP-1:0], psi_word, x_shifted};
      e_tap[pipe] <= {error_component(y_front[35:18], x_front[31:16]),
                      error_component(y_front[17:0], x_front[15:0])};
      y_tap[pipe] <= y_front;
    end
  end

  //--------------------------------------------------------------------------------------------------------
  // row list

  logic [1:0] section;
  logic [2:0] branch;
  logic [2:0] branch2;
  logic [2:0] order;
  logic [1:0] power_row;
  logic [6:0] correlation_lag;
  row_t       row_next;
  row_t [1:0] row;

  // Selects by a variable index are written as case statements, to keep index arithmetic out of the netlist
  // and to stay within what Icarus accepts.
  function automatic logic [2:0] lag_of(input logic [23:0] lags, input logic [2:0] branch_index);
    case (branch_index)
      3'd0:    return lags[0*3 +: 3];
      3'd1:    return lags[1*3 +: 3];
      3'd2:    return lags[2*3 +: 3];
      3'd3:    return lags[3*3 +: 3];
      3'd4:    return lags[4*3 +: 3];
      3'd5:    return lags[5*3 +: 3];
      3'd6:    return lags[6*3 +: 3];
      default: return lags[7*3 +: 3];
    endcase
  endfunction

  always_comb begin
    row_next = '0;
    case (section)
      2'd0: begin
        row_next.u          = SOURCE_X;
        row_next.u_lag      = lag_of(lag_d, branch);
        row_next.v          = SOURCE_X;
        row_next.v_lag      = lag_of(lag_d, branch2);
        row_next.order      = order;
        row_next.u_envelope = lag_of(lag_m, branch);
        row_next.v_envelope = lag_of(lag_m, branch2);
      end
      2'd1: begin
        row_next.u          = SOURCE_X;
        row_next.u_lag      = lag_of(lag_d, branch);
        row_next.v          = SOURCE_E;
        row_next.u_envelope = lag_of(lag_m, branch);
        row_next.v_envelope = lag_of(lag_m, branch);
      end
      2'd2: begin
        row_next.power = 1'b1;
        case (power_row)
          2'd0:    begin row_next.u = SOURCE_X; row_next.v = SOURCE_X; end
          2'd1:    begin row_next.u = SOURCE_E; row_next.v = SOURCE_E; end
          2'd2:    begin row_next.u = SOURCE_Y; row_next.v = SOURCE_Y; end
          default: begin row_next.u = SOURCE_X; row_next.v = SOURCE_Y; end
        endcase
      end
      default: begin
        row_next.power = 1'b1;
        row_next.u     = correlation_lag == 7'(CORRELATION_LAGS) ? SOURCE_Y : SOURCE_X;
        row_next.u_lag = correlation_lag[2:0];
        row_next.v     = SOURCE_Y;
      end
    endcase
  end

  // Pipeline 0 takes its row on the first sample of a pass and pipeline 1 on the second, because no sum
  // starts before the eighth sample and the iterator can then step one row at a time. The coarse lag changes
  // on the first sample too, which the sums of neither pass use.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      section <= '0;
      {branch, branch2, order, power_row, correlation_lag, coarse} <= '0;
      row[0]  <= '0;
      row[1]  <= '0;
    end else if (start && start_ready) begin
      section <= start_mode == MODE_POWER ? 2'd2 : start_mode == MODE_CORRELATION ? 2'd3 : 2'd0;
      {branch, branch2, order, power_row, correlation_lag, coarse} <= '0;
    end else if (tag_tap.pass_first || tag_tap.pass_second) begin
      if (tag_tap.pass_second) row[1] <= row_next;
      else                     row[0] <= row_next;
      if (tag_tap.pass_first)  coarse <= section == 2'd3 ? correlation_lag[5:3] : '0;

      case (section)
        2'd0:
          if (order != 3'd4) order <= order + 1'b1;
          else begin
            order <= '0;
            if (branch2 != 3'd7) branch2 <= branch2 + 1'b1;
            else if (branch != 3'd7) begin
              branch  <= branch + 1'b1;
              branch2 <= branch + 1'b1;
            end else begin
              section <= 2'd1;
              branch  <= '0;
            end
          end
        2'd1:
          if (branch != 3'd7) branch <= branch + 1'b1;
          else section <= 2'd2;
        2'd2:
          power_row <= power_row + 1'b1;
        default:
          correlation_lag <= correlation_lag + 1'b1;
      endcase
    end

  //--------------------------------------------------------------------------------------------------------
  // row pipelines

  function automatic logic [17:0] psi_order(input logic [71:0] word, input logic [2:0] which);
    case (which)
      3'd1:    return word[17:0];
      3'd2:    return word[35:18];
      3'd3:    return word[53:36];
      3'd4:    return word[71:54];
      default: return 18'(PSI_ONE);
    endcase
  endfunction

  function automatic logic [TAP-1:0] tap_at(input logic [8*TAP-1:0] taps, input logic [2:0] lag);
    case (lag)
      3'd0:    return taps[0*TAP +: TAP];
      3'd1:    return taps[1*TAP +: TAP];
      3'd2:    return taps[2*TAP +: TAP];
      3'd3:    return taps[3*TAP +: TAP];
      3'd4:    return taps[4*TAP +: TAP];
      3'd5:    return taps[5*TAP +: TAP];
      3'd6:    return taps[6*TAP +: TAP];
      default: return taps[7*TAP +: TAP];
    endcase
  endfunction

  function automatic logic [35:0] operand(input source_t source, input logic [2:0] lag,
                                          input logic [8*TAP-1:0] taps, input logic [35:0] e,
                                          input logic [35:0] y);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TAP-1:0] x;
    /* verilator lint_on UNUSEDSIGNAL */
    x = tap_at(taps, lag);
    case (source)
      SOURCE_E: return e;
      SOURCE_Y: return y;
      default:  return {18'(signed'(x[31:16])), 18'(signed'(x[15:0]))};
    endcase
  endfunction

  logic [1:0][LANES-1:0][1:0][32:0] accumulator_low;
  logic [1:0][LANES-1:0][1:0]       accumulator_carry;
  logic [1:0][LANES-1:0][1:0][32:0] accumulator_high;
  logic                             pass_summed;
  logic [133:0]                     sum_word [2*LANES];

  for (genvar pipe = 0; pipe < 2; pipe++) begin : pipeline

    // tags per stage, stage 0 being the tap registers
    tag_t [ACCUMULATE_STAGE:0] tag;
    logic power [1:ACCUMULATE_STAGE];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        for (int stage = 0; stage <= ACCUMULATE_STAGE; stage++) tag[stage] <= '0;
        for (int stage = 1; stage <= ACCUMULATE_STAGE; stage++) power[stage] <= 1'b0;
      end else begin
        tag[0]   <= tag_tap;
        power[1] <= row[pipe].power;
        for (int stage = 1; stage <= ACCUMULATE_STAGE; stage++) tag[stage] <= tag[stage-1];
        for (int stage = 2; stage <= ACCUMULATE_STAGE; stage++) power[stage] <= power[stage-1];
      end

    // operand select
    logic signed [17:0] u_i, u_q, v_i, v_q;
    logic signed [17:0] psi_u;
    logic signed [17:0] psi_v [1:4];
    /* verilator lint_off UNUSEDSIGNAL */
    logic     [TAP-1:0] psi_u_word, psi_v_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign psi_u_word = tap_at(tap[pipe], row[pipe].u_envelope);
    assign psi_v_word = tap_at(tap[pipe], row[pipe].v_envelope);

    always_ff @(posedge clk) begin
      {u_i, u_q} <= operand(row[pipe].u, row[pipe].u_lag, tap[pipe], e_tap[pipe], y_tap[pipe]);
      {v_i, v_q} <= operand(row[pipe].v, row[pipe].v_lag, tap[pipe], e_tap[pipe], y_tap[pipe]);
      psi_u <= psi_order(psi_u_word[TAP-1:32], row[pipe].order);
      for (int j = 1; j <= 4; j++) psi_v[j] <= psi_v_word[32 + 18*(j-1) +: 18];
    end

    // z = conj(u) v
    logic signed [35:0] product_ii, product_qq, product_iq, product_qi;
    logic signed [36:0] z_i, z_q;
    logic signed [17:0] psi_u_delayed [2:3];
    logic signed [17:0] psi_v_delayed [2:7][1:4];

    always_ff @(posedge clk) begin
      product_ii <= u_i * v_i;
      product_qq <= u_q * v_q;
      product_iq <= u_i * v_q;
      product_qi <= u_q * v_i;
      z_i <= 37'(product_ii) + 37'(product_qq);
      z_q <= 37'(product_iq) - 37'(product_qi);
      psi_u_delayed[2] <= psi_u;
      psi_u_delayed[3] <= psi_u_delayed[2];
      for (int j = 1; j <= 4; j++) begin
        psi_v_delayed[2][j] <= psi_v[j];
        for (int stage = 3; stage <= 7; stage++) psi_v_delayed[stage][j] <= psi_v_delayed[stage-1][j];
      end
    end

    // A = round14(z psi_u), z split at bit 17
    logic signed [35:0] weighted_high_i, weighted_high_q, weighted_low_i, weighted_low_q;
    logic signed [35:0] high_i, high_q;
    logic signed [21:0] rounded_low_i, rounded_low_q;
    logic signed [35:0] a_i, a_q;
    logic signed [36:0] z_i_delayed [4:6], z_q_delayed [4:6];

    always_ff @(posedge clk) begin
      weighted_high_i <= $signed(z_i[34:17]) * psi_u_delayed[3];
      weighted_high_q <= $signed(z_q[34:17]) * psi_u_delayed[3];
      weighted_low_i  <= $signed({1'b0, z_i[16:0]}) * psi_u_delayed[3];
      weighted_low_q  <= $signed({1'b0, z_q[16:0]}) * psi_u_delayed[3];
      high_i          <= weighted_high_i;
      high_q          <= weighted_high_q;
      rounded_low_i   <= 22'((weighted_low_i + 36'sd8192) >>> 14);
      rounded_low_q   <= 22'((weighted_low_q + 36'sd8192) >>> 14);
      a_i             <= 36'((high_i <<< 3) + 36'(rounded_low_i));
      a_q             <= 36'((high_q <<< 3) + 36'(rounded_low_q));
      z_i_delayed[4]  <= z_i;
      z_q_delayed[4]  <= z_q;
      for (int stage = 5; stage <= 6; stage++) begin
        z_i_delayed[stage] <= z_i_delayed[stage-1];
        z_q_delayed[stage] <= z_q_delayed[stage-1];
      end
    end

`ifndef SYNTHESIS
    // A must fit 36 bits and leave the high part of its split inside 18 bits
    logic signed [39:0] a_wide_i, a_wide_q;

    always_ff @(posedge clk) begin
      a_wide_i <= 40'(high_i) * 8 + 40'(rounded_low_i);
      a_wide_q <= 40'(high_q) * 8 + 40'(rounded_low_q);
      if (tag[6].sum && !power[6])
        assert (a_wide_i == 40'(a_i) && a_wide_q == 40'(a_q)
                && a_i[35:17] != 19'h3FFFF && a_q[35:17] != 19'h3FFFF)
          else $error("A outside the range of the lane split: %0d %0d", a_wide_i, a_wide_q);
    end
`endif

    // lanes: A split into a signed high and a signed low 18-bit part, so that each product fits one MULT18X18D
    logic signed [17:0] a_high_i, a_high_q, a_low_i, a_low_q;
    logic signed [65:0] lane_zero_i [7:9], lane_zero_q [7:9];

    always_ff @(posedge clk) begin
      a_high_i <= a_i[35:18] + 18'(a_i[17]);
      a_high_q <= a_q[35:18] + 18'(a_q[17]);
      a_low_i  <= a_i[17:0];
      a_low_q  <= a_q[17:0];
      lane_zero_i[7] <= power[6] ? 66'(z_i_delayed[6]) : 66'(a_i) <<< 16;
      lane_zero_q[7] <= power[6] ? 66'(z_q_delayed[6]) : 66'(a_q) <<< 16;
      lane_zero_i[8] <= lane_zero_i[7];
      lane_zero_q[8] <= lane_zero_q[7];
      lane_zero_i[9] <= lane_zero_i[8];
      lane_zero_q[9] <= lane_zero_q[8];
    end

    logic signed [65:0] term [LANES][2];

    assign term[0][0] = lane_zero_i[9];
    assign term[0][1] = lane_zero_q[9];

    for (genvar lane = 1; lane < LANES; lane++) begin : product_lane
      logic signed [35:0] part_high_i, part_high_q, part_low_i, part_low_q;
      logic signed [35:0] sum_high_i, sum_high_q;
      logic        [17:0] sum_low_i, sum_low_q;

      always_ff @(posedge clk) begin
        part_high_i <= a_high_i * psi_v_delayed[7][lane];
        part_high_q <= a_high_q * psi_v_delayed[7][lane];
        part_low_i  <= a_low_i * psi_v_delayed[7][lane];
        part_low_q  <= a_low_q * psi_v_delayed[7][lane];
      end

      // Power rows sum nothing in these lanes. Each lane has its own copy of the power flag, which on the
      // routed die was one net across every lane of both pipelines.
      logic power_here;

      (* keep *) always_ff @(posedge clk) power_here <= power[7];

      always_ff @(posedge clk)
        if (power_here) begin
          sum_high_i <= '0;
          sum_high_q <= '0;
          sum_low_i  <= '0;
          sum_low_q  <= '0;
        end else begin
          sum_high_i <= part_high_i + (part_low_i >>> 18);
          sum_high_q <= part_high_q + (part_low_q >>> 18);
          sum_low_i  <= part_low_i[17:0];
          sum_low_q  <= part_low_q[17:0];
        end

      assign term[lane][0] = 66'($signed({sum_high_i, sum_low_i}));
      assign term[lane][1] = 66'($signed({sum_high_q, sum_low_q}));
    end

    // Split accumulators, value = (high + carry) * 2^33 + low. They are cleared one cycle before the first
    // term of a pass, through the flip-flops' own reset, so that no load multiplexer sits in the add loop.
    for (genvar lane = 0; lane < LANES; lane++) begin : accumulate
      for (genvar part = 0; part < 2; part++) begin : component
        // pass controls, one copy per accumulator for the same reason
        logic clear_here, sum_here;

        (* keep *) always_ff @(posedge clk) begin
          clear_here <= tag[ACCUMULATE_STAGE-2].sum_first;
          sum_here   <= tag[ACCUMULATE_STAGE-1].sum;
        end

        always_ff @(posedge clk)
          if (clear_here) begin
            accumulator_carry[pipe][lane][part] <= 1'b0;
            accumulator_low[pipe][lane][part]   <= '0;
            accumulator_high[pipe][lane][part]  <= '0;
          end else if (sum_here) begin
            {accumulator_carry[pipe][lane][part], accumulator_low[pipe][lane][part]} <=
              34'(accumulator_low[pipe][lane][part]) + 34'(term[lane][part][32:0]);
            accumulator_high[pipe][lane][part] <= accumulator_high[pipe][lane][part] + term[lane][part][65:33]
                                                  + 33'(accumulator_carry[pipe][lane][part]);
          end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : drain_word
      assign sum_word[pipe*LANES + lane] = {accumulator_high[pipe][lane][0], accumulator_carry[pipe][lane][0],
                                            accumulator_low[pipe][lane][0], accumulator_high[pipe][lane][1],
                                            accumulator_carry[pipe][lane][1], accumulator_low[pipe][lane][1]};
    end

    if (pipe == 0) begin : summed
      assign pass_summed = tag[ACCUMULATE_STAGE].sum_last;
    end
  end

  //--------------------------------------------------------------------------------------------------------
  // drain into the result memory

  logic        draining;
  logic [3:0]  drain_entry;
  logic [9:0]  drain_address;
  logic        drain_write;
  logic [9:0]  write_address;
  logic [133:0] held;
  logic [131:0] write_data;
  logic        write_enable;
  logic        drain_last;
  logic        write_last;
  logic        drain_kept;

  // A correlation pass writes lane 0 of both pipelines, and its last pass that of pipeline 0 alone.
  assign drain_kept = !correlation || drain_entry == 4'd0
                      || (drain_entry == 4'(LANES) && passes_drained != last_pass);

  // next drain entry, for the count and its copies in the drain multiplexer
  logic [3:0] drain_entry_next;

  assign drain_entry_next = start && start_ready ? drain_entry
                          : pass_summed          ? 4'd0
                          : draining             ? drain_entry + 1'b1
                          :                        drain_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      draining       <= 1'b0;
      drain_entry    <= '0;
      drain_address  <= '0;
      drain_write    <= 1'b0;
      drain_last     <= 1'b0;
      write_enable   <= 1'b0;
      write_last     <= 1'b0;
      passes_drained <= '0;
      drain_finished <= 1'b0;
    end else begin
      drain_write    <= draining && drain_kept;
      drain_last     <= draining && drain_entry == 4'(2 * LANES - 1);
      write_enable   <= drain_write;
      write_last     <= drain_last;
      drain_finished <= write_last;
      drain_entry    <= drain_entry_next;

      if (start && start_ready) begin
        drain_address  <= start_mode == MODE_POWER ? 10'(POWER_PASS * 2 * LANES) : '0;
        passes_drained <= start_mode == MODE_POWER ? 7'(POWER_PASS) : '0;
      end else if (pass_summed) begin
        draining <= 1'b1;
      end else if (draining) begin
        drain_address <= drain_address + 1'b1;
        if (drain_entry == 4'(2 * LANES - 1)) begin
          draining       <= 1'b0;
          passes_drained <= passes_drained + 1'b1;
        end
      end
    end

  // The drain multiplexer is split by pipeline and by four slices of the word, each slice with its own copy of
  // the lane select, reduced to the lane before its register, so that no single select net reaches all 134 bits
  // of the ten sums and no remainder lies in the select: with one copy per pipeline holding the entry count, the
  // select ran 14.4 to 16.1 ns through up to 14 levels of logic on the routed die.
  localparam int SLICES = 4;
  localparam int SLICE_WIDTH = (134 + SLICES - 1) / SLICES;

  logic [2:0]   lane_next;
  logic [133:0] pipe_word [2];
  logic         upper_pipe;

  assign lane_next = drain_entry_next >= 4'(LANES) ? 3'(drain_entry_next - 4'(LANES)) : 3'(drain_entry_next);

  for (genvar pipe = 0; pipe < 2; pipe++) begin : drain_select
    for (genvar slice = 0; slice < SLICES; slice++) begin : slice_select
      localparam int Low   = slice * SLICE_WIDTH;
      localparam int Width = (Low + SLICE_WIDTH > 134) ? 134 - Low : SLICE_WIDTH;

      logic [2:0] lane_select;

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) lane_select <= '0;
        else     lane_select <= lane_next;

      always_ff @(posedge clk)
        pipe_word[pipe][Low +: Width] <= sum_word[pipe * LANES + 32'(lane_select)][Low +: Width];
    end
  end

  assign held = upper_pipe ? pipe_word[1] : pipe_word[0];

  always_ff @(posedge clk) begin
    write_address <= drain_address;
    upper_pipe <= drain_entry >= 4'(LANES);
    write_data <= {held[133:101] + 33'(held[100]), held[99:67], held[66:34] + 33'(held[33]), held[32:0]};
  end

  // write address follows the held values by one cycle
  logic [9:0] write_address_delayed;
  always_ff @(posedge clk) write_address_delayed <= write_address;

  logic [131:0] result_memory [1024];
  logic [131:0] result_word;
  logic [1:0]   result_pending;

  always_ff @(posedge clk)
    if (write_enable) result_memory[write_address_delayed] <= write_data;

  assign result_read_ready = ready;

  always_ff @(posedge clk) begin
    result_word <= result_memory[result_address];
    {result_re, result_im} <= result_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) result_pending <= '0;
    else     result_pending <= {result_pending[0], result_read && result_read_ready};

  assign result_valid = result_pending[1];

endmodule
