// Simulation models of the netlist cells that Yosys's installed ECP5 library leaves as blackboxes
`timescale 1ps/1ps

// Block RAM in the configurations synth_ecp5 writes: both ports of one width (1, 2, 4, 9 or 18), or a 36-bit
// pseudo-dual-port RAM with port A writing and port B reading. Outputs are unregistered (NOREG). The array holds
// 1,024 words of 18 bits in the order of the INITVAL slices, and a 36-bit word n is {word 2n+1, word 2n}.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter WEAMUX = "WEA",
  parameter WEBMUX = "WEB",
  parameter CEAMUX = "CEA",
  parameter CEBMUX = "CEB",
  parameter RSTAMUX = "RSTA",
  parameter RSTBMUX = "RSTB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter WID = 0,
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                     DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                     DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  logic [17:0] memory [1024];
  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = out_b;

  // configuration check
  initial begin
    if (WIDE ? !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) : DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD model: width %0d is not modelled", DATA_WIDTH_A);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: only CSDECODE 0b000 is modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || WEAMUX != "WEA" || WEBMUX != "WEB" || CEAMUX != "CEA" ||
        CEBMUX != "CEB" || RSTAMUX != "RSTA" || RSTBMUX != "RSTB")
      $fatal(1, "DP16KD model: inverted or constant control inputs are not modelled");
    if (WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH")
      $fatal(1, "DP16KD model: WRITEMODE WRITETHROUGH is not modelled");
  end

  // initial contents
  initial begin
    logic [319:0] slice;
    for (int index = 0; index < 64; index++) begin
      case (index)
        'h00: slice = INITVAL_00; 'h01: slice = INITVAL_01; 'h02: slice = INITVAL_02; 'h03: slice = INITVAL_03;
        'h04: slice = INITVAL_04; 'h05: slice = INITVAL_05; 'h06: slice = INITVAL_06; 'h07: slice = INITVAL_07;
        'h08: slice = INITVAL_08; 'h09: slice = INITVAL_09; 'h0A: slice = INITVAL_0A; 'h0B: slice = INITVAL_0B;
        'h0C: slice = INITVAL_0C; 'h0D: slice = INITVAL_0D; 'h0E: slice = INITVAL_0E; 'h0F: slice = INITVAL_0F;
        'h10: slice = INITVAL_10; 'h11: slice = INITVAL_11; 'h12: slice = INITVAL_12; 'h13: slice = INITVAL_13;
        'h14: slice = INITVAL_14; 'h15: slice = INITVAL_15; 'h16: slice = INITVAL_16; 'h17: slice = INITVAL_17;
        'h18: slice = INITVAL_18; 'h19: slice = INITVAL_19; 'h1A: slice = INITVAL_1A; 'h1B: slice = INITVAL_1B;
        'h1C: slice = INITVAL_1C; 'h1D: slice = INITVAL_1D; 'h1E: slice = INITVAL_1E; 'h1F: slice = INITVAL_1F;
        'h20: slice = INITVAL_20; 'h21: slice = INITVAL_21; 'h22: slice = INITVAL_22; 'h23: slice = INITVAL_23;
        'h24: slice = INITVAL_24; 'h25: slice = INITVAL_25; 'h26: slice = INITVAL_26; 'h27: slice = INITVAL_27;
        'h28: slice = INITVAL_28; 'h29: slice = INITVAL_29; 'h2A: slice = INITVAL_2A; 'h2B: slice = INITVAL_2B;
        'h2C: slice = INITVAL_2C; 'h2D: slice = INITVAL_2D; 'h2E: slice = INITVAL_2E; 'h2F: slice = INITVAL_2F;
        'h30: slice = INITVAL_30; 'h31: slice = INITVAL_31; 'h32: slice = INITVAL_32; 'h33: slice = INITVAL_33;
        'h34: slice = INITVAL_34; 'h35: slice = INITVAL_35; 'h36: slice = INITVAL_36; 'h37: slice = INITVAL_37;
        'h38: slice = INITVAL_38; 'h39: slice = INITVAL_39; 'h3A: slice = INITVAL_3A; 'h3B: slice = INITVAL_3B;
        'h3C: slice = INITVAL_3C; 'h3D: slice = INITVAL_3D; 'h3E: slice = INITVAL_3E; default: slice = INITVAL_3F;
      endcase
      for (int word = 0; word < 16; word++) memory[index * 16 + word] = slice[word * 20 +: 18];
    end
  end

  // Narrow words skip the two parity bits of an 18-bit word, 9-bit words take one half of it.
  function automatic int bit_of(input int width, input int address, input int position);
    int per_word;
    int offset;
    if (width == 9) return (address % 2) * 9 + position;
    per_word = 16 / width;
    offset = (address % per_word) * width + position;
    return offset < 8 ? offset : offset + 1;
  endfunction

  function automatic int word_of(input int width, input int address);
    return width == 18 ? address : width == 9 ? address / 2 : address / (16 / width);
  endfunction

  function automatic int address_of(input int width, input logic [13:0] pins);
    case (width)
      36:      return pins[13:5];
      18:      return pins[13:4];
      9:       return pins[13:3];
      4:       return pins[13:2];
      2:       return pins[13:1];
      default: return pins;
    endcase
  endfunction

  function automatic logic [17:0] read_narrow(input int width, input int address);
    logic [17:0] value = '0;
    if (width == 18) return memory[address];
    for (int position = 0; position < width; position++)
      value[position] = memory[word_of(width, address)][bit_of(width, address, position)];
    return value;
  endfunction

  task automatic write_narrow(input int width, input int address, input logic [17:0] value, input logic [1:0] bytes);
    if (width == 18) begin
      if (bytes[0]) memory[address][8:0]  = value[8:0];
      if (bytes[1]) memory[address][17:9] = value[17:9];
    end else
      for (int position = 0; position < width; position++)
        memory[word_of(width, address)][bit_of(width, address, position)] = value[position];
  endtask

  // port A, or the write port of the 36-bit RAM
  always @(posedge CLKA or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC") out_a <= '0;
    else if (CLKA && CEA) begin
      if (WIDE) begin
        if (WEA) begin
          int address;
          address = address_of(36, ada);
          if (ada[0]) memory[2 * address][8:0]      = dia[8:0];
          if (ada[1]) memory[2 * address][17:9]     = dia[17:9];
          if (ada[2]) memory[2 * address + 1][8:0]  = dib[8:0];
          if (ada[3]) memory[2 * address + 1][17:9] = dib[17:9];
        end
      end else begin
        int address;
        address = address_of(DATA_WIDTH_A, ada);
        // NORMAL keeps the output during a write, READBEFOREWRITE shows the old word
        if (RSTA)                                   out_a <= '0;
        else if (!(WEA && WRITEMODE_A == "NORMAL")) out_a <= read_narrow(DATA_WIDTH_A, address);
        if (WEA) write_narrow(DATA_WIDTH_A, address, dia, DATA_WIDTH_A == 18 ? ada[1:0] : 2'b11);
      end
    end

  // port B, or the read port of the 36-bit RAM, which drives both outputs
  always @(posedge CLKB or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b <= '0;
      if (WIDE) out_a <= '0;
    end else if (CLKB && CEB) begin
      int address;
      if (WIDE) begin
        address = address_of(36, adb);
        if (RSTB) {out_b, out_a} <= '0;
        else      {out_b, out_a} <= {memory[2 * address + 1], memory[2 * address]};
      end else begin
        address = address_of(DATA_WIDTH_B, adb);
        if (RSTB)                                   out_b <= '0;
        else if (!(WEB && WRITEMODE_B == "NORMAL")) out_b <= read_narrow(DATA_WIDTH_B, address);
        if (WEB) write_narrow(DATA_WIDTH_B, address, dib, DATA_WIDTH_B == 18 ? adb[1:0] : 2'b11);
      end
    end

endmodule

// Tristate driver of the bidirectional host pins, which nextpnr turns into the pin's own buffer
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
