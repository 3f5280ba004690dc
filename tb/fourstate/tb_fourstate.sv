// Four-state power-up of dpd_top: no control pin or unit output may be X or Z once every domain reset has ended
`timescale 1ps/1ps
module tb_fourstate;

  localparam real REF_PS = 1.0e12 / 30.72e6;

  logic       ref_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       bb_clk_p = 1'b0;
  logic [11:0] bb_d_p = '0;
  logic       obs_clk_p = 1'b0;
  logic [5:0] obs_d_p = '0;
  logic       qspi_sclk = 1'b0;
  logic       qspi_cs_n = 1'b1;
  wire  [3:0] qspi_io;
  logic       spi_miso = 1'b0;

  wire        dac_clk_p;
  wire [11:0] dac_d_p;
  wire        bb_train_req;
  wire        host_alarm;
  wire        spi_sclk, spi_mosi, spi_dac_cs_n, spi_adc_cs_n;
  wire        dac_reset_n, adc_reset_n;
  wire [1:0]  pa_en;
  wire        obs_sel;

  // The host releases IO between transactions, and the board holds the lines low.
  pulldown (weak0) io_pull [3:0] (qspi_io);

  logic [3:0] host_nibble = '0;
  logic       host_drive = 1'b0;

  assign qspi_io = host_drive ? host_nibble : 4'bzzzz;

  dpd_top dut (
    .ref_clk, .rst_n, .bb_clk_p, .bb_d_p, .obs_clk_p, .obs_d_p, .dac_clk_p, .dac_d_p, .bb_train_req,
    .qspi_sclk, .qspi_cs_n, .qspi_io, .host_alarm,
    .spi_sclk, .spi_mosi, .spi_dac_cs_n, .spi_adc_cs_n, .spi_miso, .dac_reset_n, .adc_reset_n, .pa_en, .obs_sel
  );

  always #(REF_PS / 2.0) ref_clk = ~ref_clk;

  // The bitstream loads every block RAM, so the array's results start at zero and not at X.
  initial
    for (int index = 0; index < 1024; index++) dut.array.result_memory[index] = '0;

  // pins under check, one bit each
  localparam int PINS = 28;

  wire [PINS-1:0] pins = {pa_en, obs_sel, bb_train_req, host_alarm, spi_sclk, spi_mosi, spi_dac_cs_n, spi_adc_cs_n,
                          dac_reset_n, adc_reset_n, dac_clk_p, dac_d_p, qspi_io};

  function automatic string pin_name(input int index);
    case (index)
      27: return "pa_en[1]";
      26: return "pa_en[0]";
      25: return "obs_sel";
      24: return "bb_train_req";
      23: return "host_alarm";
      22: return "spi_sclk";
      21: return "spi_mosi";
      20: return "spi_dac_cs_n";
      19: return "spi_adc_cs_n";
      18: return "dac_reset_n";
      17: return "adc_reset_n";
      16: return "dac_clk_p";
      default:
        if (index >= 4) return $sformatf("dac_d_p[%0d]", index - 4);
        else return $sformatf("qspi_io[%0d]", index);
    endcase
  endfunction

  // every domain whose logic drives a checked pin
  wire resets_active = dut.ctrl_rst !== 1'b0 || dut.sample_rst !== 1'b0 || dut.adapt_rst !== 1'b0 ||
                       dut.osc_rst !== 1'b0 || dut.dac_rst !== 1'b0;

  real   reset_end = -1.0;
  int    bad_pins = 0;
  int    good_pins = 0;
  bit    reported [PINS];
  int    toggles [PINS];
  logic [PINS-1:0] last_pins;

  task automatic check_pins(input string when);
    for (int index = 0; index < PINS; index++)
      if ((pins[index] === 1'bx || pins[index] === 1'bz) && !reported[index]) begin
        reported[index] = 1'b1;
        bad_pins++;
        $display("FAIL fourstate_%s: %b at %0.1f ns (%s)", pin_name(index), pins[index], $realtime / 1000.0, when);
      end
  endtask

  //----------------------------------------------------------------------------------------------------------
  // unit outputs

  localparam int UNITS = 18;

  function automatic string unit_name(input int unit);
    case (unit)
      0:  return "clock_reset";
      1:  return "baseband_link";
      2:  return "observation_link";
      3:  return "actuators";
      4:  return "dac_link";
      5:  return "protection";
      6:  return "aligner";
      7:  return "capture";
      8:  return "covariance";
      9:  return "solver";
      10: return "generator";
      11: return "adapt_registers";
      12: return "host_port";
      13: return "processor";
      14: return "bus_arbiter";
      15: return "adapt_bus";
      16: return "ctrl_registers";
      default: return "crossings";
    endcase
  endfunction

  bit watching = 1'b0;
  int outputs_of [UNITS];
  int faults_of [UNITS];
  int changes_of [UNITS];

  // Every change is checked, and the first five unknowns of a unit are printed.
  task automatic check_output(input int unit, input string name, input logic [255:0] value);
    changes_of[unit]++;
    if ($isunknown(value)) begin
      faults_of[unit]++;
      if (faults_of[unit] <= 5)
        $display("FAIL fourstate_%s: %s is %h at %0.1f ns", unit_name(unit), name, value, $realtime / 1000.0);
    end
  endtask

`define OUTPUT(unit, signal) \
  initial outputs_of[unit]++; \
  always @(signal or watching) if (watching) check_output(unit, `"signal`", signal);

  // data words are checked while their strobe or select is asserted
  `OUTPUT(0, dut.ctrl_rst)
  `OUTPUT(0, dut.sample_rst)
  `OUTPUT(0, dut.adapt_rst)
  `OUTPUT(0, dut.osc_rst)
  `OUTPUT(0, dut.pll_lock)
  `OUTPUT(0, dut.dac_frame_phase)
  `OUTPUT(0, dut.frame_aligned)
  `OUTPUT(0, dut.ref_rise)
  `OUTPUT(0, dut.ref_phase_error)
  `OUTPUT(0, dut.bb_reset_request)
  `OUTPUT(0, dut.obs_reset_request)
  `OUTPUT(0, dut.dac_reset_request)

  `OUTPUT(1, dut.bb_rst)
  `OUTPUT(1, dut.bb_valid)
  `OUTPUT(1, dut.bb_aligned)
  `OUTPUT(1, dut.bb_alarm)
  `OUTPUT(1, dut.bb_arrival_phase)
  `OUTPUT(1, dut.bb_link_phase)
  `OUTPUT(1, dut.bb_valid ? dut.bb_data : 64'd0)

  `OUTPUT(2, dut.obs_rst)
  `OUTPUT(2, dut.obs_valid)
  `OUTPUT(2, dut.obs_aligned)
  `OUTPUT(2, dut.obs_train_req)
  `OUTPUT(2, dut.obs_alarm)
  `OUTPUT(2, dut.obs_arrival_phase)
  `OUTPUT(2, dut.obs_link_phase)
  `OUTPUT(2, dut.obs_valid ? dut.obs_data : 32'd0)

  `OUTPUT(3, dut.bank_valid)
  `OUTPUT(3, dut.table_refused)
  `OUTPUT(3, dut.y[0])
  `OUTPUT(3, dut.y[1])

  `OUTPUT(4, dut.dac_rst)
  `OUTPUT(4, dut.dac_training)
  `OUTPUT(4, dut.tx_alarm)

  `OUTPUT(5, dut.mute)
  `OUTPUT(5, dut.pa_en)
  `OUTPUT(5, dut.protection_state)
  `OUTPUT(5, dut.mute_event)
  `OUTPUT(5, dut.tx_hold_ack)
  `OUTPUT(5, dut.watchdog_trip)

  `OUTPUT(6, dut.aligned_x)
  `OUTPUT(6, dut.aligned_y)

  `OUTPUT(7, dut.capture_start_ready)
  `OUTPUT(7, dut.capture_busy)
  `OUTPUT(7, dut.capture_busy_half)
  `OUTPUT(7, dut.capture_done)
  `OUTPUT(7, dut.capture_failed)
  `OUTPUT(7, dut.capture_end_cause)
  `OUTPUT(7, dut.capture_retries)
  `OUTPUT(7, dut.capture_read_ready)
  `OUTPUT(7, dut.capture_read_valid)

  `OUTPUT(8, dut.covariance_start_ready)
  `OUTPUT(8, dut.covariance_busy)
  `OUTPUT(8, dut.covariance_busy_half)
  `OUTPUT(8, dut.covariance_done)
  `OUTPUT(8, dut.covariance_cycles)
  `OUTPUT(8, dut.array_read)
  `OUTPUT(8, dut.array_read ? {dut.array_read_half, dut.array_read_address} : 14'd0)
  `OUTPUT(8, dut.result_read_ready)
  `OUTPUT(8, dut.result_valid)

  `OUTPUT(9, dut.solver_start_ready)
  `OUTPUT(9, dut.solver_busy)
  `OUTPUT(9, dut.solver_done)
  `OUTPUT(9, dut.solver_flag)
  `OUTPUT(9, dut.solver_flag_unknown)
  `OUTPUT(9, dut.solver_least_pivot_exponent)
  `OUTPUT(9, dut.solver_cycles)
  `OUTPUT(9, dut.solver_result_read)
  `OUTPUT(9, dut.solver_result_read ? dut.solver_result_address : 10'd0)
  `OUTPUT(9, dut.solver_coefficient_we)
  `OUTPUT(9, dut.solver_coefficient_we ? {dut.solver_coefficient_address, dut.solver_coefficient_data} : 42'd0)
  `OUTPUT(9, dut.store_ready)

  `OUTPUT(10, dut.generator_busy)
  `OUTPUT(10, dut.generator_done)
  `OUTPUT(10, dut.generator_refused)
  `OUTPUT(10, dut.coefficient_refused)
  `OUTPUT(10, dut.generator_table_we)
  `OUTPUT(10, |dut.generator_table_we ? {dut.generator_table_branch, dut.generator_table_index} : 12'd0)

  `OUTPUT(11, dut.adapt_bus_ready)
  `OUTPUT(11, dut.adapt_bus_ready ? dut.adapt_bus_rdata : 32'd0)
  `OUTPUT(11, dut.active_bank)
  `OUTPUT(11, dut.table_we)
  `OUTPUT(11, dut.table_read)
  `OUTPUT(11, dut.generator_start)
  `OUTPUT(11, dut.coefficient_we)
  `OUTPUT(11, dut.capture_start)
  `OUTPUT(11, dut.capture_read)
  `OUTPUT(11, dut.covariance_start)
  `OUTPUT(11, dut.covariance_start ? {dut.covariance_mode, dut.covariance_half} : 3'd0)
  `OUTPUT(11, dut.host_result_read)
  `OUTPUT(11, dut.solver_start)
  `OUTPUT(11, dut.solver_start ? {dut.solver_antenna, dut.solver_active_bank, dut.solver_lambda_log2,
                                  dut.solver_step_shift, dut.solver_signal_lag} : 36'd0)
  `OUTPUT(11, dut.store_valid)
  `OUTPUT(11, {dut.table_refused_event, dut.swap_refused_event, dut.capture_failed_event,
               dut.readback_refused_event, dut.adapt_bus_error})

  `OUTPUT(12, dut.host_valid)
  `OUTPUT(12, dut.host_valid ? {dut.host_write, dut.host_addr} : 25'd0)
  `OUTPUT(12, dut.qspi_io_oe)
  `OUTPUT(12, dut.qspi_overrun)

  `OUTPUT(13, dut.cpu_rst)
  `OUTPUT(13, dut.cpu_valid)
  `OUTPUT(13, dut.cpu_valid ? {dut.cpu_write, dut.cpu_addr} : 25'd0)
  `OUTPUT(13, dut.cpu_valid && dut.cpu_write ? dut.cpu_wdata : 32'd0)
  `OUTPUT(13, dut.cpu_running)
  `OUTPUT(13, dut.cpu_halted)
  `OUTPUT(13, dut.cpu_halt_cause)
  `OUTPUT(13, dut.cpu_pc)

  `OUTPUT(14, dut.bus_valid)
  `OUTPUT(14, dut.bus_valid ? {dut.bus_write, dut.bus_addr} : 25'd0)
  `OUTPUT(14, dut.host_done)
  `OUTPUT(14, dut.cpu_done)

  `OUTPUT(15, dut.remote_done)
  `OUTPUT(15, dut.remote_refused)
  `OUTPUT(15, dut.remote_done ? dut.remote_rdata : 32'd0)
  `OUTPUT(15, dut.adapt_bus_valid)
  `OUTPUT(15, dut.adapt_bus_valid ? {dut.adapt_bus_write, dut.adapt_bus_addr} : 25'd0)

  `OUTPUT(16, dut.bus_done)
  `OUTPUT(16, dut.bus_done ? dut.bus_rdata : 32'd0)
  `OUTPUT(16, dut.remote_valid)
  `OUTPUT(16, dut.pa_request)
  `OUTPUT(16, dut.adapt_enable)
  `OUTPUT(16, dut.obs_select)
  `OUTPUT(16, dut.dac_train)
  `OUTPUT(16, dut.dac_aligned)
  `OUTPUT(16, dut.soft_reset)
  `OUTPUT(16, dut.ctrl_soft_reset)
  `OUTPUT(16, dut.tx_hold)
  `OUTPUT(16, dut.cpu_run)
  `OUTPUT(16, dut.sample_word)

  `OUTPUT(17, dut.sample_config)
  `OUTPUT(17, dut.adapt_config)
  `OUTPUT(17, dut.status)
  `OUTPUT(17, {dut.bb_arrival, dut.obs_arrival})
  `OUTPUT(17, dut.sample_alarms)
  `OUTPUT(17, dut.adapt_alarms)
  `OUTPUT(17, dut.watchdog_seen)
  `OUTPUT(17, dut.status_tx_hold_ack)

  //----------------------------------------------------------------------------------------------------------
  // host writes over QSPI (mode 0, command 0x38, address and data high nibble first)

  localparam real QSPI_HALF_PS = 90000.0;

  task automatic host_nibble_out(input logic [3:0] nibble);
    host_nibble = nibble;
    host_drive = 1'b1;
    #(QSPI_HALF_PS);
    qspi_sclk = 1'b1;
    #(QSPI_HALF_PS);
    qspi_sclk = 1'b0;
  endtask

  task automatic host_write(input logic [23:0] address, input logic [31:0] value);
    logic [63:0] frame;
    frame = {8'h38, address, value};
    qspi_cs_n = 1'b0;
    for (int k = 15; k >= 0; k--) host_nibble_out(frame[4 * k +: 4]);
    host_drive = 1'b0;
    #(QSPI_HALF_PS);
    qspi_cs_n = 1'b1;
    #(2.0 * QSPI_HALF_PS);
  endtask

  integer run_us = 10;
  integer timeout_us = 200;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("timeout_us=%d", timeout_us));

    // rst_n and the PLL's reset term fall and rise 1 ns after time zero, because a level set at time zero is no
    // edge and every reset synchronizer would miss its asynchronous assertion and start from X. No clock edge
    // comes before then.
    force dut.clocks.pll_reset = 1'b0;
    #(1000);
    rst_n = 1'b0;
    release dut.clocks.pll_reset;
    #(199000);
    rst_n = 1'b1;
    $display("rst_n released at %0.1f ns", $realtime / 1000.0);
  end

  initial begin
    #(longint'(timeout_us) * 1000000);
    $display("FAIL fourstate_reset: domain resets still active at %0.1f ns (ctrl %b sample %b adapt %b osc %b dac %b)",
             $realtime / 1000.0, dut.ctrl_rst, dut.sample_rst, dut.adapt_rst, dut.osc_rst, dut.dac_rst);
    $display("0 passed, 1 failed");
    $finish;
  end

  // Planted faults for the negative run: an unknown observation select register and its pad register, and an
  // unknown solver state right after reset. The pin comes from the pad register, which a CONTROL write loads
  // beside obs_select, so an X on obs_select alone never reaches it.
  initial begin
    if ($test$plusargs("plant_x")) begin
      wait (reset_end >= 0.0);
      #1000;
      force dut.registers.obs_select = 1'bx;
      force dut.registers.obs_sel = 1'bx;
      force dut.damped_solver.flag = 2'bxx;
      #1000;
      release dut.registers.obs_select;
      release dut.registers.obs_sel;
      release dut.damped_solver.flag;
      $display("planted X on dut.registers.obs_select, its pad register and dut.damped_solver.flag at %0.1f ns",
               ($realtime - 1000.0) / 1000.0);
    end
  end

  // Solver run and processor start by the host. The solver runs on the zero results, so its diagonal pass ends
  // the run on the energy floor. The firmware then brings up the converters and waits for the baseband link.
  int run_faults = 0;
  int spi_transfers = 0;
  string solver_outcome = "not started";
  string processor_outcome = "not started";

  always @(negedge spi_dac_cs_n or negedge spi_adc_cs_n) if (watching) spi_transfers++;

  initial begin
    wait (reset_end >= 0.0);
    #1000000;
    host_write(24'h000008, 32'h0000_0004);
    host_write(24'h000330, 32'h0000_0001);
    fork
      wait (dut.solver_done === 1'b1);
      #20000000;
    join_any
    disable fork;
    if (dut.solver_done === 1'b1) begin
      solver_outcome = $sformatf("run done at %0.1f ns, flag %0d, %0d cycles", $realtime / 1000.0,
                                 dut.solver_flag, dut.solver_cycles);
    end else begin
      solver_outcome = "run not done";
      run_faults++;
      $display("FAIL fourstate_solver_run: no done within 20 us of the start (busy %b, refused %b)",
               dut.solver_busy, dut.adapt_registers.solver_start_refused);
    end
    host_write(24'h000020, 32'h0000_0001);
    fork
      wait (dut.cpu_running === 1'b1);
      #5000000;
    join_any
    disable fork;
    if (dut.cpu_running === 1'b1) begin
      processor_outcome = $sformatf("running from %0.1f ns", $realtime / 1000.0);
    end else begin
      processor_outcome = "not running";
      run_faults++;
      $display("FAIL fourstate_processor_run: not running 5 us after CPU_CONTROL.run was written");
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    wait (!resets_active);
    reset_end = $realtime;
    $display("every domain reset ended at %0.1f ns (PLL lock %b)", reset_end / 1000.0, dut.pll_lock);
    watching = 1'b1;
    check_pins("at reset end");
    fork
      forever begin
        last_pins = pins;
        @(pins);
        for (int index = 0; index < PINS; index++) if (pins[index] !== last_pins[index]) toggles[index]++;
        check_pins("after reset end");
      end
      #(longint'(run_us) * 1000000);
    join_any
    disable fork;
    check_pins("end of run");
    if (resets_active) begin
      $display("FAIL fourstate_reset: a domain reset was asserted again during the run");
      bad_pins++;
    end
    for (int index = 0; index < PINS; index++)
      if (!reported[index]) begin
        good_pins++;
        $display("PASS fourstate_%s: known from %0.1f ns to %0.1f ns, %0d changes, ends %b", pin_name(index),
                 reset_end / 1000.0, $realtime / 1000.0, toggles[index], pins[index]);
      end
    for (int unit = 0; unit < UNITS; unit++)
      if (faults_of[unit] == 0) begin
        string detail;
        detail = "";
        if (unit == 9) detail = $sformatf(", %s", solver_outcome);
        if (unit == 13)
          detail = $sformatf(", %s, PC %h, halted %b, %0d SPI transfers", processor_outcome, dut.cpu_pc,
                             dut.cpu_halted, spi_transfers);
        good_pins++;
        $display("PASS fourstate_%s: %0d outputs known from %0.1f ns to %0.1f ns, %0d changes%s", unit_name(unit),
                 outputs_of[unit], reset_end / 1000.0, $realtime / 1000.0, changes_of[unit] - outputs_of[unit],
                 detail);
      end else begin
        bad_pins++;
        $display("FAIL fourstate_%s: %0d unknown values on %0d outputs", unit_name(unit), faults_of[unit],
                 outputs_of[unit]);
      end
    bad_pins += run_faults;
    $display("%0d passed, %0d failed", good_pins, bad_pins);
    $finish;
  end

endmodule
