// DELAYF behavioural model: a transport delay line of 128 taps of 25 ps
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // LOADN low loads DEL_VALUE (zero for the other modes). Each rising MOVE steps one tap, up with
  // DIRECTION low and down with DIRECTION high. CFLAG is set while the next step would pass either end.

  localparam int  TAPS   = 128;
  localparam int  TAP_PS = 25;
  localparam int  LOAD   = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

  int     tap = LOAD;
  logic   out = 1'b0;
  longint due [$];
  logic   level [$];
  event   change;

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)                          tap = LOAD;
    else if (!DIRECTION && tap < TAPS-1) tap = tap + 1;
    else if (DIRECTION && tap > 0)       tap = tap - 1;

  // Keep the events in order when the tap is lowered while edges are in flight
  always @(A) begin
    longint when;
    when = $time + tap * TAP_PS;
    if (due.size() > 0 && when < due[due.size()-1]) when = due[due.size()-1];
    due.push_back(when);
    level.push_back(A);
    ->change;
  end

  initial forever begin
    if (due.size() == 0) @(change);
    else begin
      /* verilator lint_off ZERODLY */
      if (due[0] > $time) #(due[0] - $time);
      /* verilator lint_on ZERODLY */
      out = level.pop_front();
      void'(due.pop_front());
    end
  end

  assign Z     = out;
  assign CFLAG = DIRECTION ? tap == 0 : tap == TAPS - 1;

endmodule
