// Bring-up of both receive links with the ADC's start-up training, included in tb_top

  // A link that trains first on the ADC's start-up training (133 us), has its release written, and then needs
  // up to three more trainings (each an eye scan of 45 us, the host's SPI command of about 40 us and the margin
  // check) is aligned 133 + 3 x 100 us after its clock starts, so both links get 600 us from the start of their
  // far end (rst_n for the baseband, adc_reset_n for the ADC).
  localparam real RELEASE_BOUND_PS = 600.0e6;
  localparam real USUAL_LATENCY_PS = 464723.0;

  real adc_start_ps = -1.0;
  real reset_end_ps = -1.0;
  real first_aligned_ps [2] = '{-1.0, -1.0};

  initial forever begin
    @(posedge rst_n);
    reset_end_ps = $realtime;
  end

  initial forever begin
    @(posedge adc_reset_n);
    if (adc_start_ps < 0.0) adc_start_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.bb_aligned);
    if (first_aligned_ps[0] < 0.0) first_aligned_ps[0] = $realtime;
  end

  initial forever begin
    @(posedge dut.obs_aligned);
    if (first_aligned_ps[1] < 0.0) first_aligned_ps[1] = $realtime;
  end

  function automatic string aligned_text(input int link, input real from_ps);
    if (first_aligned_ps[link] < 0.0) return $sformatf("not aligned %s after its start", ns($realtime - from_ps));
    return $sformatf("aligned %s after its start", ns(first_aligned_ps[link] - from_ps));
  endfunction

  // Observation lane skews from +obs_skew_ps=a,b,c,d,e,f
  task automatic release_skews();
    string text;
    int skew [6];
    if ($value$plusargs("obs_skew_ps=%s", text) &&
        $sscanf(text, "%d,%d,%d,%d,%d,%d", skew[0], skew[1], skew[2], skew[3], skew[4], skew[5]) == 6)
      foreach (skew[lane]) obs.lane_skew_ps[lane] = skew[lane];
    $display("  observation lane skews (ps) %0d %0d %0d %0d %0d %0d", obs.lane_skew_ps[0], obs.lane_skew_ps[1],
             obs.lane_skew_ps[2], obs.lane_skew_ps[3], obs.lane_skew_ps[4], obs.lane_skew_ps[5]);
  endtask

  // Both links within the bound, then the usual pin-to-pin latency
  task automatic release_checks(input bit running);
    bit ok;
    check(first_aligned_ps[0] >= 0.0 && first_aligned_ps[0] - reset_end_ps <= RELEASE_BOUND_PS, "bringup_release_bb",
          $sformatf("baseband link %s (rst_n), %0d release writes:%s", aligned_text(0, reset_end_ps),
                    release_writes[0], release_history[0]));
    check(adc_start_ps >= 0.0 && first_aligned_ps[1] >= 0.0 && first_aligned_ps[1] - adc_start_ps <= RELEASE_BOUND_PS,
          "bringup_release_obs",
          $sformatf("observation link %s (adc_reset_n), bound %s, %0d release writes (us:arrival->release):%s",
                    aligned_text(1, adc_start_ps), ns(RELEASE_BOUND_PS), release_writes[1], release_history[1]));
    if (!running) return;
    check_window("bringup_release_window", 10.0, 0);
    check(latency_ps > USUAL_LATENCY_PS - 50.0 && latency_ps < USUAL_LATENCY_PS + 50.0, "bringup_release_latency",
          $sformatf("%s pin to pin, usual %s", ns(latency_ps), ns(USUAL_LATENCY_PS)));
  endtask

  task automatic test_bringup_release(input bit running);
    release_checks(running);
  endtask

  // The same input with the processor doing the bring-up
  task automatic test_bringup_release_firmware();
    logic [31:0] value;
    bit ok;
    real deadline;
    reg_write(REG_CPU_CONTROL, 32'h1);
    poll(REG_CPU_STATUS, 32'h3, 32'h1, 20.0, ok);
    check(ok, "cpu_running", "CPU_STATUS shows the processor running after CPU_CONTROL.run");
    deadline = $realtime + 1.5e9;
    while ($realtime < deadline && (first_aligned_ps[0] < 0.0 || first_aligned_ps[1] < 0.0)) wait_us(10.0);
    ok = first_aligned_ps[0] >= 0.0 && first_aligned_ps[1] >= 0.0;
    if (ok) wait_running(10000.0, ok);
    reg_read(REG_FW_GLOBAL + 24'h8, value);
    $display("  firmware bring-up state %0d", value[7:0]);
    release_checks(ok);
  endtask
