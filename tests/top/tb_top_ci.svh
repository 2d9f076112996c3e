  task automatic run_ci_tests(string name, output bit found);
    found = 1'b0;
  endtask
