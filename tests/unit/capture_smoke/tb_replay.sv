`timescale 1ns / 1ps

module tb_replay;

  import bf_bridge_pkg::*;

  localparam int LINE_BITS = 400000;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] GRANTED = 3'd1;
  localparam logic [2:0] CAPTURING = 3'd2;
  localparam logic [2:0] PLAYING = 3'd4;

  logic clk_left_free = 1'b0, clk_core = 1'b0;
  logic left_clock_on = 1'b1;
  logic clk_left;
  logic core_rst_n = 1'b0;
  logic left_arst_n = 1'b0;
  logic left_rst_n;

  always #10.0002 clk_left_free = !clk_left_free;
  always #10 clk_core = !clk_core;

  // the gate only changes while the free clock is low
  assign clk_left = clk_left_free && left_clock_on;

  bf_reset_sync left_reset (.clk(clk_left), .arst_n(left_arst_n & core_rst_n), .rst_n(left_rst_n));

  // trigger line and lane pattern by absolute bit index
  bit trigger_line [LINE_BITS];

  function automatic bit pattern(input int channel, input int n);
    int unsigned h;
    h = (n + 1) * 32'd2654435761 ^ (channel * 32'd40503 + 32'd12345);
    h = h ^ (h >> 15);
    return h[7];
  endfunction

  int word_count = 0;
  logic [3:0] trigger_word = '0;
  logic [127:0] lanes;
  logic [1:0] position;

  always @(posedge clk_left) begin
    for (int c = 0; c < 32; c++)
      for (int i = 0; i < 4; i++)
        lanes[4*c+i] <= pattern(c, 4 * (word_count + 1) + i - 12 + position);
    for (int i = 0; i < 4; i++) trigger_word[i] <= trigger_line[4 * (word_count + 1) + i];
    word_count <= word_count + 1;
  end

  // settings
  logic capture_enable = 1'b1, pulse_mode = 1'b0;
  logic left_good = 1'b1, right_good = 1'b1, fifo_good = 1'b1, trained = 1'b1;
  logic [9:0] sequence_length = 10'd16;
  logic [10:0] window = 11'd8;

  // bad-input runs take away one protocol rule each
  bit no_grant_clear, no_fetch_guard;

  logic hit, frame_done, frame_ok, capturing, capture_next, left_error, core_error;
  logic trigger_mute = 1'b0;
  logic [9:0] frame_index;

  bf_trigger_rx trigger_rx (
    .clk(clk_left), .rst_n(left_rst_n), .trigger_word(trigger_word), .pulse_mode(pulse_mode),
    .hold(capture_next), .mute(trigger_mute), .hit(hit), .position(position), .frame_done(frame_done), .frame_ok(frame_ok),
    .frame_index(frame_index)
  );

  grant_t grant_write_data, grant_read_data;
  event_t event_write_data, event_read_data;
  logic grant_push, grant_full, grant_pop, grant_empty, grant_clear, grant_wclear;
  logic event_push, event_full, event_pop, event_empty;

  assign grant_wclear = grant_clear && !no_grant_clear;

  bf_event_fifo #(.WIDTH($bits(event_t)), .DEPTH_LOG2(4)) event_fifo (
    .core_arst_n(core_rst_n),
    .wclk(clk_left), .wclear(1'b0), .wen(event_push), .wdata(event_write_data), .wfull(event_full),
    .rclk(clk_core), .rarst_n(1'b1), .ren(event_pop), .rdata(event_read_data), .rempty(event_empty)
  );

  bf_event_fifo #(.WIDTH($bits(grant_t)), .DEPTH_LOG2(2)) grant_fifo (
    .core_arst_n(core_rst_n),
    .wclk(clk_core), .wclear(grant_wclear), .wen(grant_push), .wdata(grant_write_data), .wfull(grant_full),
    .rclk(clk_left), .rarst_n(left_rst_n), .ren(grant_pop), .rdata(grant_read_data), .rempty(grant_empty)
  );

  logic we, wbuffer, re, rbuffer;
  logic [12:0] waddr, raddr;
  logic [143:0] wdata, rdata;

  bf_replay_left left (
    .clk(clk_left), .rst_n(left_rst_n),
    .capture_enable(capture_enable), .pulse_mode(pulse_mode), .sequence_length(sequence_length),
    .window(window),
    .left_good(left_good), .right_good(right_good), .fifo_good(fifo_good), .trained(trained),
    .trigger_hit(hit), .frame_done(frame_done), .frame_ok(frame_ok), .frame_index(frame_index),
    .lanes(lanes),
    .grant_empty(grant_empty), .grant_data(grant_read_data), .grant_pop(grant_pop),
    .event_full(event_full), .event_push(event_push), .event_data(event_write_data),
    .we(we), .wbuffer(wbuffer), .waddr(waddr), .wdata(wdata),
    .capturing(capturing), .capture_next(capture_next), .protocol_error(left_error)
  );

  bf_replay_buffers buffers (
    .wclk(clk_left), .we(we), .wbuffer(wbuffer), .waddr(waddr), .wdata(wdata),
    .rclk(clk_core), .re(re), .rbuffer(rbuffer), .raddr(raddr), .rdata(rdata)
  );

  logic fetch_request, fetch_buffer;
  logic [9:0] fetch_set;
  logic [31:0] fetch_number;
  logic [1:0] bank_ready = '0, bank_set_bad = '0, fetch_pending = '0, bank_pending;
  logic [1:0][31:0] bank_number = '0;
  logic [31:0] in_bits;
  logic in_marker;
  bf_pkg::emission_t in_emission, frame_emission;
  logic frame_push, frame_dropped;
  logic [3:0] frame_cause;
  logic [1:0][2:0] buffer_state;
  logic [3:0] drop_count_select = '0;
  logic [31:0] drop_count;
  logic [1:0] startup_toggle = '0;
  logic [11:0] side_status_async = '0, side_status;
  logic [1:0][15:0] startup_count;

  assign bank_pending = no_fetch_guard ? 2'b00 : fetch_pending;

  bf_replay_core #(.FETCH_LIMIT(2000)) core (
    .clk(clk_core), .rst_n(core_rst_n), .board_rst_n(core_rst_n), .sequence_length(sequence_length), .left_rst_n(left_rst_n),
    .event_empty(event_empty), .event_data(event_read_data), .event_pop(event_pop),
    .grant_full(grant_full), .grant_push(grant_push), .grant_data(grant_write_data), .grant_clear(grant_clear),
    .buffer_re(re), .buffer_select(rbuffer), .buffer_raddr(raddr), .buffer_rdata(rdata),
    .fetch_request(fetch_request), .fetch_set(fetch_set), .fetch_buffer(fetch_buffer),
    .fetch_number(fetch_number), .bank_ready(bank_ready), .bank_number(bank_number),
    .bank_set_bad(bank_set_bad), .bank_pending(bank_pending),
    .in_bits(in_bits), .in_marker(in_marker), .in_emission(in_emission),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause), .buffer_state(buffer_state), .protocol_error(core_error),
    .drop_count_select(drop_count_select), .drop_count(drop_count),
    .startup_toggle(startup_toggle), .side_status_async(side_status_async), .startup_count(startup_count),
    .side_status(side_status)
  );

  int errors = 0;

  // Parameter fetch stand-in. Set 13 comes back with a wrong index field.
  // A case can queue the times of the next fetches or fail every running one.
  int fetch_times [$];
  int fetch_delay [2] = '{0, 0};
  bit fetch_failure = 1'b0;
  int fetches_failed = 0;
  int fetch_requests = 0;
  logic [1:0][9:0] fetch_sets;
  logic [1:0][9:0] bank_set = '0;
  logic [1:0][31:0] bank_owner = '0;

  always @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      if (fetch_pending[b] && buffer_state[b] == PLAYING) begin
        $display("FAIL bank %0d written while its buffer plays", b);
        errors++;
      end
      if (fetch_pending[b] && fetch_failure) begin
        fetch_pending[b] <= 1'b0;
        fetch_delay[b] = 0;
        fetches_failed++;
      end else if (fetch_pending[b] && fetch_delay[b] == 1) begin
        fetch_pending[b] <= 1'b0;
        bank_ready[b] <= 1'b1;
        bank_set_bad[b] <= fetch_sets[b] == 10'd13;
        bank_set[b] <= fetch_sets[b];
        bank_owner[b] <= bank_number[b];
      end
      if (fetch_delay[b] != 0) fetch_delay[b]--;
    end
    if (fetch_request) begin
      fetch_requests++;
      if (fetch_pending[fetch_buffer]) begin
        $display("FAIL second fetch into bank %0d while one runs", fetch_buffer);
        errors++;
      end
      bank_ready[fetch_buffer] <= 1'b0;
      bank_set_bad[fetch_buffer] <= 1'b0;
      bank_number[fetch_buffer] <= fetch_number;
      fetch_pending[fetch_buffer] <= 1'b1;
      fetch_sets[fetch_buffer] <= fetch_set;
      fetch_delay[fetch_buffer] = fetch_times.size() != 0 ? fetch_times.pop_front() : 100;
    end
  end

  // ownership checks
  int grants_unread = 0;
  int grants_in_reset = 0;
  int resets_with_grants = 0;
  int events_unread = 0;
  int resets_with_events = 0;

  always @(posedge clk_left) begin
    if (left_rst_n && we && buffer_state[wbuffer] != GRANTED && buffer_state[wbuffer] != CAPTURING) begin
      $display("FAIL left writes buffer %0d in core state %0d", wbuffer, buffer_state[wbuffer]);
      errors++;
    end
    if (left_rst_n && grant_pop && !grant_empty) begin
      grants_unread--;
      if (buffer_state[grant_read_data.buffer] != GRANTED) begin
        $display("FAIL left takes a grant of buffer %0d in core state %0d", grant_read_data.buffer,
                 buffer_state[grant_read_data.buffer]);
        errors++;
      end
    end
    if (left_rst_n && event_push && !event_full) events_unread++;
  end

  always @(posedge clk_core) begin
    if (grant_push) begin
      grants_unread++;
      if (!left_rst_n) grants_in_reset++;
      if (fetch_pending[grant_write_data.buffer]) begin
        $display("FAIL buffer %0d granted while a fetch into its bank runs", grant_write_data.buffer);
        errors++;
      end
    end
    if (event_pop && !event_empty) events_unread--;
  end

  always @(negedge left_rst_n) begin
    if (core_rst_n && grants_unread > 0) resets_with_grants++;
    if (core_rst_n && events_unread > 0) resets_with_events++;
    grants_unread = 0;
  end

  // triggers sent, in order, each with the cause expected and one alternative
  int trigger_bit [$];
  logic [3:0] expected_cause [$];
  logic [3:0] other_cause [$];

  task automatic send_trigger(input int at_word, input int offset, input int index, input bit bad_parity,
                              input logic [3:0] cause);
    int n;
    bit parity;
    n = 4 * at_word + offset;
    trigger_line[n] = 1'b1;
    parity = 1'b1;
    for (int i = 0; i < 10; i++) begin
      trigger_line[n + 1 + i] = index[9 - i];
      parity ^= index[9 - i];
    end
    trigger_line[n + 11] = parity ^ bad_parity;
    trigger_bit.push_back(n);
    expected_cause.push_back(cause);
    other_cause.push_back(cause);
  endtask

  task automatic send_pulse(input int at_word, input int offset, input logic [3:0] cause);
    trigger_line[4 * at_word + offset] = 1'b1;
    trigger_bit.push_back(4 * at_word + offset);
    expected_cause.push_back(cause);
    other_cause.push_back(cause);
  endtask

  task automatic allow_cause(input logic [3:0] cause);
    other_cause[other_cause.size() - 1] = cause;
  endtask

  // frame records in number order
  int frames = 0;
  int played = 0;
  int frame_causes [CAUSES];

  initial for (int k = 0; k < CAUSES; k++) frame_causes[k] = 0;

  always @(posedge clk_core) begin
    if (frame_push) begin
      if (frame_emission.number != 32'(frames)) begin
        $display("FAIL frame %0d arrived with number %0d", frames, frame_emission.number);
        errors++;
      end else if (frames >= expected_cause.size()) begin
        $display("FAIL frame %0d has no trigger", frames);
        errors++;
      end else if (frame_cause != expected_cause[frames] && frame_cause != other_cause[frames]
                   || frame_dropped != (frame_cause != CAUSE_NONE)) begin
        $display("FAIL frame %0d: cause %0d dropped %0d, expected cause %0d", frames, frame_cause,
                 frame_dropped, expected_cause[frames]);
        errors++;
      end else begin
        $display("ok   frame %0d: cause %0d set %0d", frames, frame_cause, frame_emission.set_index);
      end
      if (frame_cause < CAUSES) frame_causes[frame_cause]++;
      frames++;
    end
  end

  // played bits against the lane pattern from the trigger bit on
  int play_number = -1;
  int play_bit = 0;
  int play_bits = 0;
  int bit_errors = 0;

  always @(posedge clk_core) begin
    if (in_marker) begin
      play_number = int'(in_emission.number);
      play_bit = 0;
      play_bits = 16 * int'(in_emission.window);
      played++;
      if (bank_owner[in_emission.buffer] != in_emission.number || bank_set[in_emission.buffer] != in_emission.set_index) begin
        $display("FAIL emission %0d plays with set %0d fetched for emission %0d", in_emission.number,
                 bank_set[in_emission.buffer], bank_owner[in_emission.buffer]);
        errors++;
      end
    end
    if (play_number >= 0 && play_bit < play_bits) begin
      for (int c = 0; c < 32; c++) begin
        if (in_bits[c] !== pattern(c, trigger_bit[play_number] + play_bit)) bit_errors++;
      end
      play_bit++;
    end
  end

  // left cable pull: the reset comes at once, the clock stops at its next low phase
  task automatic left_down();
    left_arst_n = 1'b0;
    @(negedge clk_left_free) left_clock_on = 1'b0;
  endtask

  task automatic left_up(input int words_before_release);
    @(negedge clk_left_free) left_clock_on = 1'b1;
    repeat (words_before_release) @(posedge clk_left);
    left_arst_n = 1'b1;
    wait (left_rst_n === 1'b1);
  endtask

  task automatic left_pull(input int down_ns);
    left_down();
    #(down_ns);
    left_up(20);
  endtask

  task automatic wait_after_last(input int words);
    int last;
    last = trigger_bit[trigger_bit.size() - 1] / 4 + words;
    wait (word_count == last);
  endtask

  task automatic wait_fetches_done();
    wait (fetch_pending === 2'b00);
  endtask

  task automatic check_cover(input string what, input int count);
    if (count == 0) begin
      $display("FAIL case never reached: %s", what);
      errors++;
    end
  endtask

  // scenario of capture, drops and resets
  task automatic run_smoke(input bit bad_expect);
    send_trigger(200, 1, 3, 1'b0, CAUSE_NONE);
    send_trigger(500, 2, 1000, 1'b0, CAUSE_SET_RANGE);
    send_trigger(700, 3, 2, 1'b1, CAUSE_TRIGGER_FRAME);
    send_trigger(900, 0, 4, 1'b0, bad_expect ? CAUSE_SET_RANGE : CAUSE_NONE);
    send_trigger(910, 2, 5, 1'b0, CAUSE_NO_BUFFER);
    send_trigger(1300, 1, 6, 1'b0, CAUSE_DISABLED);
    send_trigger(1600, 2, 7, 1'b0, CAUSE_CLOCK_LOST);
    send_trigger(2000, 3, 8, 1'b0, CAUSE_NONE);
    send_trigger(2400, 0, 9, 1'b0, CAUSE_SIDE_RESET);
    send_trigger(3210, 1, 10, 1'b0, CAUSE_NO_BUFFER);
    send_trigger(3600, 2, 11, 1'b0, CAUSE_NONE);
    send_trigger(4000, 3, 13, 1'b0, CAUSE_SET_INVALID);
    send_trigger(4400, 0, 12, 1'b0, CAUSE_NONE);

    // capture disabled around trigger 5
    wait (word_count == 1290) capture_enable = 1'b0;
    wait (word_count == 1320) capture_enable = 1'b1;

    // right clock lost during the capture of trigger 6
    wait (word_count == 1610) right_good = 1'b0;
    wait (word_count == 1640) right_good = 1'b1;

    // left reset in the middle of the capture of trigger 8, with its accept in flight
    wait (word_count == 2406) left_arst_n = 1'b0;
    wait (word_count == 3200) left_arst_n = 1'b1;

    // pulse mode at the end
    wait (word_count == 4800) pulse_mode = 1'b1;
    send_pulse(5000, 2, CAUSE_NONE);

    wait (word_count == 6000);
  endtask

  // TC-M1: second left reset before the left side reads the grants sent after the first
  task automatic run_tc_m1();
    wait (word_count == 300);
    left_pull(1000);

    do @(posedge clk_core); while (!grant_push);
    left_down();
    #(1000);
    left_up(20);

    // a trigger within a few cycles of the release
    send_trigger(word_count + 2, 1, 3, 1'b0, CAUSE_NO_BUFFER);
    allow_cause(CAUSE_NONE);
    send_trigger(word_count + 300, 2, 4, 1'b0, CAUSE_NONE);
    wait_after_last(1500);
    check_cover("left reset with grants unread", resets_with_grants);
  endtask

  // TC-M2: a grant queued after the left reset started and before the core saw it
  task automatic run_tc_m2();
    logic [2:0] previous;
    send_trigger(200, 1, 3, 1'b0, CAUSE_NONE);

    previous = FREE;
    forever begin
      @(posedge clk_core);
      if (previous == PLAYING && buffer_state[0] == FREE) break;
      previous = buffer_state[0];
    end
    #1 left_down();
    #(1000);
    left_up(20);

    send_trigger(word_count + 20, 3, 4, 1'b0, CAUSE_NONE);
    send_trigger(word_count + 300, 0, 5, 1'b0, CAUSE_NONE);
    wait_after_last(1500);
    check_cover("grant queued during a left reset", grants_in_reset);
  endtask

  // TC-M3: both buffers dropped with SET_NOT_READY while their fetches run on
  task automatic run_tc_m3();
    window = 11'd1;
    fetch_times.push_back(3000);
    fetch_times.push_back(3000);
    send_trigger(200, 1, 3, 1'b0, CAUSE_SET_NOT_READY);
    send_trigger(212, 2, 3, 1'b0, CAUSE_SET_NOT_READY);
    send_trigger(224, 3, 3, 1'b0, CAUSE_NO_BUFFER);

    // both drops are out and both fetches still run
    send_trigger(2400, 0, 3, 1'b0, CAUSE_NO_BUFFER);

    send_trigger(3600, 1, 3, 1'b0, CAUSE_NONE);
    send_trigger(3612, 2, 3, 1'b0, CAUSE_NONE);
    send_trigger(4200, 3, 4, 1'b0, CAUSE_NONE);
    wait (word_count == 4800);
  endtask

  // TC-M3 repeated with the fetch of k running on after ABORT(CLOCK_LOST)
  task automatic run_tc_m3_abort();
    fetch_times.push_back(3000);
    send_trigger(200, 1, 3, 1'b0, CAUSE_CLOCK_LOST);
    send_trigger(300, 2, 4, 1'b0, CAUSE_NONE);
    send_trigger(700, 3, 5, 1'b0, CAUSE_NONE);
    send_trigger(760, 0, 6, 1'b0, CAUSE_NO_BUFFER);
    send_trigger(3600, 1, 3, 1'b0, CAUSE_NONE);
    send_trigger(3660, 2, 7, 1'b0, CAUSE_NONE);

    wait (word_count == 215) right_good = 1'b0;
    wait (word_count == 240) right_good = 1'b1;
    wait (word_count == 5200);
  endtask

  // TC-M3 repeated with the fetch of k running on after a SIDE_RESET reclaim
  task automatic run_tc_m3_reset();
    int base;
    fetch_times.push_back(3000);
    send_trigger(200, 1, 3, 1'b0, CAUSE_SIDE_RESET);

    wait (word_count == 215);
    left_pull(1000);

    base = word_count;
    send_trigger(base + 50, 2, 4, 1'b0, CAUSE_NONE);
    send_trigger(base + 100, 3, 5, 1'b0, CAUSE_NO_BUFFER);
    wait_fetches_done();
    base = word_count;
    send_trigger(base + 100, 0, 3, 1'b0, CAUSE_NONE);
    send_trigger(base + 160, 1, 6, 1'b0, CAUSE_NONE);
    wait (word_count == base + 1600);
  endtask

  // TC-M4: ACCEPT(A), then DONE(A), still in the event FIFO when the left side is reset
  task automatic run_tc_m4();
    send_trigger(200, 1, 3, 1'b0, CAUSE_SIDE_RESET);
    do @(posedge clk_left); while (!(event_push && !event_full && event_write_data.kind == EVENT_ACCEPT));
    #1 left_down();
    #(1000);
    left_up(20);

    send_trigger(word_count + 100, 2, 4, 1'b0, CAUSE_NONE);
    do @(posedge clk_left); while (!(event_push && !event_full && event_write_data.kind == EVENT_DONE));
    #1 left_down();
    #(1000);
    left_up(20);

    send_trigger(word_count + 300, 3, 5, 1'b0, CAUSE_NONE);
    wait_after_last(1500);
    if (resets_with_events != 2) begin
      $display("FAIL %0d of 2 left resets found events in flight", resets_with_events);
      errors++;
    end
  endtask

  // second left reset before the core has granted again after the first
  task automatic run_second_reset();
    send_trigger(200, 1, 3, 1'b0, CAUSE_SIDE_RESET);
    wait (word_count == 215);
    left_down();
    #(1000);
    left_up(20);

    // the core takes at least two cycles to see the release
    @(posedge clk_core);
    if (!grant_clear) begin
      $display("FAIL case never reached: the core saw the release before the second reset");
      errors++;
    end
    left_down();
    #(1000);
    left_up(20);

    send_trigger(word_count + 2, 2, 4, 1'b0, CAUSE_NO_BUFFER);
    allow_cause(CAUSE_NONE);
    send_trigger(word_count + 300, 3, 5, 1'b0, CAUSE_NONE);
    send_trigger(word_count + 700, 0, 6, 1'b0, CAUSE_NONE);
    wait_after_last(1500);
  endtask

  // a late fetch, and a failed one, for a buffer freed early
  task automatic run_late_fetch();
    int base, requests;
    fetch_times.push_back(3000);
    send_trigger(200, 1, 3, 1'b0, CAUSE_CLOCK_LOST);
    send_trigger(300, 2, 3, 1'b0, CAUSE_NONE);
    send_trigger(360, 3, 3, 1'b0, CAUSE_NO_BUFFER);
    send_trigger(700, 0, 3, 1'b0, CAUSE_NONE);

    wait (word_count == 215) right_good = 1'b0;
    wait (word_count == 240) right_good = 1'b1;

    // the late fetch ends, then the same set goes into both buffers
    wait_fetches_done();
    base = word_count;
    requests = fetch_requests;
    send_trigger(base + 100, 1, 3, 1'b0, CAUSE_NONE);
    send_trigger(base + 160, 2, 3, 1'b0, CAUSE_NONE);

    // a fetch that fails is over as well. Its trigger waits for both fetches above, which
    // start only after the bank hold, so that it takes the failing fetch time.
    wait (fetch_requests == requests + 2);
    fetch_times.push_back(100000);
    send_trigger(word_count + 300, 3, 5, 1'b0, CAUSE_SET_NOT_READY);
    while (fetch_times.size() != 0) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    fetch_failure = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core) fetch_failure = 1'b0;
    check_cover("fetch failed", fetches_failed);

    wait (frames == 7);
    base = word_count;
    send_trigger(base + 100, 0, 5, 1'b0, CAUSE_NONE);
    send_trigger(base + 160, 1, 6, 1'b0, CAUSE_NONE);
    wait (word_count == base + 1500);
  endtask

  // start-up toggles of both sides, three left and five right, and a side status that moves with them
  initial begin
    #3000;
    for (int k = 0; k < 5; k++) begin
      #1700;
      if (k < 3) startup_toggle[0] = !startup_toggle[0];
      startup_toggle[1] = !startup_toggle[1];
      side_status_async = 12'(12'h5a3 + 377 * k);
    end
  end

  // a fault that stalls the protocol ends the run here instead of at the script's time-out
  initial begin
    #1ms;
    $display("FAIL tb_replay: time limit of 1 ms reached with %0d of %0d frames", frames, expected_cause.size());
    $finish;
  end

  initial begin
    string case_name;
    int w;
    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    no_grant_clear = $test$plusargs("no_grant_clear");
    no_fetch_guard = $test$plusargs("no_fetch_guard");

    #200 core_rst_n = 1'b1;
    left_arst_n = 1'b1;

    if (case_name == "smoke") run_smoke($test$plusargs("bad_expect"));
    else if (case_name == "tc_m1") run_tc_m1();
    else if (case_name == "tc_m2") run_tc_m2();
    else if (case_name == "tc_m3") run_tc_m3();
    else if (case_name == "tc_m3_abort") run_tc_m3_abort();
    else if (case_name == "tc_m3_reset") run_tc_m3_reset();
    else if (case_name == "tc_m4") run_tc_m4();
    else if (case_name == "second_reset") run_second_reset();
    else if (case_name == "late_fetch") run_late_fetch();
    else begin
      $display("FAIL unknown case %s", case_name);
      errors++;
    end

    // frames still due wait for their bank hold and fetch, which follow the design's lag
    fork
      wait (frames == expected_cause.size());
      repeat (2 * (core.BANK_HOLD + core.FETCH_LIMIT)) @(posedge clk_core);
    join_any

    for (int k = 0; k < CAUSES; k++) begin
      drop_count_select = 4'(k);
      #1;
      if (drop_count != 32'(frame_causes[k])) begin
        $display("FAIL counter %0d: %0d, expected %0d", k, drop_count, frame_causes[k]);
        errors++;
      end
    end

    if (startup_count[0] != 16'd3 || startup_count[1] != 16'd5) begin
      $display("FAIL start-up counts %0d and %0d, expected 3 and 5", startup_count[0], startup_count[1]);
      errors++;
    end
    if (side_status != side_status_async) begin
      $display("FAIL side status %h, expected %h", side_status, side_status_async);
      errors++;
    end

    w = 0;
    foreach (expected_cause[i]) if (expected_cause[i] == CAUSE_NONE || other_cause[i] == CAUSE_NONE) w++;
    if (frames != expected_cause.size()) begin
      $display("FAIL %0d frames for %0d triggers", frames, expected_cause.size());
      errors++;
    end
    if (played > w) begin
      $display("FAIL %0d emissions played, at most %0d expected", played, w);
      errors++;
    end
    if (bit_errors != 0) begin
      $display("FAIL %0d played bits differ from the captured lanes", bit_errors);
      errors++;
    end
    if (left_error || core_error) begin
      $display("FAIL protocol error flagged (left %0d, core %0d)", left_error, core_error);
      errors++;
    end
    $display("%0d emissions played", played);
    if (errors == 0) $display("PASS tb_replay %s", case_name);
    else $display("FAIL tb_replay %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
