// PA protection. In the sample domain a fault (baseband link not aligned, DAC link not ready, a TX hold from the
// control side, the watchdog) mutes the DAC samples and drops both PA enables in the next cycle. Once every fault
// has cleared, the samples stay zero for 100 us, and then the mute lifts and the PA enables follow the host's
// request again. An oscillator watchdog clears the PA enable flops asynchronously when the reference, the sample
// clock or the PLL lock goes away, because then the sample-domain logic cannot be trusted to do it.
module protection #(
  parameter int HOLD_CYCLES = 9216,
  parameter int WATCHDOG_LIMIT = 15
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       bb_aligned,
  input  logic       frame_aligned,
  input  logic       ref_rise,
  input  logic       dac_aligned,
  input  logic       dac_training,
  input  logic       tx_hold,
  input  logic [1:0] pa_request,
  output logic       mute,
  output logic [1:0] pa_en,
  output logic [1:0] state,
  output logic       mute_event,
  output logic       tx_hold_ack,

  input  logic       osc_clk,
  input  logic       osc_rst,
  input  logic       pll_lock,
  output logic       watchdog_trip
);

  localparam logic [1:0] Muted   = 2'd0;
  localparam logic [1:0] Holding = 2'd1;
  localparam logic [1:0] Running = 2'd2;

  logic        dac_aligned_sync;
  logic        dac_training_sync;
  logic        tx_hold_sync;
  logic [1:0]  request_sync;
  logic        trip_sync;
  logic        pa_rst;
  logic        fault;
  logic [13:0] hold_count;
  logic        ref_toggle;
  logic        ref_half;
  logic [3:0]  sample_divider;

  // sample-domain inputs
  sync2 aligned_s  (.clk(clk), .rst(rst), .d(dac_aligned),  .q(dac_aligned_sync));
  sync2 #(.RESET_VALUE(1'b1)) training_s (.clk(clk), .rst(rst), .d(dac_training), .q(dac_training_sync));
  sync2 #(.RESET_VALUE(1'b1)) hold_s     (.clk(clk), .rst(rst), .d(tx_hold),      .q(tx_hold_sync));
  sync2 #(.WIDTH(2)) request_s (.clk(clk), .rst(rst), .d(pa_request), .q(request_sync));
  sync2 #(.RESET_VALUE(1'b1)) trip_s     (.clk(clk), .rst(rst), .d(watchdog_trip), .q(trip_sync));

  assign fault = !bb_aligned || !frame_aligned || !dac_aligned_sync || dac_training_sync || tx_hold_sync
                 || trip_sync;

  // mute and hold
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= Muted;
      hold_count <= '0;
    end else begin
      if (fault) begin
        state      <= Muted;
        hold_count <= '0;
      end else if (state == Muted) begin
        state <= Holding;
      end else if (state == Holding) begin
        hold_count <= hold_count + 1'b1;
        if (hold_count == 14'(HOLD_CYCLES - 1)) state <= Running;
      end
    end

  // The mute event has no reset, so that a reset in the cycle after it cannot clear it before the alarm gathering
  // has taken it. In reset the state is Muted, so it falls at the next edge.
  initial mute_event = 1'b0;

  always_ff @(posedge clk)
    mute_event <= fault && state != Muted;

  // The mute leaves from a flop, because the DAC link that takes it is across the die from the receiver
  always_ff @(posedge clk or posedge rst)
    if (rst) mute <= 1'b1;
    else     mute <= fault || state != Running;

  assign tx_hold_ack = tx_hold_sync && state == Muted && pa_en == 2'b00;

  // PA enables
  // The watchdog trip clears these flops without a clock, and their release waits for the sample clock.
  reset_sync pa_reset (.clk(clk), .rst_in(rst || watchdog_trip), .rst_out(pa_rst));

  always_ff @(posedge clk or posedge pa_rst)
    if (pa_rst) pa_en <= 2'b00;
    else        pa_en <= (fault || state != Running) ? 2'b00 : request_sync;

  // activity toggles for the watchdog
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ref_toggle     <= 1'b0;
      ref_half       <= 1'b0;
      sample_divider <= '0;
    end else begin
      sample_divider <= sample_divider + 1'b1;
      if (ref_rise) begin
        ref_half <= !ref_half;
        if (ref_half) ref_toggle <= !ref_toggle;
      end
    end

  // oscillator watchdog
  logic       ref_osc;
  logic       ref_osc_last;
  logic       sample_osc;
  logic       sample_osc_last;
  logic       lock_osc;
  logic [4:0] ref_idle;
  logic [4:0] sample_idle;

  sync2 ref_w    (.clk(osc_clk), .rst(osc_rst), .d(ref_toggle),        .q(ref_osc));
  sync2 sample_w (.clk(osc_clk), .rst(osc_rst), .d(sample_divider[3]), .q(sample_osc));
  sync2 lock_w   (.clk(osc_clk), .rst(osc_rst), .d(pll_lock),          .q(lock_osc));

  always_ff @(posedge osc_clk or posedge osc_rst)
    if (osc_rst) begin
      ref_osc_last    <= 1'b0;
      sample_osc_last <= 1'b0;
      ref_idle        <= '0;
      sample_idle     <= '0;
      watchdog_trip   <= 1'b1;
    end else begin
      ref_osc_last    <= ref_osc;
      sample_osc_last <= sample_osc;
      if (ref_osc != ref_osc_last)               ref_idle <= '0;
      else if (ref_idle != 5'(WATCHDOG_LIMIT))   ref_idle <= ref_idle + 1'b1;
      if (sample_osc != sample_osc_last)             sample_idle <= '0;
      else if (sample_idle != 5'(WATCHDOG_LIMIT))    sample_idle <= sample_idle + 1'b1;
      watchdog_trip <= !lock_osc || ref_idle == 5'(WATCHDOG_LIMIT) || sample_idle == 5'(WATCHDOG_LIMIT);
    end

endmodule
