// Two-antenna DPD engine. Baseband samples from the 12-lane link pass through one actuator per antenna to the
// DAC link, the observation link and the feedback aligner feed the capture buffers, and the covariance array and
// table generator run behind the host register port. The protection logic sits between the links and the PA
// enables, and every crossing between the seven clock domains goes through a synchronizer listed in the clock plan.
module dpd_top (
  input  logic        ref_clk,
  input  logic        rst_n,

  input  logic        bb_clk_p,
  input  logic [11:0] bb_d_p,
  input  logic        obs_clk_p,
  input  logic [5:0]  obs_d_p,
  output logic        dac_clk_p,
  output logic [11:0] dac_d_p,
  output logic        bb_train_req,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_alarm,

  output logic        spi_sclk,
  output logic        spi_mosi,
  output logic        spi_dac_cs_n,
  output logic        spi_adc_cs_n,
  input  logic        spi_miso,
  output logic        dac_reset_n,
  output logic        adc_reset_n,
  output logic [1:0]  pa_en,
  output logic        obs_sel
);

  // clocks and resets
  logic       dac_eclk, sample_clk, adapt_clk, ctrl_clk, osc_clk, pll_lock;
  logic       ctrl_rst, sample_rst, adapt_rst, osc_rst;
  logic       bb_reset_request, obs_reset_request, dac_reset_request;
  logic [5:0] soft_reset;
  logic       ctrl_soft_reset;
  logic [1:0] bb_frame_phase, obs_frame_phase, dac_frame_phase;
  logic       frame_aligned, ref_rise, ref_phase_error;

  clock_reset clocks (
    .ref_clk, .rst_n, .soft_reset, .ctrl_soft_reset,
    .dac_eclk, .sample_clk, .adapt_clk, .ctrl_clk, .osc_clk, .pll_lock,
    .ctrl_rst, .sample_rst, .adapt_rst, .osc_rst,
    .bb_reset_request, .obs_reset_request, .dac_reset_request,
    .bb_frame_phase, .obs_frame_phase, .dac_frame_phase, .frame_aligned, .ref_rise, .ref_phase_error
  );

  // Adaptation-domain reset copies, one per unit. They all release on the same adapt_clk edge, one after
  // adapt_rst, so the units still leave reset together.
  logic       array_rst, solver_rst, generator_rst, capture_adapt_rst, registers_adapt_rst;
  logic [1:0] table_rst;

  reset_copy array_reset     (.clk(adapt_clk), .rst_in(adapt_rst), .rst_out(array_rst));
  reset_copy solver_reset    (.clk(adapt_clk), .rst_in(adapt_rst), .rst_out(solver_rst));
  reset_copy generator_reset (.clk(adapt_clk), .rst_in(adapt_rst), .rst_out(generator_rst));
  reset_copy capture_reset   (.clk(adapt_clk), .rst_in(adapt_rst), .rst_out(capture_adapt_rst));
  reset_copy registers_reset (.clk(adapt_clk), .rst_in(adapt_rst), .rst_out(registers_adapt_rst));

  // configuration from the control domain
  logic [2:0]  signal_lag   [2][8];
  logic [2:0]  envelope_lag [2][8];
  logic [3:0]  bb_release, obs_release;
  logic [10:0] align_delay    [2];
  logic [4:0]  align_fraction [2];
  logic [17:0] align_gain_i   [2];
  logic [17:0] align_gain_q   [2];
  logic [103:0] align_word;
  logic [1:0]  pa_request;
  logic        adapt_enable, obs_select, dac_train, dac_aligned, tx_hold;

  logic [95:0]  lag_word;
  logic [208:0] sample_word;
  logic [208:0] sample_config;
  logic [97:0]  adapt_config;
  logic [2:0]   adapt_signal_lag    [2][8];
  logic [2:0]   adapt_envelope_lag  [2][8];

  always_comb
    for (int antenna = 0; antenna < 2; antenna++)
      for (int branch = 0; branch < 8; branch++)
        lag_word[(antenna * 8 + branch) * 6 +: 6] = {envelope_lag[antenna][branch], signal_lag[antenna][branch]};

  always_comb
    for (int antenna = 0; antenna < 2; antenna++)
      align_word[antenna * 52 +: 52] = {align_gain_q[antenna], align_gain_i[antenna], align_fraction[antenna],
                                        align_delay[antenna]};

  assign sample_word = {obs_select, align_word, obs_release, bb_release, lag_word};

  config_sync #(.WIDTH(209)) sample_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_data(sample_word), .src_idle(),
    .dst_clk(sample_clk), .dst_rst(sample_rst), .dst_data(sample_config), .dst_loaded()
  );

  config_sync #(.WIDTH(98)) adapt_crossing (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_data({obs_select, adapt_enable, lag_word}), .src_idle(),
    .dst_clk(adapt_clk), .dst_rst(adapt_rst), .dst_data(adapt_config), .dst_loaded()
  );

  always_comb
    for (int antenna = 0; antenna < 2; antenna++)
      for (int branch = 0; branch < 8; branch++) begin
        {adapt_envelope_lag[antenna][branch], adapt_signal_lag[antenna][branch]} =
          adapt_config[(antenna * 8 + branch) * 6 +: 6];
      end

  logic [3:0]  sample_bb_release, sample_obs_release;
  logic [51:0] sample_align [2];
  logic        sample_obs_select;
  logic        adapt_adapt_enable, adapt_obs_select;

  assign {sample_obs_select, sample_align[1], sample_align[0], sample_obs_release, sample_bb_release} =
    sample_config[208:96];
  assign adapt_adapt_enable = adapt_config[96];
  assign adapt_obs_select   = adapt_config[97];

  // baseband link
  logic        bb_rst;
  logic        bb_valid, bb_aligned, bb_train_request;
  logic [63:0] bb_data;
  logic [7:0]  bb_alarm;
  logic [1:0]  bb_arrival_phase;
  logic [4:0]  bb_link_phase;

  link_rx #(.LANES(12)) baseband_link (
    .lvds_clk(bb_clk_p), .lvds_data(bb_d_p),
    .link_rst_req(bb_reset_request), .link_sclk(), .link_rst(bb_rst), .eye_tap(), .bit_slip(),
    .sample_clk, .sample_rst, .frame_phase(bb_frame_phase),
    .release_phase(sample_bb_release[1:0]), .release_frames(sample_bb_release[3:2]),
    .sample_valid(bb_valid), .sample_data(bb_data), .aligned(bb_aligned), .train_req(bb_train_request),
    .alarm(bb_alarm), .arrival_phase(bb_arrival_phase), .link_phase(bb_link_phase)
  );

  // The training request is decoded from the release state, so it leaves through a flop in its pad's IOLOGIC
  // output register (syn_useioff) and no decode glitch reaches the baseband. It is registered beside the
  // receiver first, because the pad is across the die. The reset value asks for training.
  (* syn_useioff *) logic bb_train_req_pad;
  logic bb_train_source;
  logic train_pad_rst, train_pad_rst_near;

  assign bb_train_req = bb_train_req_pad;

  // Two reset copies in a row, the second placed beside the pad (flow/floorplan.py), so that no reset net
  // crosses the die in one cycle. Their release comes two cycles late, while the receiver still asks for
  // training.
  reset_copy train_pad_reset_far  (.clk(sample_clk), .rst_in(sample_rst), .rst_out(train_pad_rst_near));
  reset_copy train_pad_reset      (.clk(sample_clk), .rst_in(train_pad_rst_near), .rst_out(train_pad_rst));

  always_ff @(posedge sample_clk)
    bb_train_source <= bb_train_request;

  always_ff @(posedge sample_clk or posedge train_pad_rst)
    if (train_pad_rst) bb_train_req_pad <= 1'b1;
    else               bb_train_req_pad <= bb_train_source;

  // actuators
  logic [31:0] x [2];
  logic [31:0] y [2];
  logic        mute;
  logic [1:0]  active_bank;
  logic [1:0]  bank_valid;
  logic [1:0]  table_we, table_refused;
  logic [2:0]  table_branch;
  logic [8:0]  table_index;
  logic [35:0] table_data;
  logic [1:0]  table_read;
  logic        table_read_bank;
  logic [35:0] table_read_data [2];
  logic [1:0]  table_lock;
  logic [1:0]  bank_in_use;
  logic [1:0]  meter_interleave;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : antennas
    // One array per antenna, because Icarus cannot connect a slice of a two-dimensional array to a port.
    logic [2:0] signal_lag_of   [8];
    logic [2:0] envelope_lag_of [8];

    for (genvar branch = 0; branch < 8; branch++) begin : branches
      assign {envelope_lag_of[branch], signal_lag_of[branch]} = sample_config[(antenna * 8 + branch) * 6 +: 6];
    end

    assign x[antenna] = bb_valid ? bb_data[antenna * 32 +: 32] : 32'd0;

    reset_copy table_reset (.clk(adapt_clk), .rst_in(adapt_rst), .rst_out(table_rst[antenna]));

    actuator gmp (
      .clk(sample_clk), .rst(sample_rst), .x(x[antenna]), .mute(1'b0),
      .signal_lag(signal_lag_of), .envelope_lag(envelope_lag_of),
      .bank_level(active_bank[antenna]), .interleave(meter_interleave[antenna]), .y(y[antenna]),
      .bank_valid(bank_valid[antenna]), .bank_in_use(bank_in_use[antenna]),
      .table_clk(adapt_clk), .table_rst(table_rst[antenna]), .table_lock(table_lock[antenna]),
      .table_we(table_we[antenna]),
      .table_branch, .table_index, .table_data, .table_refused(table_refused[antenna]),
      .table_read(table_read[antenna]), .table_read_bank, .table_read_data(table_read_data[antenna])
    );
  end

  // DAC link
  logic       dac_rst, dac_training;
  logic [1:0] tx_alarm;

  link_tx #(.LANES(12)) dac_link (
    .dac_eclk, .link_rst_req(dac_reset_request), .dac_sclk(), .dac_rst,
    .sample_clk, .sample_rst, .frame_phase(dac_frame_phase), .sample_data({y[1], y[0]}), .mute,
    .train_req(dac_train), .ready(), .dac_training, .alarm(tx_alarm), .align_count(),
    .lvds_clk(dac_clk_p), .lvds_data(dac_d_p)
  );

  // protection
  logic [1:0] protection_state;
  logic       mute_event, tx_hold_ack, watchdog_trip;
  logic       protection_rst;

  reset_copy protection_reset (.clk(sample_clk), .rst_in(sample_rst), .rst_out(protection_rst));

  protection guard (
    .clk(sample_clk), .rst(protection_rst), .bb_aligned, .frame_aligned, .ref_rise,
    .dac_aligned, .dac_training, .tx_hold, .pa_request,
    .mute, .pa_en, .state(protection_state), .mute_event, .tx_hold_ack,
    .osc_clk, .osc_rst, .pll_lock, .watchdog_trip
  );

  // observation link and aligner
  logic        obs_rst;
  logic        obs_valid, obs_aligned, obs_train_req;
  logic [31:0] obs_data;
  logic [7:0]  obs_alarm;
  logic [1:0]  obs_arrival_phase;
  logic [4:0]  obs_link_phase;
  logic [31:0] aligned_x;
  logic [35:0] aligned_y;
  logic        aligned_tag;

  // nextpnr puts CLKDIVF n on edge clock n of bank 6 or 7, so both receivers would want CLKDIV0. Feeding this
  // link through an edge-clock bridge moves it to edge clock 1.
  logic obs_edge_clock;

  ECLKBRIDGECS observation_bridge (.CLK0(obs_clk_p), .CLK1(obs_clk_p), .SEL(1'b0), .ECSOUT(obs_edge_clock));

  link_rx #(.LANES(6)) observation_link (
    .lvds_clk(obs_edge_clock), .lvds_data(obs_d_p),
    .link_rst_req(obs_reset_request), .link_sclk(), .link_rst(obs_rst), .eye_tap(), .bit_slip(),
    .sample_clk, .sample_rst, .frame_phase(obs_frame_phase),
    .release_phase(sample_obs_release[1:0]), .release_frames(sample_obs_release[3:2]),
    .sample_valid(obs_valid), .sample_data(obs_data), .aligned(obs_aligned), .train_req(obs_train_req),
    .alarm(obs_alarm), .arrival_phase(obs_arrival_phase), .link_phase(obs_link_phase)
  );

  // setting word {gain Q, gain I, fraction, delay} of the observed antenna
  logic [51:0] observed_align;

  assign observed_align = sample_align[sample_obs_select];

  logic aligner_rst, capture_sample_rst;

  reset_copy aligner_reset        (.clk(sample_clk), .rst_in(sample_rst), .rst_out(aligner_rst));
  reset_copy capture_sample_reset (.clk(sample_clk), .rst_in(sample_rst), .rst_out(capture_sample_rst));

  aligner feedback_aligner (
    .clk(sample_clk), .rst(aligner_rst),
    .delay(observed_align[10:0]), .fraction(observed_align[15:11]),
    .gain_i(observed_align[33:16]), .gain_q(observed_align[51:34]),
    .x_in(x[sample_obs_select]), .tag_in(bank_in_use[sample_obs_select] ^ meter_interleave[sample_obs_select]),
    .y_obs(obs_valid ? obs_data : 32'd0),
    .x_out(aligned_x), .tag_out(aligned_tag), .y_out(aligned_y)
  );

  // capture and covariance
  logic        capture_valid;
  logic        capture_start, capture_half, capture_start_ready;
  logic [31:0] capture_floor;
  logic [23:0] capture_deadline;
  logic        capture_busy, capture_busy_half, capture_done, capture_failed;
  logic [1:0]  capture_end_cause;
  logic [15:0] capture_retries;
  logic        capture_read, capture_read_ready, capture_read_stream, capture_read_half, capture_read_valid;
  logic [12:0] capture_read_address;
  logic [35:0] capture_read_data;
  logic        array_read, array_read_half;
  logic [12:0] array_read_address;
  logic [31:0] array_x;
  logic [35:0] array_y;

  logic [7:0][2:0] covariance_signal_lag, covariance_envelope_lag;
  logic        covariance_start, covariance_abort, covariance_half, covariance_start_ready;
  logic [1:0]  covariance_mode;
  logic        covariance_busy, covariance_busy_half, covariance_done;
  logic [31:0] covariance_cycles;
  logic        result_read, result_read_ready, result_valid;
  logic [9:0]  result_address;
  logic        host_result_read, solver_result_read;
  logic [9:0]  host_result_address, solver_result_address;
  logic [65:0] result_re, result_im;

  // A capture counts only while both PAs transmit unmuted and both links deliver. The flag of sample n waits
  // for the aligner's pair (x(n - D), y(n)), which is registered 11 edges after the edge on which both the
  // aligner and the first flag register take sample n, so the line is 12 registers long.
  localparam int ALIGNER_LATENCY = 12;

  logic [ALIGNER_LATENCY-1:0] valid_line;

  always_ff @(posedge sample_clk or posedge capture_sample_rst)
    if (capture_sample_rst) valid_line <= '0;
    else valid_line <= {valid_line[ALIGNER_LATENCY-2:0], &pa_en && !mute && bb_aligned && obs_aligned && obs_valid};

  assign capture_valid = valid_line[ALIGNER_LATENCY-1];

  capture buffers (
    .sample_clk, .sample_rst(capture_sample_rst), .sample_x(aligned_x), .sample_y(aligned_y), .sample_valid(capture_valid),
    .adapt_clk, .adapt_rst(capture_adapt_rst),
    .start(capture_start), .start_half(capture_half), .start_ready(capture_start_ready),
    .window_floor(capture_floor), .deadline(capture_deadline),
    .busy(capture_busy), .busy_half(capture_busy_half), .done(capture_done), .failed(capture_failed),
    .end_cause(capture_end_cause), .retries(capture_retries),
    .array_busy(covariance_busy), .array_half(covariance_busy_half),
    .array_read, .array_read_half, .array_read_address, .array_x, .array_y,
    .host_read(capture_read), .host_read_ready(capture_read_ready), .host_read_stream(capture_read_stream),
    .host_read_half(capture_read_half), .host_read_address(capture_read_address),
    .host_read_valid(capture_read_valid), .host_read_data(capture_read_data)
  );

  // interleaved meter, on the same pairs and flags as the capture
  logic        meter_start, meter_antenna, meter_abort, meter_start_ready;
  logic [23:0] meter_deadline;
  logic        meter_busy, meter_busy_antenna, meter_done, meter_failed, meter_interleave_active;
  logic [1:0]  meter_end_cause;
  logic        meter_read, meter_read_valid;
  logic [6:0]  meter_read_address;
  logic [31:0] meter_read_data;

  logic meter_sample_rst, meter_adapt_rst;

  reset_copy meter_sample_reset (.clk(sample_clk), .rst_in(sample_rst), .rst_out(meter_sample_rst));
  reset_copy meter_adapt_reset  (.clk(adapt_clk),  .rst_in(adapt_rst),  .rst_out(meter_adapt_rst));

  meter interleaved_meter (
    .sample_clk, .sample_rst(meter_sample_rst), .sample_delay(observed_align[10:0]),
    .pair_x(aligned_x), .pair_y(aligned_y), .pair_valid(capture_valid), .pair_tag(aligned_tag),
    .interleave(meter_interleave), .running(),
    .adapt_clk, .adapt_rst(meter_adapt_rst),
    .start(meter_start), .start_antenna(meter_antenna), .start_ready(meter_start_ready), .abort_run(meter_abort),
    .window_floor(capture_floor), .deadline(meter_deadline),
    .busy(meter_busy), .busy_antenna(meter_busy_antenna), .done(meter_done), .failed(meter_failed),
    .end_cause(meter_end_cause), .interleave_active(meter_interleave_active),
    .result_read(meter_read), .result_address(meter_read_address), .result_valid(meter_read_valid),
    .result_data(meter_read_data)
  );

  covariance array (
    .clk(adapt_clk), .rst(array_rst),
    .signal_lag(covariance_signal_lag), .envelope_lag(covariance_envelope_lag),
    .start(covariance_start), .start_half(covariance_half), .start_mode(covariance_mode),
    .abort_run(covariance_abort),
    .start_ready(covariance_start_ready),
    .busy(covariance_busy), .busy_half(covariance_busy_half), .done(covariance_done),
    .run_cycles(covariance_cycles),
    .capture_read(array_read), .capture_read_half(array_read_half), .capture_read_address(array_read_address),
    .capture_x(array_x), .capture_y(array_y),
    .result_read, .result_read_ready, .result_address, .result_valid, .result_re, .result_im
  );

  // solver, the second reader of the array results
  logic        solver_start, solver_antenna, solver_active_bank, solver_start_ready, solver_busy, solver_done;
  logic signed [5:0]  solver_lambda_log2;
  logic [2:0]  solver_step_shift;
  logic [7:0][2:0] solver_signal_lag;
  logic [1:0]  solver_flag;
  logic [5:0]  solver_flag_unknown;
  logic signed [11:0] solver_least_pivot_exponent;
  logic [31:0] solver_cycles;
  logic        solver_coefficient_we;
  logic [5:0]  solver_coefficient_address;
  logic [35:0] solver_coefficient_data;
  logic        store_valid, store_write, store_ready;
  logic [8:0]  store_address;
  logic [31:0] store_wdata, store_rdata;

  // The solver counts the answers to its reads, so it sees only those that come while it runs; the host's
  // readback is refused then.
  assign result_read    = solver_busy ? solver_result_read : host_result_read;
  assign result_address = solver_busy ? solver_result_address : host_result_address;

  solver damped_solver (
    .clk(adapt_clk), .rst(solver_rst),
    .start(solver_start), .start_ready(solver_start_ready), .antenna(solver_antenna),
    .active_bank(solver_active_bank), .lambda_log2(solver_lambda_log2), .step_shift(solver_step_shift),
    .signal_lag(solver_signal_lag), .busy(solver_busy), .done(solver_done), .flag(solver_flag),
    .flag_unknown(solver_flag_unknown), .least_pivot_exponent(solver_least_pivot_exponent),
    .run_cycles(solver_cycles),
    .result_read(solver_result_read), .result_read_ready, .result_address(solver_result_address),
    .result_valid(result_valid && solver_busy), .result_re, .result_im,
    .coefficient_we(solver_coefficient_we), .coefficient_address(solver_coefficient_address),
    .coefficient_data(solver_coefficient_data),
    .store_valid, .store_write, .store_address, .store_wdata, .store_ready, .store_rdata
  );

  // table generator
  logic        generator_start, generator_antenna, generator_busy, generator_done, generator_refused;
  logic        coefficient_we, coefficient_refused;
  logic [5:0]  coefficient_address;
  logic [35:0] coefficient_data;
  logic [1:0]  generator_table_we;
  logic [2:0]  generator_table_branch;
  logic [8:0]  generator_table_index;
  logic [35:0] generator_table_data;

  table_generator generator (
    .clk(adapt_clk), .rst(generator_rst),
    .start(generator_start), .antenna(generator_antenna), .busy(generator_busy), .done(generator_done),
    .refused(generator_refused),
    .coefficient_we, .coefficient_address, .coefficient_data, .coefficient_refused,
    .table_we(generator_table_we), .table_branch(generator_table_branch), .table_index(generator_table_index),
    .table_data(generator_table_data), .table_refused
  );

  // host port
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;
  logic        bus_valid, bus_write, bus_done;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        qspi_overrun;

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

  logic        host_valid, host_write, host_done;
  logic [23:0] host_addr;
  logic [31:0] host_wdata;

  qspi_slave host_port (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .qspi_sclk, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe,
    .bus_valid(host_valid), .bus_write(host_write), .bus_addr(host_addr), .bus_wdata(host_wdata),
    .bus_done(host_done), .bus_rdata, .overrun(qspi_overrun)
  );

  // control processor, the second bus master
  logic        cpu_run, cpu_rst, cpu_running, cpu_halted;
  logic [1:0]  cpu_halt_cause;
  logic [31:0] cpu_pc;
  logic        cpu_valid, cpu_write, cpu_done;
  logic [23:0] cpu_addr;
  logic [31:0] cpu_wdata;

  reset_sync cpu_reset (.clk(ctrl_clk), .rst_in(ctrl_rst || !cpu_run), .rst_out(cpu_rst));

  cpu_system processor (
    .clk(ctrl_clk), .rst(cpu_rst),
    .bus_valid(cpu_valid), .bus_write(cpu_write), .bus_addr(cpu_addr), .bus_wdata(cpu_wdata),
    .bus_done(cpu_done), .bus_rdata,
    .running(cpu_running), .halted(cpu_halted), .halt_cause(cpu_halt_cause), .pc(cpu_pc)
  );

  bus_arbiter masters (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .host_valid, .host_write, .host_addr, .host_wdata, .host_done,
    .cpu_valid, .cpu_write, .cpu_addr, .cpu_wdata, .cpu_done,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_done
  );

  // adaptation-domain registers
  logic        remote_valid, remote_write, remote_done, remote_refused;
  logic [23:0] remote_addr;
  logic [31:0] remote_wdata, remote_rdata;
  logic        adapt_bus_valid, adapt_bus_write, adapt_bus_ready;
  logic [23:0] adapt_bus_addr;
  logic [31:0] adapt_bus_wdata, adapt_bus_rdata;
  logic        table_refused_event, swap_refused_event, capture_failed_event, readback_refused_event;
  logic        adapt_bus_error;

  bus_crossing adapt_bus (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_valid(remote_valid), .src_write(remote_write), .src_addr(remote_addr), .src_wdata(remote_wdata),
    .src_done(remote_done), .src_refused(remote_refused), .src_rdata(remote_rdata),
    .dst_clk(adapt_clk), .dst_rst(registers_adapt_rst),
    .dst_valid(adapt_bus_valid), .dst_write(adapt_bus_write), .dst_addr(adapt_bus_addr),
    .dst_wdata(adapt_bus_wdata), .dst_ready(adapt_bus_ready), .dst_rdata(adapt_bus_rdata)
  );

  adapt_regs adapt_registers (
    .clk(adapt_clk), .rst(registers_adapt_rst),
    .bus_valid(adapt_bus_valid), .bus_write(adapt_bus_write), .bus_addr(adapt_bus_addr),
    .bus_wdata(adapt_bus_wdata), .bus_ready(adapt_bus_ready), .bus_rdata(adapt_bus_rdata),
    .adapt_enable(adapt_adapt_enable), .obs_select(adapt_obs_select), .signal_lag(adapt_signal_lag), .envelope_lag(adapt_envelope_lag),
    .active_bank, .table_we, .table_branch, .table_index, .table_data, .table_refused,
    .table_read, .table_read_bank, .table_read_data,
    .generator_start, .generator_antenna, .generator_busy, .generator_done, .generator_refused,
    .coefficient_we, .coefficient_address, .coefficient_data, .coefficient_refused,
    .generator_table_we, .generator_table_branch, .generator_table_index, .generator_table_data,
    .capture_start, .capture_half, .capture_start_ready, .capture_floor, .capture_deadline,
    .capture_busy, .capture_busy_half, .capture_done, .capture_failed, .capture_end_cause, .capture_retries,
    .capture_read, .capture_read_ready, .capture_read_stream, .capture_read_half, .capture_read_address,
    .capture_read_valid, .capture_read_data,
    .covariance_signal_lag, .covariance_envelope_lag,
    .covariance_start, .covariance_abort, .covariance_mode, .covariance_half, .covariance_start_ready,
    .covariance_busy, .covariance_busy_half, .covariance_done, .covariance_cycles,
    .result_read(host_result_read), .result_read_ready, .result_address(host_result_address), .result_valid,
    .result_re, .result_im,
    .solver_start, .solver_antenna, .solver_active_bank, .solver_lambda_log2, .solver_step_shift,
    .solver_signal_lag, .solver_start_ready, .solver_busy, .solver_done, .solver_flag, .solver_flag_unknown,
    .solver_least_pivot_exponent, .solver_cycles,
    .solver_coefficient_we, .solver_coefficient_address, .solver_coefficient_data,
    .store_valid, .store_write, .store_address, .store_wdata, .store_ready, .store_rdata,
    .meter_start, .meter_antenna, .meter_abort, .meter_start_ready, .meter_deadline, .meter_busy,
    .meter_busy_antenna, .meter_done, .meter_failed, .meter_end_cause, .meter_interleave_active,
    .meter_read, .meter_read_address, .meter_read_valid, .meter_read_data, .table_lock,
    .table_refused_event, .swap_refused_event, .capture_failed_event, .readback_refused_event,
    .bus_error_event(adapt_bus_error)
  );

  // status and alarms into the control domain
  logic [17:0] status_raw, status;
  logic [15:0] bb_arrival, obs_arrival;
  logic [21:0] sample_events, sample_alarms;
  logic [4:0]  adapt_events, adapt_alarms;
  logic        watchdog_seen;
  logic [31:0] alarm_set;

  // Alarm gathering has its own reset copy
  logic alarm_rst;

  reset_copy alarm_reset (.clk(sample_clk), .rst_in(sample_rst), .rst_out(alarm_rst));

  // The observation link's request is a decode of its release state, so STATUS takes a registered copy that
  // cannot pulse between two states.
  logic obs_train_flag;

  always_ff @(posedge sample_clk or posedge alarm_rst)
    if (alarm_rst) obs_train_flag <= 1'b1;
    else           obs_train_flag <= obs_train_req;

  assign status_raw = {frame_aligned, obs_train_flag, obs_aligned, bb_aligned, dac_training, bank_valid, pa_en,
                       protection_state, osc_rst, adapt_rst, sample_rst, dac_rst, obs_rst, bb_rst, pll_lock};

  sync2 #(.WIDTH(18)) status_crossing (.clk(ctrl_clk), .rst(ctrl_rst), .d(status_raw), .q(status));
  sync2 #(.WIDTH(32)) arrival_crossing (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .d({9'd0, obs_link_phase, obs_arrival_phase, 9'd0, bb_link_phase, bb_arrival_phase}),
    .q({obs_arrival, bb_arrival})
  );
  sync2 watchdog_crossing (.clk(ctrl_clk), .rst(ctrl_rst), .d(watchdog_trip), .q(watchdog_seen));

  logic bb_aligned_last, obs_aligned_last;

  always_ff @(posedge sample_clk or posedge alarm_rst)
    if (alarm_rst) begin
      bb_aligned_last  <= 1'b0;
      obs_aligned_last <= 1'b0;
    end else begin
      bb_aligned_last  <= bb_aligned;
      obs_aligned_last <= obs_aligned;
    end

  assign sample_events = {mute_event, ref_phase_error, |tx_alarm, dac_training, obs_alarm,
                          obs_aligned_last && !obs_aligned, bb_alarm, bb_aligned_last && !bb_aligned};

  // Each event is registered beside its source and again in event_sync, so the wire across the die has a cycle
  // of its own. The source register needs no reset, because every source is in reset with it.
  logic [21:0] sample_event_source;

  initial sample_event_source = '0;

  always_ff @(posedge sample_clk)
    sample_event_source <= sample_events;

  event_sync #(.WIDTH(22)) sample_alarm_crossing (
    .src_clk(sample_clk), .src_event(sample_event_source),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_event(sample_alarms)
  );

  assign adapt_events = {adapt_bus_error, readback_refused_event, capture_failed_event, swap_refused_event, table_refused_event};

  event_sync #(.WIDTH(5)) adapt_alarm_crossing (
    .src_clk(adapt_clk), .src_event(adapt_events),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_event(adapt_alarms)
  );

  always_comb begin
    alarm_set        = '0;
    alarm_set[20:0]  = sample_alarms[20:0];
    alarm_set[21]    = watchdog_seen;
    alarm_set[23]    = sample_alarms[21];
    alarm_set[24]    = adapt_alarms[4];
    alarm_set[27]    = adapt_alarms[0];
    alarm_set[28]    = adapt_alarms[2];
    alarm_set[29]    = adapt_alarms[1];
    alarm_set[30]    = adapt_alarms[3];
    alarm_set[31]    = qspi_overrun;
  end

  // A sample domain in reset has its PA enables cleared already, so it acknowledges a TX hold.
  logic status_tx_hold_ack;

  sync2 hold_ack_crossing (.clk(ctrl_clk), .rst(ctrl_rst), .d(tx_hold_ack || sample_rst),
                           .q(status_tx_hold_ack));

  // control-domain registers
  ctrl_regs registers (
    .clk(ctrl_clk), .rst(ctrl_rst), .hard_rst(!rst_n),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_done, .bus_rdata,
    .remote_valid, .remote_write, .remote_addr, .remote_wdata, .remote_done, .remote_refused, .remote_rdata,
    .pa_request, .adapt_enable, .obs_select, .obs_sel, .dac_train, .dac_aligned, .soft_reset, .ctrl_soft_reset,
    .tx_hold, .tx_hold_ack(status_tx_hold_ack), .dac_training(status[13]),
    .signal_lag, .envelope_lag, .bb_release, .obs_release,
    .align_delay, .align_fraction, .align_gain_i, .align_gain_q,
    .cpu_run, .cpu_running, .cpu_halted, .cpu_halt_cause, .cpu_pc,
    .status, .bb_arrival, .obs_arrival, .alarm_set, .mute_event(sample_alarms[21]), .host_alarm,
    .spi_sclk, .spi_mosi, .spi_miso, .spi_dac_cs_n, .spi_adc_cs_n, .dac_reset_n, .adc_reset_n
  );

endmodule
