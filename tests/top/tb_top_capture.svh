  // Sets 40 and 41 of core_min_window (WINDOW 92) stored under other
  // indices, set 40 under the even ones and set 41 under the odd ones. Only
  // the index field of each beam block is changed, so the samples are the
  // case's own.
  task automatic write_window_set(int index);
    for (int i = 0; i < SET_WORDS; i++) usb.words[i] = 16'h0000;
    $readmemh($sformatf("%s/core_min_window/set_%0d.hex", cases, 40 + index % 2), usb.words, 0, SET_WORDS - 1);
    for (int b = 0; b < 4; b++) usb.words[256 * b + 3] = 16'(index);
    usb.hram_write(index * SET_BYTES, SET_WORDS, status);
    check(status == 0, $sformatf("%s: set %0d of core_min_window written as set %0d", test_name, 40 + index % 2,
                                 index));
  endtask

  // emission and samples of set 40 in slot 0, of set 41 in slot 1
  task automatic load_window_emissions();
    for (int slot = 0; slot < 2; slot++) begin
      front.load_emission(slot, $sformatf("%s/core_min_window/emission_%0d.hex", cases, slot), 4 * WINDOW_MIN);
      back_end.load_samples(slot, $sformatf("%s/core_min_window/expected_%0d.hex", cases, slot));
    end
  endtask

  // outcomes of the trigger position cases, tallied from the frames
  int position_played = 0;
  int position_drops [11];

  function automatic int tally(int number);
    int cause;
    cause = back_end.frame_cause[number % 64];
    if (cause == CAUSE_NONE) position_played++;
    else if (cause > 0 && cause <= 10) position_drops[cause]++;
    return cause;
  endfunction

  // Both buffers free or granted, with no fetch pending. STATUS counts a
  // granted buffer as busy, so the core's buffer states are read instead.
  function automatic bit buffers_free();
    return dut.buffer_state[0] <= 3'd1 && dut.buffer_state[1] <= 3'd1 && dut.bank_pending == 2'b00;
  endfunction

  task automatic wait_buffers_free();
    for (int waited = 0; waited < 200 && !buffers_free(); waited++) #1us;
    if (!buffers_free())
      fail($sformatf("%s: buffer states %0d and %0d, fetches pending %b, 200 us after the last frame", test_name,
                     dut.buffer_state[0], dut.buffer_state[1], dut.bank_pending));
    #20us;
  endtask

  // a first trigger bit with the given position modulo 4 at the front end
  function automatic longint bit_with_residue(int residue);
    longint first;
    first = front.bit_now() + 200;
    return first + (residue - first % 4 + 4) % 4;
  endfunction

  task automatic send_trigger(int slot, logic [11:0] frame, int frame_bits, longint wanted);
    longint start;
    front.send_at(slot, frame, frame_bits, wanted, start);
    if (start != wanted)
      fail($sformatf("%s: trigger %0d at bit %0d, wanted %0d", test_name, next_number, start, wanted));
    next_number++;
  endtask

  task automatic send_frame(int slot, int index, bit bad_parity, longint wanted);
    send_trigger(slot, front.indexed_frame(index, bad_parity), 12, wanted);
  endtask

  // A trigger right after the window of the one before. Each may be
  // refused while that capture is still in progress, and otherwise must be
  // captured from its own trigger bit.
  task automatic position_window_end();
    string outcomes;
    longint first;
    int cause;
    for (int residue = 0; residue < 4; residue++) begin
      outcomes = "";
      for (int gap = 4; gap <= 11; gap++) begin
        wait_buffers_free();
        first = bit_with_residue(residue);
        back_end.expect_played(next_number, 0, WINDOW_MIN, 0);
        send_frame(0, 0, 1'b0, first);
        back_end.expect_frame(next_number, 1 | (1 << CAUSE_NO_BUFFER), 1, WINDOW_MIN, 1, 0, 4'hF);
        send_frame(1, 1, 1'b0, first + 16 * WINDOW_MIN + gap);
        wait_frames(next_number - 2, 300us);
        wait_frames(next_number - 1, 300us);
        void'(tally(next_number - 2));
        cause = tally(next_number - 1);
        outcomes = {outcomes, $sformatf(" %0d:%s", gap, back_end.cause_name(cause))};
      end
      $display("%s: first trigger at bit %0d mod 4, second trigger n bits after the window:%s", test_name, residue,
               outcomes);
    end
  endtask

  // A trigger frame that is dropped for its parity or its index, and a good
  // one 16 to 21 bits after its trigger bit, which must play.
  task automatic position_dropped_frame();
    longint first;
    for (int kind = 0; kind < 2; kind++)
      for (int residue = 0; residue < 4; residue++)
        for (int spacing = 16; spacing <= 21; spacing++) begin
          wait_buffers_free();
          first = bit_with_residue(residue);
          if (kind == 0) back_end.expect_dropped(next_number, CAUSE_TRIGGER_FRAME, -1, WINDOW_MIN);
          else back_end.expect_dropped(next_number, CAUSE_SET_RANGE, 7, WINDOW_MIN);
          send_frame(-1, (kind == 0) ? 2 : 7, kind == 0, first);
          back_end.expect_played(next_number, 2, WINDOW_MIN, 0);
          send_frame(0, 2, 1'b0, first + spacing);
          wait_frames(next_number - 2, 300us);
          wait_frames(next_number - 1, 300us);
          void'(tally(next_number - 2));
          void'(tally(next_number - 1));
        end
  endtask

  // Pulse mode: a second pulse 5 to 7 bits after the first is refused, and
  // the first emission must still play from its own trigger bit.
  task automatic position_pulse();
    longint first;
    int set;
    write_register(REG_SEQUENCE, 3);
    write_register(REG_CONTROL, (32'h1 << CONTROL_TRIGGER_MODE) | 32'h1);
    #5us;
    set = 0;
    for (int residue = 0; residue < 4; residue++)
      for (int spacing = 5; spacing <= 7; spacing++) begin
        wait_buffers_free();
        first = bit_with_residue(residue);
        back_end.expect_frame(next_number, 1, set, WINDOW_MIN, set % 2, 1, 4'hF);
        send_trigger(set % 2, 12'h800, 1, first);
        back_end.expect_frame(next_number, 1 << CAUSE_NO_BUFFER, -1, WINDOW_MIN, -1, 1, -1);
        send_trigger(-1, 12'h800, 1, first + spacing);
        wait_frames(next_number - 2, 300us);
        wait_frames(next_number - 1, 300us);
        void'(tally(next_number - 2));
        void'(tally(next_number - 1));
        set = (set + 1) % 3;
      end
  endtask

  // A trigger during a capture, or in the cycles around its start or end,
  // must leave the trigger position of that capture alone and be captured
  // from its own trigger bit if it is accepted. The bad input moves every
  // lane one bit later than the trigger after training.
  task automatic test_trigger_position();
    string placement;
    int causes [4] = '{CAUSE_NO_BUFFER, CAUSE_TRIGGER_FRAME, CAUSE_SET_RANGE, CAUSE_SET_NOT_READY};
    logic [31:0] count;
    placement = "all";
    void'($value$plusargs("placement=%s", placement));
    foreach (position_drops[c]) position_drops[c] = 0;
    power_up();
    set_training_check();
    for (int index = 0; index < 3; index++) write_window_set(index);
    configure(WINDOW_MIN, 4, 1'b0);
    load_window_emissions();
    wait_trained("trigger position", 30ms);
    front.trigger_zeros = 4;
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    if ($test$plusargs("lane_slip")) begin
      for (int i = 0; i < 32; i++) front.lane_skew[i] += front.bit_period;
      $display("%s: every lane moved one bit later than the trigger", test_name);
    end

    if (placement == "all" || placement == "window") position_window_end();
    if (placement == "all" || placement == "frame") position_dropped_frame();
    if (placement == "all" || placement == "pulse") position_pulse();

    $display("%s: %0d played, %0d refused with NO_BUFFER, %0d with TRIGGER_FRAME, %0d with SET_RANGE", test_name,
             position_played, position_drops[CAUSE_NO_BUFFER], position_drops[CAUSE_TRIGGER_FRAME],
             position_drops[CAUSE_SET_RANGE]);
    usb.read_register(REG_PLAYED, count);
    check(count == position_played, $sformatf("%s: PLAYED reads %0d, %0d played frames", test_name, count,
                                              position_played));
    foreach (causes[i]) begin
      read_drops(causes[i], count);
      check(count == position_drops[causes[i]], $sformatf("%s: %s counter reads %0d, %0d such frames", test_name,
                                                          back_end.cause_name(causes[i]), count,
                                                          position_drops[causes[i]]));
    end
    check(latency_checked == position_played && latency_errors == 0,
          $sformatf("%s: sample 0 at %0d cycles in %0d of %0d played emissions", test_name, CORE_LATENCY,
                    latency_checked - latency_errors, position_played));
    check(grants_while_fetching == 0 && bank_writes_while_playing == 0,
          $sformatf("%s: %0d grants during a fetch into the bank, %0d bank writes during playback", test_name,
                    grants_while_fetching, bank_writes_while_playing));
    closing_checks();
  endtask

  // The requests fall at T. Trigger index 1 is sent at T + delay and index
  // 0 150 us later, and both must play.
  task automatic triggers_after_fall(string label, realtime delay);
    realtime fell, right_fell;
    longint wanted, first_start, start;
    int first_number;
    wait (left_train === 1'b1);
    @(negedge left_train);
    fell = $realtime;
    first_number = next_number;
    wanted = longint'($ceil((fell + delay - front.origin) / front.bit_period));
    back_end.expect_played(next_number, 1, WINDOW_MIN, 1);
    front.fire_at(1, 1, wanted, first_start);
    next_number++;
    wanted = longint'($ceil((fell + delay + 150.0e3 - front.origin) / front.bit_period));
    back_end.expect_played(next_number, 0, WINDOW_MIN, 0);
    front.fire_at(0, 0, wanted, start);
    next_number++;

    wait (right_train === 1'b0);
    right_fell = $realtime;
    #(front.train_response + 100.0);
    check(right_fell - fell < 100.0 && !front.training(0, first_start) && !front.training(1, first_start),
          $sformatf("%s: trigger %0d sent %0.3f us after both requests fell (%0.0f ns apart), after the pattern",
                    label, first_number, (front.bit_time(first_start) - fell) / 1000.0, right_fell - fell));
    wait_frames(first_number, 300us);
    wait_frames(first_number + 1, 300us);
    usb.read_register(REG_EMISSIONS, value);
    check(value == next_number, $sformatf("%s: EMISSIONS reads %0d, %0d triggers sent", label, value, next_number));
  endtask

  // A trained trigger 6 or 7 us after the training requests fall is past
  // the mute and must be captured. The front end drops its pattern 0.9 us
  // after the requests fall.
  task automatic test_trigger_after_training();
    realtime delay;
    delay = 7.0e3;
    void'($value$plusargs("trigger_delay_ns=%f", delay));
    power_up();
    set_training_check();
    front.trigger_pattern = 1'b1;
    front.train_response = 900.0;
    write_window_set(0);
    write_window_set(1);
    configure(WINDOW_MIN, 2, 1'b1);
    load_window_emissions();
    check(train_rose.size() == 0, $sformatf("%s: CONTROL written at %0.1f us, before the first training request",
                                            test_name, $realtime / 1000.0));
    latency_watch = 1'b1;

    // first training after power-up
    triggers_after_fall("trigger after training: power-up", delay);
    usb.read_register(REG_LANE + 16'd4 * 16'd32, value);
    check(value[23:16] >= 8'd4, $sformatf("%s: trigger trained with the lanes, eye of %0d taps", test_name,
                                          value[23:16]));

    // host training, the first trigger at exactly 6 us
    write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
    triggers_after_fall("trigger after training: host request", 6.0e3);
    check(train_rose.size() == 2, $sformatf("%s: left_train raised %0d times", test_name, train_rose.size()));
    check(latency_checked == 4 && latency_errors == 0,
          $sformatf("%s: sample 0 at %0d cycles in %0d of 4 emissions", test_name, CORE_LATENCY,
                    latency_checked - latency_errors));
    closing_checks();
  endtask

  // A core soft reset clears the start-up counts and runs no start-up
  // sequence. The training request toggle, left odd by one host request,
  // must not add a training after the reset. The bad input requests one
  // more training once the training after the reset has started.
  task automatic test_core_reset_counts();
    realtime reset_done;
    realtime reset_delays [2] = '{5.0e3, 20.0e3};
    logic [31:0] board_status;
    int rises;
    power_up();
    set_training_check();
    write_window_set(0);
    configure(WINDOW_MIN, 1, 1'b0);
    load_window_emissions();
    wait_trained("core reset counts", 30ms);
    latency_watch = 1'b1;
    usb.read_register(REG_STARTUPS, value);
    check(value == 32'h0001_0001, $sformatf("%s: STARTUPS reads %08h after power-up", test_name, value));
    fire_played(0, 0, WINDOW_MIN);
    wait_frames(next_number - 1, 300us);

    // one host request, which leaves the request toggle at 1
    write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
    #200us;
    wait_trained("core reset counts: host training", 30ms);
    check(train_rose.size() == 2, $sformatf("%s: left_train raised %0d times before the core reset", test_name,
                                            train_rose.size()));

    rises = train_rose.size();
    write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_CORE);
    reset_done = $realtime;
    next_number = 0;
    back_end.reset_numbers();
    foreach (reset_delays[i]) begin
      while ($realtime < reset_done + reset_delays[i]) #100;
      usb.read_register(REG_STARTUPS, value);
      usb.read_register(REG_STATUS, board_status);
      check(value == 32'h0 && board_status[5:4] == 2'b11,
            $sformatf("%s: STARTUPS reads %08h %0.1f us after the core reset, clocks good %b", test_name, value,
                      ($realtime - reset_done) / 1000.0, board_status[5:4]));
    end
    if ($test$plusargs("train_after_reset")) begin
      wait (left_train === 1'b1);
      write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
    end
    wait_trained("core reset counts: after the core reset", 30ms);
    #300us usb.read_register(REG_STATUS, value);
    check(train_rose.size() - rises == 1 && value[3:0] == 4'hF,
          $sformatf("%s: left_train raised %0d times after the core reset, STATUS %08h 300 us after the training",
                    test_name, train_rose.size() - rises, value));
    fire_played(0, 0, WINDOW_MIN);
    wait_frames(next_number - 1, 300us);

    // one start-up sequence after the reset, counted once
    front.pulled[0] = 1'b1;
    #100us front.pulled[0] = 1'b0;
    wait_trained("core reset counts: after the left pull", 30ms);
    usb.read_register(REG_STARTUPS, value);
    check(value == 32'h0000_0001, $sformatf("%s: STARTUPS reads %08h after one left pull", test_name, value));
    fire_played(0, 0, WINDOW_MIN);
    wait_frames(next_number - 1, 300us);
    check(latency_checked == 3 && latency_errors == 0,
          $sformatf("%s: sample 0 at %0d cycles in %0d of 3 emissions", test_name, CORE_LATENCY,
                    latency_checked - latency_errors));
    closing_checks();
  endtask

  task automatic run_capture_tests(string name, output bit found);
    found = 1'b1;
    if (name == "trigger_position") test_trigger_position();
    else if (name == "trigger_after_training") test_trigger_after_training();
    else if (name == "core_reset_counts") test_core_reset_counts();
    else found = 1'b0;
  endtask
