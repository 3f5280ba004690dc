// Capture starts beside a covariance run, and run results met by a sample-domain reset, included in tb_top

  localparam logic [23:0] REG_METER_STATUS   = 24'h000414;
  localparam logic [23:0] REG_METER_DEADLINE = 24'h000418;

  // Half 1 of the capture buffers, read directly, must be 8,192 consecutive samples of the antenna 0 stimulus
  function automatic bit half_one_is_stimulus(output int first);
    logic [31:0] x [8192];
    first = -1;
    for (int n = 0; n < 8192; n++) begin
      logic [13:0] address = {1'b1, 13'(n)};
      x[n] = {dut.buffers.x_group[7].memory[address], dut.buffers.x_group[6].memory[address],
              dut.buffers.x_group[5].memory[address], dut.buffers.x_group[4].memory[address],
              dut.buffers.x_group[3].memory[address], dut.buffers.x_group[2].memory[address],
              dut.buffers.x_group[1].memory[address], dut.buffers.x_group[0].memory[address]};
    end
    for (int offset = 0; offset < stim_length; offset++) begin
      bit equal = 1;
      if (stim[TRAFFIC][0][offset] != x[0]) continue;
      for (int n = 1; n < 8192 && equal; n++) equal = stim[TRAFFIC][0][(offset + n) % stim_length] == x[n];
      if (equal) begin
        first = offset;
        return 1;
      end
    end
    return 0;
  endfunction

  // Capture start while the array reads half 0. A start into half 1 must run and capture the stimulus, and a
  // start into half 0 must be refused. The delay runs from the COV_CONTROL write to the CAPTURE_CONTROL write.
  task automatic capture_half_case(input bit converse, input real delay_us);
    string name = $sformatf("capture_half_%s_%0.0fus", converse ? "read" : "free", delay_us);
    logic [31:0] value, cov_status, later;
    bit ok;
    int first;

    reg_write(REG_CAPTURE_FLOOR, 32'h0);
    reg_write(REG_CAPTURE_DEADLINE, 32'd552960);
    reg_write(REG_CAPTURE, 32'h1);
    poll(REG_CAPTURE_STAT, 32'h5, 32'h4, 3000.0, ok);
    if (!ok) begin
      reg_read(REG_CAPTURE_STAT, value);
      check(0, name, $sformatf("the capture into half 0 did not finish, CAPTURE_STATUS %h", value));
      return;
    end
    if (converse) reg_write(REG_CAPTURE, 32'h4);

    reg_write(REG_COV, 32'h11);
    wait_us(delay_us);
    reg_write(REG_CAPTURE, converse ? 32'h1 : 32'h5);
    reg_read(REG_CAPTURE_STAT, value);
    reg_read(REG_COV_STATUS, cov_status);

    if (converse) begin
      wait_us(5.0);
      reg_read(REG_CAPTURE_STAT, later);
      check(cov_status[0] && !cov_status[1] && value[6] && value[3:0] == 4'h0 && later == value, name,
            $sformatf("start into the half the array reads %0.0f us after the covariance start: CAPTURE_STATUS %h, 5 us later %h (refused 0x40 wanted), COV_STATUS %h",
                      delay_us, value, later, cov_status));
    end else begin
      bit started = cov_status[0] && !cov_status[1] && value[0] && value[1] && !value[6];
      ok = 0;
      if (started) poll(REG_CAPTURE_STAT, 32'h5, 32'h4, 3000.0, ok);
      reg_read(REG_CAPTURE_STAT, later);
      ok = ok && later[6:2] == 5'b00001 && half_one_is_stimulus(first);
      check(ok, name, $sformatf("start into the free half %0.0f us after the covariance start: CAPTURE_STATUS %h (busy, half 1 wanted), COV_STATUS %h, at the end %h, half 1 %s",
                                delay_us, value, cov_status, later,
                                first >= 0 ? $sformatf("equal to the stimulus from sample %0d", first) : "not the stimulus"));
    end
    poll(REG_COV_STATUS, 32'h5, 32'h4, 2000.0, ok);
    if (!ok) check(0, name, "the power-only covariance run did not finish");
  endtask

  task automatic test_capture_half();
    real delays [4] = '{1.0, 4.0, 10.0, 20.0};
    foreach (delays[k]) begin
      capture_half_case(0, delays[k]);
      capture_half_case(1, delays[k]);
    end
  endtask

  // Sample-side completion of the capture and meter runs, and the sample-domain reset
  real capture_complete_ps = -1.0;
  real meter_complete_ps = -1.0;
  real sample_reset_ps = -1.0;

  initial forever begin
    @(posedge dut.buffers.complete);
    capture_complete_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.interleaved_meter.complete);
    meter_complete_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.sample_rst);
    sample_reset_ps = $realtime;
  end

  // One run that ends at its deadline, with RESET.sample written at a swept time. The run must end as failed
  // with end cause 1 (deadline) or 2 (aborted by the reset), never as done.
  task automatic result_reset_sweep(input bit meter);
    string name = meter ? "result_reset_meter" : "result_reset_capture";
    logic [23:0] control_address = meter ? REG_METER : REG_CAPTURE;
    logic [23:0] status_address = meter ? REG_METER_STATUS : REG_CAPTURE_STAT;
    int   done_bit = meter ? 1 : 2;
    int   failed_bit = meter ? 2 : 3;
    int   steps = 40;
    int   bad = 0;
    int   deadline_ends = 0;
    int   reset_ends = 0;
    int   in_window = 0;
    real  complete_after;
    real  reset_after;
    real  start_ps;
    string outcomes = "";
    logic [31:0] value;

    if (meter) reg_write(REG_METER_DEADLINE, 32'd600);
    else reg_write(REG_CAPTURE_DEADLINE, 32'd300);

    // no reset: the time from the start write to complete, and from a RESET write to the sample reset
    wait_clock_grid();
    start_ps = $realtime;
    reg_write(control_address, 32'h1);
    wait_us(10.0);
    complete_after = (meter ? meter_complete_ps : capture_complete_ps) - start_ps;
    reg_read(status_address, value);
    check(value[failed_bit] && value[5:4] == 2'd1 && !value[done_bit], {name, "_deadline"},
          $sformatf("with no reset the run ends at its deadline %s after the start write: status %h",
                    ns(complete_after), value));
    wait_clock_grid();
    start_ps = $realtime;
    reg_write(REG_RESET, 32'h1 << DOMAIN_SAMPLE);
    reset_after = sample_reset_ps - start_ps;
    wait_us(2.0);
    reg_write(REG_RESET, 32'h0);
    wait_us(3.0);

    // the sample reset sweeps from 60 ns before complete to 100 ns after it
    for (int step = 0; step < steps; step++) begin
      real offset_ps = -60000.0 + step * 4000.0;
      real landed;
      bit  done, deadline, aborted;
      capture_complete_ps = -1.0;
      meter_complete_ps = -1.0;
      sample_reset_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      reg_write(control_address, 32'h1);
      if (start_ps + complete_after - reset_after + offset_ps > $realtime)
        #(start_ps + complete_after - reset_after + offset_ps - $realtime);
      reg_write(REG_RESET, 32'h1 << DOMAIN_SAMPLE);
      wait_us(2.0);
      reg_write(REG_RESET, 32'h0);
      wait_us(3.0);
      reg_read(status_address, value);
      landed = (meter ? meter_complete_ps : capture_complete_ps) < 0.0 ? -1.0e6 :
               sample_reset_ps - (meter ? meter_complete_ps : capture_complete_ps);
      if (landed >= 14000.0 && landed <= 46000.0) in_window++;
      done = value[done_bit];
      deadline = !done && value[failed_bit] && value[5:4] == 2'd1;
      aborted = !done && value[failed_bit] && value[5:4] == 2'd2;
      if (deadline) deadline_ends++;
      else if (aborted) reset_ends++;
      else bad++;
      outcomes = {outcomes, $sformatf(" %0.0f:%0s", landed / 1000.0, deadline ? "1" : aborted ? "2" : $sformatf("%h", value))};
      if (!deadline && !aborted)
        $display("  %s: RESET's last SCLK rise %s after the start's, the reset %s after complete: status %h",
                 name, ns(complete_after - reset_after + offset_ps),
                 landed < -1.0e5 ? "before" : ns(landed), value);
    end
    check(bad == 0 && deadline_ends > 0 && reset_ends > 0 && in_window > 0, name,
          $sformatf("%0d sample resets 4 ns apart around the deadline end: %0d failed with cause 1, %0d with cause 2, %0d neither (done or other); %0d landed 14 to 46 ns after complete; ns from complete to the reset and outcome:%s",
                    steps, deadline_ends, reset_ends, bad, in_window, outcomes));
  endtask

  task automatic test_result_reset();
    // adapt_enable alone, so that the PA enables are off and no sample is counted
    control = '0;
    set_control(32'hFFFF_FFFF, CONTROL_ADAPT);
    reg_write(REG_CAPTURE_FLOOR, 32'h0);
    result_reset_sweep(0);
    result_reset_sweep(1);
  endtask
