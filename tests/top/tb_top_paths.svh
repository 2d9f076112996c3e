  // training request edges at the left cable
  realtime train_rose [$];
  realtime train_fell [$];

  always @(posedge left_train) train_rose.push_back($realtime);
  always @(negedge left_train) if (train_rose.size() > train_fell.size()) train_fell.push_back($realtime);

  // A stream that sends no pattern fails the first training. The lane is
  // mended during the retry wait, so the retry, 2^20 left cycles after the
  // failure, must pass and the emissions after it must match.
  task automatic test_training_retry();
    int lane, mode;
    string fault;
    realtime retry_wait;
    logic [31:0] lane_word, first_word;
    lane = 5;
    fault = "noise";
    void'($value$plusargs("fault_lane=%d", lane));
    void'($value$plusargs("fault=%s", fault));
    mode = (fault == "stuck") ? 1 : 2;
    power_up();
    if (fault == "skew") front.lane_skew[lane] += 200.0;
    else front.pattern_fault[lane] = mode;
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);

    // first training fails on the broken lane
    for (int polls = 0; polls < 3000 && train_fell.size() == 0; polls++) #10us;
    check(train_fell.size() == 1, $sformatf("retry: first training ended (%0d requests ended)", train_fell.size()));
    if (train_fell.size() == 0) return;
    #2us;

    // failing stream is not in STATUS, so it is read inside bf_top
    check(dut.failed && int'(dut.fail_stream) == lane,
          $sformatf("retry: training failed on stream %0d (failed %0d, stream %0d)", lane, dut.failed,
                    dut.fail_stream));
    usb.read_register(REG_STATUS, value);
    check(value[3:0] == 4'b0101 && value[5:4] == 2'b11,
          $sformatf("retry: both sides starting with good clocks after the failure (STATUS %08h)", value));
    usb.read_register(REG_LANE + 16'(4 * lane), lane_word);
    usb.read_register(REG_LANE, first_word);
    $display("retry: %s on lane %0d, failed at %0.1f us, LANE word %08h, lane 0 %08h", fault, lane,
             train_fell[0] / 1000.0, lane_word, first_word);
    if (fault == "noise")
      check(lane_word[6:0] == 7'd0 && lane_word[23:16] < 8'd4 && first_word[23:16] >= 8'd4,
            $sformatf("retry: LANE %0d shows tap %0d and eye %0d, lane 0 eye %0d", lane, lane_word[6:0],
                      lane_word[23:16], first_word[23:16]));
    else
      check(lane_word[23:16] >= 8'd4, $sformatf("retry: LANE %0d eye %0d, searched before the phase step", lane,
                                                 lane_word[23:16]));

    // mended during the wait, unless the bad-input row keeps the fault
    #1ms;
    check(train_rose.size() == 1, $sformatf("retry: no training request 1 ms after the failure (%0d raised)",
                                           train_rose.size()));
    if (!$test$plusargs("keep_fault")) begin
      front.pattern_fault[lane] = 0;
      if (fault == "skew") front.lane_skew[lane] -= 200.0;
    end
    for (int polls = 0; polls < 2500 && train_rose.size() < 2; polls++) #10us;
    check(train_rose.size() == 2, "retry: training requested again");
    if (train_rose.size() < 2) return;
    retry_wait = train_rose[1] - train_fell[0];
    check(retry_wait > 20960.0e3 && retry_wait < 20990.0e3,
          $sformatf("retry: request raised again %0.2f us after it fell, 2^20 left cycles are 20971.52 us",
                    retry_wait / 1000.0));

    wait_trained("retry: after the retry", 30ms);
    check(!dut.failed, "retry: failed flag clear after the retry");
    usb.read_register(REG_LANE + 16'(4 * lane), lane_word);
    check(lane_word[23:16] >= 8'd4, $sformatf("retry: LANE %0d eye %0d after the retry", lane, lane_word[23:16]));
    latency_watch = 1'b1;
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    fire_played(1, 7, 128);
    wait_frames(next_number - 1, 300us);
    check(latency_checked == 2 && latency_errors == 0,
          $sformatf("retry: sample 0 at %0d cycles in both emissions", CORE_LATENCY));
    closing_checks();
  endtask

  // every drop cause once, each followed by an emission that plays
  int drops_expected [11];
  int played_expected = 0;
  int wrong_cause = -1;

  // the bad-input row expects the next cause instead of this one
  function automatic int expected_cause(int cause);
    return (cause == wrong_cause) ? cause % 10 + 1 : cause;
  endfunction

  task automatic check_drop_counters(string label);
    logic [31:0] count;
    string seen, wanted;
    int wrong;
    seen = "";
    wanted = "";
    wrong = 0;
    for (int cause = 1; cause <= 10; cause++) begin
      usb.read_register(REG_DROPS + 16'(4 * (cause - 1)), count);
      seen = {seen, $sformatf(" %0d", count)};
      wanted = {wanted, $sformatf(" %0d", drops_expected[cause])};
      if (count != 32'(drops_expected[cause])) wrong++;
    end
    usb.read_register(REG_PLAYED, count);
    check(wrong == 0 && count == 32'(played_expected),
          $sformatf("%s: DROPS 1 to 10 read%s (%s wanted), PLAYED %0d (%0d wanted)", label, seen, wanted, count,
                    played_expected));
  endtask

  task automatic play_next(string label);
    int slot;
    slot = played_expected % 4;
    fire_played(slot, case_sets[slot], 128);
    wait_frames(next_number - 1, 300us);
    played_expected++;
  endtask

  // frame registered before the trigger, counter read after the frame
  task automatic after_drop(string label, int cause);
    wait_frames(next_number - 1, 400us);
    drops_expected[expected_cause(cause)]++;
    check_drop_counters(label);
    play_next(label);
  endtask

  task automatic expect_drop(int cause, int set, int window);
    back_end.expect_dropped(next_number, expected_cause(cause), set, window);
  endtask

  task automatic test_drop_causes();
    string part;
    longint start;
    logic [31:0] startups;
    part = "all";
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("wrong_cause=%d", wrong_cause));
    foreach (drops_expected[c]) drops_expected[c] = 0;
    power_up();
    load_four_cases();

    // set 7 stored under index 9, so its index field is wrong
    write_set(9, {cases, "/core_back_to_back/set_7.hex"});
    configure(128, 1024, 1'b0);
    wait_trained("drops", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    play_next("drops: first emission");

    // DISABLED
    write_register(REG_CONTROL, 32'h0);
    #2us;
    expect_drop(CAUSE_DISABLED, 0, 128);
    front.fire(0, 0, start);
    next_number++;
    wait_frames(next_number - 1, 300us);
    write_register(REG_CONTROL, 32'h1);
    #2us;
    drops_expected[expected_cause(CAUSE_DISABLED)]++;
    check_drop_counters("drops: DISABLED");
    play_next("drops: after DISABLED");

    // TRIGGER_FRAME
    expect_drop(CAUSE_TRIGGER_FRAME, 7, 128);
    front.fire_bad_parity(1, 7, start);
    next_number++;
    after_drop("drops: TRIGGER_FRAME", CAUSE_TRIGGER_FRAME);

    // SET_RANGE
    write_register(REG_SEQUENCE, 100);
    #2us;
    expect_drop(CAUSE_SET_RANGE, 300, 128);
    front.fire(2, 300, start);
    next_number++;
    wait_frames(next_number - 1, 300us);
    write_register(REG_SEQUENCE, 1024);
    #2us;
    drops_expected[expected_cause(CAUSE_SET_RANGE)]++;
    check_drop_counters("drops: SET_RANGE");
    play_next("drops: after SET_RANGE");

    // SET_INVALID, the whole window captured and the set refused at playback
    expect_drop(CAUSE_SET_INVALID, 9, 128);
    front.fire(1, 9, start);
    next_number++;
    after_drop("drops: SET_INVALID", CAUSE_SET_INVALID);

    // SET_NOT_READY: the fetch waits for the HyperRAM start-up after its reset
    write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_HRAM);
    expect_drop(CAUSE_SET_NOT_READY, 3, 128);
    front.fire(3, 3, start);
    next_number++;
    wait_frames(next_number - 1, 400us);
    for (int waited = 0; waited < 400 && dut.bank_pending != 2'b00; waited++) #1us;
    check(dut.bank_pending == 2'b00, "drops: fetch after the HyperRAM reset ended");
    drops_expected[expected_cause(CAUSE_SET_NOT_READY)]++;
    check_drop_counters("drops: SET_NOT_READY");
    play_next("drops: after SET_NOT_READY");

    // NO_BUFFER: A and B both hold an emission when the third trigger comes
    fire_played(0, 0, 128);
    wait_capture_end();
    fire_played(1, 7, 128);
    wait_capture_end();
    expect_drop(CAUSE_NO_BUFFER, 300, 128);
    front.fire(2, 300, start);
    next_number++;
    for (int n = next_number - 3; n < next_number; n++) wait_frames(n, 300us);
    played_expected += 2;
    drops_expected[expected_cause(CAUSE_NO_BUFFER)]++;
    check_drop_counters("drops: NO_BUFFER");
    play_next("drops: after NO_BUFFER");

    if (part == "all") begin
      // CLOCK_LOST: one right clock edge missing during a capture
      usb.read_register(REG_STARTUPS, startups);
      expect_drop(CAUSE_CLOCK_LOST, 0, 128);
      front.fire(0, 0, start);
      next_number++;
      while (front.bit_now() < start + 400) #5;
      front.missing_edges[1] = 1;
      wait_frames(next_number - 1, 300us);
      drops_expected[expected_cause(CAUSE_CLOCK_LOST)]++;
      check_drop_counters("drops: CLOCK_LOST");

      // SIDE_DOWN: a trigger while the right clock has not yet come back
      usb.read_register(REG_STATUS, value);
      check(value[5] == 1'b0 && value[3:2] == 2'd0, $sformatf("drops: right side down (STATUS %08h)", value));
      expect_drop(CAUSE_SIDE_DOWN, 7, 128);
      front.fire(1, 7, start);
      next_number++;
      wait_frames(next_number - 1, 300us);
      drops_expected[expected_cause(CAUSE_SIDE_DOWN)]++;
      check_drop_counters("drops: SIDE_DOWN");
      wait_trained("drops: after the lost right edge", 30ms);
      usb.read_register(REG_STARTUPS, value);
      check(value[31:16] == startups[31:16] + 1 && value[15:0] == startups[15:0],
            $sformatf("drops: one right start-up sequence (STARTUPS %08h before, %08h after)", startups, value));
      play_next("drops: after SIDE_DOWN");

      // FIFO_FAULT: the left cable walks later during a full-length capture
      // until the right words overrun the FIFO, with both clocks good
      write_register(REG_WINDOW, WINDOW_MAX);
      #2us;
      expect_drop(CAUSE_FIFO_FAULT, 300, WINDOW_MAX);
      front.fire(2, 300, start);
      next_number++;
      while (front.bit_now() < start + 400) #5;
      fifo_watch = 1'b1;
      front.start_drift(0, 0.005, 125.0);
      wait_frames(next_number - 1, 600us);
      fifo_watch = 1'b0;
      $display("drops: left cable walked %0.2f ns, %0d FIFO faults, reader fill %0d to %0d words",
               front.side_drift(0, front.bit_now()), fifo_faults, fill_low, fill_high);
      check(fifo_faults == 1, $sformatf("drops: one FIFO fault during the walk (%0d)", fifo_faults));
      drops_expected[expected_cause(CAUSE_FIFO_FAULT)]++;
      check_drop_counters("drops: FIFO_FAULT");
      write_register(REG_WINDOW, 128);
      wait_trained("drops: after the FIFO fault", 30ms);
      play_next("drops: after FIFO_FAULT");

      // SIDE_RESET: the left cable pulled during a capture
      expect_drop(CAUSE_SIDE_RESET, 3, 128);
      front.fire(3, 3, start);
      next_number++;
      while (front.bit_now() < start + 400) #5;
      front.pulled[0] = 1'b1;
      wait_frames(next_number - 1, 300us);
      #100us front.pulled[0] = 1'b0;
      drops_expected[expected_cause(CAUSE_SIDE_RESET)]++;
      check_drop_counters("drops: SIDE_RESET");
      wait_trained("drops: after the left pull", 30ms);
      play_next("drops: after SIDE_RESET");
    end

    check_drop_counters($sformatf("drops: end of part %s", part));
    check(latency_checked == played_expected && latency_errors == 0,
          $sformatf("drops: sample 0 at %0d cycles in %0d of %0d played emissions", CORE_LATENCY,
                    latency_checked - latency_errors, played_expected));
    check(grants_while_fetching == 0 && bank_writes_while_playing == 0,
          $sformatf("drops: %0d grants during a fetch into the bank, %0d bank writes during playback",
                    grants_while_fetching, bank_writes_while_playing));
    closing_checks();
  endtask

  // The trace region fills from ARM with emissions at WINDOW 128 just below
  // the first release's highest trigger rate (256 records each, 3,072
  // emissions); spacing_bits sets another trigger period. Set 0 sits at word
  // address 0, where a writer that ran past the region end would wrap.
  task automatic test_trace_full();
    int channel, region, emissions, spacing, mismatches;
    longint first, wanted, start;
    logic [31:0] fill;
    logic [15:0] set_words [SET_WORDS];
    channel = 13;
    region = 786432;
    spacing = 8280;
    void'($value$plusargs("trace_channel=%d", channel));
    void'($value$plusargs("region_records=%d", region));
    void'($value$plusargs("spacing_bits=%d", spacing));
    emissions = region / TRACE_SAMPLES;
    power_up();
    load_four_cases();
    load_decimated();
    configure(128, 1024, 1'b0);
    wait_trained("trace full", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    trace_control(channel, 1'b1, 1'b0);
    check_trace_state("trace full: armed", TRACE_RUNNING, 0);

    first = front.bit_now() + 200;
    for (int k = 0; k < emissions; k++) begin
      wanted = first + longint'(k) * spacing;
      while (front.bit_now() < wanted - 100) #100;
      back_end.expect_played(next_number, case_sets[k % 4], 128, k % 4);
      front.fire_at(k % 4, case_sets[k % 4], wanted, start);
      if (start != wanted) fail($sformatf("trace full: trigger %0d at bit %0d, wanted %0d", k, start, wanted));
      next_number++;
      if (k >= 3) wait_frames(k - 3, 300us);
      if (k % 512 == 511) begin
        usb.read_register(REG_TRACE_FILL, fill);
        $display("trace full: TRACE_FILL %0d after trigger %0d at %0.1f us", fill, k, $realtime / 1000.0);
      end
    end
    for (int n = emissions - 3; n < emissions; n++) wait_frames(n, 300us);
    #10us;
    check_trace_state("trace full: region full", 3'b010, region);
    check_records("trace full: first emission", 0, TRACE_SAMPLES, 0, channel);
    check_records("trace full: last four emissions", region - 4 * TRACE_SAMPLES, 4 * TRACE_SAMPLES, 0, channel);

    // nothing written past the region end
    $readmemh({cases, "/core_short/set_0.hex"}, set_words);
    usb.hram_read(0, 256, status);
    mismatches = 0;
    for (int i = 0; i < 256; i++) if (usb.words[i] !== set_words[i]) mismatches++;
    check(status == 0 && mismatches == 0,
          $sformatf("trace full: first 256 words of set 0 unchanged (%0d differ, status %0d)", mismatches, status));

    // playing goes on with the trace stopped
    for (int k = emissions; k < emissions + 4; k++) begin
      fire_played(k % 4, case_sets[k % 4], 128);
      wait_frames(next_number - 1, 300us);
    end
    #10us;
    check_trace_state("trace full: four emissions after the stop", 3'b010, region);
    check(latency_checked == next_number && latency_errors == 0,
          $sformatf("trace full: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, next_number));
    closing_checks();
  endtask

  task automatic run_path_tests(string name, output bit found);
    found = 1'b1;
    if (name == "training_retry") test_training_retry();
    else if (name == "drop_causes") test_drop_causes();
    else if (name == "trace_full") test_trace_full();
    else found = 1'b0;
  endtask
