// Test sequences, included in tb_top

  string  test_name = "loopback";
  string  vector_dir = "build/tb/vectors";
  int     seed = 1;
  real    timeout_us = 2000.0;

  // host register map
  localparam logic [23:0] REG_ID          = 24'h000000;
  localparam logic [23:0] REG_CONTROL     = 24'h000008;
  localparam logic [23:0] REG_DAC_ALIGNED = 24'h00000C;
  localparam logic [23:0] REG_RESET       = 24'h000010;
  localparam logic [23:0] REG_STATUS      = 24'h000014;
  localparam logic [23:0] REG_ALARM       = 24'h000018;
  localparam logic [23:0] REG_ALARM_MASK  = 24'h00001C;

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  // hex text, one word a line, // lines skipped
  task automatic read_hex(input string path, output logic [31:0] words [$]);
    int    file;
    string line;
    logic [31:0] value;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      check(0, "vectors", $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 1 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) words.push_back(value);
    end
    $fclose(file);
  endtask

  // Latency search: the offset at which 32 received words in a row equal the expected ones
  function automatic int find_start(input int antenna, input logic [31:0] expected [$], input int first);
    for (int i = 0; i + 32 < dac.received[antenna].size(); i++) begin
      bit match = 1;
      for (int j = 0; j < 32 && match; j++)
        if (dac.received[antenna][i + j] !== expected[first + j]) match = 0;
      if (match) return i;
    end
    return -1;
  endfunction

  // Compares every received word whose input sample n is in [first, last) with expected[n], through the
  // pin time of that input plus the latency
  function automatic int compare_stream(input int antenna, input logic [31:0] expected [$], input int first,
                                        input int last, input longint latency_slots, input string name);
    int by_slot [longint];
    int errors = 0;
    int missing = 0;
    foreach (dac.received_ps[antenna][i]) by_slot[slot_of(dac.received_ps[antenna][i])] = i;
    for (int n = first; n < last && n < bb.sent_ps[antenna].size(); n++) begin
      longint slot = slot_of(bb.sent_ps[antenna][n]) + latency_slots;
      if (!by_slot.exists(slot)) begin
        missing++;
        if (missing <= 3)
          $display("  %s: antenna %0d sample %0d due at %s, no DAC frame", name, antenna, n,
                   ns(bb.sent_ps[antenna][n] + latency_slots * SAMPLE_PS));
        continue;
      end
      if (dac.received[antenna][by_slot[slot]] !== expected[n]) begin
        errors++;
        if (errors <= 5)
          $display("  %s: antenna %0d sample %0d at %s on dac_d_p: expected %h, got %h", name, antenna, n,
                   ns(dac.received_ps[antenna][by_slot[slot]]), expected[n], dac.received[antenna][by_slot[slot]]);
      end
    end
    return errors + missing;
  endfunction

  // global monitors
  task automatic final_report();
    check(dac.pa_on_training == 0, "pa_enable_while_dac_trains",
          dac.pa_on_training == 0 ? $sformatf("%0d DAC training frames, PA enables low in all", dac.training_frames)
                                  : $sformatf("%0d training frames with pa_en high, first at %s",
                                              dac.pa_on_training, ns(dac.pa_on_training_first_ps)));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Model self-check: the baseband transmitter looped straight into the DAC receiver
  task automatic test_loopback();
    logic [31:0] words [$];
    int start;
    int errors;
    for (int k = 0; k < 3000; k++) words.push_back($urandom());
    rst_n = 1;
    bb.training_after_start = 64;
    bb.lane_skew_ps[3] = 700;
    bb.start();
    wait_us(5.0);
    check(dac.locked && dac.phase >= 0, "loopback_lock", $sformatf("phase %0d after %0d training frames",
          dac.phase, dac.training_frames));
    bb.lane_skew_ps[3] = 0;
    foreach (words[k]) begin
      bb.push(0, words[k]);
      bb.push(1, ~words[k]);
    end
    wait_us(40.0);
    start = find_start(0, words, 0);
    check(start >= 0, "loopback_find", $sformatf("first word at received index %0d", start));
    if (start >= 0) begin
      longint latency = slot_of(dac.received_ps[0][start]) - slot_of(bb.sent_ps[0][0]);
      errors = compare_stream(0, words, 0, words.size(), latency, "loopback_data");
      check(errors == 0, "loopback_data", $sformatf("%0d words, latency %0d slots, %0d errors", words.size(),
            latency, errors));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    fork
      begin
        case (test_name)
          "loopback": test_loopback();
          default: check(0, "test", $sformatf("unknown test %s", test_name));
        endcase
      end
      begin
        wait_us(timeout_us);
        check(0, "timeout", $sformatf("test %s still running at %0.1f us", test_name, timeout_us));
      end
    join_any
    final_report();
  end
