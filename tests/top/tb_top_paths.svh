  task automatic run_path_tests(string name, output bit found);
    found = 1'b0;
  endtask
