// Register access, converter SPI and bring-up, included in tb_top

  localparam logic [23:0] REG_ID            = 24'h000000;
  localparam logic [23:0] REG_RELEASE       = 24'h000004;
  localparam logic [23:0] REG_CONTROL       = 24'h000008;
  localparam logic [23:0] REG_DAC_ALIGNED   = 24'h00000C;
  localparam logic [23:0] REG_RESET         = 24'h000010;
  localparam logic [23:0] REG_STATUS        = 24'h000014;
  localparam logic [23:0] REG_ALARM         = 24'h000018;
  localparam logic [23:0] REG_ALARM_MASK    = 24'h00001C;
  localparam logic [23:0] REG_BB_RELEASE    = 24'h000100;
  localparam logic [23:0] REG_BB_ARRIVAL    = 24'h000108;
  localparam logic [23:0] REG_LAG           = 24'h000200;
  localparam logic [23:0] REG_BANK          = 24'h000300;
  localparam logic [23:0] REG_SWAP          = 24'h000304;
  localparam logic [23:0] REG_ACCEPTED      = 24'h000308;
  localparam logic [23:0] REG_TABLE_ADDR    = 24'h000310;
  localparam logic [23:0] REG_TABLE_DATA_I  = 24'h000314;
  localparam logic [23:0] REG_TABLE_REFUSED = 24'h00031C;
  localparam logic [23:0] REG_COEFF_ADDR    = 24'h000320;
  localparam logic [23:0] REG_COEFF_DATA_I  = 24'h000324;
  localparam logic [23:0] REG_GENERATOR     = 24'h00032C;
  localparam logic [23:0] REG_CAPTURE       = 24'h000400;
  localparam logic [23:0] REG_CAPTURE_FLOOR = 24'h000404;
  localparam logic [23:0] REG_CAPTURE_STAT  = 24'h00040C;
  localparam logic [23:0] REG_COV           = 24'h000500;
  localparam logic [23:0] REG_COV_STATUS    = 24'h000504;
  localparam logic [23:0] REG_COV_CYCLES    = 24'h000508;
  localparam logic [23:0] REG_SPI_CONTROL   = 24'h000600;
  localparam logic [23:0] REG_SPI_DATA      = 24'h000604;
  localparam logic [23:0] REG_CONVERTER     = 24'h000608;
  localparam logic [23:0] REG_ALIGN_DELAY   = 24'h000700;
  localparam logic [23:0] REG_MUTE_COUNT    = 24'h000800;
  localparam logic [23:0] REG_CAPTURE_X     = 24'h100000;
  localparam logic [23:0] REG_CAPTURE_Y     = 24'h110000;
  localparam logic [23:0] REG_COV_RESULT    = 24'h200000;

  // ALARM bits; the baseband receiver's alarm vector starts at bit 1
  localparam int ALARM_BB_LOST = 0, ALARM_BB_MARGIN = 1, ALARM_BB_ARRIVAL = 2, ALARM_BB_SLIP = 3;
  localparam int ALARM_BB_STUCK = 4, ALARM_BB_PHASE = 5, ALARM_BB_TRAINING = 6, ALARM_BB_CLOCK = 7;
  localparam int ALARM_BB_FAILED = 8, ALARM_DAC_TRAIN = 18, ALARM_RESTART = 22, ALARM_MUTE = 23;
  localparam int ALARM_BUS_ERROR = 24, ALARM_IN_RESET = 25, ALARM_LAG_REFUSED = 26, ALARM_TABLE_REFUSED = 27;
  localparam int ALARM_CAPTURE_FAILED = 28, ALARM_SWAP_REFUSED = 29;

  // STATUS bits
  localparam int ST_PLL_LOCK = 0, ST_PROTECTION = 7, ST_PA_EN = 9, ST_BANK_VALID = 11, ST_DAC_TRAINING = 13;
  localparam int ST_BB_ALIGNED = 14, ST_OBS_ALIGNED = 15, ST_OBS_TRAIN_REQUEST = 16, ST_FRAME_ALIGNED = 17;

  localparam logic [31:0] CONTROL_PA = 32'h3, CONTROL_ADAPT = 32'h4, CONTROL_OBS_SELECT = 32'h8;
  localparam logic [31:0] CONTROL_DAC_TRAIN = 32'h10;

  localparam int DOMAIN_BB = 0, DOMAIN_OBS = 1, DOMAIN_DAC = 2, DOMAIN_SAMPLE = 3, DOMAIN_ADAPT = 4;
  localparam int DOMAIN_OSC = 5, DOMAIN_CTRL = 8;

  logic [31:0] control = '0;

  task automatic reg_write(input logic [23:0] address, input logic [31:0] value);
    host.write(address, value);
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] value);
    host.read(address, value);
  endtask

  task automatic set_control(input logic [31:0] mask, input logic [31:0] value);
    control = (control & ~mask) | (value & mask);
    reg_write(REG_CONTROL, control);
  endtask

  // Polls a register until (value & mask) == want; false on time-out.
  // Tasks with many call sites run in a process of their own and are called through a go/done pair. Every task
  // call is inlined by the compiler, and the fully inlined test program took minutes to build.
  logic [23:0] poll_address;
  logic [31:0] poll_mask;
  logic [31:0] poll_want;
  real         poll_limit_us;
  bit          poll_ok;
  bit          poll_go = 0;
  bit          poll_done = 0;

  task automatic poll(input logic [23:0] address, input logic [31:0] mask, input logic [31:0] want,
                      input real limit_us, output bit ok);
    poll_address = address;
    poll_mask = mask;
    poll_want = want;
    poll_limit_us = limit_us;
    poll_go = !poll_go;
    @(poll_done);
    ok = poll_ok;
  endtask

  initial forever begin
    logic [31:0] value;
    real deadline;
    @(poll_go);
    deadline = $realtime + poll_limit_us * 1.0e6;
    poll_ok = 0;
    while ($realtime < deadline && !poll_ok) begin
      reg_read(poll_address, value);
      poll_ok = (value & poll_mask) == poll_want;
    end
    poll_done = !poll_done;
  end

  task automatic read_alarm(output logic [31:0] value);
    reg_read(REG_ALARM, value);
  endtask

  task automatic clear_alarm();
    reg_write(REG_ALARM, 32'hFFFF_FFFF);
  endtask

  // Two-byte converter transfer through SPI_CONTROL and SPI_DATA; spi_sclk = ctrl_clk / 8
  bit         spi_to_dac;
  logic [7:0] spi_first;
  logic [7:0] spi_second;
  logic [7:0] spi_reply;
  bit         spi_go = 0;
  bit         spi_done = 0;

  task automatic converter_transfer(input bit to_dac, input logic [7:0] first, input logic [7:0] second,
                                    output logic [7:0] reply);
    spi_to_dac = to_dac;
    spi_first = first;
    spi_second = second;
    spi_go = !spi_go;
    @(spi_done);
    reply = spi_reply;
  endtask

  initial forever begin
    logic [31:0] value;
    bit ok;
    @(spi_go);
    reg_write(REG_SPI_CONTROL, {16'h0, 8'd3, 6'b0, !spi_to_dac, spi_to_dac});
    reg_write(REG_SPI_DATA, {24'h0, spi_first});
    poll(REG_SPI_DATA, 32'h8000_0000, 32'h0, 20.0, ok);
    reg_write(REG_SPI_DATA, {24'h0, spi_second});
    poll(REG_SPI_DATA, 32'h8000_0000, 32'h0, 20.0, ok);
    reg_read(REG_SPI_DATA, value);
    spi_reply = value[7:0];
    reg_write(REG_SPI_CONTROL, {16'h0, 8'd3, 8'h0});
    spi_done = !spi_done;
  end

  task automatic dac_status(output logic [7:0] status);
    converter_transfer(1, 8'h81, 8'h00, status);
  endtask

  task automatic adc_training_request(input bit on);
    logic [7:0] reply;
    converter_transfer(0, 8'h02, {7'b0, on}, reply);
  endtask

  // Reads the DAC's alignment over SPI until it reports lock, then tells the engine
  real dac_limit_us;
  bit  dac_ok;
  bit  dac_go = 0;
  bit  dac_done = 0;

  task automatic confirm_dac(input real limit_us, output bit ok);
    dac_limit_us = limit_us;
    dac_go = !dac_go;
    @(dac_done);
    ok = dac_ok;
  endtask

  initial forever begin
    logic [7:0] status;
    real deadline;
    @(dac_go);
    deadline = $realtime + dac_limit_us * 1.0e6;
    dac_ok = 0;
    while ($realtime < deadline && !dac_ok) begin
      dac_status(status);
      dac_ok = status[0];
    end
    if (dac_ok) reg_write(REG_DAC_ALIGNED, 32'h1);
    dac_done = !dac_done;
  end

  // Waits for a receiver to align, or for both with link 2 (one loop from the CONVERTER write on). Every margin
  // alarm seen while a link is down is cleared and sets the release phase to the arrival phase plus one, keeping
  // the frame offset, because two trainings of one input can arrive a sample period apart. +release_once keeps
  // only the first write, as the firmware does. The observation ADC sends its training pattern while the
  // receiver asks for it.
  int  align_which;
  real align_limit_us;
  bit  align_ok;
  bit  align_go = 0;
  bit  align_done = 0;
  bit  adc_pattern_on = 0;
  bit  release_once = 0;
  int  release_writes [2] = '{0, 0};
  string release_history [2] = '{"", ""};

  task automatic align_link(input int link, input real limit_us, output bit ok);
    align_which = link;
    align_limit_us = limit_us;
    align_go = !align_go;
    @(align_done);
    ok = align_ok;
  endtask

  initial forever begin
    logic [31:0] status;
    logic [31:0] alarm;
    logic [31:0] arrival;
    real deadline;
    int  margin_bit;
    bit  follow [2];
    bit  down [2];
    @(align_go);
    follow = '{align_which != 1, align_which != 0};
    deadline = $realtime + align_limit_us * 1.0e6;
    align_ok = 0;
    while ($realtime < deadline && !align_ok) begin
      reg_read(REG_STATUS, status);
      foreach (down[link]) down[link] = follow[link] && !status[ST_BB_ALIGNED + link];
      align_ok = !down[0] && !down[1];
      if (follow[1] && status[ST_OBS_TRAIN_REQUEST] != adc_pattern_on) begin
        adc_pattern_on = status[ST_OBS_TRAIN_REQUEST];
        adc_training_request(adc_pattern_on);
      end
      if (align_ok) break;
      reg_read(REG_ALARM, alarm);
      foreach (down[link]) begin
        margin_bit = link ? 10 : ALARM_BB_MARGIN;
        if (down[link] && alarm[margin_bit] && !(release_once && release_writes[link] > 0)) begin
          reg_write(REG_ALARM, 32'h1 << margin_bit);
          reg_read(REG_BB_ARRIVAL + 24'(4 * link), arrival);
          release_setting[link] = {release_setting[link][31:2], 2'((arrival[1:0] + 1) % 3)};
          reg_write(REG_BB_RELEASE + 24'(4 * link), release_setting[link]);
          release_writes[link]++;
          release_history[link] = {release_history[link], $sformatf(" %0.1f:%h->%0d", $realtime / 1.0e6,
                                   arrival[6:0], release_setting[link][1:0])};
        end
      end
    end
    if (follow[1] && adc_pattern_on) begin
      adc_pattern_on = 0;
      adc_training_request(0);
    end
    align_done = !align_done;
  end

  // Host bring-up: reset, converters out of reset, links aligned, DAC confirmed, PA enables requested.
  // +converter_delay_us and +status_delay_us move the CONVERTER write and the first STATUS read after it.
  real bring_up_ps = 0.0;
  logic [31:0] release_setting [2] = '{0, 0};
  real converter_delay_us = 0.0;

  task automatic bring_up(output bit ok);
    logic [31:0] value, release_value;
    bit step;
    real start = $realtime;
    ok = 0;
    rst_n = 1'b0;
    bb_on = 1;
    wait_us(1.0);
    rst_n = 1'b1;
    release_writes = '{0, 0};
    poll(REG_STATUS, 32'h1 << ST_PLL_LOCK, 32'h1 << ST_PLL_LOCK, 50.0, step);
    if (!step) begin
      check(0, "bring_up", "PLL lock not seen in STATUS within 50 us");
      return;
    end
    reg_read(REG_ID, value);
    reg_read(REG_RELEASE, release_value);
    check(value == id_expected && release_value == release_expected, "host_id",
          $sformatf("ID reads %h and RELEASE %h", value, release_value));
    void'($value$plusargs("converter_delay_us=%f", converter_delay_us));
    wait_us(converter_delay_us);
    reg_write(REG_CONVERTER, 32'h3);
    begin
      real delay_us = 0.0;
      void'($value$plusargs("status_delay_us=%f", delay_us));
      wait_us(delay_us);
    end

    // the release tests follow both links in one loop
    for (int link = release_test() ? 2 : 0; link < (release_test() ? 3 : 2); link++) begin
      align_link(link, link == 2 ? 600.0 : 800.0, step);
      if (!step) begin
        reg_read(REG_STATUS, value);
        check(0, "bring_up", $sformatf("%s not aligned at %s, STATUS %h",
              link == 2 ? "links" : link ? "observation link" : "baseband link", ns($realtime), value));
        return;
      end
    end
    // a DAC released after the link's start-up training is trained again
    if (converter_delay_us > 0.0) begin
      set_control(CONTROL_DAC_TRAIN, CONTROL_DAC_TRAIN);
      poll(REG_STATUS, 32'h1 << ST_DAC_TRAINING, 32'h1 << ST_DAC_TRAINING, 20.0, step);
      set_control(CONTROL_DAC_TRAIN, 32'h0);
    end
    confirm_dac(100.0, step);
    if (!step) begin
      check(0, "bring_up", "DAC model never reported alignment over SPI");
      return;
    end
    set_control(CONTROL_PA | CONTROL_ADAPT, CONTROL_PA | CONTROL_ADAPT);
    poll(REG_STATUS, 32'h3 << ST_PROTECTION, 32'h2 << ST_PROTECTION, 300.0, step);
    if (!step || pa_en !== 2'b11) begin
      check(0, "bring_up", $sformatf("protection not running or pa_en %b at %s", pa_en, ns($realtime)));
      return;
    end
    bring_up_ps = $realtime - start;
    clear_alarm();
    ok = 1;
    check(1, "bring_up", $sformatf("links aligned, DAC confirmed, PA enabled after %s", ns(bring_up_ps)));
  endtask
