// Event vector crossing. Events of any length are gathered in the source domain and handed over by a
// four-phase handshake, arriving as one-cycle pulses in the destination domain. An event that is still high
// after a hand-over is sent again, so a level keeps arriving as a train of pulses.
module event_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_event,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_event
);

  logic             req;
  logic             ack;
  logic             ack_seen;
  logic             req_seen;
  logic             req_last;
  logic [WIDTH-1:0] gather;
  logic [WIDTH-1:0] hold;
  logic [WIDTH-1:0] event_in;

  // The source side has no reset, so that events gathered or in a hand-over when the source domain is reset
  // still arrive. Every source is in reset with its domain and raises no event while the reset lasts.
  initial begin
    req      = 1'b0;
    gather   = '0;
    hold     = '0;
    event_in = '0;
  end

  sync2_noreset ack_sync (.clk(src_clk), .d(ack), .q(ack_seen));
  sync2 req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

  // source side
  // Events come from units across the die, so each is registered on arrival, ahead of the gather logic.
  always_ff @(posedge src_clk)
    event_in <= src_event;

  always_ff @(posedge src_clk)
    if (!req && !ack_seen && (gather | event_in) != '0) begin
      req    <= 1'b1;
      hold   <= gather | event_in;
      gather <= '0;
    end else begin
      gather <= gather | event_in;
      if (req && ack_seen) req <= 1'b0;
    end

  // destination side
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      ack       <= 1'b0;
      req_last  <= 1'b0;
      dst_event <= '0;
    end else begin
      req_last  <= req_seen;
      ack       <= req_seen;
      dst_event <= (req_seen && !req_last) ? hold : '0;
    end

endmodule
