// Bring-up of both receive links with the ADC's start-up training, included in tb_top

  // The first training of a link runs on its far end's start-up training (4,096 frames, 133.3 us) and is refused
  // when that ends. Every later training takes an eye scan of 43.8 us (128 taps of 42 link cycles), or two with
  // the hold between them when the first runs wholly on data while the host's training command is on its way,
  // then under 5 us to centre, slip and deskew, and the host's command that ends the training (a loop pass and an
  // SPI transfer, under 30 us), so under 125 us. The release follows the arrival of every refused training, so
  // the third training after the start-up one is released once two trainings in a row arrive alike, and a link is
  // aligned within 133.3 + 3 x 125 us of its far end's start (rst_n for the baseband, adc_reset_n for the ADC).
  localparam real RELEASE_BOUND_PS = 508.3e6;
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

  // Observation lanes 275 to 400 ps late and the ADC's frames a quarter frame after the reference, unless
  // +obs_skew_ps=a,b,c,d,e,f and +obs_offset_ps say otherwise.
  // The start-up training centres every lane near DELAYF tap 31, in the run of taps below the error region, and
  // the write lands at VCO phase 10, which arrives at phase 0. A later training scans its first taps while the ADC
  // still sends data, so at least the four later lanes move to the run above the error region, the latest lane is
  // one bit later, and a word slip moves the write by one eclk to phase 13, which arrives at phase 1. A release
  // written once from the first arrival is never met again.
  localparam int RELEASE_SKEW_PS [6] = '{275, 350, 300, 400, 325, 375};

  task automatic release_skews();
    string text;
    int skew [6];
    foreach (skew[lane]) obs.lane_skew_ps[lane] = RELEASE_SKEW_PS[lane];
    obs.offset_ps = FRAME_PS / 4.0;
    if ($value$plusargs("obs_skew_ps=%s", text) &&
        $sscanf(text, "%d,%d,%d,%d,%d,%d", skew[0], skew[1], skew[2], skew[3], skew[4], skew[5]) == 6)
      foreach (skew[lane]) obs.lane_skew_ps[lane] = skew[lane];
    void'($value$plusargs("obs_offset_ps=%f", obs.offset_ps));
    $display("  observation lane skews (ps) %0d %0d %0d %0d %0d %0d, frame offset %0.0f ps", obs.lane_skew_ps[0],
             obs.lane_skew_ps[1], obs.lane_skew_ps[2], obs.lane_skew_ps[3], obs.lane_skew_ps[4], obs.lane_skew_ps[5],
             obs.offset_ps);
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
    while ($realtime < deadline && (first_aligned_ps[0] < 0.0 || first_aligned_ps[1] < 0.0) &&
           !(adc_start_ps >= 0.0 && $realtime - adc_start_ps > RELEASE_BOUND_PS)) wait_us(10.0);
    ok = first_aligned_ps[0] >= 0.0 && first_aligned_ps[1] >= 0.0;
    if (ok) wait_running(10000.0, ok);
    reg_read(REG_FW_GLOBAL + 24'h8, value);
    $display("  firmware bring-up state %0d", value[7:0]);
    release_checks(ok);
  endtask
