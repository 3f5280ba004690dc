// QSPI host master: mode 0, 4 bits per SCLK, 0x38 write and 0xEB read with 8 dummy cycles
module qspi_master (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  import tb_pkg::*;

  real  half_ps = 90000.0;
  real  cs_high_ps = 200000.0;
  real  cs_delay_ps = 90000.0;
  logic [3:0] io_out = '0;
  bit         io_drive = 0;
  longint     transactions = 0;

  assign io = io_drive ? io_out : 4'bz;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
  end

  // Requests are served by one process, so that callers inline only the hand-off
  logic [7:0]  command;
  logic [23:0] address;
  int          count;
  int          cut_nibbles = -1;
  logic [31:0] words [$];
  logic [31:0] replies [$];
  bit          request_toggle = 0;
  bit          done_toggle = 0;

  // Two processes may share the port (the closed loop's table reader runs beside the host's polling), so each
  // transaction takes the port first and copies its replies before it lets the port go
  bit port_taken = 0;

  task automatic take_port();
    while (port_taken) @(port_taken);
    port_taken = 1;
  endtask

  task automatic transfer(input logic [7:0] new_command, input logic [23:0] new_address, input int new_count);
    command = new_command;
    address = new_address;
    count = new_count;
    request_toggle = !request_toggle;
    @(done_toggle);
  endtask

  task automatic write(input logic [23:0] at, input logic [31:0] value);
    take_port();
    words.delete();
    words.push_back(value);
    transfer(8'h38, at, 1);
    port_taken = 0;
  endtask

  task automatic write_burst(input logic [23:0] at, input logic [31:0] values [$]);
    take_port();
    words = values;
    transfer(8'h38, at, values.size());
    port_taken = 0;
  endtask

  task automatic read_burst(input logic [23:0] at, input int number, output logic [31:0] values [$]);
    take_port();
    transfer(8'hEB, at, number);
    values = replies;
    port_taken = 0;
  endtask

  task automatic read(input logic [23:0] at, output logic [31:0] value);
    take_port();
    transfer(8'hEB, at, 1);
    value = replies[0];
    port_taken = 0;
  endtask

  // Word cut short by CS_N after some nibbles
  task automatic write_cut(input logic [23:0] at, input logic [31:0] value, input int nibbles);
    take_port();
    cut_nibbles = nibbles;
    words.delete();
    words.push_back(value);
    transfer(8'h38, at, 1);
    cut_nibbles = -1;
    port_taken = 0;
  endtask

  task automatic send(input logic [3:0] nibble);
    io_out = nibble;
    io_drive = 1;
    #(half_ps);
    sclk = 1'b1;
    #(half_ps);
    sclk = 1'b0;
  endtask

  task automatic receive(output logic [3:0] nibble);
    io_drive = 0;
    #(half_ps);
    sclk = 1'b1;
    nibble = io;
    #(half_ps);
    sclk = 1'b0;
  endtask

  always begin
    logic [3:0]  nibble;
    logic [31:0] value;
    @(request_toggle);
    cs_n = 1'b0;
    transactions++;
    replies.delete();
    for (int k = 1; k >= 0; k--) send(command[4 * k +: 4]);
    for (int k = 5; k >= 0; k--) send(address[4 * k +: 4]);
    if (command == 8'h38) begin
      foreach (words[w])
        for (int k = 7; k >= 0; k--)
          if (cut_nibbles < 0 || 7 - k < cut_nibbles) send(words[w][4 * k +: 4]);
    end else begin
      repeat (8) receive(nibble);
      for (int w = 0; w < count; w++) begin
        for (int k = 7; k >= 0; k--) begin
          receive(nibble);
          value[4 * k +: 4] = nibble;
        end
        replies.push_back(value);
      end
    end
    io_drive = 0;
    #(cs_delay_ps);
    cs_n = 1'b1;
    #(cs_high_ps);
    done_toggle = !done_toggle;
  end

endmodule
