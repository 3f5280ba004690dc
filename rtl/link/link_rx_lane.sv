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
  logic [3:0] input_word;
  logic [2:0] previous;
  logic [6:0] window;
  logic [3:0] aligned;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      input_word <= '0;
      previous   <= '0;
    end else begin
      input_word <= raw;
      previous   <= input_word[2:0];
    end

  assign window  = {previous, input_word};
  assign aligned = window[3'(bit_delay) +: 4];

  // Nibble delay
  logic [3:0] delay_line [3];
  logic [3:0] nibble;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      for (int i = 0; i < 3; i++) delay_line[i] <= '0;
    end else begin
      delay_line[0] <= aligned;
      delay_line[1] <= delay_line[0];
      delay_line[2] <= delay_line[1];
    end

  always_comb
    case (nibble_delay)
      2'd0:    nibble = aligned;
      2'd1:    nibble = delay_line[0];
      2'd2:    nibble = delay_line[1];
      default: nibble = delay_line[2];
    endcase

  // Frame register and training match
  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      frame          <= '0;
      frame_training <= 1'b0;
      repeat_error   <= 1'b0;
    end else begin
      frame          <= {frame[11:0], nibble};
      frame_training <= {frame[11:0], nibble} == TRAINING;
      repeat_error   <= nibble != frame[15:12];
    end

  // Activity: a transition within every 64 nibbles, which is 16 frames
  logic [6:0] quiet;
  logic [4:0] recent;

  assign recent = {input_word[0], raw};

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
