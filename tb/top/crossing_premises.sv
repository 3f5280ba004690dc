// Premises of the argued crossing classes train-request, hold-ack and dac-training-status, checked on every edge
module crossing_premises;

  localparam logic [1:0] Muted   = 2'd0;
  localparam logic [1:0] Holding = 2'd1;
  localparam logic [1:0] Running = 2'd2;
  // HOLD_CYCLES of the protection in dpd_top, 100 us of sample_clk; Verilator takes no hierarchical parameter
  localparam int         HoldCycles = 9216;

  // Every flop is read at the falling edge of its own clock, so that two reads in a row give its value before
  // and after one rising edge. The control-domain checks take the PA state from the last sample-domain read,
  // because the ctrl_clk falling edge can coincide with a sample_clk rising edge.
  string corrupt = "";

  function automatic bit planted(string name);
    string list = {",", corrupt, ","};
    string key = {",", name, ","};
    for (int k = 0; k + key.len() <= list.len(); k++)
      if (list.substr(k, k + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // planted faults
  // +corrupt=premise_ack acknowledges every TX hold at once, so tx_released rises with the PA enables still on.
  // The others are deposits made just before a read, which the design sees as the result of the last rising edge:
  // premise_enable sets the PA enables early in Holding, premise_state moves the state from Running to Holding as
  // tx_hold_sync rises with the PA enables kept on, premise_order holds training_seen low until the edge on which
  // the link's hold falls, and premise_retrain raises the hold as a training ends and hides the new training.
  bit enable_planted = 0, state_planted = 0, order_planted = 0;
  int unsigned retrain_step = 0;
  int unsigned running_on = 0;

  initial begin
    void'($value$plusargs("corrupt=%s", corrupt));
    if (planted("premise_ack")) force tb_top.dut.status_tx_hold_ack = 1'b1;
  end

  always @(negedge tb_top.dut.sample_clk) begin
    if (planted("premise_enable") && !enable_planted && tb_top.dut.guard.state == Holding
        && tb_top.dut.guard.hold_count == 14'd100 && tb_top.dut.guard.request_sync != 2'b00) begin
      force tb_top.dut.guard.pa_en = tb_top.dut.guard.request_sync;
      release tb_top.dut.guard.pa_en;
      enable_planted = 1;
    end

    if (tb_top.dut.guard.state == Running && tb_top.dut.guard.pa_en != 2'b00) running_on++;
    else running_on = 0;
    if (planted("premise_state") && !state_planted && running_on == 1000) begin
      force tb_top.dut.guard.state = Holding;
      force tb_top.dut.guard.hold_s.stable = 1'b1;
      release tb_top.dut.guard.state;
      release tb_top.dut.guard.hold_s.stable;
      state_planted = 1;
    end

    if (planted("premise_order") && !order_planted && !tb_top.dut.dac_link.local_rst && tb_top.dut.dac_link.hold
        && !tb_top.dut.dac_link.request_seen && tb_top.dut.dac_link.frame_phase == 2'd0
        && tb_top.dut.dac_link.start_step == 2'd2) begin
      force tb_top.dut.dac_link.training_status.stable = 1'b0;
      release tb_top.dut.dac_link.training_status.stable;
      order_planted = 1;
    end

    if (retrain_step == 1) begin
      force tb_top.dut.dac_link.training_status.stable = 1'b0;
      retrain_step = 2;
    end else if (retrain_step == 2 && !tb_top.dut.dac_link.hold) begin
      release tb_top.dut.dac_link.training_status.stable;
      retrain_step = 3;
    end
    if (planted("premise_retrain") && retrain_step == 0 && !tb_top.dut.dac_link.local_rst
        && !tb_top.dut.dac_link.hold && tb_top.dut.dac_link.training_status.stable
        && !tb_top.dut.dac_link.training_status.meta) begin
      force tb_top.dut.dac_link.request_sync.stable = 1'b1;
      release tb_top.dut.dac_link.request_sync.stable;
      retrain_step = 1;
    end
  end

  // sample domain reads
  logic [1:0] pa_now = '0;
  logic [1:0] state_now = Muted;

  // train-request: CONTROL.dac_train AND tx_released
  // Any ctrl_clk edge that changes tx_released can meet a host write of CONTROL.dac_train, so the PA enables must
  // be off on every such edge, not only on the ones where the write happened to arrive.
  logic        train_bit_last, released_last, hold_last, hold_before, ack_last;
  int unsigned ctrl_reads = 0;
  int unsigned train_writes = 0, releases = 0, release_ends = 0, train_opposite = 0, train_errors = 0;

  always @(negedge tb_top.dut.ctrl_clk) begin
    automatic logic train_bit = tb_top.dut.registers.dac_train_bit;
    automatic logic released  = tb_top.dut.registers.tx_released;
    automatic logic hold      = tb_top.dut.registers.tx_hold;
    automatic logic ack       = tb_top.dut.status_tx_hold_ack;

    if (tb_top.dut.ctrl_rst) ctrl_reads = 0;
    else if (ctrl_reads < 3) ctrl_reads++;

    if (ctrl_reads >= 3) begin
      if (train_bit != train_bit_last) train_writes++;
      if (released != released_last) begin
        if (released) releases++;
        else          release_ends++;
        if (train_bit != train_bit_last) train_opposite++;
        assert (pa_now == 2'b00 && state_now != Running
                && (released ? hold_last && ack_last : !hold_last && hold_before))
        else begin
          train_errors++;
          if (train_errors <= 5)
            $display("crossing_premises: train-request at %t: tx_released %b->%b, CONTROL.dac_train %b->%b, tx_hold %b->%b, acknowledgement %b, pa_en %b, protection state %0d",
                     $time, released_last, released, train_bit_last, train_bit, hold_before, hold_last, ack_last,
                     pa_now, state_now);
        end
      end
    end

    train_bit_last = train_bit;
    released_last  = released;
    hold_before    = hold_last;
    hold_last      = hold;
    ack_last       = ack;
  end

  // hold-ack: sample_rst OR (tx_hold_sync AND state Muted AND pa_en 00)
  function automatic bit acknowledges(logic [5:0] flops);
    return flops[5] || (flops[4] && flops[3:2] == Muted && flops[1:0] == 2'b00);
  endfunction

  // The OR can pulse high on an edge when it is low before and after, and some mix of old and new flop values
  // makes it high.
  function automatic bit can_pulse(logic [5:0] earlier, logic [5:0] later);
    automatic logic [5:0] moving = earlier ^ later;
    if (acknowledges(earlier) || acknowledges(later)) return 0;
    for (int mix = 0; mix < 64; mix++)
      if ((6'(mix) & ~moving) == '0 && acknowledges(earlier ^ 6'(mix))) return 1;
    return 0;
  endfunction

  logic [5:0]  ack_flops_last;
  int unsigned sample_reads = 0;
  int unsigned hold_low = 0;
  int unsigned acknowledgements = 0, hold_state_edges = 0, pulse_edges = 0, pulse_errors = 0;
  int unsigned enables = 0, enable_errors = 0;

  // dac-training-status: training_seen OR the DAC link's hold flop
  logic        seen_last, link_hold_last, link_reset_last;
  bit          retrain_pending = 0;
  bit          retrained = 0;
  int unsigned training_ends = 0, link_holds = 0, status_opposite = 0, reset_opposite = 0, drops = 0, order_errors = 0;
  int unsigned retrain_errors = 0;

  // Read 1 ps after the falling edge, so that the deposits of a planted fault have settled
  always @(negedge tb_top.dut.sample_clk) #1 begin
    automatic logic [5:0] ack_flops = {tb_top.dut.sample_rst, tb_top.dut.guard.tx_hold_sync,
                                       tb_top.dut.guard.state, tb_top.dut.guard.pa_en};
    automatic logic seen      = tb_top.dut.dac_link.training_seen;
    automatic logic link_hold = tb_top.dut.dac_link.hold;
    automatic bit   in_reset  = tb_top.dut.dac_link.local_rst;

    pa_now    = ack_flops[1:0];
    state_now = ack_flops[3:2];
    if (sample_reads < 2) sample_reads++;

    if (sample_reads >= 2) begin
      // hold-ack
      if (acknowledges(ack_flops) && !acknowledges(ack_flops_last) && !ack_flops[5]) acknowledgements++;

      if (ack_flops[4] != ack_flops_last[4] && ack_flops[3:2] != ack_flops_last[3:2] && !ack_flops[5]
          && !ack_flops_last[5]) begin
        hold_state_edges++;
        assert (ack_flops[1:0] == 2'b00)
        else begin
          pulse_errors++;
          if (pulse_errors <= 5)
            $display("crossing_premises: hold-ack at %t: tx_hold_sync %b->%b with the protection state %0d->%0d leaves pa_en %b",
                     $time, ack_flops_last[4], ack_flops[4], ack_flops_last[3:2], ack_flops[3:2], ack_flops[1:0]);
        end
      end

      if (can_pulse(ack_flops_last, ack_flops)) begin
        pulse_edges++;
        assert (ack_flops[4] != ack_flops_last[4] && ack_flops[3:2] != ack_flops_last[3:2] && ack_flops[1:0] == 2'b00)
        else begin
          pulse_errors++;
          if (pulse_errors <= 5)
            $display("crossing_premises: hold-ack at %t: the acknowledgement can pulse with {sample_rst, tx_hold_sync, state, pa_en} %b->%b",
                     $time, ack_flops_last, ack_flops);
        end
      end

      if (ack_flops_last[1:0] == 2'b00 && ack_flops[1:0] != 2'b00) begin
        enables++;
        assert (ack_flops_last[3:2] == Running && ack_flops[3:2] == Running && hold_low >= HoldCycles)
        else begin
          enable_errors++;
          if (enable_errors <= 5)
            $display("crossing_premises: hold-ack at %t: pa_en %b->%b with the protection state %0d->%0d, tx_hold_sync low for %0d edges",
                     $time, ack_flops_last[1:0], ack_flops[1:0], ack_flops_last[3:2], ack_flops[3:2], hold_low);
        end
      end

      // dac-training-status
      if (seen_last && !seen) training_ends++;
      if (!link_hold_last && link_hold) link_holds++;

      if (seen != seen_last && link_hold != link_hold_last && seen_last != link_hold_last) begin
        status_opposite++;
        if (in_reset || link_reset_last) reset_opposite++;
        assert (seen_last && !seen)
        else begin
          order_errors++;
          if (order_errors <= 5)
            $display("crossing_premises: dac-training-status at %t: training_seen %b->%b and hold %b->%b%s",
                     $time, seen_last, seen, link_hold_last, link_hold, in_reset || link_reset_last ? " in the sample reset" : "");
        end
        retrain_pending = seen_last;
        retrained = 0;
        if (seen_last) drops++;
      end else if (retrain_pending && seen && !seen_last) begin
        retrained = 1;
      end

      // The drop is harmless only if the link trains again, which the control side sees as a rising edge that
      // clears DAC_ALIGNED before the hold ends.
      if (retrain_pending && link_hold_last && !link_hold) begin
        retrain_pending = 0;
        assert (retrained && seen && !tb_top.dut.registers.dac_aligned)
        else begin
          retrain_errors++;
          if (retrain_errors <= 5)
            $display("crossing_premises: dac-training-status at %t: the hold ends with training_seen %b, %s since the drop, DAC_ALIGNED %b",
                     $time, seen, retrained ? "risen" : "not risen", tb_top.dut.registers.dac_aligned);
        end
      end
    end

    if (ack_flops[5] || ack_flops[4]) hold_low = 0;
    else if (hold_low < HoldCycles + 100) hold_low++;
    ack_flops_last = ack_flops;
    seen_last      = seen;
    link_hold_last = link_hold;
    link_reset_last = in_reset;
  end

  final begin
    automatic string idle = "";
    if (releases == 0)         idle = {idle, " train-request (tx_released never rose)"};
    if (acknowledgements == 0) idle = {idle, " hold-ack (no TX hold acknowledged)"};
    if (enables == 0)          idle = {idle, " hold-ack (no PA enable set)"};
    if (training_ends == 0)    idle = {idle, " dac-training-status (no DAC training ended)"};
    if (idle == "")
      $display("PASS crossing_premises_exercised: every class met its condition in this test");
    else
      $display("FAIL crossing_premises_exercised: not exercised in this test:%s", idle);
    if (train_errors == 0)
      $display("PASS train_request_release: %0d rises of tx_released on an acknowledgement and %0d falls one cycle after the hold, all with pa_en 00 and the protection Muted or Holding; %0d CONTROL.dac_train changes, %0d of them against tx_released",
               releases, release_ends, train_writes, train_opposite);
    else
      $display("FAIL train_request_release: %0d of %0d changes of tx_released outside the argued conditions",
               train_errors, releases + release_ends);
    if (pulse_errors == 0)
      $display("PASS hold_ack_pulse: %0d acknowledgements; %0d edges moved tx_hold_sync and the protection state together and %0d could pulse the acknowledgement, all leaving pa_en 00",
               acknowledgements, hold_state_edges, pulse_edges);
    else
      $display("FAIL hold_ack_pulse: %0d edges outside the argument, %0d edges moved tx_hold_sync and the state together, %0d could pulse",
               pulse_errors, hold_state_edges, pulse_edges);
    if (enable_errors == 0)
      $display("PASS hold_ack_enable: %0d PA enable rises, each in Running after tx_hold_sync was low for %0d edges or more",
               enables, HoldCycles);
    else
      $display("FAIL hold_ack_enable: %0d of %0d PA enable rises early", enable_errors, enables);
    if (order_errors == 0)
      $display("PASS training_status_order: %0d training ends and %0d link holds, %0d edges with training_seen falling as hold rose, %0d of them under the sample reset",
               training_ends, link_holds, status_opposite, reset_opposite);
    else
      $display("FAIL training_status_order: %0d of %0d opposite changes of training_seen and hold outside the argument",
               order_errors, status_opposite);
    if (retrain_errors == 0)
      $display("PASS training_status_retrain: every one of %0d drops was followed by a new training before the hold ended",
               drops);
    else
      $display("FAIL training_status_retrain: %0d of %0d drops without a new training before the hold ended",
               retrain_errors, drops);
  end

endmodule

bind tb_top crossing_premises crossing_premises_checks ();
