// Converter SPI slave models for the DAC and the observation ADC
//
// A transfer is two bytes, mode 0, MSB first: {read, address[6:0]} then data. On a read the slave drives the
// data byte on spi_miso. Only the chip whose chip select is low takes part.
module converters (
  input  logic sclk,
  input  logic mosi,
  input  logic dac_cs_n,
  input  logic adc_cs_n,
  output logic miso,
  input  logic dac_locked,
  output logic adc_training
);

  // DAC registers: 0x00 id, 0x01 status [0] aligned [1] lock lost since last read
  // ADC registers: 0x00 id, 0x02 control [0] send training pattern
  localparam logic [7:0] DAC_ID = 8'hDA;
  localparam logic [7:0] ADC_ID = 8'hAD;

  logic [7:0] adc_control = '0;
  logic       dac_lost = 0;
  logic       dac_locked_last = 0;

  assign adc_training = adc_control[0];

  initial forever begin
    @(dac_locked);
    if (dac_locked_last && !dac_locked) dac_lost = 1;
    dac_locked_last = dac_locked;
  end

  function automatic logic [7:0] read_register(input bit dac, input logic [6:0] address);
    if (dac) begin
      case (address)
        7'h00: return DAC_ID;
        7'h01: return {6'b0, dac_lost, dac_locked};
        default: return 8'h00;
      endcase
    end else begin
      case (address)
        7'h00: return ADC_ID;
        7'h02: return adc_control;
        default: return 8'h00;
      endcase
    end
  endfunction

  initial miso = 1'b0;

  always begin
    logic [15:0] shift;
    logic [7:0]  reply;
    bit          dac;
    int          count;
    @(negedge dac_cs_n or negedge adc_cs_n);
    dac = !dac_cs_n;
    count = 0;
    shift = '0;
    reply = '0;
    while (dac ? !dac_cs_n : !adc_cs_n) begin
      @(posedge sclk or posedge dac_cs_n or posedge adc_cs_n);
      if (sclk && (dac ? !dac_cs_n : !adc_cs_n)) begin
        shift = {shift[14:0], mosi};
        count++;
        if (count == 8 && shift[7]) begin
          reply = read_register(dac, shift[6:0]);
          if (dac && shift[6:0] == 7'h01) dac_lost = 0;
        end
        if (count >= 8 && count < 16) begin
          @(negedge sclk or posedge dac_cs_n or posedge adc_cs_n);
          miso = reply[15 - count];
        end
        if (count == 16) begin
          if (!shift[15] && !dac && shift[14:8] == 7'h02) adc_control = shift[7:0];
        end
      end
    end
    miso = 1'b0;
  end

endmodule
