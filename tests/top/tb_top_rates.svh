  // full-length cases of make_full_rate.py
  localparam int FULL_WINDOW = WINDOW_MAX;
  localparam int FULL_BITS = FULL_WINDOW * 16;
  localparam int FULL_SAMPLES = FULL_WINDOW * 2;
  localparam int FULL_CASES = 6;
  localparam int FULL_EMISSIONS = 16;

  logic [10:0] full_decimated [FULL_CASES * FULL_SAMPLES * 128];

  // Samples of each emission and beam at the link. A frame is the oldest
  // open frame of its pair while it takes samples, and it leaves that place
  // on its last sample.
  bit      link_watch = 1'b0;
  int      watched_number [4] = '{-1, -1, -1, -1};
  int      watched_count [4] = '{0, 0, 0, 0};
  realtime sample_first [FULL_EMISSIONS][4];
  realtime sample_last [FULL_EMISSIONS][4];
  int      sample_count [FULL_EMISSIONS][4];

  always @(link_clk) begin
    if (link_watch)
      for (int p = 0; p < 4; p++) begin
        int number, count;
        number = (back_end.open_count[p] > 0) ? back_end.open_number[p][0] : -1;
        count = (number >= 0) ? back_end.open_received[p][0] : 0;
        if (watched_number[p] >= 0 && number != watched_number[p] && watched_number[p] < FULL_EMISSIONS) begin
          sample_last[watched_number[p]][p] = $realtime;
          sample_count[watched_number[p]][p] = watched_count[p] + 1;
        end
        if (number >= 0 && number < FULL_EMISSIONS && count == 1
            && (number != watched_number[p] || watched_count[p] == 0))
          sample_first[number][p] = $realtime;
        watched_number[p] = number;
        watched_count[p] = count;
      end
  end

  // marker spacing at the core input
  bit marker_watch = 1'b0;
  int marker_cycles = -1;
  int marker_spacing [$];

  always @(negedge dut.clk_core) begin
    if (marker_watch) begin
      if (marker_cycles >= 0) marker_cycles++;
      if (dut.in_marker) begin
        if (marker_cycles >= 0) marker_spacing.push_back(marker_cycles);
        marker_cycles = 0;
      end
    end
  end

  // replay state at the latest trigger bit
  logic [1:0][2:0] hit_states;
  logic [1:0]      hit_grants;
  logic            hit_capturing;

  always @(negedge dut.left_word_clock)
    if (dut.hit) begin
      hit_states = dut.buffer_state;
      hit_grants = dut.replay_left.queue_valid;
      hit_capturing = dut.capturing;
    end

  // trace records of the played emissions, in order
  int played_numbers [$];
  int played_cases [$];

  function automatic logic [63:0] full_record(int record, int channel);
    int index, number, sample, offset;
    logic [63:0] value;
    index = record / FULL_SAMPLES;
    sample = record % FULL_SAMPLES;
    number = played_numbers[index];
    offset = (played_cases[index] * FULL_SAMPLES + sample) * 128;
    value = '0;
    for (int b = 0; b < 4; b++) value[11 * b +: 11] = full_decimated[offset + 32 * b + channel];
    value[59:44] = 16'(sample);
    value[63:60] = 4'(number);
    if (record == corrupt_record) value[11] = ~value[11];
    return value;
  endfunction

  task automatic check_full_records(int count, int channel);
    int mismatches, done, block;
    logic [63:0] record, wanted;
    mismatches = 0;
    done = 0;
    while (done < count) begin
      block = (count - done > 1024) ? 1024 : count - done;
      usb.hram_read(TRACE_BASE + 8 * done, 4 * block, status);
      if (status != 0) begin
        fail($sformatf("full rate: trace region read at record %0d, status %0d", done, status));
        return;
      end
      for (int r = 0; r < block; r++) begin
        record = {usb.words[4 * r + 3], usb.words[4 * r + 2], usb.words[4 * r + 1], usb.words[4 * r]};
        wanted = full_record(done + r, channel);
        if (record !== wanted) begin
          mismatches++;
          if (mismatches <= 6)
            detail($sformatf("record %0d: %016h (emission %0d, sample %0d), model %016h (emission %0d, sample %0d)",
                             done + r, record, record[63:60], record[59:44], wanted, wanted[63:60],
                             wanted[59:44]));
        end
      end
      done += block;
    end
    check(mismatches == 0, $sformatf("full rate: %0d of %0d trace records equal to the model", count - mismatches,
                                     count));
  endtask

  // TRACE_FILL over one stretch of a traced emission
  task automatic measure_trace_rate(int number, output real rate);
    logic [31:0] fill_start, fill_end;
    realtime time_start, time_end;
    do @(negedge dut.clk_core); while (!(dut.trace_valid && dut.trace_number == 32'(number)
                                          && dut.trace_index == 16'd200));
    usb.read_register(REG_TRACE_FILL, fill_start);
    time_start = $realtime;
    do @(negedge dut.clk_core); while (!(dut.trace_valid && dut.trace_number == 32'(number)
                                          && dut.trace_index == 16'd3000));
    usb.read_register(REG_TRACE_FILL, fill_end);
    time_end = $realtime;
    rate = real'(fill_end - fill_start) / (time_end - time_start) * 1.0e3;
    $display("full rate: TRACE_FILL %0d at %0.3f us and %0d at %0.3f us in emission %0d, %0.4f M records/s (%0.2f MB/s)",
             fill_start, time_start / 1.0e3, fill_end, time_end / 1.0e3, number, rate, 8.0 * rate);
  endtask

  // The front end gives the lanes to the newest trigger, so a trigger in the
  // middle of a window would cut that emission short. Its slot therefore
  // carries on with the words of the emission that it interrupts.
  task automatic continue_emission(int from_slot, int to_slot, int words_done);
    int remaining;
    remaining = 4 * FULL_WINDOW - words_done;
    if (remaining < 0) remaining = 0;
    for (int i = 0; i < remaining; i++)
      front.emission_words[to_slot * 4 * FULL_WINDOW + i] = front.emission_words[from_slot * 4 * FULL_WINDOW + words_done + i];
    front.slot_words[to_slot] = remaining;
  endtask

  // Full-length emissions at exactly the highest trigger rate of the
  // specification, with the core clock 100 ppm slow against the modulator
  // clock (run with +ppm=-100) and a trace of one channel throughout. The
  // extra trigger comes in the middle of the last window, while the buffer
  // before it still plays, so it must find no buffer. The schedule then goes
  // on.
  task automatic test_full_rate();
    string folder;
    int count, check_length, channel, slot, number, sets [FULL_CASES], drops_total;
    real period_bits, scale, rate_ppm, trace_rate, slot_ns, wanted_span, span;
    longint first, wanted, start, early_bits;
    logic [31:0] counter;
    realtime started;
    bit measured, early_inside;

    count = 6;
    scale = 1.0;
    check_length = -1;
    channel = 9;
    early_bits = FULL_BITS / 2;
    rate_ppm = 0.0;
    void'($value$plusargs("emissions=%d", count));
    void'($value$plusargs("rate_scale=%f", scale));
    void'($value$plusargs("training_check=%d", check_length));
    void'($value$plusargs("trace_channel=%d", channel));
    early_inside = !$value$plusargs("early_bits=%d", early_bits);
    void'($value$plusargs("expected_rate_ppm=%f", rate_ppm));
    void'($value$plusargs("corrupt_record=%d", corrupt_record));
    if (!$value$plusargs("full_rate_cases=%s", folder)) begin
      if (!$value$plusargs("full_cases=%s", folder)) folder = "build/verif-top/full";
      folder = {folder, "/full_rate"};
    end
    for (int c = 0; c < FULL_CASES; c++) sets[c] = 40 + 101 * c;
    if (count + 3 > FULL_EMISSIONS) begin
      fail($sformatf("full rate: at most %0d emissions at the rate", FULL_EMISSIONS - 3));
      return;
    end

    power_up();
    if (check_length >= 0) begin
      write_register(REG_TRAINING, 32'(check_length));
      usb.read_register(REG_TRAINING, counter);
      check(counter == 32'(check_length), $sformatf("full rate: TRAINING reads %0d", counter));
    end
    for (int c = 0; c < FULL_CASES; c++) begin
      write_set(sets[c], $sformatf("%s/set_%0d.hex", folder, sets[c]));
      back_end.load_samples(c, $sformatf("%s/expected_%0d.hex", folder, c));
      $readmemh($sformatf("%s/stages/dec_%0d.hex", folder, c), full_decimated, c * FULL_SAMPLES * 128,
                (c + 1) * FULL_SAMPLES * 128 - 1);
    end
    configure(FULL_WINDOW, 1024, 1'b0);
    started = $realtime;
    wait_trained("full rate", 30ms);
    $display("full rate: both sides trained %0.1f us after configuration", ($realtime - started) / 1.0e3);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    link_watch = 1'b1;
    marker_watch = 1'b1;

    trace_control(channel, 1'b1, 1'b0);
    check_trace_state("full rate: armed", TRACE_RUNNING, 0);

    period_bits = real'(FULL_BITS + 16) * 20.0 / (1.0 - 100.0e-6) / 5.0 * scale;
    $display("full rate: trigger period %0.4f bits (%0.4f us, %0.3f Hz)", period_bits, period_bits * 5.0e-3,
             1.0e9 / (period_bits * 5.0));

    // The trace rate is taken during emission 2 while the schedule runs,
    // which leaves the host port to this process until the last frame.
    measured = 1'b0;
    if (count >= 3)
      fork
        begin
          measure_trace_rate(2, trace_rate);
          measured = 1'b1;
        end
      join_none

    // the schedule: count triggers, the early one, then two more
    first = front.bit_now() + 200;
    for (int k = 0; k < count + 3; k++) begin
      int c;
      bit early;
      early = k == count;
      slot = k % 4;
      if (early) begin
        wanted = start + early_bits;
        c = count % FULL_CASES;
        continue_emission((k + 3) % 4, slot, int'(early_bits / 4));
      end else begin
        wanted = first + longint'($ceil(((k > count) ? k - 1 : k) * period_bits));
        c = ((k > count) ? k - 1 : k) % FULL_CASES;
      end
      while (front.bit_now() < wanted - 100) #100;
      if (!early) front.load_emission(slot, $sformatf("%s/emission_%0d.hex", folder, c), 4 * FULL_WINDOW);
      if (early) begin
        back_end.expect_dropped(next_number, CAUSE_NO_BUFFER, sets[c], FULL_WINDOW);
      end else begin
        back_end.expect_played(next_number, sets[c], FULL_WINDOW, c);
        played_numbers.push_back(next_number);
        played_cases.push_back(c);
      end
      front.fire_at(slot, sets[c], wanted, start);
      if (start != wanted) fail($sformatf("full rate: trigger %0d at bit %0d, wanted %0d", k, start, wanted));
      next_number++;

      if (early) begin
        while (front.bit_now() < start + 200) #100;
        $display("full rate: early trigger %0d bits after the one before; at its trigger bit the left side captures %0d and holds grants %b, buffers in states %0d and %0d",
                 early_bits, hit_capturing, hit_grants, hit_states[0], hit_states[1]);
        if (early_inside)
          check(hit_capturing && hit_grants == '0 && hit_states[0] >= 3'd2 && hit_states[1] >= 3'd2,
                "full rate: early trigger found both buffers held and no grant");
      end
    end
    for (int n = 0; n < next_number; n++) wait_frames(n, 2ms);
    if (count >= 3) begin
      wait (measured);
      check(trace_rate > 6.25 * 0.99 && trace_rate < 6.25 * 1.01,
            $sformatf("full rate: trace written at %0.4f M records/s, 6.25 wanted", trace_rate));
    end
    #20us;

    // counters
    usb.read_register(REG_PLAYED, counter);
    check(counter == played_numbers.size(), $sformatf("full rate: PLAYED reads %0d, %0d played", counter,
                                                      played_numbers.size()));
    drops_total = 0;
    for (int cause = 1; cause <= 10; cause++) begin
      usb.read_register(REG_DROPS + 16'd4 * 16'(cause - 1), counter);
      if (cause == CAUSE_NO_BUFFER)
        check(counter == 1, $sformatf("full rate: NO_BUFFER counter reads %0d", counter));
      else drops_total += int'(counter);
    end
    check(drops_total == 0, $sformatf("full rate: %0d drops with other causes", drops_total));
    check(latency_checked == played_numbers.size() && latency_errors == 0,
          $sformatf("full rate: sample 0 at %0d cycles in %0d of %0d played emissions", CORE_LATENCY,
                    latency_checked - latency_errors, played_numbers.size()));

    // playback spacing: the trigger period is window bits + 16 core cycles and a part in 10^8
    begin
      int low, high;
      low = 1 << 30;
      high = 0;
      foreach (marker_spacing[i]) begin
        if (marker_spacing[i] < low) low = marker_spacing[i];
        if (marker_spacing[i] > high) high = marker_spacing[i];
      end
      $display("full rate: %0d marker spacings at the core input, %0d to %0d cycles", marker_spacing.size(), low, high);
      check(marker_spacing.size() == played_numbers.size() - 1 && low >= FULL_BITS + 16 && high <= FULL_BITS + 17,
            $sformatf("full rate: markers %0d to %0d core cycles apart, %0d wanted", low, high, FULL_BITS + 16));
    end

    // samples per beam and their rate at the link, one slot per sample
    slot_ns = 64.0 * 2.5 * osc_half / 20.0 * (1.0 + rate_ppm * 1.0e-6);
    wanted_span = (FULL_SAMPLES - 1) * slot_ns;
    foreach (played_numbers[i]) begin
      number = played_numbers[i];
      for (int p = 0; p < 4; p++) begin
        span = sample_last[number][p] - sample_first[number][p];
        $display("full rate: emission %0d (set %0d) beam %0d: %0d samples from %0.3f to %0.3f us, %0.5f MS/s",
                 number, sets[played_cases[i]], p, sample_count[number][p], sample_first[number][p] / 1.0e3,
                 sample_last[number][p] / 1.0e3, (sample_count[number][p] - 1) / span * 1.0e3);
        check(sample_count[number][p] == FULL_SAMPLES && span > wanted_span - slot_ns && span < wanted_span + slot_ns,
              $sformatf("full rate: emission %0d beam %0d, %0d samples in %0.3f us, %0.3f us wanted", number, p,
                        sample_count[number][p], span / 1.0e3, wanted_span / 1.0e3));
      end
    end

    // trace
    check_trace_state("full rate: trace after the last emission", TRACE_RUNNING, FULL_SAMPLES * played_numbers.size());
    check_full_records(FULL_SAMPLES * played_numbers.size(), channel);
    trace_control(channel, 1'b0, 1'b1);
    check_trace_state("full rate: trace stopped", 3'b000, FULL_SAMPLES * played_numbers.size());
    closing_checks();
  endtask

  task automatic run_rate_tests(string name, output bit found);
    found = 1'b1;
    if (name == "full_rate") test_full_rate();
    else found = 1'b0;
  endtask
