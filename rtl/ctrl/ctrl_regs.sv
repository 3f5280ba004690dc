// Register file of the control domain. It serves one bus access at a time, answers the control-domain
// registers itself, forwards the adaptation-domain range to the bus crossing, and keeps the configuration
// words of the sample and adaptation domains, which config crossings deliver. The DAC link is held until the
// protection logic acknowledges that the PA enables are off, and only then reset or trained.
module ctrl_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        hard_rst,

  // bus from the host port
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [23:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,

  // adaptation-domain range
  output logic        remote_valid,
  output logic        remote_write,
  output logic [23:0] remote_addr,
  output logic [31:0] remote_wdata,
  input  logic        remote_done,
  input  logic        remote_refused,
  input  logic [31:0] remote_rdata,

  // control
  output logic [1:0]  pa_request,
  output logic        adapt_enable,
  output logic        obs_select,
  output logic        obs_sel,
  output logic        dac_train,
  output logic        dac_aligned,
  output logic [5:0]  soft_reset,
  output logic        ctrl_soft_reset,
  output logic        tx_hold,
  input  logic        tx_hold_ack,
  input  logic        dac_training,

  // configuration words
  output logic [2:0]  signal_lag   [2][8],
  output logic [2:0]  envelope_lag [2][8],
  output logic [3:0]  bb_release,
  output logic [3:0]  obs_release,
  output logic [10:0] align_delay    [2],
  output logic [4:0]  align_fraction [2],
  output logic [17:0] align_gain_i   [2],
  output logic [17:0] align_gain_q   [2],

  // control processor
  output logic        cpu_run,
  input  logic        cpu_running,
  input  logic        cpu_halted,
  input  logic [1:0]  cpu_halt_cause,
  input  logic [31:0] cpu_pc,

  // status and alarms, already in this domain
  input  logic [17:0] status,
  input  logic [15:0] bb_arrival,
  input  logic [15:0] obs_arrival,
  input  logic [31:0] alarm_set,
  input  logic        mute_event,
  output logic        host_alarm,

  // converters
  output logic        spi_sclk,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic        spi_dac_cs_n,
  output logic        spi_adc_cs_n,
  output logic        dac_reset_n,
  output logic        adc_reset_n
);

  localparam logic [31:0] Identity = 32'h4450_4403;
  localparam logic [31:0] Release  = 32'h0000_0300;

  localparam int AlarmRestart       = 22;
  localparam int AlarmBusError      = 24;
  localparam int AlarmAccessInReset = 25;
  localparam int AlarmLagRefused    = 26;

  // reset layout, branch 7 first
  // Flat vectors, because Icarus takes neither packed nor unpacked array parameters.
  localparam logic [23:0] DefaultSignalLag   = {3'd2, 3'd0, 3'd1, 3'd0, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [23:0] DefaultEnvelopeLag = {3'd0, 3'd2, 3'd0, 3'd1, 3'd3, 3'd2, 3'd1, 3'd0};

  logic        remote_range;
  logic        local_access;
  logic [31:0] alarm;
  logic [31:0] alarm_mask;
  logic [31:0] alarm_local;
  logic [31:0] read_data;
  logic        address_valid;
  logic [7:0]  spi_divider;
  logic [1:0]  spi_select;
  logic        spi_start;
  logic [7:0]  spi_rx;
  logic        spi_busy;
  logic        dac_reset_bit;
  logic        dac_reset_level, adc_reset_level;
  logic        dac_train_bit;
  logic [7:0]  spi_tx;
  logic        tx_released;
  logic        training_last;
  logic [31:0] mute_count;
  logic [2:0]  soft_ctrl_count;
  logic        lag_duplicate;
  logic [31:0] firmware_status [64];
  logic [1:0]  firmware_config;
  logic        firmware_window;
  logic        align_window;

  // Firmware status words have no reset, so the host can still read them after a control-domain reset.
  initial
    for (int word = 0; word < 64; word++) firmware_status[word] = '0;

  assign firmware_window = bus_addr[23:8] == 16'h000A;
  assign align_window    = bus_addr[23:5] == 19'h00038;

  // address decode
  // Byte addresses 0x300 to 0x5FF and everything from 0x100000 up belong to the adaptation domain.
  assign remote_range = (bus_addr[23:12] == 12'h000 && bus_addr[11:8] >= 4'h3 && bus_addr[11:8] <= 4'h5)
                        || bus_addr[23:20] != 4'h0;

  always_comb begin
    address_valid = 1'b1;
    read_data     = '0;
    case (bus_addr[23:2])
      22'h000000: read_data = Identity;
      22'h000001: read_data = Release;
      22'h000002: read_data = {27'd0, dac_train_bit, obs_select, adapt_enable, pa_request};
      22'h000003: read_data = {31'd0, dac_aligned};
      22'h000004: read_data = {26'd0, soft_reset};
      22'h000005: read_data = {14'd0, status};
      22'h000006: read_data = alarm;
      22'h000007: read_data = alarm_mask;
      22'h000008: read_data = {31'd0, cpu_run};
      22'h000009: read_data = {28'd0, cpu_halt_cause, cpu_halted, cpu_running};
      22'h00000A: read_data = cpu_pc;
      22'h00000B: read_data = {30'd0, firmware_config};
      22'h000040: read_data = {28'd0, bb_release};
      22'h000041: read_data = {28'd0, obs_release};
      22'h000042: read_data = {16'd0, bb_arrival};
      22'h000043: read_data = {16'd0, obs_arrival};
      22'h000180: read_data = {16'd0, spi_divider, 6'd0, spi_select};
      22'h000181: read_data = {spi_busy, 23'd0, spi_rx};
      22'h000182: read_data = {30'd0, adc_reset_level, dac_reset_level};
      22'h000200: read_data = mute_count;
      default:
        if (align_window && bus_addr[3:2] != 2'd3)
          case (bus_addr[3:2])
            2'd0:    read_data = {11'd0, align_fraction[bus_addr[4]], 5'd0, align_delay[bus_addr[4]]};
            2'd1:    read_data = 32'(signed'(align_gain_i[bus_addr[4]]));
            default: read_data = 32'(signed'(align_gain_q[bus_addr[4]]));
          endcase
        else if (firmware_window)
          read_data = firmware_status[bus_addr[7:2]];
        else if (bus_addr[23:6] == 18'h00008)
          read_data = {25'd0, envelope_lag[bus_addr[5]][bus_addr[4:2]], 1'b0,
                       signal_lag[bus_addr[5]][bus_addr[4:2]]};
        else
          address_valid = 1'b0;
    endcase
  end

  // An equal (d, m) pair on another branch of the same antenna refuses a lag write.
  always_comb begin
    lag_duplicate = 1'b0;
    for (int branch = 0; branch < 8; branch++)
      if (3'(branch) != bus_addr[4:2]
          && signal_lag[bus_addr[5]][branch] == bus_wdata[2:0]
          && envelope_lag[bus_addr[5]][branch] == bus_wdata[6:4])
        lag_duplicate = 1'b1;
  end

  // bus handling
  assign local_access = bus_valid && !remote_range && !remote_valid && !bus_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_done     <= 1'b0;
      remote_valid <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      if (remote_valid) begin
        if (remote_done || remote_refused) begin
          remote_valid <= 1'b0;
          bus_done     <= 1'b1;
        end
      end else if (bus_valid && !bus_done) begin
        if (remote_range) remote_valid <= 1'b1;
        else              bus_done     <= 1'b1;
      end
    end

  // The data of an access has no reset, because it is read only together with the strobes above.
  initial begin
    bus_rdata    = '0;
    remote_write = 1'b0;
    remote_addr  = '0;
    remote_wdata = '0;
  end

  always_ff @(posedge clk)
    if (remote_valid) begin
      if (remote_done || remote_refused) bus_rdata <= remote_done ? remote_rdata : 32'd0;
    end else if (bus_valid && !bus_done) begin
      if (remote_range) begin
        remote_write <= bus_write;
        remote_addr  <= bus_addr;
        remote_wdata <= bus_wdata;
      end else begin
        bus_rdata <= bus_write ? 32'd0 : read_data;
      end
    end

  // CONTROL write strobe, for the register block and obs_sel
  logic control_write;

  assign control_write = local_access && bus_write && address_valid && bus_addr[23:2] == 22'h000002;

  // obs_sel is a copy of obs_select, written by the same access, in the output register of its pad's IOLOGIC.
  // It is that primitive rather than an inferred flop, because synthesis merges an inferred copy with obs_select,
  // and the merged flop, which also drives the logic, cannot go into the IOLOGIC.
  OFS1P3DX #(.GSR("DISABLED")) obs_sel_register (
    .CD(rst), .SP(control_write),
    .D(bus_wdata[3]), .SCLK(clk), .Q(obs_sel)
  );

  // control-domain registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pa_request    <= '0;
      adapt_enable  <= 1'b0;
      obs_select    <= 1'b0;
      dac_train_bit <= 1'b0;
      spi_tx        <= '0;
      dac_reset_bit <= 1'b0;
      soft_reset    <= '0;
      alarm_mask    <= '1;
      bb_release    <= '0;
      obs_release   <= '0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        align_delay[antenna]    <= '0;
        align_fraction[antenna] <= '0;
        align_gain_i[antenna]   <= 18'd32768;
        align_gain_q[antenna]   <= '0;
      end
      spi_divider   <= 8'd1;
      spi_select    <= '0;
      spi_start     <= 1'b0;
      for (int antenna = 0; antenna < 2; antenna++)
        for (int branch = 0; branch < 8; branch++) begin
          signal_lag[antenna][branch]   <= DefaultSignalLag[3 * branch +: 3];
          envelope_lag[antenna][branch] <= DefaultEnvelopeLag[3 * branch +: 3];
        end
      alarm_local   <= '0;
    end else begin
      spi_start   <= 1'b0;
      alarm_local <= '0;
      if (remote_valid && remote_refused)
        alarm_local[AlarmAccessInReset] <= 1'b1;
      // Reads are fetched ahead by the host port, so only writes report an unmapped address.
      if (local_access && bus_write && !address_valid)
        alarm_local[AlarmBusError] <= 1'b1;
      if (control_write) begin
        pa_request    <= bus_wdata[1:0];
        adapt_enable  <= bus_wdata[2];
        obs_select    <= bus_wdata[3];
        dac_train_bit <= bus_wdata[4];
      end
      if (local_access && bus_write && address_valid) begin
        case (bus_addr[23:2])
          22'h000004: begin
            soft_reset[1:0] <= bus_wdata[1:0];
            soft_reset[5:3] <= bus_wdata[5:3];
            dac_reset_bit   <= bus_wdata[2];
          end
          22'h000007: alarm_mask  <= bus_wdata;
          22'h000040: bb_release  <= {bus_wdata[3:2], bus_wdata[1:0] == 2'd3 ? 2'd2 : bus_wdata[1:0]};
          22'h000041: obs_release <= {bus_wdata[3:2], bus_wdata[1:0] == 2'd3 ? 2'd2 : bus_wdata[1:0]};
          // A divider of 0 leaves no time for MISO, so the whole word is refused.
          22'h000180:
            if (bus_wdata[15:8] == 8'd0) alarm_local[AlarmBusError] <= 1'b1;
            else begin
              spi_select  <= bus_wdata[1:0];
              spi_divider <= bus_wdata[15:8];
            end
          22'h000181:
            if (spi_busy) alarm_local[AlarmBusError] <= 1'b1;
            else begin
              spi_start <= 1'b1;
              spi_tx    <= bus_wdata[7:0];
            end
          default:
            if (align_window)
              case (bus_addr[3:2])
                2'd0: begin
                  align_delay[bus_addr[4]]    <= bus_wdata[10:0];
                  align_fraction[bus_addr[4]] <= bus_wdata[20:16];
                end
                2'd1:    align_gain_i[bus_addr[4]] <= bus_wdata[17:0];
                2'd2:    align_gain_q[bus_addr[4]] <= bus_wdata[17:0];
                default: ;
              endcase
            else if (bus_addr[23:6] == 18'h00008) begin
              if (lag_duplicate) begin
                alarm_local[AlarmLagRefused] <= 1'b1;
              end else begin
                signal_lag[bus_addr[5]][bus_addr[4:2]]   <= bus_wdata[2:0];
                envelope_lag[bus_addr[5]][bus_addr[4:2]] <= bus_wdata[6:4];
              end
            end
        endcase
      end
      soft_reset[2] <= dac_reset_bit && tx_released;
    end

  always_ff @(posedge clk)
    if (local_access && bus_write && firmware_window) firmware_status[bus_addr[7:2]] <= bus_wdata;

  always_ff @(posedge clk or posedge hard_rst)
    if (hard_rst) cpu_run <= 1'b0;
    else if (local_access && bus_write && bus_addr[23:2] == 22'h000008) cpu_run <= bus_wdata[0];

  always_ff @(posedge clk or posedge hard_rst)
    if (hard_rst) firmware_config <= 2'b00;
    else if (local_access && bus_write && bus_addr[23:2] == 22'h00000B) firmware_config <= bus_wdata[1:0];

  // DAC link hold
  // A TX reset or training request first holds the protection logic, and reaches the link only after the PA
  // enables are seen off.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_hold     <= 1'b0;
      tx_released <= 1'b0;
    end else begin
      tx_hold <= dac_reset_bit || dac_train_bit;
      if (!tx_hold)         tx_released <= 1'b0;
      else if (tx_hold_ack) tx_released <= 1'b1;
    end

  // converter state
  // Only the pin reset clears these, because a control-domain reset must not reset the converters or make the
  // host confirm a DAC alignment that the DAC has kept.
  // The reset levels are kept twice: the readback copy, and the pad copy in the output register of the pad's
  // IOLOGIC, written by the same access and cleared by the same pin reset (OFS1P3DX, for the reason given at
  // obs_sel).
  logic converter_reset_write;

  assign converter_reset_write = local_access && bus_write && bus_addr[23:2] == 22'h000182;

  OFS1P3DX #(.GSR("DISABLED")) dac_reset_register (
    .CD(hard_rst), .SP(converter_reset_write), .D(bus_wdata[0]), .SCLK(clk), .Q(dac_reset_n)
  );
  OFS1P3DX #(.GSR("DISABLED")) adc_reset_register (
    .CD(hard_rst), .SP(converter_reset_write), .D(bus_wdata[1]), .SCLK(clk), .Q(adc_reset_n)
  );

  always_ff @(posedge clk or posedge hard_rst)
    if (hard_rst) begin
      dac_reset_level <= 1'b0;
      adc_reset_level <= 1'b0;
      dac_aligned   <= 1'b0;
      training_last <= 1'b1;
    end else begin
      training_last <= dac_training;
      if (converter_reset_write) begin
        dac_reset_level <= bus_wdata[0];
        adc_reset_level <= bus_wdata[1];
      end
      if (tx_hold || (dac_training && !training_last))
        dac_aligned <= 1'b0;
      else if (local_access && bus_write && bus_addr[23:2] == 22'h000003)
        dac_aligned <= bus_wdata[0];
    end

  // alarms
  always_ff @(posedge clk or posedge rst)
    if (rst) alarm <= 32'(1) << AlarmRestart;
    else begin
      alarm <= (alarm | alarm_set | alarm_local);
      if (local_access && bus_write && bus_addr[23:2] == 22'h000006)
        alarm <= (alarm & ~bus_wdata) | alarm_set | alarm_local;
    end

  // host_alarm drives only its pad and sits in the pad's IOLOGIC output register
  (* syn_useioff *) logic host_alarm_pad;

  assign host_alarm = host_alarm_pad;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_alarm_pad <= 1'b0;
    else     host_alarm_pad <= |(alarm & alarm_mask);

  always_ff @(posedge clk or posedge rst)
    if (rst)                         mute_count <= '0;
    else if (mute_event && !(&mute_count)) mute_count <= mute_count + 1'b1;

  // control-domain soft reset
  // The pulse counter is outside the control reset, so it can end the reset it started.
  always_ff @(posedge clk or posedge hard_rst)
    if (hard_rst)
      soft_ctrl_count <= '0;
    else if (soft_ctrl_count != 0)
      soft_ctrl_count <= soft_ctrl_count - 1'b1;
    else if (local_access && bus_write && bus_addr[23:2] == 22'h000004 && bus_wdata[8])
      soft_ctrl_count <= 3'd4;

  assign ctrl_soft_reset = soft_ctrl_count != 0;

  // converter SPI
  spi_master spi (
    .clk(clk), .rst(rst), .divider(spi_divider), .start(spi_start), .tx_byte(spi_tx),
    .rx_byte(spi_rx), .busy(spi_busy), .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(spi_miso)
  );

  // The chip selects are flops of their own, in the output registers of their pads' IOLOGIC (syn_useioff), rather
  // than an inverter after SPI_CONTROL; they follow SPI_CONTROL one ctrl_clk cycle later, before any transfer
  // can start.
  (* syn_useioff *) logic dac_cs_pad;
  (* syn_useioff *) logic adc_cs_pad;

  assign spi_dac_cs_n = dac_cs_pad;
  assign spi_adc_cs_n = adc_cs_pad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dac_cs_pad <= 1'b1;
      adc_cs_pad <= 1'b1;
    end else begin
      dac_cs_pad <= !spi_select[0];
      adc_cs_pad <= !spi_select[1];
    end
  assign dac_train    = dac_train_bit && tx_released;

endmodule
