// QSPI host master: mode 0, 4 bits per SCLK, 0x38 write and 0xEB read with 8 dummy cycles
module qspi_master (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  import tb_pkg::*;

  real  half_ps = 90000.0;
  real  cs_high_ps = 200000.0;
  logic [3:0] io_out = '0;
  bit         io_drive = 0;
  longint     transactions = 0;

  assign io = io_drive ? io_out : 4'bz;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
  end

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

  task automatic begin_transfer(input logic [7:0] command, input logic [23:0] address);
    cs_n = 1'b0;
    transactions++;
    send(command[7:4]);
    send(command[3:0]);
    for (int k = 5; k >= 0; k--) send(address[4 * k +: 4]);
  endtask

  task automatic end_transfer();
    io_drive = 0;
    #(half_ps);
    cs_n = 1'b1;
    #(cs_high_ps);
  endtask

  task automatic write_burst(input logic [23:0] address, input logic [31:0] words [$]);
    begin_transfer(8'h38, address);
    foreach (words[w])
      for (int k = 7; k >= 0; k--) send(words[w][4 * k +: 4]);
    end_transfer();
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    write_burst(address, words);
  endtask

  task automatic read_burst(input logic [23:0] address, input int count, output logic [31:0] words [$]);
    logic [3:0] nibble;
    words.delete();
    begin_transfer(8'hEB, address);
    io_drive = 0;
    repeat (8) receive(nibble);
    for (int w = 0; w < count; w++) begin
      logic [31:0] value;
      for (int k = 7; k >= 0; k--) begin
        receive(nibble);
        value[4 * k +: 4] = nibble;
      end
      words.push_back(value);
    end
    end_transfer();
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    read_burst(address, 1, words);
    value = words[0];
  endtask

  // Word cut short by CS_N: sends a command, address and some nibbles, then raises CS_N
  task automatic write_cut(input logic [23:0] address, input logic [31:0] value, input int nibbles);
    begin_transfer(8'h38, address);
    for (int k = 7; k > 7 - nibbles; k--) send(value[4 * k +: 4]);
    end_transfer();
  endtask

endmodule
