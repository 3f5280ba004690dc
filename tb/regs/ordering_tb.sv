// CONTROL.obs_select against the meter start that follows it over the bus, at every phase of the two clocks
`timescale 1ps / 1ps

module ordering_tb;

  localparam logic [23:0] CONTROL       = 24'h000008;
  localparam logic [23:0] LAG           = 24'h000200;
  localparam logic [23:0] METER_CONTROL = 24'h000410;
  localparam logic [31:0] ADAPT_ENABLE  = 32'h4;
  localparam logic [31:0] OBS_SELECT    = 32'h8;

  // One adapt_clk low phase is stretched by PHASE_STEP before every iteration, so the iterations together move
  // the adapt clock once across a whole ctrl_clk period.
  localparam int ITERATIONS = 66;
  localparam int PHASE_STEP = 331;

  // ctrl_clk cycles from the answer of a CONTROL write to a start that must see its obs_select (412 ns)
  localparam int SELECT_WAIT = 19;

  logic ctrl_clk = 1'b0;
  logic clk = 1'b0;
  logic ctrl_rst = 1'b1;
  logic rst = 1'b1;
  bit   stretch = 1'b0;

  always #10851 ctrl_clk = !ctrl_clk;

  initial
    forever begin
      #8138 clk = 1'b1;
      #8138 clk = 1'b0;
      if (stretch) begin
        #(PHASE_STEP);
        stretch = 1'b0;
      end
    end

  // control domain
  logic        host_valid = 1'b0;
  logic        host_write = 1'b0;
  logic [23:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        remote_valid, remote_write, remote_done, remote_refused;
  logic [23:0] remote_addr;
  logic [31:0] remote_wdata, remote_rdata;
  logic        ctrl_adapt_enable, ctrl_obs_select;
  logic [2:0]  ctrl_signal_lag   [2][8];
  logic [2:0]  ctrl_envelope_lag [2][8];
  logic [95:0] lag_word;
  logic [97:0] adapt_config;

  ctrl_regs registers (
    .clk(ctrl_clk), .rst(ctrl_rst), .hard_rst(ctrl_rst),
    .bus_valid(host_valid), .bus_write(host_write), .bus_addr(host_addr), .bus_wdata(host_wdata),
    .bus_done(host_done), .bus_rdata(host_rdata),
    .remote_valid, .remote_write, .remote_addr, .remote_wdata, .remote_done, .remote_refused, .remote_rdata,
    .pa_request(), .adapt_enable(ctrl_adapt_enable), .obs_select(ctrl_obs_select), .dac_train(), .dac_aligned(),
    .soft_reset(), .ctrl_soft_reset(), .tx_hold(), .tx_hold_ack(1'b0), .dac_training(1'b0),
    .signal_lag(ctrl_signal_lag), .envelope_lag(ctrl_envelope_lag), .bb_release(), .obs_release(),
    .align_delay(), .align_fraction(), .align_gain_i(), .align_gain_q(),
    .cpu_run(), .cpu_running(1'b0), .cpu_halted(1'b0), .cpu_halt_cause(2'd0), .cpu_pc(32'd0),
    .status(18'd0), .bb_arrival(16'd0), .obs_arrival(16'd0), .alarm_set(32'd0), .mute_event(1'b0),
    .host_alarm(), .spi_sclk(), .spi_mosi(), .spi_miso(1'b0), .spi_dac_cs_n(), .spi_adc_cs_n(),
    .dac_reset_n(), .adc_reset_n()
  );

  // the adaptation configuration word as the top level packs it
  always_comb
    for (int antenna = 0; antenna < 2; antenna++)
      for (int branch = 0; branch < 8; branch++)
        lag_word[(antenna * 8 + branch) * 6 +: 6] = {ctrl_envelope_lag[antenna][branch],
                                                     ctrl_signal_lag[antenna][branch]};

  config_sync #(.WIDTH(98)) adapt_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_data({ctrl_obs_select, ctrl_adapt_enable, lag_word}), .src_idle(),
    .dst_clk(clk), .dst_rst(rst), .dst_data(adapt_config), .dst_loaded()
  );

  // adaptation domain
  logic        bus_valid, bus_write, bus_ready;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        adapt_enable, obs_select;
  logic [2:0]  signal_lag   [2][8];
  logic [2:0]  envelope_lag [2][8];

  assign adapt_enable = adapt_config[96];
  assign obs_select   = adapt_config[97];

  always_comb
    for (int antenna = 0; antenna < 2; antenna++)
      for (int branch = 0; branch < 8; branch++)
        {envelope_lag[antenna][branch], signal_lag[antenna][branch]} = adapt_config[(antenna * 8 + branch) * 6 +: 6];

  bus_crossing adapt_bus (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_valid(remote_valid), .src_write(remote_write), .src_addr(remote_addr), .src_wdata(remote_wdata),
    .src_done(remote_done), .src_refused(remote_refused), .src_rdata(remote_rdata),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(bus_valid), .dst_write(bus_write), .dst_addr(bus_addr), .dst_wdata(bus_wdata),
    .dst_ready(bus_ready), .dst_rdata(bus_rdata)
  );

  `include "harness.svh"

  // Adapt edges are numbered. For the last CONTROL write we keep the first edge after its answer, the first
  // edge that sees the new obs_select, and the edge that decodes the next meter start.
  longint adapt_edge = 0;
  bit     measuring = 1'b0;
  longint first_edge = -1, load_edge = -1, judge_edge = -1;
  logic   judged_select = 1'b0;
  logic   expected_select = 1'b0;
  logic   last_bus_valid = 1'b0;

  always @(posedge clk) begin
    adapt_edge <= adapt_edge + 1;
    last_bus_valid <= bus_valid;
    if (load_edge < 0 && measuring && obs_select == expected_select) load_edge <= adapt_edge;
    if (judge_edge < 0 && bus_valid && !last_bus_valid && bus_write && bus_addr == METER_CONTROL) begin
      judge_edge    <= adapt_edge;
      judged_select <= obs_select;
    end
  end

  // Bus master at the fastest rate the bus allows: it drives on the falling edge, drops the request as soon as
  // it sees the answer and raises the next one a cycle later.
  task automatic ctrl_access(input bit write, input logic [23:0] address, input logic [31:0] data);
    @(negedge ctrl_clk);
    host_valid = 1'b1;
    host_write = write;
    host_addr  = address;
    host_wdata = data;
    do @(negedge ctrl_clk); while (!host_done);
    host_valid = 1'b0;
  endtask

  // The answer is the ctrl_clk edge that raises bus_done, and the next adapt edge is the first one counted.
  always @(posedge host_done) if (measuring && first_edge < 0) first_edge = adapt_edge;

  // CONTROL write that selects the given antenna, and the marks that measure its arrival
  bit selected = 1'b0;

  task automatic select(input bit antenna);
    selected        = antenna;
    expected_select = antenna;
    first_edge      = -1;
    load_edge       = -1;
    judge_edge      = -1;
    measuring       = 1'b1;
    ctrl_access(1'b1, CONTROL, ADAPT_ENABLE | (antenna ? OBS_SELECT : 32'd0));
  endtask

  task automatic settle;
    repeat (300) @(posedge ctrl_clk);
  endtask

  // figures over all phases
  longint load_most = 0, load_least = 1000, margin_least = 1000, judge_least = 1000;
  int     stale = 0;
  longint stale_load_most = 0;

  task automatic measure(input bit quiet);
    longint load = load_edge - first_edge + 1;
    longint margin = judge_edge - load_edge;
    longint judge = judge_edge - first_edge + 1;
    if (quiet) begin
      if (judge < judge_least) judge_least = judge;
      if (load > load_most) load_most = load;
      if (load < load_least) load_least = load;
      if (margin < margin_least) margin_least = margin;
    end else if (load > stale_load_most) begin
      stale_load_most = load;
    end
  endtask

  int quiet_errors = 0, wait_errors = 0;

  task automatic phase_check(inout int count, input int iteration, input bit condition, input string what);
    if (!condition) begin
      $display("  phase %0d: %s", iteration, what);
      count++;
    end
  endtask

  int lag_value = 4;

  // A LAG write of antenna 1, branch 7, whose pair is free, so it always changes the word.
  task automatic change_lag;
    lag_value = lag_value == 4 ? 5 : 4;
    ctrl_access(1'b1, LAG + 24'd60, 32'(lag_value) | (32'(lag_value) << 4));
  endtask

  initial begin
    repeat (4) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    rst      <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    select(1'b1);
    settle();

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      bit antenna;
      int starts_before;
      stretch = 1'b1;
      settle();

      // no other word in flight: the start right after the write sees the new select, both ways
      starts_before = meter_starts;
      antenna = !selected;
      select(antenna);
      ctrl_access(1'b1, METER_CONTROL, 32'h1 | (32'(antenna) << 1));
      settle();
      phase_check(quiet_errors, iteration, judged_select == antenna && meter_starts - starts_before == 1,
                  "start for the newly observed antenna refused");
      measure(1'b1);
      select(!antenna);
      ctrl_access(1'b1, METER_CONTROL, 32'h1 | (32'(antenna) << 1));
      settle();
      phase_check(quiet_errors, iteration, judged_select == !antenna && meter_starts - starts_before == 1,
                  "start for the antenna no longer observed accepted");
      measure(1'b1);

      // A LAG change just before holds the select behind its own handshake. We count how often the start
      // overtakes it, and how late the select then arrives.
      antenna = !selected;
      change_lag();
      select(antenna);
      ctrl_access(1'b1, METER_CONTROL, 32'h1 | (32'(antenna) << 1));
      settle();
      if (judged_select != antenna) stale++;
      measure(1'b0);

      // behind a LAG change, a start that waits the stated time after the answer
      antenna = !selected;
      change_lag();
      select(antenna);
      repeat (SELECT_WAIT) @(negedge ctrl_clk);
      ctrl_access(1'b1, METER_CONTROL, 32'h1 | (32'(antenna) << 1));
      settle();
      phase_check(wait_errors, iteration, judged_select == antenna, "start judged on the previous obs_select");
      measure(1'b0);
    end

    begin_test("start-after-select");
    check(quiet_errors == 0, $sformatf("%0d of %0d phases failed", quiet_errors, ITERATIONS));
    end_test();
    begin_test("start-after-select-wait-behind-lag-change");
    check(wait_errors == 0, $sformatf("%0d of %0d phases failed", wait_errors, ITERATIONS));
    end_test();

    $display("FIGURE obs_select arrives %0d to %0d adapt edges after the CONTROL write is answered", load_least,
             load_most);
    $display("FIGURE the next meter start is decoded %0d or more adapt edges after the answer, %0d or more after %s",
             judge_least, margin_least, "the select arrives");
    $display("FIGURE behind a LAG change the select arrives up to %0d adapt edges after the answer", stale_load_most);
    $display("FIGURE behind a LAG change %0d of %0d starts without a wait were judged on the previous select", stale,
             ITERATIONS);
    finish_tests();
  end

endmodule
