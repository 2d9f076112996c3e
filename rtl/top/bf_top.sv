module bf_top (
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic [3:0]  led,

  input  logic        left_clk,
  input  logic [15:0] left_lane,
  input  logic        trigger,
  output logic        left_train,

  input  logic        right_clk,
  input  logic [15:0] right_lane,
  output logic        right_train,

  output logic        link_clk,
  output logic [3:0]  link_data,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        hram_ck,
  output logic        hram_cs_n,
  output logic        hram_reset_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq
);

  import bf_bridge_pkg::*;

  // clocks and resets
  logic clk_fast, clk_hram, clk_hram_90, clk_core, clk_link, clk_link_edge, link_gearing_reset, pll_locked;
  logic rst_regs_n, rst_core_n, rst_fast_left_n, rst_fast_right_n, rst_hram_n, rst_usb_n, rst_link_n;
  logic soft_reset_core, soft_reset_link, soft_reset_hram, soft_reset_usb;
  logic link_stop_request, link_stopped;

  bf_clocks clocks (
    .osc_clk(osc_clk), .reset_n(reset_n),
    .clk_fast(clk_fast), .clk_hram(clk_hram), .clk_hram_90(clk_hram_90), .clk_core(clk_core),
    .clk_link(clk_link), .clk_link_edge(clk_link_edge), .link_gearing_reset(link_gearing_reset),
    .pll_locked(pll_locked),
    .clk_usb(usb_clk),
    .soft_reset_core(soft_reset_core), .soft_reset_link(soft_reset_link),
    .soft_reset_hram(soft_reset_hram), .soft_reset_usb(soft_reset_usb),
    .link_stopped(link_stopped), .link_stop_request(link_stop_request),
    .rst_regs_n(rst_regs_n), .rst_core_n(rst_core_n),
    .rst_fast_left_n(rst_fast_left_n), .rst_fast_right_n(rst_fast_right_n),
    .rst_hram_n(rst_hram_n), .rst_usb_n(rst_usb_n), .rst_link_n(rst_link_n)
  );

  // clock monitors
  logic left_word_clock, right_word_clock;
  logic left_stop, left_divider_reset, left_lost, left_good_fast, left_toggle;
  logic right_stop, right_divider_reset, right_lost, right_good_fast, right_toggle;

  bf_clock_monitor left_monitor (
    .clk(clk_fast), .rst_n(rst_fast_left_n), .word_clock(left_word_clock), .eclk_stop(left_stop),
    .cdiv_reset(left_divider_reset), .clock_lost(left_lost), .clock_good(left_good_fast),
    .startup_toggle(left_toggle)
  );

  bf_clock_monitor right_monitor (
    .clk(clk_fast), .rst_n(rst_fast_right_n), .word_clock(right_word_clock), .eclk_stop(right_stop),
    .cdiv_reset(right_divider_reset), .clock_lost(right_lost), .clock_good(right_good_fast),
    .startup_toggle(right_toggle)
  );

  // capture sides
  logic rst_left_n, rst_right_n;
  logic [67:0] left_words;
  logic [63:0] right_words, right_crossed;
  logic [32:0] delay_loadn, delay_move;
  logic delay_direction;

  bf_capture_side #(.LANES(17)) left_side (
    .clock_pin(left_clk), .lane_pins({trigger, left_lane}), .eclk_stop(left_stop),
    .cdiv_reset(left_divider_reset), .arst_n(rst_core_n && !left_lost),
    .delay_loadn({delay_loadn[32], delay_loadn[15:0]}), .delay_move({delay_move[32], delay_move[15:0]}),
    .delay_direction(delay_direction), .word_clock(left_word_clock), .rst_n(rst_left_n), .words(left_words)
  );

  bf_capture_side #(.LANES(16)) right_side (
    .clock_pin(right_clk), .lane_pins(right_lane), .eclk_stop(right_stop),
    .cdiv_reset(right_divider_reset), .arst_n(rst_core_n && !right_lost),
    .delay_loadn(delay_loadn[31:16]), .delay_move(delay_move[31:16]),
    .delay_direction(delay_direction), .word_clock(right_word_clock), .rst_n(rst_right_n), .words(right_words)
  );

  logic fifo_run, fifo_running, fifo_stopped, fifo_fault;
  logic [3:0] fifo_fill;

  bf_right_fifo right_fifo (
    .wclk(right_word_clock), .wrst_n(rst_right_n), .wdata(right_words),
    .rclk(left_word_clock), .rrst_n(rst_left_n), .run(fifo_run), .rdata(right_crossed),
    .running(fifo_running), .writer_stopped(fifo_stopped), .fault(fifo_fault), .fill(fifo_fill)
  );

  // registers
  logic capture_enable_core, trigger_mode_core, trigger_trained_core, train_request_core;
  logic [10:0] window_core, sequence_length_core;
  logic [6:0] trigger_tap_core, trigger_offset_core;
  logic [2:0] check_length_core;
  logic training_toggle;

  always_ff @(posedge clk_core or negedge rst_regs_n)
    if (!rst_regs_n)             training_toggle <= 1'b0;
    else if (train_request_core) training_toggle <= !training_toggle;

  // training and alignment, left domain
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

  bf_training training_control (
    .clk(left_word_clock), .rst_n(rst_left_n),
    .capture_enable_core(capture_enable_core), .trigger_mode_core(trigger_mode_core),
    .sequence_length_core(sequence_length_core[9:0]), .window_core(window_core),
    .trigger_trained_core(trigger_trained_core), .trigger_tap_core(trigger_tap_core),
    .trigger_offset_core(trigger_offset_core), .training_request_core(training_toggle),
    .check_length_core(check_length_core),
    .capture_enable(capture_enable), .pulse_mode(pulse_mode), .sequence_length(sequence_length),
    .window(window), .left_good_async(left_good_fast), .right_good_async(right_good_fast),
    .left_good(left_good), .right_good(right_good), .capturing(capturing),
    .left_words(left_words[63:0]), .trigger_word(left_words[67:64]), .right_words(right_crossed),
    .fifo_run(fifo_run), .fifo_running(fifo_running), .fifo_stopped(fifo_stopped),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .setting_write(setting_write), .setting_index(setting_index), .setting_value(setting_value),
    .train_out(train_out), .trigger_mute(trigger_mute), .trained(trained), .training(training),
    .failed(failed), .fail_stream(fail_stream), .stream_taps(stream_taps), .eye_widths(eye_widths),
    .eye_limits(eye_limits), .eye_limit(eye_limit), .low_margins(low_margins), .high_margins(high_margins),
    .low_estimated(low_estimated), .high_estimated(high_estimated)
  );

  assign left_train = train_out;
  assign right_train = train_out;

  logic [127:0] lanes;
  logic [3:0] trigger_aligned;
  logic [1:0] position;
  logic [32:0][6:0] lane_settings;
  logic hit, frame_done, frame_ok;
  logic [9:0] frame_index;

  bf_lane_align aligner (
    .clk(left_word_clock), .rst_n(rst_left_n), .left_words(left_words[63:0]),
    .trigger_word(left_words[67:64]), .right_words(right_crossed),
    .setting_write(setting_write), .setting_index(setting_index), .setting_value(setting_value),
    .position(position), .lanes(lanes), .trigger_aligned(trigger_aligned), .settings(lane_settings)
  );

  bf_trigger_rx trigger_rx (
    .clk(left_word_clock), .rst_n(rst_left_n), .trigger_word(trigger_aligned), .pulse_mode(pulse_mode),
    .hold(capture_next), .mute(trigger_mute), .hit(hit), .position(position), .frame_done(frame_done),
    .frame_ok(frame_ok), .frame_index(frame_index)
  );

  // replay bridge
  grant_t grant_write_data, grant_read_data;
  event_t event_write_data, event_read_data;
  logic grant_push, grant_full, grant_pop, grant_empty;
  logic event_push, event_full, event_pop, event_empty;
  logic left_error, core_error;

  logic grant_clear;

  bf_event_fifo #(.WIDTH($bits(event_t)), .DEPTH_LOG2(4)) event_fifo (
    .core_arst_n(rst_core_n), .wclear(1'b0), .rarst_n(1'b1),
    .wclk(left_word_clock), .wen(event_push), .wdata(event_write_data), .wfull(event_full),
    .rclk(clk_core), .ren(event_pop), .rdata(event_read_data), .rempty(event_empty)
  );

  bf_event_fifo #(.WIDTH($bits(grant_t)), .DEPTH_LOG2(2)) grant_fifo (
    .core_arst_n(rst_core_n), .wclear(grant_clear), .rarst_n(rst_left_n),
    .wclk(clk_core), .wen(grant_push), .wdata(grant_write_data), .wfull(grant_full),
    .rclk(left_word_clock), .ren(grant_pop), .rdata(grant_read_data), .rempty(grant_empty)
  );

  logic buffer_we, buffer_wselect, buffer_re, buffer_rselect;
  logic [12:0] buffer_waddr, buffer_raddr;
  logic [143:0] buffer_wdata, buffer_rdata;

  bf_replay_left replay_left (
    .clk(left_word_clock), .rst_n(rst_left_n),
    .capture_enable(capture_enable), .pulse_mode(pulse_mode), .sequence_length(sequence_length),
    .window(window), .left_good(left_good), .right_good(right_good), .fifo_good(fifo_running),
    .trained(trained), .trigger_hit(hit), .frame_done(frame_done), .frame_ok(frame_ok),
    .frame_index(frame_index), .lanes(lanes),
    .grant_empty(grant_empty), .grant_data(grant_read_data), .grant_pop(grant_pop),
    .event_full(event_full), .event_push(event_push), .event_data(event_write_data),
    .we(buffer_we), .wbuffer(buffer_wselect), .waddr(buffer_waddr), .wdata(buffer_wdata),
    .capturing(capturing), .capture_next(capture_next), .protocol_error(left_error)
  );

  bf_replay_buffers buffers (
    .wclk(left_word_clock), .we(buffer_we), .wbuffer(buffer_wselect), .waddr(buffer_waddr), .wdata(buffer_wdata),
    .rclk(clk_core), .re(buffer_re), .rbuffer(buffer_rselect), .raddr(buffer_raddr), .rdata(buffer_rdata)
  );

  logic fetch_request, fetch_buffer;
  logic [9:0] fetch_set;
  logic [31:0] fetch_number;
  logic [1:0] bank_ready, bank_set_bad, bank_pending;
  logic [1:0][31:0] bank_number;
  bf_pkg::bank_write_t bank_write;
  logic [31:0] in_bits;
  logic in_marker;
  bf_pkg::emission_t in_emission, frame_emission;
  logic frame_push, frame_dropped;
  logic [3:0] frame_cause;
  logic [1:0][2:0] buffer_state;
  logic [3:0] drop_count_select;
  logic [31:0] drop_count;
  logic [1:0][15:0] startup_count;
  logic [11:0] side_status_async, side_status;

  assign side_status_async = {fail_stream, failed, training, trained, fifo_running, right_good_fast, left_good_fast};

  bf_replay_core replay_core (
    .clk(clk_core), .rst_n(rst_core_n), .board_rst_n(rst_regs_n), .sequence_length(sequence_length_core[9:0]),
    .left_rst_n(rst_left_n),
    .event_empty(event_empty), .event_data(event_read_data), .event_pop(event_pop),
    .grant_full(grant_full), .grant_push(grant_push), .grant_data(grant_write_data),
    .buffer_re(buffer_re), .buffer_select(buffer_rselect), .buffer_raddr(buffer_raddr), .buffer_rdata(buffer_rdata),
    .fetch_request(fetch_request), .fetch_set(fetch_set), .fetch_buffer(fetch_buffer),
    .fetch_number(fetch_number), .bank_ready(bank_ready), .bank_number(bank_number),
    .bank_set_bad(bank_set_bad), .bank_pending(bank_pending), .grant_clear(grant_clear),
    .in_bits(in_bits), .in_marker(in_marker), .in_emission(in_emission),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause), .buffer_state(buffer_state), .protocol_error(core_error),
    .drop_count_select(drop_count_select), .drop_count(drop_count),
    .startup_toggle({right_toggle, left_toggle}), .side_status_async(side_status_async),
    .startup_count(startup_count), .side_status(side_status)
  );

  // core
  logic out_header, out_valid, out_last;
  bf_pkg::emission_t out_emission;
  logic [63:0] out_samples;
  logic trace_valid;
  logic [127:0][10:0] trace_samples;
  logic [15:0] trace_index;
  logic [31:0] trace_number;

  bf_core core (
    .clk(clk_core), .rst_n(rst_core_n),
    .in_bits(in_bits), .in_marker(in_marker), .in_emission(in_emission),
    .bank_write(bank_write),
    .out_header(out_header), .out_emission(out_emission),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .trace_valid(trace_valid), .trace_samples(trace_samples),
    .trace_index(trace_index), .trace_number(trace_number)
  );

  // output link
  logic [15:0] link_words;
  logic link_frame_lost;

  bf_link_tx link_tx (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .out_header(out_header), .out_emission(out_emission),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause), .frame_lost(link_frame_lost),
    .clk_link(clk_link), .rst_link_n(rst_link_n), .stop_request(link_stop_request),
    .stopped(link_stopped), .link_words(link_words)
  );

  for (genvar p = 0; p < 4; p++) begin : gen_link_pair
    ODDRX2F serializer (
      .SCLK(clk_link), .ECLK(clk_link_edge), .RST(link_gearing_reset),
      .D0(link_words[4 * p]), .D1(link_words[4 * p + 1]), .D2(link_words[4 * p + 2]), .D3(link_words[4 * p + 3]),
      .Q(link_data[p])
    );
  end

  ODDRX2F link_clock (
    .SCLK(clk_link), .ECLK(clk_link_edge), .RST(link_gearing_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(link_clk)
  );

  // host port, registers, hyperram, fetch and trace
  logic [1:0] left_state, right_state;
  logic left_error_core;

  bf_sync left_error_sync (.clk(clk_core), .rst_n(rst_core_n), .d(left_error), .q(left_error_core));
  logic [31:0] emissions;
  logic [32:0][31:0] lane_status;

  // side state: 0 down, 1 starting, 2 training, 3 ready
  assign left_state = !side_status[0] ? 2'd0 : side_status[4] ? 2'd2 : side_status[3] ? 2'd3 : 2'd1;
  assign right_state = !side_status[1] ? 2'd0 : side_status[4] ? 2'd2 : side_status[3] ? 2'd3 : 2'd1;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)     emissions <= '0;
    else if (frame_push) emissions <= frame_emission.number + 32'd1;

  // left-domain levels, synchronized in the register file
  logic [32:0][17:0] lane_margins;

  for (genvar i = 0; i < 33; i++) begin : gen_lane_status
    assign lane_status[i] = {7'd0, eye_limits[i], eye_widths[i], 1'b0, lane_settings[i], 1'b0, stream_taps[i]};
    assign lane_margins[i] = {high_estimated[i], low_estimated[i], high_margins[i], low_margins[i]};
  end

  // right-to-left fifo faults, counted on the rising edges of the fault flag
  logic fifo_fault_core, fifo_fault_previous;
  logic [15:0] fifo_faults;

  bf_sync fifo_fault_sync (.clk(clk_core), .rst_n(rst_core_n), .d(fifo_fault), .q(fifo_fault_core));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_fault_previous <= 1'b0;
      fifo_faults <= '0;
    end else begin
      fifo_fault_previous <= fifo_fault_core;
      if (fifo_fault_core && !fifo_fault_previous) fifo_faults <= fifo_faults + 16'd1;
    end
  end

  bf_host host (
    .clk_usb(usb_clk), .rst_usb_n(rst_usb_n), .clk_core(clk_core), .rst_core_n(rst_regs_n),
    .clk_hram(clk_hram), .clk_hram_90(clk_hram_90), .rst_hram_n(rst_hram_n),
    .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .hram_ck(hram_ck), .hram_cs_n(hram_cs_n), .hram_reset_n(hram_reset_n), .hram_rwds(hram_rwds),
    .hram_dq(hram_dq),
    .capture_enable(capture_enable_core), .trigger_mode(trigger_mode_core),
    .trigger_trained(trigger_trained_core), .window(window_core), .sequence_length(sequence_length_core),
    .trigger_tap(trigger_tap_core), .trigger_offset(trigger_offset_core), .check_length(check_length_core),
    .train_request(train_request_core),
    .soft_reset_core(soft_reset_core), .soft_reset_link(soft_reset_link),
    .soft_reset_hram(soft_reset_hram), .soft_reset_usb(soft_reset_usb),
    .left_state(left_state), .right_state(right_state),
    .left_clock_good(side_status[0]), .right_clock_good(side_status[1]),
    .buffer_busy({buffer_state[1] != 3'd0, buffer_state[0] != 3'd0}),
    .protocol_error(core_error | left_error_core), .emissions(emissions),
    .left_startups(startup_count[0]), .right_startups(startup_count[1]),
    .drop_count_select(drop_count_select), .drop_count(drop_count),
    .link_frame_lost(link_frame_lost), .eye_limit(eye_limit), .lane_status(lane_status),
    .lane_margins(lane_margins), .fifo_faults(fifo_faults),
    .training_failed(side_status[5]), .failing_stream(side_status[11:6]),
    .fetch_request(fetch_request), .fetch_set(fetch_set), .fetch_buffer(fetch_buffer),
    .fetch_number(fetch_number), .bank_ready(bank_ready), .bank_number(bank_number),
    .bank_set_bad(bank_set_bad), .bank_pending(bank_pending), .bank_write(bank_write),
    .sample_valid(trace_valid), .sample_data(trace_samples), .sample_index(trace_index),
    .sample_number(trace_number)
  );

  // status leds
  logic [24:0] blink;

  always_ff @(posedge clk_core or negedge rst_regs_n)
    if (!rst_regs_n) blink <= '0;
    else             blink <= blink + 25'd1;

  assign led = {blink[24], capture_enable_core, side_status[3], pll_locked};

endmodule
