// Register-bus waits of the control processor at dpd_top, in ctrl_clk cycles by address, for tb/fw/slot_budget.py
module bus_waits;

  int unsigned accesses [int];
  int unsigned shortest [int];
  int unsigned longest [int];
  longint unsigned total [int];
  int unsigned shared = 0;
  int unsigned cycles = 0;
  bit          active = 0;
  bit          host_seen;
  int          key;

  // Cycles are counted as tb/fw counts them: every rising edge that samples bus_valid, the one with bus_done
  // included. An access that met a host access at the arbiter is counted apart, because the host's traffic
  // belongs to this testbench and not to the slot.
  always @(posedge tb_top.dut.processor.clk)
    if (tb_top.dut.processor.rst) begin
      active = 0;
    end else if (tb_top.dut.processor.bus_valid) begin
      if (!active) begin
        key = tb_top.dut.processor.bus_addr[23:20] != 4'h0 ? int'({tb_top.dut.processor.bus_addr[23:16], 16'h0000})
                                                            : int'({tb_top.dut.processor.bus_addr[23:2], 2'b00});
        key |= int'(tb_top.dut.processor.bus_write) << 24;
        host_seen = 0;
        cycles = 0;
        active = 1;
      end
      cycles++;
      if (tb_top.dut.host_valid) host_seen = 1;
      if (tb_top.dut.processor.bus_done) begin
        active = 0;
        if (host_seen) begin
          shared++;
        end else if (!accesses.exists(key)) begin
          accesses[key] = 1;
          shortest[key] = cycles;
          longest[key] = cycles;
          total[key] = cycles;
        end else begin
          accesses[key]++;
          total[key] += cycles;
          if (cycles < shortest[key]) shortest[key] = cycles;
          if (cycles > longest[key]) longest[key] = cycles;
        end
      end
    end

  final begin
    foreach (accesses[k])
      $display("bus_wait %s %06h accesses %0d shortest %0d longest %0d total %0d", k >> 24 ? "write" : "read",
               k & 24'hFFFFFF, accesses[k], shortest[k], longest[k], total[k]);
    $display("bus_wait shared %0d", shared);
  end

endmodule

bind tb_top bus_waits bus_waits_monitor ();
