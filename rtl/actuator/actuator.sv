// Generalized memory polynomial actuator of one antenna.
// Each of the eight branches multiplies the sample delayed by its signal lag with
// the gain that its own table holds for the magnitude index delayed by its
// envelope lag. The branch products are summed exactly, rounded once and
// saturated to 16 bits, 21 clk cycles after the sample is presented on x. The
// table banks swap on one sample for every branch, following the adaptation
// domain's bank level, and table writes are accepted only into the idle bank.
// While the meter interleaves, a sample presented with interleave high takes
// the other bank, and table writes are refused.
// The datapath has no reset. A mark per delay line position tells whether it
// holds a sample taken since the reset, and unmarked samples enter the branches
// as zero, so the output is the same as with a cleared pipeline.
module actuator (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] x,
  input  logic        mute,
  input  logic [2:0]  signal_lag   [8],
  input  logic [2:0]  envelope_lag [8],
  input  logic        bank_level,
  input  logic        interleave,
  output logic [31:0] y,
  output logic        bank_valid,
  output logic        bank_in_use,

  input  logic        table_clk,
  input  logic        table_rst,
  input  logic        table_lock,
  input  logic        table_we,
  input  logic [2:0]  table_branch,
  input  logic [8:0]  table_index,
  input  logic [35:0] table_data,
  output logic        table_refused,
  input  logic        table_read,
  input  logic        table_read_bank,
  output logic [35:0] table_read_data
);

  localparam int BRANCHES    = 8;
  localparam int INDEX_DELAY = 10;
  localparam int TAP_OFFSET  = INDEX_DELAY + 1;
  localparam int LINE_LENGTH = TAP_OFFSET + 8;

  // local reset
  // A copy of rst, asserted with it and released one edge later. The sample taken on that edge is marked on the
  // next one like any other, so it still counts. keep stops yosys from merging the copies of both actuators, and
  // the power-up value, which is also the flop's set value, keeps y known from the first edge.
  /* verilator lint_off PROCASSINIT */
  logic local_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) local_rst <= 1'b1;
    else     local_rst <= 1'b0;

  // sample delay line and its marks
  logic [31:0]            sample_line [LINE_LENGTH];
  logic [7:1]             marked;

  always_ff @(posedge clk)
    for (int k = 0; k < LINE_LENGTH; k++)
      if (k == 0) sample_line[k] <= x;
      else        sample_line[k] <= sample_line[k-1];

  always_ff @(posedge clk)
    if (local_rst) marked <= '0;
    else           marked <= {marked[6:1], 1'b1};

  // magnitude index and its delay line
  // index_line[k] belongs to the sample at sample_line[INDEX_DELAY + k]. The CORDIC runs without reset,
  // because the branches mask the index of an unmarked sample.
  // index_early is index_line[0] one cycle ahead, for the branches' index registers.
  logic [8:0] index_line [8];
  logic [8:0] index_delayed [1:7];
  logic [8:0] index_early;

  mag_index magnitude (
    .clk   (clk),
    .rst   (1'b0),
    .in_i  (sample_line[0][31:16]),
    .in_q  (sample_line[0][15:0]),
    .index (index_line[0]),
    .index_early (index_early)
  );

  always_ff @(posedge clk)
    for (int k = 1; k < 8; k++)
      index_delayed[k] <= index_line[k-1];

  for (genvar k = 1; k < 8; k++) begin : index_taps
    assign index_line[k] = index_delayed[k];
  end

  // bank level crossing
  // The level has no reset in this domain. A reset to bank 0 here would leave
  // the writer loading the bank that is still being read.
  logic       bank_sync;
  logic       bank;
  logic [1:0] settle;

  sync2_noreset bank_crossing (.clk(clk), .d(bank_level), .q(bank_sync));

  always_ff @(posedge clk)
    bank <= bank_sync;

  // interleave
  // The other-bank flag of a sample follows it down to the table read, so every branch reads one bank for each
  // output sample. The bank select equals bank whenever no interleave runs.
  // Each branch registers bank_next as its own copy of the bank select.
  logic [9:0] other_line;
  logic       bank_next;

  always_ff @(posedge clk)
    if (local_rst) other_line <= '0;
    else           other_line <= {other_line[8:0], interleave};

  assign bank_next = bank_sync ^ other_line[9];

  // Two counts after the local release are three sample cycles after rst, as before the copy
  always_ff @(posedge clk)
    if (local_rst)       settle <= '0;
    else if (!settle[1]) settle <= settle + 2'd1;

  assign bank_valid  = settle[1];
  assign bank_in_use = bank;

  // table write port
  logic        in_use_seen;
  logic        level_last;
  logic [3:0]  hold;
  logic        writable;
  logic        write_enable;
  logic [2:0]  write_branch;
  logic [9:0]  write_address;
  logic [35:0] write_data;

  sync2_noreset in_use_crossing (.clk(table_clk), .d(bank), .q(in_use_seen));

  // Writes wait 8 table_clk cycles after any level change (and after reset), so
  // a stale in-use report from before the change can never open the port.
  always_ff @(posedge table_clk)
    if (table_rst) begin
      level_last <= bank_level;
      hold       <= 4'd8;
    end else begin
      level_last <= bank_level;
      if (bank_level != level_last) hold <= 4'd8;
      else if (hold != 0)           hold <= hold - 4'd1;
    end

  assign writable = hold == 0 && bank_level == level_last && in_use_seen == bank_level;

  always_ff @(posedge table_clk)
    if (table_rst) begin
      write_enable  <= 1'b0;
      table_refused <= 1'b0;
    end else begin
      write_enable  <= table_we && writable && !table_lock;
      table_refused <= table_we && !(writable && !table_lock);
    end

  always_ff @(posedge table_clk) begin
    write_branch  <= table_branch;
    write_address <= {!bank_level, table_index};
    write_data    <= table_data;
  end

  // table readback, three table_clk cycles from the request to table_read_data
  logic [2:0]  read_branch, read_branch_held;
  logic [9:0]  read_address;
  logic [9:0]  port_address;
  logic [35:0] branch_q [BRANCHES];

  always_ff @(posedge table_clk) begin
    if (table_read) begin
      read_branch  <= table_branch;
      read_address <= {table_read_bank, table_index};
    end
    read_branch_held <= read_branch;
    table_read_data  <= branch_q[read_branch_held];
  end

  assign port_address = write_enable ? write_address : read_address;

  // branches
  logic signed [34:0] branch_re [BRANCHES];
  logic signed [34:0] branch_im [BRANCHES];

  // Candidate taps, indexed by the lag alone so that no adder lies in the select
  logic [31:0] tap_candidate_ahead [8];

  always_comb
    for (int k = 0; k < 8; k++) tap_candidate_ahead[k] = sample_line[TAP_OFFSET - 1 + k];

  // The index of a branch is selected one cycle ahead, from index_early and index_line, with the marks one
  // position earlier, and registered in the branch next to its table. The table's read address then comes
  // from that register alone, as the tap does; the routed die had the shared index line and the select logic
  // in front of the table's address pins. The output is the same as when the select fed the address.
  logic [8:0] index_ahead [8];

  always_comb begin
    index_ahead[0] = index_early;
    for (int k = 1; k < 8; k++) index_ahead[k] = index_line[k-1];
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : branch
    logic [31:0] tap;
    logic [31:0] tap_ahead;
    logic        tap_ahead_marked;
    logic [7:0]  tap_marked_ahead;
    logic [8:0]  index_select;
    logic        write_here;
    logic [7:0]  index_marked_early;
    logic        index_marked;

    // Each branch keeps its own copy of the marks, so that one shared mark register does not reach all eight
    // tables on the routed die.
    logic [LINE_LENGTH-1:1] marked_here;

    (* keep *) always_ff @(posedge clk)
      if (local_rst) marked_here <= '0;
      else           marked_here <= {marked_here[LINE_LENGTH-2:1], 1'b1};

    // The index taken ahead in the cycle of a reset can come from a marked position, but every tap is unmarked
    // in the next cycle, so its product is zero and the output is the same.
    always_comb
      for (int k = 0; k < 8; k++) begin
        tap_marked_ahead[k]   = marked_here[TAP_OFFSET - 1 + k];
        index_marked_early[k] = marked_here[INDEX_DELAY - 2 + k];
      end

    // Each branch keeps its own lags, so the select nets stay inside the branch, and keeps them in several
    // copies, each selecting one slice of the tap or the index. On the routed die a single copy fanned out to
    // every select LUT of its branch and ran up to 10.2 ns of routing to them. The copies are registered in
    // blocks of their own with keep, because yosys merges equal flops of one block. The copies take the lags
    // from one register per branch and lag (lag_held), which also gives the index's mark its lag one cycle ahead:
    // the configuration's own register lies at its crossing, 12.96 ns away from a branch on the routed die. A
    // lag change takes effect two samples after it arrives.
    logic [2:0] signal_lag_held;
    logic [2:0] envelope_lag_held;

    (* keep *) always_ff @(posedge clk) signal_lag_held <= signal_lag[b];
    (* keep *) always_ff @(posedge clk) envelope_lag_held <= envelope_lag[b];

    for (genvar slice = 0; slice < 4; slice++) begin : signal_copy
      logic [2:0] lag;

      (* keep *) always_ff @(posedge clk) lag <= signal_lag_held;
    end

    for (genvar slice = 0; slice < 2; slice++) begin : envelope_copy
      logic [2:0] lag;

      (* keep *) always_ff @(posedge clk) lag <= envelope_lag_held;
    end

    // The tap is selected one cycle ahead, from the line one position earlier, and registered in the branch with
    // its mark, so that the lag's select nets and the shared line end at this register and the branch's tap
    // register takes it from here. The mark taken ahead is cleared in a cycle of local_rst, as marked_here is, so
    // it equals the mark that the same position of the line has in the next cycle. The tap follows a signal lag
    // change one sample later than the envelope lag, three samples after the lag arrives.
    always_ff @(posedge clk) begin
      tap_ahead[7:0]   <= tap_candidate_ahead[signal_copy[0].lag][7:0];
      tap_ahead[15:8]  <= tap_candidate_ahead[signal_copy[1].lag][15:8];
      tap_ahead[23:16] <= tap_candidate_ahead[signal_copy[2].lag][23:16];
      tap_ahead[31:24] <= tap_candidate_ahead[signal_copy[3].lag][31:24];
      tap_ahead_marked <= tap_marked_ahead[signal_copy[0].lag] && !local_rst;
    end

    assign tap          = tap_ahead_marked ? tap_ahead : '0;
    // The index's mark is registered one cycle earlier still, from the held lag that its copies take next and
    // the marks one more position back, cleared in a cycle of local_rst as marked_here is. It equals marked_here
    // at INDEX_DELAY - 1 + lag in the next cycle, and it alone drives the index register's clear: selected in
    // this cycle by a lag copy, the clear ran 8.70 to 10.28 ns from the copy through its select LUTs.
    (* keep *) always_ff @(posedge clk)
      index_marked <= index_marked_early[envelope_lag_held] && !local_rst;

    assign index_select = index_marked
                          ? {index_ahead[envelope_copy[1].lag][8:5], index_ahead[envelope_copy[0].lag][4:0]} : '0;
    assign write_here   = write_enable && write_branch == 3'(b);

    actuator_branch #(.PASS_THROUGH(b == 0)) lane (
      .clk           (clk),
      .bank_next     (bank_next),
      .index_next    (index_select),
      .sample_i      (tap[31:16]),
      .sample_q      (tap[15:0]),
      .product_re    (branch_re[b]),
      .product_im    (branch_im[b]),
      .table_clk     (table_clk),
      .table_we      (write_here),
      .table_address (port_address),
      .table_data    (write_data),
      .table_q       (branch_q[b])
    );
  end

  // adder tree
  logic signed [35:0] sum4_re [4];
  logic signed [35:0] sum4_im [4];
  logic signed [36:0] sum2_re [2];
  logic signed [36:0] sum2_im [2];
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sum4_re[k] <= 36'(branch_re[2*k]) + 36'(branch_re[2*k+1]);
      sum4_im[k] <= 36'(branch_im[2*k]) + 36'(branch_im[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      sum2_re[k] <= 37'(sum4_re[2*k]) + 37'(sum4_re[2*k+1]);
      sum2_im[k] <= 37'(sum4_im[2*k]) + 37'(sum4_im[2*k+1]);
    end
    sum_re <= 38'(sum2_re[0]) + 38'(sum2_re[1]);
    sum_im <= 38'(sum2_im[0]) + 38'(sum2_im[1]);
  end

  // round, saturate, mute
  logic signed [22:0] rounded_re;
  logic signed [22:0] rounded_im;

  always_ff @(posedge clk) begin
    rounded_re <= 23'((sum_re + 38'sd16384) >>> 15);
    rounded_im <= 23'((sum_im + 38'sd16384) >>> 15);
  end

  function automatic logic [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767)       return 16'h7fff;
    else if (value < -23'sd32768) return 16'h8000;
    else                          return value[15:0];
  endfunction

  // Eight stages lie between the tap registers and y, so y is held at zero until position 7 is marked and
  // nothing taken before the reset can reach it.
  always_ff @(posedge clk)
    if (local_rst || mute || !bank_valid || !marked[7]) y <= '0;
    else                                                 y <= {saturate(rounded_re), saturate(rounded_im)};

endmodule
