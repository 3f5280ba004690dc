// Dual-clock FIFO with Gray-coded pointers and two-flop pointer synchronizers
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_slot,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_overflow,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_underflow
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [DEPTH_LOG2:0] wr_binary, wr_gray, wr_gray_seen;
  logic [DEPTH_LOG2:0] rd_binary, rd_gray, rd_gray_seen;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write side
  // The full flag is registered from the next write pointer and the read pointer seen now, so it can stay up
  // one cycle longer than the pointers require, and the write enable reaches the RAM through one gate. Both
  // candidates of the next pointer are compared, so that the write enable only selects between two results.
  // The Gray pointer one step ahead is a register of its own, to keep the increment out of that compare.
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] wr_gray_step;
  logic [DEPTH_LOG2:0] full_compare;

  assign wr_gray_next = wr_en && !wr_full ? wr_gray_step : wr_gray;
  assign full_compare = {~rd_gray_seen[DEPTH_LOG2 -: 2], rd_gray_seen[DEPTH_LOG2-2:0]};

  // The RAM takes wr_data in every cycle of wr_slot, which must cover wr_en, so that a late wr_en only reaches the
  // pointers. A slot without wr_en writes the word the pointer has not passed yet, which the reader cannot see.
  always_ff @(posedge wr_clk)
    if (wr_slot && !wr_full) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_binary    <= '0;
      wr_gray      <= '0;
      wr_gray_step <= to_gray(1);
      wr_full      <= 1'b0;
      wr_overflow  <= 1'b0;
    end else begin
      wr_overflow  <= wr_en && wr_full;
      wr_full      <= wr_en && !wr_full ? wr_gray_step == full_compare : wr_gray == full_compare;
      wr_gray      <= wr_gray_next;
      if (wr_en && !wr_full) begin
        wr_binary    <= wr_binary + 1'b1;
        wr_gray_step <= to_gray(wr_binary + (DEPTH_LOG2 + 1)'(2));
      end
    end

  sync2 #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_seen)
  );

  // Read side
  assign rd_empty = rd_gray == wr_gray_seen;

  // The read register takes no reset. Its word is valid only in the cycle after a read.
  always_ff @(posedge rd_clk)
    if (rd_en && !rd_empty) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_binary    <= '0;
      rd_gray      <= '0;
      rd_underflow <= 1'b0;
    end else begin
      rd_underflow <= rd_en && rd_empty;
      if (rd_en && !rd_empty) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray   <= to_gray(rd_binary + 1'b1);
      end
    end

`ifndef SYNTHESIS
  // The pointers cross bit by bit through two-flop synchronizers, so every step must change one Gray bit only
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (!wr_rst) begin
      assert (wr_gray_step == to_gray(wr_binary + 1'b1))
        else $error("async_fifo: Gray step %b at write pointer %0d", wr_gray_step, wr_binary);
      if (wr_en && !wr_full)
        assert ($countones(to_gray(wr_binary + 1'b1) ^ wr_gray) == 1)
          else $error("async_fifo: write pointer step changes %0d Gray bits", $countones(to_gray(wr_binary + 1'b1) ^ wr_gray));
    end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (!rd_rst && rd_en && !rd_empty)
      assert ($countones(to_gray(rd_binary + 1'b1) ^ rd_gray) == 1)
        else $error("async_fifo: read pointer step changes %0d Gray bits", $countones(to_gray(rd_binary + 1'b1) ^ rd_gray));
`endif

  sync2 #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_seen)
  );

endmodule
