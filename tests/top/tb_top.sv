`timescale 1ns / 1ps

module tb_top;

  import bf_top_tb_pkg::*;

  // board
  logic        osc_clk = 1'b0;
  logic        reset_n;
  logic [3:0]  led;
  logic        left_clk, trigger, left_train, right_clk, right_train;
  logic [15:0] left_lane, right_lane;
  logic        link_clk;
  logic [3:0]  link_data;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data;
  logic        hram_ck, hram_cs_n, hram_reset_n;
  wire         hram_rwds;
  wire  [7:0]  hram_dq;

  realtime osc_half = 20.0;

  always #(osc_half) osc_clk = ~osc_clk;

  // the button is down from power-up, or pressed once the PLL has locked
  initial begin
    reset_n = 1'b1;
    if ($test$plusargs("late_press")) #10us;
    else #2;
    reset_n = 1'b0;
  end

  bf_top dut (
    .osc_clk(osc_clk), .reset_n(reset_n), .led(led),
    .left_clk(left_clk), .left_lane(left_lane), .trigger(trigger), .left_train(left_train),
    .right_clk(right_clk), .right_lane(right_lane), .right_train(right_train),
    .link_clk(link_clk), .link_data(link_data),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .hram_ck(hram_ck), .hram_cs_n(hram_cs_n), .hram_reset_n(hram_reset_n), .hram_rwds(hram_rwds),
    .hram_dq(hram_dq)
  );

  bf_tb_front_end front (
    .left_clk(left_clk), .left_lane(left_lane), .trigger(trigger), .left_train(left_train),
    .right_clk(right_clk), .right_lane(right_lane), .right_train(right_train)
  );

  bf_tb_back_end back_end (.link_clk(link_clk), .link_data(link_data));

  bf_tb_usb_host usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  bf_tb_hyperram memory (
    .ck(hram_ck), .cs_n(hram_cs_n), .reset_n(hram_reset_n), .rwds(hram_rwds), .dq(hram_dq)
  );

  // run settings
  string test_name = "short";
  string cases = "tests/cases";
  int    seed = 1;
  int    next_number = 0;
  bit    wrong_sample = 1'b0;
  int    random_state;

  // register access
  logic [31:0] value;
  logic [7:0]  status;

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    usb.write_register(address, data);
  endtask

  // Board start: the front end runs from the start, the back end joins later.
  // In grid mode the modulator clock is exact and the board oscillator takes
  // the frequency offset, which keeps every lane edge on the grid.
  task automatic power_up();
    realtime ppm;
    ppm = 60.0;
    void'($value$plusargs("ppm=%f", ppm));
    if ($test$plusargs("exact_timing")) begin
      front.bit_period = 5.0 * (1.0 + ppm * 1.0e-6);
    end else begin
      front.grid = 1.25;
      osc_half = 20.0 * (1.0 - ppm * 1.0e-6);
    end
    front.randomize_cables();
    place_trigger();
    front.describe();
    front.started = 1'b1;
    wait (reset_n === 1'b0);
    #1us reset_n = 1'b1;
    #(real'($urandom_range(1000, 20000)));
    back_end.enabled = 1'b1;
    #20us;
    usb.read_register(REG_ID, value);
    check(value == ID_VALUE, $sformatf("%s: ID reads %08h", test_name, value));
  endtask

  // Lane 0 is placed so that the left clock samples it late in its bit, so
  // every DELAYF tap takes the same bit and its eye centre is tap 64. The
  // trigger shares its timing, so an untrained trigger at tap 64 and offset 0
  // samples the same modulator bit as lane 0.
  task automatic place_trigger();
    realtime skew;
    skew = front.clock_offset[0] - ((front.grid > 0.0) ? 4.375 : 4.0);
    while (skew < 0.0) skew += front.bit_period;
    front.lane_skew[0] = skew + front.bit_period;
    front.lane_skew[32] = front.lane_skew[0];
  endtask

  task automatic write_set(int index, string path);
    for (int i = 0; i < SET_WORDS; i++) usb.words[i] = 16'h0000;
    $readmemh(path, usb.words, 0, SET_WORDS - 1);
    usb.hram_write(index * SET_BYTES, SET_WORDS, status);
    check(status == 0, $sformatf("%s: set %0d written into HyperRAM", test_name, index));
  endtask

  task automatic configure(int window, int sequence_length, bit trigger_trained);
    write_register(REG_WINDOW, window);
    write_register(REG_SEQUENCE, sequence_length);
    write_register(REG_TRIGGER, 32'(64));
    write_register(REG_CONTROL, (32'(trigger_trained) << CONTROL_TRIGGER_TRAINED) | 32'h1);
  endtask

  // both sides ready, polled over the host port
  task automatic wait_trained(string label, realtime limit);
    realtime stop;
    stop = $realtime + limit;
    value = '0;
    while ($realtime < stop && value[3:0] != 4'hF) begin
      #100us;
      usb.read_register(REG_STATUS, value);
    end
    check(value[3:0] == 4'hF, $sformatf("%s: both sides trained (STATUS %08h at %0.1f us)", label, value,
                                        $realtime / 1000.0));

    // The front end drops its pattern only train_response after the request
    // falls, and it sends no trigger before then, so the test waits for it.
    if (value[3:0] == 4'hF && !$test$plusargs("early_trigger"))
      while (front.training(0, front.bit_now()) || front.training(1, front.bit_now())) #1us;
  endtask

  // WINDOW of a case folder, as its case.json gives it
  function automatic int case_window(string folder);
    int file, window, found;
    string line;
    window = 0;
    found = 0;
    file = $fopen({folder, "/case.json"}, "r");
    if (file != 0) begin
      while (found != 1 && $fgets(line, file) > 0) found = $sscanf(line, " \"window\": %d", window);
      $fclose(file);
    end
    if (found != 1) fail($sformatf("%s: no window in %s/case.json", test_name, folder));
    return window;
  endfunction

  task automatic load_case(int slot, string case_name, int emission, int window);
    string folder;
    folder = {cases, "/", case_name};
    front.load_emission(slot, $sformatf("%s/emission_%0d.hex", folder, emission), 4 * window);
    back_end.load_samples(slot, $sformatf("%s/expected_%0d.hex", folder, emission));
    if (wrong_sample) back_end.sample_memory[slot * back_end.SAMPLES + 3][15:0] ^= 16'h0001;
  endtask

  // a trigger that must play
  task automatic fire_played(int slot, int set, int window);
    longint start;
    back_end.expect_played(next_number, set, window, slot);
    front.fire(slot, set, start);
    check(!front.training(0, start), $sformatf("%s: trigger %0d sent after the training pattern", test_name, next_number));
    next_number++;
  endtask

  task automatic fire_dropped(int slot, int set, int window, int cause);
    longint start;
    back_end.expect_dropped(next_number, cause, set, window);
    front.fire(slot, set, start);
    check(!front.training(0, start), $sformatf("%s: trigger %0d sent after the training pattern", test_name, next_number));
    next_number++;
  endtask

  task automatic wait_frames(int number, realtime limit);
    back_end.wait_emission(number, limit);
  endtask

  // the link's divider and serializers leave reset only while its edge clock is stopped
  realtime link_edge_last = 0.0;
  realtime link_release = -1.0;
  int      link_releases = 0;
  int      link_release_errors = 0;

  task automatic closing_checks();
    usb.read_register(REG_STATUS, value);
    check(value[8] == 1'b0, $sformatf("%s: no protocol error (STATUS %08h)", test_name, value));
    usb.read_register(REG_EMISSIONS, value);
    check(value == next_number, $sformatf("%s: EMISSIONS reads %0d, %0d triggers sent", test_name, value,
                                          next_number));
    back_end.final_checks(test_name);
    check(link_releases > 0 && link_release_errors == 0,
          $sformatf("%s: link gearing left reset %0d times, %0d with an edge clock edge within 20 ns", test_name,
                    link_releases, link_release_errors));
    check(usb.bus_errors == 0 && memory.protocol_errors == 0, $sformatf("%s: USB and HyperRAM protocol", test_name));
  endtask

  // Probes inside bf_top. No board port shows the FIFO, the grants or the
  // bank writes, so the review cases watch them here.

  // The reader's fill level counts against the write pointer two left
  // cycles late, so it reads about two words low and can go below zero
  // without an underflow.
  bit fifo_watch = 1'b0;
  int fifo_faults = 0;
  int fifo_stops = 0;
  int trained_losses = 0;
  int fill_low = 99;
  int fill_high = -99;
  logic fault_before = 1'b0;
  logic running_before = 1'b1;
  logic trained_before = 1'b1;

  always @(negedge dut.left_word_clock) begin
    if (fifo_watch) begin
      if (dut.fifo_fault && !fault_before) fifo_faults++;
      if (!dut.fifo_running && running_before) fifo_stops++;
      if (!dut.trained && trained_before) trained_losses++;
      if (int'($signed(dut.fifo_fill)) < fill_low) fill_low = int'($signed(dut.fifo_fill));
      if (int'($signed(dut.fifo_fill)) > fill_high) fill_high = int'($signed(dut.fifo_fill));
    end
    fault_before = dut.fifo_fault;
    running_before = dut.fifo_running;
    trained_before = dut.trained;
  end

  // words written into the FIFO when its reader takes the first one
  int fifo_start_depth [$];

  always @(negedge dut.left_word_clock) begin
    if (dut.right_fifo.state == 2'd1 && dut.right_fifo.gray_synced != '0) begin
      #(9.99);
      fifo_start_depth.push_back(int'(dut.right_fifo.write_pointer));
    end
  end

  // The two-state simulation resolves every synchronizer at once, so the
  // write pointer synchronizer is held at zero to stand for one that
  // resolves late. Held until the first left edge after the first write it
  // adds one left cycle, held until the second it adds two.
  task automatic hold_fifo_start(int extra);
    if (extra <= 0) return;
    do @(negedge dut.left_word_clock); while (dut.right_fifo.state != 2'd1);
    force dut.right_fifo.pointer_sync.stage = '0;
    @(dut.right_fifo.write_gray);
    repeat (extra) @(posedge dut.left_word_clock);
    #1 release dut.right_fifo.pointer_sync.stage;
  endtask

  // sample 0 of every played emission exactly CORE_LATENCY core cycles after its marker
  bit latency_watch = 1'b0;
  int latency_checked = 0;
  int latency_errors = 0;

  task automatic check_latency();
    realtime marked;
    bit early;
    marked = $realtime;
    repeat (CORE_LATENCY - 8) @(negedge dut.clk_core);
    early = dut.out_valid;
    repeat (8) @(negedge dut.clk_core);
    latency_checked++;
    if (early || !dut.out_valid) begin
      latency_errors++;
      if (latency_errors <= 4)
        fail($sformatf("%s: marker at %0.1f us, out_valid %0d at %0d and %0d at %0d cycles", test_name,
                       marked / 1000.0, early, CORE_LATENCY - 8, dut.out_valid, CORE_LATENCY));
    end
  endtask

  always @(negedge dut.clk_core)
    if (latency_watch && dut.in_marker) fork check_latency(); join_none

  // grants and bank writes against the parameter fetch
  bit bank_watch = 1'b0;
  int grants_while_fetching = 0;
  int bank_writes_while_playing = 0;
  logic [1:0] pending_before = '0;
  logic [1:0] fetch_started = '0;

  always @(negedge dut.clk_core) begin
    if (bank_watch) begin
      if (dut.grant_push && (pending_before[dut.grant_write_data.buffer] || fetch_started[dut.grant_write_data.buffer])) begin
        grants_while_fetching++;
        fail($sformatf("%s: buffer %0d granted while the fetch into its bank runs", test_name,
                       dut.grant_write_data.buffer));
      end
      if (dut.bank_write.enable && dut.buffer_state[dut.bank_write.buffer] == 3'd4) begin
        bank_writes_while_playing++;
        if (bank_writes_while_playing <= 4)
          fail($sformatf("%s: bank %0d written while its buffer plays", test_name, dut.bank_write.buffer));
      end
    end
    pending_before = dut.bank_pending;
    fetch_started = '0;
    if (dut.fetch_request) fetch_started[dut.fetch_buffer] = 1'b1;
  end

  // every grant with the reset state on both sides of the crossing
  int          grant_count = 0;
  int          grant_buffer [$];
  realtime     grant_time [$];
  logic        grant_left_reset [$];
  logic        grant_core_saw [$];
  logic        core_saw_before = 1'b0;

  // the core decided on the grant with the left_reset of the cycle before
  always @(negedge dut.clk_core) begin
    if (dut.grant_push) begin
      grant_count++;
      grant_buffer.push_back(int'(dut.grant_write_data.buffer));
      grant_time.push_back($realtime);
      grant_left_reset.push_back(!dut.rst_left_n);
      grant_core_saw.push_back(core_saw_before);
    end
    core_saw_before = dut.replay_core.left_reset;
  end

  // left reset edges, for the timing of the protocol cases
  realtime left_reset_fell = 0.0;

  always @(negedge dut.rst_left_n) left_reset_fell = $realtime;

  // events in the event FIFO, counted at both ends
  int event_pushes = 0;
  int event_pops = 0;
  int event_peak = 0;
  int both_held_cycles = 0;

  always @(negedge dut.left_word_clock)
    if (dut.event_push && !dut.event_full) event_pushes++;

  always @(negedge dut.clk_core) begin
    if (dut.event_pop) event_pops++;
    if (event_pushes - event_pops > event_peak) event_peak = event_pushes - event_pops;
    if (dut.buffer_state[0] >= 3'd2 && dut.buffer_state[1] >= 3'd2) both_held_cycles++;
  end

  always @(posedge dut.clk_link_edge) begin
    link_edge_last = $realtime;
    if (link_release >= 0.0 && $realtime - link_release < 20.0) link_release_errors++;
  end

  // bad input: the edge clock runs through the whole start-up sequence
  initial if ($test$plusargs("link_edge_free")) force dut.clocks.link_edge_stop = 1'b0;

  always @(negedge dut.link_gearing_reset) begin
    link_releases++;
    link_release = $realtime;
    if ($realtime - link_edge_last < 20.0) link_release_errors++;
  end

  // tests
  task automatic test_short();
    power_up();
    set_training_check();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    write_set(300, {cases, "/core_back_to_back/set_300.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    load_case(2, "core_back_to_back", 1, 128);
    wait_trained("short", 30ms);

    // two emissions played back to back from A and B, then one more
    fire_played(0, 0, 128);
    #15us;
    fire_played(1, 7, 128);
    wait_frames(0, 300us);
    wait_frames(1, 300us);
    fire_played(2, 300, 128);
    wait_frames(2, 300us);

    usb.read_register(REG_PLAYED, value);
    check(value == 3, $sformatf("short: PLAYED reads %0d", value));
    closing_checks();
  endtask

  // every committed core case in turn, the saturating one among them, each
  // at the window of its case
  task automatic test_cases();
    string names [3] = '{"core_saturate", "core_min_lag", "core_steep"};
    int sets [3] = '{3, 2, 1};
    int windows [3];
    power_up();
    foreach (names[i]) begin
      windows[i] = case_window({cases, "/", names[i]});
      write_set(sets[i], $sformatf("%s/%s/set_%0d.hex", cases, names[i], sets[i]));
      load_case(i, names[i], 0, windows[i]);
    end
    configure(windows[0], 1024, 1'b0);
    wait_trained("cases", 30ms);

    foreach (names[i]) begin
      write_register(REG_WINDOW, windows[i]);
      #5us;
      fire_played(i, sets[i], windows[i]);
      wait_frames(i, 600us);
    end
    closing_checks();
  endtask

  // A new steering on every emission. WINDOW is changed during each capture
  // and the set of the playing emission is overwritten in HyperRAM, and
  // neither may reach an emission that has already fired.
  task automatic test_steering();
    string folder;
    int sets [6];
    if (!$value$plusargs("steering=%s", folder)) begin
      fail("steering: no +steering=DIR");
      return;
    end
    for (int e = 0; e < 6; e++) sets[e] = 20 + 37 * e;
    power_up();
    for (int e = 0; e < 6; e++) write_set(sets[e], $sformatf("%s/set_%0d.hex", folder, sets[e]));
    configure(128, 1024, 1'b0);
    wait_trained("steering", 30ms);

    for (int e = 0; e < 6; e++) begin
      front.load_emission(e % 4, $sformatf("%s/emission_%0d.hex", folder, e), 512);
      back_end.load_samples(e % 4, $sformatf("%s/expected_%0d.hex", folder, e));
      fire_played(e % 4, sets[e], 128);
      #3us write_register(REG_WINDOW, 64);
      #30us;
      for (int i = 0; i < SET_WORDS; i++) usb.words[i] = 16'(i * 7 + e);
      usb.hram_write(sets[e] * SET_BYTES, SET_WORDS, status);
      check(status == 0, $sformatf("steering: set %0d overwritten while emission %0d plays", sets[e], e));
      write_register(REG_WINDOW, 128);
      wait_frames(next_number - 1, 300us);
    end
    closing_checks();
  endtask

  // Left cable pulled during a capture: the emission gets a dropped frame
  // and its number, triggers during the pull are never seen, and after the
  // return the next trigger plays the set that it names.
  task automatic test_pull_left();
    logic [31:0] startups, drops;
    power_up();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    wait_trained("pull", 30ms);
    usb.read_register(REG_STARTUPS, startups);

    fire_played(0, 0, 128);
    wait_frames(0, 300us);
    fire_dropped(1, 7, 128, CAUSE_SIDE_RESET);
    #4us front.pulled[0] = 1'b1;
    #20us;
    begin
      longint start;
      front.fire(1, 7, start);
      #20us front.fire(1, 7, start);
    end
    wait_frames(1, 300us);
    #100us front.pulled[0] = 1'b0;
    wait_trained("pull: after the return", 30ms);

    usb.read_register(REG_STARTUPS, value);
    check(value[15:0] == startups[15:0] + 1, $sformatf("pull: %0d left start-up sequences for one return",
                                                     value[15:0] - startups[15:0]));
    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_SIDE_RESET - 1), drops);
    check(drops == 1, $sformatf("pull: SIDE_RESET counter reads %0d", drops));
    fire_played(1, 7, 128);
    wait_frames(2, 300us);
    closing_checks();
  endtask

  // one extra edge on the right clock, then one missing edge on the left
  // clock, each a clock loss followed by retraining
  task automatic test_glitch();
    logic [31:0] startups;
    power_up();
    write_set(0, {cases, "/core_short/set_0.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    wait_trained("glitch", 30ms);
    fire_played(0, 0, 128);
    wait_frames(0, 300us);

    usb.read_register(REG_STARTUPS, startups);
    front.extra_edges[1] = 1;
    #2us usb.read_register(REG_STATUS, value);
    check(value[5] == 1'b0 || value[3:2] != 2'd3, $sformatf("glitch: extra right edge seen (STATUS %08h)", value));
    wait_trained("glitch: after the extra edge", 30ms);
    usb.read_register(REG_STARTUPS, value);
    check(value[31:16] == startups[31:16] + 1, "glitch: one right start-up sequence");
    fire_played(0, 0, 128);
    wait_frames(1, 300us);

    front.missing_edges[0] = 1;
    #2us usb.read_register(REG_STATUS, value);
    check(value[4] == 1'b0 || value[1:0] != 2'd3, $sformatf("glitch: missing left edge seen (STATUS %08h)", value));
    wait_trained("glitch: after the missing edge", 30ms);
    usb.read_register(REG_STARTUPS, value);
    check(value[15:0] == startups[15:0] + 1, "glitch: one left start-up sequence");
    fire_played(0, 0, 128);
    wait_frames(2, 300us);
    closing_checks();
  endtask

  // Retraining with the trigger trained on its own pattern. Each round moves
  // the right cable by 6.25 ns and the trigger by a grid step, so over three
  // rounds the right words cross a left clock edge and the FIFO comes up at
  // another latency, and the trigger edge passes the sampling instant.
  // Rounds 1 and 2 also start the FIFO one and two cycles late, so it comes
  // up at each of the depths that the specification allows.
  // Every round must still match sample for sample.
  task automatic test_retrain();
    int settings [4];
    int depths [4];
    bit seen [6];
    power_up();
    front.trigger_pattern = 1'b1;
    write_set(0, {cases, "/core_short/set_0.hex"});
    configure(128, 1024, 1'b1);
    load_case(0, "core_short", 0, 128);
    wait_trained("retrain", 30ms);
    for (int round = 0; round < 4; round++) begin
      usb.read_register(REG_LANE + 16'd4 * 16'd16, value);
      settings[round] = int'(value[14:8]);
      usb.read_register(REG_LANE + 16'd4 * 16'd32, value);
      depths[round] = (fifo_start_depth.size() > 0) ? fifo_start_depth[$] : -1;
      $display("retrain round %0d: lane 16 setting %0d, trigger setting %0d, FIFO started with %0d words", round,
               settings[round], value[14:8], depths[round]);
      fire_played(0, 0, 128);
      wait_frames(next_number - 1, 300us);
      if (round == 3) break;
      front.side_delay[1] += 6.25;
      front.lane_skew[32] += 1.25;
      fork
        automatic int extra = (round + 1 == 3 || $test$plusargs("no_hold")) ? 0 : round + 1;
        hold_fifo_start(extra);
      join_none
      write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
      #200us;
      wait_trained($sformatf("retrain round %0d", round + 1), 30ms);
    end
    check(settings[0] != settings[1] || settings[1] != settings[2] || settings[2] != settings[3],
          $sformatf("retrain: right lane settings %0d %0d %0d %0d", settings[0], settings[1], settings[2], settings[3]));
    foreach (seen[i]) seen[i] = 1'b0;
    foreach (depths[i]) if (depths[i] >= 0 && depths[i] < 6) seen[depths[i]] = 1'b1;
    check(seen[3] && seen[4] && seen[5], $sformatf("retrain: FIFO started with %0d, %0d, %0d and %0d words",
                                                   depths[0], depths[1], depths[2], depths[3]));
    closing_checks();
  endtask

  // Each clock domain reset alone in mid-traffic, with an access right
  // after its reset ends.
  task automatic test_resets();
    power_up();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    wait_trained("resets", 30ms);
    fire_played(0, 0, 128);
    wait_frames(0, 300us);

    // link: the emission in flight is cut, the back end must lock again
    back_end.expect_any(next_number);
    back_end.allowed_lock_losses = 4;
    begin
      longint start;
      front.fire(1, 7, start);
    end
    next_number++;
    #30us write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_LINK);
    #50us;
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    check(back_end.locked_all(), "resets: link locked again after its reset");

    // usb: the reply to the reset command itself may be lost with the reset
    begin
      logic [63:0] reply;
      bit ok;
      usb.send_byte(8'h10);
      usb.send_bytes(REG_COMMAND, 2);
      usb.send_bytes(32'h1 << COMMAND_RESET_USB, 4);
      #2us usb.flush();
      usb.read_register(REG_ID, value);
      check(value == ID_VALUE, $sformatf("resets: ID read right after the usb reset reads %08h", value));
    end

    // hram: a HyperRAM read right after its reset
    write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_HRAM);
    usb.hram_read(0, 16, status);
    check(status == 0, $sformatf("resets: HyperRAM read right after its reset, status %0d", status));
    #200us;
    fire_played(1, 7, 128);
    wait_frames(next_number - 1, 300us);

    // core: the emission numbers restart, both sides retrain and the link
    // restarts with the output FIFO
    back_end.allowed_lock_losses = 8;
    write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_CORE);
    usb.read_register(REG_EMISSIONS, value);
    check(value == 0, $sformatf("resets: EMISSIONS reads %0d right after the core reset", value));
    next_number = 0;
    back_end.reset_numbers();
    wait_trained("resets: after the core reset", 30ms);
    fire_played(0, 0, 128);
    wait_frames(0, 300us);
    closing_checks();
  endtask

  // bring-up shared by the protocol cases
  task automatic protocol_setup(string label, int window);
    power_up();
    write_set(0, {cases, "/core_short/set_0.hex"});
    configure(window, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    wait_trained(label, 30ms);
  endtask

  // TC-M1: a second left reset before the left side has read its new grants
  task automatic test_murphi_m1();
    protocol_setup("m1", 128);
    front.pulled[0] = 1'b1;
    #50us front.pulled[0] = 1'b0;
    value = '0;
    for (int polls = 0; polls < 1000 && value[4] == 1'b0; polls++) begin
      #2us usb.read_register(REG_STATUS, value);
    end
    check(value[4] == 1'b1, "m1: left clock good again after the first pull");
    #2us front.pulled[0] = 1'b1;
    #50us front.pulled[0] = 1'b0;
    wait_trained("m1: after the second reset", 30ms);
    fire_played(0, 0, 128);
    wait_frames(0, 300us);
    closing_checks();
  endtask

  // TC-M4: ACCEPT, then DONE, still in the event FIFO when the left side
  // resets. The pull follows the event write inside bf_top, because no port
  // shows that instant.
  task automatic wait_event(logic [1:0] kind);
    do @(posedge dut.left_word_clock);
    while (!(dut.event_push && !dut.event_full && dut.event_write_data.kind == kind));
  endtask

  task automatic test_murphi_m4();
    longint start;
    string folder;
    protocol_setup("m4", 128);
    back_end.expect_dropped(next_number, CAUSE_SIDE_RESET, 0, 128);
    front.fire(0, 0, start);
    next_number++;
    wait_event(2'd0);
    front.pulled[0] = 1'b1;
    wait_frames(next_number - 1, 300us);
    #50us front.pulled[0] = 1'b0;
    wait_trained("m4: after the first reset", 30ms);

    if (!$value$plusargs("short_window=%s", folder)) folder = "build/verif-top/short_window";
    back_end.load_samples(1, {folder, "/expected_0.hex"});
    write_register(REG_WINDOW, WINDOW_MIN);
    #5us;
    back_end.expect_played(next_number, 0, WINDOW_MIN, 1);
    front.fire(0, 0, start);
    next_number++;
    wait_event(2'd2);
    front.pulled[0] = 1'b1;
    wait_frames(next_number - 1, 300us);
    #50us front.pulled[0] = 1'b0;
    wait_trained("m4: after the second reset", 30ms);
    closing_checks();
  endtask

  // TC-M5: one left clock edge removed during a capture
  task automatic test_murphi_m5();
    longint start;
    protocol_setup("m5", 128);
    back_end.expect_frame(next_number, (1 << CAUSE_SIDE_RESET) | (1 << CAUSE_CLOCK_LOST), 0, 128, -1, 0, -1);
    front.fire(0, 0, start);
    next_number++;
    while (front.bit_now() < start + 200) #5;
    front.missing_edges[0] = 1;
    wait_frames(next_number - 1, 300us);
    wait_trained("m5: after the lost edge", 30ms);
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    closing_checks();
  endtask

  // the sets and emissions of the committed cases at WINDOW = 128, by slot
  int case_sets [4] = '{0, 7, 300, 3};

  task automatic load_four_cases();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    write_set(300, {cases, "/core_back_to_back/set_300.hex"});
    write_set(3, {cases, "/core_saturate/set_3.hex"});
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    load_case(2, "core_back_to_back", 1, 128);
    load_case(3, "core_saturate", 0, 128);
  endtask

  // last rising edge of each word clock, for the phase between them
  realtime left_rise = 0.0;
  realtime right_rise = 0.0;

  always @(posedge dut.left_word_clock) left_rise = $realtime;
  always @(posedge dut.right_word_clock) right_rise = $realtime;

  function automatic realtime word_phase();
    realtime phase;
    phase = right_rise - left_rise;
    while (phase < 0.0) phase += 20.0;
    while (phase >= 20.0) phase -= 20.0;
    return phase;
  endfunction

  // The right cable (clock and lanes together) walks slowly against the left
  // one during a long run of emissions, behind it or, with +right_ahead,
  // ahead of it. The right words then reach the FIFO a word period later or
  // earlier, which the FIFO must absorb without a fault and without moving
  // the right lanes against the left ones.
  task automatic test_phase_sweep();
    realtime walk, spacing, phase_start, delay_start, walked;
    int count;
    bit ahead;
    string direction;
    logic [31:0] faults;
    walk = 25.0;
    count = 40;
    spacing = 50.0e3;
    void'($value$plusargs("walk_ns=%f", walk));
    void'($value$plusargs("emissions=%d", count));
    ahead = $test$plusargs("right_ahead");
    power_up();
    load_four_cases();
    configure(128, 1024, 1'b0);
    wait_trained("phase sweep", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;

    #2us;
    phase_start = word_phase();
    delay_start = front.side_delay[1];
    fifo_watch = 1'b1;

    // The walk ahead lowers the right cable delay every 100 ns. The drift is
    // started with no room to walk, which takes the side off the grid.
    if (ahead) begin
      front.start_drift(1, 1.0e-6, 0.0);
      fork
        begin
          int steps;
          steps = int'(count * spacing / 100.0);
          for (int i = 1; i <= steps; i++) begin
            #100;
            front.side_delay[1] = delay_start - walk * i / steps;
          end
        end
      join_none
    end else begin
      front.start_drift(1, walk / (count * spacing), walk);
    end

    for (int e = 0; e < count; e++) begin
      fire_played(e % 4, case_sets[e % 4], 128);
      #(spacing);
    end
    for (int n = 0; n < count; n++) wait_frames(n, 300us);
    fifo_watch = 1'b0;

    if (ahead) begin
      walked = delay_start - front.side_delay[1];
      direction = "ahead";
    end else begin
      walked = front.side_drift(1, front.bit_now());
      direction = "behind";
    end
    $display("phase sweep: right cable walked %0.2f ns %s, word clock phase %0.2f ns at the start and %0.2f ns at the end",
             walked, direction, phase_start, word_phase());
    $display("phase sweep: FIFO fill seen by the reader %0d to %0d words", fill_low, fill_high);
    check(walked >= 20.0, $sformatf("phase sweep: the right side walked %0.2f ns, at least a word period", walked));
    check(fill_high > fill_low, "phase sweep: the fill seen by the reader moved as the phase walked");
    check(fifo_faults == 0 && fifo_stops == 0 && trained_losses == 0,
          $sformatf("phase sweep: %0d FIFO faults, %0d FIFO stops, %0d losses of the trained state", fifo_faults,
                    fifo_stops, trained_losses));
    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_FIFO_FAULT - 1), faults);
    check(faults == 0, $sformatf("phase sweep: FIFO_FAULT counter reads %0d", faults));
    check(latency_checked == count && latency_errors == 0,
          $sformatf("phase sweep: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, count));
    closing_checks();
  endtask

  // The trigger edge is moved across the sampling instant of the left
  // capture clock in steps finer than the grid, and the side is trained
  // again at every step with the front end's pattern on the trigger.
  task automatic test_trigger_sweep();
    realtime base, step;
    int first, count, step_ps;
    bit trained_trigger;
    first = 0;
    count = 11;
    step_ps = 500;
    void'($value$plusargs("sweep_first=%d", first));
    void'($value$plusargs("sweep_count=%d", count));
    void'($value$plusargs("sweep_step_ps=%d", step_ps));
    step = real'(step_ps) / 1000.0;
    trained_trigger = !$test$plusargs("untrained_trigger");

    power_up();
    base = front.lane_skew[32];
    front.off_grid[32] = 1'b1;
    front.trigger_pattern = trained_trigger;
    front.lane_skew[32] = base + first * step;
    write_set(0, {cases, "/core_short/set_0.hex"});
    configure(128, 1024, trained_trigger);
    load_case(0, "core_short", 0, 128);
    wait_trained("trigger sweep", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;

    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        front.lane_skew[32] = base + (first + i) * step;
        write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
        #200us;
        wait_trained($sformatf("trigger sweep step %0d", first + i), 30ms);
      end
      usb.read_register(REG_LANE + 16'd4 * 16'd32, value);
      $display("trigger sweep: trigger %0.3f ns after lane 0, aligner setting %0d", front.lane_skew[32] - base,
               value[14:8]);
      fire_played(0, 0, 128);
      wait_frames(next_number - 1, 300us);
    end
    check(latency_checked == count && latency_errors == 0,
          $sformatf("trigger sweep: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, count));
    closing_checks();
  endtask

  // Triggers that arrive before training has passed. An untrained trigger
  // during the first training is dropped with SIDE_DOWN and numbered. A
  // trained trigger is ignored during a retraining and for 280 left cycles
  // (5.6 us) after it passes, and takes no number. The front end drops its
  // pattern 2 us after the retraining's requests fall, so the trigger 3 us
  // after them is clear of the pattern and still inside the mute.
  task automatic test_untrained_trigger();
    longint start;
    realtime passed, delay;
    logic [31:0] drops;
    delay = 3.0e3;
    void'($value$plusargs("mute_trigger_ns=%f", delay));
    power_up();
    write_set(0, {cases, "/core_short/set_0.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    front.triggers_in_training = 1'b1;
    bank_watch = 1'b1;

    // untrained trigger in the first training
    value = '0;
    for (int polls = 0; polls < 100 && value[1:0] != 2'd2; polls++) #20us usb.read_register(REG_STATUS, value);
    check(value[1:0] == 2'd2, $sformatf("untrained trigger: first training under way (STATUS %08h)", value));
    #1ms;
    back_end.expect_dropped(next_number, CAUSE_SIDE_DOWN, 0, 128);
    front.fire(0, 0, start);
    check(front.training(0, start), "untrained trigger: trigger sent over the training pattern");
    next_number++;
    wait_frames(next_number - 1, 300us);
    wait_trained("untrained trigger", 30ms);
    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_SIDE_DOWN - 1), drops);
    check(drops == 1, $sformatf("untrained trigger: SIDE_DOWN counter reads %0d", drops));
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);

    // trained trigger during a retraining and just after it
    front.trigger_pattern = 1'b1;
    front.train_response = 2.0e3;
    configure(128, 1024, 1'b1);
    write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
    value = '0;
    for (int polls = 0; polls < 100 && value[1:0] != 2'd2; polls++) #20us usb.read_register(REG_STATUS, value);
    check(value[1:0] == 2'd2, $sformatf("untrained trigger: retraining under way (STATUS %08h)", value));
    #1ms;
    front.fire(0, 0, start);
    check(front.training(0, start), "untrained trigger: trained trigger sent over the retraining pattern");
    wait (left_train === 1'b0);
    passed = $realtime;
    #(delay);
    front.fire(0, 0, start);
    check(!front.training(0, start), $sformatf("untrained trigger: trigger sent %0.1f us after the request fell, after the pattern",
                                              (front.bit_time(start) - passed) / 1000.0));
    #60us;
    usb.read_register(REG_EMISSIONS, value);
    check(value == next_number, $sformatf("untrained trigger: EMISSIONS reads %0d after two ignored triggers", value));
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_SIDE_DOWN - 1), drops);
    check(drops == 1, $sformatf("untrained trigger: SIDE_DOWN counter still reads %0d", drops));
    closing_checks();
  endtask

  // Triggers at exactly the highest rate of the specification for WINDOW =
  // 128, with the core clock 100 ppm slow against the modulator clock (run
  // with +ppm=-100). Then one trigger half a period early.
  task automatic test_rate();
    real period_bits, scale;
    longint first, wanted, start;
    int count, slot, drops_seen, played_seen, extra_first;
    logic [31:0] drops, played;
    count = 20;
    scale = 1.0;
    void'($value$plusargs("emissions=%d", count));
    void'($value$plusargs("rate_scale=%f", scale));
    period_bits = (2048.0 + 16.0) * 20.0 / (1.0 - 100.0e-6) / 5.0 * scale;
    power_up();
    load_four_cases();
    configure(128, 1024, 1'b0);
    wait_trained("rate", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    $display("rate: trigger period %0.4f bits (%0.4f us)", period_bits, period_bits * 5.0e-3);

    first = front.bit_now() + 200;
    for (int k = 0; k < count; k++) begin
      wanted = first + longint'($ceil(k * period_bits));
      while (front.bit_now() < wanted - 100) #100;
      back_end.expect_played(next_number, case_sets[k % 4], 128, k % 4);
      front.fire_at(k % 4, case_sets[k % 4], wanted, start);
      if (start != wanted) fail($sformatf("rate: trigger %0d at bit %0d, wanted %0d", k, start, wanted));
      next_number++;
    end

    // one trigger early, then the schedule goes on; exactly one of them must
    // find both buffers taken
    extra_first = next_number;
    for (int k = count - 1; k < count + 3; k++) begin
      wanted = first + longint'($ceil(((k == count - 1) ? k + 0.5 : k) * period_bits));
      slot = (k + 1) % 4;
      while (front.bit_now() < wanted - 100) #100;
      back_end.expect_frame(next_number, 1 | (1 << CAUSE_NO_BUFFER), case_sets[slot], 128, slot, 0, 4'hF);
      front.fire_at(slot, case_sets[slot], wanted, start);
      next_number++;
    end
    for (int n = 0; n < next_number; n++) wait_frames(n, 300us);

    drops_seen = 0;
    for (int n = extra_first; n < next_number; n++)
      if (back_end.frame_cause[n % 64] == CAUSE_NO_BUFFER) drops_seen++;
    check(drops_seen == 1, $sformatf("rate: %0d of the four triggers from the early one dropped with NO_BUFFER", drops_seen));
    usb.read_register(REG_DROPS + 16'd4 * (CAUSE_NO_BUFFER - 1), drops);
    usb.read_register(REG_PLAYED, played);
    check(drops == 1 && played == next_number - 1, $sformatf("rate: NO_BUFFER counter %0d, PLAYED %0d", drops, played));
    $display("rate: both buffers held an emission in %0d core cycles, event FIFO peak %0d of 16", both_held_cycles,
             event_peak);
    check(both_held_cycles > 0, "rate: both replay buffers held an emission at once");
    check(latency_checked == played && latency_errors == 0,
          $sformatf("rate: sample 0 at %0d cycles in %0d of %0d played emissions", CORE_LATENCY,
                    latency_checked - latency_errors, played));
    closing_checks();
  endtask

  // TC-M2: GRANT(A) queued after the left side went into reset and before
  // the core has seen that reset. The pull is timed from the end of the
  // playback of A, which frees A, so the grant follows within a cycle.
  task automatic test_murphi_m2();
    realtime core_period, grant_due, shift, last_rise;
    int grants_before, index, cycles;
    bit reached;
    shift = 0.0;
    void'($value$plusargs("m2_shift_ns=%f", shift));
    protocol_setup("m2", 128);
    bank_watch = 1'b1;
    fire_played(0, 0, 128);

    // A plays emission 0; its last word is read at position 2043
    wait (dut.replay_core.playing && dut.replay_core.play_buffer == 1'b0);
    do @(negedge dut.clk_core); while (dut.replay_core.position < 15'd1900);
    @(negedge dut.clk_core) core_period = $realtime;
    @(negedge dut.clk_core) core_period = $realtime - core_period;
    cycles = 2043 - int'(dut.replay_core.position);
    grant_due = $realtime + (cycles + 1.5) * core_period;

    // The left reset follows the last word clock edge by about 60 ns. It
    // must fall inside the two core cycles before the grant decision.
    grants_before = grant_count;
    do begin
      @(posedge dut.left_word_clock);
      last_rise = $realtime;
    end while (last_rise < grant_due - 90.0 + shift);
    #1 front.pulled[0] = 1'b1;
    for (int waited = 0; waited < 2000 && grant_count == grants_before; waited++) #10;
    index = grants_before;
    while (index < grant_count && grant_buffer[index] != 0) index++;
    reached = index < grant_count && grant_left_reset[index] && !grant_core_saw[index];
    if (index < grant_count)
      $display("m2: GRANT(A) at %0.3f us, last left edge %0.1f ns and left reset %0.1f ns before it, left reset %0d, core saw it %0d",
               grant_time[index] / 1000.0, grant_time[index] - last_rise, grant_time[index] - left_reset_fell,
               grant_left_reset[index], grant_core_saw[index]);
    check(reached, "m2: GRANT(A) queued while the left side was in reset and before the core saw the reset");
    wait_frames(0, 300us);

    #100us front.pulled[0] = 1'b0;
    grants_before = grant_count;
    wait_trained("m2: after the return", 30ms);
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    check(grant_count > grants_before, $sformatf("m2: %0d grants after the return", grant_count - grants_before));
    closing_checks();
  endtask

  // TC-M3: a dropped emission frees its buffer while the fetch of its set
  // still runs. A HyperRAM soft reset makes the fetch wait for the
  // controller's start-up (160 us), so it outlasts three captures and the
  // 8,192-cycle limit.
  task automatic wait_capture_end();
    do @(negedge dut.left_word_clock); while (!dut.capturing);
    do @(negedge dut.left_word_clock); while (dut.capturing);
  endtask

  task automatic test_murphi_m3();
    string variant;
    longint start;
    logic [31:0] counter;
    variant = "basic";
    void'($value$plusargs("variant=%s", variant));
    power_up();
    load_four_cases();
    configure(variant == "basic" ? WINDOW_MIN : 128, 1024, 1'b0);
    wait_trained("m3", 30ms);
    bank_watch = 1'b1;
    latency_watch = 1'b1;

    if (!$test$plusargs("fast_fetch")) write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_HRAM);
    if (variant == "basic") begin
      back_end.expect_dropped(next_number, CAUSE_SET_NOT_READY, 3, WINDOW_MIN);
      front.fire(3, 3, start);
      next_number++;
      wait_capture_end();
      back_end.expect_dropped(next_number, CAUSE_SET_NOT_READY, 3, WINDOW_MIN);
      front.fire(3, 3, start);
      next_number++;
      wait_capture_end();
      back_end.expect_dropped(next_number, CAUSE_NO_BUFFER, 3, WINDOW_MIN);
      front.fire(3, 3, start);
      next_number++;

      // both buffers dropped and free in the core, both fetches still running
      for (int waited = 0; waited < 4000 && !(dut.buffer_state[0] == 3'd0 && dut.buffer_state[1] == 3'd0); waited++)
        #100;
      check(dut.buffer_state[0] == 3'd0 && dut.buffer_state[1] == 3'd0 && dut.bank_pending == 2'b11,
            $sformatf("m3: both dropped, fetches pending %b", dut.bank_pending));
      back_end.expect_dropped(next_number, CAUSE_NO_BUFFER, 3, WINDOW_MIN);
      front.fire(3, 3, start);
      next_number++;
      #2us check(dut.bank_pending == 2'b11, $sformatf("m3: fetches still pending %b after the fourth trigger", dut.bank_pending));
      for (int n = 0; n < next_number; n++) wait_frames(n, 400us);
    end else begin
      int side;
      side = (variant == "abort") ? 1 : 0;
      back_end.expect_frame(next_number, side ? (1 << CAUSE_CLOCK_LOST) | (1 << CAUSE_FIFO_FAULT)
                                              : (1 << CAUSE_SIDE_RESET) | (1 << CAUSE_CLOCK_LOST), 3, 128, -1, 0, -1);
      front.fire(3, 3, start);
      next_number++;
      while (front.bit_now() < start + 800) #5;
      front.pulled[side] = 1'b1;
      wait_frames(next_number - 1, 300us);
      check(dut.bank_pending[0], "m3: buffer A freed while the fetch into its bank runs");
      #100us front.pulled[side] = 1'b0;
      wait_trained($sformatf("m3 %s: after the return", variant), 30ms);
    end

    // every fetch ends, then three emissions play with their own sets
    wait (dut.bank_pending == 2'b00);
    write_register(REG_WINDOW, 128);
    #5us;
    fire_played(1, 7, 128);
    #15us fire_played(2, 300, 128);
    wait_frames(next_number - 2, 300us);
    fire_played(0, 0, 128);
    for (int n = 0; n < next_number; n++) wait_frames(n, 300us);

    if (variant == "basic") begin
      usb.read_register(REG_DROPS + 16'd4 * (CAUSE_SET_NOT_READY - 1), counter);
      check(counter == 2, $sformatf("m3: SET_NOT_READY counter reads %0d", counter));
      usb.read_register(REG_DROPS + 16'd4 * (CAUSE_NO_BUFFER - 1), counter);
      check(counter == 2, $sformatf("m3: NO_BUFFER counter reads %0d", counter));
    end
    check(grants_while_fetching == 0 && bank_writes_while_playing == 0,
          $sformatf("m3: %0d grants during a fetch into the bank, %0d bank writes during playback",
                    grants_while_fetching, bank_writes_while_playing));
    closing_checks();
  endtask

  // Trace records against the model's decimator outputs. The four slots of
  // load_four_cases are played as emission number modulo 4, so the slot of
  // a record follows from its emission number.
  localparam int TRACE_BASE = 32'h20_0000;
  localparam int TRACE_SAMPLES = 256;
  localparam logic [2:0] TRACE_RUNNING = 3'b001;
  localparam logic [2:0] TRACE_AHEAD = 3'b100;

  logic [10:0] decimated [4 * TRACE_SAMPLES * 128];
  int          corrupt_record = -1;

  task automatic load_decimated();
    string files [4];
    files = '{"core_short/stages/dec_0.hex", "core_back_to_back/stages/dec_0.hex",
              "core_back_to_back/stages/dec_1.hex", "core_saturate/stages/dec_0.hex"};
    for (int slot = 0; slot < 4; slot++)
      $readmemh({cases, "/", files[slot]}, decimated, slot * TRACE_SAMPLES * 128, (slot + 1) * TRACE_SAMPLES * 128 - 1);
    void'($value$plusargs("corrupt_record=%d", corrupt_record));
  endtask

  function automatic logic [63:0] expected_record(int record, int first_number, int channel);
    int number, sample;
    logic [63:0] value;
    number = first_number + record / TRACE_SAMPLES;
    sample = record % TRACE_SAMPLES;
    value = '0;
    for (int b = 0; b < 4; b++)
      value[11 * b +: 11] = decimated[((number % 4) * TRACE_SAMPLES + sample) * 128 + 32 * b + channel];
    value[59:44] = 16'(sample);
    value[63:60] = 4'(number);
    if (record == corrupt_record) value[11] = ~value[11];
    return value;
  endfunction

  // records first_record onward, read over USB in blocks of 1,024
  task automatic check_records(string label, int first_record, int count, int first_number, int channel);
    int mismatches, done, block;
    logic [63:0] record, wanted;
    mismatches = 0;
    done = 0;
    while (done < count) begin
      block = (count - done > 1024) ? 1024 : count - done;
      usb.hram_read(TRACE_BASE + 8 * (first_record + done), 4 * block, status);
      if (status != 0) begin
        fail($sformatf("%s: trace region read at record %0d, status %0d", label, first_record + done, status));
        return;
      end
      for (int r = 0; r < block; r++) begin
        record = {usb.words[4 * r + 3], usb.words[4 * r + 2], usb.words[4 * r + 1], usb.words[4 * r]};
        wanted = expected_record(first_record + done + r, first_number, channel);
        if (record !== wanted) begin
          mismatches++;
          if (mismatches <= 6)
            detail($sformatf("record %0d: %016h (emission %0d, sample %0d), model %016h (emission %0d, sample %0d)",
                             first_record + done + r, record, record[63:60], record[59:44], wanted, wanted[63:60],
                             wanted[59:44]));
        end
      end
      done += block;
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d trace records equal to the model", label, count - mismatches,
                                     count));
  endtask

  // TRACE_STATUS, TRACE_FILL (unless fill is negative) and STATUS bit 10
  task automatic check_trace_state(string label, logic [2:0] flags, int fill);
    logic [31:0] trace_status, trace_fill, board_status;
    string wanted_fill;
    usb.read_register(REG_TRACE_STATUS, trace_status);
    usb.read_register(REG_TRACE_FILL, trace_fill);
    usb.read_register(REG_STATUS, board_status);

    // icarus takes no string operand in a ternary
    wanted_fill = "any";
    if (fill >= 0) wanted_fill = $sformatf("%0d", fill);
    check(trace_status == 32'(flags) && (fill < 0 || trace_fill == fill) && board_status[10] == flags[0],
          $sformatf("%s: TRACE_STATUS %0h (%0h wanted), TRACE_FILL %0d (%s wanted), STATUS bit 10 %0d", label,
                    trace_status, flags, trace_fill, wanted_fill, board_status[10]));
  endtask

  task automatic trace_control(int channel, bit arm, bit stop);
    write_register(REG_TRACE_CONTROL, (32'(channel) << 8) | (32'(stop) << 1) | 32'(arm));
  endtask

  // the core's sample stream at the cycle where ARM took effect
  int arm_number = -1;
  int arm_index = -1;

  always @(negedge dut.clk_core)
    if (dut.host.trace_arm) begin
      arm_number = int'(dut.trace_number);
      arm_index = int'(dut.trace_index);
    end

  task automatic wait_sample(int number, int sample, output bit seen);
    seen = 1'b0;
    for (int cycles = 0; cycles < 20000 && !seen; cycles++) begin
      @(negedge dut.clk_core);
      seen = dut.trace_valid && dut.trace_number == 32'(number) && dut.trace_index == 16'(sample);
    end
  endtask

  // Fifteen emissions play untraced, then ARM is written while emission 14
  // plays, so the trace must begin with sample 0 of emission 15. The number
  // field of the traced emissions reads 15, 0 and 1.
  task automatic test_trace();
    int channel;
    bit seen;
    logic [31:0] control, fill;
    int marks, marks_kept;
    channel = 13;
    void'($value$plusargs("trace_channel=%d", channel));
    power_up();
    load_four_cases();
    load_decimated();
    configure(128, 1024, 1'b0);

    // region marked past the last record that the trace may write
    for (int i = 0; i < 3 * 1024 + 32; i++) usb.words[i] = 16'hC000 | 16'(i);
    usb.hram_write(TRACE_BASE, 3 * 1024 + 32, status);
    check(status == 0, $sformatf("trace: region marked while no trace runs, status %0d", status));
    wait_trained("trace", 30ms);
    check_trace_state("trace: before ARM", 3'b000, 0);

    for (int e = 0; e < 15; e++) begin
      fire_played(e % 4, case_sets[e % 4], 128);
      if (e < 14) #45us;
    end
    wait_sample(14, 64, seen);
    check(seen, "trace: sample 64 of emission 14 reached the trace port");
    trace_control(channel, 1'b1, 1'b0);
    check(arm_number == 14 && arm_index > 0 && arm_index < TRACE_SAMPLES - 1,
          $sformatf("trace: ARM taken at sample %0d of emission %0d", arm_index, arm_number));
    check_trace_state("trace: armed during emission 14", TRACE_RUNNING, 0);
    usb.read_register(REG_TRACE_CONTROL, control);
    check(control[12:8] == 5'(channel), $sformatf("trace: TRACE_CONTROL channel reads %0d", control[12:8]));

    // STOP during emission 17 leaves a tail shorter than a burst, which the
    // writer must flush
    for (int e = 15; e < 18; e++) begin
      fire_played(e % 4, case_sets[e % 4], 128);
      if (e < 17) #45us;
    end
    wait_sample(17, 100, seen);
    check(seen, "trace: sample 100 of emission 17 reached the trace port");
    usb.read_register(REG_TRACE_FILL, fill);
    check(fill > 2 * TRACE_SAMPLES + 90 && fill < 2 * TRACE_SAMPLES + 110,
          $sformatf("trace: TRACE_FILL %0d during emission 17", fill));
    trace_control(channel, 1'b0, 1'b1);
    check_trace_state("trace: after STOP during emission 17", 3'b000, -1);
    usb.read_register(REG_TRACE_FILL, fill);
    check(fill > 2 * TRACE_SAMPLES + 100 && fill < 3 * TRACE_SAMPLES && fill % 16 != 0,
          $sformatf("trace: TRACE_FILL %0d after STOP, %0d records past the last full burst", fill, fill % 16));
    for (int n = 0; n < next_number; n++) wait_frames(n, 300us);
    #10us;
    check_trace_state("trace: end of emission 17", 3'b000, int'(fill));
    fire_played(18 % 4, case_sets[18 % 4], 128);
    wait_frames(18, 300us);
    #10us;
    check_trace_state("trace: emission 18 after STOP", 3'b000, int'(fill));

    check_records("trace", 0, int'(fill), 15, channel);
    marks = 3 * 1024 + 32 - 4 * int'(fill);
    usb.hram_read(TRACE_BASE + 8 * int'(fill), marks, status);
    marks_kept = 0;
    for (int i = 0; i < marks; i++) if (usb.words[i] == (16'hC000 | 16'(4 * int'(fill) + i))) marks_kept++;
    check(status == 0 && marks_kept == marks,
          $sformatf("trace: %0d of %0d marked words after the last record unchanged", marks_kept, marks));

    // a read past the records sets no flag once the trace has stopped
    check_trace_state("trace: read past the records after STOP", 3'b000, int'(fill));
    closing_checks();
  endtask

  // Host reads and writes of the trace region while a trace runs. The write
  // pointer is known only between emissions, once the writer has flushed,
  // where it is the region base plus TRACE_FILL records.
  task automatic test_trace_read_ahead();
    int channel, offset, pointer;
    bit seen;
    logic [31:0] fill, fill_after;
    channel = 20;
    offset = 0;
    void'($value$plusargs("trace_channel=%d", channel));
    void'($value$plusargs("ahead_offset=%d", offset));
    power_up();
    load_four_cases();
    load_decimated();
    configure(128, 1024, 1'b0);
    usb.words[0] = 16'h1234;
    usb.words[1] = 16'h5678;
    usb.hram_write(TRACE_BASE - 4, 2, status);
    check(status == 0, "read ahead: last two words below the trace region written");
    wait_trained("read ahead", 30ms);

    // armed, nothing written yet
    trace_control(channel, 1'b1, 1'b0);
    check_trace_state("read ahead: armed", TRACE_RUNNING, 0);
    for (int i = 0; i < 4; i++) usb.words[i] = 16'hDEAD;
    usb.hram_write(TRACE_BASE, 4, status);
    check(status == 1, $sformatf("read ahead: write at the region base while armed, status %0d", status));
    usb.hram_write(TRACE_BASE - 4, 4, status);
    check(status == 1, $sformatf("read ahead: write across the region base while armed, status %0d", status));
    usb.hram_read(TRACE_BASE - 4, 2, status);
    check(status == 0 && usb.words[0] == 16'h1234 && usb.words[1] == 16'h5678,
          $sformatf("read ahead: words below the region kept (%04h %04h)", usb.words[0], usb.words[1]));

    // emission 0 traced and flushed: read below and at the write pointer
    fire_played(0, case_sets[0], 128);
    wait_frames(0, 300us);
    #10us;
    check_trace_state("read ahead: emission 0 traced", TRACE_RUNNING, TRACE_SAMPLES);
    check_records("read ahead: below the pointer", 0, TRACE_SAMPLES, 0, channel);
    usb.hram_read(0, 16, status);
    check(status == 0, $sformatf("read ahead: set 0 read while tracing, status %0d", status));
    for (int i = 0; i < 4; i++) usb.words[i] = 16'hDEAD;
    usb.hram_write(TRACE_BASE, 4, status);
    check(status == 1, $sformatf("read ahead: write over record 0 while tracing, status %0d", status));
    check_records("read ahead: record 0 after the refused write", 0, 1, 0, channel);
    check_trace_state("read ahead: reads below the pointer", TRACE_RUNNING, TRACE_SAMPLES);

    usb.read_register(REG_TRACE_FILL, fill);
    pointer = TRACE_BASE + 8 * int'(fill) + offset;
    usb.hram_read(pointer, 1, status);
    check(status == 0, $sformatf("read ahead: read at byte %06h, status %0d", pointer, status));
    check_trace_state($sformatf("read ahead: read at byte %06h, %0d bytes from the pointer", pointer,
                                offset), TRACE_RUNNING | TRACE_AHEAD, TRACE_SAMPLES);

    // ARM clears the flag; a read past the pointer while emission 1 is written
    trace_control(channel, 1'b1, 1'b0);
    check_trace_state("read ahead: armed again", TRACE_RUNNING, 0);
    fire_played(1, case_sets[1], 128);
    wait_sample(1, 16, seen);
    usb.read_register(REG_TRACE_FILL, fill);
    usb.hram_read(TRACE_BASE + 8 * TRACE_SAMPLES, 64, status);
    usb.read_register(REG_TRACE_FILL, fill_after);
    check(seen && status == 0 && fill > 0 && fill_after < TRACE_SAMPLES,
          $sformatf("read ahead: read past emission 1 while it was written (TRACE_FILL %0d before, %0d after, status %0d)",
                    fill, fill_after, status));
    check_trace_state("read ahead: read past the pointer", TRACE_RUNNING | TRACE_AHEAD, -1);
    wait_frames(1, 300us);
    #10us;
    check_records("read ahead: emission 1", 0, TRACE_SAMPLES, 1, channel);

    // the same with a read across the pointer, which is the case of a host
    // that reads the trace as it is written
    trace_control(channel, 1'b1, 1'b0);
    check_trace_state("read ahead: armed a third time", TRACE_RUNNING, 0);
    fire_played(2, case_sets[2], 128);
    wait_sample(2, 16, seen);
    usb.hram_read(TRACE_BASE, 4 * 64, status);
    usb.read_register(REG_TRACE_FILL, fill_after);
    check(seen && status == 0 && fill_after < TRACE_SAMPLES,
          $sformatf("read ahead: emission 2 read while it was written (TRACE_FILL %0d after, status %0d)", fill_after,
                    status));
    check_trace_state("read ahead: read across the pointer", TRACE_RUNNING | TRACE_AHEAD, -1);
    wait_frames(2, 300us);
    #10us;
    check_records("read ahead: emission 2", 0, TRACE_SAMPLES, 2, channel);

    // the flag stays through STOP until the next ARM
    trace_control(channel, 1'b0, 1'b1);
    check_trace_state("read ahead: stopped", TRACE_AHEAD, TRACE_SAMPLES);

    // stopped before any record: reads and writes of the region are free
    trace_control(channel, 1'b1, 1'b0);
    trace_control(channel, 1'b0, 1'b1);
    check_trace_state("read ahead: armed and stopped", 3'b000, 0);
    usb.hram_read(TRACE_BASE, 1, status);
    check(status == 0, $sformatf("read ahead: read at the region base with no trace, status %0d", status));
    check_trace_state("read ahead: after the read with no trace", 3'b000, 0);
    for (int i = 0; i < 4; i++) usb.words[i] = 16'hBEE0 | 16'(i);
    usb.hram_write(TRACE_BASE, 4, status);
    check(status == 0, $sformatf("read ahead: write at the region base with no trace, status %0d", status));
    usb.hram_read(TRACE_BASE, 4, status);
    check(status == 0 && usb.words[0] == 16'hBEE0 && usb.words[3] == 16'hBEE3,
          $sformatf("read ahead: region base reads %04h .. %04h", usb.words[0], usb.words[3]));
    closing_checks();
  endtask

  // the full-length case from model.gen_cases --full
  task automatic test_full();
    string folder;
    realtime started;
    if (!$value$plusargs("full_cases=%s", folder)) folder = "build/verif-top/full";
    folder = {folder, "/core_full"};
    power_up();
    write_set(0, {folder, "/set_0.hex"});
    configure(WINDOW_MAX, 1024, 1'b0);
    front.load_emission(0, {folder, "/emission_0.hex"}, 4 * WINDOW_MAX);
    back_end.load_samples(0, {folder, "/expected_0.hex"});
    wait_trained("full", 30ms);
    started = $realtime;
    fire_played(0, 0, WINDOW_MAX);
    wait_frames(0, 2ms);
    $display("full: trigger to last frame %0.1f us of simulated time", ($realtime - started) / 1000.0);
    closing_checks();
  endtask

  // Icarus four-state run: every output is 0 or 1 after reset
  task automatic test_reset_values();
    int unknown;
    logic [21:0] outputs;
    front.started = 1'b1;
    wait (reset_n === 1'b0);
    #1us reset_n = 1'b1;
    #5us;
    unknown = 0;
    for (int n = 0; n < 200; n++) begin
      outputs = {led, left_train, right_train, link_clk, link_data, usb_rd_n, usb_wr_n, usb_oe_n,
                 usb_siwu_n, hram_ck, hram_cs_n, hram_reset_n};
      if ($isunknown(outputs)) begin
        if (unknown < 4) detail($sformatf("outputs %b at %0t", outputs, $realtime));
        unknown++;
      end
      #97;
    end
    check(unknown == 0, "reset values: every output port is 0 or 1 after reset");
  endtask

  // further tests, one file per area
  `include "tb_top_ci.svh"
  `include "tb_top_paths.svh"
  `include "tb_top_rates.svh"
  `include "tb_top_sources.svh"
  `include "tb_top_link.svh"
  `include "tb_top_fifo.svh"
  `include "tb_top_lag.svh"
  `include "tb_top_capture.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    wrong_sample = $test$plusargs("wrong_sample");
    $display("test %s, seed %0d", test_name, seed);
    random_state = seed;
    void'($urandom(random_state));

    if (test_name == "short") test_short();
    else if (test_name == "reset_values") test_reset_values();
    else if (test_name == "cases") test_cases();
    else if (test_name == "steering") test_steering();
    else if (test_name == "pull_left") test_pull_left();
    else if (test_name == "glitch") test_glitch();
    else if (test_name == "retrain") test_retrain();
    else if (test_name == "resets") test_resets();
    else if (test_name == "murphi_m1") test_murphi_m1();
    else if (test_name == "murphi_m4") test_murphi_m4();
    else if (test_name == "murphi_m5") test_murphi_m5();
    else if (test_name == "murphi_m2") test_murphi_m2();
    else if (test_name == "murphi_m3") test_murphi_m3();
    else if (test_name == "phase_sweep") test_phase_sweep();
    else if (test_name == "trigger_sweep") test_trigger_sweep();
    else if (test_name == "untrained_trigger") test_untrained_trigger();
    else if (test_name == "rate") test_rate();
    else if (test_name == "trace") test_trace();
    else if (test_name == "trace_read_ahead") test_trace_read_ahead();
    else if (test_name == "full") test_full();
    else begin
      bit found;
      run_ci_tests(test_name, found);
      if (!found) run_path_tests(test_name, found);
      if (!found) run_rate_tests(test_name, found);
      if (!found) run_source_tests(test_name, found);
      if (!found) run_link_tests(test_name, found);
      if (!found) run_fifo_tests(test_name, found);
      if (!found) run_lag_tests(test_name, found);
      if (!found) run_capture_tests(test_name, found);
      if (!found) fail($sformatf("no test named %s", test_name));
    end
    summary();
    $finish;
  end

  // watchdog
  initial begin
    realtime limit;
    limit = 200.0;
    void'($value$plusargs("limit_ms=%f", limit));
    #(limit * 1.0e6);
    fail($sformatf("%s: simulation limit of %0.1f ms reached", test_name, limit));
    summary();
    $finish;
  end

endmodule
