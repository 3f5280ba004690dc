// Closed-loop event tests at the pins (adapt_event_*)

  import "DPI-C" function int tb_pa_set(input chandle chain, input string name, input real value);
  import "DPI-C" function real tb_pa_get(input chandle chain, input string name);

  localparam logic [23:0] REG_FW_CONFIG    = 24'h00002C;
  localparam logic [23:0] REG_SOLVER_STAT  = 24'h000334;
  localparam int ALARM_READBACK_REFUSED = 30;
  localparam int ST_ADAPT_IN_RESET = 5;

  // Aligner setting that the firmware estimated for PA model 0 at seed 1 (D 55, f 20, g 25515 - 24859j). Both
  // antennas run PA model 0 in these tests, so the setting fits both.
  localparam logic [31:0] KNOWN_ALIGN [3] = '{32'h0014_0037, 32'h0000_63AB, 32'h0003_9EE5};

  // FW_STATUS codes
  localparam int CODE_STEP = 1, CODE_FROZEN = 2, CODE_ROLLBACK = 6, CODE_INVALID = 8, CODE_RANK = 9;
  localparam int CODE_RESET = 10, CODE_FEEDBACK_LOST = 11, CODE_TIMEOUT = 13, CODE_ESTIMATED = 16;
  localparam int CODE_ACCEPT = 17, CODE_CONFIRM = 19, CODE_FEEDBACK_RESTORED = 23, CODE_METER = 24;

  // FW_STATUS words of an antenna and global words
  localparam int FW_ROLLBACKS = 2, FW_RANK_FLAGS = 3, FW_ACCEPTED = 4, FW_STATE = 11, FW_OUTCOME = 13;
  localparam int FW_DURATION = 14, FW_ESTIMATES = 15;
  localparam int FW_SLOTS = 1, FW_EVENTS = 4, FW_FEEDBACK_LOSSES = 5, FW_RESETS = 6, FW_OVERRUNS = 7, FW_STEPS = 12;

  real event_release_ps = 0.0;
  logic [31:0] event_config = 32'h1;

  task automatic fw_read(input int antenna, input int k, output logic [31:0] value);
    reg_read(antenna < 0 ? REG_FW_GLOBAL + 24'(4 * k) : REG_FW_STATUS + 24'(64 * antenna + 4 * k), value);
  endtask

  // event ring

  logic [31:0] event_words [$];
  int          events_read = 0;

  function automatic string event_text(input logic [31:0] word);
    return $sformatf("code %0d detail %0d antenna %0d slot %0d", word[7:0], word[15:8], word[16], word[31:17]);
  endfunction

  task automatic read_events();
    logic [31:0] count;
    logic [31:0] word;
    fw_read(-1, FW_EVENTS, count);
    if (int'(count) - events_read > 16) begin
      loop_note($sformatf("event ring: %0d events overwritten", int'(count) - events_read - 16));
      events_read = int'(count) - 16;
    end
    for (int n = events_read; n < int'(count); n++) begin
      fw_read(-1, 16 + n % 16, word);
      event_words.push_back(word);
      loop_note($sformatf("fw event %0d: %s", n, event_text(word)));
    end
    events_read = int'(count);
  endtask

  // First event from index `from` on with this code (and antenna, -1 for either), -1 if none
  function automatic int find_event(input int code, input int antenna, input int from);
    for (int n = from; n < event_words.size(); n++)
      if (event_words[n][7:0] == code && (antenna < 0 || event_words[n][16] == antenna)) return n;
    return -1;
  endfunction

  // Polls the event ring until an event with one of the codes appears from index `from` on
  bit halted_seen = 0;

  task automatic wait_event(input int codes [$], input int antenna, input int from, input real limit_us,
                            output int found);
    real deadline = $realtime + limit_us * 1.0e6;
    logic [31:0] value;
    found = -1;
    while ($realtime < deadline) begin
      read_events();
      foreach (codes[c]) begin
        int n = find_event(codes[c], antenna, from);
        if (n >= 0 && (found < 0 || n < found)) found = n;
      end
      if (found >= 0) return;
      reg_read(REG_CPU_STATUS, value);
      if (value[1] && !halted_seen) begin
        halted_seen = 1;
        reg_read(REG_CPU_PC, value);
        check(0, "cpu_halted", $sformatf("processor halted at pc %h", value));
        return;
      end
      wait_us(200.0);
    end
  endtask

  // Host writes, counted at the QSPI master
  longint host_writes = 0;

  initial forever begin
    @(host.request_toggle);
    if (host.command == 8'h38) host_writes++;
  end

  // banks over the host port

  // One bank of one antenna: its 80 coefficient words, then entries 0 to 7 and 504 to 511 of every branch's
  // table (two words each). A read refused because the generator ran is repeated.
  task automatic read_bank(input int antenna, input int bank, output logic [31:0] words [$]);
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [31:0] alarm;
      logic [31:0] part [$];
      read_alarm(alarm);
      if (alarm[ALARM_READBACK_REFUSED]) reg_write(REG_ALARM, 32'h1 << ALARM_READBACK_REFUSED);
      read_block(REG_COEFFICIENT + 24'(1024 * antenna + 512 * bank), 80, words);
      for (int branch = 0; branch < 8; branch++)
        for (int first = 0; first < 512; first += 504) begin
          int entry = antenna * 8192 + bank * 4096 + branch * 512 + first;
          read_block(REG_TABLE_READ + 24'(8 * entry), 16, part);
          foreach (part[w]) words.push_back(part[w]);
        end
      read_alarm(alarm);
      if (!alarm[ALARM_READBACK_REFUSED]) return;
      loop_note($sformatf("bank readback of antenna %0d bank %0d refused, read again", antenna, bank));
      wait_us(400.0);
    end
  endtask

  typedef logic [31:0] word_queue [$];
  word_queue bank_before [4];

  // Banks k = 2a + c named by the mask
  task automatic snapshot_banks(input logic [3:0] mask);
    for (int k = 0; k < 4; k++) if (mask[k]) read_bank(k / 2, k % 2, bank_before[k]);
  endtask

  // Differences between a bank now and its snapshot; planted flips one table word of the copy first
  task automatic compare_bank(input int antenna, input int bank, input bit planted, output int differ,
                              output int compared);
    logic [31:0] now [$];
    logic [31:0] kept [$];
    kept = bank_before[2 * antenna + bank];
    read_bank(antenna, bank, now);
    if (planted) kept[100] ^= 32'h1;
    differ = 0;
    compared = now.size();
    if (kept.size() != now.size()) differ = compared;
    else foreach (now[w]) if (now[w] !== kept[w]) differ++;
  endtask

  // latency

  // Best slot offset of the DAC words against the input samples, by the normalized correlation of each
  // antenna's output with its input at each trial offset. It does not need the tables, so it holds for tables
  // that the firmware made.
  task automatic correlate_latency(input int antenna, input int low, input int high, output int best,
                                   output real score, output int used, output real low_ps, output real high_ps);
    int  by_slot [longint];
    real re [], im [], px [];
    real py = 0.0;
    int  span = high - low + 1;
    re = new [span];
    im = new [span];
    px = new [span];
    foreach (re[d]) begin re[d] = 0.0; im[d] = 0.0; px[d] = 0.0; end
    used = 0;
    low_ps = 1.0e12;
    high_ps = -1.0e12;
    foreach (bb.sent_ps[antenna][n]) by_slot[slot_of(bb.sent_ps[antenna][n])] = n;
    foreach (dac.received[antenna][i]) begin
      logic [31:0] got, x;
      longint slot;
      real y_i, y_q, x_i, x_q;
      bit  complete;
      got = dac.received[antenna][i];
      slot = slot_of(dac.received_ps[antenna][i]);
      complete = 1;
      if (muted_word(got)) continue;
      for (int d = low; d <= high; d++) if (!by_slot.exists(slot - d)) complete = 0;
      if (!complete) continue;
      y_i = real'(int'($signed(got[31:16])));
      y_q = real'(int'($signed(got[15:0])));
      for (int d = low; d <= high; d++) begin
        x = bb.sent_words[antenna][by_slot[slot - d]];
        x_i = real'(int'($signed(x[31:16])));
        x_q = real'(int'($signed(x[15:0])));
        re[d - low] = re[d - low] + y_i * x_i + y_q * x_q;
        im[d - low] = im[d - low] + y_q * x_i - y_i * x_q;
        px[d - low] = px[d - low] + x_i * x_i + x_q * x_q;
      end
      py = py + y_i * y_i + y_q * y_q;
      if (base_slots >= low && base_slots <= high) begin
        real offset;
        offset = dac.received_ps[antenna][i] - bb.sent_ps[antenna][by_slot[slot - base_slots]];
        if (offset < low_ps) low_ps = offset;
        if (offset > high_ps) high_ps = offset;
      end
      used++;
    end
    best = low;
    score = 0.0;
    if (used == 0 || py == 0.0) return;
    for (int d = low; d <= high; d++) begin
      real s;
      s = px[d - low] > 0.0 ? (re[d - low] * re[d - low] + im[d - low] * im[d - low]) / (px[d - low] * py) : 0.0;
      if (s > score) begin
        score = s;
        best = d;
      end
    end
  endtask

  // Latency monitor: every 200 us the words logged since the last look are matched at the first latency and
  // two samples either side. The first latency must fit best, and every word's pin time must lie within 50 ps
  // of it.
  bit  monitor_on = 0;
  bit  monitor_hold = 0;
  int  monitor_good [2] = '{0, 0};
  int  monitor_bad [2] = '{0, 0};
  int  monitor_quiet [2] = '{0, 0};

  task automatic monitor_flush();
    if (monitor_on)
      for (int antenna = 0; antenna < 2; antenna++) begin
        int  best, used;
        real score, low_ps, high_ps;
        correlate_latency(antenna, int'(base_slots) - 2, int'(base_slots) + 2, best, score, used, low_ps,
                          high_ps);
        if (used < 1000) begin
          monitor_quiet[antenna]++;
        end else if (best == int'(base_slots) && low_ps > base_latency_ps - 50.0 &&
                     high_ps < base_latency_ps + 50.0) begin
          monitor_good[antenna]++;
        end else begin
          monitor_bad[antenna]++;
          if (monitor_bad[antenna] <= 5)
            loop_note($sformatf("latency monitor: antenna %0d fits %0d samples (score %0.4f) over %0d words, pin offsets %s to %s",
                                antenna, best, score, used, ns(low_ps), ns(high_ps)));
        end
      end
    clear_logs();
  endtask

  initial forever begin
    wait_us(200.0);
    if (monitor_on && !monitor_hold) monitor_flush();
  end

  // The last window is also judged against a latency one sample longer, which must not fit
  task automatic report_latency();
    int  best, used;
    real score, low_ps, high_ps;
    monitor_hold = 1;
    wait_us(20.0);
    correlate_latency(0, int'(base_slots) - 2, int'(base_slots) + 2, best, score, used, low_ps, high_ps);
    check(used > 500 && best != int'(base_slots) + 1, {test_name, "_latency_negative"},
          $sformatf("against %0d samples the last %0d words fit %0d samples instead", base_slots + 1, used, best));
    monitor_flush();
    monitor_hold = 0;
    for (int antenna = 0; antenna < 2; antenna++)
      check(monitor_bad[antenna] == 0 && monitor_good[antenna] > 10, $sformatf("%s_latency_a%0d", test_name, antenna),
            $sformatf("%0d windows of 200 us at %0d samples (%s), %0d off, %0d without traffic", monitor_good[antenna],
                      base_slots, ns(base_latency_ps), monitor_bad[antenna], monitor_quiet[antenna]));
  endtask

  // DAC words of one antenna over a fresh window against the expected output of a table set at the first
  // latency. Returns the counts of the compare.
  task automatic dac_window(input int antenna, input int set, input real span_us, input string name);
    real start;
    monitor_hold = 1;
    monitor_flush();
    start = $realtime;
    wait_us(span_us);
    latency_slots = base_slots;
    compare_stream(antenna, start, $realtime, set, -1, 0, 0, name);
    monitor_hold = 0;
  endtask

  // DAC words of one antenna over span_us and the tables of its active bank, taken from the table memories, for
  // tb/top/check_dac.py. It checks the words against the output of those tables on the traffic block, so it also
  // holds for tables that the firmware made.
  task automatic dac_dump(input int antenna, input int bank, input real span_us, input string name);
    real start;
    int  file;
    int  words = 0;
    monitor_hold = 1;
    monitor_flush();
    start = $realtime;
    wait_us(span_us);
    file = $fopen($sformatf("%s/dac_%s.txt", run_dir, name), "w");
    $fdisplay(file, "antenna %0d bank %0d", antenna, bank);
    for (int branch = 0; branch < 8; branch++) begin
      $fwrite(file, "table %0d", branch);
      for (int index = 0; index < 512; index++) $fwrite(file, " %h", table_entry(antenna, branch, 512 * bank + index));
      $fwrite(file, "\n");
    end
    $fwrite(file, "dac");
    foreach (dac.received[antenna][i])
      if (dac.received_ps[antenna][i] >= start) begin
        $fwrite(file, " %h", dac.received[antenna][i]);
        words++;
      end
    $fwrite(file, "\n");
    $fclose(file);
    loop_note($sformatf("%s: %0d DAC words of antenna %0d and the tables of bank %0d written", name, words, antenna,
                        bank));
    monitor_hold = 0;
  endtask

  // start

  // Host setup before the processor runs: the aligner setting and FW_CONFIG (event_config, aligner_given unless
  // a test clears it, and then each antenna estimates its aligner in its first slot). Then the
  // processor is released, and the first latency is found once the firmware has brought the PAs up. The banks
  // are read after that, because the firmware must come out of reset while the DAC link still sends its
  // start-up training: it never asks for a DAC retrain, so a late start leaves the DAC unlocked for good.
  task automatic event_start(input logic [3:0] snapshot, output bit ok);
    real when_ps;
    int  used;
    real score, low_ps, high_ps;
    int  best;
    loop_events = $fopen($sformatf("%s/events.txt", run_dir), "w");
    loop_start_ps = $realtime;
    loop_running = 1;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int w = 0; w < 3; w++) reg_write(REG_ALIGN + 24'(16 * antenna + 4 * w), KNOWN_ALIGN[w]);
    reg_write(REG_FW_CONFIG, event_config);
    event_release_ps = $realtime;
    reg_write(REG_CPU_CONTROL, 32'h1);
    ok = 0;
    while (!ok && $realtime < event_release_ps + 5.0e9) begin
      logic [31:0] state, status;
      wait_running_pins(200.0, ok, when_ps);
      fw_read(-1, 2, state);
      reg_read(REG_STATUS, status);
      loop_note($sformatf("bring-up state %0d, STATUS %h, pa_en %b", state[7:0], status, pa_en));
    end
    check(ok, "event_bring_up", ok ? $sformatf("PA enables up %s after the processor was released",
          ns(when_ps - event_release_ps)) : $sformatf("pa_en %b 5 ms after the processor was released", pa_en));
    if (!ok) return;
    wait_us(20.0);
    clear_logs();
    wait_us(15.0);
    base_slots = 0;
    correlate_latency(0, 2, 150, best, score, used, low_ps, high_ps);
    base_slots = best;
    correlate_latency(0, best, best, best, score, used, low_ps, high_ps);
    base_latency_ps = low_ps;
    ok = used > 500 && score > 0.999 && high_ps - low_ps < 50.0;
    check(ok && base_latency_ps <= latency_limit_ps, "event_latency",
          $sformatf("%s pin to pin (%0d samples) on antenna 0, score %0.5f over %0d words, limit 1500 ns",
                    ns(base_latency_ps), base_slots, score, used));
    loop_note($sformatf("latency %0d samples, %s", base_slots, ns(base_latency_ps)));
    clear_logs();
    monitor_on = 1;
    snapshot_banks(snapshot);
  endtask

  task automatic event_finish();
    report_latency();
    loop_running = 0;
    monitor_on = 0;
    if (loop_events != 0) $fclose(loop_events);
    loop_events = 0;
  endtask

  // Reads BANK and ACCEPTED
  task automatic banks(output logic [1:0] bank, output logic [1:0] accepted);
    logic [31:0] value;
    reg_read(REG_BANK, value);
    bank = value[1:0];
    reg_read(REG_ACCEPTED, value);
    accepted = value[1:0];
  endtask

  // Compares every bank of both antennas with the snapshot, or only the active banks
  task automatic banks_intact(input string name, input bit active_only, input logic [1:0] bank);
    int differ, compared, total_differ = 0, total = 0;
    string what;
    for (int k = 0; k < 4; k++) begin
      if (active_only && bank[k / 2] != k % 2) continue;
      compare_bank(k / 2, k % 2, 0, differ, compared);
      total_differ += differ;
      total += compared;
    end
    if (active_only) what = "the active banks";
    else what = "both banks of both antennas";
    check(total_differ == 0 && total > 0, name, $sformatf("%0d coefficient and table words of %s read over the host port, %0d differ from before",
          total, what, total_differ));
    compare_bank(0, bank[0], 1, differ, compared);
    check(differ != 0, {name, "_negative"}, $sformatf("with one snapshot word flipped the compare finds %0d differences",
          differ));
  endtask

  // rollback

  // The loop phase of antenna 0 is turned by 35 degrees while the step's fitting capture is taken and turned
  // back before the check, so the step fits a loop that is gone and raises the error power. An aligner estimate
  // (old firmware, first slot) sees the true phase for its gain capture; its delay capture is phase blind.
  bit   turn_armed = 0;
  bit   turn_done = 0;
  real  turn_phase = 0.0;
  logic [1:0] run_mode = 2'd0;
  bit   run_antenna = 0;

  task automatic turn_loop(input bit on);
    void'(tb_pa_set(pa[0], "loop_phase", turn_phase + (on ? 35.0 : 0.0)));
    if (on) loop_note("loop phase of antenna 0 turned by 35 degrees");
    else loop_note("loop phase of antenna 0 turned back");
  endtask

  always @(posedge dut.adapt_clk)
    if (turn_armed && !turn_done) begin
      if (dut.covariance_start) begin
        run_mode = dut.covariance_mode;
        run_antenna = dut.adapt_registers.covariance_antenna;
        if (!run_antenna && run_mode == 2'd2) turn_loop(0);
        if (!run_antenna && run_mode == 2'd0) begin
          turn_loop(0);
          turn_done = 1;
        end
      end
      if (dut.covariance_done && !run_antenna && run_mode == 2'd1) turn_loop(1);
    end

  task automatic test_event_rollback();
    bit ok;
    int found;
    logic [1:0] bank, accepted;
    logic [31:0] outcome, rollbacks;
    turn_phase = tb_pa_get(pa[0], "loop_phase");
    turn_loop(1);
    turn_armed = 1;
    event_start(4'b0001, ok);
    if (!ok) return;

    // the step of antenna 0, on tables other than the pass-through set
    wait_event('{CODE_STEP}, 0, 0, 60000.0, found);
    check(found >= 0, "rollback_step", found >= 0 ? $sformatf("antenna 0 stepped: %s", event_text(event_words[found]))
          : "no step of antenna 0");
    if (found < 0) return;
    banks(bank, accepted);
    check(bank[0] != accepted[0] && turn_done, "rollback_pending",
          $sformatf("BANK %b ACCEPTED %b after the step, loop phase back %0d", bank, accepted, turn_done));
    dac_window(0, 0, 10.0, "rollback_new_tables");
    check(errors > matched_old, "rollback_new_tables", $sformatf("antenna 0 DAC words on the stepped tables: %0d of %0d differ from the pass-through output",
          errors, errors + matched_old));

    // the check of antenna 0
    wait_event('{CODE_ROLLBACK, CODE_ACCEPT}, 0, found + 1, 60000.0, found);
    check(found >= 0 && event_words[found][7:0] == CODE_ROLLBACK && event_words[found][15:8] == 0, "rollback_event",
          found >= 0 ? $sformatf("antenna 0: %s (code 6 detail 0 expected, a rollback blamed on the step)",
                                 event_text(event_words[found])) : "no check outcome of antenna 0");
    if (found < 0) return;
    wait_us(100.0);
    banks(bank, accepted);
    fw_read(0, FW_OUTCOME, outcome);
    fw_read(0, FW_ROLLBACKS, rollbacks);
    check(bank[0] == accepted[0] && outcome[7:0] == CODE_ROLLBACK && rollbacks >= 1, "rollback_banks",
          $sformatf("BANK %b ACCEPTED %b, FW_STATUS outcome %h, %0d rollbacks", bank, accepted, outcome, rollbacks));
    tables_back(bank[0], "rollback");
  endtask

  // Antenna 0's active tables over the host port and its DAC words against those before the step
  task automatic tables_back(input logic active, input string name);
    int differ, compared;
    compare_bank(0, active, 0, differ, compared);
    check(differ == 0 && active == 1'b0, {name, "_tables"}, $sformatf("active bank %0d of antenna 0: %0d coefficient and table words read over the host port, %0d differ from the tables before the step",
          active, compared, differ));
    compare_bank(0, active, 1, differ, compared);
    check(differ != 0, {name, "_tables_negative"}, $sformatf("one word of the expected tables flipped: %0d differ",
          differ));

    // the DAC output of the previous tables, word for word
    dac_window(0, 0, 10.0, {name, "_dac"});
    check(errors == 0 && matched_old > 500, {name, "_dac"},
          $sformatf("antenna 0 after the rollback: %0d DAC words equal the pass-through output at %0d samples, %0d differ",
                    matched_old, base_slots, errors));
    dac_window(0, 1, 5.0, {name, "_dac_negative"});
    check(errors > 0, {name, "_dac_negative"}, $sformatf("against table set 1 instead: %0d of %0d words differ",
          errors, errors + matched_old));
  endtask

  // rank

  // Constant-envelope QPSK (I and Q at +-8192, -9 dBFS) on both antennas: every basis column of a branch is the
  // same up to a constant, so the solve must stop with its rank flag.
  task automatic test_event_rank();
    bit ok;
    int found;
    logic [1:0] bank, accepted;
    logic [31:0] status, outcome, flags, steps;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int k = 0; k < stim_length; k++) begin
        logic [31:0] word = $urandom();
        stim[FULL][antenna][k] = {word[0] ? -16'sd8192 : 16'sd8192, word[1] ? -16'sd8192 : 16'sd8192};
      end
    start_traffic(FULL);
    event_start(4'b1111, ok);
    if (!ok) return;

    wait_event('{CODE_RANK, CODE_STEP}, 0, 0, 60000.0, found);
    check(found >= 0 && event_words[found][7:0] == CODE_RANK, "rank_event",
          found >= 0 ? $sformatf("antenna 0: %s", event_text(event_words[found])) : "no rank flag or step of antenna 0");
    if (found < 0) return;
    wait_us(100.0);
    reg_read(REG_SOLVER_STAT, status);
    fw_read(0, FW_OUTCOME, outcome);
    fw_read(0, FW_RANK_FLAGS, flags);
    fw_read(-1, FW_STEPS, steps);
    check(status[1] && status[3:2] != 2'd0 && outcome[7:0] == CODE_RANK && outcome[15:8] == status[3:2] && flags >= 1 &&
          steps == 0, "rank_flag", $sformatf("SOLVER_STATUS %h (flag %0d at unknown %0d), FW_STATUS outcome %h, %0d rank flags, %0d steps",
          status, status[3:2], status[14:8], outcome, flags, steps));
    banks(bank, accepted);
    check(bank == 2'b00 && accepted == 2'b00, "rank_bank_flags", $sformatf("BANK %b ACCEPTED %b", bank, accepted));
    banks_intact("rank_banks", 0, bank);
  endtask

  // feedback loss

  // Frozen bits of both antennas; while frozen, both antennas must also be on their accepted banks
  task automatic frozen_state(input string name, input bit want_frozen);
    logic [31:0] state [2];
    logic [1:0] bank, accepted;
    fw_read(0, FW_STATE, state[0]);
    fw_read(1, FW_STATE, state[1]);
    banks(bank, accepted);
    check(state[0][0] == want_frozen && state[1][0] == want_frozen && (!want_frozen || bank == accepted), name,
          $sformatf("FW_STATUS state %h and %h, BANK %b ACCEPTED %b", state[0], state[1], bank, accepted));
  endtask

  task automatic test_event_feedback_loss();
    bit ok;
    int found, step_event, loss_event, differ, compared;
    logic [31:0] value, capture_status, estimates [2], estimates_after [2];
    logic [1:0] bank, accepted;
    longint writes;
    real loss_ps;
    event_start(4'b0001, ok);
    if (!ok) return;

    // a step of antenna 0 waits for its check, then the link goes in the middle of the next array run
    wait_event('{CODE_STEP}, 0, 0, 60000.0, step_event);
    check(step_event >= 0, "feedback_step", step_event >= 0 ? event_text(event_words[step_event]) : "no step of antenna 0");
    if (step_event < 0) return;
    poll(REG_COV_STATUS, 32'h1, 32'h1, 25000.0, ok);
    wait_us(500.0);
    banks(bank, accepted);
    loop_note($sformatf("observation link off, BANK %b ACCEPTED %b", bank, accepted));
    loss_ps = $realtime;
    obs_hold = 1;

    wait_event('{CODE_FEEDBACK_LOST}, -1, step_event + 1, 2000.0, loss_event);
    check(loss_event >= 0, "feedback_lost_event", loss_event >= 0 ? $sformatf("%s, %s after the link went",
          event_text(event_words[loss_event]), ns($realtime - loss_ps)) : "no feedback-lost event within 2 ms");
    wait_us(300.0);
    reg_read(REG_STATUS, value);
    check(!value[ST_OBS_ALIGNED], "feedback_link_down", $sformatf("STATUS %h", value));
    frozen_state("feedback_frozen", 1);
    compare_bank(0, 0, 0, differ, compared);
    banks(bank, accepted);
    check(bank[0] == 1'b0 && differ == 0, "feedback_accepted_tables",
          $sformatf("antenna 0 on bank %0d: %0d of %0d words differ from the accepted tables", bank[0], differ, compared));
    dac_window(0, 0, 10.0, "feedback_dac");
    check(errors == 0 && matched_old > 500, "feedback_dac",
          $sformatf("antenna 0 while frozen: %0d DAC words equal the output of the accepted tables, %0d differ",
                    matched_old, errors));
    dac_window(0, 1, 5.0, "feedback_dac_negative");
    check(errors > 0, "feedback_dac_negative", $sformatf("against table set 1 instead: %0d of %0d words differ",
          errors, errors + matched_old));

    // nothing adapts while the link is down
    fw_read(0, FW_ESTIMATES, estimates[0]);
    fw_read(1, FW_ESTIMATES, estimates[1]);
    wait_us(1500.0);
    reg_read(REG_COV_STATUS, value);
    reg_read(REG_CAPTURE_STAT, capture_status);
    check(!value[0] && !capture_status[0], "feedback_idle", $sformatf("COV_STATUS %h CAPTURE_STATUS %h while the link is down",
          value, capture_status));

    // the link comes back, and the host only reads from here on
    read_events();
    found = events_read;
    writes = host_writes;
    obs_hold = 0;
    loop_note("observation link on");
    wait_event('{CODE_FEEDBACK_RESTORED}, -1, found, 30000.0, found);
    check(found >= 0, "feedback_restored_event", found >= 0 ? event_text(event_words[found]) : "no restored event");
    if (found < 0) return;
    // both antennas' status windows are written at the restored event, not only the one in the slot
    wait_us(200.0);
    frozen_state("feedback_thawed_both", 0);
    // Each antenna first makes its estimate in a slot of its own, so the first step comes two slot pairs later.
    wait_event('{CODE_STEP}, -1, found + 1, 65000.0, step_event);
    check(step_event >= 0 && host_writes == writes, "feedback_resumed",
          step_event >= 0 ? $sformatf("%s after the restored link, %0d host writes since the link came back",
                                      event_text(event_words[step_event]), host_writes - writes)
                          : "no step after the link came back");
    fw_read(0, FW_ESTIMATES, estimates_after[0]);
    fw_read(1, FW_ESTIMATES, estimates_after[1]);
    check(estimates_after[0] > estimates[0] && estimates_after[1] > estimates[1], "feedback_estimates",
          $sformatf("aligner estimates %0d and %0d, %0d and %0d before the link came back", estimates_after[0],
                    estimates_after[1], estimates[0], estimates[1]));
    frozen_state("feedback_thawed", 0);
  endtask

  // baseband loss

  // A 500 ns gap of the baseband clock when antenna 0's first capture starts
  bit  gap_armed = 0;
  real gap_ps = -1.0;

  always @(posedge dut.adapt_clk)
    if (gap_armed && dut.capture_start && dut.capture_start_ready && !dut.sample_obs_select) begin
      gap_armed = 0;
      gap_ps = $realtime;
      loop_note("baseband clock gap at a capture start of antenna 0");
    end

  initial forever begin
    @(gap_ps);
    if (gap_ps >= 0.0) bb.clock_gap(500000.0);
  end

  task automatic test_event_baseband_loss();
    bit ok;
    int found;
    real mute_ps, drop_ps, back_ps;
    longint accesses;
    logic [31:0] value;
    logic [1:0] bank, accepted;
    event_start(4'b0000, ok);
    if (!ok) return;
    accesses = host.transactions;
    // The firmware's first slot can start antenna 0's capture before the latency is measured, so the gap may
    // come with antenna 0's next slot, two slot periods later.
    gap_armed = 1;
    while (gap_ps < 0.0 && $realtime < event_release_ps + 45.0e9) #(100000);
    check(gap_ps >= 0.0, "baseband_gap", gap_ps >= 0.0 ? $sformatf("clock gap at %s", ns(gap_ps - event_release_ps))
          : "no capture of antenna 0 started");
    if (gap_ps < 0.0) return;
    monitor_hold = 1;
    wait_us(5.0);
    mute_ps = mute_delay(gap_ps, 500000.0);
    drop_ps = pa_drop_delay(gap_ps);
    monitor_hold = 0;
    check(mute_ps >= 0.0 && mute_ps <= fault_limit_ps, "baseband_mute",
          mute_ps < 0.0 ? "DAC words not muted" : $sformatf("DAC muted %s after the gap began", ns(mute_ps)));
    check(drop_ps >= 0.0 && drop_ps <= fault_limit_ps, "baseband_pa_drop",
          drop_ps < 0.0 ? $sformatf("pa_en still %b", pa_en) : $sformatf("pa_en low %s after the gap began", ns(drop_ps)));
    check(!(mute_ps >= 0.0 && mute_ps <= 50000.0 && drop_ps >= 0.0 && drop_ps <= 50000.0), "baseband_limit_negative",
          "with a 50 ns limit the mute and PA drop checks fail");
    wait_running_pins(2000.0, ok, back_ps);
    check(ok && host.transactions == accesses, "baseband_recovery",
          ok ? $sformatf("PA enables back %s after the gap with %0d host accesses", ns(back_ps - gap_ps),
                         host.transactions - accesses) : $sformatf("pa_en %b 2 ms after the gap", pa_en));
    wait_us(2.0);
    // antenna 0 has usually stepped before the gap, so the words are checked against its active tables
    banks(bank, accepted);
    dac_dump(0, bank[0], 10.0, "baseband_dac");
    wait_event('{CODE_STEP}, 0, 0, 45000.0, found);
    check(found >= 0, "baseband_adaptation", found >= 0 ? $sformatf("antenna 0 went on: %s", event_text(event_words[found]))
          : "no step of antenna 0 after the loss");
    reg_read(REG_MUTE_COUNT, value);
    check(value >= 1, "baseband_mute_count", $sformatf("MUTE_COUNT %0d", value));
  endtask

  // TDD

  // LTE TDD configuration 0 (D S U U U D S U U U, 1 ms subframes) with special subframe configuration 0 (a DwPTS
  // of 6592 Ts). The frame grid starts 2 ms before the gating begins, so the first slot meets the three
  // uplink subframes first; the 20 ms slot period is two frames, so every slot starts at the same point of the
  // frame.
  bit  tdd_on = 0;
  real tdd_origin_ps = 0.0;
  longint tdd_downlink_samples = 0;

  function automatic bit tdd_downlink(input real t);
    real into = (t - tdd_origin_ps) - 10.0e9 * $floor((t - tdd_origin_ps) / 10.0e9);
    real subframe = $floor(into / 1.0e9);
    real part = into - 1.0e9 * subframe;
    if (subframe == 0.0 || subframe == 5.0) return 1;
    if ((subframe == 1.0 || subframe == 6.0) && part < 6592.0 / 30.72e6 * 1.0e12) return 1;
    return 0;
  endfunction

  // +corrupt=tdd_clock stops the baseband clock for 500 ns in the first uplink gap, a loss that must mute
  bit tdd_clock_stopped = 0;

  initial forever begin
    wait (tdd_on);
    while (tdd_on) begin
      bb.loop_mode = tdd_downlink($realtime);
      if (!bb.loop_mode && !tdd_clock_stopped && corrupted("tdd_clock")) begin
        tdd_clock_stopped = 1;
        bb.clock_gap(500.0e3);
      end
      #(SAMPLE_PS * 3.0);
    end
  end

  task automatic tdd_start(input real start);
    tdd_origin_ps = start - 2.0e9;
    tdd_on = 1;
  endtask

  task automatic tdd_stop();
    tdd_on = 0;
    bb.loop_mode = 1;
  endtask

  // Slot time of an antenna's last slot, read from FW_STATUS once the slot counter has reached `slots`
  task automatic slot_time(input int antenna, input int slots, output real ms);
    logic [31:0] value;
    real deadline = $realtime + 30.0e9;
    ms = -1.0;
    do begin
      wait_us(200.0);
      fw_read(-1, FW_SLOTS, value);
    end while (int'(value) < slots && $realtime < deadline);
    if (int'(value) < slots) return;
    fw_read(antenna, FW_DURATION, value);
    ms = real'(value) / 46080.0;
  endtask

  task automatic test_event_tdd(input bit pair);
    bit ok;
    int found [2];
    int judged, step_found;
    logic [31:0] value, mutes_before, outcome [2];
    logic [31:0] words [$];
    real start;
    real slot_ms [3];
    real longest;
    if (pair) event_config = 32'h3;
    event_start(4'b0000, ok);
    if (!ok) return;
    reg_read(REG_MUTE_COUNT, mutes_before);
    start = $realtime;
    tdd_start(start);
    loop_note("TDD gating on");
    for (int antenna = 0; antenna < 2; antenna++) begin
      wait_event('{CODE_STEP}, antenna, 0, 70000.0, found[antenna]);
      check(found[antenna] >= 0, $sformatf("tdd_step_a%0d", antenna),
            found[antenna] >= 0 ? $sformatf("%s at %s", event_text(event_words[found[antenna]]), ns($realtime - start))
                                : $sformatf("no step of antenna %0d", antenna));
      slot_time(antenna, antenna + 1, slot_ms[antenna]);
    end

    // antenna 0's next slot judges its step under the same gating, and no slot may take 20 ms
    wait_event('{CODE_ACCEPT, CODE_ROLLBACK}, 0, found[1] + 1, 30000.0, judged);
    check(judged >= 0, "tdd_check_a0", judged >= 0 ? $sformatf("%s at %s", event_text(event_words[judged]),
          ns($realtime - start)) : "no check of antenna 0's step");

    // With the pair check the check decides on the capture taken ahead in slot 1, and an accept steps in the
    // same slot on that capture.
    if (pair) begin
      step_found = -1;
      if (judged >= 0 && event_words[judged][7:0] == 8'(CODE_ACCEPT))
        wait_event('{CODE_STEP}, 0, judged + 1, 20000.0, step_found);
      check(step_found >= 0 && event_words[step_found][31:17] == event_words[judged][31:17], "tdd_pair_step_a0",
            step_found >= 0 ? $sformatf("%s after %s", event_text(event_words[step_found]), event_text(event_words[judged]))
                         : "no accept of antenna 0's step followed by a step");
      check(!(step_found >= 0 && event_words[step_found][31:17] == event_words[judged][31:17] + 15'd2),
            "tdd_pair_step_a0_negative", "a step two slots after the accept fails the check");
    end
    slot_time(0, 3, slot_ms[2]);
    // a slot time that was never read counts as too long
    longest = 0.0;
    foreach (slot_ms[n]) begin
      if (slot_ms[n] < 0.0) longest = 99.0;
      else if (slot_ms[n] > longest) longest = slot_ms[n];
    end
    check(longest < 20.0, "tdd_slot_times", $sformatf("step slots %.2f and %.2f ms, check slot %.2f ms",
          slot_ms[0], slot_ms[1], slot_ms[2]));
    check(!(longest < 12.0), "tdd_slot_times_negative", $sformatf("against a 12 ms limit the check fails (%.2f ms)",
          longest));
    tdd_stop();
    reg_read(REG_MUTE_COUNT, value);
    check(value == mutes_before && pa_fall_ps[0] < start && pa_fall_ps[1] < start, "tdd_no_mute",
          $sformatf("MUTE_COUNT %0d, %0d before; last PA enable falls at %s and %s, gating from %s", value,
                    mutes_before, ns(pa_fall_ps[0]), ns(pa_fall_ps[1]), ns(start)));
    check(value != mutes_before - 1, "tdd_no_mute_negative", "against a MUTE_COUNT one lower the check fails");
    check(monitor_quiet[0] > 10 && monitor_quiet[1] > 10, "tdd_gaps",
          $sformatf("%0d and %0d windows of 200 us without traffic at the DAC pins", monitor_quiet[0], monitor_quiet[1]));
    fw_read(0, FW_OUTCOME, outcome[0]);
    fw_read(1, FW_OUTCOME, outcome[1]);
    read_block(REG_FW_GLOBAL + 24'(4 * FW_STEPS), 2, words);
    check(words[0] >= 1 && words[1] >= 1, "tdd_steps", $sformatf("steps %0d and %0d, last outcomes %h and %h",
          words[0], words[1], outcome[0], outcome[1]));
  endtask

  // rollback under TDD

  // Antenna 0's step is fitted on the turned loop and judged in its next slot under the TDD gating. The trigger of
  // the rollback line holds for both checks: the fitting capture is the only one that a full array run takes
  // before the check, and the captures of a check pair are power-only runs in the checking slot.
  function automatic bit stepped(input int found, input logic [1:0] bank, input logic [1:0] accepted);
    return found >= 0 && bank[0] != accepted[0] && turn_done;
  endfunction

  function automatic bit blamed_rollback(input logic [31:0] word, input int slot);
    return word[7:0] == CODE_ROLLBACK && word[15:8] == 0 && word[16] == 1'b0 && int'(word[31:17]) == slot;
  endfunction

  function automatic bit rolled_back(input logic [1:0] bank, input logic [1:0] accepted, input logic [31:0] outcome,
                                     input logic [31:0] rollbacks, input logic [31:0] previous);
    return bank[0] == accepted[0] && outcome[15:0] == 16'(CODE_ROLLBACK) && rollbacks == previous + 1;
  endfunction

  // a slot time never read counts as too long
  function automatic bit slots_within(input real slot_ms [3], input real limit_ms);
    foreach (slot_ms[n]) if (slot_ms[n] < 0.0 || slot_ms[n] >= limit_ms) return 0;
    return 1;
  endfunction

  function automatic bit gated(input int quiet [2]);
    return quiet[0] > 10 && quiet[1] > 10;
  endfunction

  function automatic bit no_mute(input logic [31:0] count, input logic [31:0] previous, input real since_ps);
    return count == previous && pa_fall_ps[0] < since_ps && pa_fall_ps[1] < since_ps;
  endfunction

  task automatic test_event_rollback_tdd(input bit pair);
    bit ok;
    int step, judged, judging, other, step_slot;
    int ends [$];
    int judge_code = pair ? CODE_CONFIRM : CODE_METER;
    string judge = pair ? string'("confirm") : string'("meter");
    logic [1:0] bank, accepted;
    logic [31:0] mutes_before, mutes, outcome, rollbacks_before, rollbacks, overruns;
    real start, step_ps;
    real slot_ms [3] = '{-1.0, -1.0, -1.0};
    real unread_ms [3];
    if (pair) event_config = 32'h3;
    turn_phase = tb_pa_get(pa[0], "loop_phase");
    turn_loop(1);
    turn_armed = 1;
    event_start(4'b0000, ok);
    if (!ok) return;
    reg_read(REG_MUTE_COUNT, mutes_before);
    start = $realtime;
    tdd_start(start);
    loop_note({"TDD gating on, ", pair ? string'("pair") : string'("interleaved"), " check"});
    snapshot_banks(4'b0001);

    // step of antenna 0
    wait_event('{CODE_STEP}, 0, 0, 70000.0, step);
    step_ps = $realtime;
    if (step >= 0) slot_time(0, 1, slot_ms[0]);
    banks(bank, accepted);
    fw_read(0, FW_ROLLBACKS, rollbacks_before);
    check(stepped(step, bank, accepted), "rollback_tdd_step", step >= 0
          ? $sformatf("antenna 0 stepped: %s at %s, BANK %b ACCEPTED %b, loop phase back %0d",
                      event_text(event_words[step]), ns(step_ps - start), bank, accepted, turn_done)
          : "no step of antenna 0");
    check(!stepped(step, bank, bank), "rollback_tdd_step_negative",
          $sformatf("with ACCEPTED read as BANK (%b) the check fails", bank));
    if (step < 0) return;
    step_slot = int'(event_words[step][31:17]);
    slot_time(1, 2, slot_ms[1]);

    // antenna 0's next slot: the first slot outcome (codes 1 to 15) or accept
    for (int code = 1; code <= 15; code++) ends.push_back(code);
    ends.push_back(CODE_ACCEPT);
    wait_event(ends, 0, step + 1, 60000.0, judged);
    check(judged >= 0 && blamed_rollback(event_words[judged], step_slot + 2), "rollback_tdd_event", judged >= 0
          ? $sformatf("antenna 0: %s at %s (code 6 detail 0 in slot %0d expected, a rollback blamed on the step)",
                      event_text(event_words[judged]), ns($realtime - start), step_slot + 2)
          : "no check outcome of antenna 0");
    check(!(judged >= 0 && blamed_rollback({event_words[judged][31:16], 8'd1, event_words[judged][7:0]}, step_slot + 2)),
          "rollback_tdd_event_negative", "the same event with detail 1 (loop moved) fails the check");
    if (judged < 0) return;

    // judged by the meter, or by a check pair and its confirming pair
    judging = find_event(judge_code, 0, step + 1);
    other = find_event(pair ? CODE_METER : CODE_CONFIRM, 0, step + 1);
    check(judging >= 0 && judging < judged, "rollback_tdd_judged", judging >= 0
          ? $sformatf("%s: %s", judge, event_text(event_words[judging]))
          : $sformatf("no event with code %0d before the rollback", judge_code));
    check(!(other >= 0 && other < judged), "rollback_tdd_judged_negative",
          $sformatf("no event with code %0d of the other check before the rollback", pair ? CODE_METER : CODE_CONFIRM));

    // every slot up to the rollback within 20 ms
    slot_time(0, step_slot + 3, slot_ms[2]);
    fw_read(-1, FW_OVERRUNS, overruns);
    check(slots_within(slot_ms, 20.0), "rollback_tdd_slot_times",
          $sformatf("step slots %.2f and %.2f ms, rollback slot %.2f ms, %0d overruns", slot_ms[0], slot_ms[1],
                    slot_ms[2], overruns));
    unread_ms = slot_ms;
    unread_ms[2] = -1.0;
    check(!slots_within(unread_ms, 20.0), "rollback_tdd_slot_times_negative",
          "with the rollback slot's time unread the check fails");
    check(gated(monitor_quiet), "rollback_tdd_gaps", $sformatf("%0d and %0d windows of 200 us without traffic at the DAC pins",
          monitor_quiet[0], monitor_quiet[1]));
    check(!gated('{monitor_quiet[0], 0}), "rollback_tdd_gaps_negative",
          "with no quiet window on antenna 1 the check fails");

    // The gating stops here, because the DAC words are compared on continuous traffic. The wait refills the
    // actuator's memory taps after the last gap.
    tdd_stop();
    loop_note("TDD gating off");
    wait_us(10.0);

    // banks, status and tables after the rollback
    banks(bank, accepted);
    fw_read(0, FW_OUTCOME, outcome);
    fw_read(0, FW_ROLLBACKS, rollbacks);
    check(rolled_back(bank, accepted, outcome, rollbacks, rollbacks_before), "rollback_tdd_banks",
          $sformatf("BANK %b ACCEPTED %b, FW_STATUS outcome %h, %0d rollbacks, %0d before", bank, accepted, outcome,
                    rollbacks, rollbacks_before));
    check(!rolled_back({bank[1], ~bank[0]}, accepted, outcome, rollbacks, rollbacks_before),
          "rollback_tdd_banks_negative", "with antenna 0's BANK bit flipped the check fails");
    tables_back(bank[0], "rollback_tdd");

    reg_read(REG_MUTE_COUNT, mutes);
    check(no_mute(mutes, mutes_before, start), "rollback_tdd_no_mute",
          $sformatf("MUTE_COUNT %0d, %0d before; last PA enable falls at %s and %s, gating from %s", mutes,
                    mutes_before, ns(pa_fall_ps[0]), ns(pa_fall_ps[1]), ns(start)));
    check(!no_mute(mutes + 1, mutes_before, start), "rollback_tdd_no_mute_negative",
          "with one more mute counted the check fails");
  endtask

  // adaptation-domain reset at a slot stage

  // Each stage is found in a slot of antenna 0 by the strobe that starts it, and the host then writes RESET.adapt
  // inside the stage. The swap is one register write of the firmware right after the generator, which a host write
  // cannot overtake, so that reset is forced on the soft-reset register's output (as reset_edges does) when the
  // firmware's SWAP write appears on the register bus; it is asserted asynchronously and so reaches the
  // adaptation domain before the write does.
  string reset_stage = "";
  bit    reset_armed = 0;
  bit    reset_trigger = 0;
  real   reset_trigger_ps = 0.0;
  int    antenna_swaps = 0;
  int    bank_changes = 0;
  int    bank_changes_at_reset = -1;
  bit    estimate_seen = 0;
  bit    estimate_done = 0;
  logic [1:0] trigger_mode = 2'd0;
  logic [1:0] array_mode = 2'd0;
  bit    array_antenna = 0;

  always @(posedge dut.adapt_clk)
    if (loop_running) begin
      // A variable of the block is static and its initializer runs once, so it is cleared on every edge.
      bit hit;
      hit = 0;
      if (dut.adapt_registers.swap[0]) antenna_swaps++;
      if (dut.adapt_registers.swap != 2'b00 || dut.adapt_registers.accepted_write) bank_changes++;
      if (dut.covariance_start) begin
        array_mode = dut.covariance_mode;
        array_antenna = dut.adapt_registers.covariance_antenna;
      end
      if (dut.covariance_start && !dut.adapt_registers.covariance_antenna) begin
        trigger_mode = dut.covariance_mode;
        if (dut.covariance_mode == 2'd2) estimate_seen = 1;
      end
      if (dut.covariance_done && estimate_seen && trigger_mode == 2'd1) estimate_done = 1;
      if (reset_armed)
        case (reset_stage)
          // the first capture of antenna 0 after its aligner estimate, which is the main capture of its next slot
          "capture": hit = dut.capture_start && dut.capture_start_ready && !dut.sample_obs_select && estimate_done;
          // the end of the meter that runs beside antenna 0's full array run
          "accumulation": hit = (dut.meter_done || dut.meter_failed) && !dut.meter_busy_antenna &&
                                dut.covariance_busy && array_mode == 2'd0 && !array_antenna;
          "solve": hit = dut.solver_start && !dut.solver_antenna;
          "generator": hit = dut.generator_start && !dut.generator_antenna;
          "check": hit = dut.covariance_start && !dut.adapt_registers.covariance_antenna && antenna_swaps > 0;
          default: hit = 0;
        endcase
      if (hit) begin
        reset_armed = 0;
        reset_trigger = 1;
        reset_trigger_ps = $realtime;
      end
    end

  always @(posedge dut.ctrl_clk)
    if (reset_armed && reset_stage == "swap" && dut.bus_valid && dut.bus_write && dut.bus_addr == REG_SWAP &&
        dut.bus_wdata[0]) begin
      force dut.soft_reset = 6'h1 << DOMAIN_ADAPT;
      bank_changes_at_reset = bank_changes;
      reset_armed = 0;
      reset_trigger = 1;
      reset_trigger_ps = $realtime;
    end

  // BANK and ACCEPTED as the reset will find them, and the tables of the active and accepted banks
  task automatic reset_before(output logic [1:0] bank, output logic [1:0] accepted);
    logic [3:0] kept;
    banks(bank, accepted);
    bank_changes = 0;
    for (int k = 0; k < 4; k++) kept[k] = bank[k / 2] == k % 2 || accepted[k / 2] == k % 2;
    snapshot_banks(kept);
    loop_note($sformatf("before the reset: BANK %b ACCEPTED %b, banks %b read", bank, accepted, kept));
  endtask

  // Stages, their FW_STATUS stage codes, the latest start of each stage after the processor is released, and the
  // time from the stage's strobe to the reset. Antenna 0 takes its own capture only where no capture was taken
  // ahead for it, which after its first slot needs an estimate in each antenna's first slot, so that line runs
  // without FW_CONFIG.aligner_given. In the interleaved slot the meter's run and decision count as the check, and
  // the accumulation is the wait for the array after them: the decision takes about 0.7 ms after the meter ends,
  // and the array finishes about 9.7 ms after it.
  task automatic test_event_reset();
    bit ok;
    int found, stage_index, reset_event;
    logic [1:0] bank, accepted, bank_after, accepted_after;
    string names [6] = '{"capture", "accumulation", "solve", "generator", "swap", "check"};
    int    codes [6] = '{4, 5, 6, 7, 8, 0};
    real   start_limits_ms [6] = '{55.0, 55.0, 30.0, 30.0, 30.0, 70.0};
    real   offsets_us [6] = '{30.0, 2000.0, 30.0, 30.0, 0.0, 30.0};
    reset_stage = test_name.substr(18, test_name.len() - 1);
    stage_index = -1;
    foreach (names[k]) if (names[k] == reset_stage) stage_index = k;
    check(stage_index >= 0, "reset_stage", $sformatf("stage %s", reset_stage));
    if (stage_index < 0) return;
    if (reset_stage == "capture") event_config = 32'h0;
    event_start(4'b0000, ok);
    if (!ok) return;

    // Slot 0 steps antenna 0 and slot 1 antenna 1, and the accumulation of slot 2 is the first to carry a meter.
    // The check needs the step of antenna 0, and reads BANK and ACCEPTED again when its stage begins.
    if (reset_stage == "accumulation" || reset_stage == "check") begin
      int antenna = reset_stage == "check" ? 0 : 1;
      wait_event('{CODE_STEP}, antenna, 0, 40000.0, found);
      check(found >= 0, $sformatf("reset_%s_step", reset_stage),
            found >= 0 ? event_text(event_words[found]) : $sformatf("no step of antenna %0d", antenna));
      if (found < 0) return;
    end
    reset_before(bank, accepted);
    reset_armed = 1;
    while (!reset_trigger && $realtime < event_release_ps + start_limits_ms[stage_index] * 1.0e9) #(100000);
    check(reset_trigger, "reset_trigger", $sformatf("stage %s of antenna 0 %s", reset_stage,
          reset_trigger ? $sformatf("began at %s", ns(reset_trigger_ps - event_release_ps)) : "never began"));
    if (!reset_trigger) return;

    if (reset_stage == "swap") begin
      loop_note("adaptation-domain reset forced at the firmware's SWAP write");
      wait_us(20.0);
      force dut.soft_reset = 6'h0;
      wait_us(0.1);
      release dut.soft_reset;
    end else begin
      if (reset_stage == "check") begin
        banks(bank, accepted);
        bank_changes = 0;
      end
      if (reset_trigger_ps + offsets_us[stage_index] * 1.0e6 > $realtime)
        wait_us((reset_trigger_ps + offsets_us[stage_index] * 1.0e6 - $realtime) / 1.0e6);
      bank_changes_at_reset = bank_changes;
      reg_write(REG_RESET, 32'h1 << DOMAIN_ADAPT);
      loop_note($sformatf("RESET.adapt written in stage %s, %s after its start", reset_stage,
                          ns($realtime - reset_trigger_ps)));
      wait_us(2.0);
      reg_write(REG_RESET, 32'h0);
    end
    banks(bank_after, accepted_after);
    check(bank_changes_at_reset == 0 && bank_after == bank && accepted_after == accepted, "reset_bank_flags",
          $sformatf("BANK %b ACCEPTED %b in the first accesses after the reset, %b and %b before, %0d bank writes between",
                    bank_after, accepted_after, bank, accepted, bank_changes_at_reset));

    // the check may be cut in any of its stages, or in the accumulation that the interleaved check overlaps
    wait_event('{CODE_RESET}, 0, 0, 25000.0, reset_event);
    ok = reset_event >= 0 && (reset_stage == "check" ? event_words[reset_event][15:8] inside {0, 1, 2, 3, 5}
                                                     : event_words[reset_event][15:8] == codes[stage_index]);
    check(ok, $sformatf("reset_%s_outcome", reset_stage), reset_event >= 0
          ? $sformatf("%s (stage %0d expected)", event_text(event_words[reset_event]), codes[stage_index])
          : "no reset outcome of antenna 0");
    if (reset_stage == "check") begin
      int differ, compared;
      compare_bank(0, accepted[0], 0, differ, compared);
      check(differ == 0, "reset_banks", $sformatf("accepted bank %0d of antenna 0: %0d of %0d words differ from before the reset",
            accepted[0], differ, compared));
      compare_bank(0, accepted[0], 1, differ, compared);
      check(differ != 0, "reset_banks_negative", $sformatf("one snapshot word flipped: %0d differ", differ));
    end else begin
      banks_intact("reset_banks", 1, bank);
    end
    if (reset_event < 0) return;

    // adaptation goes on: the other antenna's next slot, which now takes its own capture, ends within 40 ms
    wait_event('{CODE_STEP, CODE_ESTIMATED, CODE_ACCEPT, CODE_ROLLBACK}, -1, reset_event + 1, 40000.0, found);
    check(found >= 0, "reset_resumed", found >= 0 ? $sformatf("after the reset: %s", event_text(event_words[found]))
          : "no step, estimate or check outcome after the reset");
  endtask

  // latency across table swaps

  // The plain closed loop for +slots=N slots; the latency monitor judges every window
  task automatic test_event_latency();
    bit ok;
    logic [31:0] slots_done;
    real deadline;
    void'($value$plusargs("slots=%d", loop_slots));
    event_start(4'b0000, ok);
    if (!ok) return;
    deadline = $realtime + (5.0e3 + 21.0e3 * loop_slots) * 1.0e6;
    slots_done = 0;
    while (int'(slots_done) < loop_slots && $realtime < deadline) begin
      wait_us(500.0);
      read_events();
      fw_read(-1, FW_SLOTS, slots_done);
    end
    check(int'(slots_done) >= loop_slots, "latency_slots", $sformatf("%0d of %0d slots, %0d swaps of antenna 0",
          slots_done, loop_slots, antenna_swaps));
  endtask

  task automatic test_events();
    case (test_name)
      "adapt_event_rollback": test_event_rollback();
      "adapt_event_rank": test_event_rank();
      "adapt_event_feedback_loss": test_event_feedback_loss();
      "adapt_event_baseband_loss": test_event_baseband_loss();
      "adapt_event_tdd": test_event_tdd(0);
      "adapt_event_tdd_pair": test_event_tdd(1);
      "adapt_event_rollback_tdd": test_event_rollback_tdd(0);
      "adapt_event_rollback_tdd_pair": test_event_rollback_tdd(1);
      "adapt_event_latency": test_event_latency();
      default:
        if (test_name.len() > 18 && test_name.substr(0, 17) == "adapt_event_reset_") test_event_reset();
        else check(0, "events", $sformatf("no sequence for %s", test_name));
    endcase
    read_events();
    event_finish();
  endtask
