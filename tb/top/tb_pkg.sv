// Shared timing constants, link words and the pass/fail tally
package tb_pkg;

  localparam real REF_PS    = 1.0e12 / 30.72e6;
  localparam real FRAME_PS  = REF_PS;
  localparam real SAMPLE_PS = REF_PS / 3.0;
  localparam real BIT_PS    = REF_PS / 16.0;
  localparam real REF_START_PS = 20000.0;

  localparam logic [15:0] TRAINING_WORD [12] = '{
    16'hED48, 16'hED28, 16'hED24, 16'hED18, 16'hED14, 16'hED12,
    16'hECA8, 16'hECA4, 16'hECA2, 16'hEC98, 16'hEC94, 16'hEC92
  };

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  function automatic string ns(input real ps);
    return $sformatf("%0.3f ns", ps / 1000.0);
  endfunction

  // Nearest sample slot of the reference grid for a pin time
  function automatic longint slot_of(input real ps);
    return longint'($floor((ps - REF_START_PS) / SAMPLE_PS + 0.5));
  endfunction

endpackage
