// Closed loop with the firmware on the control processor, included in tb_top

  localparam logic [23:0] REG_CPU_CONTROL = 24'h000020;
  localparam logic [23:0] REG_CPU_STATUS  = 24'h000024;
  localparam logic [23:0] REG_CPU_PC      = 24'h000028;
  localparam logic [23:0] REG_FIRMWARE_CONFIG = 24'h00002C;
  localparam logic [23:0] REG_METER       = 24'h000410;
  localparam logic [23:0] REG_METER_SUMS  = 24'h160000;
  localparam logic [23:0] REG_SOLVER      = 24'h000330;
  localparam logic [23:0] REG_ALIGN       = 24'h000700;
  localparam logic [23:0] REG_FW_STATUS   = 24'h000A00;
  localparam logic [23:0] REG_FW_GLOBAL   = 24'h000A80;
  localparam logic [23:0] REG_COEFFICIENT = 24'h120000;
  localparam logic [23:0] REG_TABLE_READ  = 24'h140000;

  int  loop_slots = 1;
  int  loop_events = 0;
  int  loop_captures = 0;
  bit  loop_running = 0;
  real loop_start_ps = 0.0;

`ifndef LOOPBACK
  // Capture shadow, written from the buffers' write port, so that each capture is dumped whole when it ends
  // however soon the firmware reuses its half.
  logic [67:0] capture_shadow [16384];

  always @(posedge dut.sample_clk)
    if (dut.buffers.x_group[0].group_write)
      capture_shadow[dut.buffers.x_group[0].group_address] = {
        dut.buffers.memory_y, dut.buffers.x_group[7].group_x, dut.buffers.x_group[6].group_x,
        dut.buffers.x_group[5].group_x, dut.buffers.x_group[4].group_x, dut.buffers.x_group[3].group_x,
        dut.buffers.x_group[2].group_x, dut.buffers.x_group[1].group_x, dut.buffers.x_group[0].group_x};

  task automatic loop_note(input string line);
    if (loop_events != 0) begin
      $fdisplay(loop_events, "%0.3f %s", ($realtime - loop_start_ps) / 1.0e6, line);
      $fflush(loop_events);
    end
  endtask

  task automatic dump_capture(input bit half, input bit antenna);
    string path = $sformatf("%s/loop_capture_%0d.txt", run_dir, loop_captures);
    int file = $fopen(path, "w");
    for (int n = 0; n < 8192; n++) begin
      logic [67:0] word = capture_shadow[{half, 13'(n)}];
      $fdisplay(file, "%h %h", word[31:0], word[67:32]);
    end
    $fclose(file);
    loop_note($sformatf("capture %0d antenna %0d half %0d done", loop_captures, antenna, half));
    loop_captures++;
  endtask

  // adaptation-domain events, in the order the firmware makes them
  always @(posedge dut.adapt_clk)
    if (loop_running) begin
      if (dut.capture_done) dump_capture(dut.adapt_registers.capture_half, dut.sample_obs_select);
      if (dut.capture_failed)
        loop_note($sformatf("capture failed antenna %0d cause %0d", dut.sample_obs_select, dut.capture_end_cause));
      if (dut.covariance_start)
        loop_note($sformatf("array start mode %0d half %0d antenna %0d", dut.covariance_mode, dut.covariance_half,
                            dut.adapt_registers.covariance_antenna));
      if (dut.covariance_done) loop_note($sformatf("array done cycles %0d", dut.covariance_cycles));
      if (dut.solver_start)
        loop_note($sformatf("solver start antenna %0d lambda %0d shift %0d bank %0d", dut.solver_antenna,
                            dut.solver_lambda_log2, dut.solver_step_shift, dut.solver_active_bank));
      if (dut.solver_done)
        loop_note($sformatf("solver done flag %0d unknown %0d cycles %0d", dut.solver_flag, dut.solver_flag_unknown,
                            dut.solver_cycles));
      if (dut.generator_start) loop_note($sformatf("generator start antenna %0d", dut.generator_antenna));
      if (dut.generator_done) loop_note("generator done");
      if (dut.adapt_registers.swap != 2'b00) loop_note($sformatf("swap %b", dut.adapt_registers.swap));
      if (dut.adapt_registers.accepted_write)
        loop_note($sformatf("accepted %b", dut.adapt_registers.bus_wdata[1:0]));
    end

  // The firmware ends a slot by writing its slot count, which marks the captures that belong to the slot
  always @(posedge dut.ctrl_clk)
    if (loop_running && dut.bus_valid && dut.bus_done && dut.bus_write && dut.bus_addr == REG_FW_GLOBAL + 24'h4)
      loop_note($sformatf("slot %0d ended", dut.bus_wdata));

  // one gain table entry, read straight from the actuator's table memory
  function automatic logic [35:0] table_entry(input int antenna, input int branch, input int address);
    case ({antenna[0], branch[2:0]})
      4'd0:  return dut.antennas[0].gmp.branch[0].lane.gain_table[address];
      4'd1:  return dut.antennas[0].gmp.branch[1].lane.gain_table[address];
      4'd2:  return dut.antennas[0].gmp.branch[2].lane.gain_table[address];
      4'd3:  return dut.antennas[0].gmp.branch[3].lane.gain_table[address];
      4'd4:  return dut.antennas[0].gmp.branch[4].lane.gain_table[address];
      4'd5:  return dut.antennas[0].gmp.branch[5].lane.gain_table[address];
      4'd6:  return dut.antennas[0].gmp.branch[6].lane.gain_table[address];
      4'd7:  return dut.antennas[0].gmp.branch[7].lane.gain_table[address];
      4'd8:  return dut.antennas[1].gmp.branch[0].lane.gain_table[address];
      4'd9:  return dut.antennas[1].gmp.branch[1].lane.gain_table[address];
      4'd10: return dut.antennas[1].gmp.branch[2].lane.gain_table[address];
      4'd11: return dut.antennas[1].gmp.branch[3].lane.gain_table[address];
      4'd12: return dut.antennas[1].gmp.branch[4].lane.gain_table[address];
      4'd13: return dut.antennas[1].gmp.branch[5].lane.gain_table[address];
      4'd14: return dut.antennas[1].gmp.branch[6].lane.gain_table[address];
      default: return dut.antennas[1].gmp.branch[7].lane.gain_table[address];
    endcase
  endfunction

  // TABLE_READ's GI and GQ words against a table entry; +corrupt=tables flips bit 0 of the expected GQ
  function automatic bit entry_differs(input logic [31:0] gi, input logic [31:0] gq, input logic [35:0] want);
    logic [17:0] want_q = want[17:0] ^ 18'(corrupted("tables"));
    return gi !== 32'(signed'(want[35:18])) || gq !== 32'(signed'(want_q));
  endfunction

  // Full readback over the host port (+full_readback). Every bank that a slot wrote is read whole over TABLE_READ
  // beside the running loop and compared with the copy of the table memories taken when the slot was reported, and
  // with +initial_readback also the four banks the loop starts from. An antenna's next write goes to its other
  // bank, so a bank written in one slot is not written again for three slots, while one bank takes about 13 ms at
  // the host port's rate. The reader yields to the host's other accesses after every block of 16 entries, waits
  // while the table generator runs, and reads a block again if the adaptation registers refused any read during it.
  typedef struct {
    int     slot;
    int     antenna;
    int     bank;
    longint writes;
  } readback_job_t;

  bit  full_readback = 0;
  bit  initial_readback = 0;
  bit  dump_active = 0;
  bit  reader_active = 0;
  int  readback_queued = 0;
  int  readback_done = 0;
  readback_job_t readback_jobs [$];
  longint bank_writes [2][2] = '{'{0, 0}, '{0, 0}};
  longint writes_seen [2][2] = '{'{0, 0}, '{0, 0}};
  longint refusals = 0;
  logic [35:0] table_copy [2][2][8][512];

  // table memory writes per antenna and bank, and refused reads of the adaptation registers
  always @(posedge dut.adapt_clk) begin
    if (dut.antennas[0].gmp.write_enable) bank_writes[0][dut.antennas[0].gmp.write_address[9]]++;
    if (dut.antennas[1].gmp.write_enable) bank_writes[1][dut.antennas[1].gmp.write_address[9]]++;
    if (dut.adapt_registers.readback_refused_event) refusals++;
  end

  initial forever begin
    readback_job_t job;
    int  differ;
    int  again;
    real started;
    wait (readback_jobs.size() != 0);
    reader_active = 1;
    job = readback_jobs.pop_front();
    differ = 0;
    again = 0;
    started = $realtime;
    for (int first = 0; first < 4096; first += 16) begin
      logic [31:0] words [$];
      longint refused_before;
      bit refused;
      do begin
        wait (!dump_active && !dut.generator_busy);
        refused_before = refusals;
        host.read_burst(REG_TABLE_READ + 24'(8 * (8192 * job.antenna + 4096 * job.bank + first)), 32, words);
        refused = refusals != refused_before;
        if (refused) again++;
      end while (refused && again < 256);
      for (int k = 0; k < 16; k++)
        if (entry_differs(words[2 * k], words[2 * k + 1],
                          table_copy[job.antenna][job.bank][(first + k) / 512][(first + k) % 512]))
          differ++;
      #1000;
    end
    check(differ == 0 && again < 256 && bank_writes[job.antenna][job.bank] == job.writes,
          $sformatf("loop_bank_readback_%0d_a%0d_b%0d", job.slot, job.antenna, job.bank),
          $sformatf("4096 entries of antenna %0d bank %0d read over the host port in %s against the table memories at the end of slot %0d: %0d differ, %0d blocks read again after a refusal, %0d writes to the bank during the read",
                    job.antenna, job.bank, ns($realtime - started), job.slot, differ, again,
                    bank_writes[job.antenna][job.bank] - job.writes));
    loop_note($sformatf("bank readback slot %0d antenna %0d bank %0d done", job.slot, job.antenna, job.bank));
    readback_done++;
    reader_active = 0;
  end

  // State after a slot: firmware status, banks, aligner settings and coefficients over the host port, tables
  // from the actuators
  task automatic dump_state(input int slot);
    string path = $sformatf("%s/loop_state_%0d.txt", run_dir, slot);
    int file = $fopen(path, "w");
    logic [31:0] value;
    logic [31:0] words [$];
    dump_active = 1;
    reg_read(REG_BANK, value);
    $fdisplay(file, "bank %h", value);
    reg_read(REG_ACCEPTED, value);
    $fdisplay(file, "accepted %h", value);
    reg_read(REG_FIRMWARE_CONFIG, value);
    $fdisplay(file, "config %h", value);

    // meter: METER_CONTROL, METER_STATUS, then Se low, Se high and count of bins 0 to 15 of banks 0 and 1
    $fwrite(file, "meter");
    reg_read(REG_METER, value);
    $fwrite(file, " %h", value);
    reg_read(REG_METER + 24'h4, value);
    $fwrite(file, " %h", value);
    for (int bank = 0; bank < 2; bank++)
      for (int bin = 0; bin < 16; bin++) begin
        read_block(REG_METER_SUMS + 24'(256 * bank + 16 * bin), 3, words);
        $fwrite(file, " %h %h %h", words[0], words[1], words[2]);
      end
    $fdisplay(file, "");
    for (int antenna = 0; antenna < 2; antenna++) begin
      read_block(REG_FW_STATUS + 24'(64 * antenna), 16, words);
      $fwrite(file, "status %0d", antenna);
      foreach (words[w]) $fwrite(file, " %h", words[w]);
      $fdisplay(file, "");
      read_block(REG_ALIGN + 24'(16 * antenna), 3, words);
      $fdisplay(file, "align %0d %h %h %h", antenna, words[0], words[1], words[2]);
      for (int bank = 0; bank < 2; bank++) begin
        read_block(REG_COEFFICIENT + 24'(1024 * antenna + 512 * bank), 80, words);
        $fwrite(file, "coefficients %0d %0d", antenna, bank);
        foreach (words[w]) $fwrite(file, " %h", words[w]);
        $fdisplay(file, "");
      end
    end
    for (int antenna = 0; antenna < 2; antenna++)
      for (int branch = 0; branch < 8; branch++) begin
        $fwrite(file, "table %0d %0d", antenna, branch);
        for (int address = 0; address < 1024; address++) begin
          table_copy[antenna][address / 512][branch][address % 512] = table_entry(antenna, branch, address);
          $fwrite(file, " %h", table_copy[antenna][address / 512][branch][address % 512]);
        end
        $fdisplay(file, "");
      end
    $fclose(file);
    table_readback(slot);
    // banks to read whole: at the start the four the loop starts from (bank 1 first, which each antenna writes
    // first), then each bank written since the last report
    for (int bank = 1; bank >= 0; bank--)
      for (int antenna = 0; antenna < 2; antenna++)
        if (full_readback && (slot == 0 ? initial_readback : bank_writes[antenna][bank] != writes_seen[antenna][bank]))
          begin
          readback_job_t job;
          job.slot = slot;
          job.antenna = antenna;
          job.bank = bank;
          job.writes = bank_writes[antenna][bank];
          readback_jobs.push_back(job);
          readback_queued++;
        end
    writes_seen = bank_writes;
    dump_active = 0;
  endtask

  // Tables over the host port against the copy above: the first and last eight entries of every branch and bank,
  // and every entry in a long run
  task automatic table_readback(input int slot);
    int compared = 0;
    int differ = 0;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int bank = 0; bank < 2; bank++)
        for (int branch = 0; branch < 8; branch++)
          for (int first = 0; first < 512; first += long_run ? 8 : 504) begin
            logic [31:0] words [$];
            int entry = antenna * 8192 + bank * 4096 + branch * 512 + first;
            read_block(REG_TABLE_READ + 24'(8 * entry), 16, words);
            for (int k = 0; k < 8; k++) begin
              compared++;
              if (entry_differs(words[2 * k], words[2 * k + 1], table_entry(antenna, branch, bank * 512 + first + k)))
                differ++;
            end
          end
    check(differ == 0, $sformatf("loop_table_readback_%0d", slot),
          $sformatf("%0d table entries read over the host port against the table memories, %0d differ", compared,
                    differ));
  endtask

  // Firmware-driven run: the host only releases the processor and then watches
  task automatic test_adapt();
    logic [31:0] value;
    logic [31:0] slots_done;
    int   dumped = 0;
    int   polls = 0;
    real  deadline;
    bit   ok;
    string alignment;
    real  cpu_delay_us = 0.0;
    void'($value$plusargs("slots=%d", loop_slots));
    // +cpu_delay_us=N: the host releases the processor N us later, after the DAC link's start-up training
    void'($value$plusargs("cpu_delay_us=%f", cpu_delay_us));
    full_readback = $test$plusargs("full_readback");
    initial_readback = $test$plusargs("initial_readback");

    // +alignment=FILE: the host writes ALIGN_* of both antennas from lines "antenna delay_word gain_i gain_q"
    // (hex words) and sets FW_CONFIG.aligner_given, so the first slots make no estimate
    if ($value$plusargs("alignment=%s", alignment)) begin
      int file = $fopen(alignment, "r");
      int antenna, lines = 0;
      logic [31:0] delay_word, gain_i, gain_q;
      check(file != 0, "alignment_file", $sformatf("%s opened", alignment));
      if (file != 0) begin
        while ($fscanf(file, "%d %h %h %h", antenna, delay_word, gain_i, gain_q) == 4) begin
          reg_write(REG_ALIGN + 24'(16 * antenna), delay_word);
          reg_write(REG_ALIGN + 24'(16 * antenna + 4), gain_i);
          reg_write(REG_ALIGN + 24'(16 * antenna + 8), gain_q);
          lines++;
        end
        $fclose(file);
        check(lines == 2, "alignment_file", $sformatf("%0d settings in %s, one per antenna wanted", lines, alignment));
        reg_write(REG_FIRMWARE_CONFIG, 32'h1);
      end
    end

    if (cpu_delay_us > 0.0) begin
      wait_us(cpu_delay_us);
      $display("processor released at %0.3f us, %0.1f us late", $realtime / 1.0e6, cpu_delay_us);
    end
    loop_events = $fopen($sformatf("%s/loop_events.txt", run_dir), "w");
    loop_start_ps = $realtime;
    loop_running = 1;
    reg_write(REG_CPU_CONTROL, 32'h1);
    poll(REG_CPU_STATUS, 32'h3, 32'h1, 20.0, ok);
    check(ok, "cpu_running", "CPU_STATUS shows the processor running after CPU_CONTROL.run");
    dump_state(0);
    deadline = $realtime + (30.0e3 + 21.0e3 * loop_slots) * 1.0e6;
    while (dumped < loop_slots && $realtime < deadline) begin
      wait_us(200.0);
      reg_read(REG_CPU_STATUS, value);
      if (value[1]) begin
        reg_read(REG_CPU_PC, value);
        check(0, "cpu_halted", $sformatf("processor halted at pc %h", value));
        break;
      end
      reg_read(REG_FW_GLOBAL + 24'h4, slots_done);
      if (++polls % 5 == 0) begin
        logic [31:0] words [$];
        logic [31:0] pc, capture_status, array_status, control_word;
        reg_read(REG_FW_GLOBAL + 24'h8, value);
        reg_read(REG_CPU_PC, pc);
        reg_read(REG_CAPTURE_STAT, capture_status);
        reg_read(REG_COV_STATUS, array_status);
        reg_read(REG_CONTROL, control_word);
        read_block(REG_FW_GLOBAL + 24'h40, 16, words);
        loop_note($sformatf("poll: bring-up state %0d, %0d slots, pc %h, CAPTURE_STATUS %h, COV_STATUS %h, CONTROL %h, events %p",
                            value[7:0], slots_done, pc, capture_status, array_status, control_word, words));
        loop_note($sformatf("solver: run %0d busy %0d reader %0d outstanding %0d cycles %0d unknowns %0d",
                            dut.damped_solver.run, dut.damped_solver.busy, dut.damped_solver.reader_active,
                            dut.damped_solver.outstanding, dut.damped_solver.run_cycles,
                            dut.damped_solver.unknowns));
      end
      while (dumped < int'(slots_done) && dumped < loop_slots) begin
        dumped++;
        loop_note($sformatf("slot %0d reported", dumped));
        dump_state(dumped);
      end
    end
    loop_running = 0;
    $fclose(loop_events);
    loop_events = 0;
    check(dumped == loop_slots, "adapt_slots", $sformatf("%0d of %0d slots reported by the firmware in %s", dumped,
          loop_slots, ns($realtime - loop_start_ps)));
    reg_read(REG_FW_GLOBAL, value);
    check(value == firmware_version_expected, "fw_version", $sformatf("firmware version word reads %h", value));
    // the reader's last banks, with the loop still running beside it
    if (full_readback) begin
      real drain_limit = $realtime + 60.0e3 * 1.0e6;
      while ((readback_jobs.size() != 0 || reader_active) && $realtime < drain_limit) wait_us(100.0);
      check(readback_done == readback_queued && readback_done > 0, "loop_full_readback",
            $sformatf("%0d of %0d banks read whole over the host port, the last done %s after the processor's release",
                      readback_done, readback_queued, ns($realtime - loop_start_ps)));
    end
  endtask
`endif

  // Pins out of reset with traffic running; the firmware does the rest of the bring-up
  task automatic start_firmware(output bit ok);
    string traffic;
    pa[0] = tb_pa_create(pa_model[0], longint'(seed) * 2);
    pa[1] = tb_pa_create(pa_model[1], longint'(seed) * 2 + 1);
    load_vectors();
    // plusarg traffic=NAME replaces the traffic block with stim_NAME_k.hex
    if ($value$plusargs("traffic=%s", traffic)) load_stimulus(TRAFFIC, traffic);
    apply_corruptions();
    start_traffic(TRAFFIC);
    rst_n = 1'b0;
    bb_on = 1;
    wait_us(1.0);
    rst_n = 1'b1;
    poll(REG_STATUS, 32'h1 << ST_PLL_LOCK, 32'h1 << ST_PLL_LOCK, 50.0, ok);
    check(ok, "pll_lock", "PLL lock seen in STATUS");
  endtask
