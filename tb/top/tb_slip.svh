// Baseband arrival sweeps and slips at the pins (slip_*)

  // Arrival points: the baseband frames start k / 11 of a sample period after the reference edge
  localparam int SLIP_POINTS = 11;

  // A point passes ALARM_HOLD_US with the link down before its alarm is judged
  localparam real ALARM_HOLD_US = 300.0;

  localparam int DEMAND_ALARM = 0, DEMAND_RECOVER = 1, DEMAND_EITHER = 2;
  localparam string DEMAND_NAME [3] = '{"alarm", "recovery", "either"};

  // Planted faults of the negative lines: checks whose names end in one of the +slip_fails= suffixes must fail,
  // and their lines print as info instead
  string slip_fails = "";
  string slip_failed [$];

  function automatic void slip_check(input bit ok, input string name, input string detail);
    if (slip_fails == "") begin
      check(ok, name, detail);
      return;
    end
    if (!ok) slip_failed.push_back(name);
    $display("  %s %s: %s", ok ? "passed" : "failed", name, detail);
  endfunction

  function automatic void split(input string text, input byte separator, output string parts [$]);
    int start = 0;
    parts.delete();
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == separator) begin
        if (k > start) parts.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Outcome demanded for an input moved by move_ps from the reference training, in VCO periods (1.356 ns).
  // Up to 5 either way the link must come back at the same output timing. From 8 the arrival alarm must keep
  // it down, late always, and early up to 17, beyond which the write phase wraps to the next frame. Between 5
  // and 8, and early from 18, either outcome may happen, but a recovery must still keep the output timing.
  localparam real VCO_PS = FRAME_PS / 24.0;

  function automatic int slip_demand(input real move_ps);
    real vco = move_ps / VCO_PS;
    if (vco > -5.5 && vco < 5.5) return DEMAND_RECOVER;
    if (vco > 7.5 || (vco < -7.5 && vco > -17.5)) return DEMAND_ALARM;
    return DEMAND_EITHER;
  endfunction

  // Move of the baseband input against the reference, to the picosecond
  function automatic real moved_ps();
    return $floor(bb.slip_ps + 0.5);
  endfunction

  function automatic string step_name(input int cycles);
    string direction = cycles > 0 ? "late" : "early";
    return $sformatf("%s%0d", direction, cycles > 0 ? cycles : -cycles);
  endfunction

  int slip_pa_rises = 0;

  initial forever begin
    @(posedge pa_en[0] or posedge pa_en[1]);
    slip_pa_rises++;
  end

  // Latency and exact data of both antennas over 10 us. The output must keep its place against the reference,
  // so the latency changes by exactly minus the move of the input.
  real slip_base_ps [2];

  task automatic slip_window(input string name, input bit baseline, output string summary);
    real start;
    bit ok;
    clear_logs();
    start = $realtime;
    wait_us(10.0);
    summary = "";
    for (int antenna = 0; antenna < 2; antenna++) begin
      real want;
      measure_latency(antenna, 0, start, ok);
      if (!ok) begin
        slip_check(0, $sformatf("%s_a%0d", name, antenna), "no run of 32 DAC words equal to the pass-through output");
        summary = "no output";
        continue;
      end
      want = slip_base_ps[antenna] - bb.slip_ps + latency_offset * SAMPLE_PS;
      if (baseline) begin
        slip_base_ps[antenna] = latency_ps;
      end else begin
        slip_check(latency_ps > want - 50.0 && latency_ps < want + 50.0, $sformatf("%s_latency_a%0d", name, antenna),
                   $sformatf("%s (%0d samples) with the input moved %s, %s before the slips", ns(latency_ps),
                             latency_slots, ns(moved_ps()), ns(slip_base_ps[antenna])));
      end
      compare_stream(antenna, start, $realtime, 0, -1, 0, 0, name);
      slip_check(errors == 0 && matched_old > 100, $sformatf("%s_a%0d", name, antenna),
                 $sformatf("%0d DAC words equal to the model, %0d differ, %0d without input", matched_old, errors,
                           no_input));
      if (antenna == 0) summary = $sformatf("latency %s", ns(latency_ps));
    end
  endtask

  // One slip while running. The DAC must mute and the PA enables drop within 1 us, no scrambled word may reach
  // the DAC before, and then the link must recover with no host access at the same output timing, or stay down
  // with the arrival or margin alarm where the rule demands it.
  bit slip_link_up = 0;

  task automatic slip_step(input string name, input int cycles, output string outcome);
    real event_ps;
    real mute_ps;
    real drop_ps;
    real back_ps;
    longint accesses;
    int rises;
    int demand;
    bit was_up = slip_link_up;
    bit ok;
    logic [31:0] alarm;
    logic [31:0] arrival;
    logic [31:0] status;

    clear_alarm();
    clear_logs();
    wait_us(3.0);
    accesses = host.transactions;
    rises = slip_pa_rises;
    event_ps = $realtime;
    bb.slip(cycles);
    wait_us(5.0);
    mute_ps = mute_delay(event_ps, 500000.0);
    drop_ps = pa_drop_delay(event_ps);
    if (corrupted("host_access")) reg_read(REG_ID, alarm);
    if (was_up) begin
      slip_check(mute_ps >= 0.0 && mute_ps <= fault_limit_ps, {name, "_mute"},
                 mute_ps < 0.0 ? "DAC words not all idle after the slip" : $sformatf("DAC idle %s after the slip",
                                                                                    ns(mute_ps)));
      slip_check(drop_ps >= 0.0 && drop_ps <= fault_limit_ps, {name, "_pa_drop"},
                 drop_ps < 0.0 ? $sformatf("pa_en still %b", pa_en) : $sformatf("pa_en low %s after the slip",
                                                                                ns(drop_ps)));
      if (mute_ps >= 0.0)
        for (int antenna = 0; antenna < 2; antenna++) begin
          compare_stream(antenna, event_ps - 3.0e6, event_ps + mute_ps, 0, -1, 1, 0, {name, "_before_mute"});
          slip_check(errors == 0, $sformatf("%s_before_mute_a%0d", name, antenna),
                     $sformatf("%0d DAC words equal to the model at the old latency, %0d idle, %0d differ",
                               matched_old, zeros, errors));
        end
    end

    demand = slip_demand(bb.slip_ps);
    wait_running_pins(demand == DEMAND_ALARM ? ALARM_HOLD_US : 800.0, ok, back_ps);
    slip_link_up = ok;
    if (ok) begin
      slip_check(demand != DEMAND_ALARM && host.transactions == accesses, {name, "_recovery"},
                 $sformatf("PA enables back %s after the slip with %0d host accesses, input moved %s, %s demanded",
                           ns(back_ps - event_ps), host.transactions - accesses, ns(moved_ps()),
                           DEMAND_NAME[demand]));
      wait_us(2.0);
      slip_window(name, 0, outcome);
      read_alarm(alarm);
      outcome = $sformatf("recovered after %s, %s, ALARM %h", ns(back_ps - event_ps), outcome, alarm);
      return;
    end

    // link down: the alarm must say why, and the DAC and PAs must have stayed off
    reg_read(REG_ALARM, alarm);
    reg_read(REG_BB_ARRIVAL, arrival);
    reg_read(REG_STATUS, status);
    outcome = $sformatf("down, ALARM %h, BB_ARRIVAL %h (phase %0d), STATUS %h", alarm, arrival, arrival[1:0], status);
    if (demand == DEMAND_RECOVER) begin
      slip_check(0, {name, "_recovery"}, $sformatf("pa_en %b %s after the slip, input moved %s: %s", pa_en,
                 ns($realtime - event_ps), ns(moved_ps()), outcome));
      return;
    end
    begin
      int loud = 0;
      bit raised;
      for (int antenna = 0; antenna < 2; antenna++)
        foreach (dac.received[antenna][i])
          if (dac.received_ps[antenna][i] >= event_ps + 1.0e6 && !muted_word(dac.received[antenna][i])) loud++;
      raised = alarm[ALARM_BB_ARRIVAL] && !status[ST_BB_ALIGNED] && loud == 0 &&
               slip_pa_rises == rises && pa_en == 2'b00;
      slip_check(raised != corrupted("slip_alarm"), {name, "_alarm"},
                 $sformatf("input moved %s, %s demanded: %s, %0d DAC words not idle, %0d PA enable rises", ns(moved_ps()),
                           DEMAND_NAME[demand], outcome, loud, slip_pa_rises - rises));
    end
  endtask

  // One arrival point from power-on: bring-up, baseline, then the slips in turn
  task automatic slip_point(input bit skewed, input int point, input int steps [$], output string summary);
    string lanes = skewed ? "skewed" : "aligned";
    string name = $sformatf("slip_%s_p%02d", lanes, point);
    real offset_ps = point * SAMPLE_PS / SLIP_POINTS;
    logic [31:0] arrival;
    logic [31:0] release_word;
    string outcome;
    bit ok;

    bb_on = 0;
    wait_us(1.0);
    bb.offset_ps = offset_ps;
    for (int lane = 0; lane < 12; lane++) bb.lane_skew_ps[lane] = skewed ? LANE_SKEW_PS[lane % 3] : 0;
    bring_up(ok);
    if (!ok) begin
      slip_check(0, {name, "_bring_up"}, $sformatf("frames %s after the reference edge", ns(offset_ps)));
      summary = "no bring-up";
      return;
    end
    reg_read(REG_BB_ARRIVAL, arrival);
    reg_read(REG_BB_RELEASE, release_word);
    slip_window({name, "_baseline"}, 1, outcome);
    summary = $sformatf("%s frames %s after the reference: arrival phase %0d, release %0d, %s, output at %s", name,
                        ns(offset_ps), arrival[1:0], release_word[1:0], outcome,
                        ns(offset_ps + bb.clock_delay_ps + slip_base_ps[0]));
    slip_link_up = 1;
    foreach (steps[k]) begin
      string step = $sformatf("%s_%0d_%s", name, k + 1, step_name(steps[k]));
      slip_step(step, steps[k], outcome);
      summary = {summary, $sformatf("\n    %s (input moved %s): %s", step_name(steps[k]), ns(moved_ps()), outcome)};
    end
  endtask

  task automatic test_slip();
    string lanes = "skewed";
    string text;
    string summaries [$];
    string parts [$];
    int points [$];
    int steps [$];

    void'($value$plusargs("slip_lanes=%s", lanes));
    text = "0";
    void'($value$plusargs("slip_points=%s", text));
    split(text, ",", parts);
    foreach (parts[k]) points.push_back(parts[k].atoi());
    text = "1,-1,-1,1,2,-2,-2,2,3,-3,-3,3,6,-6,-6,6";
    void'($value$plusargs("slip_steps=%s", text));
    split(text, ",", parts);
    foreach (parts[k]) steps.push_back(parts[k].atoi());
    void'($value$plusargs("slip_fails=%s", slip_fails));

    foreach (points[p]) begin
      string summary;
      slip_point(lanes == "skewed", points[p], steps, summary);
      summaries.push_back(summary);
    end
    foreach (summaries[s]) $display("  %s", summaries[s]);

    // negative lines: every targeted check must have failed
    if (slip_fails != "") begin
      string targets [$];
      split(slip_fails, ":", targets);
      foreach (targets[t]) begin
        int hits = 0;
        foreach (slip_failed[f]) if (ends_with(slip_failed[f], targets[t])) hits++;
        check(hits > 0, {test_name, targets[t]}, $sformatf("%0d checks ending in %s failed under +corrupt=%s",
              hits, targets[t], corrupt));
      end
    end
  endtask
