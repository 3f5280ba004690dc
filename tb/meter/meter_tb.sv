// Interleaved meter against the model's sums, one case of tb/meter/meter_case.py per run
`timescale 1ps / 1ps

module meter_tb;

  localparam int PAIR_LATENCY = 12;
  localparam int STREAM_MAX   = 1_600_000;
  localparam int PREROLL_MAX  = 1024;
  // A counted pair waits for its window in the meter, so the run may end up to a window after the pair that
  // decides it, and a little later still.
  localparam int END_SLACK    = 64;
  localparam int RESULT_WAIT  = 16;

  logic sample_clk = 1'b0;
  logic adapt_clk  = 1'b0;
  logic sample_rst = 1'b1;
  logic adapt_rst  = 1'b1;

  always #5425 sample_clk = !sample_clk;
  always #8138 adapt_clk  = !adapt_clk;

  logic [10:0] sample_delay = '0;
  logic [31:0] pair_x = '0;
  logic [35:0] pair_y = '0;
  logic        pair_valid = 1'b0;
  logic        pair_tag = 1'b0;
  logic [1:0]  interleave;
  logic        running;
  logic        start = 1'b0;
  logic        start_antenna = 1'b0;
  logic        start_ready;
  logic        abort = 1'b0;
  logic [31:0] window_floor = '0;
  logic [23:0] deadline = '0;
  logic        busy, busy_antenna, done, failed, interleave_active;
  logic [1:0]  end_cause;
  logic        result_read = 1'b0;
  logic [6:0]  result_address = '0;
  logic        result_valid;
  logic [31:0] result_data;

  meter dut (
    .sample_clk, .sample_rst, .sample_delay, .pair_x, .pair_y, .pair_valid, .pair_tag, .interleave, .running,
    .adapt_clk, .adapt_rst, .start, .start_antenna, .start_ready, .abort_run(abort), .window_floor, .deadline,
    .busy, .busy_antenna, .done, .failed, .end_cause, .interleave_active,
    .result_read, .result_address, .result_valid, .result_data
  );

  // case description, one entry per run
  localparam int RUNS = 4;
  localparam int ACTIONS = 8;

  string folder;
  int    control;
  int    errors = 0;
  int    run_count;
  int    samples [RUNS], antenna [RUNS], active [RUNS], delay [RUNS], end_sample [RUNS], last_pair [RUNS];
  int    outcome [RUNS];
  bit    after_reset [RUNS];
  longint floor_value [RUNS];
  int    deadline_value [RUNS];
  int    action_count [RUNS];
  int    action_sample [RUNS][ACTIONS];
  // actions inside a run, coded as numbers, which Icarus 13 can compare where it cannot compare string arrays
  typedef enum int {ABORT, START, SAMPLE_RESET, ADAPT_RESET} action_code;
  action_code action_kind [RUNS][ACTIONS];
  int    action_length [RUNS][ACTIONS];
  longint expected_se [RUNS][2][16];
  int    expected_count [RUNS][2][16];
  int    sum_count [RUNS];

  logic [69:0] stream [STREAM_MAX + PREROLL_MAX];
  logic [69:0] idle_pairs [PREROLL_MAX];

  task automatic fail(input int run, input string what);
    $display("FAIL run %0d: %s", run, what);
    errors++;
  endtask

  task automatic read_description(input int run);
    int index, fields, preroll;
    fields = $fscanf(control, " run %d samples %d preroll %d antenna %d active %d delay %d end %d last %d floor %d deadline %d outcome %d after_reset %d actions %d",
                     index, samples[run], preroll, antenna[run], active[run], delay[run], end_sample[run],
                     last_pair[run], floor_value[run], deadline_value[run], outcome[run], after_reset[run],
                     action_count[run]);
    if (fields != 13 || index != run) $fatal(1, "control.txt: bad run line for run %0d", run);
    if (preroll != PREROLL_MAX || samples[run] > STREAM_MAX || action_count[run] > ACTIONS)
      $fatal(1, "run %0d does not fit the testbench", run);
    for (int a = 0; a < action_count[run]; a++) begin
      int sample, length;
      string kind;
      length = 0;
      if ($fscanf(control, " action %d %s", sample, kind) != 2) $fatal(1, "control.txt: bad action line");
      if ((kind == "reset" || kind == "adapt_reset") && $fscanf(control, " %d", length) != 1)
        $fatal(1, "control.txt: reset without a length");
      if (kind == "abort")            action_kind[run][a] = ABORT;
      else if (kind == "start")       action_kind[run][a] = START;
      else if (kind == "reset")       action_kind[run][a] = SAMPLE_RESET;
      else if (kind == "adapt_reset") action_kind[run][a] = ADAPT_RESET;
      else $fatal(1, "control.txt: unknown action %s", kind);
      action_sample[run][a] = sample;
      action_length[run][a] = length;
    end
    if ($fscanf(control, " sums %d", sum_count[run]) != 1) $fatal(1, "control.txt: no sums line");
    for (int k = 0; k < sum_count[run]; k++) begin
      int bank, bin, low, high, count;
      if ($fscanf(control, " %d %d %d %d %d", bank, bin, low, high, count) != 5)
        $fatal(1, "control.txt: bad sum line");
      expected_se[run][bank][bin] = (longint'(high) << 32) | longint'(unsigned'(low));
      expected_count[run][bank][bin] = count;
    end
  endtask

  //--------------------------------------------------------------------------------------------------------
  // sample side: pairs of the live run, interleave and end

  int     live = 0;
  bit     armed;              // a start is on its way, the next rise of running is sample 0
  bit     streaming;
  longint cycle = 0;
  longint run_sample = -1;    // x sample presented to the actuator this cycle, counted from S
  longint first_cycle [RUNS]; // cycle S
  longint end_cycle [RUNS];   // first cycle with running low again
  bit     ended [RUNS];
  bit     interleave_stopped;
  int     rises [RUNS];
  longint adapt_reset_cycle;

  function automatic bit scheduled(input longint sample);
    return sample >= 0 && ((sample / 512) % 2) == 1;
  endfunction

  always @(negedge sample_clk) begin
    longint n;
    logic [69:0] pair;
    bit in_run;
    cycle++;

    if (sample_rst) begin
      if (streaming && !ended[live]) begin
        ended[live] = 1'b1;
        end_cycle[live] = cycle;
      end
    end else if (running && !streaming && armed) begin
      streaming = 1'b1;
      armed = 1'b0;
      first_cycle[live] = cycle;
      rises[live]++;
    end else if (running && !streaming) begin
      fail(live, $sformatf("running rose in cycle %0d without an accepted start", cycle));
      streaming = 1'b1;
      first_cycle[live] = cycle;
      rises[live]++;
    end

    // pair n in cycle S + PAIR_LATENCY + n, idle traffic of the active bank around it
    n = streaming ? cycle - first_cycle[live] - PAIR_LATENCY : -1;
    in_run = n >= 0 && n < samples[live] && !ended[live];
    pair = in_run ? stream[PREROLL_MAX + int'(n)] : idle_pairs[int'(cycle % PREROLL_MAX)];
    if (!in_run) pair[68] = 1'(active[live]);
    pair_valid = pair[69];
    pair_tag   = pair[68];
    pair_x     = pair[67:36];
    pair_y     = pair[35:0];

    // interleave on the schedule from S to the end, never on the other antenna or outside a run
    if (!sample_rst) begin
      if (interleave[1 - antenna[live]] !== 1'b0)
        fail(live, $sformatf("interleave of the other antenna set in cycle %0d", cycle));
      if (streaming && !ended[live]) begin
        run_sample = cycle - first_cycle[live];
        if (interleave[antenna[live]] !== scheduled(run_sample)) begin
          if (interleave[antenna[live]] === 1'b0 && !interleave_stopped) interleave_stopped = 1'b1;
          else fail(live, $sformatf("interleave %b at sample %0d", interleave[antenna[live]], run_sample));
        end else if (interleave_stopped && interleave[antenna[live]] !== 1'b0) begin
          fail(live, $sformatf("interleave resumed at sample %0d", run_sample));
        end
        if (!running) begin
          ended[live] = 1'b1;
          end_cycle[live] = cycle;
        end
      end else if (interleave[antenna[live]] !== 1'b0) begin
        fail(live, $sformatf("interleave set outside a run in cycle %0d", cycle));
      end
    end
  end

  // No output may be unknown once its domain is out of reset (seen in the four-state run). The reduction is
  // used because Icarus 13 reports every concatenation as unknown to $isunknown.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge sample_clk)
    if (!sample_rst && unknown({interleave, running}))
      fail(live, $sformatf("unknown sample-domain output in cycle %0d", cycle));

  always @(negedge adapt_clk)
    if (!adapt_rst && (unknown({start_ready, busy, busy_antenna, done, failed, interleave_active, result_valid})
                       || ((done || failed) && unknown(end_cause)) || (result_valid && unknown(result_data))))
      fail(live, "unknown adapt-domain output");

  //--------------------------------------------------------------------------------------------------------
  // adapt side

  // done and failed pulses in order, each with its end cause
  bit         pulse_done [$];
  logic [1:0] pulse_cause [$];

  bit seen_active [RUNS];

  always @(negedge adapt_clk) begin
    if (interleave_active) seen_active[live] = 1'b1;
    if (done || failed) begin
      if (done && failed) fail(live, "done and failed in one cycle");
      pulse_done.push_back(done);
      pulse_cause.push_back(end_cause);
    end
  end

  task automatic load_stream(input int run);
    $readmemh($sformatf("%s/run%0d.hex", folder, run), stream, 0, samples[run] + PREROLL_MAX - 1);
    if (^stream[PREROLL_MAX + samples[run] - 1] === 1'bx) $fatal(1, "run %0d: stream file too short", run);
    for (int k = 0; k < PREROLL_MAX; k++) idle_pairs[k] = stream[k];
  endtask

  // The start is offered from the current adapt cycle (the first one after a reset) or the next one.
  task automatic start_run(input int run, input bit at_once);
    int waited;
    load_stream(run);
    live = run;
    streaming = 1'b0;
    interleave_stopped = 1'b0;
    run_sample = -1;
    sample_delay = 11'(delay[run]);
    window_floor = 32'(floor_value[run]);
    deadline = 24'(deadline_value[run]);
    start_antenna = 1'(antenna[run]);
    if (!at_once) @(negedge adapt_clk);
    armed = 1'b1;
    start = 1'b1;
    #1;
    waited = 0;
    while (!start_ready && waited <= 1000) begin
      @(negedge adapt_clk);
      waited++;
    end
    if (!start_ready) begin
      fail(run, "start_ready stayed low for 1,000 adapt cycles");
      start = 1'b0;
      armed = 1'b0;
      return;
    end
    @(negedge adapt_clk);
    start = 1'b0;
    if (at_once) $display("run %0d: start taken %0d adapt cycles after the reset", run, waited);
    if (!busy) fail(run, "busy low after an accepted start");
    if (busy_antenna !== 1'(antenna[run])) fail(run, "busy_antenna differs from the started antenna");
  endtask

  task automatic wait_sample(input int run, input longint sample);
    while (!(streaming && !ended[run] && run_sample >= sample) && !ended[run]) @(negedge adapt_clk);
  endtask

  // a start while the meter runs must not be taken
  task automatic refused_start(input int run);
    @(negedge adapt_clk);
    start = 1'b1;
    #1;
    if (start_ready) fail(run, $sformatf("start_ready high while running (sample %0d)", run_sample));
    @(negedge adapt_clk);
    start = 1'b0;
  endtask

  // While the sample side is held, the adapt side must stop offering starts within a few cycles.
  task automatic sample_reset(input int run, input int length);
    bit ready_seen;
    int adapt_cycles;
    ready_seen = 1'b0;
    @(negedge sample_clk);
    sample_rst = 1'b1;
    fork
      begin
        repeat (length) @(negedge sample_clk);
        sample_rst = 1'b0;
      end
      begin
        adapt_cycles = 0;
        while (sample_rst) begin
          @(negedge adapt_clk);
          adapt_cycles++;
          if (sample_rst && adapt_cycles > 4 && start_ready) ready_seen = 1'b1;
        end
      end
    join_any
    wait (!sample_rst);
    if (ready_seen) fail(run, "start_ready high while the sample domain is in reset");
  endtask

  // The adapt side forgets the run without an end report, and the sample side must stop interleaving.
  task automatic adapt_reset(input int run, input int length);
    @(negedge adapt_clk);
    adapt_rst = 1'b1;
    adapt_reset_cycle = cycle;
    repeat (length) @(negedge adapt_clk);
    adapt_rst = 1'b0;
  endtask

  task automatic actions(input int run);
    for (int a = 0; a < action_count[run]; a++) begin
      wait_sample(run, action_sample[run][a]);
      if (ended[run]) begin
        fail(run, $sformatf("run ended before its action at sample %0d", action_sample[run][a]));
        return;
      end
      case (action_kind[run][a])
        ABORT: begin
          @(negedge adapt_clk);
          abort = 1'b1;
          @(negedge adapt_clk);
          abort = 1'b0;
        end
        START: refused_start(run);
        SAMPLE_RESET: begin
          sample_reset(run, action_length[run][a]);
          if (run + 1 < run_count && after_reset[run + 1]) start_run(run + 1, 1'b1);
        end
        ADAPT_RESET: begin
          adapt_reset(run, action_length[run][a]);
          if (run + 1 < run_count && after_reset[run + 1]) start_run(run + 1, 1'b1);
        end
      endcase
    end
  endtask

  bit         ended_done;
  logic [1:0] ended_cause;

  task automatic wait_end(input int run);
    int waited;
    waited = 0;
    if (outcome[run] == 3) begin
      while (!ended[run] && waited < samples[run] + 100_000) begin
        @(negedge adapt_clk);
        waited++;
      end
      if (pulse_done.size() != 0) fail(run, "end reported for a run stopped by an adaptation-domain reset");
      ended_done = 1'b0;
      ended_cause = 2'd3;
      return;
    end
    while (pulse_done.size() == 0 && waited < samples[run] + 100_000) begin
      @(negedge adapt_clk);
      waited++;
    end
    if (pulse_done.size() == 0) begin
      fail(run, "no done or failed pulse");
      ended_done = 1'b0;
      ended_cause = 2'bxx;
      return;
    end
    ended_done = pulse_done.pop_front();
    ended_cause = pulse_cause.pop_front();
    @(negedge adapt_clk);
    if (live == run && busy) fail(run, "busy still high after the end was reported");
    if (live == run && interleave_active) fail(run, "interleave_active high after the end was reported");
  endtask

  task automatic check_end(input int run);
    longint reported, latest;
    if (outcome[run] == 3) begin
      if (!ended[run]) fail(run, "the sample side runs on after an adaptation-domain reset");
      else if (end_cycle[run] - adapt_reset_cycle > 64)
        fail(run, $sformatf("running fell %0d sample cycles after the adaptation-domain reset",
                            end_cycle[run] - adapt_reset_cycle));
      return;
    end
    if (outcome[run] == 0 && !ended_done) fail(run, $sformatf("failed with cause %0d, expected done", ended_cause));
    if (outcome[run] != 0 && ended_done) fail(run, "done, expected failed");
    if (ended_cause !== 2'(outcome[run])) fail(run, $sformatf("end cause %0d, expected %0d", ended_cause, outcome[run]));
    if (!ended[run]) begin
      fail(run, "the sample side never ended the run");
      return;
    end
    if (rises[run] != 1) fail(run, $sformatf("running rose %0d times", rises[run]));
    if (end_cycle[run] - first_cycle[run] > 100 && !seen_active[run])
      fail(run, "interleave_active never high while the run interleaved");
    if (end_sample[run] >= 0) begin
      reported = end_cycle[run] - first_cycle[run] - PAIR_LATENCY;
      latest = (last_pair[run] + 256 > end_sample[run] ? last_pair[run] + 256 : end_sample[run]) + END_SLACK;
      if (reported <= end_sample[run] || reported > latest)
        fail(run, $sformatf("running fell after pair %0d, decided by pair %0d, last counted pair %0d",
                            reported - 1, end_sample[run], last_pair[run]));
      $display("run %0d: running fell %0d cycles after the deciding pair %0d (last counted pair %0d)", run,
               reported - 1 - end_sample[run], end_sample[run], last_pair[run]);
    end
  endtask

  task automatic read_result(input int run, input int bank, input int bin, input int w, output logic [31:0] data);
    int waited;
    @(negedge adapt_clk);
    result_address = {1'(bank), 4'(bin), 2'(w)};
    result_read = 1'b1;
    @(negedge adapt_clk);
    result_read = 1'b0;
    waited = 1;
    while (!result_valid && waited < RESULT_WAIT) begin
      @(negedge adapt_clk);
      waited++;
    end
    if (!result_valid) fail(run, "no result_valid after a read");
    else if (waited != 2) fail(run, $sformatf("result_valid %0d adapt cycles after the read, expected 2", waited));
    data = result_data;
  endtask

  task automatic check_results(input int run);
    int bad;
    logic [31:0] low, high, count, spare;
    longint se;
    bad = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int bin = 0; bin < 16; bin++) begin
        read_result(run, bank, bin, 0, low);
        read_result(run, bank, bin, 1, high);
        read_result(run, bank, bin, 2, count);
        read_result(run, bank, bin, 3, spare);
        se = {8'b0, high[23:0], low};
        if (se != expected_se[run][bank][bin] || count != 32'(expected_count[run][bank][bin]) || high[31:24] != 0
            || spare != 0) begin
          if (bad < 4)
            fail(run, $sformatf("bank %0d bin %0d: Se %0d count %0d, model Se %0d count %0d", bank, bin, se, count,
                                expected_se[run][bank][bin], expected_count[run][bank][bin]));
          bad++;
        end
      end
    if (bad != 0) fail(run, $sformatf("%0d of 32 bins differ from the model", bad));
  endtask

  //--------------------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "meter_tb: +case=FOLDER is required");
    control = $fopen({folder, "/control.txt"}, "r");
    if (control == 0) $fatal(1, "meter_tb: no %s/control.txt", folder);
    if ($fscanf(control, " runs %d", run_count) != 1 || run_count > RUNS) $fatal(1, "control.txt: bad runs line");
    for (int run = 0; run < run_count; run++) read_description(run);
    if (after_reset[0]) $fatal(1, "control.txt: the first run cannot follow a reset");
    for (int k = 0; k < PREROLL_MAX; k++) idle_pairs[k] = '0;

    repeat (8) @(negedge adapt_clk);
    adapt_rst = 1'b0;
    @(negedge sample_clk);
    sample_rst = 1'b0;
    repeat (8) @(negedge adapt_clk);

    for (int run = 0; run < run_count; run++) begin
      if (!after_reset[run]) start_run(run, 1'b0);
      fork
        actions(run);
        wait_end(run);
      join
      check_end(run);
      if (outcome[run] == 0) begin
        check_results(run);
        // the sums hold while traffic goes on
        repeat (2000) @(negedge adapt_clk);
        check_results(run);
      end
      if (outcome[run] == 3) $display("run %0d: stopped by the adaptation-domain reset", run);
      else $display("run %0d: %s, cause %0d", run, ended_done ? "done" : "failed", ended_cause);
      repeat (40) @(negedge sample_clk);
    end

    if (errors == 0) $display("PASS %s", folder);
    else $display("FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule
