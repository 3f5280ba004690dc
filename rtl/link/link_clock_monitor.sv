// Forwarded-clock activity check and divider restart, in the sample domain.
// The link domain toggles a free-running bit that we watch through a two-flop synchronizer; eight
// sample cycles without a change count as a lost clock and hold the link domain in reset at once.
// Once the clock has been steady for 64 cycles we stop the edge clock, pulse CLKDIVF's reset and
// restart it, so the divider phase is picked afresh before the link domain leaves reset.
module link_clock_monitor (
  input  logic sample_clk,
  input  logic sample_rst,
  input  logic reset_request,
  input  logic beat,
  output logic eclk_stop,
  output logic divider_rst,
  output logic hold,
  output logic lost
);

  typedef enum logic [1:0] {WAIT_CLOCK, RESTART, RUNNING} state_t;

  state_t     state;
  logic       beat_seen;
  logic       beat_last;
  logic       request_seen;
  logic [3:0] quiet;
  logic [6:0] steady;
  logic [4:0] step;

  sync2 beat_sync (.clk(sample_clk), .rst(sample_rst), .d(beat), .q(beat_seen));

  sync2 #(.RESET_VALUE(1'b1)) request_sync (
    .clk(sample_clk), .rst(sample_rst), .d(reset_request), .q(request_seen)
  );

  always_ff @(posedge sample_clk or posedge sample_rst)
    if (sample_rst) begin
      state       <= WAIT_CLOCK;
      beat_last   <= 1'b0;
      quiet       <= '0;
      steady      <= '0;
      step        <= '0;
      eclk_stop   <= 1'b0;
      divider_rst <= 1'b0;
      hold        <= 1'b1;
      lost        <= 1'b0;
    end else begin
      beat_last <= beat_seen;
      lost      <= 1'b0;

      if (beat_seen != beat_last) quiet <= '0;
      else if (!quiet[3])         quiet <= quiet + 1'b1;

      case (state)
        WAIT_CLOCK: begin
          hold <= 1'b1;
          if (quiet[3] || request_seen) steady <= '0;
          else if (!steady[6])          steady <= steady + 1'b1;
          if (steady[6]) begin
            step  <= '0;
            state <= RESTART;
          end
        end

        // Stop, reset the divider, release it, restart the edge clock, then let the clock settle
        RESTART: begin
          step        <= step + 1'b1;
          eclk_stop   <= step < 5'd12;
          divider_rst <= step >= 5'd4 && step < 5'd8;
          quiet       <= '0;
          if (step == 5'd31) state <= RUNNING;
        end

        RUNNING: begin
          hold <= 1'b0;
          if (quiet[3] || request_seen) begin
            lost   <= quiet[3];
            hold   <= 1'b1;
            steady <= '0;
            state  <= WAIT_CLOCK;
          end
        end

        default: state <= WAIT_CLOCK;
      endcase
    end

endmodule
