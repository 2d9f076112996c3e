  localparam logic [15:0] REG_FIFO_FAULTS = 16'h030;

  // fault and training probes
  int      fifo_fault_rises = 0;
  int      training_failures = 0;
  int      right_losses = 0;
  realtime fifo_running_rose = 0.0;
  realtime right_lost_rose = 0.0;
  realtime right_good_rose = 0.0;

  always @(posedge dut.fifo_fault) fifo_fault_rises++;
  always @(posedge dut.failed) training_failures++;
  always @(posedge dut.fifo_running) fifo_running_rose = $realtime;

  always @(posedge dut.right_good_fast) right_good_rose = $realtime;

  always @(posedge dut.right_lost) begin
    right_losses++;
    right_lost_rose = $realtime;
  end

  // Last clk_fast rise and the mean period, for the phase of a cable move.
  // The mean is taken from the first rise, because the simulator's 1 ps
  // resolution makes single periods of 4.999 and 5.000 ns.
  realtime fast_rise = 0.0;
  realtime fast_first = 0.0;
  realtime fast_period = 5.0;
  longint  fast_rises = 0;

  always @(posedge dut.clk_fast) begin
    if (fast_rises == 0) fast_first = $realtime;
    else fast_period = ($realtime - fast_first) / fast_rises;
    fast_rise = $realtime;
    fast_rises++;
  end

  // counters before and after a fault
  logic [31:0] startups_before, faults_before, lost_before, fifo_drops_before, down_before;
  logic [31:0] startups_after, faults_after, lost_after, fifo_drops_after, down_after;
  int          trainings_before, failures_before, rises_before;

  task automatic read_fault_counters(output logic [31:0] startups, output logic [31:0] faults,
                                     output logic [31:0] lost, output logic [31:0] fifo_drops,
                                     output logic [31:0] down);
    usb.read_register(REG_STARTUPS, startups);
    usb.read_register(REG_FIFO_FAULTS, faults);
    read_drops(CAUSE_CLOCK_LOST, lost);
    read_drops(CAUSE_FIFO_FAULT, fifo_drops);
    read_drops(CAUSE_SIDE_DOWN, down);
  endtask

  task automatic counters_before();
    read_fault_counters(startups_before, faults_before, lost_before, fifo_drops_before, down_before);
    trainings_before = train_rose.size();
    failures_before = training_failures;
    rises_before = fifo_fault_rises;
  endtask

  task automatic counters_after();
    read_fault_counters(startups_after, faults_after, lost_after, fifo_drops_after, down_after);
  endtask

  function automatic int right_startups();
    return int'(startups_after[31:16]) - int'(startups_before[31:16]);
  endfunction

  function automatic int faults_counted();
    return int'(faults_after[15:0]) - int'(faults_before[15:0]);
  endfunction

  function automatic string counter_text();
    return $sformatf("STARTUPS left +%0d right +%0d, FIFO_FAULTS +%0d, drops CLOCK_LOST +%0d FIFO_FAULT +%0d SIDE_DOWN +%0d",
                     int'(startups_after[15:0]) - int'(startups_before[15:0]), right_startups(), faults_counted(),
                     lost_after - lost_before, fifo_drops_after - fifo_drops_before, down_after - down_before);
  endfunction

  // The right cable walks ahead at 5 ps per ns until the FIFO faults and then
  // stays where it is. A word period shortens by 0.1 ns and a sixteen-edge
  // span by 1.6 ns, well inside the monitor's windows, so only the FIFO sees
  // the walk. Ahead rather than behind, because the right lanes then arrive
  // earlier, where the aligner has 23 bits of room, and not later, where it
  // has 9.
  realtime walked = 0.0;

  task automatic walk_to_fault(string label);
    realtime stop, limit;
    limit = 200.0;
    void'($value$plusargs("walk_ns=%f", limit));
    front.start_drift(1, -0.005, limit);
    stop = $realtime + 100us;
    while (!dut.fifo_fault && $realtime < stop) @(posedge dut.left_word_clock);
    walked = -front.hold_drift(1);
    check(dut.fifo_fault, $sformatf("%s: FIFO fault after the right cable walked %0.2f ns ahead", label, walked));
  endtask

  task automatic drop_right_edge(string label);
    int losses;
    realtime stop;
    losses = right_losses;
    front.missing_edges[1] = 1;
    stop = $realtime + 2us;
    while (right_losses == losses && $realtime < stop) #10;
    check(right_losses > losses, $sformatf("%s: right clock lost after a missing edge", label));
  endtask

  task automatic inject_fault(string label, string path);
    if (path == "clock") drop_right_edge(label);
    else walk_to_fault(label);
  endtask

  // Both sides trained, and no training left to run. A host request kept
  // from a running training starts the next one in the cycle after it ends.
  task automatic wait_retrained(string label);
    wait_trained(label, 30ms);
    #50us;
    if (left_train) wait_trained({label, ", kept request"}, 30ms);
  endtask

  // shared bring-up: both sides trained, core_short played
  task automatic fifo_setup(string label);
    power_up();
    set_training_check();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    wait_trained(label, 30ms);
    fire_played(0, 0, 128);
    wait_frames(0, 300us);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
  endtask

  // training count, failures and the next trigger
  task automatic fifo_finish(string label, int trainings);
    int seen;
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    seen = train_rose.size() - trainings_before;
    check(seen == trainings,
          $sformatf("%s: %0d training requests after the fault, %0d wanted", label, seen, trainings));
    usb.read_register(REG_STATUS, value);
    check(training_failures == failures_before && value[13] == 1'b0,
          $sformatf("%s: no failed training (%0d failures, STATUS %08h)", label,
                    training_failures - failures_before, value));
    check(faults_counted() == fifo_fault_rises - rises_before,
          $sformatf("%s: FIFO_FAULTS counted %0d faults, the fault flag rose %0d times", label, faults_counted(),
                    fifo_fault_rises - rises_before));
    closing_checks();
  endtask

  // A FIFO fault during a capture, between captures, right before a host
  // training or right before an automatic retraining, through a right clock
  // loss (a missing edge) or the FIFO alone (a slow walk). The counters tell
  // which path ran. With +wrong_path the counters of the other path are
  // expected.
  task automatic test_fifo_fault();
    string moment, path, expected, label;
    longint start;
    int trainings, startups_wanted, clock_drops, fifo_drops, down_drops;
    moment = "between";
    path = "clock";
    void'($value$plusargs("fault_at=%s", moment));
    void'($value$plusargs("fault_path=%s", path));
    expected = path;
    if ($test$plusargs("wrong_path")) expected = (path == "clock") ? "walk" : "clock";
    label = $sformatf("fifo %s %s", moment, path);
    fifo_setup(label);
    counters_before();

    // a kept host request runs one more training after the automatic one
    trainings = (moment == "host" && path == "walk") ? 2 : 1;
    startups_wanted = (expected == "clock") ? 1 : 0;
    clock_drops = 0;
    fifo_drops = 0;
    down_drops = 0;

    if (moment == "capture") begin
      write_register(REG_WINDOW, WINDOW_MAX);
      #2us;
      if (path == "clock")
        back_end.expect_frame(next_number, (1 << CAUSE_CLOCK_LOST) | (1 << CAUSE_FIFO_FAULT), 7, WINDOW_MAX, -1, 0, -1);
      else
        back_end.expect_dropped(next_number, CAUSE_FIFO_FAULT, 7, WINDOW_MAX);
      front.fire(1, 7, start);
      next_number++;
      while (front.bit_now() < start + 400) #5;
      check(dut.capturing, $sformatf("%s: capture under way before the fault", label));
      inject_fault(label, path);
      wait_frames(next_number - 1, 600us);
      write_register(REG_WINDOW, 128);
      if (expected == "clock") clock_drops = 1;
      else fifo_drops = 1;

    // the next trigger comes before the side has trained again
    end else if (moment == "between") begin
      inject_fault(label, path);
      back_end.expect_dropped(next_number, CAUSE_SIDE_DOWN, 7, 128);
      front.fire(1, 7, start);
      check(!front.training(0, start), $sformatf("%s: trigger %0d sent before the training pattern", label,
                                                next_number));
      next_number++;
      wait_frames(next_number - 1, 300us);
      down_drops = 1;

    end else if (moment == "host") begin
      inject_fault(label, path);
      write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);

    // The clock path loses the right clock a second time as it comes back,
    // where the automatic retraining starts. A fault alone starts the
    // automatic retraining itself.
    end else begin
      inject_fault(label, path);
      if (path == "clock") begin
        wait (dut.right_good_fast === 1'b1);
        drop_right_edge(label);
        $display("%s: right clock good again at %0.3f us and lost at %0.3f us, %0d training requests by then", label,
                 right_good_rose / 1000.0, right_lost_rose / 1000.0, train_rose.size() - trainings_before);
        if (expected == "clock") startups_wanted = 2;
      end
    end

    wait_retrained(label);
    counters_after();
    $display("%s: %s, %0d training requests, FIFO running %0.2f us after the last training request", label, counter_text(),
             train_rose.size() - trainings_before, (fifo_running_rose - train_rose[$]) / 1000.0);
    check(right_startups() == startups_wanted && startups_after[15:0] == startups_before[15:0],
          $sformatf("%s: %0d right start-up sequences, %0d wanted for the %s path", label, right_startups(),
                    startups_wanted, expected));
    check(faults_counted() == 1, $sformatf("%s: FIFO_FAULTS counted %0d faults", label, faults_counted()));
    if (moment == "capture" && expected == "clock")
      check(lost_after - lost_before + fifo_drops_after - fifo_drops_before == 1 && down_after == down_before,
            $sformatf("%s: one capture dropped with CLOCK_LOST or FIFO_FAULT (%s)", label, counter_text()));
    else
      check(lost_after - lost_before == clock_drops && fifo_drops_after - fifo_drops_before == fifo_drops &&
            down_after - down_before == down_drops, $sformatf("%s: drop counters (%s)", label, counter_text()));
    fifo_finish(label, trainings);
  endtask

  // The moved right clock edge comes 16.25 ns after the one before. The move
  // is made on the right clock edge whose successor then falls phase ns
  // after a clk_fast rise, within 20 ps.
  task automatic move_at_phase(realtime phase, output realtime landed);
    realtime offset, error;
    forever begin
      @(posedge right_clk);
      offset = $realtime + 16.25 - fast_rise;
      offset -= fast_period * $floor(offset / fast_period);
      error = offset - phase;
      if (error > fast_period / 2.0) error -= fast_period;
      if (error < -fast_period / 2.0) error += fast_period;
      if (error > -0.02 && error < 0.02) begin
        front.side_delay[1] += 6.25;
        landed = offset;
        return;
      end
    end
  endtask

  // The cable move of retrain, placed against clk_fast, and a host training
  // right after it, as in retrain. The path is read from the counters and
  // checked against +expect_path (loss, fault or none) when given.
  task automatic test_fifo_move();
    int phase_ps, trainings;
    realtime landed;
    string path, wanted, label;
    phase_ps = 500;
    wanted = "";
    void'($value$plusargs("move_phase_ps=%d", phase_ps));
    void'($value$plusargs("expect_path=%s", wanted));
    label = $sformatf("fifo move at %0d ps", phase_ps);
    fifo_setup(label);
    counters_before();

    move_at_phase(real'(phase_ps) / 1000.0, landed);
    write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
    #200us;
    wait_retrained(label);
    counters_after();

    if (right_startups() > 0) path = "loss";
    else if (faults_counted() > 0) path = "fault";
    else path = "none";
    trainings = (path == "fault") ? 2 : 1;
    $display("%s: moved edge %0.3f ns after a clk_fast rise of period %0.5f ns, path %s, %s", label, landed,
             fast_period, path, counter_text());
    if (wanted != "")
      check(path == wanted, $sformatf("%s: path %s, %s wanted", label, path, wanted));
    fifo_finish(label, trainings);
  endtask

  task automatic run_fifo_tests(string name, output bit found);
    found = 1'b1;
    if (name == "fifo_fault") test_fifo_fault();
    else if (name == "fifo_move") test_fifo_move();
    else found = 1'b0;
  endtask
