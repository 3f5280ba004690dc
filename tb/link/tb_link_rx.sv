// Self-checking testbench for link_rx: a baseband transmitter at 491.52 Mb/s per lane with lane skew,
// eye offsets and jitter, and the fault selected by +test=<name>. +mutate removes the fault or spoils the
// input, so the test's own check must fail.
`timescale 1ps/1ps
module tb_link_rx;

  parameter int LANES       = 12;
  parameter bit PHASE_CHECK = 1'b1;

  localparam longint FRAME   = 32552;
  localparam longint ECLK_PS = FRAME / 8;
  localparam int     WIDTH   = LANES / 6 * 32;

  localparam logic [15:0] TRAINING [12] = '{
    16'hED48, 16'hED28, 16'hED24, 16'hED18, 16'hED14, 16'hED12,
    16'hECA8, 16'hECA4, 16'hECA2, 16'hEC98, 16'hEC94, 16'hEC92
  };

  string test;
  bit    mutate;
  int    errors;

  `include "reference_clocks.svh"

  // Device under test
  logic [1:0]       release_phase  = 2'd0;
  logic [1:0]       release_frames = 2'd0;
  logic             rx_clk;
  logic [LANES-1:0] rx_data;
  logic             sample_valid;
  logic [WIDTH-1:0] sample_data;
  logic             aligned;
  logic             train_req;
  logic [7:0]       alarm;
  logic [1:0]       arrival_phase;
  logic [4:0]       link_phase;
  logic [7*LANES-1:0] eye_tap;
  logic [4*LANES-1:0] bit_slip;

  link_rx #(.LANES(LANES), .SCAN_DWELL(16), .PHASE_CHECK(PHASE_CHECK)) dut (
    .lvds_clk(rx_clk), .lvds_data(rx_data), .link_rst_req(bb_reset_request), .link_sclk(), .link_rst(),
    .eye_tap(eye_tap), .bit_slip(bit_slip),
    .sample_clk(sample_clk), .sample_rst(sample_rst), .frame_phase(frame_phase),
    .release_phase(release_phase), .release_frames(release_frames),
    .sample_valid(sample_valid), .sample_data(sample_data), .aligned(aligned), .train_req(train_req),
    .alarm(alarm), .arrival_phase(arrival_phase), .link_phase(link_phase)
  );

  // Transmitter: frame n starts at T0 + n * FRAME + shift, bits MSB first, DDR clock edge aligned
  localparam longint T0 = 1000000;

  longint           tx_shift      = 0;
  real              tx_ppm        = 0.0;
  longint           gap_from      = -1;
  longint           gap_until     = -1;
  int               stuck_lane    = -1;
  int               force_training = 0;
  bit               swap_lanes    = 1'b0;
  int               min_training  = 64;
  bit               early_data    = 1'b0;
  bit               clock_inverted = 1'b0;
  logic             tx_clk        = 1'b0;
  logic [LANES-1:0] tx_bits       = '0;
  longint           frame_start [16384];
  longint           tx_frame      = 0;
  longint           clock_frames  = 0;
  logic [7:0]       request_history = '1;

  function automatic logic [15:0] lane_word(longint n, int lane);
    logic [15:0] in_phase;
    int stream;
    int slot;
    stream   = lane / 6;
    slot     = (lane % 6) / 2;
    in_phase = {n[13:0], 2'(slot)} ^ (stream == 1 ? 16'h5A5A : 16'h0000);
    return lane % 2 == 0 ? in_phase : ~in_phase ^ 16'h0F0F;
  endfunction

  initial begin
    real    elapsed;
    longint bit_index;
    logic [15:0] words [LANES];
    elapsed   = 0.0;
    bit_index = 0;
    #(T0);
    forever begin
      longint due;
      longint n;
      int     k;
      due = T0 + longint'(elapsed) + tx_shift;
      // Bits that are late after the timing moved earlier go out 250 ps apart, so the clock gains a short cycle
      if (due > $time)        #(due - $time);
      else if (bit_index > 0) #(250);
      n = bit_index / 16;
      k = int'(bit_index % 16);
      if (k == 0) begin
        bit training;
        tx_frame = n;
        frame_start[n % 16384] = $time;
        request_history = {request_history[6:0], train_req};
        // A far end that ends training as soon as the link domain has trained, ignoring the request
        if (early_data) training = !dut.trained || clock_frames < min_training || force_training > 0;
        else            training = request_history[3] || clock_frames < min_training || force_training > 0;
        if (force_training > 0) force_training--;
        clock_frames++;
        for (int lane = 0; lane < LANES; lane++)
          words[lane] = training ? TRAINING[lane] : lane_word(n, lane);
        if (swap_lanes) begin
          logic [15:0] first;
          first    = words[1];
          words[1] = words[2];
          words[2] = first;
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        tx_bits[lane] = lane == stuck_lane ? 1'b0 : words[lane][15 - k];
      if ($time >= gap_from && $time < gap_until) clock_frames = 0;
      else tx_clk = (bit_index % 2 == 0) != clock_inverted;
      bit_index++;
      elapsed += real'(FRAME) / 16.0 * (1.0 + tx_ppm * 1.0e-6);
    end
  end

  // Board: lane skew up to five bits plus a sub-bit eye offset, 20 ps jitter unless +eye sets the eye
  longint skew [LANES];
  int     data_jitter [LANES]    = '{default: 20};
  bit     data_two_point [LANES] = '{default: 1'b0};

  lane_delay clock_path (.a(tx_clk), .delay(longint'(500)), .jitter(0), .two_point(1'b0), .z(rx_clk));

  for (genvar lane = 0; lane < LANES; lane++) begin : board
    lane_delay data_path (.a(tx_bits[lane]), .delay(skew[lane]), .jitter(data_jitter[lane]),
                          .two_point(data_two_point[lane]), .z(rx_data[lane]));
  end

  // Eye kinds
  // clean has no jitter on the data lanes. narrow closes the eye to the receive budget's data valid window of
  // 1,300 ps at the pins by moving each data edge exactly 367 ps early or late, and middle to 1,714 ps by 160 ps.
  // +eye sets the kind of every lane and +late_eye that of the late lane, the one with the largest skew of the
  // round, so the late lane's eye moves with it from round to round.
  localparam longint TAP_PS      = 25;
  localparam longint IDDR_WINDOW = 240;

  string eye_kind      = "";
  string late_eye_kind = "";
  string lane_eye [LANES];
  int    late_lane     = -1;

  task automatic set_eye();
    if (!$value$plusargs("eye=%s", eye_kind)) eye_kind = "";
    if (!$value$plusargs("late_eye=%s", late_eye_kind)) late_eye_kind = eye_kind;
    if (eye_jitter(eye_kind) < 0)      fail({"unknown eye ", eye_kind});
    if (eye_jitter(late_eye_kind) < 0) fail({"unknown eye ", late_eye_kind});
    for (int lane = 0; lane < LANES; lane++) set_lane_eye(lane, eye_kind);
  endtask

  function automatic int eye_jitter(input string kind);
    case (kind)
      "":       return 20;
      "clean":  return 0;
      "narrow": return 367;
      "middle": return 160;
      default:  return -1;
    endcase
  endfunction

  task automatic set_lane_eye(input int lane, input string kind);
    data_jitter[lane]    = eye_jitter(kind);
    data_two_point[lane] = kind == "narrow" || kind == "middle";
    lane_eye[lane]       = kind;
  endtask

  function automatic string eye_name(input string kind);
    return kind == "" ? "default" : kind;
  endfunction

  // Longest run that an eye of this jitter allows
  function automatic int eye_taps(input int jitter);
    longint eye_ps;
    eye_ps = UNIT - 2 * longint'(jitter) - IDDR_WINDOW;
    return int'((eye_ps + TAP_PS - 1) / TAP_PS + 1);
  endfunction

  // Widest error-free run of each lane at every eye scan, taken in the cycle after the scan (CENTRE_LOAD). Group 1
  // holds the late lane's runs when +late_eye gives it another kind. A run longer than the lane's own eye allows
  // means that the jitter did not close the eye.
  int    eye_scans = 0;
  int    eye_largest [2][LANES];
  int    eye_smallest [2][LANES];
  int    eye_low;
  int    eye_high;
  int    eye_late;
  int    eye_overruns = 0;
  string eye_overrun  = "";

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      eye_smallest[0][lane] = 128;
      eye_smallest[1][lane] = 128;
    end

  always @(posedge dut.sclk)
    if (dut.align.state.name() == "CENTRE_LOAD") begin
      eye_scans++;
      eye_low  = 128;
      eye_high = 0;
      eye_late = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        int run;
        int group;
        run   = int'(dut.align.best_length[lane]);
        group = lane == late_lane && late_eye_kind != eye_kind ? 1 : 0;
        if (run > eye_largest[group][lane])  eye_largest[group][lane]  = run;
        if (run < eye_smallest[group][lane]) eye_smallest[group][lane] = run;
        if (group == 1) eye_late = run;
        else begin
          if (run < eye_low)  eye_low  = run;
          if (run > eye_high) eye_high = run;
        end
        if (lane_eye[lane] != "" && run > eye_taps(eye_jitter(lane_eye[lane]))) begin
          eye_overruns++;
          if (eye_overrun == "")
            eye_overrun = $sformatf("lane %0d: widest run %0d taps in a %s eye of %0d ps", lane, run, lane_eye[lane],
                                    UNIT - 2 * longint'(eye_jitter(lane_eye[lane])) - IDDR_WINDOW);
        end
      end
    end

  task automatic report_eyes();
    for (int group = 0; group < 2; group++) begin
      string largest;
      string smallest;
      string name;
      int    jitter;
      if (group == 1 && late_eye_kind == eye_kind) break;
      largest  = "";
      smallest = "";
      for (int lane = 0; lane < LANES; lane++) begin
        bit seen;
        seen     = eye_smallest[group][lane] <= eye_largest[group][lane];
        largest  = {largest, seen ? $sformatf(" %0d", eye_largest[group][lane]) : " -"};
        smallest = {smallest, seen ? $sformatf(" %0d", eye_smallest[group][lane]) : " -"};
      end
      name   = group == 1 ? {eye_name(late_eye_kind), " (late lane)"} : eye_name(eye_kind);
      jitter = eye_jitter(group == 1 ? late_eye_kind : eye_kind);
      $display("eye %s, valid window %0d ps, %0d scans: widest run per lane in taps, largest%s, smallest%s", name,
               UNIT - 2 * longint'(jitter), eye_scans, largest, smallest);
    end
    if (eye_overruns > 0) fail($sformatf("%s, %0d runs over their eye", eye_overrun, eye_overruns));
  endtask

  initial
    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = 500 + longint'((lane * 5) % 6) * FRAME / 16 + longint'($urandom % 2000);

  // Skew sets of the deskew cases, lane skews against the forwarded clock in ps, one set per round. A spread must
  // stay under half a frame (16,276 ps). The random sets stop 126 ps (five DELAYF taps) short of it, because two
  // lanes can each be centred a tap off and the bit position near the limit is then a matter of picoseconds.
  localparam longint UNIT        = FRAME / 16;
  localparam longint HALF_FRAME  = FRAME / 2;
  localparam longint RANDOM_LOW  = 14500;
  localparam longint RANDOM_HIGH = HALF_FRAME - 126;

  // The limit case puts every lane at base but one, which is +limit_skew later (the stated skew limit unless
  // set), and steps base over a unit interval in DELAYF taps. The late lane, the forwarded clock's polarity and the
  // far end's start change with the step. +first_step, +last_step and +stride pick the steps, so that a sweep can
  // be split over runs, and +base_offset moves every base off the tap grid.
  localparam longint LIMIT_SKEW  = 16050;
  localparam int     LIMIT_STEPS = 82;

  typedef longint skew_set_t [LANES];
  skew_set_t skew_rounds [$];
  bit        round_inverted [$];
  longint    round_start [$];
  string     round_label [$];

  function automatic skew_set_t spread_evenly(input real spread_units, input longint base);
    skew_set_t set;
    for (int lane = 0; lane < LANES; lane++)
      set[lane] = base + longint'(spread_units * real'(FRAME) / 16.0 * real'(lane) / real'(LANES - 1));
    return set;
  endfunction

  // Every round moves the clock-to-data phase by a quarter of a unit interval, or by one tap in the limit case
  task automatic plan_skews();
    string     name;
    string     path;
    skew_set_t set;
    real       units;
    int        seed;
    case (test)
      "skewset": begin
        if (!$value$plusargs("skews=%s", path) || !$value$plusargs("skew_set=%s", name))
          fail("skewset needs +skews and +skew_set");
        else begin
          int file;
          string found;
          file = $fopen(path, "r");
          if (file == 0) fail({"cannot open ", path});
          while (file != 0 && !$feof(file)) begin
            string line;
            void'($fgets(line, file));
            if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s", found) == 1 && found == name) begin
              int values [12];
              int count;
              count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d", found, values[0], values[1],
                              values[2], values[3], values[4], values[5], values[6], values[7], values[8], values[9],
                              values[10], values[11]);
              if (count < LANES + 1) fail($sformatf("skew set %s has %0d lanes, %0d needed", name, count - 1, LANES));
              for (int lane = 0; lane < LANES; lane++) set[lane] = values[lane];
              for (int round = 0; round < 4; round++) begin
                skew_rounds.push_back(set);
                for (int lane = 0; lane < LANES; lane++) set[lane] += UNIT / 4;
              end
            end
          end
          if (file != 0) $fclose(file);
          if (skew_rounds.size() == 0) fail({"no skew set ", name, " in ", path});
        end
      end
      "skeweven":
        for (int round = 0; round < 4; round++) skew_rounds.push_back(spread_evenly(7.5, round * UNIT / 4));
      "skewlone": begin
        if (!$value$plusargs("late=%f", units)) units = 7.6;
        for (int round = 0; round < 4; round++) begin
          for (int lane = 0; lane < LANES; lane++) set[lane] = round * UNIT / 4;
          set[(5 * round + 3) % LANES] += longint'(units * real'(FRAME) / 16.0);
          skew_rounds.push_back(set);
        end
      end
      "skewrandom": begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int round = 0; round < 4; round++) begin
          longint spread;
          longint base;
          int     first;
          int     last;
          spread = RANDOM_LOW + longint'($urandom % (RANDOM_HIGH - RANDOM_LOW));
          base   = longint'($urandom % UNIT);
          first  = $urandom % LANES;
          last   = (first + 1 + $urandom % (LANES - 1)) % LANES;
          for (int lane = 0; lane < LANES; lane++)
            set[lane] = base + (lane == first ? 0 : lane == last ? spread : longint'($urandom % spread));
          skew_rounds.push_back(set);
        end
      end
      "skewover": skew_rounds.push_back(spread_evenly(mutate ? 6.0 : 8.5, 0));
      "skewlimit": begin
        int first;
        int last;
        int stride;
        int offset;
        longint limit;
        if (!$value$plusargs("limit_skew=%d", limit))   limit = LIMIT_SKEW;
        if (!$value$plusargs("first_step=%d", first))  first = 0;
        if (!$value$plusargs("last_step=%d", last))    last = LIMIT_STEPS - 1;
        if (!$value$plusargs("stride=%d", stride))     stride = 1;
        if (!$value$plusargs("base_offset=%d", offset)) offset = 0;
        if (first < 0 || last >= LIMIT_STEPS || first > last || stride < 1)
          fail($sformatf("steps %0d to %0d by %0d, out of 0 to %0d", first, last, stride, LIMIT_STEPS - 1));
        else
          for (int step = first; step <= last; step += stride) begin
            int     late;
            longint base;
            bit     inverted;
            longint start;
            string  polarity;
            late     = (5 * step + 3) % LANES;
            base     = longint'(step) * TAP_PS + longint'(offset);
            inverted = step / 2 % 2 == 1;
            start    = longint'(7 * step % 24) * FRAME / 24;
            polarity = inverted ? "inverted" : "normal";
            for (int lane = 0; lane < LANES; lane++) set[lane] = base + (lane == late ? limit : 0);
            skew_rounds.push_back(set);
            round_inverted.push_back(inverted);
            round_start.push_back(start);
            round_label.push_back($sformatf("step %0d, base %0d ps, lane %0d late, clock %s, start %0d ps", step, base,
                                            late, polarity, start));
          end
      end
      default: ;
    endcase
    if (mutate && skew_rounds.size() > 1) begin
      skew_rounds = skew_rounds[0:0];
      if (round_label.size() > 1) begin
        round_inverted = round_inverted[0:0];
        round_start    = round_start[0:0];
        round_label    = round_label[0:0];
      end
    end
  endtask

  // The mutated deskew cases move lane 0 by a whole frame, which its training word cannot show and its data must
  task automatic apply_skews(input int round);
    late_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = 500 + skew_rounds[round][lane] + (mutate && test != "skewover" && lane == 0 ? FRAME : 0);
      if (skew_rounds[round][lane] > skew_rounds[round][late_lane]) late_lane = lane;
    end
    for (int lane = 0; lane < LANES; lane++) set_lane_eye(lane, lane == late_lane ? late_eye_kind : eye_kind);
    if (round < round_label.size()) begin
      clock_inverted = round_inverted[round];
      tx_shift       = round_start[round];
    end
    begin
      string text;
      text = "";
      foreach (skew_rounds[round][lane]) text = {text, $sformatf(" %0d", skew_rounds[round][lane])};
      $display("round %0d: lane skews%s ps, spread %0d ps, lane %0d late, eye %s, late lane's %s", round, text,
               spread_of(skew_rounds[round]), late_lane, eye_name(eye_kind), eye_name(late_eye_kind));
    end
  endtask

  function automatic longint spread_of(input skew_set_t set);
    longint low;
    longint high;
    low  = set[0];
    high = set[0];
    foreach (set[lane]) begin
      if (set[lane] < low)  low  = set[lane];
      if (set[lane] > high) high = set[lane];
    end
    return high - low;
  endfunction

  // Host: move the release phase one sample after the measured arrival on a margin alarm
  bit host_release = 1'b1;

  always @(posedge sample_clk)
    if (host_release && alarm[0]) release_phase <= arrival_phase == 2'd2 ? 2'd0 : arrival_phase + 2'd1;

  // Receive checker: data consistency, sequence and latency of every s0 word
  bit     check_data   = 1'b1;
  longint checked      = 0;
  longint latency      = -1;
  longint last_latency = -1;
  longint expect_frame = -1;
  int     expect_slot  = 0;

  always @(posedge sample_clk) begin
    if (sample_rst || !sample_valid) begin
      expect_frame <= -1;
    end else begin
      logic [15:0] in_phase;
      longint n;
      int     slot;
      in_phase = sample_data[31:16];
      slot     = int'(in_phase[1:0]);
      n        = (tx_frame & ~longint'(16'h3FFF)) | longint'(in_phase[15:2]);
      if (n > tx_frame) n -= 16384;
      for (int stream = 0; stream < LANES / 6; stream++)
        if (check_data &&
            sample_data[32*stream +: 32] != {lane_word(n, 6*stream + 2*slot), lane_word(n, 6*stream + 2*slot + 1)})
          fail($sformatf("sample word %h inconsistent", sample_data));
      if (check_data && expect_frame >= 0 && (n != expect_frame || slot != expect_slot))
        fail($sformatf("expected frame %0d slot %0d, got %0d %0d", expect_frame, expect_slot, n, slot));
      expect_frame <= slot == 2 ? n + 1 : n;
      expect_slot  <= slot == 2 ? 0 : slot + 1;
      if (slot == 0) latency <= $time - frame_start[n % 16384];
      checked++;
    end
  end

  // Alarm log
  longint alarm_time [8];
  int     alarm_count [8];

  initial for (int index = 0; index < 8; index++) alarm_time[index] = -1;

  always @(posedge sample_clk)
    for (int index = 0; index < 8; index++)
      if (alarm[index]) begin
        alarm_count[index]++;
        if (alarm_time[index] < 0) alarm_time[index] = $time;
        $display("%0t alarm %0d", $time, index);
      end

  bit ever_aligned = 1'b0;

  // Peak FIFO fill while released, in words
  int peak_fill = 0;

  always @(posedge sample_clk)
    if (dut.state == 3'd3 && dut.trained && int'(6'(dut.buffer.wr_binary - dut.buffer.rd_binary)) > peak_fill)
      peak_fill = int'(6'(dut.buffer.wr_binary - dut.buffer.rd_binary));

  // Late arrival: the receiver sees its first word one sample cycle later than the buffer shows it, as after a
  // retrain whose write lands on the other side of a sample edge
  bit late_arrival = 1'b0;
  bit delayed      = 1'b0;

  always @(negedge sample_clk) begin
    release dut.empty;
    if (dut.state != 3'd1) delayed = 1'b0;
    else if (late_arrival && !delayed && !dut.buffer.rd_empty) begin
      force dut.empty = 1'b1;
      delayed = 1'b1;
    end
  end

  longint aligned_time = -1;

  always @(posedge aligned) begin
    ever_aligned = 1'b1;
    aligned_time = $time;
  end

  always @(aligned)
    $display("%0t aligned %b (arrival %0d, release %0d, link phase %0d, write phase %0d, reference %0d, take %0d)",
             $time, aligned, arrival_phase, release_phase, link_phase, dut.position, dut.reference_position,
             dut.align.take_phase);

  string round_error = "";

  task automatic fail(input string message);
    errors++;
    if (round_error == "") round_error = message;
    $display("%0t ERROR: %s", $time, message);
  endtask

  task automatic wait_aligned(input longint limit_ns);
    longint deadline;
    deadline = $time + limit_ns * 1000;
    while (!aligned && $time < deadline) #(10000);
    if (!aligned) fail($sformatf("not aligned within %0d ns", limit_ns));
  endtask

  task automatic clear_alarms();
    for (int index = 0; index < 8; index++) begin
      alarm_time[index]  = -1;
      alarm_count[index] = 0;
    end
  endtask

  // Latency of the next s0 word after alignment
  task automatic settle_latency(output longint value);
    #(FRAME * 40);
    value = latency;
  endtask

  task automatic expect_alarm(input int index, input longint from, input longint limit_ns, input string name);
    if (alarm_time[index] < 0)
      fail($sformatf("%s alarm not raised", name));
    else if (alarm_time[index] - from > limit_ns * 1000)
      fail($sformatf("%s alarm after %0d ns, limit %0d ns", name, (alarm_time[index] - from) / 1000, limit_ns));
    else
      $display("%s alarm after %0d ns", name, (alarm_time[index] - from) / 1000);
  endtask

  // Each lane sampled near the middle of its bit
  task automatic check_centres();
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d skew %0d ps, tap %0d, delay %0d bits", lane, skew[lane],
               eye_tap[7*lane +: 7], bit_slip[4*lane +: 4]);
    for (int lane = 0; lane < LANES; lane++) begin
      longint centre;
      longint offset;
      centre = skew[lane] + longint'(eye_tap[7*lane +: 7]) * 25 - 500;
      offset = (centre % (FRAME / 16) + FRAME / 16) % (FRAME / 16);
      if (offset < FRAME / 32 - 250 || offset > FRAME / 32 + 250)
        fail($sformatf("lane %0d sampled %0d ps into the bit", lane, offset));
    end
  endtask

  // One round of the skew cases: the set is applied under a link and sample-domain reset (the first one at
  // bring-up), and must align with centred lanes and correct data and keep its latency over a retrain
  task automatic skew_round(input int round, inout longint reference);
    longint value;
    if (round > 0) begin
      soft_reset[0] = 1'b1;
      soft_reset[3] = 1'b1;
      #(200000);
      apply_skews(round);
      soft_reset[3] = 1'b0;
      soft_reset[0] = 1'b0;
      #(1000000);
      wait_aligned(400000);
      if (!aligned) return;
      settle_latency(reference);
    end
    if (!aligned) return;
    #(FRAME * 200);
    check_centres();
    soft_reset[0] = 1'b1;
    #(100000);
    soft_reset[0] = 1'b0;
    #(1000000);
    wait_aligned(400000);
    if (!aligned) return;
    settle_latency(value);
    $display("round %0d: latency %0d ps, after a retrain %0d ps", round, reference, value);
    if (value != reference) fail($sformatf("round %0d: latency %0d ps after a retrain, %0d before", round, value,
                                           reference));
  endtask

  // Tests
  logic [4*LANES-1:0] forced_delay;

  initial begin
    longint reference;
    longint value;
    longint start;
    int     phases [$];
    int     frames;

    if (!$value$plusargs("test=%s", test)) test = "align";
    if ($value$plusargs("frames=%d", frames)) release_frames = 2'(frames);
    mutate = $test$plusargs("mutate");
    $display("test %s%s, %0d lanes, frame offset %0d", test, mutate ? " (mutated)" : "", LANES, release_frames);
    if (test == "align" && mutate) swap_lanes = 1'b1;
    set_eye();
    plan_skews();
    if (late_eye_kind != eye_kind && skew_rounds.size() == 0) fail("+late_eye needs a skew case");

    // Bring-up: the host moves the release after the first margin alarm, except in the bring-up test, which
    // starts from the reset value of the release and watches the alarms first
    if (test == "bringup") host_release = mutate;
    #(3000000);
    if (skew_rounds.size() > 0) apply_skews(0);
    host_rst_n = 1'b1;
    if (test == "bringup") begin
      start = $time;
      while (alarm_count[0] < 3 && $time < start + 2000000000) #(100000);
      if (alarm_count[0] < 3) fail($sformatf("%0d margin alarms at the reset value of the release", alarm_count[0]));
      if (ever_aligned || checked > 0) fail("a sample was released before the host set the release");
      release_phase = arrival_phase == 2'd2 ? 2'd0 : arrival_phase + 2'd1;
    end
    if (test != "skewover") begin
      wait_aligned(400000);
      settle_latency(reference);
      $display("latency %0d ps = %0.2f samples (arrival %0d, release %0d)", reference,
               real'(reference) * 3.0 / real'(FRAME), arrival_phase, release_phase);
      clear_alarms();
    end

    case (test)
      "align": begin
        #(FRAME * 200);
        check_centres();
      end

      // Lane skews up to just under half a frame, a few sets in rounds with a sample-domain reset between them
      // so that each set starts without a reference. Each set must align, carry correct data and keep its latency
      // over a retrain.
      "skewset", "skeweven", "skewlone", "skewrandom", "skewlimit": begin
        int failed;
        failed = 0;
        for (int round = 0; round < skew_rounds.size(); round++) begin
          int errors_before;
          errors_before = round == 0 ? 0 : errors;
          if (round > 0) round_error = "";
          skew_round(round, reference);
          if (errors != errors_before) failed++;
          $display("round %0d%s, eye %0d to %0d taps%s: %s", round,
                   round < round_label.size() ? {", ", round_label[round]} : "", eye_low, eye_high,
                   eye_late < 0 ? "" : $sformatf(", late lane %0d taps", eye_late),
                   errors == errors_before ? "pass" : {"FAIL, ", round_error});
        end
        $display("%0d of %0d rounds failed", failed, skew_rounds.size());
      end

      // A spread over half a frame has no deskew start, so every training fails with the alignment alarm and
      // nothing is released
      "skewover": begin
        start = $time;
        while ($time < start + 400000000) #(100000);
        if (alarm_count[7] < 2) fail($sformatf("%0d alignment failures at a spread of %0d ps", alarm_count[7],
                                               spread_of(skew_rounds[0])));
        if (ever_aligned || checked > 0)
          fail($sformatf("aligned at a spread of %0d ps, %0d sample words released", spread_of(skew_rounds[0]),
                         checked));
      end

      "resets": begin
        host_release = 1'b0;
        for (int round = 0; round < 8; round++) begin
          if (round % 4 == 3) begin
            soft_reset[3] = 1'b1;
            #(200000);
            soft_reset[3] = 1'b0;
          end else begin
            soft_reset[0] = 1'b1;
            #(100000);
            soft_reset[0] = 1'b0;
          end
          if (mutate && round == 2) phase_rotation++;
          #(1000000);
          wait_aligned(400000);
          settle_latency(value);
          phases.push_back(int'(link_phase));
          $display("reset %0d: latency %0d ps, link phase %0d", round, value, link_phase);
          if (value != reference) fail($sformatf("latency %0d ps differs from %0d ps", value, reference));
        end
        phases.sort();
        if (phases[phases.size()-1] - phases[0] < 2 && !mutate)
          fail("CLKDIVF started on one edge only");
      end

      "gap": begin
        start     = $time;
        gap_from  = mutate ? -1 : start;
        gap_until = mutate ? -1 : start + 500000;
        #(300000);
        expect_alarm(6, start, 350, "clock loss");
        if (aligned) fail("still aligned 300 ns into the gap");
        #(1000000);
        wait_aligned(400000);
        settle_latency(value);
        if (value != reference) fail($sformatf("latency %0d ps after the gap, %0d before", value, reference));
      end

      // One eclk either way at the pins: the frame phase alarm, then a retrain with no host that releases at the
      // reference's timing, so the latency from the moved input changes by exactly the move
      "slip", "slipearly": begin
        longint move;
        host_release = 1'b0;
        move  = test == "slip" ? ECLK_PS : -ECLK_PS;
        start = $time;
        check_data = 1'b0;
        if (!mutate) tx_shift += move;
        #(2000000);
        expect_alarm(4, start, 1000, "frame phase");
        check_data = 1'b1;
        wait_aligned(4000000);
        settle_latency(value);
        $display("latency %0d ps after a move of %0d ps (arrival %0d, write phase %0d, reference %0d)", value, move,
                 arrival_phase, dut.position, dut.reference_position);
        if (value != reference - move)
          fail($sformatf("latency %0d ps after the slip, expected %0d ps", value, reference - move));
        if (alarm_count[0] > 0 || alarm_count[1] > 0) fail("margin or arrival alarm after the slip");
      end

      // The input moves in 1 ns steps up to 12 ns later and earlier, with a link reset at each step. A training
      // whose write phase lies within six VCO periods of the reference must run at the reference's output timing,
      // and any other must raise the arrival alarm and stay down.
      "window": begin
        int  accepted;
        int  refused_late;
        int  refused_early;
        int  crossed;
        logic [1:0] edge_released;
        logic [1:0] edge_refused;
        host_release = 1'b0;
        edge_released = '0;
        edge_refused  = '0;
        accepted = 0;
        refused_late = 0;
        refused_early = 0;
        crossed = 0;
        for (int step = 0; step < 25; step++) begin
          longint move;
          int     shift;
          bit     in_window;
          move = step < 24 ? longint'(step < 12 ? step + 1 : 11 - step) * 1000 : 0;
          clear_alarms();
          soft_reset[0] = 1'b1;
          #(100000);
          if (!mutate) tx_shift = move;
          soft_reset[0] = 1'b0;
          start = $time;
          while (!aligned && alarm_time[1] < 0 && $time < start + 200000000) #(100000);
          if (!aligned && alarm_time[1] < 0) begin
            fail($sformatf("move %0d ps: neither aligned nor an arrival alarm", move));
            continue;
          end
          shift  = (int'(dut.position) - int'(dut.reference_position) + 36) % 24 - 12;
          in_window = shift >= -6 && shift <= 6;
          if (aligned) begin
            settle_latency(value);
            accepted++;
            if (int'(arrival_phase) != (int'(dut.reference_release) + 2) % 3) crossed++;
          end else begin
            #(100000000);
            if (move > 0) refused_late++;
            else          refused_early++;
          end
          $display("move %0d ps: write phase %0d against %0d (%0d VCO periods), arrival %0d, %s, latency %0d ps", move,
                   dut.position, dut.reference_position, shift, arrival_phase, aligned ? "released" : "refused",
                   aligned ? value : -1);
          if (aligned && (shift == 6 || shift == -6)) edge_released[shift > 0] = 1'b1;
          if (!aligned && (shift == 7 || shift == -7)) edge_refused[shift > 0] = 1'b1;
          if (aligned != in_window)
            fail($sformatf("move %0d ps: %s at %0d VCO periods", move, aligned ? "released" : "refused", shift));
          if (aligned && value != reference - move)
            fail($sformatf("move %0d ps: latency %0d ps, expected %0d ps", move, value, reference - move));
          if (!aligned && alarm_count[1] < 2)
            fail($sformatf("move %0d ps: %0d arrival alarms while refused", move, alarm_count[1]));
          if (alarm_count[0] > 0 || alarm_count[2] > 0)
            fail($sformatf("move %0d ps: margin or slip alarm", move));
        end
        $display("%0d released (%0d on another arrival phase), %0d refused late, %0d refused early, %s %0d words",
                 accepted, crossed, refused_late, refused_early, "FIFO fill at most", peak_fill);
        if (crossed == 0) fail("no release on another arrival phase than the reference");
        if (refused_late == 0 || refused_early == 0) fail("no refusal on one side");
        if (!(&edge_released) || !(&edge_refused))
          fail($sformatf("margin edges not all seen: released at -6 %b, +6 %b, refused at -7 %b, +7 %b",
                         edge_released[0], edge_released[1], edge_refused[0], edge_refused[1]));
      end

      "stuck": begin
        start = $time;
        check_data = 1'b0;
        if (!mutate) stuck_lane = 3;
        #(2000000);
        expect_alarm(3, start, 16 * 33 + 200, "lane inactivity");
        if (aligned && !mutate) fail("aligned with a stuck lane");
      end

      "ppm": begin
        start = $time;
        check_data = 1'b0;
        if (!mutate) tx_ppm = 2000.0;
        #(30000000);
        expect_alarm(2, start, 30000, "slip");
      end

      "frameslip": begin
        start = $time;
        if (!mutate) tx_shift += FRAME;
        #(2000000);
        expect_alarm(2, start, 1000, "slip");
      end

      "training": begin
        start = $time;
        if (!mutate) force_training = 2;
        #(2000000);
        expect_alarm(5, start, 1000, "training");
      end

      // The receiver cannot be made to land a frame later from the pins, so lane 0's depth is forced half a
      // frame off for one training, as a pipeline a frame longer would show it
      "depth": begin
        host_release = 1'b0;
        forced_delay = dut.align.lane_delay ^ (4*LANES)'(8);
        if (!mutate) force dut.align.lane_delay = forced_delay;
        start = $time;
        soft_reset[0] = 1'b1;
        #(100000);
        soft_reset[0] = 1'b0;
        while (alarm_time[1] < 0 && $time < start + 2000000000) #(100000);
        expect_alarm(1, start, 2000000, "arrival");
        if (aligned) fail("aligned at a moved depth");
        release dut.align.lane_delay;
        wait_aligned(4000000);
        settle_latency(value);
        if (value != reference) fail($sformatf("latency %0d ps after the depth alarm, %0d before", value, reference));
      end

      "bringup": ;

      // The first word seen one sample late after a retrain, as when the write lands on the other side of a
      // sample edge: released at the reference's timing, so the latency does not move
      "late": begin
        logic [1:0] first_phase;
        host_release = 1'b0;
        first_phase = arrival_phase;
        late_arrival = !mutate;
        soft_reset[0] = 1'b1;
        #(100000);
        soft_reset[0] = 1'b0;
        #(1000000);
        wait_aligned(4000000);
        settle_latency(value);
        late_arrival = 1'b0;
        $display("arrival %0d, before %0d, latency %0d ps", arrival_phase, first_phase, value);
        if (arrival_phase != (first_phase == 2'd2 ? 2'd0 : first_phase + 2'd1)) fail("arrival not one sample later");
        if (value != reference) fail($sformatf("latency %0d ps after the late arrival, %0d before", value, reference));
        if (alarm_count[0] > 0 || alarm_count[1] > 0) fail("margin or arrival alarm");
      end

      // A far end that sends data as soon as the link domain has trained, with the sample side seeing trained only
      // once the first word is in the FIFO: the word shows in the first cycle the read side can see it, which
      // must raise the arrival alarm rather than be released
      "untimed": begin
        host_release = 1'b0;
        early_data = 1'b1;
        soft_reset[0] = 1'b1;
        #(100000);
        if (!mutate) force dut.trained_seen = 1'b0;
        soft_reset[0] = 1'b0;
        start = $time;
        while (dut.buffer.wr_binary == '0 && $time < start + 200000000) #(1000);
        #(20000);
        release dut.trained_seen;
        #(1000000);
        expect_alarm(1, start, 200000, "arrival");
        if (alarm_count[0] > 0) fail("margin alarm for an untimed arrival");
        if (aligned_time > start) fail("the untimed arrival was released");
        early_data = 1'b0;
        wait_aligned(4000000);
        settle_latency(value);
        if (value != reference) fail($sformatf("latency %0d ps after the arrival alarm, %0d before", value, reference));
      end

      // With a reference, a release written at the arrival phase is not used and a retrain runs at the reference's
      // latency. A sample-domain reset clears the reference, and the same setting then raises the margin alarm.
      "margin": begin
        host_release  = 1'b0;
        release_phase = mutate ? release_phase : arrival_phase;
        soft_reset[0] = 1'b1;
        #(100000);
        soft_reset[0] = 1'b0;
        #(1000000);
        wait_aligned(4000000);
        settle_latency(value);
        if (value != reference) fail($sformatf("latency %0d ps after a release write, %0d before", value, reference));
        if (alarm_count[0] > 0) fail("margin alarm with a reference");
        soft_reset[3] = 1'b1;
        #(200000);
        soft_reset[3] = 1'b0;
        start = $time;
        while (alarm_time[0] < 0 && $time < start + 300000000) #(100000);
        expect_alarm(0, start, 300000, "margin");
        if (aligned) fail("aligned at a release on the arrival phase");
      end

      default: fail({"unknown test ", test});
    endcase

    report_eyes();
    $display("checked %0d sample words", checked);
    if (checked < 100 && test != "skewover") fail("too few sample words checked");
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
