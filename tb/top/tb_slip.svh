// Baseband arrival sweeps and slips at the pins (slip_*)

  task automatic test_slip();
    check(0, "slip", $sformatf("no sequence for %s", test_name));
  endtask
