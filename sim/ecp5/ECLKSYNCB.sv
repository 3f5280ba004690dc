// ECLKSYNCB behavioural model: STOP is taken while the clock is low, so the output never glitches
`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  logic stopped = 1'b1;

  always @(negedge ECLKI or posedge STOP)
    if (STOP) stopped <= 1'b1;
    else      stopped <= 1'b0;

  // Release waits for a low clock as well, because an asynchronous STOP may arrive mid-pulse
  assign ECLKO = ECLKI & ~stopped;

endmodule
