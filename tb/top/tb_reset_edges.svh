// First transfers after link-domain and sample-domain resets, included in tb_top

  localparam int    EDGE_WORDS = 48;
  localparam real   EDGE_STEP_PS = 2.0 * BIT_PS;
  localparam real   SCLK_PS = 4.0 * BIT_PS;
  localparam logic [23:0] REG_CAPTURE_DEADLINE = 24'h000408;

  // Scheduled soft-reset requests. The request net is forced to a value rather than released, as in
  // adapt_reset_edge, and released only once the register holds the same value again.
  real edge_force_ps = 0.0;
  int  edge_force_domain = -1;
  real edge_pulse_ps = 0.0;
  bit  edge_force_go = 0;

  task automatic force_soft_reset(input int domain);
    case (domain)
      DOMAIN_BB:     force dut.soft_reset = 6'h01;
      DOMAIN_OBS:    force dut.soft_reset = 6'h02;
      DOMAIN_DAC:    force dut.soft_reset = 6'h04;
      DOMAIN_SAMPLE: force dut.soft_reset = 6'h08;
      DOMAIN_ADAPT:  force dut.soft_reset = 6'h10;
      default:       force dut.soft_reset = 6'h00;
    endcase
  endtask

  initial forever begin
    @(edge_force_go);
    if (edge_force_ps > $realtime) #(edge_force_ps - $realtime);
    force_soft_reset(edge_force_domain);
    if (edge_pulse_ps > 0.0) begin
      #(edge_pulse_ps);
      force_soft_reset(-1);
    end
  end

  task automatic schedule_force(input real at_ps, input int domain, input real pulse_ps);
    edge_force_ps = at_ps;
    edge_force_domain = domain;
    edge_pulse_ps = pulse_ps;
    edge_force_go = !edge_force_go;
  endtask

  // Receive link outputs, recorded from an arm: link 0 baseband antenna 0, link 1 observation
  bit          link_armed [2] = '{0, 0};
  int          link_count [2] = '{0, 0};
  real         link_time [2][EDGE_WORDS];
  logic [31:0] link_word [2][EDGE_WORDS];

  initial forever begin
    @(negedge dut.sample_clk);
    if (link_armed[0] && dut.bb_valid && link_count[0] < EDGE_WORDS) begin
      link_time[0][link_count[0]] = $realtime;
      link_word[0][link_count[0]] = dut.bb_data[31:0];
      link_count[0]++;
    end
    if (link_armed[1] && dut.obs_valid && link_count[1] < EDGE_WORDS) begin
      link_time[1][link_count[1]] = $realtime;
      link_word[1][link_count[1]] = dut.obs_data;
      link_count[1]++;
    end
  end

  task automatic arm_link(input int link);
    link_count[link] = 0;
    link_armed[link] = 1;
  endtask

  // End of each receive link's reset, and whether its source was sending training then
  real link_release_ps [2] = '{-1.0, -1.0};
  bit  training_at_release [2];

  initial forever begin
    @(negedge dut.bb_rst);
    link_release_ps[0] = $realtime;
    #(1000);
    training_at_release[0] = bb.request_pipe[1];
  end

  initial forever begin
    @(negedge dut.obs_rst);
    link_release_ps[1] = $realtime;
    #(1000);
    training_at_release[1] = obs.request_pipe[1];
  end

  // Start of the last training frame each source sent
  real training_end_ps [2] = '{-1.0, -1.0};

  initial forever begin
    @(bb.training_frames);
    training_end_ps[0] = bb.last_frame_ps;
  end

  initial forever begin
    @(obs.training_frames);
    training_end_ps[1] = obs.last_frame_ps;
  end

  // Vernier phase history of each receiver, printed with a phase alarm in the step report
  string phase_alarm [2] = '{"", ""};
  string phase_history [2] = '{"", ""};

  initial forever begin
    @(dut.baseband_link.align.phase or dut.baseband_link.align.state);
    phase_history[0] = {phase_history[0].len() > 160 ? phase_history[0].substr(phase_history[0].len() - 160, phase_history[0].len() - 1) : phase_history[0],
                        $sformatf(" %0.1f:%0d/%0d", $realtime / 1.0e6, dut.baseband_link.align.phase, dut.baseband_link.align.state)};
  end

  initial forever begin
    @(dut.observation_link.align.phase or dut.observation_link.align.state);
    phase_history[1] = {phase_history[1].len() > 160 ? phase_history[1].substr(phase_history[1].len() - 160, phase_history[1].len() - 1) : phase_history[1],
                        $sformatf(" %0.1f:%0d/%0d", $realtime / 1.0e6, dut.observation_link.align.phase, dut.observation_link.align.state)};
  end

  initial forever begin
    @(posedge dut.baseband_link.align.alarm_phase);
    phase_alarm[0] = $sformatf(" phase alarm at %s, reference %0d, take phase %0d, history (us:phase/state)%s",
                               ns($realtime), dut.baseband_link.align.phase_reference, dut.baseband_link.align.take_phase,
                               phase_history[0]);
  end

  initial forever begin
    @(posedge dut.observation_link.align.alarm_phase);
    phase_alarm[1] = $sformatf(" phase alarm at %s, reference %0d, take phase %0d, history (us:phase/state)%s",
                               ns($realtime), dut.observation_link.align.phase_reference, dut.observation_link.align.take_phase,
                               phase_history[1]);
  end

  function automatic int sent_count(input int link);
    return link ? obs.sent_ps[0].size() : bb.sent_ps[0].size();
  endfunction

  function automatic real sent_time(input int link, input int n);
    return link ? obs.sent_ps[0][n] : bb.sent_ps[0][n];
  endfunction

  function automatic logic [31:0] sent_word(input int link, input int n);
    return link ? obs.sent_words[0][n] : bb.sent_words[0][n];
  endfunction

  // Maps the recorded output of a link onto its source's log: the sent index and latency of the first word, and
  // how many of the later words follow it in order at the same latency
  real link_latency;
  int  link_first;
  int  link_in_order;

  task automatic map_link(input int link);
    link_first = -1;
    link_in_order = 0;
    link_latency = 0.0;
    if (link_count[link] == 0) return;
    for (int n = sent_count(link) - 1; n >= 0 && link_first < 0; n--)
      if (sent_word(link, n) == link_word[link][0] && sent_time(link, n) < link_time[link][0]) link_first = n;
    if (link_first < 0) return;
    link_latency = link_time[link][0] - sent_time(link, link_first);
    for (int j = 1; j < link_count[link] && link_first + j < sent_count(link); j++)
      if (sent_word(link, link_first + j) == link_word[link][j] &&
          link_time[link][j] - sent_time(link, link_first + j) > link_latency - 50.0 &&
          link_time[link][j] - sent_time(link, link_first + j) < link_latency + 50.0)
        link_in_order++;
  endtask

  // First data word a source sent after its last training frame
  function automatic int first_after_training(input int link);
    for (int n = 0; n < sent_count(link); n++)
      if (sent_time(link, n) > training_end_ps[link]) return n;
    return -1;
  endfunction

  // TX FIFO traffic after each release of the DAC domain: words written in the sample domain and read in dac_sclk
  real         tx_release_ps = -1.0;
  int          tx_writes = 0;
  int          tx_reads = 0;
  real         tx_write_time [EDGE_WORDS];
  logic [63:0] tx_write_word [EDGE_WORDS];
  real         tx_read_time [EDGE_WORDS];
  logic [63:0] tx_read_word [EDGE_WORDS];

  initial forever begin
    @(negedge dut.dac_rst);
    tx_release_ps = $realtime;
    tx_writes = 0;
    tx_reads = 0;
  end

  initial forever begin
    @(negedge dut.sample_clk);
    if (tx_release_ps >= 0.0 && tx_writes < EDGE_WORDS && dut.dac_link.writing && !dut.dac_link.buffer.wr_full) begin
      tx_write_time[tx_writes] = $realtime + SAMPLE_PS / 2.0;
      tx_write_word[tx_writes] = dut.dac_link.write_data;
      tx_writes++;
    end
  end

  // read data follows one dac_sclk cycle after its read
  initial begin
    bit pending = 0;
    forever begin
      @(negedge dut.dac_link.dac_sclk);
      if (pending && tx_reads < EDGE_WORDS) begin
        tx_read_time[tx_reads] = $realtime - SCLK_PS / 2.0;
        tx_read_word[tx_reads] = dut.dac_link.buffer.rd_data;
        tx_reads++;
      end
      pending = !dut.dac_rst && dut.dac_link.read && !dut.dac_link.buffer.rd_empty;
    end
  end

  // Sample-domain release, the configuration crossing and the capture start
  real          sample_release_ps = -1.0;
  real          config_rise_ps = -1.0;
  real          config_resend_ps = -1.0;
  real          config_fall_ps = -1.0;
  real          config_load_ps = -1.0;
  int           config_loads = 0;
  int           config_wrong_loads = 0;
  logic [208:0] config_expected;
  real          capture_start_ps = -1.0;

  initial forever begin
    @(negedge dut.sample_rst);
    sample_release_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.sample_crossing.req);
    if (config_rise_ps < 0.0) config_rise_ps = $realtime;
    else if (config_resend_ps < 0.0) config_resend_ps = $realtime;
  end

  initial forever begin
    @(negedge dut.sample_crossing.req);
    if (config_rise_ps >= 0.0 && config_fall_ps < 0.0) config_fall_ps = $realtime;
  end

  initial forever begin
    @(negedge dut.sample_clk);
    if (!dut.sample_rst && dut.sample_crossing.req_seen && !dut.sample_crossing.req_last) begin
      if (config_load_ps < 0.0 && sample_release_ps >= 0.0 && $realtime > sample_release_ps)
        config_load_ps = $realtime + SAMPLE_PS / 2.0;
      config_loads++;
      if (dut.sample_crossing.hold != config_expected) config_wrong_loads++;
    end
  end

  initial forever begin
    @(posedge dut.capture_start);
    if (capture_start_ps < 0.0) capture_start_ps = $realtime;
  end

  // A start request is decided when the register write is decoded, run or refused from the capture unit's ready
  real capture_attempt_ps = -1.0;

  initial forever begin
    @(posedge dut.adapt_registers.capture_attempt);
    if (capture_attempt_ps < 0.0) capture_attempt_ps = $realtime;
  end

  // Waits for a DUT level with a time limit, in 100 ns steps
  task automatic wait_aligned(input int link, input real limit_us, output bit ok);
    real deadline = $realtime + limit_us * 1.0e6;
    ok = 0;
    while ($realtime < deadline && !ok) begin
      #(100000);
      ok = link ? dut.obs_aligned : dut.bb_aligned;
    end
  endtask

  task automatic wait_trained(input real limit_us, output bit ok);
    real deadline = $realtime + limit_us * 1.0e6;
    ok = 0;
    while ($realtime < deadline && !ok) begin
      #(100000);
      ok = !dut.obs_train_req;
    end
  endtask

  // Start of the next frame of a source at its pins
  function automatic real next_frame_ps(input int link, input real after_ps);
    real origin = REF_START_PS + (link ? obs.offset_ps + obs.clock_delay_ps : bb.offset_ps + bb.clock_delay_ps);
    return origin + FRAME_PS * $ceil((after_ps - origin) / FRAME_PS);
  endfunction

  // Receive link sweep. The end of the link's reset moves one eclk period (half a link_sclk period) per step over
  // one frame. Even steps keep training on the lanes across the release, so the first link_sclk cycle sees a
  // training frame and the link must align at its first attempt. Odd steps keep data frames coming for 3 us
  // after the release (the baseband ignores bb_train_req, the ADC is not asked for its pattern), and nothing of
  // them may reach the sample domain. In both, the first word released must be the first data frame after
  // training, at the latency of the link before the sweep, and the arrival phase must not move.
  real base_link_latency [2];
  logic [31:0] base_arrival [2];

  task automatic link_edge_sweep(input int link);
    string name = link ? "reset_edges_obs" : "reset_edges_bb";
    int    domain = link ? DOMAIN_OBS : DOMAIN_BB;
    int    first_bit = link ? 10 : 1;
    int    served = 0;
    int    refused = 0;
    int    bad = 0;
    int    steps = 8;
    bit    positions [16];
    real   slowest_us = 0.0;
    string seen = "";
    string phases = "";
    bit    link_phases [32];
    foreach (positions[p]) positions[p] = 0;
    foreach (link_phases[p]) link_phases[p] = 0;
    for (int step = 0; step < steps; step++) begin
      bit    data_first = step % 2;
      bit    ok;
      bit    trained_ok;
      real   release_ps;
      real   expected;
      int    first_data;
      int    position;
      real   released;
      logic [31:0] alarm;
      logic [31:0] arrival;
      bit    consistent;

      // hold, with the far end set up for this step
      if (link == 0 && data_first) force bb_train_req = 1'b0;
      if (link == 1) converters.adc_control = data_first ? 8'h0 : 8'h1;
      force_soft_reset(domain);
      clear_alarm();
      phase_alarm[link] = "";
      release_ps = next_frame_ps(link, $realtime + 100000.0) + step * EDGE_STEP_PS;
      #(release_ps - $realtime);
      link_release_ps[link] = -1.0;
      force_soft_reset(-1);
      arm_link(link);

      // the link domain leaves reset about 100 sample cycles later
      wait_us(2.0);
      released = link_release_ps[link];
      position = released < 0.0 ? 0 : int'($floor((released - next_frame_ps(link, released - FRAME_PS)) / BIT_PS)) % 16;
      positions[position] = 1;

      // far end back to training, then data once the receiver has trained
      if (data_first) begin
        wait_us(3.0);
        if (link == 0) release bb_train_req;
        else           converters.adc_control = 8'h1;
      end
      trained_ok = 1;
      if (link == 1) begin
        wait_trained(300.0, trained_ok);
        converters.adc_control = 8'h0;
      end
      wait_aligned(link, 300.0, ok);
      ok = ok && trained_ok && released >= 0.0;
      if (ok && ($realtime - released) / 1.0e6 > slowest_us) slowest_us = ($realtime - released) / 1.0e6;
      wait_us(1.0);
      link_armed[link] = 0;

      read_alarm(alarm);
      reg_read(REG_BB_ARRIVAL + 24'(4 * link), arrival);
      clear_alarm();
      map_link(link);
      first_data = first_after_training(link);
      expected = base_link_latency[link] + (corrupted("edges") ? SAMPLE_PS : 0.0);
      consistent = ok && link_count[link] == EDGE_WORDS && link_first >= 0 && link_first == first_data &&
                   link_latency > expected - 50.0 && link_latency < expected + 50.0 &&
                   link_in_order == EDGE_WORDS - 1 && arrival[1:0] == base_arrival[link][1:0] &&
                   alarm[first_bit +: 8] == 8'h0 && training_at_release[link] == !data_first;
      link_phases[arrival[6:2]] = 1;
      if (consistent && data_first) refused++;
      else if (consistent) served++;
      else begin
        bad++;
        $display("  %s: step %0d (%s first), link release %s into the frame: aligned %b after %s, first word sent %0d (first data after training %0d), latency %s (before %s), %0d of %0d in order, arrival %h (before %h), ALARM %h%s",
                 name, step, training_at_release[link] ? "training" : "data", ns(position * BIT_PS), ok,
                 ns($realtime - released), link_first, first_data, ns(link_latency), ns(base_link_latency[link]),
                 link_in_order, link_count[link] - 1, arrival, base_arrival[link], alarm, phase_alarm[link]);
      end
    end
    foreach (positions[p]) if (positions[p]) seen = {seen, $sformatf(" %0d", p)};
    foreach (link_phases[p]) if (link_phases[p]) phases = {phases, $sformatf(" %0d", p)};
    check(bad == 0 && served > 0 && refused > 0, name,
          $sformatf("%0d releases one eclk period apart: %0d training frames served, %0d data frames refused, %0d inconsistent; first link_sclk cycle at bits%s of the frame, link phases%s, arrival phase %0d; aligned within %0.1f us",
                    steps, served, refused, bad, seen, phases, base_arrival[link][1:0], slowest_us));
  endtask

  // Latency of a running link at its sample-domain output
  task automatic measure_link(input int link);
    string name = link ? "reset_edges_obs_before" : "reset_edges_bb_before";
    arm_link(link);
    wait_us(1.0);
    link_armed[link] = 0;
    map_link(link);
    base_link_latency[link] = link_latency;
    reg_read(REG_BB_ARRIVAL + 24'(4 * link), base_arrival[link]);
    check(link_first >= 0 && link_in_order == link_count[link] - 1 && link_count[link] > 40, name,
          $sformatf("%0d words in order, latency %s from the pins to the sample domain, arrival %h", link_in_order + 1,
                    ns(link_latency), base_arrival[link]));
  endtask

  // DAC domain sweep. RESET.dac takes the PA enables down through the DAC link hold first, then the request is
  // forced and the register cleared, and every step releases the link one eclk period later against the frame
  // grid. After each release the first words the TX FIFO hands to the link must be exactly the words written
  // from the first write on, with the write-to-read delay of the bring-up.
  real base_tx_delay;

  task automatic dac_edge_sweep();
    logic [31:0] value;
    bit    ok;
    int    steps = 8;
    int    served = 0;
    int    refused = 0;
    int    bad = 0;
    real   last_release_ps;
    int    slips_seen [16];
    string seen = "";
    foreach (slips_seen[s]) slips_seen[s] = 0;

    reg_write(REG_RESET, 32'h1 << DOMAIN_DAC);
    poll(REG_RESET, 32'h1 << DOMAIN_DAC, 32'h1 << DOMAIN_DAC, 20.0, ok);
    force_soft_reset(DOMAIN_DAC);
    reg_write(REG_RESET, 32'h0);
    for (int step = 0; step < steps; step++) begin
      real release_ps;
      real delay;
      real expected = base_tx_delay + (corrupted("edges") ? SCLK_PS : 0.0);
      int  equal = 0;
      bit  consistent;
      logic [31:0] alarm;
      force_soft_reset(DOMAIN_DAC);
      wait_us(1.0);
      clear_alarm();
      release_ps = REF_START_PS + FRAME_PS * $ceil(($realtime + 100000.0 - REF_START_PS) / FRAME_PS) + step * EDGE_STEP_PS;
      tx_release_ps = -1.0;
      #(release_ps - $realtime);
      force_soft_reset(-1);
      last_release_ps = release_ps;
      if (step == steps - 1) clear_logs();
      wait_us(4.0);
      read_alarm(alarm);
      for (int k = 0; k < tx_writes && k < tx_reads; k++) if (tx_read_word[k] == tx_write_word[k]) equal++;
      delay = tx_reads > 0 && tx_writes > 0 ? tx_read_time[0] - tx_write_time[0] : -1.0;
      consistent = tx_release_ps >= 0.0 && tx_writes == EDGE_WORDS && tx_reads >= 24 && equal == tx_reads &&
                   delay > expected - 20.0 && delay < expected + 20.0 && !alarm[19];
      slips_seen[dut.dac_link.slips] = 1;
      if (!consistent) begin
        bad++;
        $display("  reset_edges_dac: step %0d, release %s: %0d words written, %0d read, %0d equal, first read %s after the first write (bring-up %s), ALARM %h",
                 step, ns(release_ps), tx_writes, tx_reads, equal, ns(delay), ns(base_tx_delay), alarm);
      end else if (tx_write_time[0] - tx_release_ps < SAMPLE_PS) served++;
      else refused++;
    end
    release dut.soft_reset;
    foreach (slips_seen[s]) if (slips_seen[s]) seen = {seen, $sformatf(" %0d", s)};
    check(bad == 0 && served + refused == steps, "reset_edges_dac",
          $sformatf("%0d releases one eclk period apart: the word of the first sample cycle after the release was written in %0d and refused in %0d, %0d inconsistent; TX FIFO delay %s in every step, DIVF slips%s",
                    steps, served, refused, bad, ns(base_tx_delay), seen));
  endtask

  // DAC pins from the last release on: training (not logged), then whole idle frames only, then exact data
  task automatic dac_pins_after(input string name);
    for (int antenna = 0; antenna < 2; antenna++) begin
      int  idle = 0;
      bit  frames_ok = 1;
      while (idle < dac.received[antenna].size() && muted_word(dac.received[antenna][idle])) idle++;
      for (int j = 0; j < idle; j++) begin
        int frame = j - j % 3;
        if (dac.received[antenna][j] !== dac.received[antenna][frame]) frames_ok = 0;
        if (frame >= 3 && dac.received[antenna][frame] === dac.received[antenna][frame - 3]) frames_ok = 0;
      end
      if (idle >= dac.received[antenna].size()) begin
        check(0, $sformatf("%s_a%0d", name, antenna), $sformatf("%0d idle words and no data", idle));
        continue;
      end
      compare_stream(antenna, dac.received_ps[antenna][idle], $realtime, set_in_use[antenna], -1, 0, 0, name);
      check(idle > 0 && frames_ok && idle % 3 == 0 && errors == 0 && matched_old > 100, $sformatf("%s_a%0d", name, antenna),
            $sformatf("%0d idle words in whole alternating frames (%s), then from %s %0d words equal to the model, %0d differ",
                      idle, frames_ok ? "yes" : "no", ns(dac.received_ps[antenna][idle]), matched_old, errors));
    end
  endtask

  // Every PLL clock and the reference repeat their phases every two reference periods. Host writes in the
  // sample sweeps start on that grid, so that their crossings arrive at the same point of every clock each time.
  task automatic wait_clock_grid();
    real period = 2.0 * REF_PS;
    #(REF_START_PS + period * $ceil(($realtime - REF_START_PS + 1.0) / period) - $realtime);
  endtask

  // Sample domain, configuration word. The host writes BB_RELEASE (release frames toggled, phase kept), and a
  // reset of the sample domain as short as its synchronizer allows is placed around the crossing request, one
  // step of 8 ns each. Every step must end with the word in the sample domain exactly, loaded only with the new
  // value. After the release it is loaded either from the request that met the reset or, when the reset came
  // after the request had been answered, from the one the source sends again. The last
  // word asks for one release frame more, and the baseband link must come back three samples later than before.
  task automatic sample_config_sweep();
    int    steps = 15;
    int    served = 0;
    int    refused = 0;
    int    bad = 0;
    int    first_cycle = 0;
    real   request_offset [2];
    real   expected;
    bit    ok;
    bit    link_ok;
    string outcomes = "";
    logic [31:0] alarm;
    logic [31:0] phase = release_setting[0] & 32'h3;

    for (int k = 0; k < 2; k++) begin
      real start_ps;
      config_rise_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      reg_write(REG_BB_RELEASE, phase | (k == 0 ? 32'h4 : 32'h0));
      request_offset[k] = config_rise_ps - start_ps;
      wait_us(1.0);
    end
    check(config_rise_ps >= 0.0 && request_offset[0] - request_offset[1] < 10.0 &&
          request_offset[1] - request_offset[0] < 10.0, "reset_edges_config_timing",
          $sformatf("crossing request %s and %s after the write starts on the clock grid", ns(request_offset[0]),
                    ns(request_offset[1])));

    for (int step = 0; step < steps; step++) begin
      logic [31:0] value = phase | (step % 2 == 0 ? 32'h4 : 32'h0);
      real   start_ps;
      real   offset_ps = -50000.0 + step * 8000.0;
      bit    lands_first;
      bit    from_first_request;

      config_rise_ps = -1.0;
      config_resend_ps = -1.0;
      config_fall_ps = -1.0;
      config_load_ps = -1.0;
      config_loads = 0;
      config_wrong_loads = 0;
      sample_release_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      config_expected = dut.sample_word;
      config_expected[99:96] = value[3:0] ^ (corrupted("edges") ? 4'h4 : 4'h0);
      schedule_force(start_ps + request_offset[0] + offset_ps, DOMAIN_SAMPLE, 1000.0);
      reg_write(REG_BB_RELEASE, value);
      wait_us(2.0);

      lands_first = config_rise_ps >= 0.0 && sample_release_ps >= 0.0 && config_rise_ps < sample_release_ps + SAMPLE_PS &&
                    (config_fall_ps < 0.0 || config_fall_ps > sample_release_ps + SAMPLE_PS);
      from_first_request = config_load_ps >= 0.0 && (config_resend_ps < 0.0 || config_load_ps < config_resend_ps);
      if (lands_first) first_cycle++;
      if (!(sample_release_ps > start_ps && config_loads > 0 && config_wrong_loads == 0 &&
            dut.sample_config == config_expected)) begin
        bad++;
        outcomes = {outcomes, $sformatf(" %0.0fx", offset_ps / 1000.0)};
        $display("  reset_edges_sample_config: step %0d, reset %s from the request: request %s, release %s, request down %s, sent again %s, first load %s, %0d loads (%0d wrong), word %s",
                 step, ns(offset_ps), ns(config_rise_ps - start_ps), ns(sample_release_ps - start_ps),
                 ns(config_fall_ps - start_ps), ns(config_resend_ps - start_ps), ns(config_load_ps - start_ps),
                 config_loads, config_wrong_loads, dut.sample_config == config_expected ? "exact" : "wrong");
      end else if (from_first_request) begin
        served++;
        outcomes = {outcomes, $sformatf(" %0.0f%s", offset_ps / 1000.0, lands_first ? "f" : "s")};
      end else begin
        refused++;
        outcomes = {outcomes, $sformatf(" %0.0fr", offset_ps / 1000.0)};
      end
    end

    // the last word has one release frame more
    arm_link(0);
    wait_aligned(0, 300.0, ok);
    wait_us(1.0);
    link_armed[0] = 0;
    map_link(0);
    read_alarm(alarm);
    clear_alarm();
    expected = base_link_latency[0] + 3.0 * SAMPLE_PS;
    link_ok = ok && link_first >= 0 && link_in_order == link_count[0] - 1 && link_latency > expected - 50.0 &&
              link_latency < expected + 50.0 && !alarm[ALARM_BB_MARGIN] && !alarm[ALARM_BB_ARRIVAL];
    check(bad == 0 && first_cycle > 0 && link_ok, "reset_edges_sample_config",
          $sformatf("%0d short sample resets 8 ns apart around a BB_RELEASE crossing: %0d loaded after the release from the request that met the reset (%0d of them sampled in the first cycle after the release), %0d from the request sent again, %0d inconsistent; reset start in ns from the request and outcome:%s; baseband link back at %s (expected %s), ALARM %h",
                    steps, served, first_cycle, refused, bad, outcomes, ns(link_latency), ns(expected), alarm));
    reg_write(REG_BB_RELEASE, phase);
  endtask

  // Sample domain, capture start. The sample domain is held in reset and released at swept times, 7 ns apart,
  // before a capture start reaches the capture unit. A start is served (it runs into its short deadline, because
  // the PA enables are off) or refused with CAPTURE_STATUS.start_refused, and served steps come first.
  task automatic sample_capture_sweep();
    int   steps = 14;
    int   served = 0;
    int   refused = 0;
    int   bad = 0;
    int   first_cycle = 0;
    int   last_served = -1;
    int   first_refused = 99;
    real  start_offset [2];
    string outcomes = "";
    logic [31:0] value;

    reg_write(REG_CAPTURE_DEADLINE, 32'd64);
    for (int k = 0; k < 2; k++) begin
      real start_ps;
      capture_start_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      reg_write(REG_CAPTURE, 32'h1);
      start_offset[k] = capture_start_ps - start_ps;
      wait_us(2.0);
    end
    reg_read(REG_CAPTURE_STAT, value);
    check(capture_start_ps >= 0.0 && start_offset[0] - start_offset[1] < 10.0 && start_offset[1] - start_offset[0] < 10.0 &&
          value[3] && value[5:4] == 2'd1 && !value[6], "reset_edges_capture_timing",
          $sformatf("capture start %s and %s after the write starts on the clock grid; CAPTURE_STATUS %h with no reset",
                    ns(start_offset[0]), ns(start_offset[1]), value));

    for (int step = 0; step < steps; step++) begin
      real start_ps;
      real arrival_cycles;
      bit  served_step;
      bit  refused_step;
      force_soft_reset(DOMAIN_SAMPLE);
      wait_us(1.0);
      capture_start_ps = -1.0;
      capture_attempt_ps = -1.0;
      sample_release_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      schedule_force(start_ps + start_offset[0] - 110000.0 + step * 7000.0, -1, 0.0);
      reg_write(REG_CAPTURE, 32'h1);
      wait_us(2.0);
      reg_read(REG_CAPTURE_STAT, value);
      arrival_cycles = (capture_attempt_ps - sample_release_ps) / SAMPLE_PS;
      if (arrival_cycles >= 0.0 && arrival_cycles < 1.0) first_cycle++;
      served_step = !value[6] && !value[0] && !value[2] && value[3] && value[5:4] == (corrupted("edges") ? 2'd2 : 2'd1);
      refused_step = value[6] && !value[0] && !value[2] && !value[3];
      outcomes = {outcomes, $sformatf(" %0.1f%s", arrival_cycles, served_step ? "s" : refused_step ? "r" : "x")};
      if (served_step) begin
        served++;
        last_served = step;
      end else if (refused_step) begin
        refused++;
        if (step < first_refused) first_refused = step;
      end else begin
        bad++;
        $display("  reset_edges_sample_capture: step %0d, start %0.2f sample cycles after the release: CAPTURE_STATUS %h",
                 step, arrival_cycles, value);
      end
    end
    release dut.soft_reset;
    check(bad == 0 && served > 0 && refused > 0 && last_served < first_refused && first_cycle > 0,
          "reset_edges_sample_capture",
          $sformatf("%0d releases 7 ns apart before a capture start: served to step %0d, refused from step %0d (%0d served, %0d refused, %0d inconsistent); %0d start requests were decided in the first sample cycle after the release; sample cycles from the release to the decision and outcome:%s",
                    steps, last_served, first_refused, served, refused, bad, first_cycle, outcomes));
    reg_write(REG_CAPTURE_DEADLINE, 32'd184320);
  endtask

  // Resets asserted just after an answer or an event. The reset request is forced at swept times around the
  // adapt register file's answer (adapt_bus.ack) or the protection's mute event, and released after 1 us.
  real adapt_ack_ps = -1.0;
  real adapt_reset_ps = -1.0;
  real mute_event_ps = -1.0;
  real sample_reset_rise_ps = -1.0;

  // the first answer after the mark; a one-word read is followed by the host port's read of the next word
  initial forever begin
    @(posedge dut.adapt_bus.ack);
    if (adapt_ack_ps < 0.0) adapt_ack_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.registers_adapt_rst);
    adapt_reset_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.guard.mute_event);
    mute_event_ps = $realtime;
  end

  initial forever begin
    @(posedge dut.alarm_rst);
    sample_reset_rise_ps = $realtime;
  end

  // Adaptation domain, a read of CAPTURE_DEADLINE or a write to an unmapped adapt address (a bus error) with
  // the reset asserted from 80 ns before to 80 ns after the answer. A read must return the written word or be
  // refused (0 and ALARM.access_in_reset), and a write that is not refused must raise ALARM.bus_error. The reset
  // lasts 0.8 us, so that it has ended before the host port reads the next word ahead.
  localparam logic [23:0] REG_ADAPT_UNMAPPED = 24'h00041C;
  localparam logic [31:0] EDGE_DEADLINE = 32'h0005_A5A5;

  task automatic adapt_answer_sweep(input bit bus_error);
    string name = bus_error ? "reset_edges_adapt_event" : "reset_edges_adapt_read";
    int    steps = 41;
    int    served = 0;
    int    refused = 0;
    int    bad = 0;
    int    after_answer = 0;
    real   answer_after;
    real   reset_latency;
    real   start_ps;
    string outcomes = "";
    string access;
    logic [31:0] value;
    logic [31:0] alarm;

    // the answer's time from the start of the access, and the forced request's time to the register reset
    wait_clock_grid();
    start_ps = $realtime;
    adapt_ack_ps = -1.0;
    if (bus_error) reg_write(REG_ADAPT_UNMAPPED, 32'h1);
    else reg_read(REG_CAPTURE_DEADLINE, value);
    answer_after = adapt_ack_ps - start_ps;
    wait_us(1.0);
    wait_clock_grid();
    start_ps = $realtime;
    adapt_reset_ps = -1.0;
    force_soft_reset(DOMAIN_ADAPT);
    wait_us(1.0);
    force_soft_reset(-1);
    reset_latency = adapt_reset_ps - start_ps;
    wait_us(2.0);

    for (int step = 0; step < steps; step++) begin
      real offset_ps = -80000.0 + step * 4000.0;
      real landed;
      bit  ok;
      if (!bus_error) reg_write(REG_CAPTURE_DEADLINE, EDGE_DEADLINE);
      clear_alarm();
      adapt_ack_ps = -1.0;
      adapt_reset_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      schedule_force(start_ps + answer_after - reset_latency + offset_ps, DOMAIN_ADAPT, 0.8e6);
      value = 32'h0;
      if (bus_error) reg_write(REG_ADAPT_UNMAPPED, 32'h1);
      else reg_read(REG_CAPTURE_DEADLINE, value);
      wait_us(2.0);
      read_alarm(alarm);
      landed = adapt_ack_ps < 0.0 ? -1.0e6 : adapt_reset_ps - adapt_ack_ps;
      if (landed >= 0.0) after_answer++;
      if (bus_error) ok = alarm[ALARM_BUS_ERROR] || alarm[ALARM_IN_RESET];
      else ok = (value == EDGE_DEADLINE && !alarm[ALARM_IN_RESET]) || (value == 32'h0 && alarm[ALARM_IN_RESET]);
      if (!ok) bad++;
      else if (alarm[ALARM_IN_RESET]) refused++;
      else served++;
      outcomes = {outcomes, $sformatf(" %0.0f", landed / 1000.0), !ok ? "x" : alarm[ALARM_IN_RESET] ? "r" : "s"};
      if (!ok) $display("  %s: step %0d, reset %s after the answer: read %h, ALARM %h", name, step, ns(landed), value, alarm);
    end
    release dut.soft_reset;
    clear_alarm();
    access = bus_error ? "write to an unmapped address" : "read of CAPTURE_DEADLINE";
    check(bad == 0 && served > 0 && refused > 0 && after_answer > 0, name,
          $sformatf("%0d adaptation-domain resets 4 ns apart around the answer of a %s (%s after its start, reset %s after its request): %0d served, %0d refused, %0d inconsistent; %0d resets came after the answer; ns from the answer to the reset and outcome:%s",
                    steps, access, ns(answer_after), ns(reset_latency), served, refused, bad, after_answer, outcomes));
  endtask

  // Sample domain, the protection's mute event. The protection is held (links aligned, DAC_ALIGNED set), and
  // DAC_ALIGNED is cleared with a short sample-domain reset swept from 30 ns before to 90 ns after the event.
  // Every event that was raised before the reset must reach ALARM.mute.
  task automatic sample_event_sweep();
    int    steps = 21;
    int    raised = 0;
    int    lost = 0;
    int    not_raised = 0;
    real   event_after = -1.0;
    real   reset_latency;
    real   start_ps;
    bit    ok;
    string outcomes = "";
    logic [31:0] alarm;

    // the event's time from the start of the write, and the forced request's time to the sample reset
    reg_write(REG_DAC_ALIGNED, 32'h1);
    poll(REG_STATUS, 32'h3 << ST_PROTECTION, 32'h1 << ST_PROTECTION, 300.0, ok);
    wait_clock_grid();
    start_ps = $realtime;
    mute_event_ps = -1.0;
    reg_write(REG_DAC_ALIGNED, 32'h0);
    wait_us(1.0);
    event_after = mute_event_ps - start_ps;
    wait_clock_grid();
    start_ps = $realtime;
    sample_reset_rise_ps = -1.0;
    schedule_force(start_ps, DOMAIN_SAMPLE, 1000.0);
    wait_us(1.0);
    reset_latency = sample_reset_rise_ps - start_ps;
    check(ok && mute_event_ps >= 0.0 && sample_reset_rise_ps >= 0.0, "reset_edges_mute_timing",
          $sformatf("protection held, mute event %s after the DAC_ALIGNED write, sample reset %s after the request",
                    ns(event_after), ns(reset_latency)));

    for (int step = 0; step < steps; step++) begin
      real offset_ps = -30000.0 + step * 6000.0;
      real landed;
      align_link(0, 300.0, ok);
      reg_write(REG_DAC_ALIGNED, 32'h1);
      poll(REG_STATUS, 32'h3 << ST_PROTECTION, 32'h1 << ST_PROTECTION, 300.0, ok);
      if (!ok) begin
        check(0, "reset_edges_sample_event", $sformatf("step %0d: protection not holding", step));
        break;
      end
      clear_alarm();
      mute_event_ps = -1.0;
      sample_reset_rise_ps = -1.0;
      wait_clock_grid();
      start_ps = $realtime;
      schedule_force(start_ps + event_after - reset_latency + offset_ps, DOMAIN_SAMPLE, 1000.0);
      reg_write(REG_DAC_ALIGNED, 32'h0);
      wait_us(2.0);
      read_alarm(alarm);
      landed = mute_event_ps < 0.0 ? -1.0e6 : sample_reset_rise_ps - mute_event_ps;
      if (mute_event_ps < 0.0 || landed <= 0.0) not_raised++;
      else if (alarm[ALARM_MUTE]) raised++;
      else begin
        lost++;
        $display("  reset_edges_sample_event: step %0d, sample reset %s after the mute event: ALARM %h", step,
                 ns(landed), alarm);
      end
      outcomes = {outcomes, $sformatf(" %0.0f", landed / 1000.0),
                  mute_event_ps < 0.0 || landed <= 0.0 ? "n" : alarm[ALARM_MUTE] ? "a" : "x"};
    end
    release dut.soft_reset;
    reg_write(REG_DAC_ALIGNED, 32'h1);
    check(lost == 0 && raised > 0 && not_raised > 0, "reset_edges_sample_event",
          $sformatf("%0d short sample resets 6 ns apart around a mute event: %0d events before the reset reached ALARM.mute, %0d were lost, %0d resets came first; ns from the event to the reset and outcome:%s",
                    steps, raised, lost, not_raised, outcomes));
  endtask

  task automatic test_reset_edges();
    bit ok;
    logic [31:0] value;

    check_window("edges_baseline", 10.0, 0);
    base_slots = latency_slots;
    base_latency_ps = latency_ps;
    base_tx_delay = tx_reads > 0 && tx_writes > 0 ? tx_read_time[0] - tx_write_time[0] : -1.0;
    check(tx_writes == EDGE_WORDS && tx_reads == EDGE_WORDS && base_tx_delay > 0.0, "reset_edges_tx_before",
          $sformatf("TX FIFO at bring-up: first read %s after the first write", ns(base_tx_delay)));
    measure_link(0);
    measure_link(1);

    // baseband link
    link_edge_sweep(0);
    release dut.soft_reset;
    recover("reset_edges_bb", ok);
    if (ok) check_window("after_bb_edges", 10.0, 1);

    // observation link: the DAC keeps running
    link_edge_sweep(1);
    release dut.soft_reset;
    converters.adc_control = 8'h0;
    check_window("after_obs_edges", 10.0, 1);

    // DAC link
    dac_edge_sweep();
    recover("reset_edges_dac", ok);
    wait_us(10.0);
    if (ok) dac_pins_after("reset_edges_dac_pins");
    if (ok) check_window("after_dac_edges", 10.0, 1);

    // sample domain
    sample_config_sweep();
    release dut.soft_reset;
    sample_capture_sweep();
    adapt_answer_sweep(0);
    adapt_answer_sweep(1);
    sample_event_sweep();
    clear_alarm();
    recover("reset_edges_sample", ok);
    if (ok) check_window("after_sample_edges", 10.0, 1);
    reg_write(REG_CAPTURE, 32'h1);
    poll(REG_CAPTURE_STAT, 32'h5, 32'h4, 400.0, ok);
    reg_read(REG_CAPTURE_STAT, value);
    check(ok && value[5:3] == 3'b000, "reset_edges_capture_after", $sformatf("CAPTURE_STATUS %h", value));
  endtask
