// Test sequences, included in tb_top

  string  test_name = "loopback";
  string  vector_dir = "build/tb/vectors";
  string  run_dir = ".";
  int     seed = 1;
  real    timeout_us = 3000.0;
  bit     long_run = 0;
  bit     tables_by_host = 0;

  // Bad inputs for the negative runs (+corrupt=a,b,...), each aimed at some of the checks
  string  corrupt = "";
  real    latency_limit_ps = 1.5e6;
  real    fault_limit_ps = 1.0e6;
  int     latency_offset = 0;
  real    ppm_offset = 100.0;
  real    wander_ps = 600.0;
  localparam int LANE_SKEW_PS [3] = '{0, 700, 2400};
  logic [31:0] id_expected = 32'h4450_4403;
  logic [31:0] release_expected = 32'h0000_0300;
  logic [31:0] firmware_version_expected = 32'h0300_0000;

  bit     start_ok = 0;

  function automatic bit release_test();
    return test_name.len() >= 15 && test_name.substr(0, 14) == "bringup_release";
  endfunction

  // adapt, adapt_long, adapt_models_2_0 and so on: the closed loop with the firmware
  function automatic bit closed_loop_test();
    return test_name.len() >= 5 && test_name.substr(0, 4) == "adapt";
  endfunction

  function automatic bit corrupted(input string what);
    string list = {",", corrupt, ","};
    string key = {",", what, ","};
    for (int k = 0; k + key.len() <= list.len(); k++)
      if (list.substr(k, k + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // Applied after the vectors are loaded
  task automatic apply_corruptions();
    if (corrupted("expect"))
      for (int antenna = 0; antenna < 2; antenna++)
        for (int k = 0; k < MAX_WORDS; k += 97) expect_words[antenna][0][k] ^= 32'h1;
    if (corrupted("coefficient")) coefficient_words[0][1][7] ^= 36'h400;
    if (corrupted("access")) id_expected ^= 32'h1;
    if (corrupted("version")) firmware_version_expected ^= 32'h1;
    if (corrupted("latency")) begin
      latency_limit_ps = 0.4e6;
      latency_offset = 1;
    end
    if (corrupted("fault_limit")) fault_limit_ps = 0.05e6;
    if (corrupted("pa_training")) dac.pa_sense = 1'b0;
    if (corrupted("wander")) wander_ps = 3000.0;
    if (corrupted("ppm")) ppm_offset = 0.0;
    if (corrupted("release_once")) release_once = 1;
  endtask

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  // Stream logs for offline study (+dump): DAC words with their pin times, and stimulus indices of the inputs
  task automatic dump_streams();
    for (int antenna = 0; antenna < 2; antenna++) begin
      int file = $fopen($sformatf("%s/dac_%0d.txt", run_dir, antenna), "w");
      foreach (dac.received[antenna][i])
        $fdisplay(file, "%0d %h", slot_of(dac.received_ps[antenna][i]), dac.received[antenna][i]);
      $fclose(file);
      file = $fopen($sformatf("%s/bb_%0d.txt", run_dir, antenna), "w");
      foreach (bb.sent_ps[antenna][n])
        $fdisplay(file, "%0d %0d %h", slot_of(bb.sent_ps[antenna][n]), stim_index(antenna, n), bb.sent_words[antenna][n]);
      $fclose(file);
    end
  endtask

  task automatic final_report();
    check(dac.pa_on_training == 0, "pa_enable_while_dac_trains",
          dac.pa_on_training == 0 ? $sformatf("%0d DAC training frames, PA enables low in all", dac.training_frames)
                                  : $sformatf("%0d training frames with pa_en high, first at %s",
                                              dac.pa_on_training, ns(dac.pa_on_training_first_ps)));
    if ($test$plusargs("dump")) dump_streams();
    $display("  models: %0d DAC data frames, %0d DAC training frames, %0d DAC frame phase changes, %0d PA frames",
             dac.data_frames, dac.training_frames, dac.phase_changes, pa_frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // tables

  // Host path: TABLE_ADDR once, then {TABLE_DATA_I, TABLE_DATA_Q} bursts for entries [first, last)
  task automatic load_tables_host(input int antenna, input int set, input int first, input int last);
    reg_write(REG_TABLE_ADDR, {19'h0, antenna[0], 12'(first)});
    for (int entry = first; entry < last; entry++) begin
      logic [31:0] pair [$];
      logic [35:0] word = table_words[antenna][set][entry];
      pair.push_back({14'h0, word[35:18]});
      pair.push_back({14'h0, word[17:0]});
      host.write_burst(REG_TABLE_DATA_I, pair);
    end
  endtask

  task automatic active_bank(output logic [1:0] bank);
    logic [31:0] value;
    reg_read(REG_BANK, value);
    bank = value[1:0];
  endtask

  // Table generator: 40 coefficients, then a run into the shadow bank of the antenna
  task automatic load_generator(input int antenna, input int set, output bit ok);
    logic [31:0] value;
    // COEFF_ADDR is {branch, order} and counts through the unused orders 5 to 7, so it is set per branch
    for (int k = 0; k < 40; k++) begin
      logic [31:0] pair [$];
      logic [35:0] word = coefficient_words[antenna][set][k];
      if (k % 5 == 0) reg_write(REG_COEFF_ADDR, 32'((k / 5) << 3));
      pair.push_back({14'h0, word[35:18]});
      pair.push_back({14'h0, word[17:0]});
      host.write_burst(REG_COEFF_DATA_I, pair);
    end
    reg_write(REG_GENERATOR, {30'h0, antenna[0], 1'b1});
    poll(REG_GENERATOR, 32'h8, 32'h8, 2000.0, ok);
    reg_read(REG_GENERATOR, value);
    ok = ok && !value[4];
    check(ok != corrupted("access"), $sformatf("generator_a%0d_set%0d", antenna, set),
          $sformatf("GENERATOR reads %h", value));
  endtask

  // Loads a set into the shadow bank of an antenna; with +tables_by_host set 2 goes entry by entry through the
  // host port (about 20 ms of simulated time per antenna)
  task automatic load_shadow(input int antenna, input int set);
    bit ok;
    if (tables_by_host && set == 2) load_tables_host(antenna, set, 0, 4096);
    else load_generator(antenna, set, ok);
  endtask

  // Writes the layout of lag_words, each write avoiding the pairs that other branches hold at that moment
  bit layout_written = 0;
  localparam logic [7:0] RESET_LAYOUT [8] = '{8'h00, 8'h11, 8'h22, 8'h33, 8'h01, 8'h10, 8'h02, 8'h20};

  task automatic write_layout(input int antenna);
    logic [7:0] now [8];
    bit done [8];
    int left = 8;
    layout_written = 1;
    for (int b = 0; b < 8; b++) begin
      now[b] = RESET_LAYOUT[b];
      done[b] = now[b] == lag_words[antenna][b];
      if (done[b]) left--;
    end
    while (left > 0) begin
      bit progress = 0;
      for (int b = 0; b < 8; b++) begin
        bit taken = 0;
        if (done[b]) continue;
        for (int o = 0; o < 8; o++) if (o != b && now[o] == lag_words[antenna][b]) taken = 1;
        if (taken) continue;
        reg_write(REG_LAG + 24'(32 * antenna + 4 * b), {24'h0, lag_words[antenna][b]});
        now[b] = lag_words[antenna][b];
        done[b] = 1;
        left--;
        progress = 1;
      end
      // a cycle of exchanges is broken through a pair that nobody holds or wants
      if (!progress)
        for (int b = 0; b < 8 && !progress; b++)
          if (!done[b]) begin
            for (int pair = 0; pair < 64 && !progress; pair++) begin
              logic [7:0] spare = {1'b0, 3'(pair / 8), 1'b0, 3'(pair % 8)};
              bit used = 0;
              for (int o = 0; o < 8; o++) if (now[o] == spare || lag_words[antenna][o] == spare) used = 1;
              if (!used) begin
                reg_write(REG_LAG + 24'(32 * antenna + 4 * b), {24'h0, spare});
                now[b] = spare;
                progress = 1;
              end
            end
          end
    end
  endtask

  // Model self-check: the baseband transmitter looped straight into the DAC receiver
  task automatic test_loopback();
    logic [31:0] words [$];
    rst_n = 1;
    bb.training_after_start = 64;
    bb.lane_skew_ps[3] = 700;
    bb_on = 1;
    wait_us(5.0);
    check(dac.locked && dac.phase >= 0, "loopback_lock", $sformatf("phase %0d after %0d training frames",
          dac.phase, dac.training_frames));
    bb.lane_skew_ps[3] = 0;
    stim_length = 3000;
    stim_level = TRAFFIC;
    for (int k = 0; k < stim_length; k++) begin
      logic [31:0] word = $urandom();
      for (int antenna = 0; antenna < 2; antenna++) begin
        stim[TRAFFIC][antenna][k] = antenna ? ~word : word;
        expect_words[antenna][0][k] = antenna ? ~word : word;
        expect_index[antenna][0][antenna ? ~word : word] = k;
      end
    end
    start_traffic(TRAFFIC);
    apply_corruptions();
    clear_logs();
    wait_us(40.0);
    begin
      bit ok;
      for (int antenna = 0; antenna < 2; antenna++) begin
        measure_latency(antenna, 0, 0.0, ok);
        check(ok, $sformatf("loopback_latency_a%0d", antenna), $sformatf("%0d slots, %s", latency_slots,
              ns(latency_ps)));
        compare_stream(antenna, 0.0, $realtime, 0, -1, 0, 0, "loopback_data");
        check(errors == 0 && matched_old > 1000, $sformatf("loopback_data_a%0d", antenna),
              $sformatf("%0d words equal, %0d differ", matched_old, errors));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("run=%s", run_dir));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    long_run = $test$plusargs("long");
    tables_by_host = $test$plusargs("tables_by_host");
    release_once = $test$plusargs("release_once");
    void'($value$plusargs("corrupt=%s", corrupt));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
`ifndef LOOPBACK
    if (test_name != "loopback") begin
      bit ok;
      // Eye positions: each lane of both links is late against its forwarded clock by 0, 0.7 or 2.4 ns. The
      // link-fault and capture tests keep the lanes aligned, the first because its slip case then moves the
      // arrival phase, the second because skewed lanes slow its long accumulation down.
      if (test_name != "link_faults" && test_name != "capture") begin
        for (int lane = 0; lane < 12; lane++) bb.lane_skew_ps[lane] = LANE_SKEW_PS[lane % 3];
        for (int lane = 0; lane < 6; lane++) obs.lane_skew_ps[lane] = LANE_SKEW_PS[(lane + 1) % 3];
      end
      if (test_name == "drift") begin
        bb.wander_ps = 600.0;
        bb.wander_period_ps = 40.0e6;
      end
      void'($value$plusargs("pa_model0=%d", pa_model[0]));
      void'($value$plusargs("pa_model1=%d", pa_model[1]));
      if (release_test()) release_skews();
      if (closed_loop_test() || test_name == "bringup_release_firmware") start_firmware(ok);
      else start_engine(test_name == "capture" ? LOW : TRAFFIC, ok);
      // the release tests report a link that did not align with checks of their own
      if (!ok && !release_test()) final_report();
      start_ok = ok;
    end
`endif
    case (test_name)
      "loopback": test_loopback();
`ifndef LOOPBACK
      "actuator": test_actuator();
      "resets": test_resets();
      "link_faults": test_link_faults();
      "drift": test_drift();
      "capture": test_capture();
      "reset_edges": test_reset_edges();
      "capture_half": test_capture_half();
      "result_reset": test_result_reset();
      "bringup_release": test_bringup_release(start_ok);
      "bringup_release_firmware": test_bringup_release_firmware();
`endif
      default:
`ifndef LOOPBACK
        if (test_name.len() > 11 && test_name.substr(0, 10) == "adapt_event") test_events();
        else if (closed_loop_test()) test_adapt();
        else if (test_name.len() > 5 && test_name.substr(0, 4) == "slip_") test_slip();
        else
`endif
          check(0, "test", $sformatf("unknown test %s", test_name));
    endcase
    final_report();
  end

  initial begin
    #1;
    wait_us(timeout_us);
    check(0, "timeout", $sformatf("test %s still running at %0.1f us", test_name, timeout_us));
    final_report();
  end
