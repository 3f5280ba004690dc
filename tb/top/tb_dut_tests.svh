// Tests of dpd_top, included in tb_top

  longint base_slots = 0;
  real    base_latency_ps = 0.0;
  int     swaps = 0;
  int     set_in_use [2] = '{0, 0};

  task automatic start_engine(input int level, output bit ok);
    pa[0] = tb_pa_create(pa_model[0], longint'(seed) * 2);
    pa[1] = tb_pa_create(pa_model[1], longint'(seed) * 2 + 1);
    load_vectors();
    apply_corruptions();
    start_traffic(level);
    bring_up(ok);
  endtask

  // Protection running and both PA enables high, seen at the pins only
  task automatic wait_running_pins(input real limit_us, output bit ok, output real when_ps);
    real deadline = $realtime + limit_us * 1.0e6;
    ok = 0;
    while ($realtime < deadline) begin
      if (pa_en == 2'b11) begin
        ok = 1;
        when_ps = $realtime;
        return;
      end
      #(100000);
    end
  endtask

  // Host view of recovery: protection running with both PA enables
  task automatic wait_running(input real limit_us, output bit ok);
    poll(REG_STATUS, 32'h3 << ST_PROTECTION | 32'h3 << ST_PA_EN, 32'h2 << ST_PROTECTION | 32'h3 << ST_PA_EN,
         limit_us, ok);
  endtask

  // Latency and sample-exact data over a fresh window of window_us
  string window_name;
  real   window_us;
  bit    window_same;
  bit    window_go = 0;
  bit    window_done = 0;

  task automatic check_window(input string name, input real span_us, input bit same_latency);
    window_name = name;
    window_us = span_us;
    window_same = same_latency;
    window_go = !window_go;
    @(window_done);
  endtask

  initial forever begin
    bit ok;
    real start;
    @(window_go);
    clear_logs();
    start = $realtime;
    wait_us(window_us);
    for (int antenna = 0; antenna < 2; antenna++) begin
      measure_latency(antenna, set_in_use[antenna], start, ok);
      if (!ok) begin
        check(0, $sformatf("%s_a%0d", window_name, antenna),
              $sformatf("no run of 32 DAC words equal to table set %0d", set_in_use[antenna]));
        continue;
      end
      if (window_same)
        check(latency_slots == base_slots + latency_offset && latency_ps > base_latency_ps - 50.0 &&
              latency_ps < base_latency_ps + 50.0, $sformatf("%s_latency_a%0d", window_name, antenna),
              $sformatf("%s (%0d samples), before %s (%0d samples)", ns(latency_ps), latency_slots,
                        ns(base_latency_ps), base_slots));
      compare_stream(antenna, start, $realtime, set_in_use[antenna], -1, 0, 0, window_name);
      check(errors == 0 && matched_old > 100, $sformatf("%s_a%0d", window_name, antenna),
            $sformatf("%0d DAC words equal to the model with table set %0d, %0d differ, %0d without input",
                      matched_old, set_in_use[antenna], errors, no_input));
    end
    window_done = !window_done;
  end

  // Shadow load of one set per antenna, then one swap of both antennas
  int    swap_sets [2];
  string swap_name;
  bit    swap_load;
  bit    swap_go = 0;
  bit    swap_done = 0;

  task automatic swap_to(input int set0, input int set1, input string name, input bit load = 1);
    swap_sets = '{set0, set1};
    swap_name = name;
    swap_load = load;
    swap_go = !swap_go;
    @(swap_done);
  endtask

  initial forever begin
    logic [1:0] bank;
    real swap_ps;
    @(swap_go);
    if (swap_load)
      for (int antenna = 0; antenna < 2; antenna++) load_shadow(antenna, swap_sets[antenna]);
    clear_logs();
    wait_us(3.0);
    swap_ps = $realtime;
    reg_write(REG_SWAP, 32'h3);
    wait_us(15.0);
    swaps++;
    active_bank(bank);
    check(bank == (swaps % 2 ^ corrupted("access") ? 2'b11 : 2'b00), $sformatf("%s_bank", swap_name),
          $sformatf("BANK reads %b after %0d swaps", bank, swaps));
    for (int antenna = 0; antenna < 2; antenna++) begin
      compare_stream(antenna, 0.0, $realtime, set_in_use[antenna], swap_sets[antenna], 0, 0, swap_name);
      check(errors == 0 && matched_new > 500 && switch_ps > swap_ps, $sformatf("%s_a%0d", swap_name, antenna),
            $sformatf("%0d words on set %0d, then from %s %0d on set %0d, %0d on neither", matched_old,
                      set_in_use[antenna], ns(switch_ps), matched_new, swap_sets[antenna], errors));
      set_in_use[antenna] = swap_sets[antenna];
    end
    swap_done = !swap_done;
  end

  // A soft reset of one domain in mid-traffic; the write that ends it is followed at once by an access to a
  // register of that domain.
  int  reset_domain;
  real reset_hold_us;
  bit  reset_go = 0;
  bit  reset_done = 0;

  task automatic soft_reset(input int domain, input real hold_us);
    reset_domain = domain;
    reset_hold_us = hold_us;
    reset_go = !reset_go;
    @(reset_done);
  endtask

  initial forever begin
    logic [31:0] value;
    bit ok;
    @(reset_go);
    if (reset_domain == DOMAIN_CTRL) begin
      reg_write(REG_RESET, 32'h1 << DOMAIN_CTRL);
      reg_read(REG_ID, value);
      check(value == id_expected, "ctrl_reset_access", $sformatf("ID reads %h in the first access after", value));
    end else begin
      reg_write(REG_RESET, 32'h1 << reset_domain);
      // a DAC reset waits for the PA enables to drop, and the bit reads 1 once it has reached the link
      if (reset_domain == DOMAIN_DAC) begin
        poll(REG_RESET, 32'h1 << DOMAIN_DAC, 32'h1 << DOMAIN_DAC, 20.0, ok);
        check(ok && pa_en == (corrupted("access") ? 2'b11 : 2'b00), "dac_reset_hold", $sformatf("RESET.dac reads %b, pa_en %b at %s", ok, pa_en,
              ns($realtime)));
      end
      wait_us(reset_hold_us);
      reg_write(REG_RESET, 32'h0);
      if (reset_domain == DOMAIN_ADAPT) begin
        reg_read(REG_BANK, value);
        check(value[1:0] == (swaps % 2 ^ corrupted("access") ? 2'b11 : 2'b00), "adapt_reset_access",
              $sformatf("BANK reads %b in the first access after the reset, %0d swaps made", value[1:0], swaps));
      end
      if (reset_domain == DOMAIN_SAMPLE) begin
        reg_read(REG_LAG + 24'(4 * 7), value);
        check(value[7:0] == (lag_words[0][7] ^ 8'(corrupted("access"))), "sample_reset_access",
              $sformatf("LAG(0,7) reads %h after the reset, written %h", value[7:0], lag_words[0][7]));
      end
    end
    reset_done = !reset_done;
  end

  // Host recovery after a reset or retrain: confirm the DAC if it trained, request the PAs again
  string recover_name;
  bit    recover_ok;
  bit    recover_go = 0;
  bit    recover_done = 0;

  task automatic recover(input string name, output bit ok);
    recover_name = name;
    recover_go = !recover_go;
    @(recover_done);
    ok = recover_ok;
  endtask

  initial forever begin
    logic [31:0] status;
    logic [31:0] value;
    bit ok;
    @(recover_go);
    reg_read(REG_ALARM, value);
    if (value[ALARM_RESTART]) begin
      // a control-domain reset returned every setting to its reset value, the converter resets included
      reg_write(REG_CONVERTER, 32'h3);
      for (int link = 0; link < 2; link++) reg_write(REG_BB_RELEASE + 24'(4 * link), release_setting[link]);
      if (layout_written) for (int antenna = 0; antenna < 2; antenna++) write_layout(antenna);
      reg_write(REG_CONTROL, control);
      reg_write(REG_ALARM, 32'h1 << ALARM_RESTART);
    end
    for (int link = 0; link < 2; link++) align_link(link, 800.0, ok);
    reg_read(REG_DAC_ALIGNED, value);
    if (!value[0]) confirm_dac(300.0, ok);
    wait_running(800.0, recover_ok);
    if (!recover_ok) begin
      reg_read(REG_STATUS, status);
      reg_read(REG_ALARM, value);
      check(0, $sformatf("%s_recovery", recover_name), $sformatf("STATUS %h ALARM %h at %s, pa_en %b", status,
            value, ns($realtime), pa_en));
    end
    recover_done = !recover_done;
  end

  task automatic test_actuator();
    bit ok;
    logic [31:0] value;

    // pass-through tables of bank 0
    clear_logs();
    wait_us(20.0);
    measure_latency(0, 0, 0.0, ok);
    base_slots = latency_slots;
    base_latency_ps = latency_ps;
    check(ok && latency_ps <= latency_limit_ps, "latency", ok ? $sformatf("%s pin to pin (%0d samples), limit 1500 ns",
          ns(latency_ps), latency_slots) : "no DAC words equal to the pass-through output");
    check_window("passthrough", 10.0, 1);

    // a word cut short by CS_N is discarded
    reg_write(REG_ALIGN_DELAY, 32'd37);
    host.write_cut(REG_ALIGN_DELAY, 32'd100, 5);
    reg_read(REG_ALIGN_DELAY, value);
    check(value == (32'd37 ^ 32'(corrupted("access"))), "qspi_cut_word", $sformatf("ALIGN_DELAY reads %0d after 5 of 8 nibbles of 100, written 37 before",
          value));

    // layout and a first table set
    for (int antenna = 0; antenna < 2; antenna++) write_layout(antenna);
    read_alarm(value);
    check(value[ALARM_LAG_REFUSED] == corrupted("access"), "layout", $sformatf("16 lag writes, ALARM %h", value));
    swap_to(1, 1, "swap_1");
    check_window("tables_1", 10.0, 1);

    // an odd number of swaps (one, or three in the long run), then a sample-domain reset
    if (long_run) begin
      load_set_2();
      swap_to(3, 3, "swap_3");
    end
    clear_logs();
    begin
      real reset_ps;
      wait_us(5.0);
      reset_ps = $realtime;
      soft_reset(DOMAIN_SAMPLE, 2.0);
      recover("sample_reset", ok);
      wait_us(5.0);
      for (int antenna = 0; antenna < 2; antenna++) begin
        compare_stream(antenna, 0.0, $realtime, set_in_use[antenna], -1, 1, 1, "sample_reset_banks", 2);
        check(errors == 0 && matched_old > 100, $sformatf("sample_reset_banks_a%0d", antenna),
              $sformatf("after %0d swaps: %0d words on set %0d, %0d muted, %0d restart words, %0d on neither",
                        swaps, matched_old, set_in_use[antenna], zeros, excused, errors));
      end
    end
    check_window("after_sample_reset", 10.0, 1);

    // adaptation-domain reset with bank 1 active
    clear_logs();
    soft_reset(DOMAIN_ADAPT, 2.0);
    recover("adapt_reset", ok);
    wait_us(5.0);
    for (int antenna = 0; antenna < 2; antenna++) begin
      compare_stream(antenna, 0.0, $realtime, set_in_use[antenna], -1, 1, 0, "adapt_reset_banks", 2);
      check(errors == 0 && matched_old > 100, $sformatf("adapt_reset_banks_a%0d", antenna),
            $sformatf("bank 1 kept: %0d words on set %0d, %0d muted, %0d on another set", matched_old,
                      set_in_use[antenna], zeros, errors));
    end
    if (!long_run) load_set_2();
  endtask

  // Set 2: the generator fills the shadow bank, then the host port overwrites 64 entries of branch 0 (or, with
  // +tables_by_host, writes all of it), and a swap makes it active
  task automatic load_set_2();
    logic [31:0] value;
    for (int antenna = 0; antenna < 2; antenna++) begin
      load_shadow(antenna, 2);
      if (!tables_by_host) load_tables_host(antenna, 2, 0, 64);
    end
    read_alarm(value);
    check(value[ALARM_TABLE_REFUSED] == corrupted("access"), "host_table_writes", $sformatf("ALARM %h after shadow writes", value));
    swap_to(2, 2, "swap_2", 0);
  endtask

  // Access at the end of a reset. The tb holds the adaptation domain in reset by forcing its soft-reset request and
  // releases it at a swept time around the arrival of one host access, one adapt_clk period per step, so that
  // some step puts the access in the first cycle after the reset ends. Every access must then be either served
  // or refused with ALARM.access_in_reset, and the served ones must come first.
  real release_delay_ps = 0.0;
  bit  release_go = 0;

  initial forever begin
    @(release_go);
    #(release_delay_ps);
    // Forced to the register's own value rather than released: a released net keeps the forced value here
    // until its driver changes.
`ifndef LOOPBACK
    force dut.soft_reset = 6'h0;
`endif
  end

  task automatic adapt_reset_edge();
    logic [31:0] bank;
    logic [31:0] value;
    logic [31:0] alarm;
    logic [31:0] accepted;
    int served = 0;
    int refused = 0;
    int bad = 0;
    int last_served [2] = '{-1, -1};
    int first_refused [2] = '{99, 99};
    reg_read(REG_BANK, bank);
    for (int step = 0; step < 48; step++) begin
      bit write_step = step % 2;
      logic [31:0] previous;
      reg_read(REG_ACCEPTED, previous);
      clear_alarm();
`ifndef LOOPBACK
      force dut.soft_reset = 6'h1 << DOMAIN_ADAPT;
`endif
      wait_us(1.0);
      // the access leaves the host port after its 8 command and address nibbles, plus 8 data nibbles for a write
      release_delay_ps = (write_step ? 16 : 8) * 2.0 * host.half_ps - 250000.0 + (step / 2) * 16276.0;
      release_go = !release_go;
      if (write_step) reg_write(REG_ACCEPTED, previous ^ 32'h3);
      else reg_read(REG_BANK, value);
      wait_us(1.0);
`ifndef LOOPBACK
      release dut.soft_reset;
`endif
      read_alarm(alarm);
      if (write_step) reg_read(REG_ACCEPTED, value);
      if (alarm[ALARM_IN_RESET] && (write_step ? value == previous : value == 32'h0)) begin
        refused++;
        if (step / 2 < first_refused[write_step]) first_refused[write_step] = step / 2;
      end else if (!alarm[ALARM_IN_RESET] && (write_step ? value == (previous ^ 32'h3) : value == (bank ^ 32'(corrupted("access"))))) begin
        served++;
        if (step / 2 > last_served[write_step]) last_served[write_step] = step / 2;
      end else begin
        bad++;
        $display("  adapt_reset_edge: step %0d (%s), release %s after the access began: read %h, ALARM %h",
                 step / 2, write_step ? "write ACCEPTED" : "read BANK", ns(release_delay_ps), value, alarm);
      end
    end
    clear_alarm();
    check(bad == 0 && served > 0 && refused > 0 && last_served[0] < first_refused[0] &&
          last_served[1] < first_refused[1], "adapt_reset_edge",
          $sformatf("24 reads and 24 writes, reset released one adapt_clk period later each step: %0d served, %0d refused (reads served to step %0d, refused from %0d; writes %0d, %0d), %0d inconsistent",
                    served, refused, last_served[0], first_refused[0], last_served[1], first_refused[1], bad));
  endtask

  // Access at the end of a control-domain reset: the next transaction starts a swept time after RESET.ctrl, in
  // 4 ns steps, and every transaction whose CS_N falls after ctrl_rst has fallen must be served.
  real ctrl_rst_fall_ps = -1.0;

  initial forever begin
`ifndef LOOPBACK
    @(negedge dut.ctrl_rst);
`else
    #(1.0e9);
`endif
    ctrl_rst_fall_ps = $realtime;
  end

  task automatic ctrl_reset_edge();
    logic [31:0] value;
    int after = 0;
    int first_cycle = 0;
    int bad = 0;
    real normal_gap = host.cs_high_ps;
    for (int step = 0; step < 28; step++) begin
      real start_ps;
      host.cs_delay_ps = 10000.0;
      host.cs_high_ps = 87000.0 + step * 4000.0;
      reg_write(REG_RESET, 32'h1 << DOMAIN_CTRL);
      host.cs_high_ps = normal_gap;
      host.cs_delay_ps = host.half_ps;
      start_ps = $realtime;
      reg_read(REG_ID, value);
      if (start_ps > ctrl_rst_fall_ps && ctrl_rst_fall_ps > start_ps - 1.0e6) begin
        after++;
        if (start_ps - ctrl_rst_fall_ps < 21701.0) first_cycle++;
        if (value != id_expected) begin
          bad++;
          $display("  ctrl_reset_edge: CS_N fell %s after ctrl_rst fell, ID read %h", ns(start_ps - ctrl_rst_fall_ps),
                   value);
        end
      end
    end
    check(bad == 0 && first_cycle > 0, "ctrl_reset_edge",
          $sformatf("%0d reads began after the reset ended, %0d of them in its first ctrl_clk cycle, %0d wrong",
                    after, first_cycle, bad));
  endtask

  // Each domain reset alone and a DAC retrain in mid-traffic, latency identical and data exact afterwards
  task automatic test_resets();
    bit ok;
    logic [31:0] value;
    int order [8] = '{DOMAIN_BB, DOMAIN_OBS, DOMAIN_DAC, DOMAIN_SAMPLE, DOMAIN_ADAPT, DOMAIN_OSC, DOMAIN_CTRL, -1};
    string names [8] = '{"bb_reset", "obs_reset", "dac_reset", "sample_reset", "adapt_reset", "osc_reset",
                         "ctrl_reset", "dac_retrain"};
    check_window("baseline", 10.0, 0);
    base_slots = latency_slots;
    base_latency_ps = latency_ps;
    for (int antenna = 0; antenna < 2; antenna++) write_layout(antenna);
    swap_to(1, 1, "swap_1");
    check(base_latency_ps <= latency_limit_ps, "latency", $sformatf("%s pin to pin, limit 1500 ns", ns(base_latency_ps)));
    for (int k = 0; k < (long_run ? 24 : 8); k++) begin
      int step = k % 8;
      if (order[step] >= 0) begin
        soft_reset(order[step], 2.0);
      end else begin
        set_control(CONTROL_DAC_TRAIN, CONTROL_DAC_TRAIN);
        wait_us(5.0);
        check(pa_en == (corrupted("access") ? 2'b11 : 2'b00), "dac_retrain_hold", $sformatf("pa_en %b while CONTROL.dac_train is set", pa_en));
        set_control(CONTROL_DAC_TRAIN, 32'h0);
      end
      recover(names[step], ok);
      if (ok) check_window(names[step], 10.0, 1);
    end
    adapt_reset_edge();
    ctrl_reset_edge();
    control = '0;
    set_control(CONTROL_PA | CONTROL_ADAPT, CONTROL_PA | CONTROL_ADAPT);
    recover("after_reset_edges", ok);
    if (ok) check_window("after_reset_edges", 10.0, 1);
    reg_read(REG_ALARM, value);
    $display("  ALARM after the reset sequence: %h", value);
  endtask

  // One baseband fault; mute and PA drop measured at the pins, then recovery with no host access
  task automatic link_fault(input string name, input int kind);
    real event_ps;
    real mute_ps;
    real drop_ps;
    real back_ps;
    longint accesses;
    bit ok;
    clear_logs();
    wait_us(3.0);
    accesses = host.transactions;
    event_ps = $realtime;
    case (kind)
      0: bb.clock_gap(500000.0);
      1: bb.slip_one_cycle();
      default: begin
        bb.stuck_mask = 12'h020;
        bb.stuck_value = 12'h000;
      end
    endcase
    wait_us(kind == 2 ? 20.0 : 5.0);
    bb.stuck_mask = '0;
    mute_ps = mute_delay(event_ps, 500000.0);
    drop_ps = pa_drop_delay(event_ps);
    if (corrupted("host_access") && kind == 0) begin
      logic [31:0] value;
      reg_read(REG_ID, value);
    end
    check(mute_ps >= 0.0 && mute_ps <= fault_limit_ps, $sformatf("%s_mute", name),
          mute_ps < 0.0 ? "DAC words not all zero after the fault" : $sformatf("DAC zero %s after the fault", ns(mute_ps)));
    if (kind == 0 && mute_ps >= 0.0) begin
      int ones = 0;
      int zeros = 0;
      int total = 0;
      foreach (dac.received[0][i])
        if (dac.received_ps[0][i] >= event_ps + mute_ps && dac.received_ps[0][i] < event_ps + mute_ps + 400000.0) begin
          total++;
          if (dac.received[0][i] == 32'hFFFF_FFFF) ones++;
          if (dac.received[0][i] == 32'h0000_0000) zeros++;
        end
      // a muted DAC link sends idle frames, 0 and -1 LSB in alternate frames
      if (corrupted("mute_value")) zeros = 0;
      check(total > 0 && ones + zeros == total && ones > 0 && zeros > 0, "mute_value",
            $sformatf("%0d muted DAC words of antenna 0: %0d zero, %0d all ones (idle frames), %0d other", total, zeros,
                      ones, total - zeros - ones));
    end
    check(drop_ps >= 0.0 && drop_ps <= fault_limit_ps, $sformatf("%s_pa_drop", name),
          drop_ps < 0.0 ? $sformatf("pa_en still %b", pa_en) : $sformatf("pa_en low %s after the fault", ns(drop_ps)));
    wait_running_pins(800.0, ok, back_ps);
    check(ok && host.transactions == accesses, $sformatf("%s_recovery", name),
          ok ? $sformatf("PA enables back %s after the fault with %0d host accesses", ns(back_ps - event_ps),
                         host.transactions - accesses)
             : $sformatf("pa_en %b 800 us after the fault", pa_en));
    if (!ok) begin
      logic [31:0] status;
      logic [31:0] alarm;
      reg_read(REG_STATUS, status);
      reg_read(REG_ALARM, alarm);
      $display("  %s: no recovery, STATUS %h ALARM %h BB_ARRIVAL read next", name, status, alarm);
      reg_read(REG_BB_ARRIVAL, status);
      $display("  %s: BB_ARRIVAL %h, release setting %h", name, status, release_setting[0]);
    end
    wait_us(2.0);
    if (ok) check_window($sformatf("%s_traffic", name), 10.0, kind != 1);
    // the slip moved every later input 4.07 ns late against the reference
    if (ok && kind == 1) begin
      check(base_latency_ps - latency_ps - latency_offset * SAMPLE_PS > 4000.0 &&
            base_latency_ps - latency_ps - latency_offset * SAMPLE_PS < 4140.0, "clock_slip_latency",
            $sformatf("%s after the slip, %s before: the input moved by one eclk cycle", ns(latency_ps),
                      ns(base_latency_ps)));
      base_latency_ps = latency_ps;
      base_slots = latency_slots;
    end
    clear_alarm();
  endtask

  task automatic test_link_faults();
    bit ok;
    check_window("baseline", 10.0, 0);
    base_slots = latency_slots;
    base_latency_ps = latency_ps;
    for (int kind = 0; kind < 3; kind++)
      link_fault(kind == 0 ? "clock_gap" : kind == 1 ? "clock_slip" : "stuck_lane", kind);
  endtask

  // Phase wander of the baseband clock inside the margin passes; a frequency offset raises the slip alarm
  task automatic test_drift();
    bit ok;
    logic [31:0] alarm;
    logic [31:0] mutes;
    real start;
    real span_us = long_run ? 1000.0 : 150.0;
    bb.wander_ps = wander_ps;
    reg_read(REG_MUTE_COUNT, mutes);
    clear_logs();
    start = $realtime;
    wait_us(span_us);
    measure_latency(0, 0, start, ok);
    for (int antenna = 0; antenna < 2; antenna++) begin
      compare_stream(antenna, start, $realtime, 0, -1, 0, 0, "wander");
      check(errors == 0 && matched_old > 1000, $sformatf("wander_data_a%0d", antenna),
            $sformatf("+-%0.0f ps wander over %0.0f us: %0d words equal, %0d differ", bb.wander_ps, span_us,
                      matched_old, errors));
    end
    read_alarm(alarm);
    check(alarm[8:0] == 9'h0 && alarm[ALARM_MUTE] == 1'b0 && pa_en == 2'b11, "wander_alarms",
          $sformatf("ALARM %h, pa_en %b", alarm, pa_en));

    bb.wander_ps = 0.0;
    clear_alarm();
    bb.ppm = ppm_offset;
    start = $realtime;
    poll(REG_ALARM, 32'h1 << ALARM_BB_LOST, 32'h1 << ALARM_BB_LOST, 400.0, ok);
    read_alarm(alarm);
    check(alarm[ALARM_BB_SLIP] || alarm[ALARM_BB_PHASE], "ppm_slip_alarm",
          $sformatf("%0.0f ppm: ALARM %h (bb_slip %b, bb_phase %b) after %s", ppm_offset, alarm, alarm[ALARM_BB_SLIP],
                    alarm[ALARM_BB_PHASE], ns($realtime - start)));
    check(pa_fall_ps[0] > start && pa_fall_ps[1] > start, "ppm_pa_drop",
          $sformatf("PA enables dropped at %s and %s", ns(pa_fall_ps[0]), ns(pa_fall_ps[1])));
  endtask

  // capture and covariance

  task automatic dump_words(input string name, input logic [31:0] words [$]);
    int file = $fopen({run_dir, "/", name}, "w");
    $fdisplay(file, "// written by tb_top");
    foreach (words[w]) $fdisplay(file, "%h", words[w]);
    $fclose(file);
  endtask

  // Host readback in bursts of up to 256 words
  task automatic read_block(input logic [23:0] address, input int count, output logic [31:0] words [$]);
    logic [31:0] part [$];
    words.delete();
    for (int first = 0; first < count; first += 256) begin
      host.read_burst(address + 24'(4 * first), count - first < 256 ? count - first : 256, part);
      foreach (part[w]) words.push_back(part[w]);
    end
  endtask

  // One capture of the observed antenna into half 0, then the covariance run over it; the buffers, results,
  // observation words and layout are written to the run folder for check_capture.py
  task automatic capture_and_covariance(input string name, input int antenna);
    bit ok;
    logic [31:0] value;
    logic [31:0] words [$];
    real start;
    reg_write(REG_ALIGN_DELAY + 24'(16 * antenna), 32'd37);
    set_control(CONTROL_OBS_SELECT, antenna << 3);
    wait_us(10.0);
    obs.clear_log();
    reg_write(REG_CAPTURE, 32'h1);
    poll(REG_CAPTURE_STAT, 32'h5, 32'h4, 3000.0, ok);
    reg_read(REG_CAPTURE_STAT, value);
    check(ok && value[3] == corrupted("access"), {name, "_done"}, $sformatf("CAPTURE_STATUS %h", value));
    if (!ok) return;
    start = $realtime;
    reg_write(REG_COV, {29'h0, antenna[0], 1'b0, 1'b1});
    // The short run stops both receive links while the array reads the buffer, which halves the simulation
    // time of the 12.8 ms accumulation; the long run keeps them running.
    if (!long_run) begin
      bb_on = 0;
      obs_hold = 1;
    end
    poll(REG_COV_STATUS, 32'h5, 32'h4, 20000.0, ok);
    bb_on = 1;
    obs_hold = 0;
    reg_read(REG_COV_CYCLES, value);
    check(ok && !corrupted("access"), {name, "_covariance_done"}, $sformatf("COV_STATUS done after %s, COV_CYCLES %0d",
          ns($realtime - start), value));
    if (!ok) return;
    reg_write(REG_CAPTURE, {28'h0, 1'b0, 1'b0, antenna[0], 1'b0});
    words.delete();
    for (int b = 0; b < 8; b++) begin
      reg_read(REG_LAG + 24'(32 * antenna + 4 * b), value);
      words.push_back(value);
    end
    words.push_back(antenna);
    dump_words({name, "_layout.hex"}, words);
    dump_words({name, "_obs.hex"}, obs.sent_words[0]);
    if (long_run) begin
      read_block(REG_CAPTURE_X, 8192, words);
      dump_words({name, "_x.hex"}, words);
      read_block(REG_CAPTURE_Y, 2 * 8192, words);
      dump_words({name, "_y.hex"}, words);
      words.delete();
      for (int j = 0; j < 960; j++) begin
        logic [31:0] part [$];
        host.read_burst(REG_COV_RESULT + 24'(32 * j), 6, part);
        foreach (part[w]) words.push_back(part[w]);
      end
      dump_words({name, "_cov.hex"}, words);
    end else begin
      read_direct(name);
    end
    $display("  %s: buffers and results written to %s for check_capture.py", name, run_dir);
  endtask

  // Test-only readback for the short run: the buffers and the result memory are read directly, because a host
  // readback of 30,720 words takes about 45 ms of simulated time. A slice of each is read through the host
  // port as well and compared with the direct copy.
  task automatic read_direct(input string name);
    logic [31:0] x_words [$];
    logic [31:0] y_words [$];
    logic [31:0] cov_words [$];
    logic [31:0] host_words [$];
    int differ = 0;
    int compared = 0;
`ifndef LOOPBACK
    for (int n = 0; n < 8192; n++) begin
      logic [13:0] address = {1'b0, 13'(n)};
      logic [31:0] x = {dut.buffers.x_group[7].memory[address], dut.buffers.x_group[6].memory[address],
                        dut.buffers.x_group[5].memory[address], dut.buffers.x_group[4].memory[address],
                        dut.buffers.x_group[3].memory[address], dut.buffers.x_group[2].memory[address],
                        dut.buffers.x_group[1].memory[address], dut.buffers.x_group[0].memory[address]};
      logic [35:0] y;
      // half 0: banks 0 to 3 of 2048 words
      case (n / 2048)
        0: y = dut.buffers.y_bank[0].memory[n % 2048];
        1: y = dut.buffers.y_bank[1].memory[n % 2048];
        2: y = dut.buffers.y_bank[2].memory[n % 2048];
        default: y = dut.buffers.y_bank[3].memory[n % 2048];
      endcase
      x_words.push_back(x[31:0]);
      y_words.push_back({{14{y[35]}}, y[35:18]});
      y_words.push_back({{14{y[17]}}, y[17:0]});
    end
    for (int j = 0; j < 960; j++) begin
      logic [131:0] result = dut.array.result_memory[j];
      logic [65:0] re = result[131:66];
      logic [65:0] im = result[65:0];
      cov_words.push_back(re[31:0]);
      cov_words.push_back(re[63:32]);
      cov_words.push_back({{30{re[65]}}, re[65:64]});
      cov_words.push_back(im[31:0]);
      cov_words.push_back(im[63:32]);
      cov_words.push_back({{30{im[65]}}, im[65:64]});
    end
`endif
    dump_words({name, "_x.hex"}, x_words);
    dump_words({name, "_y.hex"}, y_words);
    dump_words({name, "_cov.hex"}, cov_words);

    if (corrupted("capture")) x_words[3] ^= 32'h1;
    // host slices: the first and last 64 samples, the first 10 results and the four power rows
    read_block(REG_CAPTURE_X, 64, host_words);
    foreach (host_words[w]) begin compared++; if (host_words[w] !== x_words[w]) differ++; end
    read_block(REG_CAPTURE_X + 24'(4 * 8128), 64, host_words);
    foreach (host_words[w]) begin compared++; if (host_words[w] !== x_words[8128 + w]) differ++; end
    read_block(REG_CAPTURE_Y, 128, host_words);
    foreach (host_words[w]) begin compared++; if (host_words[w] !== y_words[w]) differ++; end
    for (int j = 0; j < 960; j++) begin
      if (j >= 10 && j < 940) continue;
      host.read_burst(REG_COV_RESULT + 24'(32 * j), 6, host_words);
      foreach (host_words[w]) begin compared++; if (host_words[w] !== cov_words[6 * j + w]) differ++; end
    end
    check(differ == 0, {name, "_host_readback"}, $sformatf("%0d host words against the direct copy, %0d differ",
          compared, differ));
  endtask

  task automatic test_capture();
    bit ok;
    for (int level = LOW; level <= (long_run ? FULL : LOW); level++) begin
      if (level == FULL) begin
        start_traffic(FULL);
        wait_us(20.0);
      end
      capture_and_covariance(level == LOW ? "capture_low" : "capture_full", level - LOW);
    end
  endtask
