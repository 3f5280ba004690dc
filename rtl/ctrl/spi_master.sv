// Converter SPI master, mode 0, one byte per start, MSB first
// MISO is taken when SCLK falls, so the two-flop delay still sees the bit the slave drove for that rising edge.
// SCLK and MOSI drive only their pads, and syn_useioff puts each flop in the output register of its pad's IOLOGIC.
module spi_master (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] divider,
  input  logic       start,
  input  logic [7:0] tx_byte,
  output logic [7:0] rx_byte,
  output logic       busy,
  (* syn_useioff *) output logic spi_sclk,
  (* syn_useioff *) output logic spi_mosi,
  input  logic       spi_miso
);

  logic [7:0] tick;
  logic [3:0] edges;
  logic [7:0] shift;
  logic       miso_sync;

  sync2 miso_s (.clk(clk), .rst(rst), .d(spi_miso), .q(miso_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick     <= '0;
      edges    <= '0;
      shift    <= '0;
      rx_byte  <= '0;
      busy     <= 1'b0;
      spi_sclk <= 1'b0;
      spi_mosi <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy     <= 1'b1;
        tick     <= divider;
        edges    <= '0;
        shift    <= {tx_byte[6:0], 1'b0};
        spi_mosi <= tx_byte[7];
      end
    end else if (tick != 0) begin
      tick <= tick - 1'b1;
    end else begin
      tick  <= divider;
      edges <= edges + 1'b1;
      if (edges == 4'd15) begin
        spi_sclk <= 1'b0;
        busy     <= 1'b0;
        rx_byte  <= {rx_byte[6:0], miso_sync};
      end else if (!edges[0]) begin
        spi_sclk <= 1'b1;
      end else begin
        spi_sclk <= 1'b0;
        rx_byte  <= {rx_byte[6:0], miso_sync};
        spi_mosi <= shift[7];
        shift    <= {shift[6:0], 1'b0};
      end
    end

endmodule
