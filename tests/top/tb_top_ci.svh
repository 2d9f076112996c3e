  // eye check length
  // A run with +training_check=N writes TRAINING.CHECK before the first
  // training, or retrains with it if a training has already started.
  task automatic set_training_check();
    int length;
    if (!$value$plusargs("training_check=%d", length)) return;
    write_register(REG_TRAINING, 32'(length));
    usb.read_register(REG_TRAINING, value);
    check(value[2:0] == 3'(length), $sformatf("%s: TRAINING reads %0d", test_name, value[2:0]));
    usb.read_register(REG_STATUS, value);
    if (value[1:0] >= 2'd2 || value[3:2] >= 2'd2) write_register(REG_COMMAND, 32'h1 << COMMAND_TRAIN);
  endtask

  // oscillator drift
  // The board oscillator follows a triangle between -swing and +swing ppm
  // against the modulator clock, one step per microsecond.
  bit      drift_on = 1'b0;
  realtime drift_ppm = 0.0;
  realtime drift_low = 0.0;
  realtime drift_high = 0.0;

  task automatic drift_oscillator(realtime swing, realtime period);
    realtime start, phase;
    start = $realtime;
    drift_low = swing;
    drift_high = -swing;
    while (drift_on) begin
      phase = ($realtime - start) / period;
      phase = phase - $floor(phase);
      drift_ppm = (phase < 0.5) ? swing * (4.0 * phase - 1.0) : swing * (3.0 - 4.0 * phase);
      if (drift_ppm < drift_low) drift_low = drift_ppm;
      if (drift_ppm > drift_high) drift_high = drift_ppm;
      osc_half = 20.0 * (1.0 - drift_ppm * 1.0e-6);
      #1us;
    end
  endtask

  // USB stalls
  task automatic usb_stalls(int rate, int cycles);
    void'($value$plusargs("stall=%d", rate));
    void'($value$plusargs("stall_cycles=%d", cycles));
    usb.rxf_stall = rate;
    usb.txe_stall = rate;
    usb.rxf_stall_cycles = cycles;
    usb.txe_stall_cycles = cycles;
    $display("%s: USB stalls in %0d %% of cycles on RXF# and TXE#, 1 to %0d cycles each", test_name, rate, cycles);
  endtask

  function automatic logic [31:0] drop_counter(int cause);
    return 32'(REG_DROPS) + 32'd4 * 32'(cause - 1);
  endfunction

  task automatic read_drops(int cause, output logic [31:0] count);
    usb.read_register(16'(drop_counter(cause)), count);
  endtask

  task automatic wait_playing(realtime limit);
    realtime stop;
    stop = $realtime + limit;
    while (!dut.replay_core.playing && $realtime < stop) #100;
    check(dut.replay_core.playing, $sformatf("%s: playback under way at %0.1f us", test_name, $realtime / 1000.0));
  endtask

  // Two emissions back to back, a trigger with a parity error, a link
  // reset while frames are sent and a left cable pulled during a capture,
  // with the board oscillator drifting and the host stalling both ways.
  // Every emission after an error plays with no host action.
  task automatic test_ci_traffic();
    longint start;
    logic [31:0] drops;
    realtime swing;
    swing = 100.0;
    void'($value$plusargs("swing_ppm=%f", swing));
    usb_stalls(30, 4);
    power_up();
    set_training_check();
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    write_set(300, {cases, "/core_back_to_back/set_300.hex"});
    configure(128, 1024, 1'b0);
    load_case(0, "core_short", 0, 128);
    load_case(1, "core_back_to_back", 0, 128);
    load_case(2, "core_back_to_back", 1, 128);
    wait_trained("ci traffic", 30ms);
    latency_watch = 1'b1;
    bank_watch = 1'b1;
    drift_on = 1'b1;
    fork drift_oscillator(swing, 300us); join_none

    // back to back
    fire_played(0, 0, 128);
    #15us fire_played(1, 7, 128);
    wait_frames(next_number - 2, 300us);
    wait_frames(next_number - 1, 300us);

    // parity error in the trigger frame
    back_end.expect_dropped(next_number, CAUSE_TRIGGER_FRAME, -1, 128);
    front.fire_bad_parity(2, 300, start);
    next_number++;
    wait_frames(next_number - 1, 300us);
    fire_played(2, 300, 128);
    wait_frames(next_number - 1, 300us);

    // link reset while the samples of an emission leave
    back_end.expect_any(next_number);
    back_end.allowed_lock_losses = 4;
    front.fire(0, 0, start);
    next_number++;
    #30us write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_LINK);
    #50us fire_played(1, 7, 128);
    wait_frames(next_number - 1, 300us);
    check(back_end.locked_all(), "ci traffic: link locked again after its reset");

    // left cable pulled during a capture
    fire_dropped(2, 300, 128, CAUSE_SIDE_RESET);
    #4us front.pulled[0] = 1'b1;
    wait_frames(next_number - 1, 300us);
    #100us front.pulled[0] = 1'b0;
    wait_trained("ci traffic: after the pull", 30ms);
    fire_played(0, 0, 128);
    #15us fire_played(1, 7, 128);
    wait_frames(next_number - 2, 300us);
    wait_frames(next_number - 1, 300us);
    drift_on = 1'b0;

    $display("ci traffic: oscillator drifted between %0.1f and %0.1f ppm", drift_low, drift_high);
    check(drift_low <= -0.9 * swing && drift_high >= 0.9 * swing,
          $sformatf("ci traffic: oscillator swept %0.1f to %0.1f ppm during the emissions", drift_low, drift_high));
    read_drops(CAUSE_TRIGGER_FRAME, drops);
    check(drops == 1, $sformatf("ci traffic: TRIGGER_FRAME counter reads %0d", drops));
    read_drops(CAUSE_SIDE_RESET, drops);
    check(drops == 1, $sformatf("ci traffic: SIDE_RESET counter reads %0d", drops));
    check(latency_errors == 0 && latency_checked >= 6,
          $sformatf("ci traffic: sample 0 at %0d cycles in %0d of %0d emissions", CORE_LATENCY,
                    latency_checked - latency_errors, latency_checked));
    check(grants_while_fetching == 0 && bank_writes_while_playing == 0,
          $sformatf("ci traffic: %0d grants during a fetch, %0d bank writes during playback", grants_while_fetching,
                    bank_writes_while_playing));
    closing_checks();
  endtask

  // First cycle after a reset. Each probe watches the reset net of its
  // domain and the handshake of the port behind it, and records whether the
  // transfer that the test presents is there in the first clock edge at
  // which the domain is out of reset.
  // domains as numbers, because the probes compare them on every clock edge
  typedef enum int {PROBE_NONE, PROBE_USB, PROBE_HRAM, PROBE_LINK, PROBE_CORE, PROBE_LEFT, PROBE_RIGHT, PROBE_BOARD, PROBE_FAST} domain_t;

  domain_t probe_domain = PROBE_NONE;
  int      first_cycles = 0;
  int      first_met = 0;
  int      taken_in_reset = 0;

  function automatic string domain_name(domain_t domain);
    case (domain)
      PROBE_USB: return "usb";
      PROBE_HRAM: return "hram";
      PROBE_LINK: return "link";
      PROBE_CORE: return "core";
      PROBE_LEFT: return "left";
      PROBE_RIGHT: return "right";
      PROBE_BOARD: return "board";
      PROBE_FAST: return "fast";
      default: return "no";
    endcase
  endfunction

  function automatic void first_cycle(bit met, string text);
    first_cycles++;
    if (met) first_met++;
    $display("%s: %s reset ended at %0.3f us, %s", test_name, domain_name(probe_domain), $realtime / 1000.0, text);
  endfunction

  // usb, and the board reset: a command waits in the bridge (RXF# low)
  logic usb_reset_before = 1'b1;

  always @(posedge usb_clk) begin
    if (probe_domain == PROBE_USB || probe_domain == PROBE_BOARD) begin
      if (dut.rst_usb_n && !usb_reset_before)
        first_cycle(usb_rxf_n === 1'b0, $sformatf("RXF# %b in the first usb cycle", usb_rxf_n));
      if (!dut.rst_usb_n && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) taken_in_reset++;
    end
    usb_reset_before = dut.rst_usb_n;
  end

  // hram: a host HyperRAM command waits at the usb end of the command FIFO
  logic hram_ready_before = 1'b1;

  always @(posedge usb_clk) begin
    if (probe_domain == PROBE_HRAM) begin
      if (dut.host.hram_ready && !hram_ready_before)
        first_cycle(dut.host.usb_port.command_push === 1'b1,
                    $sformatf("command push %b in the first cycle of the host agent", dut.host.usb_port.command_push));
      if (!dut.host.hram_ready && dut.host.usb_port.command_push) taken_in_reset++;
    end
    hram_ready_before = dut.host.hram_ready;
  end

  // link: word 0 of a slot (the start of its sync) leaves in the first
  // cycle, so the group bits of word 4 are seen in cycle 5
  logic link_reset_before = 1'b1;
  int   link_cycles = -1;
  int   link_first_sync = -1;
  int   link_first_groups = -1;
  logic [15:0] link_history = '0;

  always @(posedge dut.clk_link) begin
    if (probe_domain == PROBE_LINK) begin
      if (dut.rst_link_n && !link_reset_before) begin
        first_cycle(dut.link_words === 16'hFFFF, $sformatf("link word %04h in the first link cycle", dut.link_words));
        link_cycles = 0;
        link_first_sync = -1;
        link_first_groups = -1;
      end else if (dut.rst_link_n && link_cycles >= 0) begin
        link_cycles++;
      end
      if (dut.rst_link_n && link_first_sync < 0 && link_cycles >= 0 && dut.link_words === 16'hFFFF) begin
        link_first_sync = link_cycles;
        $display("%s: first sync word %0d link cycles after the reset ended", test_name, link_first_sync);
      end
      if (dut.rst_link_n && link_first_groups < 0 && link_cycles >= 0 && dut.link_words[0] === 1'b0) begin
        link_first_groups = link_cycles;
        $display("%s: group bits of the first slot %0d link cycles after the reset ended", test_name,
                 link_first_groups);
      end
      if (!dut.rst_link_n && link_data !== 4'b0000) taken_in_reset++;
    end
    link_reset_before = dut.rst_link_n;
  end

  // core: a register access reaches the register file
  logic    core_reset_before = 1'b1;
  int      core_cycle = -1;
  int      request_cycle = -1;
  realtime request_time = 0.0;
  realtime release_time = 0.0;
  int      wanted_cycle = 0;

  always @(posedge dut.clk_core) begin
    if (probe_domain == PROBE_CORE) begin
      if (!dut.rst_core_n) core_cycle = -1;
      else if (!core_reset_before) begin
        core_cycle = 0;
        release_time = $realtime;
      end else if (core_cycle >= 0) core_cycle++;
      if (dut.host.reg_bridge.bus_request) begin
        request_cycle = core_cycle;
        request_time = $realtime;
      end
    end
    core_reset_before = dut.rst_core_n;
  end

  // left and right: the side's clock runs and its lanes carry data
  logic left_reset_before = 1'b1;
  logic right_reset_before = 1'b1;

  always @(posedge dut.left_word_clock) begin
    if (probe_domain == PROBE_LEFT && dut.rst_left_n && !left_reset_before)
      first_cycle(dut.left_words[63:0] != '0, $sformatf("left word %016h in the first left cycle", dut.left_words[63:0]));
    left_reset_before = dut.rst_left_n;
  end

  always @(posedge dut.right_word_clock) begin
    if (probe_domain == PROBE_RIGHT && dut.rst_right_n && !right_reset_before)
      first_cycle(dut.right_words != '0, $sformatf("right word %016h in the first right cycle", dut.right_words));
    right_reset_before = dut.rst_right_n;
  end

  // fast: both word clocks have risen within the last word period
  logic fast_reset_before = 1'b1;

  always @(posedge dut.clk_fast) begin
    if (probe_domain == PROBE_FAST && dut.rst_fast_left_n && !fast_reset_before)
      first_cycle($realtime - left_rise <= 20.5 && $realtime - right_rise <= 20.5,
                  $sformatf("word clocks last rose %0.2f and %0.2f ns before the first fast cycle",
                            $realtime - left_rise, $realtime - right_rise));
    fast_reset_before = dut.rst_fast_left_n;
  end

  function automatic void first_cycle_check(int wanted);
    check(first_cycles == wanted && first_met == wanted && taken_in_reset == 0,
          $sformatf("%s: %0d %s resets ended, transfer in the first cycle after %0d, %0d taken during the reset",
                    test_name, first_cycles, domain_name(probe_domain), first_met, taken_in_reset));
    first_cycles = 0;
    first_met = 0;
    taken_in_reset = 0;
  endfunction

  // bring-up shared by the reset tests: emission 0 played
  task automatic reset_setup(string label);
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
  endtask

  // the command write of a soft reset, sent without waiting for its reply
  task automatic send_reset(int bit_number);
    usb.send_byte(8'h10);
    usb.send_bytes(REG_COMMAND, 2);
    usb.send_bytes(32'h1 << bit_number, 4);
  endtask

  // USB soft reset while an emission plays. The ID read is queued in the
  // bridge while the domain is in reset, so RXF# is low when it leaves it.
  task automatic test_reset_usb();
    bit late;
    late = $test$plusargs("access_late");
    reset_setup("reset usb");
    fire_played(1, 7, 128);
    wait_playing(100us);

    probe_domain = PROBE_USB;
    send_reset(COMMAND_RESET_USB);
    wait (dut.rst_usb_n === 1'b0);
    usb.flush();
    if (late) begin
      wait (dut.rst_usb_n === 1'b1);
      repeat (3) @(posedge usb_clk);
    end
    usb.read_register(REG_ID, value);
    check(value == ID_VALUE, $sformatf("reset usb: ID read queued during the reset reads %08h", value));
    first_cycle_check(1);
    probe_domain = PROBE_NONE;
    if (late) return;

    wait_frames(next_number - 1, 300us);
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    closing_checks();
  endtask

  task automatic hram_read_reply(int count, output logic [7:0] reply_status);
    bit ok;
    logic [63:0] data;
    usb.reply_header(8'hA1, reply_status, ok);
    if (ok && reply_status == 0) begin
      for (int i = 0; i < count && ok; i++) begin
        usb.receive_bytes(data, 2, ok);
        usb.words[i] = data[15:0];
      end
      if (!ok) fail("usb: HyperRAM read reply cut short");
    end
    if (!ok) reply_status = 8'hFF;
  endtask

  // HyperRAM soft reset while an emission plays. A host read follows the
  // reset command in the bridge and waits at the command FIFO until the
  // domain leaves reset, then for the controller's start-up.
  task automatic test_reset_hram();
    localparam int ADDRESS = 900 * SET_BYTES;
    bit ok, late;
    int equal;
    late = $test$plusargs("access_late");
    reset_setup("reset hram");
    for (int i = 0; i < 16; i++) usb.words[i] = 16'hA500 + 16'(i);
    usb.hram_write(ADDRESS, 16, status);
    check(status == 0, $sformatf("reset hram: 16 words written at %06h", ADDRESS));
    fire_played(1, 7, 128);
    wait_playing(100us);

    probe_domain = PROBE_HRAM;
    send_reset(COMMAND_RESET_HRAM);
    if (late) begin
      wait (dut.host.hram_ready === 1'b0);
      wait (dut.host.hram_ready === 1'b1);
      repeat (3) @(posedge usb_clk);
    end
    usb.send_byte(8'h21);
    usb.send_bytes(ADDRESS, 3);
    usb.send_bytes(16, 2);
    usb.reply_header(8'h90, status, ok);
    check(ok && status == 0, $sformatf("reset hram: reply to the reset command, status %0d", status));
    hram_read_reply(16, status);
    equal = 0;
    for (int i = 0; i < 16; i++) if (usb.words[i] == 16'hA500 + 16'(i)) equal++;
    check(status == 0 && equal == 16, $sformatf("reset hram: read queued during the reset, status %0d, %0d of 16 words",
                                                status, equal));
    first_cycle_check(1);
    probe_domain = PROBE_NONE;
    if (late) return;

    wait_frames(next_number - 1, 300us);
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    closing_checks();
  endtask

  // Link soft reset while the samples of an emission leave. The back end
  // finds the slot boundary again from the stream.
  task automatic test_reset_link();
    longint start;
    int pauses;
    probe_domain = PROBE_LINK;
    reset_setup("reset link");
    first_cycles = 0;
    first_met = 0;
    taken_in_reset = 0;
    back_end.expect_any(next_number);
    back_end.allowed_lock_losses = 4;
    front.fire(1, 7, start);
    next_number++;
    #30us pauses = back_end.pauses;
    write_register(REG_COMMAND, 32'h1 << COMMAND_RESET_LINK);
    #5us;
    first_cycle_check(1);
    check(link_first_groups == 5, $sformatf("reset link: group bits of the first slot in link cycle %0d",
                                            link_first_groups));
    check_link_restart("reset link", pauses, 1'b0);
    #45us fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    check(back_end.locked_all(), "reset link: link locked again after its reset");
    probe_domain = PROBE_NONE;
    closing_checks();
  endtask

  // Core soft resets with a register read of EMISSIONS behind each. The
  // read is queued a little later on every attempt until it reaches the
  // register file in the first core cycle after the reset ends (or in
  // cycle +access_cycle=N for the bad input).
  task automatic test_reset_core();
    longint start;
    bit ok, hit;
    realtime delay, fall, sent, latency;
    logic [63:0] data;
    int attempt, pauses, losses;
    int busy [4];
    void'($value$plusargs("access_cycle=%d", wanted_cycle));
    reset_setup("reset core");
    back_end.expect_any(next_number);
    front.fire(1, 7, start);
    next_number++;
    #30us;

    // the first reset comes while samples leave on the pairs
    fall = $realtime + 100us;
    while (!back_end.last_payload[0][41] && $realtime < fall) #100;
    check(back_end.last_payload[0][41] === 1'b1, "reset core: samples on the pairs before the first reset");

    probe_domain = PROBE_CORE;
    delay = 0.0;
    hit = 1'b0;
    pauses = back_end.pauses;
    losses = back_end.lock_losses;
    for (attempt = 0; attempt < 40 && !hit; attempt++) begin
      request_cycle = -2;
      send_reset(COMMAND_RESET_CORE);
      wait (dut.rst_core_n === 1'b0);
      fall = $realtime;
      if (attempt == 0) foreach (busy[p]) busy[p] = back_end.busy_slots[p];
      #(delay);
      sent = $realtime;
      usb.send_byte(8'h11);
      usb.send_bytes(REG_EMISSIONS, 2);
      usb.reply_header(8'h90, status, ok);
      check(ok && status == 0, $sformatf("reset core: reply to reset command %0d, status %0d", attempt, status));
      usb.reply_header(8'h91, status, ok);
      if (ok) usb.receive_bytes(data, 4, ok);
      if (!ok || status != 0 || data[31:0] != 0)
        fail($sformatf("reset core: EMISSIONS read %0d after the reset, status %0d, value %0d", attempt, status,
                       data[31:0]));
      wait (dut.rst_core_n === 1'b1);
      #100;
      latency = request_time - sent;
      $display("reset core: attempt %0d, read queued %0.1f ns after the reset fell, reached the register file in core cycle %0d",
               attempt, delay, request_cycle);
      hit = request_cycle == wanted_cycle;

      // aim the next read at the release edge, with a small dither
      delay = (release_time - fall) + 20.0 * wanted_cycle - latency + 3.0 * (attempt % 5) - 4.0;
      if (delay < 0.0) delay = 0.0;
      #2us;
    end
    first_cycles = 1;
    first_met = (request_cycle == 0) ? 1 : 0;
    first_cycle_check(1);
    probe_domain = PROBE_NONE;
    if (wanted_cycle != 0) return;

    // numbers restart at 0 and both sides retrain, while the link keeps its
    // clock and slot boundary and sends idle slots
    next_number = 0;
    back_end.reset_numbers();
    wait_trained("reset core: after the resets", 30ms);
    check(back_end.pauses == pauses && back_end.lock_losses == losses,
          $sformatf("reset core: %0d stops of the link clock and %0d lost locks in %0d core resets",
                    back_end.pauses - pauses, back_end.lock_losses - losses, attempt));
    begin
      string text;
      bit    idle;
      text = "";
      idle = 1'b1;
      for (int p = 0; p < 4; p++) begin
        text = {text, $sformatf(" %0d", back_end.busy_slots[p] - busy[p])};
        if (back_end.busy_slots[p] - busy[p] > 2) idle = 1'b0;
      end
      check(idle, $sformatf("reset core: slots with a sample or header word after the first reset began, per pair:%s",
                            text));
    end
    fire_played(0, 0, 128);
    wait_frames(0, 300us);
    closing_checks();
  endtask

  // One capture side reset alone by its cable, during a capture and during
  // a playback. The probe needs the side's clock and lanes running when the
  // side leaves reset; with +access_late the lanes are held low until a few
  // cycles after that.
  task automatic pull_side(int side);
    bit late;
    late = $test$plusargs("access_late");
    front.pulled[side] = 1'b1;
    #100us;
    if (late) begin
      if (side == 0) force dut.left_lane = '0;
      else force dut.right_lane = '0;
    end
    front.pulled[side] = 1'b0;
    if (late) begin
      if (side == 0) begin
        wait (dut.rst_left_n === 1'b0);
        wait (dut.rst_left_n === 1'b1);
        repeat (4) @(posedge dut.left_word_clock);
        release dut.left_lane;
      end else begin
        wait (dut.rst_right_n === 1'b0);
        wait (dut.rst_right_n === 1'b1);
        repeat (4) @(posedge dut.right_word_clock);
        release dut.right_lane;
      end
    end
  endtask

  task automatic test_reset_side(int side);
    longint start;
    logic [31:0] drops;
    string label;
    label = (side == 0) ? "reset left" : "reset right";
    reset_setup(label);
    probe_domain = (side == 0) ? PROBE_LEFT : PROBE_RIGHT;

    // during a capture
    if (side == 0) back_end.expect_dropped(next_number, CAUSE_SIDE_RESET, 7, 128);
    else back_end.expect_frame(next_number, (1 << CAUSE_CLOCK_LOST) | (1 << CAUSE_FIFO_FAULT), 7, 128, -1, 0, -1);
    front.fire(1, 7, start);
    next_number++;
    while (front.bit_now() < start + 800) #5;
    pull_side(side);
    wait_frames(next_number - 1, 300us);
    wait_trained({label, ": after the pull during a capture"}, 30ms);
    first_cycle_check(1);
    if ($test$plusargs("access_late")) return;
    fire_played(1, 7, 128);
    wait_frames(next_number - 1, 300us);

    // during a playback, which goes on
    fire_played(0, 0, 128);
    wait_playing(100us);
    pull_side(side);
    wait_frames(next_number - 1, 300us);
    wait_trained({label, ": after the pull during a playback"}, 30ms);
    first_cycle_check(1);
    fire_played(1, 7, 128);
    wait_frames(next_number - 1, 300us);
    probe_domain = PROBE_NONE;

    // one drop, for the capture
    if (side == 0) begin
      read_drops(CAUSE_SIDE_RESET, drops);
      check(drops == 1, $sformatf("%s: SIDE_RESET counter reads %0d", label, drops));
    end else begin
      logic [31:0] lost;
      read_drops(CAUSE_CLOCK_LOST, lost);
      read_drops(CAUSE_FIFO_FAULT, drops);
      check(lost + drops == 1, $sformatf("%s: CLOCK_LOST counter reads %0d, FIFO_FAULT %0d", label, lost, drops));
    end
    closing_checks();
  endtask

  // The button pressed while an emission plays, then the oscillator
  // stopped long enough for the PLL to lose lock, which resets every domain
  // and the clock monitors. A register read waits in the bridge at the end
  // of both resets.
  task automatic restart_after_board_reset(string label);
    next_number = 0;
    back_end.reset_numbers();
    set_training_check();
    configure(128, 1024, 1'b0);
    wait_trained(label, 30ms);
    fire_played(1, 7, 128);
    wait_frames(0, 300us);
  endtask

  task automatic id_reply(string label);
    logic [63:0] data;
    bit ok;
    usb.reply_header(8'h91, status, ok);
    if (ok) usb.receive_bytes(data, 4, ok);
    check(ok && status == 0 && data[31:0] == ID_VALUE, $sformatf("%s reads %08h", label, data[31:0]));
  endtask

  task automatic test_reset_board();
    bit late;
    int pauses;
    late = $test$plusargs("access_late");
    reset_setup("reset board");
    back_end.allowed_lock_losses = 8;
    back_end.allowed_cut_slots = 8;

    // button
    back_end.expect_any(next_number);
    fire_played(1, 7, 128);
    wait_playing(100us);
    probe_domain = PROBE_BOARD;
    pauses = back_end.pauses;
    reset_n = 1'b0;
    #1us;
    if (!late) begin
      usb.send_byte(8'h11);
      usb.send_bytes(REG_ID, 2);
    end
    reset_n = 1'b1;
    if (late) begin
      wait (dut.rst_usb_n === 1'b1);
      repeat (3) @(posedge usb_clk);
      usb.send_byte(8'h11);
      usb.send_bytes(REG_ID, 2);
    end
    id_reply("reset board: ID read waiting at the button release");
    first_cycle_check(1);
    if (late) return;
    check_link_restart("reset board: button", pauses, 1'b1);
    restart_after_board_reset("reset board: after the button");

    // oscillator stopped for 2 us
    back_end.expect_any(next_number);
    fire_played(0, 0, 128);
    wait_playing(100us);
    probe_domain = PROBE_FAST;
    pauses = back_end.pauses;
    force osc_clk = 1'b0;
    #2us;
    usb.send_byte(8'h11);
    usb.send_bytes(REG_ID, 2);
    release osc_clk;
    wait (dut.rst_fast_left_n === 1'b0);
    wait (dut.rst_fast_left_n === 1'b1);
    #100;
    first_cycle_check(1);
    check_link_restart("reset board: oscillator stop", pauses, 1'b1);
    id_reply("reset board: ID read waiting while the oscillator stopped");
    restart_after_board_reset("reset board: after the oscillator stop");
    probe_domain = PROBE_NONE;
    closing_checks();
  endtask

  task automatic run_ci_tests(string name, output bit found);
    found = 1'b1;
    if (name == "ci_traffic") test_ci_traffic();
    else if (name == "reset_usb") test_reset_usb();
    else if (name == "reset_hram") test_reset_hram();
    else if (name == "reset_link") test_reset_link();
    else if (name == "reset_core") test_reset_core();
    else if (name == "reset_left") test_reset_side(0);
    else if (name == "reset_right") test_reset_side(1);
    else if (name == "reset_board") test_reset_board();
    else found = 1'b0;
  endtask
