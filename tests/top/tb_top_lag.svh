  // sets compiled for another image-point lag
  localparam int LAG_WORD = 239;
  localparam int RELEASE_2_LAG = 1024;
  localparam int RELEASE_2_SHIFT = 1536 - RELEASE_2_LAG;

  // The bad-input row writes this figure (1,536) into every lag word, so the
  // fetch takes the sets and their frames differ from the expected drops.
  int old_lag = -1;

  // core_short's set under another index. A moved set has every start step
  // and n_j 512 steps earlier, as the second release compiled it.
  task automatic write_lag_set(int index, int lag, logic [3:0] blocks, bit moved);
    int base;
    for (int i = 0; i < SET_WORDS; i++) usb.words[i] = 16'h0000;
    $readmemh({cases, "/core_short/set_0.hex"}, usb.words, 0, SET_WORDS - 1);
    for (int b = 0; b < 4; b++) begin
      base = 256 * b;
      usb.words[base + 3] = 16'(index);
      if (moved) begin
        for (int i = 0; i < 32; i++)
          usb.words[base + 4 + 6 * i][14:0] = usb.words[base + 4 + 6 * i][14:0] - 15'(RELEASE_2_SHIFT);
        if (usb.words[base + 228][1:0] == 2'd2)
          usb.words[base + 237][14:0] = usb.words[base + 237][14:0] - 15'(RELEASE_2_SHIFT);
      end
      if (blocks[b]) usb.words[base + LAG_WORD] = 16'((old_lag >= 0) ? old_lag : lag);
    end
    $display("%s: set %0d, lag word %0d in blocks %b, start steps %0s", test_name, index,
             (old_lag >= 0) ? old_lag : lag, blocks, moved ? "512 earlier" : "as compiled");
    usb.hram_write(index * SET_BYTES, SET_WORDS, status);
    check(status == 0, $sformatf("%s: set %0d written into HyperRAM", test_name, index));
  endtask

  // an old set dropped with SET_INVALID, then a good set at once from the other buffer
  task automatic play_after_old_set(int old_set, int slot, int set);
    fire_dropped(0, old_set, 128, CAUSE_SET_INVALID);
    #12us fire_played(slot, set, 128);
    wait_frames(next_number - 2, 300us);
    wait_frames(next_number - 1, 300us);
  endtask

  // Three sets that the fetch must refuse for their lag words, each
  // followed by a good set that plays and matches: a second-release set,
  // the same set with 1,024 in its lag words, and core_short's set with
  // 1,024 in the lag word of beam block 3 alone.
  task automatic test_old_lag();
    logic [31:0] counter;
    int others;
    void'($value$plusargs("old_lag=%d", old_lag));
    power_up();
    set_training_check();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    write_lag_set(20, 0, 4'b1111, 1'b1);
    write_lag_set(21, RELEASE_2_LAG, 4'b1111, 1'b1);
    write_lag_set(22, RELEASE_2_LAG, 4'b1000, 1'b0);
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    wait_trained("old lag", 30ms);
    latency_watch = 1'b1;

    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    play_after_old_set(20, 1, 7);
    play_after_old_set(21, 0, 0);
    play_after_old_set(22, 1, 7);

    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_SET_INVALID - 1), counter);
    check(counter == 3, $sformatf("old lag: SET_INVALID counter reads %0d, 3 wanted", counter));
    others = 0;
    for (int cause = 1; cause < CAUSE_SET_INVALID; cause++) begin
      usb.read_register(REG_DROPS + 16'(4 * (cause - 1)), counter);
      others += int'(counter);
    end
    check(others == 0, $sformatf("old lag: %0d drops with other causes", others));
    usb.read_register(REG_PLAYED, counter);
    check(counter == 4, $sformatf("old lag: PLAYED reads %0d, 4 wanted", counter));
    check(latency_checked == 4 && latency_errors == 0,
          $sformatf("old lag: sample 0 at %0d cycles in %0d of 4 played emissions", CORE_LATENCY,
                    latency_checked - latency_errors));
    closing_checks();
  endtask

  // Bank reuse at the smallest window. The four window_min sets play in
  // turn back to back, and each trigger comes 100 bits after the marker of
  // the emission before it, when a buffer has just come free. The fetch for
  // emission k + 3 is then asked for before the hold of the bank of
  // emission k ends, must wait for it, and runs while k + 2 plays.
  localparam int BANK_HOLD = 1536 + 80;
  localparam int FETCH_DELAY_LIMIT = 16;

  bit     reuse_watch = 1'b0;
  longint reuse_cycle = 0;
  // fixed arrays, not associative ones, so that Icarus builds the bench;
  // -1 marks an emission with no fetch or marker seen yet
  localparam int REUSE_EMISSIONS = 64;
  longint fetch_cycle [0:REUSE_EMISSIONS-1];
  longint marker_cycle [0:REUSE_EMISSIONS-1];

  initial for (int n = 0; n < REUSE_EMISSIONS; n++) begin
    fetch_cycle[n] = -1;
    marker_cycle[n] = -1;
  end

  function automatic bit reuse_seen(input longint cycle);
    return cycle >= 0;
  endfunction

  always @(negedge dut.clk_core) begin
    reuse_cycle++;
    if (reuse_watch) begin
      if (dut.fetch_request && dut.fetch_number < REUSE_EMISSIONS)
        fetch_cycle[dut.fetch_number] = reuse_cycle;
      if (dut.in_marker && dut.in_emission.number < REUSE_EMISSIONS)
        marker_cycle[dut.in_emission.number] = reuse_cycle;
    end
  end

  task automatic test_bank_reuse();
    int count, emission, named, bits, examined, early, late, outside, spacing_errors;
    longint hold_end;
    count = 12;
    void'($value$plusargs("emissions=%d", count));
    if (count > REUSE_EMISSIONS) count = REUSE_EMISSIONS;
    power_up();
    set_training_check();
    read_source_case("window_min");
    write_source_sets("window_min");
    configure(source_window, 1024, 1'b0);
    wait_trained("bank reuse", 30ms);
    latency_watch = 1'b1;
    jump_watch = 1'b1;
    reuse_watch = 1'b1;

    for (int k = 0; k < count; k++) begin
      if (k > 0) begin
        for (int waited = 0; waited < 2000 && !reuse_seen(marker_cycle[k - 1]); waited++) #100;
        if (!reuse_seen(marker_cycle[k - 1])) begin
          fail($sformatf("bank reuse: no marker of emission %0d within 200 us", k - 1));
          break;
        end
      end
      emission = k % source_sets.size();
      named = source_sets[emission];
      // the set that a bank never written again would still hold
      if ($test$plusargs("stale_set") && k >= 3) named = source_sets[(k - 3) % source_sets.size()];
      load_source_emission("window_min", emission);
      #500 fire_source(emission, named, 0);
    end
    for (int n = 0; n < next_number; n++) wait_frames(n, 300us);
    reuse_watch = 1'b0;

    // fetch of k + 3 as the hold of k ends, while k + 2 plays
    bits = 16 * source_window;
    examined = 0;
    early = 0;
    late = 0;
    outside = 0;
    spacing_errors = 0;
    for (int n = 3; n < count; n++) begin
      if (!reuse_seen(fetch_cycle[n]) || !reuse_seen(marker_cycle[n]) || !reuse_seen(marker_cycle[n - 1])
          || !reuse_seen(marker_cycle[n - 3])) begin
        fail($sformatf("bank reuse: no fetch or marker recorded around emission %0d", n));
        continue;
      end
      examined++;
      hold_end = marker_cycle[n - 3] + bits - 1 + BANK_HOLD;
      if (fetch_cycle[n] < hold_end) early++;
      if (fetch_cycle[n] > hold_end + FETCH_DELAY_LIMIT) late++;
      if (fetch_cycle[n] < hold_end || fetch_cycle[n] > hold_end + FETCH_DELAY_LIMIT)
        detail($sformatf("fetch for emission %0d in cycle %0d, the hold of emission %0d ends in %0d", n,
                         fetch_cycle[n], n - 3, hold_end));
      if (fetch_cycle[n] < marker_cycle[n - 1] || fetch_cycle[n] >= marker_cycle[n]) outside++;
      if (marker_cycle[n] - marker_cycle[n - 1] > bits + PLAYBACK_GAP) spacing_errors++;
    end
    check(early == 0 && late == 0,
          $sformatf("bank reuse: %0d of %0d fetches before the hold of the emission three earlier ended, %0d later than %0d cycles",
                    early, examined, late, FETCH_DELAY_LIMIT));
    check(outside == 0, $sformatf("bank reuse: %0d of %0d fetches outside the playback of the emission before",
                                  outside, examined));
    check(spacing_errors == 0, $sformatf("bank reuse: %0d markers later than %0d cycles after the one before",
                                         spacing_errors, bits + PLAYBACK_GAP));
    check_played_only("bank reuse", count);
    check_jumps("bank reuse");
    check(latency_checked == count && latency_errors == 0,
          $sformatf("bank reuse: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, count));
    closing_checks();
  endtask

  task automatic run_lag_tests(string name, output bit found);
    found = 1'b1;
    if (name == "old_lag") test_old_lag();
    else if (name == "bank_reuse") test_bank_reuse();
    else found = 1'b0;
  endtask
