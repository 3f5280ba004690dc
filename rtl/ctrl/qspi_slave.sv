// QSPI host port, oversampled by ctrl_clk, turning each 32-bit word of a transaction into one register bus
// access. SCLK, CS_N and IO pass through two-flop synchronizers and the slave acts on the synchronized SCLK
// edges. Reads are fetched one word ahead, so the next word is ready before its first nibble is due.
module qspi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,

  output logic        overrun
);

  localparam logic [7:0] CommandWrite = 8'h38;
  localparam logic [7:0] CommandRead  = 8'hEB;

  typedef enum logic [2:0] {
    WaitDeselect,
    Command,
    Address,
    WriteData,
    ReadDummy,
    ReadData,
    Ignore
  } state_t;

  logic        sclk_sync;
  logic        sclk_last;
  logic        cs_n_sync;
  logic [3:0]  io_sync;
  logic        rise;
  logic        fall;
  state_t      state;
  logic [2:0]  count;
  logic [31:0] shift;
  logic [23:0] addr;
  logic [31:0] prefetch;
  logic        prefetch_ready;
  logic        fetch_pending;
  logic [23:0] fetch_addr;

  // pin synchronizers
  // They have no reset and keep following the pins while the domain is held, so at the end of a reset CS_N is
  // already known. A transaction that began during the reset is ignored until CS_N rises, and one that begins in
  // the first cycle after it is served. A reset value of either level would get one of these wrong.
  sync2_noreset #(.WIDTH(1)) sclk_s (.clk(clk), .d(qspi_sclk), .q(sclk_sync));
  sync2_noreset #(.WIDTH(1)) cs_s (.clk(clk), .d(qspi_cs_n), .q(cs_n_sync));
  sync2_noreset #(.WIDTH(4)) io_s (.clk(clk), .d(qspi_io_in), .q(io_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) sclk_last <= 1'b0;
    else     sclk_last <= sclk_sync;

  assign rise = sclk_sync && !sclk_last;
  assign fall = !sclk_sync && sclk_last;

  // transaction state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= WaitDeselect;
      count       <= '0;
      shift       <= '0;
      addr        <= '0;
      qspi_io_oe  <= 1'b0;
      qspi_io_out <= '0;
    end else if (cs_n_sync) begin
      state      <= Command;
      count      <= '0;
      qspi_io_oe <= 1'b0;
    end else begin
      case (state)
        WaitDeselect, Ignore: ;

        Command:
          if (rise) begin
            shift <= {shift[27:0], io_sync};
            count <= count + 1'b1;
            if (count == 3'd1) begin
              count <= '0;
              if ({shift[3:0], io_sync} == CommandWrite || {shift[3:0], io_sync} == CommandRead)
                state <= Address;
              else
                state <= Ignore;
            end
          end

        Address:
          if (rise) begin
            shift <= {shift[27:0], io_sync};
            count <= count + 1'b1;
            if (count == 3'd5) begin
              count <= '0;
              addr  <= {shift[19:0], io_sync[3:2], 2'b00};
              if (shift[27:20] == CommandWrite) state <= WriteData;
              else                              state <= ReadDummy;
            end
          end

        WriteData:
          if (rise) begin
            shift <= {shift[27:0], io_sync};
            count <= count + 1'b1;
            if (count == 3'd7) addr <= addr + 24'd4;
          end

        ReadDummy:
          if (rise) begin
            count <= count + 1'b1;
            if (count == 3'd7) state <= ReadData;
          end

        ReadData:
          if (fall) begin
            qspi_io_oe <= 1'b1;
            count      <= count + 1'b1;
            if (count == 3'd0) begin
              qspi_io_out <= prefetch[31:28];
              shift       <= {prefetch[27:0], 4'b0000};
            end else begin
              qspi_io_out <= shift[31:28];
              shift       <= {shift[27:0], 4'b0000};
            end
          end

        default: state <= WaitDeselect;
      endcase
    end

  // bus side
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_valid      <= 1'b0;
      bus_write      <= 1'b0;
      bus_addr       <= '0;
      bus_wdata      <= '0;
      prefetch       <= '0;
      prefetch_ready <= 1'b0;
      fetch_pending  <= 1'b0;
      fetch_addr     <= '0;
      overrun        <= 1'b0;
    end else begin
      overrun <= 1'b0;

      if (bus_valid && bus_done) begin
        bus_valid <= 1'b0;
        if (!bus_write) begin
          prefetch       <= bus_rdata;
          prefetch_ready <= 1'b1;
        end
      end

      if (cs_n_sync) begin
        prefetch_ready <= 1'b0;
        fetch_pending  <= 1'b0;
      end else if (state == WriteData && rise && count == 3'd7) begin
        if (bus_valid) begin
          overrun <= 1'b1;
        end else begin
          bus_valid <= 1'b1;
          bus_write <= 1'b1;
          bus_addr  <= addr;
          bus_wdata <= {shift[27:0], io_sync};
        end
      end else if (state == Address && rise && count == 3'd5 && shift[27:20] == CommandRead) begin
        fetch_pending <= 1'b1;
        fetch_addr    <= {shift[19:0], io_sync[3:2], 2'b00};
      end else if (state == ReadData && fall && count == 3'd0) begin
        fetch_pending  <= 1'b1;
        prefetch_ready <= 1'b0;
        if (!prefetch_ready) overrun <= 1'b1;
      end

      if (fetch_pending && !bus_valid) begin
        fetch_pending <= 1'b0;
        bus_valid     <= 1'b1;
        bus_write     <= 1'b0;
        bus_addr      <= fetch_addr;
        fetch_addr    <= fetch_addr + 24'd4;
      end
    end

endmodule
