// Register bus crossing into another clock domain by a four-phase request and acknowledge handshake.
// The request fields are held in the source register while req is high and the response is held in the
// destination register from ack until the next answer, so both are stable whenever the other side samples them.
// The source refuses and aborts accesses while the destination domain is in reset, which it sees through
// dst_in_reset.
module bus_crossing #(
  parameter int ADDR_WIDTH = 24
) (
  input  logic                  src_clk,
  input  logic                  src_rst,
  input  logic                  src_valid,
  input  logic                  src_write,
  input  logic [ADDR_WIDTH-1:0] src_addr,
  input  logic [31:0]           src_wdata,
  output logic                  src_done,
  output logic                  src_refused,
  output logic [31:0]           src_rdata,

  input  logic                  dst_clk,
  input  logic                  dst_rst,
  output logic                  dst_valid,
  output logic                  dst_write,
  output logic [ADDR_WIDTH-1:0] dst_addr,
  output logic [31:0]           dst_wdata,
  input  logic                  dst_ready,
  input  logic [31:0]           dst_rdata
);

  logic                  req;
  logic                  ack;
  logic                  ack_seen;
  logic                  req_seen;
  logic                  dst_in_reset;
  logic                  busy;
  logic                  offered;
  logic                  dst_busy;
  logic                  write_hold;
  logic [ADDR_WIDTH-1:0] addr_hold;
  logic [31:0]           wdata_hold;
  logic [31:0]           rdata_hold;

  // The destination reset is a level here, synchronized like any other.
  /* verilator lint_off SYNCASYNCNET */
  sync2 #(.RESET_VALUE(1'b1)) reset_seen (.clk(src_clk), .rst(src_rst), .d(dst_rst), .q(dst_in_reset));
  /* verilator lint_on SYNCASYNCNET */
  sync2 ack_sync (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));
  sync2 req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

  // source side
  assign busy = req || ack_seen;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      req         <= 1'b0;
      src_done    <= 1'b0;
      src_refused <= 1'b0;
    end else begin
      src_done    <= 1'b0;
      src_refused <= 1'b0;
      if (req) begin
        if (dst_in_reset) begin
          req         <= 1'b0;
          src_refused <= 1'b1;
        end else if (ack_seen) begin
          req       <= 1'b0;
          src_done  <= 1'b1;
        end
      end else if (offered) begin
        if (dst_in_reset) src_refused <= 1'b1;
        else              req         <= 1'b1;
      end
    end

  assign offered = src_valid && !busy && !src_done && !src_refused;

  // The held access and its answer have no reset; they are read only with req and src_done.
  initial begin
    write_hold = 1'b0;
    addr_hold  = '0;
    wdata_hold = '0;
    src_rdata  = '0;
  end

  always_ff @(posedge src_clk) begin
    if (req && !dst_in_reset && ack_seen) src_rdata <= rdata_hold;
    if (offered && !dst_in_reset) begin
      write_hold <= src_write;
      addr_hold  <= src_addr;
      wdata_hold <= src_wdata;
    end
  end

  // destination side
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      ack      <= 1'b0;
      dst_busy <= 1'b0;
    end else if (!req_seen) begin
      ack      <= 1'b0;
      dst_busy <= 1'b0;
    end else if (!ack && !dst_busy) begin
      dst_busy <= 1'b1;
    end else if (dst_busy && dst_ready) begin
      dst_busy <= 1'b0;
      ack      <= 1'b1;
    end

  // The answer has no reset either: a destination reset just after ack can reach the source after the
  // synchronized ack, which then takes the answer as it was given.
  initial rdata_hold = '0;

  always_ff @(posedge dst_clk)
    if (req_seen && dst_busy && dst_ready) rdata_hold <= dst_rdata;

  assign dst_valid = dst_busy;
  assign dst_write = write_hold;
  assign dst_addr  = addr_hold;
  assign dst_wdata = wdata_hold;

endmodule
