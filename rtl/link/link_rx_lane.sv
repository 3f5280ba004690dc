// One receive lane: input delay, 1:4 gearing, bit and nibble delay, frame register, activity check
module link_rx_lane #(
  parameter logic [15:0] TRAINING = 16'h0000
) (
  input  logic        pad,
  input  logic        eclk,
  input  logic        sclk,
  input  logic        rst,

  input  logic        delay_load_n,
  input  logic        delay_move,
  input  logic [1:0]  bit_delay,
  input  logic [1:0]  nibble_delay,

  output logic [15:0] frame,
  output logic        frame_training,
  output logic        training_early,
  output logic        repeat_error,
  output logic        stuck
);

  logic       delayed;
  logic [3:0] raw;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
    .A(pad), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
  );

  // Q0 is the earliest bit, which goes to the MSB to keep the frame MSB first
  IDDRX2F gearing (
    .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
    .Q3(raw[0]), .Q2(raw[1]), .Q1(raw[2]), .Q0(raw[3])
  );

  // Bit delay
  // The gearing registers its outputs on sclk, so the window takes them directly. The cycle saved here is spent
  // after the frame register, where it gives the training flag a register of its own one cycle ahead of the frame.
  logic [2:0] previous;
  logic [6:0] window;
  logic [3:0] aligned;

  always_ff @(posedge sclk or posedge rst)
    if (rst) previous <= '0;
    else     previous <= raw[2:0];

  assign window  = {previous, raw};
  assign aligned = window[3'(bit_delay) +: 4];

  // Nibble delay
  // The line is loaded at the stage that gives the wanted delay and read at its end, and direct registers the
  // choice of the undelayed nibble, so the nibble is one gate of three inputs after the bit delay. For up to three
  // cycles after nibble_delay changes the nibble may still come from the old delay. The alignment never looks at
  // a lane that soon after setting it (eight cycles or more).
  logic [3:0] stage [3];
  logic       direct;
  logic [3:0] nibble;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      for (int i = 0; i < 3; i++) stage[i] <= '0;
      direct <= 1'b1;
    end else begin
      stage[2] <= aligned;
      stage[1] <= nibble_delay == 2'd2 ? aligned : stage[2];
      stage[0] <= nibble_delay == 2'd1 ? aligned : stage[1];
      direct   <= nibble_delay == 2'd0;
    end

  assign nibble = direct ? aligned : stage[0];

  // Frame register and training match
  // early is the frame one cycle ahead of the frame output. Its training match is registered in two parts, the
  // newest nibble and the twelve bits before it, so that the nibble passes a single compare, and training_early
  // is their AND. The repeat error compares the newest nibble with the one four nibbles before it (oldest) once
  // both are registered. The frame, its training flag and the repeat error leave at the same cycle as with a
  // registered gearing output.
  logic [15:0] early;
  logic [3:0]  oldest;
  logic        nibble_match;
  logic        older_match;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      early          <= '0;
      oldest         <= '0;
      nibble_match   <= 1'b0;
      older_match    <= 1'b0;
      frame_training <= 1'b0;
      repeat_error   <= 1'b0;
    end else begin
      early          <= {early[11:0], nibble};
      oldest         <= early[15:12];
      nibble_match   <= nibble == TRAINING[3:0];
      older_match    <= early[11:0] == TRAINING[15:4];
      frame_training <= training_early;
      repeat_error   <= early[3:0] != oldest;
    end

  assign training_early = nibble_match && older_match;
  assign frame          = {oldest, early[15:4]};

`ifndef SYNTHESIS
  // The registered flags against the compares they replace, and the nibble against a plain delay line once
  // nibble_delay has held for the length of the line
  logic [15:0] frame_last;
  logic        checked;
  logic [3:0]  line [3];
  logic [1:0]  delay_seen;
  logic [1:0]  steady;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      frame_last <= '0;
      checked    <= 1'b0;
      for (int i = 0; i < 3; i++) line[i] <= '0;
      delay_seen <= '0;
      steady     <= '0;
    end else begin
      frame_last <= frame;
      checked    <= 1'b1;
      line[0]    <= aligned;
      line[1]    <= line[0];
      line[2]    <= line[1];
      delay_seen <= nibble_delay;
      if (nibble_delay != delay_seen) steady <= '0;
      else if (steady != 2'd3)        steady <= steady + 1'b1;
      if (steady >= 2'd2 && nibble_delay == delay_seen)
        assert (nibble == (nibble_delay == 2'd0 ? aligned : line[nibble_delay - 2'd1]))
          else $error("link_rx_lane: nibble %h at nibble delay %0d", nibble, nibble_delay);
      if (checked) begin
        assert (nibble_match == (early[3:0] == TRAINING[3:0]) && older_match == (early[15:4] == TRAINING[15:4]))
          else $error("link_rx_lane: training match %b%b for early %h", older_match, nibble_match, early);
        assert (training_early == (early == TRAINING))
          else $error("link_rx_lane: training_early %b for early %h", training_early, early);
        assert (frame_training == (frame == TRAINING))
          else $error("link_rx_lane: frame_training %b for frame %h", frame_training, frame);
        assert (repeat_error == (frame[3:0] != frame_last[15:12]))
          else $error("link_rx_lane: repeat_error %b for frame %h after %h", repeat_error, frame, frame_last);
      end
    end
`endif

  // Activity: a transition within every 64 nibbles, which is 16 frames
  logic [6:0] quiet;
  logic [4:0] recent;

  assign recent = {previous[0], raw};

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      quiet <= '0;
      stuck <= 1'b0;
    end else begin
      if (recent != 5'b00000 && recent != 5'b11111) quiet <= '0;
      else if (!quiet[6])                            quiet <= quiet + 1'b1;
      stuck <= quiet[6];
    end

endmodule
