// One link's copy of the frame counter, advanced by a flag registered beside it
module frame_phase_copy (
  input  logic       clk,
  input  logic       rst,
  input  logic       advance_next,
  output logic [1:0] phase
);

  logic advance;

  // keep: the three copies are identical and must not be merged back into one
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      advance <= 1'b0;
      phase   <= '0;
    end else begin
      advance <= advance_next;
      phase   <= !advance ? 2'd0 : phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end

endmodule
