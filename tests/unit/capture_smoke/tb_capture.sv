`timescale 1ns / 1ps

module tb_capture;

  import bf_bridge_pkg::*;

  localparam int WINDOW = 4;
  localparam int LINE_BITS = 2000000;

  // right side offset against the left, and per-lane skew, in ns
  real right_offset = 3.1;
  real left_offset = 0.4;
  real lane_skew [33];

  logic clk_fast = 1'b0, clk_core = 1'b0;
  logic core_rst_n = 1'b0, fast_rst_n = 1'b0;

  always #2.49995 clk_fast = !clk_fast;
  always #10.0003 clk_core = !clk_core;

  // front end: one bit per 5 ns on every lane, forwarded clocks centred in the bit
  int  bit_index = 0;
  bit  training_pattern = 1'b1;
  bit  corrupt = 1'b0;
  logic [6:0] prbs = 7'h5a;
  logic [32:0] front_bits = '0;
  logic left_clock = 1'b0, right_clock = 1'b0;
  bit trigger_line [LINE_BITS];

  function automatic bit pattern(input int channel, input int n);
    int unsigned h;
    h = (n + 1) * 32'd2654435761 ^ (channel * 32'd40503 + 32'd777);
    h = h ^ (h >> 15);
    return h[9];
  endfunction

  // the cell models sample without a setup or hold window, so a tap step that carries a
  // data edge past the sampling edge only slips the stream by one bit, and the pattern
  // decides whether the check sees the slip. taps that put the edge within 60 ps of the
  // sampling edge, 2.5 ns into the bit, are closed instead, so that every training ends
  // the eye at the same tap. the window is a testbench figure, not a device one.
  localparam real TAP_STEP = 0.025;
  localparam real EDGE_WINDOW = 0.06;

  function automatic bit at_bit_edge(input int stream, input int tap);
    real phase;
    phase = lane_skew[stream] + tap * TAP_STEP - 2.5;
    phase = phase - 5.0 * $floor(phase / 5.0 + 0.5);
    return phase > -EDGE_WINDOW && phase < EDGE_WINDOW;
  endfunction

  // taps at which a stream's eye is closed, by every third pattern bit inverted.
  // the open taps left lie inside the eye that the models give these streams
  // with the lane skews of seed 1.
  logic [6:0] delay_tap [33];

  function automatic bit eye_closed(input int stream, input int tap);
    if (at_bit_edge(stream, tap)) return 1'b1;
    case (stream)
      9: return tap < 50 || tap > 79;
      20: return tap < 100;
      32: return tap > 19;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    forever begin
      logic next;
      next = prbs[5] ^ prbs[6];
      prbs = {prbs[5:0], next};
      for (int k = 0; k < 32; k++)
        front_bits[k] = training_pattern ? next ^ (eye_closed(k, delay_tap[k]) && bit_index % 3 == 0)
                                         : pattern(k, bit_index) ^ (corrupt && k == 21);
      front_bits[32] = training_pattern ? next ^ (eye_closed(32, delay_tap[32]) && bit_index % 3 == 0)
                                        : trigger_line[bit_index];
      #5;
      bit_index++;
    end
  end

  logic base_clock = 1'b0;

  initial begin
    #2.5;
    forever begin
      base_clock = !base_clock;
      #5;
    end
  end

  // a missing pulse on the left forwarded clock
  int left_edges_dropped = 0;

  always @(base_clock)
    if (left_edges_dropped > 0) left_edges_dropped--;
    else left_clock <= #(left_offset) base_clock;
  always @(base_clock) right_clock <= #(right_offset) base_clock;

  logic [15:0] left_pins, right_pins;
  logic trigger_pin;

  for (genvar k = 0; k < 33; k++) begin : cable
    logic wire_bit;
    always @(front_bits[k]) wire_bit <= #((k < 16 || k == 32 ? left_offset : right_offset) + lane_skew[k]) front_bits[k];
    if (k < 16) begin : left_lane
      assign left_pins[k] = wire_bit;
    end else if (k < 32) begin : right_lane
      assign right_pins[k-16] = wire_bit;
    end else begin : trigger_lane
      assign trigger_pin = wire_bit;
    end
  end

  // clock monitors
  logic left_word_clock, right_word_clock;
  logic left_stop, left_divider_reset, left_lost, left_good_fast, left_toggle;
  logic right_stop, right_divider_reset, right_lost, right_good_fast, right_toggle;

  bf_clock_monitor #(.STABLE_CYCLES(512)) left_monitor (
    .clk(clk_fast), .rst_n(fast_rst_n), .word_clock(left_word_clock), .eclk_stop(left_stop),
    .cdiv_reset(left_divider_reset), .clock_lost(left_lost), .clock_good(left_good_fast),
    .startup_toggle(left_toggle)
  );

  bf_clock_monitor #(.STABLE_CYCLES(512)) right_monitor (
    .clk(clk_fast), .rst_n(fast_rst_n), .word_clock(right_word_clock), .eclk_stop(right_stop),
    .cdiv_reset(right_divider_reset), .clock_lost(right_lost), .clock_good(right_good_fast),
    .startup_toggle(right_toggle)
  );

  // capture sides
  logic left_rst_n, right_rst_n;
  logic [67:0] left_words;
  logic [63:0] right_words, right_crossed;
  logic [32:0] delay_loadn, delay_move;
  logic delay_direction;

  bf_capture_side #(.LANES(17)) left_side (
    .clock_pin(left_clock), .lane_pins({trigger_pin, left_pins}), .eclk_stop(left_stop),
    .cdiv_reset(left_divider_reset), .arst_n(core_rst_n && !left_lost),
    .delay_loadn({delay_loadn[32], delay_loadn[15:0]}), .delay_move({delay_move[32], delay_move[15:0]}),
    .delay_direction(delay_direction), .word_clock(left_word_clock), .rst_n(left_rst_n), .words(left_words)
  );

  bf_capture_side #(.LANES(16)) right_side (
    .clock_pin(right_clock), .lane_pins(right_pins), .eclk_stop(right_stop),
    .cdiv_reset(right_divider_reset), .arst_n(core_rst_n && !right_lost),
    .delay_loadn(delay_loadn[31:16]), .delay_move(delay_move[31:16]),
    .delay_direction(delay_direction), .word_clock(right_word_clock), .rst_n(right_rst_n), .words(right_words)
  );

  for (genvar k = 0; k < 16; k++) begin : tap_probe
    assign delay_tap[k] = left_side.lane[k].input_delay.tap;
    assign delay_tap[16 + k] = right_side.lane[k].input_delay.tap;
  end
  assign delay_tap[32] = left_side.lane[16].input_delay.tap;

  logic fifo_run, fifo_running, fifo_stopped, fifo_fault;
  logic [3:0] fifo_fill;

  bf_right_fifo right_fifo (
    .wclk(right_word_clock), .wrst_n(right_rst_n), .wdata(right_words),
    .rclk(left_word_clock), .rrst_n(left_rst_n), .run(fifo_run), .rdata(right_crossed),
    .running(fifo_running), .writer_stopped(fifo_stopped), .fault(fifo_fault), .fill(fifo_fill)
  );

  // left domain control
  logic capture_enable, pulse_mode, left_good, right_good, capturing, capture_next;
  logic [9:0] sequence_length;
  logic [10:0] window;
  logic setting_write;
  logic [5:0] setting_index;
  logic [6:0] setting_value;
  logic train_out, trained, training, failed, trigger_mute;
  logic [5:0] fail_stream;
  logic [32:0][6:0] stream_taps;
  logic [32:0][7:0] eye_widths;
  logic [32:0] eye_limits;
  logic eye_limit;
  logic [32:0][7:0] low_margins, high_margins;
  logic [32:0] low_estimated, high_estimated;
  logic [2:0] check_length;
  logic training_request = 1'b0;
  logic [10:0] window_rows = 11'(WINDOW);

  bf_training #(.PATTERN_WAIT(64), .SETTLE_WORDS(4), .RETRY_WAIT(4096)) training_control (
    .clk(left_word_clock), .rst_n(left_rst_n),
    .capture_enable_core(1'b1), .trigger_mode_core(1'b0), .sequence_length_core(10'd0),
    .window_core(window_rows), .trigger_trained_core(1'b1), .trigger_tap_core(7'd0),
    .trigger_offset_core(7'd0), .training_request_core(training_request), .check_length_core(check_length),
    .capture_enable(capture_enable), .pulse_mode(pulse_mode), .sequence_length(sequence_length),
    .window(window), .left_good_async(left_good_fast), .right_good_async(right_good_fast),
    .left_good(left_good), .right_good(right_good), .capturing(capturing),
    .left_words(left_words[63:0]), .trigger_word(left_words[67:64]), .right_words(right_crossed),
    .fifo_run(fifo_run), .fifo_running(fifo_running), .fifo_stopped(fifo_stopped),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .setting_write(setting_write), .setting_index(setting_index), .setting_value(setting_value),
    .train_out(train_out), .trigger_mute(trigger_mute), .trained(trained), .training(training), .failed(failed), .fail_stream(fail_stream),
    .stream_taps(stream_taps), .eye_widths(eye_widths), .eye_limits(eye_limits), .eye_limit(eye_limit),
    .low_margins(low_margins), .high_margins(high_margins), .low_estimated(low_estimated),
    .high_estimated(high_estimated)
  );

  logic [127:0] lanes;
  logic [3:0] trigger_aligned;
  logic [1:0] position;
  logic hit, frame_done, frame_ok;
  logic [9:0] frame_index;
  logic [32:0][6:0] lane_settings;

  bf_lane_align aligner (
    .clk(left_word_clock), .rst_n(left_rst_n), .left_words(left_words[63:0]),
    .trigger_word(left_words[67:64]), .right_words(right_crossed),
    .setting_write(setting_write), .setting_index(setting_index), .setting_value(setting_value),
    .position(position), .lanes(lanes), .trigger_aligned(trigger_aligned), .settings(lane_settings)
  );

  // register file, packed as in bf_top
  logic bus_request = 1'b0, bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_wdata = '0;
  logic [31:0] bus_rdata;
  logic bus_error;
  logic [32:0][31:0] lane_status;
  logic [32:0][17:0] lane_margins;

  for (genvar k = 0; k < 33; k++) begin : lane_word
    assign lane_status[k] = {7'd0, eye_limits[k], eye_widths[k], 1'b0, lane_settings[k], 1'b0, stream_taps[k]};
    assign lane_margins[k] = {high_estimated[k], low_estimated[k], high_margins[k], low_margins[k]};
  end

  bf_regs registers (
    .clk(clk_core), .rst_n(core_rst_n),
    .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address), .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata), .bus_error(bus_error),
    .capture_enable(), .trigger_mode(), .trigger_trained(), .window(), .sequence_length(),
    .trigger_tap(), .trigger_offset(), .check_length(check_length), .train_request(), .soft_reset_core(), .soft_reset_link(),
    .soft_reset_hram(), .soft_reset_usb(), .trace_arm(), .trace_stop(), .trace_channel(),
    .left_state(2'd0), .right_state(2'd0), .left_clock_good(1'b0), .right_clock_good(1'b0),
    .buffer_busy(2'd0), .protocol_error(1'b0), .fetch_error(1'b0), .emissions(32'd0),
    .left_startups(16'd0), .right_startups(16'd0), .drop_count_select(), .drop_count(32'd0),
    .trace_running(1'b0), .trace_full(1'b0), .trace_read_ahead(1'b0), .trace_fill(32'd0),
    .link_frame_lost(1'b0), .eye_limit_async(eye_limit), .lane_status(lane_status),
    .lane_margins(lane_margins)
  );

  bf_trigger_rx trigger_rx (
    .clk(left_word_clock), .rst_n(left_rst_n), .trigger_word(trigger_aligned), .pulse_mode(pulse_mode),
    .hold(capture_next), .mute(trigger_mute), .hit(hit), .position(position), .frame_done(frame_done), .frame_ok(frame_ok),
    .frame_index(frame_index)
  );

  // replay bridge
  grant_t grant_write_data, grant_read_data;
  event_t event_write_data, event_read_data;
  logic grant_push, grant_full, grant_pop, grant_empty, grant_clear;
  logic event_push, event_full, event_pop, event_empty;
  logic left_error, core_error;

  bf_event_fifo #(.WIDTH($bits(event_t)), .DEPTH_LOG2(4)) event_fifo (
    .core_arst_n(core_rst_n),
    .wclk(left_word_clock), .wclear(1'b0), .wen(event_push), .wdata(event_write_data), .wfull(event_full),
    .rclk(clk_core), .rarst_n(1'b1), .ren(event_pop), .rdata(event_read_data), .rempty(event_empty)
  );

  bf_event_fifo #(.WIDTH($bits(grant_t)), .DEPTH_LOG2(2)) grant_fifo (
    .core_arst_n(core_rst_n),
    .wclk(clk_core), .wclear(grant_clear), .wen(grant_push), .wdata(grant_write_data), .wfull(grant_full),
    .rclk(left_word_clock), .rarst_n(left_rst_n), .ren(grant_pop), .rdata(grant_read_data), .rempty(grant_empty)
  );

  logic we, wbuffer, re, rbuffer;
  logic [12:0] waddr, raddr;
  logic [143:0] wdata, rdata;

  bf_replay_left left (
    .clk(left_word_clock), .rst_n(left_rst_n),
    .capture_enable(capture_enable), .pulse_mode(pulse_mode), .sequence_length(sequence_length),
    .window(window), .left_good(left_good), .right_good(right_good), .fifo_good(fifo_running),
    .trained(trained), .trigger_hit(hit), .frame_done(frame_done), .frame_ok(frame_ok),
    .frame_index(frame_index), .lanes(lanes),
    .grant_empty(grant_empty), .grant_data(grant_read_data), .grant_pop(grant_pop),
    .event_full(event_full), .event_push(event_push), .event_data(event_write_data),
    .we(we), .wbuffer(wbuffer), .waddr(waddr), .wdata(wdata),
    .capturing(capturing), .capture_next(capture_next), .protocol_error(left_error)
  );

  bf_replay_buffers buffers (
    .wclk(left_word_clock), .we(we), .wbuffer(wbuffer), .waddr(waddr), .wdata(wdata),
    .rclk(clk_core), .re(re), .rbuffer(rbuffer), .raddr(raddr), .rdata(rdata)
  );

  logic fetch_request, fetch_buffer;
  logic [9:0] fetch_set;
  logic [31:0] fetch_number;
  logic [1:0] bank_ready = '0;
  logic [1:0][31:0] bank_number = '0;
  logic [31:0] in_bits;
  logic in_marker;
  bf_pkg::emission_t in_emission, frame_emission;
  logic frame_push, frame_dropped;
  logic [3:0] frame_cause;
  logic [1:0][2:0] buffer_state;
  logic [31:0] drop_count;
  logic [1:0][15:0] startup_count;

  bf_replay_core core (
    .clk(clk_core), .rst_n(core_rst_n), .board_rst_n(core_rst_n), .sequence_length(10'd0), .left_rst_n(left_rst_n),
    .event_empty(event_empty), .event_data(event_read_data), .event_pop(event_pop),
    .grant_full(grant_full), .grant_push(grant_push), .grant_data(grant_write_data), .grant_clear(grant_clear),
    .buffer_re(re), .buffer_select(rbuffer), .buffer_raddr(raddr), .buffer_rdata(rdata),
    .fetch_request(fetch_request), .fetch_set(fetch_set), .fetch_buffer(fetch_buffer),
    .fetch_number(fetch_number), .bank_ready(bank_ready), .bank_number(bank_number),
    .bank_set_bad(2'b00), .bank_pending(2'b00),
    .in_bits(in_bits), .in_marker(in_marker), .in_emission(in_emission),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause), .buffer_state(buffer_state), .protocol_error(core_error),
    .drop_count_select(4'd0), .drop_count(drop_count),
    .startup_toggle({right_toggle, left_toggle}), .side_status_async(12'd0), .startup_count(startup_count),
    .side_status()
  );

  // instant parameter fetch
  always @(posedge clk_core) begin
    if (fetch_request) begin
      bank_ready[fetch_buffer] <= 1'b1;
      bank_number[fetch_buffer] <= fetch_number;
    end
  end

  int trigger_bit [$];
  logic [3:0] expected_cause [$];
  logic [3:0] other_cause [$];
  int errors = 0;
  int frames = 0;
  int played = 0;
  int dropped = 0;
  int play_number = -1;
  int play_bit = 0;
  int play_bits = 0;
  int bit_errors = 0;

  always @(posedge clk_core) begin
    if (frame_push) begin
      $display("frame %0d: dropped %0d cause %0d set %0d", frame_emission.number, frame_dropped, frame_cause,
               frame_emission.set_index);
      if (frame_dropped) dropped++;
      if (frames < expected_cause.size()
          && (frame_cause != expected_cause[frames] && frame_cause != other_cause[frames]
              || frame_dropped != (frame_cause != CAUSE_NONE))) begin
        $display("FAIL frame %0d: cause %0d, expected %0d", frames, frame_cause, expected_cause[frames]);
        errors++;
      end
      frames++;
    end
    if (in_marker) begin
      play_number = int'(in_emission.number);
      play_bit = 0;
      play_bits = 16 * int'(in_emission.window);
      played++;
    end
    if (play_number >= 0 && play_bit < play_bits) begin
      for (int c = 0; c < 32; c++)
        if (in_bits[c] !== pattern(c, trigger_bit[play_number] + play_bit)) begin
          if (bit_errors < 8) $display("mismatch: emission %0d bit %0d channel %0d", play_number, play_bit, c);
          bit_errors++;
        end
      play_bit++;
    end
  end

  task automatic send_trigger(input int n, input int index);
    bit parity;
    trigger_line[n] = 1'b1;
    parity = 1'b1;
    for (int i = 0; i < 10; i++) begin
      trigger_line[n + 1 + i] = index[9 - i];
      parity ^= index[9 - i];
    end
    trigger_line[n + 11] = parity;
    trigger_bit.push_back(n);
  endtask

  task automatic expect_frame(input logic [3:0] cause, input logic [3:0] other);
    expected_cause.push_back(cause);
    other_cause.push_back(other);
  endtask

  // one trigger 400 bits ahead whose frame must be clean on both sides, and time for it to leave
  task automatic play_clean(input int index);
    send_trigger(bit_index + 400, index);
    expect_frame(CAUSE_NONE, CAUSE_NONE);
    #(60000);
  endtask

  // every left reset must last until the core has seen it
  bit left_reset_seen = 1'b1;
  int left_resets = 0;
  bit fault_seen = 1'b0;

  always @(negedge left_rst_n) left_reset_seen = 1'b0;
  always @(posedge clk_core) if (core.left_reset) left_reset_seen = 1'b1;

  always @(posedge left_rst_n) begin
    if (core_rst_n) begin
      left_resets++;
      if (!left_reset_seen) begin
        $display("FAIL left reset ended before the core saw it");
        errors++;
      end
    end
  end

  always @(posedge fifo_fault) fault_seen = 1'b1;

  // left cycles of every training, start to trained or failed
  int training_cycles = 0;
  int training_lengths [$];

  always @(posedge left_word_clock) begin
    if (training) training_cycles++;
    else if (training_cycles != 0) begin
      training_lengths.push_back(training_cycles);
      training_cycles = 0;
    end
  end

  // the front end answers training requests once the first training is done
  bit follow_training = 1'b0;

  always @(train_out) if (follow_training) training_pattern = train_out;

`define WAIT_FOR(what, condition, limit) \
    fork \
      wait (condition); \
      begin \
        #(limit); \
        $display("FAIL %s did not happen", what); \
        errors++; \
      end \
    join_any \
    disable fork;

  task automatic wait_retrained();
    `WAIT_FOR("loss of training", trained === 1'b0, 200_000)
    `WAIT_FOR("retraining", trained === 1'b1, 6_000_000)
    `WAIT_FOR("trigger unmute", trigger_mute === 1'b0, 200_000)
  endtask

  localparam logic [15:0] ADDRESS_STATUS = 16'h01C;
  localparam logic [15:0] ADDRESS_TRAINING = 16'h02C;
  localparam logic [15:0] ADDRESS_LANE = 16'h100;
  localparam logic [15:0] ADDRESS_LANE_MARGIN = 16'h200;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_core);
    bus_address = address;
    bus_wdata = data;
    bus_request = 1'b1;
    bus_write = 1'b1;
    @(negedge clk_core);
    bus_request = 1'b0;
    bus_write = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_core) bus_address = address;
    @(negedge clk_core);
    data = bus_rdata;
    if (bus_error) begin
      $display("FAIL register %03h reads with an error", address);
      errors++;
    end
  endtask

  // LANE and LANE_MARGIN words after a training: every tap as set in its DELAYF, every setting
  // as held by the aligner, and the eyes closed above at their known width and sampling point.
  // the settle time of four words used here is shorter than the path from the pin to the
  // check, so the first open tap after a closed one still fails. stream 20 is cut above with
  // taps 0 to 100 failing, which gives E = min(105, 180 - 101) = 79 and s = 127; the trigger
  // is cut below with taps 20 to 127 failing, which gives E = min(94, 180 - 108) = 72 and s = 0.
  task automatic check_lanes();
    int eye, point, low, high, shift;
    logic [1:0] estimated;
    bit any_cut;
    logic [31:0] status, lane, margins;
    shift = $test$plusargs("bad_lane_expect") ? 1 : 0;
    any_cut = 1'b0;
    repeat (3) @(posedge clk_core);
    for (int k = 0; k < 33; k++) begin
      read_register(ADDRESS_LANE + 16'(4 * k), lane);
      if (lane[31:25] != 0 || lane[15] || lane[7]) begin
        $display("FAIL LANE %0d reads %08h", k, lane);
        errors++;
      end
      if (lane[6:0] !== delay_tap[k] || lane[14:8] !== lane_settings[k]) begin
        $display("FAIL LANE %0d tap %0d setting %0d, the DELAYF is at %0d and the aligner at %0d",
                 k, lane[6:0], lane[14:8], delay_tap[k], lane_settings[k]);
        errors++;
      end
      read_register(ADDRESS_LANE_MARGIN + 16'(4 * k), margins);
      if (margins[31:18] != 0 || lane[24] !== (margins[16] | margins[17]) || margins[17:16] == 2'b11) begin
        $display("FAIL LANE_MARGIN %0d reads %08h with LANE %08h", k, margins, lane);
        errors++;
      end

      case (k)
        9: begin eye = 29; point = 65; low = 14; high = 14; estimated = 2'b00; end
        20: begin eye = 27; point = 127; low = 26; high = 52; estimated = 2'b10; end
        32: begin eye = 20; point = 0; low = 52; high = 19; estimated = 2'b01; end
        default: begin eye = 0; point = 0; low = 0; high = 0; estimated = 2'b00; end
      endcase
      if (eye != 0 && (lane[23:16] != 8'(eye + shift) || lane[6:0] != 7'(point + shift)
                       || margins[7:0] != 8'(low) || margins[15:8] != 8'(high) || margins[17:16] != estimated)) begin
        $display("FAIL LANE %0d eye %0d tap %0d margins %0d/%0d flags %b, expected %0d, %0d, %0d/%0d, %b",
                 k, lane[23:16], lane[6:0], margins[7:0], margins[15:8], margins[17:16], eye + shift, point + shift,
                 low, high, estimated);
        errors++;
      end else if (eye == 0 && (lane[23:16] < 8'd4 || lane[23:16] > 8'd128)) begin
        $display("FAIL LANE %0d eye %0d taps", k, lane[23:16]);
        errors++;
      end

      // the measured margin of every stream spans the eye from its sampling point
      if (!margins[16] && !margins[17] && 32'(margins[7:0]) + 32'(margins[15:8]) + 1 != 32'(lane[23:16])
          || margins[17] && 32'(margins[7:0]) != 32'(lane[6:0]) + 32'(lane[23:16]) - 128
          || margins[16] && 32'(margins[15:8]) + 1 != 32'(lane[23:16]) - 32'(lane[6:0])) begin
        $display("FAIL LANE %0d margins %0d and %0d, flags %b, do not fit an eye of %0d at tap %0d", k,
                 margins[7:0], margins[15:8], margins[17:16], lane[23:16], lane[6:0]);
        errors++;
      end
      any_cut |= lane[24];
    end

    read_register(ADDRESS_STATUS, status);
    if (status[12] !== any_cut) begin
      $display("FAIL STATUS eye at delay limit %0d, expected %0d", status[12], any_cut);
      errors++;
    end
  endtask

  // forced right-to-left FIFO overflow during a capture
  logic [4:0] stalled_pointer;

  task automatic run_fifo_overflow();
    send_trigger(bit_index + 400, 1);
    expect_frame(CAUSE_FIFO_FAULT, CAUSE_FIFO_FAULT);
    `WAIT_FOR("capture start", capturing === 1'b1, 100_000)
    repeat (20) @(posedge left_word_clock);

    // the reader stalls for six words, so the writer laps it
    if (!$test$plusargs("no_stall")) begin
      stalled_pointer = right_fifo.read_pointer;
      force right_fifo.read_pointer = stalled_pointer;
      repeat (6) @(posedge left_word_clock);
      release right_fifo.read_pointer;
    end
    `WAIT_FOR("FIFO fault", fifo_fault === 1'b1, 10_000)
    if (errors != 0) return;
    wait_retrained();
    play_clean(2);
    if (!fault_seen) begin
      $display("FAIL FIFO fault never flagged");
      errors++;
    end
  endtask

  // TC-M5: one missing pulse on the left forwarded clock during a capture
  task automatic run_left_edge();
    int resets_before;
    resets_before = left_resets;
    send_trigger(bit_index + 400, 1);
    expect_frame(CAUSE_SIDE_RESET, CAUSE_CLOCK_LOST);
    `WAIT_FOR("capture start", capturing === 1'b1, 100_000)
    repeat (10) @(posedge left_word_clock);
    left_edges_dropped = 2;
    `WAIT_FOR("left reset", left_rst_n === 1'b0, 10_000)
    if (errors != 0) return;
    wait_retrained();
    play_clean(2);
    if (left_resets != resets_before + 1) begin
      $display("FAIL %0d left resets, expected 1", left_resets - resets_before);
      errors++;
    end
  endtask

  // retraining with a longer check (CHECK 1 unless +check= gives another) against the first
  // one with CHECK 0. a write during the sweep must not reach the training in progress.
  // CHECK 4 takes about 40 minutes in Icarus, too long for the smoke test.
  task automatic run_check_length();
    logic [6:0] taps [33];
    logic [7:0] widths [33];
    logic [31:0] status;
    int check, words, first, second, expected;
    if (!$value$plusargs("check=%d", check)) check = 1;
    words = 8 << (check > 4 ? 4 : check);
    for (int k = 0; k < 33; k++) begin
      taps[k] = stream_taps[k];
      widths[k] = eye_widths[k];
    end

    write_register(ADDRESS_TRAINING, 32'(check));
    repeat (8) @(posedge clk_core);
    training_request = !training_request;
    `WAIT_FOR("training start", training_control.state == 5'd6, 200_000)
    write_register(ADDRESS_TRAINING, 32'd0);
    read_register(ADDRESS_STATUS, status);
    if (status[12] !== 1'b0) begin
      $display("FAIL STATUS eye at delay limit still set after the training started");
      errors++;
    end
    `WAIT_FOR("retraining", trained === 1'b1, 20_000_000)
    if (errors != 0) return;
    @(posedge left_word_clock);
    @(posedge left_word_clock);

    for (int k = 0; k < 33; k++) begin
      if (int'(stream_taps[k]) > int'(taps[k]) + 1 || int'(taps[k]) > int'(stream_taps[k]) + 1) begin
        $display("FAIL stream %0d sampled at tap %0d with %0d check words, %0d with 8", k, stream_taps[k], words,
                 taps[k]);
        errors++;
      end
      if (eye_widths[k] != widths[k])
        $display("note: stream %0d eye %0d taps with %0d check words, %0d with 8", k, eye_widths[k], words,
                 widths[k]);
    end
    check_lanes();

    // the sweep grows by the added check words of every tap, the rest differs by the centring moves only
    first = training_lengths[0];
    second = training_lengths[1];
    expected = 33 * 128 * (words - 8);
    $display("training with 8 check words %0d cycles, with %0d %0d cycles, ratio %0.3f", first, words, second,
             real'(first) / real'(second));
    if (second - first < expected - 200 || second - first > expected + 200) begin
      $display("FAIL the training with %0d check words took %0d cycles more, expected %0d", words, second - first,
               expected);
      errors++;
    end
  endtask

  // host training requests during a training and during a capture. several requests in that
  // time give one training, which starts once the side is idle.
  int training_starts = 0;

  always @(posedge training) training_starts++;

  // no further training may start in the 100 us after the last one ends, and the side then plays
  task automatic expect_trainings_then_play(input int starts, input int expected, input string when,
                                            input int index);
    #(100_000);
    if (training_starts != starts + expected) begin
      $display("FAIL %0d trainings %s, expected %0d", training_starts - starts, when, expected);
      errors++;
    end
    if (errors != 0) return;
    `WAIT_FOR("trigger unmute", trigger_mute === 1'b0, 200_000)
    play_clean(index);
  endtask

  task automatic run_train_during_training();
    int starts;
    starts = training_starts;
    training_request = !training_request;
    `WAIT_FOR("requested training", training_starts == starts + 1, 200_000)
    repeat (2000) @(posedge left_word_clock);
    if (training !== 1'b1 || trained !== 1'b0) begin
      $display("FAIL the requested training ended within 2000 cycles");
      errors++;
    end
    training_request = !training_request;
    `WAIT_FOR("end of the requested training", trained === 1'b1, 6_000_000)
    `WAIT_FOR("training after the kept request", training_starts == starts + 2, 2_000)
    `WAIT_FOR("end of the kept training", trained === 1'b1, 6_000_000)
    expect_trainings_then_play(starts, 2, "after a request during a training", 1);
  endtask

  task automatic run_train_during_capture();
    int starts;
    starts = training_starts;
    send_trigger(bit_index + 400, 1);
    expect_frame(CAUSE_NONE, CAUSE_NONE);
    `WAIT_FOR("capture start", capturing === 1'b1, 100_000)
    repeat (10) @(posedge left_word_clock);
    training_request = !training_request;
    repeat (20) @(posedge left_word_clock);
    training_request = !training_request;
    `WAIT_FOR("capture end", capturing === 1'b0, 100_000)
    if (training_starts != starts) begin
      $display("FAIL a training started during the capture");
      errors++;
    end
    `WAIT_FOR("training after the capture", training_starts == starts + 1, 2_000)
    `WAIT_FOR("end of the training", trained === 1'b1, 6_000_000)
    expect_trainings_then_play(starts, 1, "after two requests during a capture", 2);
  endtask

  initial begin
    int seed;
    real value;
    string case_name;
    int left_startups;
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (case_name != "") window_rows = 11'd64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("right_offset=%f", value)) right_offset = value;
    void'($urandom(seed));
    for (int k = 0; k < 33; k++) lane_skew[k] = real'($urandom % 2400) / 1000.0;
    // two lanes a whole bit or more late
    lane_skew[5] += 5.0;
    lane_skew[27] += 11.0;

    #100 fast_rst_n = 1'b1;
    #50 core_rst_n = 1'b1;

    // a request that arrives while the side is busy is lost
    if ($test$plusargs("drop_request")) force training_control.request_pending = 1'b0;

    if ($test$plusargs("force_limit_clear")) begin
      force training_control.eye_limits = '0;
      force training_control.eye_limit = 1'b0;
    end

    // TRAINING reads back its three bits, and the first training checks 8 words per tap
    begin : training_register
      logic [31:0] value;
      read_register(ADDRESS_TRAINING, value);
      if (value !== 32'd4) begin
        $display("FAIL TRAINING reads %08h after reset", value);
        errors++;
      end
      write_register(ADDRESS_TRAINING, 32'hFFFF_FFFD);
      read_register(ADDRESS_TRAINING, value);
      if (value !== 32'd5) begin
        $display("FAIL TRAINING reads %08h after a write of FFFFFFFD", value);
        errors++;
      end
      write_register(ADDRESS_TRAINING, 32'd0);
    end

    fork : wait_trained
      begin
        wait (trained === 1'b1);
        disable wait_trained;
      end
      // the first training passes at about 1.3 ms in every case, so a failure or a late end stops the run
      begin
        fork
          #(2_000_000);
          wait (failed === 1'b1);
        join_any
        $display("FAIL training did not finish (failed %0d, stream %0d)", failed, fail_stream);

        // every later step waits for a trained link and would run into its own limit in turn
        $display("FAIL tb_capture: training did not finish");
        $finish;
      end
    join

    $display("trained at %0t ns, FIFO fill %0d", $time / 1000, fifo_fill);
    for (int k = 0; k < 33; k++) $write("%0d ", aligner.setting[k]);
    $display("");
    for (int k = 0; k < 33; k++) $write("%0d/%0d ", stream_taps[k], eye_widths[k]);
    $display("");
    check_lanes();

    // data from here on, triggers once the decoder listens again
    training_pattern = 1'b0;
    wait (trigger_mute === 1'b0);
    left_startups = 1;

    if (case_name == "") begin
      for (int t = 0; t < 4; t++) send_trigger(bit_index + 400 + t * 700 + t, t + 1);
      #(40000);
      if ($test$plusargs("corrupt")) begin
        corrupt = 1'b1;
        send_trigger(bit_index + 200, 9);
        #(6000);
      end
      if (played != trigger_bit.size() || dropped != 0) begin
        $display("FAIL %0d triggers, %0d played, %0d dropped", trigger_bit.size(), played, dropped);
        errors++;
      end
    end else begin
      follow_training = 1'b1;
      if (case_name == "fifo_overflow") begin
        run_fifo_overflow();
      end else if (case_name == "left_edge") begin
        run_left_edge();
        left_startups = 2;
      end else if (case_name == "check_length") begin
        run_check_length();
      end else if (case_name == "train_during_training") begin
        run_train_during_training();
      end else if (case_name == "train_during_capture") begin
        run_train_during_capture();
      end else begin
        $display("FAIL unknown case %s", case_name);
        errors++;
      end
      if (frames != expected_cause.size()) begin
        $display("FAIL %0d frames for %0d triggers", frames, expected_cause.size());
        errors++;
      end
    end

    if (bit_errors != 0) begin
      $display("FAIL %0d played bits differ from the lanes at the trigger bit", bit_errors);
      errors++;
    end
    if (startup_count[0] != 16'(left_startups) || startup_count[1] != 16'd1) begin
      $display("FAIL start-up counts %0d and %0d, expected %0d and 1", startup_count[0], startup_count[1],
               left_startups);
      errors++;
    end
    if (left_error || core_error || fifo_fault) begin
      $display("FAIL error flags: left %0d core %0d fifo %0d", left_error, core_error, fifo_fault);
      errors++;
    end
    if (case_name != "") case_name = {case_name, " "};
    if (errors == 0) $display("PASS tb_capture %sright_offset=%0.2f", case_name, right_offset);
    else $display("FAIL tb_capture: %0d errors", errors);
    $finish;
  end

endmodule
