// Closed-loop event tests at the pins (adapt_event_*)

  task automatic test_events();
    check(0, "events", $sformatf("no sequence for %s", test_name));
  endtask
