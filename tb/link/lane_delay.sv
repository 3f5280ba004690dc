// Transport delay with random jitter for one testbench lane
`timescale 1ps/1ps
module lane_delay (
  input  logic   a,
  input  longint delay,
  input  int     jitter,
  input  logic   two_point,
  output logic   z
);

  longint due [$];
  logic   level [$];
  event   change;

  initial z = 1'b0;

  always @(a) begin
    longint when;
    when = $time + delay;
    // Two-point jitter moves every edge by exactly the jitter either way, so a few edges already close the eye
    // by twice the jitter, where uniform jitter would need many more to reach its ends
    if (jitter > 0 && two_point) when += $urandom % 2 == 0 ? -longint'(jitter) : longint'(jitter);
    else if (jitter > 0)         when += longint'($urandom % (2 * jitter + 1)) - jitter;
    if (due.size() > 0 && when <= due[due.size()-1]) when = due[due.size()-1] + 1;
    due.push_back(when);
    level.push_back(a);
    ->change;
  end

  initial forever begin
    if (due.size() == 0) @(change);
    else begin
      if (due[0] > $time) #(due[0] - $time);
      z = level.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
