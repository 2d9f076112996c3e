  task automatic run_rate_tests(string name, output bit found);
    found = 1'b0;
  endtask
