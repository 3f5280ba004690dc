// Vectors, traffic and DAC stream comparison, included in tb_top

  localparam int SETS = 4;

  localparam int TRAFFIC = 0, LOW = 1, FULL = 2;
  localparam string LEVEL_NAME [3] = '{"traffic", "low", "full"};

  // Fixed arrays rather than arrays of queues: two-level arrays of queues were filled wrongly by this Verilator.
  localparam int MAX_WORDS = 16384;
  int          stim_length = 0;
  int          stim_level = 0;
  logic [31:0] stim [3][2][MAX_WORDS];
  logic [31:0] expect_words [2][SETS][MAX_WORDS];
  logic [35:0] table_words [2][SETS][4096];
  logic [35:0] coefficient_words [2][SETS][40];
  logic [7:0]  lag_words [2][8];
  int          expect_index [2][SETS][logic [31:0]];

  task automatic read_hex(input string path, output logic [35:0] words [$]);
    int    file;
    string line;
    logic [35:0] value;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      check(0, "vectors", $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) words.push_back(value);
    end
    $fclose(file);
  endtask

  // One stimulus level of both antennas from stim_NAME_k.hex
  task automatic load_stimulus(input int level, input string name);
    logic [35:0] words [$];
    for (int antenna = 0; antenna < 2; antenna++) begin
      read_hex($sformatf("%s/stim_%s_%0d.hex", vector_dir, name, antenna), words);
      foreach (words[w]) stim[level][antenna][w] = words[w][31:0];
      stim_length = words.size();
    end
  endtask

  task automatic load_vectors();
    logic [35:0] words [$];
    for (int level = 0; level < 3; level++) load_stimulus(level, LEVEL_NAME[level]);
    for (int antenna = 0; antenna < 2; antenna++) begin
      read_hex($sformatf("%s/lag_%0d.hex", vector_dir, antenna), words);
      foreach (words[w]) lag_words[antenna][w] = words[w][7:0];
      for (int set = 0; set < SETS; set++) begin
        read_hex($sformatf("%s/expect_%0d_%0d.hex", vector_dir, antenna, set), words);
        foreach (words[w]) begin
          expect_words[antenna][set][w] = words[w][31:0];
          if (!expect_index[antenna][set].exists(words[w][31:0])) expect_index[antenna][set][words[w][31:0]] = w;
        end
        read_hex($sformatf("%s/table_%0d_%0d.hex", vector_dir, antenna, set), words);
        foreach (words[w]) table_words[antenna][set][w] = words[w];
        if (set > 0) begin
          read_hex($sformatf("%s/coef_%0d_%0d.hex", vector_dir, antenna, set), words);
          foreach (words[w]) coefficient_words[antenna][set][w] = words[w];
        end
      end
    end
  endtask

  // Plays one stimulus level in a loop on both antennas
  task automatic start_traffic_words(input int antenna, input int length);
    for (int k = 0; k < length; k++) bb.loop_words[antenna][k] = stim[stim_level][antenna][k];
    bb.loop_length[antenna] = length;
    bb.loop_index[antenna] = 0;
    bb.ring_head[antenna] = bb.ring_tail[antenna];
    bb.loop_mode = 1;
  endtask

  task automatic start_traffic(input int level);
    stim_level = level;
    for (int antenna = 0; antenna < 2; antenna++) start_traffic_words(antenna, stim_length);
  endtask

  // Stimulus index of the n-th logged baseband sample
  function automatic int stim_index(input int antenna, input int n);
    return (bb.log_base[antenna] + n) % bb.loop_length[antenna];
  endfunction

  // latency found by the last measure_latency
  longint latency_slots = 0;
  real    latency_ps = 0.0;

  // Heavy checks run in their own processes, so that every call site inlines only the hand-off
  int  job_antenna, job_set, job_old_set, job_new_set, job_slack;
  real job_from_ps, job_to_ps;
  bit  job_allow_zero, job_transient, job_ok;
  string job_name;
  bit  measure_toggle = 0, compare_toggle = 0, job_done = 0;

  task automatic measure_latency(input int antenna, input int set, input real after_ps, output bit ok);
    job_antenna = antenna;
    job_set = set;
    job_from_ps = after_ps;
    measure_toggle = !measure_toggle;
    @(job_done);
    ok = job_ok;
  endtask

  task automatic compare_stream(input int antenna, input real from_ps, input real to_ps, input int old_set,
                                input int new_set, input bit allow_zero, input bit transient, input string name,
                                input int slack = 0);
    job_antenna = antenna;
    job_slack = slack;
    job_from_ps = from_ps;
    job_to_ps = to_ps;
    job_old_set = old_set;
    job_new_set = new_set;
    job_allow_zero = allow_zero;
    job_transient = transient;
    job_name = name;
    compare_toggle = !compare_toggle;
    @(job_done);
  endtask

  initial forever begin
    @(measure_toggle);
    run_measure(job_antenna, job_set, job_from_ps, job_ok);
    job_done = !job_done;
  end

  initial forever begin
    @(compare_toggle);
    run_compare(job_antenna, job_from_ps, job_to_ps, job_old_set, job_new_set, job_allow_zero, job_transient,
                job_name, job_slack);
    job_done = !job_done;
  end

  // The first run of 32 DAC words that equals the expected output of one table set fixes the latency
  task automatic run_measure(input int antenna, input int set, input real after_ps, output bit ok);
    int size = stim_length;
    ok = 0;
    foreach (dac.received[antenna][i]) begin
      int m;
      bit match = 1;
      if (dac.received_ps[antenna][i] < after_ps || i + 32 >= dac.received[antenna].size()) continue;
      if (!expect_index[antenna][set].exists(dac.received[antenna][i])) continue;
      m = expect_index[antenna][set][dac.received[antenna][i]];
      for (int j = 1; j < 32 && match; j++)
        if (dac.received[antenna][i + j] !== expect_words[antenna][set][(m + j) % size]) match = 0;
      if (!match) continue;
      // the latest logged input with that stimulus index before the output
      for (int n = bb.sent_ps[antenna].size() - 1; n >= 0; n--)
        if (stim_index(antenna, n) == m && bb.sent_ps[antenna][n] < dac.received_ps[antenna][i]) begin
          latency_ps = dac.received_ps[antenna][i] - bb.sent_ps[antenna][n];
          latency_slots = slot_of(dac.received_ps[antenna][i]) - slot_of(bb.sent_ps[antenna][n]);
          ok = 1;
          return;
        end
    end
  endtask

  // results of the last compare
  int  matched_old, matched_new, zeros, excused, errors, no_input;
  real switch_ps;

  // Muted DAC frames are idle frames, all zeros or all ones on every lane
  function automatic bit muted_word(input logic [31:0] word);
    return word == 32'h0 || word == 32'hFFFF_FFFF;
  endfunction

  // Every DAC word of one antenna in [from_ps, to_ps) must equal the expected output of table set old_set, or
  // of new_set from some sample on (never back), or be muted where muting is allowed. After a muted run the
  // first 7 words of a restarted actuator see zero history, so they are excused when transient is set. With
  // slack, a word may also match the input up to that many samples off the measured latency.
  task automatic run_compare(input int antenna, input real from_ps, input real to_ps, input int old_set,
                             input int new_set, input bit allow_zero, input bit transient, input string name,
                             input int slack);
    int  by_slot [longint];
    bit  switched = 0;
    int  since_zero = 99;
    int  size = stim_length;
    matched_old = 0;
    matched_new = 0;
    zeros = 0;
    excused = 0;
    errors = 0;
    no_input = 0;
    switch_ps = -1.0;
    foreach (bb.sent_ps[antenna][n]) by_slot[slot_of(bb.sent_ps[antenna][n])] = n;
    foreach (dac.received[antenna][i]) begin
      real    t = dac.received_ps[antenna][i];
      logic [31:0] got = dac.received[antenna][i];
      longint slot;
      int     m;
      bit     old_ok, new_ok;
      if (t < from_ps || t >= to_ps) continue;
      old_ok = 0;
      new_ok = 0;
      m = -1;
      for (int d = -slack; d <= slack; d++) begin
        int k;
        slot = slot_of(t) - latency_slots + d;
        if (!by_slot.exists(slot)) begin
          m = -1;
          break;
        end
        k = stim_index(antenna, by_slot[slot]);
        if (d == 0 || m < 0) m = k;
        if (got === expect_words[antenna][old_set][k]) old_ok = 1;
        if (new_set >= 0 && got === expect_words[antenna][new_set][k]) new_ok = 1;
      end
      if (m < 0) begin
        no_input++;
        continue;
      end
      if (muted_word(got) && allow_zero && !old_ok && !new_ok) begin
        zeros++;
        since_zero = 0;
        continue;
      end
      since_zero++;
      if (new_ok && (switched || !old_ok)) begin
        if (!switched) switch_ps = t;
        switched = 1;
        matched_new++;
      end else if (old_ok && !switched) begin
        matched_old++;
      end else if (transient && since_zero <= 7) begin
        excused++;
      end else begin
        errors++;
        if (errors <= 5)
          $display("  %s: antenna %0d, DAC word at %s (input sample %0d): expected %h%s, got %h", name, antenna,
                   ns(t), m, switched ? expect_words[antenna][new_set][m] : expect_words[antenna][old_set][m],
                   switched ? " (new tables)" : "", got);
      end
    end
  endtask

  // Time from an event to the first DAC word from which both antennas stay zero for hold_ps
  function automatic real mute_delay(input real event_ps, input real hold_ps);
    real first = -1.0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      real start = -1.0;
      foreach (dac.received[antenna][i]) begin
        real t = dac.received_ps[antenna][i];
        if (t < event_ps) continue;
        if (!muted_word(dac.received[antenna][i])) start = -1.0;
        else if (start < 0.0) start = t;
        if (start >= 0.0 && t - start >= hold_ps) break;
      end
      if (start < 0.0) return -1.0;
      if (start > first) first = start;
    end
    return first - event_ps;
  endfunction

  // PA enable edges at the pins
  real pa_fall_ps [2] = '{-1.0, -1.0};

  initial begin
    logic [1:0] last = 2'b00;
    forever begin
      @(pa_en);
      for (int antenna = 0; antenna < 2; antenna++)
        if (!pa_en[antenna] && last[antenna]) pa_fall_ps[antenna] = $realtime;
      last = pa_en;
    end
  end

  function automatic real pa_drop_delay(input real event_ps);
    real latest = -1.0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (pa_fall_ps[antenna] < event_ps) return -1.0;
      if (pa_fall_ps[antenna] - event_ps > latest) latest = pa_fall_ps[antenna] - event_ps;
    end
    return latest;
  endfunction

  task automatic clear_logs();
    bb.clear_log();
    dac.clear_log();
  endtask
