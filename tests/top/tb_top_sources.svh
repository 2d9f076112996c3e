  // cases of make_sources.py
  string sources = "build/verif-top/sources";
  int    source_window = 0;
  int    source_sets [$];

  // window and set of every emission, from the case.json of a case folder
  task automatic read_source_case(string name);
    int file, value;
    string line, folder;
    folder = {sources, "/", name};
    source_window = case_window(folder);
    source_sets.delete();
    file = $fopen({folder, "/case.json"}, "r");
    if (file == 0) begin
      fail($sformatf("%s: no %s/case.json", test_name, folder));
      return;
    end
    while ($fgets(line, file) > 0)
      if ($sscanf(line, " \"set_index\": %d", value) == 1) source_sets.push_back(value);
    $fclose(file);
    line = "";
    foreach (source_sets[e]) line = {line, $sformatf(" %0d", source_sets[e])};
    $display("%s: case %s, WINDOW %0d, sets%s", test_name, name, source_window, line);
  endtask

  // n_j of every beam in front, by set index, from words 228 and 237 of its
  // beam block (0 for the other models)
  int jump_step_of [1024][4];
  bit set_read [1024];

  task automatic write_source_sets(string name);
    logic [15:0] words [SET_WORDS];
    foreach (source_sets[e]) begin
      if (set_read[source_sets[e]]) continue;
      set_read[source_sets[e]] = 1'b1;
      write_set(source_sets[e], $sformatf("%s/%s/set_%0d.hex", sources, name, source_sets[e]));
      $readmemh($sformatf("%s/%s/set_%0d.hex", sources, name, source_sets[e]), words);
      for (int b = 0; b < 4; b++)
        jump_step_of[source_sets[e]][b] = (words[256 * b + 228][1:0] == 2'd2) ? int'(words[256 * b + 237][14:0])
                                                                              : 0;
    end
  endtask

  // Jump strobes at the trackers. Each must come in the step n_j of its
  // beam in the set of the emission that plays, once per played emission.
  // +jump_offset=N moves the expected step, for the bad-input row.
  bit jump_watch = 1'b0;
  int jumps_expected = 0;
  int jumps_seen = 0;
  int jumps_wrong = 0;
  int jump_offset = 0;

  always @(negedge dut.clk_core)
    if (jump_watch)
      for (int b = 0; b < 4; b++)
        if (dut.core.track_array.jump[b]) begin
          int set, wanted;
          set = int'(dut.core.track_array.active_emission.set_index);
          wanted = set_read[set] ? jump_step_of[set][b] + jump_offset : -1;
          jumps_seen++;
          if (int'(dut.core.track_array.step) != wanted) begin
            jumps_wrong++;
            if (jumps_wrong <= 4)
              fail($sformatf("%s: beam %0d of set %0d jumps in step %0d, n_j %0d", test_name, b, set,
                             dut.core.track_array.step, wanted));
          end
        end

  function automatic void expect_jumps(int set);
    for (int b = 0; b < 4; b++) if (jump_step_of[set][b] > 0) jumps_expected++;
  endfunction

  function automatic void check_jumps(string label);
    check(jumps_seen == jumps_expected && jumps_wrong == 0,
          $sformatf("%s: %0d jumps at the trackers, %0d wanted, %0d off their step n_j", label, jumps_seen,
                    jumps_expected, jumps_wrong));
  endfunction

  // Emission e of a case on front-end slot e mod 4 and back-end sample slot
  // e mod 8. +flip_sample=K inverts bit 0 of sample K of beam 0 in every
  // expected file, for the bad-input rows.
  task automatic load_source_emission(string name, int emission);
    int flip;
    string folder;
    folder = {sources, "/", name};
    front.load_emission(emission % 4, $sformatf("%s/emission_%0d.hex", folder, emission), 4 * source_window);
    back_end.load_samples(emission % 8, $sformatf("%s/expected_%0d.hex", folder, emission));
    if ($value$plusargs("flip_sample=%d", flip))
      back_end.sample_memory[(emission % 8) * back_end.SAMPLES + flip][0] ^= 1'b1;
  endtask

  // a trigger that names a set and must play with the samples of emission e
  task automatic fire_source(int emission, int named_set, longint wanted);
    longint start;
    back_end.expect_played(next_number, named_set, source_window, emission % 8);
    expect_jumps(named_set);
    front.fire_at(emission % 4, named_set, wanted, start);
    if (wanted > 0 && start != wanted)
      fail($sformatf("%s: trigger %0d at bit %0d, wanted %0d", test_name, next_number, start, wanted));
    check(!front.training(0, start), $sformatf("%s: trigger %0d sent after the training pattern", test_name,
                                               next_number));
    next_number++;
  endtask

  // trigger period in modulator bits at the highest rate for the window,
  // with the core clock 100 ppm slow (+ppm=-100)
  function automatic real highest_rate_period(int window, real scale);
    return real'(16 * window + PLAYBACK_GAP) * 20.0 / (1.0 - 100.0e-6) / 5.0 * scale;
  endfunction

  // Emissions first to last of the loaded case at exactly the highest
  // rate, so the two banks alternate and every playback follows the one
  // before with the gap alone. With +wrong_set each trigger names the set of
  // the next emission while the samples of its own are expected.
  real period_bits = 0.0;

  task automatic play_at_highest_rate(string name, int first, int count, real scale);
    longint origin, wanted;
    int emission, named;
    period_bits = highest_rate_period(source_window, scale);
    $display("%s: trigger period %0.4f bits (%0.4f us)", test_name, period_bits, period_bits * 5.0e-3);
    origin = front.bit_now() + 200;
    for (int k = 0; k < count; k++) begin
      emission = (first + k) % source_sets.size();
      named = source_sets[emission];
      if ($test$plusargs("wrong_set")) named = source_sets[(emission + 1) % source_sets.size()];
      wanted = origin + longint'($ceil(k * period_bits));
      while (front.bit_now() < wanted - 100) #100;
      load_source_emission(name, emission);
      fire_source(emission, named, wanted);
    end
  endtask

  task automatic check_played_only(string label, int played);
    logic [31:0] counter;
    int others;
    usb.read_register(REG_PLAYED, counter);
    check(counter == played, $sformatf("%s: PLAYED reads %0d, %0d wanted", label, counter, played));
    others = 0;
    for (int cause = 1; cause <= 10; cause++) begin
      usb.read_register(REG_DROPS + 16'd4 * 16'(cause - 1), counter);
      others += int'(counter);
    end
    check(others == 0, $sformatf("%s: %0d drops", label, others));
  endtask

  // One emission past a source in front at the smallest window, with the
  // jump of every beam inside the window. Trained with +training_check=0.
  task automatic test_focus_short();
    power_up();
    set_training_check();
    read_source_case("focus_short");
    write_source_sets("focus_short");
    configure(source_window, 1024, 1'b0);
    load_source_emission("focus_short", 0);
    wait_trained("focus short", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    jump_watch = 1'b1;

    fire_source(0, source_sets[0], 0);
    wait_frames(0, 300us);
    check_played_only("focus short", 1);
    check(latency_checked == 1 && latency_errors == 0,
          $sformatf("focus short: sample 0 at %0d cycles", CORE_LATENCY));
    check_jumps("focus short");
    closing_checks();
  endtask

  // Six emissions back to back at the highest rate, the transmit model of
  // the set changing on every trigger (plane, in front, behind, all three,
  // in front, behind), each set named by its indexed trigger.
  task automatic test_models();
    power_up();
    read_source_case("models");
    write_source_sets("models");
    configure(source_window, 1024, 1'b0);
    wait_trained("models", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    jump_watch = 1'b1;

    play_at_highest_rate("models", 0, source_sets.size(), 1.0);
    for (int n = 0; n < next_number; n++) wait_frames(n, 600us);
    check_played_only("models", next_number);
    check(both_held_cycles > 0, "models: both replay buffers held an emission at once");
    check_jumps("models");
    check(latency_checked == next_number && latency_errors == 0,
          $sformatf("models: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, next_number));
    check(grants_while_fetching == 0 && bank_writes_while_playing == 0,
          $sformatf("models: %0d grants during a fetch, %0d bank writes during playback", grants_while_fetching,
                    bank_writes_while_playing));
    closing_checks();
  endtask

  // The left cable pulled between two focused emissions: emission 1 of the
  // models case plays, emission 4 is dropped by the pull during its
  // capture, triggers during the pull are never seen, and after the return
  // emission 3 (two beams in front) and emission 4 play with their own sets.
  // With +wrong_set the trigger after the return names the set of the
  // dropped emission.
  task automatic test_focus_pull();
    longint start;
    logic [31:0] startups, drops;
    int after_set;
    power_up();
    read_source_case("models");
    write_source_sets("models");
    configure(source_window, 1024, 1'b0);
    load_source_emission("models", 1);
    load_source_emission("models", 4);
    load_source_emission("models", 3);
    wait_trained("focus pull", 30ms);
    usb.read_register(REG_STARTUPS, startups);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    jump_watch = 1'b1;

    fire_source(1, source_sets[1], 0);
    wait_frames(next_number - 1, 300us);

    back_end.expect_dropped(next_number, CAUSE_SIDE_RESET, source_sets[4], source_window);
    front.fire(4 % 4, source_sets[4], start);
    next_number++;
    while (front.bit_now() < start + 800) #5;
    front.pulled[0] = 1'b1;
    #20us front.fire(4 % 4, source_sets[4], start);
    #20us front.fire(3 % 4, source_sets[3], start);
    wait_frames(next_number - 1, 300us);
    #100us front.pulled[0] = 1'b0;
    wait_trained("focus pull: after the return", 30ms);

    usb.read_register(REG_STARTUPS, value);
    check(value[15:0] == startups[15:0] + 1, $sformatf("focus pull: %0d left start-up sequences for one return",
                                                     value[15:0] - startups[15:0]));
    after_set = $test$plusargs("wrong_set") ? source_sets[4] : source_sets[3];
    fire_source(3, after_set, 0);
    wait_frames(next_number - 1, 300us);
    fire_source(4, source_sets[4], 0);
    wait_frames(next_number - 1, 300us);

    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_SIDE_RESET - 1), drops);
    check(drops == 1, $sformatf("focus pull: SIDE_RESET counter reads %0d", drops));
    usb.read_register(REG_PLAYED, value);
    check(value == 3, $sformatf("focus pull: PLAYED reads %0d", value));
    check(latency_checked == 3 && latency_errors == 0,
          $sformatf("focus pull: sample 0 at %0d cycles in %0d of 3 played emissions", CORE_LATENCY,
                    latency_checked - latency_errors));
    check_jumps("focus pull");
    closing_checks();
  endtask

  // The smallest window at the new lag, back to back: three rounds of the
  // four sets of window_min at exactly the highest rate for WINDOW 92, so
  // every playback follows the one before with the gap alone. With
  // +rate_scale the trigger period is stretched, and each marker must then
  // follow the one before by that period.
  task automatic test_window_min();
    int count, spacing, slack;
    real scale;
    count = 12;
    scale = 1.0;
    void'($value$plusargs("emissions=%d", count));
    void'($value$plusargs("rate_scale=%f", scale));
    power_up();
    read_source_case("window_min");
    write_source_sets("window_min");
    configure(source_window, 1024, 1'b0);
    wait_trained("window min", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    marker_watch = 1'b1;
    jump_watch = 1'b1;

    play_at_highest_rate("window_min", 0, count, scale);
    for (int n = 0; n < next_number; n++) wait_frames(n, 300us);
    marker_watch = 1'b0;
    check_played_only("window min", count);
    check(both_held_cycles > 0, "window min: both replay buffers held an emission at once");
    check_jumps("window min");
    check(latency_checked == count && latency_errors == 0,
          $sformatf("window min: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, count));
    // A paced marker follows its trigger through the left-to-core crossing,
    // which moves it by a cycle or two either way.
    spacing = 16 * source_window + PLAYBACK_GAP;
    slack = 0;
    if (scale > 1.0) begin
      spacing = int'($floor(period_bits * front.bit_period / osc_half));
      slack = 2;
    end
    begin
      int low, high;
      low = 1 << 30;
      high = 0;
      foreach (marker_spacing[i]) begin
        if (marker_spacing[i] < low) low = marker_spacing[i];
        if (marker_spacing[i] > high) high = marker_spacing[i];
      end
      check(marker_spacing.size() == count - 1 && low >= spacing - slack && high <= spacing + 1 + slack,
            $sformatf("window min: %0d marker spacings at the core input, %0d to %0d cycles, %0d wanted",
                      marker_spacing.size(), low, high, spacing));
    end
    closing_checks();
  endtask

  task automatic run_source_tests(string name, output bit found);
    found = 1'b1;
    if (!$value$plusargs("sources=%s", sources)) sources = "build/verif-top/sources";
    void'($value$plusargs("jump_offset=%d", jump_offset));
    if (name == "focus_short") test_focus_short();
    else if (name == "models") test_models();
    else if (name == "focus_pull") test_focus_pull();
    else if (name == "window_min") test_window_min();
    else found = 1'b0;
  endtask
