`timescale 1ns / 1ps

module tb_capture_sweep;

  localparam int STREAMS = 33;
  localparam int TRIGGER = 32;
  localparam int TAPS = 128;
  localparam int BIT_PS = 5000;
  localparam int MIN_EYE = 4;

  // rule constants of the specification, typed in here so that a wrong package value is caught
  localparam int BIT_TAPS_MIN = 181;
  localparam int LANE_EYE_TAPS_MIN = 105;
  localparam int TRIGGER_EYE_TAPS_MIN = 94;

  // sweep: training j takes tap step j % 3, failing width (j / 3) % 2 and skew phase j / 6
  localparam int TRAININGS = 48;
  localparam int PHASES = 8;
  localparam int GROUPS = 4;
  localparam int LANE_SKEW_START_PS = 37;
  localparam int TRIGGER_SKEW_START_PS = 211;

  real tap_steps_ps [3] = '{22.5, 25.0, 27.5};
  int lane_widths_ps [2] = '{1740, 2100};
  int trigger_widths_ps [2] = '{2040, 2400};

  int first_training = 0;
  int last_training = TRAININGS - 1;
  int check_bits = 2_000;
  int long_bits = 100_000;
  int jitter_ps = 20;
  int seed = 1;
  int left_offset_ps = 400;
  int right_offset_ps = 400;
  int errors = 0;

  initial begin
    void'($value$plusargs("first=%d", first_training));
    void'($value$plusargs("last=%d", last_training));
    void'($value$plusargs("bits=%d", check_bits));
    void'($value$plusargs("long_bits=%d", long_bits));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("right_offset_ps=%d", right_offset_ps));
  end

  // clocks. the monitor clock stops once both sides are good, and the core clock runs only for
  // register accesses, because neither is needed in between and their edges cost more run time
  // than the lanes.
  logic clk_fast = 1'b0, clk_core = 1'b0;
  logic core_rst_n = 1'b0, fast_rst_n = 1'b0;
  logic left_good_fast, right_good_fast;
  logic left_clock = 1'b0, right_clock = 1'b0;

  initial begin
    #100 fast_rst_n = 1'b1;
    #50 core_rst_n = 1'b1;
  end

  initial begin
    int good_cycles;
    good_cycles = 0;
    while (good_cycles < 400) begin
      #2.5 clk_fast = !clk_fast;
      good_cycles = left_good_fast === 1'b1 && right_good_fast === 1'b1 ? good_cycles + 1 : 0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) begin
      #10.0 clk_core = 1'b1;
      #10.0 clk_core = 1'b0;
    end
  endtask

  // forwarded clocks, edges in the middle of the bits of their side. the right clock keeps the
  // phase of the left one unless +right_offset_ps moves it, which saves a set of edges.
  initial begin
    #1.0;
    #(1.5 + left_offset_ps / 1000.0);
    forever #5.0 left_clock = !left_clock;
  end

  initial begin
    #1.0;
    #(1.5 + right_offset_ps / 1000.0);
    forever #5.0 right_clock = !right_clock;
  end

  // front end: bit n of a stream leaves its pin at n x 5 ns plus the side offset and the stream skew
  logic [6:0] prbs_table [127];
  bit training_pattern = 1'b1;
  int skew_ps [STREAMS];
  logic [STREAMS-1:0] pins = '0;

  initial begin
    logic [6:0] state;
    state = 7'h7f;
    for (int n = 0; n < 127; n++) begin
      prbs_table[n] = state;
      state = {state[5:0], state[6] ^ state[5]};
    end
  end

  function automatic bit data_bit(input int stream, input longint n);
    int unsigned h;
    h = 32'(n + 1) * 32'd2654435761 ^ (32'(stream) * 32'd40503 + 32'd777);
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    return h[13];
  endfunction

  function automatic bit pin_bit(input int stream, input longint n);
    return training_pattern ? prbs_table[n % 127][6] : data_bit(stream, n);
  endfunction

  // $realtime is read into a variable first, because Verilator takes it as whole ns inside the cast
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  bit [STREAMS-1:0] active = '1;

  // each pin wakes only where its level changes
  for (genvar k = 0; k < STREAMS; k++) begin : cable
    initial begin
      longint offset, index, last;
      #20.0;
      forever begin
        while (!active[k]) @(active);
        offset = longint'((k < 16 || k == TRIGGER) ? left_offset_ps : right_offset_ps) + longint'(skew_ps[k]);
        index = (now_ps() - offset) / BIT_PS + 1;
        last = index + 64;
        while (pin_bit(k, index) == pins[k] && index < last) index++;
        #((index * BIT_PS + offset - now_ps()) / 1000.0);
        pins[k] = pin_bit(k, index);
      end
    end
  end

  // clock monitors
  logic left_word_clock, right_word_clock;
  logic left_stop, left_divider_reset, left_lost, left_toggle;
  logic right_stop, right_divider_reset, right_lost, right_toggle;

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

  // capture sides, the trigger as the seventeenth left lane
  logic left_rst_n, right_rst_n;
  logic [67:0] left_words;
  logic [63:0] right_words, right_crossed;
  logic [32:0] delay_loadn, delay_move;
  logic delay_direction;

  bf_capture_side #(.LANES(17)) left_side (
    .clock_pin(left_clock), .lane_pins({pins[TRIGGER], pins[15:0]}), .eclk_stop(left_stop),
    .cdiv_reset(left_divider_reset), .arst_n(core_rst_n && !left_lost),
    .delay_loadn({delay_loadn[32], delay_loadn[15:0]}), .delay_move({delay_move[32], delay_move[15:0]}),
    .delay_direction(delay_direction), .word_clock(left_word_clock), .rst_n(left_rst_n), .words(left_words)
  );

  bf_capture_side #(.LANES(16)) right_side (
    .clock_pin(right_clock), .lane_pins(pins[31:16]), .eclk_stop(right_stop),
    .cdiv_reset(right_divider_reset), .arst_n(core_rst_n && !right_lost),
    .delay_loadn(delay_loadn[31:16]), .delay_move(delay_move[31:16]),
    .delay_direction(delay_direction), .word_clock(right_word_clock), .rst_n(right_rst_n), .words(right_words)
  );

  // cell model settings and probes
  real tap_step_ps [STREAMS];
  int width_ps [STREAMS];
  int unsigned random_seed [STREAMS];
  logic [6:0] delay_tap [STREAMS];
  longint phase_min [STREAMS];
  longint phase_max [STREAMS];
  longint phase_count [STREAMS];

  `define CELL_PROBES(SIDE, INDEX, STREAM) \
    assign delay_tap[STREAM] = SIDE.lane[INDEX].input_delay.tap; \
    assign phase_min[STREAM] = SIDE.lane[INDEX].deserializer.phase_min; \
    assign phase_max[STREAM] = SIDE.lane[INDEX].deserializer.phase_max; \
    assign phase_count[STREAM] = SIDE.lane[INDEX].deserializer.phases;

  for (genvar k = 0; k < 16; k++) begin : left_probe
    `CELL_PROBES(left_side, k, k)
  end

  for (genvar k = 0; k < 16; k++) begin : right_probe
    `CELL_PROBES(right_side, k, 16 + k)
  end

  `CELL_PROBES(left_side, 16, TRIGGER)

  `define CELL_SET(SIDE, INDEX, STREAM) \
    SIDE.lane[INDEX].input_delay.tap_step_ps = tap_step_ps[STREAM]; \
    SIDE.lane[INDEX].deserializer.failing_width = width_ps[STREAM] / 1000.0; \
    SIDE.lane[INDEX].deserializer.failing_jitter = jitter_ps / 1000.0; \
    SIDE.lane[INDEX].deserializer.random_state = random_seed[STREAM];

  `define CELL_CLEAR(SIDE, INDEX, STREAM) \
    SIDE.lane[INDEX].deserializer.phase_min = 64'd1 << 40; \
    SIDE.lane[INDEX].deserializer.phase_max = 0; \
    SIDE.lane[INDEX].deserializer.phases = 0;

  `define LEFT_CELLS(MACRO) \
    `MACRO(left_side, 0, 0) `MACRO(left_side, 1, 1) `MACRO(left_side, 2, 2) `MACRO(left_side, 3, 3) \
    `MACRO(left_side, 4, 4) `MACRO(left_side, 5, 5) `MACRO(left_side, 6, 6) `MACRO(left_side, 7, 7) \
    `MACRO(left_side, 8, 8) `MACRO(left_side, 9, 9) `MACRO(left_side, 10, 10) `MACRO(left_side, 11, 11) \
    `MACRO(left_side, 12, 12) `MACRO(left_side, 13, 13) `MACRO(left_side, 14, 14) `MACRO(left_side, 15, 15) \
    `MACRO(left_side, 16, TRIGGER)

  `define RIGHT_CELLS(MACRO) \
    `MACRO(right_side, 0, 16) `MACRO(right_side, 1, 17) `MACRO(right_side, 2, 18) `MACRO(right_side, 3, 19) \
    `MACRO(right_side, 4, 20) `MACRO(right_side, 5, 21) `MACRO(right_side, 6, 22) `MACRO(right_side, 7, 23) \
    `MACRO(right_side, 8, 24) `MACRO(right_side, 9, 25) `MACRO(right_side, 10, 26) `MACRO(right_side, 11, 27) \
    `MACRO(right_side, 12, 28) `MACRO(right_side, 13, 29) `MACRO(right_side, 14, 30) `MACRO(right_side, 15, 31)

  task automatic set_cells();
    `LEFT_CELLS(CELL_SET)
    `RIGHT_CELLS(CELL_SET)
  endtask

  task automatic clear_phases();
    `LEFT_CELLS(CELL_CLEAR)
    `RIGHT_CELLS(CELL_CLEAR)
  endtask

  // right-to-left FIFO, training and aligner
  logic fifo_run, fifo_running, fifo_stopped, fifo_fault;
  logic [3:0] fifo_fill;

  bf_right_fifo right_fifo (
    .wclk(right_word_clock), .wrst_n(right_rst_n), .wdata(right_words),
    .rclk(left_word_clock), .rrst_n(left_rst_n), .run(fifo_run), .rdata(right_crossed),
    .running(fifo_running), .writer_stopped(fifo_stopped), .fault(fifo_fault), .fill(fifo_fill)
  );

  logic capture_enable, pulse_mode, left_good, right_good;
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

  bf_training #(.PATTERN_WAIT(64), .RETRY_WAIT(4096)) training_control (
    .clk(left_word_clock), .rst_n(left_rst_n),
    .capture_enable_core(1'b0), .trigger_mode_core(1'b0), .sequence_length_core(10'd0),
    .window_core(11'd64), .trigger_trained_core(1'b1), .trigger_tap_core(7'd0),
    .trigger_offset_core(7'd0), .training_request_core(training_request), .check_length_core(check_length),
    .capture_enable(capture_enable), .pulse_mode(pulse_mode), .sequence_length(sequence_length),
    .window(window), .left_good_async(left_good_fast), .right_good_async(right_good_fast),
    .left_good(left_good), .right_good(right_good), .capturing(1'b0),
    .left_words(left_words[63:0]), .trigger_word(left_words[67:64]), .right_words(right_crossed),
    .fifo_run(fifo_run), .fifo_running(fifo_running), .fifo_stopped(fifo_stopped),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .setting_write(setting_write), .setting_index(setting_index), .setting_value(setting_value),
    .train_out(train_out), .trigger_mute(trigger_mute), .trained(trained), .training(training),
    .failed(failed), .fail_stream(fail_stream),
    .stream_taps(stream_taps), .eye_widths(eye_widths), .eye_limits(eye_limits), .eye_limit(eye_limit),
    .low_margins(low_margins), .high_margins(high_margins), .low_estimated(low_estimated),
    .high_estimated(high_estimated)
  );

  logic [127:0] lanes;
  logic [3:0] trigger_aligned;
  logic [32:0][6:0] lane_settings;

  bf_lane_align aligner (
    .clk(left_word_clock), .rst_n(left_rst_n), .left_words(left_words[63:0]),
    .trigger_word(left_words[67:64]), .right_words(right_crossed),
    .setting_write(setting_write), .setting_index(setting_index), .setting_value(setting_value),
    .position(2'd0), .lanes(lanes), .trigger_aligned(trigger_aligned), .settings(lane_settings)
  );

  // streams that toggle their pins. while lane k (below 31) is searched only lanes k and k + 1
  // toggle, and while the trigger is searched only the trigger until its tap 120. the training
  // reads no other stream in that time, and the idle pins make the search several times faster.
  // lane k + 1 starts one search early so that its pipeline holds the pattern before its first check.
  int searched = -1;
  bit all_active = 1'b1;

  always @(delay_loadn)
    for (int k = 0; k < STREAMS; k++)
      if (delay_loadn[k] === 1'b0) searched = k;

  always @(posedge training) begin
    searched = -1;
    all_active = 1'b0;
  end

  always @(delay_tap[TRIGGER])
    if (searched == TRIGGER && delay_tap[TRIGGER] >= 7'd120) all_active = 1'b1;

  always @(searched or all_active) begin
    if (all_active || searched < 0 || searched == 31) active = '1;
    else if (searched == TRIGGER) active = STREAMS'(1) << TRIGGER;
    else active = STREAMS'(3) << searched;
  end

  // register file, LANE and LANE_MARGIN packed as in bf_top
  logic bus_request = 1'b0, bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_wdata = '0;
  logic [31:0] bus_rdata;
  logic bus_error;
  logic [32:0][31:0] lane_status;
  logic [32:0][17:0] lane_margins;

  for (genvar k = 0; k < STREAMS; k++) begin : lane_word
    assign lane_status[k] = {7'd0, eye_limits[k], eye_widths[k], 1'b0, lane_settings[k], 1'b0, stream_taps[k]};
    assign lane_margins[k] = {high_estimated[k], low_estimated[k], high_margins[k], low_margins[k]};
  end

  bf_regs registers (
    .clk(clk_core), .rst_n(core_rst_n),
    .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address), .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata), .bus_error(bus_error),
    .capture_enable(), .trigger_mode(), .trigger_trained(), .window(), .sequence_length(),
    .trigger_tap(), .trigger_offset(), .check_length(check_length), .train_request(), .soft_reset_core(),
    .soft_reset_link(), .soft_reset_hram(), .soft_reset_usb(), .trace_arm(), .trace_stop(), .trace_channel(),
    .left_state(2'd0), .right_state(2'd0), .left_clock_good(1'b0), .right_clock_good(1'b0),
    .buffer_busy(2'd0), .protocol_error(1'b0), .fetch_error(1'b0), .emissions(32'd0),
    .left_startups(16'd0), .right_startups(16'd0), .drop_count_select(), .drop_count(32'd0),
    .trace_running(1'b0), .trace_full(1'b0), .trace_read_ahead(1'b0), .trace_fill(32'd0),
    .link_frame_lost(1'b0), .eye_limit_async(eye_limit), .lane_status(lane_status), .lane_margins(lane_margins)
  );

  localparam logic [15:0] ADDRESS_TRAINING = 16'h02C;
  localparam logic [15:0] ADDRESS_LANE = 16'h100;
  localparam logic [15:0] ADDRESS_LANE_MARGIN = 16'h200;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bus_address = address;
    bus_wdata = data;
    bus_request = 1'b1;
    bus_write = 1'b1;
    core_cycles(1);
    bus_request = 1'b0;
    bus_write = 1'b0;
    core_cycles(1);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit error);
    bus_address = address;
    #5.0;
    data = bus_rdata;
    error = bus_error;
    core_cycles(1);
  endtask

  // the front end sends the pattern while the training asks for it
  always @(train_out) training_pattern = train_out;

  // sweep point of training j. the lanes of a side take GROUPS phases within the bit, and lanes of
  // one phase differ by whole bits, so that their edges fall at the same instants.
  task automatic configure(input int index);
    int tap_index, width_index, phase, side, lane, group, step;
    tap_index = index % 3;
    width_index = (index / 3) % 2;
    phase = index / 6;
    for (int k = 0; k < STREAMS; k++) begin
      tap_step_ps[k] = tap_steps_ps[tap_index];
      width_ps[k] = k == TRIGGER ? trigger_widths_ps[width_index] : lane_widths_ps[width_index];
      random_seed[k] = 32'(seed) * 32'd2654435761 + 32'(index * STREAMS + k) * 32'd97 + 32'd1;
      if (k == TRIGGER) begin
        skew_ps[k] = (TRIGGER_SKEW_START_PS + phase * BIT_PS / PHASES) % BIT_PS;
      end else begin
        side = k / 16;
        lane = k % 16;
        group = lane % GROUPS;
        step = (2 * (phase * GROUPS + group) + side) * BIT_PS / (2 * GROUPS * PHASES);
        skew_ps[k] = (LANE_SKEW_START_PS + step) % BIT_PS + (lane / GROUPS) % 4 * BIT_PS;
      end
    end
    set_cells();
  endtask

  // sampling phase after the transition at any tap, from the phase at the chosen tap, with the
  // delays rounded to whole ps as the DELAYF model rounds them
  function automatic int tap_delay(input real step_ps, input int tap);
    return int'(longint'(tap * step_ps));
  endfunction

  function automatic int phase_at(input int stream, input int tap, input int chosen, input int chosen_phase);
    int phase;
    phase = chosen_phase + tap_delay(tap_step_ps[stream], chosen) - tap_delay(tap_step_ps[stream], tap);
    phase = phase % BIT_PS;
    return phase < 0 ? phase + BIT_PS : phase;
  endfunction

  // distances from a sampling phase to the failing windows: toward tap 0 the next transition,
  // toward tap 127 the end of the window of the last one
  function automatic int distance_low(input int phase);
    return BIT_PS - phase;
  endfunction

  function automatic int distance_high(input int stream, input int phase);
    return phase - width_ps[stream];
  endfunction

  function automatic int distance(input int stream, input int phase);
    return distance_low(phase) < distance_high(stream, phase) ? distance_low(phase) : distance_high(stream, phase);
  endfunction

  // search and rule of the specification on one pass pattern
  typedef struct packed {
    bit failed;
    int start, finish, width, centre, tap, low, high;
    bit cut, low_estimated, high_estimated;
  } choice_t;

  function automatic choice_t rule(input bit [TAPS-1:0] pass, input int stream);
    choice_t result;
    int run, seen, eye, eye_taps_min;
    bit truncated;
    result = '0;
    run = 0;
    for (int k = 0; k < TAPS; k++) begin
      run = pass[k] ? run + 1 : 0;
      if (run > result.width) begin
        result.width = run;
        result.start = k - run + 1;
        result.finish = k;
      end
    end
    if (result.width < MIN_EYE) begin
      result.failed = 1'b1;
      return result;
    end
    result.centre = result.start + result.width / 2;
    result.tap = result.centre;
    result.low = result.tap - result.start;
    result.high = result.finish - result.tap;
    eye_taps_min = stream == TRIGGER ? TRIGGER_EYE_TAPS_MIN : LANE_EYE_TAPS_MIN;

    // cut above
    if (result.start > 0 && result.finish == TAPS - 1) begin
      result.cut = 1'b1;
      seen = 0;
      for (int k = result.start - 1; k >= 0 && !pass[k]; k--) seen++;
      truncated = seen == result.start;
      eye = BIT_TAPS_MIN - seen - 1;
      if (truncated && eye_taps_min < eye) eye = eye_taps_min;
      result.tap = result.start + (eye - 1) / 2;
      if (result.tap > TAPS - 1) result.tap = TAPS - 1;
      if (result.tap < result.centre) result.tap = result.centre;
      result.low = result.tap - result.start;
      result.high = (result.finish > result.start + eye - 1 ? result.finish : result.start + eye - 1) - result.tap;
      result.high_estimated = 1'b1;
    end

    // cut below
    if (result.start == 0 && result.finish < TAPS - 1) begin
      result.cut = 1'b1;
      seen = 0;
      for (int k = result.finish + 1; k < TAPS && !pass[k]; k++) seen++;
      truncated = result.finish + seen == TAPS - 1;
      eye = BIT_TAPS_MIN - seen - 1;
      if (truncated && eye_taps_min < eye) eye = eye_taps_min;
      result.tap = result.finish - (eye - 1) / 2;
      if (result.tap < 0) result.tap = 0;
      if (result.tap > result.centre) result.tap = result.centre;
      result.high = result.finish - result.tap;
      result.low = result.tap - (result.finish + 1 - eye < 0 ? result.finish + 1 - eye : 0);
      result.low_estimated = 1'b1;
    end
    return result;
  endfunction

  // results
  int streams_checked = 0;
  int cut_streams = 0;
  int moved_streams = 0;
  int ambiguous_most = 0;
  int seen_most = 0;
  longint bits_compared = 0;
  int worst_ps [2][2][3];
  int worst_centre_ps [2][2][3];
  real worst_excess = -99.0;

  function automatic string text_if(input bit condition, input string text);
    if (condition) return text;
    return "";
  endfunction

  function automatic string kind_text(input bit trigger);
    if (trigger) return "trigger";
    return "lanes";
  endfunction

  function automatic string side_text(input bit bounded);
    if (bounded) return "a bound";
    return "measured";
  endfunction

  // ideal pattern as text: 1 pass, 0 fail, ? within the jitter of a window edge
  function automatic void print_pattern(input bit [TAPS-1:0] pass, input int ambiguous [6], input int count);
    string text;
    text = "";
    for (int k = 0; k < TAPS; k++) begin
      string mark;
      mark = pass[k] ? "1" : "0";
      for (int m = 0; m < count; m++) if (ambiguous[m] == k) mark = "?";
      text = {text, mark};
    end
    $display("     taps 0 to 127: %s", text);
  endfunction

  // one stream: pattern, rule, margins and the guarantee
  task automatic check_stream(input int index, input int stream, input int chosen_phase, input logic [31:0] lane_word,
                              input bit lane_error, input logic [31:0] margin_word, input bit margin_error);
    int tap, width, low, high, phase, ambiguous_count, margin_ps, centre_ps;
    int ambiguous [6];
    bit [TAPS-1:0] seen [4096];
    int seen_count;
    bit cut, low_estimated, high_estimated, low_bounded, high_bounded, matched, margins_read;
    bit [TAPS-1:0] pass;
    choice_t choice, match;
    real low_taps, high_taps, slack;
    string where;

    where = $sformatf("training %0d stream %0d (skew %0d ps, width %0d ps, tap %0.1f ps)", index, stream,
                      skew_ps[stream], width_ps[stream], tap_step_ps[stream]);
    streams_checked++;
    tap = int'(lane_word[6:0]);
    width = int'(lane_word[23:16]);
    cut = lane_word[24];
    low = int'(margin_word[7:0]);
    high = int'(margin_word[15:8]);
    low_estimated = margin_word[16];
    high_estimated = margin_word[17];
    margins_read = !margin_error;

    if (lane_error) begin
      $display("FAIL %s: LANE reads with a bus error", where);
      errors++;
      return;
    end
    if (margin_error) begin
      $display("FAIL %s: LANE_MARGIN reads with a bus error", where);
      errors++;
    end
    if (int'(delay_tap[stream]) != tap) begin
      $display("FAIL %s: LANE tap %0d, the DELAYF is at %0d", where, tap, delay_tap[stream]);
      errors++;
    end

    // ideal pattern, and the taps whose sampling edge lies within the jitter of a window edge
    pass = '0;
    ambiguous_count = 0;
    for (int k = 0; k < TAPS; k++) begin
      phase = phase_at(stream, k, tap, chosen_phase);
      if (phase > width_ps[stream]) begin
        pass[k] = 1'b1;
      end else if (phase <= jitter_ps || phase >= width_ps[stream] - jitter_ps) begin
        if (ambiguous_count == 6) begin
          $display("FAIL %s: more than 6 taps lie within the jitter of a window edge", where);
          errors++;
          return;
        end
        ambiguous[ambiguous_count] = k;
        ambiguous_count++;
      end
    end
    if (ambiguous_count > ambiguous_most) ambiguous_most = ambiguous_count;

    // every pattern the training can have seen: each ambiguous tap either way, and on the right side
    // tap 0 and each passing tap after a failing or ambiguous one either way as well. the right lanes
    // reach the check through the FIFO later than the settle time, so the check of a tap can start
    // with words sampled at the tap before it, and that of tap 0 with words of the tap held before
    // the load.
    seen_count = 0;
    for (int way = 0; way < (1 << ambiguous_count); way++) begin
      bit [TAPS-1:0] resolved;
      int carried [6];
      int carried_count;
      resolved = pass;
      for (int m = 0; m < ambiguous_count; m++) resolved[ambiguous[m]] = way[m];
      carried_count = 0;
      if (stream >= 16 && stream < 32)
        for (int k = 0; k < TAPS; k++)
          if (resolved[k] && (k == 0 || !pass[k - 1])) begin
            if (carried_count == 6) begin
              $display("FAIL %s: more than 6 taps can take words of the tap before", where);
              errors++;
              return;
            end
            carried[carried_count] = k;
            carried_count++;
          end
      for (int carry = 0; carry < (1 << carried_count); carry++) begin
        seen[seen_count] = resolved;
        for (int m = 0; m < carried_count; m++) if (carry[m]) seen[seen_count][carried[m]] = 1'b0;
        seen_count++;
      end
    end
    if (seen_count > seen_most) seen_most = seen_count;

    matched = 1'b0;
    for (int n = 0; n < seen_count && !matched; n++) begin
      choice = rule(seen[n], stream);
      if (!choice.failed && choice.tap == tap && choice.width == width && choice.cut == cut
          && (!margins_read || choice.low == low && choice.high == high && choice.low_estimated == low_estimated
                                && choice.high_estimated == high_estimated)) begin
        matched = 1'b1;
        match = choice;
      end
    end
    if (!matched) begin
      bit centred;
      centred = 1'b0;
      for (int n = 0; n < seen_count; n++) begin
        match = rule(seen[n], stream);
        if (!match.failed && match.centre == tap && match.width == width) centred = 1'b1;
        if (n == 0) choice = match;
      end
      $display("FAIL %s: tap %0d eye %0d cut %0d margins %0d%s %0d%s%s", where, tap, width, cut, low,
               text_if(low_estimated, "e"), high, text_if(high_estimated, "e"), text_if(centred, " (the run centre)"));
      $display("     the rule gives tap %0d eye %0d cut %0d margins %0d%s %0d%s with its %0d ambiguous taps failing",
               choice.tap, choice.width, choice.cut, choice.low, text_if(choice.low_estimated, "e"), choice.high,
               text_if(choice.high_estimated, "e"), ambiguous_count);
      print_pattern(pass, ambiguous, ambiguous_count);
      errors++;
      return;
    end
    if (match.cut) cut_streams++;
    if (match.tap != match.centre) moved_streams++;

    // margins against the distances that the model measured, allowing 1 ps for the rounding of the
    // delays. a margin that ends at a failing tap must be within a tap of the model, and one that ends
    // at tap 0 or 127 or is estimated must not exceed it by more than a tap.
    low_taps = distance_low(chosen_phase) / tap_step_ps[stream];
    high_taps = distance_high(stream, chosen_phase) / tap_step_ps[stream];
    slack = 1.0 + 1.0 / tap_step_ps[stream];
    low_bounded = low_estimated || match.start == 0;
    high_bounded = high_estimated || match.finish == TAPS - 1;
    if (margins_read) begin
      if (low > low_taps + slack || !low_bounded && low < low_taps - slack) begin
        $display("FAIL %s: margin toward tap 0 %0d taps (%s), the model measures %0.2f", where, low,
                 side_text(low_bounded), low_taps);
        errors++;
      end
      if (high > high_taps + slack || !high_bounded && high < high_taps - slack) begin
        $display("FAIL %s: margin toward tap 127 %0d taps (%s), the model measures %0.2f", where, high,
                 side_text(high_bounded), high_taps);
        errors++;
      end
      if (low_estimated && low - low_taps > worst_excess) worst_excess = low - low_taps;
      if (high_estimated && high - high_taps > worst_excess) worst_excess = high - high_taps;
    end

    // the chosen point keeps at least the margin of the run centre
    margin_ps = distance(stream, chosen_phase);
    centre_ps = distance(stream, phase_at(stream, match.centre, tap, chosen_phase));
    if (margin_ps < centre_ps) begin
      $display("FAIL %s: tap %0d keeps %0d ps, the run centre %0d keeps %0d ps", where, tap, margin_ps, match.centre,
               centre_ps);
      errors++;
    end
    begin
      int kind, width_index, tap_index;
      kind = stream == TRIGGER;
      width_index = (index / 3) % 2;
      tap_index = index % 3;
      if (margin_ps < worst_ps[kind][width_index][tap_index]) worst_ps[kind][width_index][tap_index] = margin_ps;
      if (centre_ps < worst_centre_ps[kind][width_index][tap_index])
        worst_centre_ps[kind][width_index][tap_index] = centre_ps;
    end
  endtask

  // aligned streams against the transmitted bits: every lane carries the bits of one bit index in
  // each word, and the trigger those 12 bits later
  task automatic compare_pattern(input int index, input int bits);
    logic [63:0] first;
    longint start, base;
    int words, found;
    int mismatches [STREAMS];

    for (int w = 0; w < 16; w++) begin
      @(posedge left_word_clock);
      #1.0 first[4 * w +: 4] = lanes[3:0];
    end
    start = (now_ps() - left_offset_ps) / BIT_PS;
    found = 0;
    for (longint n = start - 600; n < start; n++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < 64 && same; i++) same = first[i] == data_bit(0, n + i);
      if (same) begin
        base = n + 64;
        found++;
      end
    end
    if (found != 1) begin
      $display("FAIL training %0d: lane 0 carries the pattern at %0d places after the aligner", index, found);
      errors++;
      return;
    end

    for (int k = 0; k < STREAMS; k++) mismatches[k] = 0;
    words = bits / 4;
    for (int w = 0; w < words; w++) begin
      @(posedge left_word_clock);
      #1.0;
      for (int c = 0; c < 32; c++)
        for (int i = 0; i < 4; i++)
          if (lanes[4 * c + i] != data_bit(c, base + 4 * w + i)) mismatches[c]++;
      for (int i = 0; i < 4; i++)
        if (trigger_aligned[i] != data_bit(TRIGGER, base + 12 + 4 * w + i)) mismatches[TRIGGER]++;
    end
    bits_compared += longint'(words) * 4 * STREAMS;
    for (int k = 0; k < STREAMS; k++)
      if (mismatches[k] != 0) begin
        $display("FAIL training %0d stream %0d (skew %0d ps): %0d of %0d bits differ from the transmitted ones",
                 index, k, skew_ps[k], mismatches[k], 4 * words);
        errors++;
      end
  endtask

  // training j: the data pattern through the aligner, then the LANE words and every stream
  task automatic check_training(input int index, input int bits);
    logic [31:0] lane_word [STREAMS];
    logic [31:0] margin_word [STREAMS];
    bit lane_error [STREAMS];
    bit margin_error [STREAMS];

    repeat (200) @(posedge left_word_clock);
    clear_phases();
    compare_pattern(index, bits);
    for (int k = 0; k < STREAMS; k++)
      if (phase_count[k] < longint'(bits / 8) || phase_max[k] != phase_min[k]) begin
        $display("FAIL training %0d stream %0d: the model saw %0d transitions at phases %0d to %0d ps", index, k,
                 phase_count[k], phase_min[k], phase_max[k]);
        errors++;
      end

    core_cycles(4);
    for (int k = 0; k < STREAMS; k++) begin
      read_register(ADDRESS_LANE + 16'(4 * k), lane_word[k], lane_error[k]);
      read_register(ADDRESS_LANE_MARGIN + 16'(4 * k), margin_word[k], margin_error[k]);
    end
    for (int k = 0; k < STREAMS; k++)
      check_stream(index, k, int'(phase_min[k]), lane_word[k], lane_error[k], margin_word[k], margin_error[k]);
  endtask

  initial begin
    for (int kind = 0; kind < 2; kind++)
      for (int w = 0; w < 2; w++)
        for (int t = 0; t < 3; t++) begin
          worst_ps[kind][w][t] = BIT_PS;
          worst_centre_ps[kind][w][t] = BIT_PS;
        end

    #1.0 configure(first_training);
    #200;
    // one check word count above the shortest, so that a tap inside a window passes only about once in 2^32
    write_register(ADDRESS_TRAINING, 32'd1);

    for (int j = first_training; j <= last_training; j++) begin
      realtime started;
      if (j != first_training) begin
        configure(j);
        training_request = !training_request;
        started = $realtime;
        while (trained === 1'b1 && $realtime - started < 10_000.0) @(posedge left_word_clock);
      end
      started = $realtime;
      while (trained !== 1'b1 && $realtime - started < 10_000_000.0) @(posedge left_word_clock);
      if (trained !== 1'b1) begin
        $display("FAIL training %0d did not finish (failed %0d, stream %0d)", j, failed, fail_stream);
        errors++;
        break;
      end
      $display("training %0d passed after %0.1f us", j, ($realtime - started) / 1000.0);
      check_training(j, j == last_training ? long_bits : check_bits);
    end

    $display("%0d streams checked (%0d with a cut eye, %0d moved from the run centre), %0d bits compared",
             streams_checked, cut_streams, moved_streams, bits_compared);
    $display("at most %0d taps of a stream within the jitter of a window edge, at most %0d patterns a stream can have seen",
             ambiguous_most, seen_most);
    if (worst_excess > -99.0) $display("estimated margins at most %0.2f taps above the model", worst_excess);
    for (int kind = 0; kind < 2; kind++)
      for (int w = 0; w < 2; w++)
        for (int t = 0; t < 3; t++)
          if (worst_ps[kind][w][t] < BIT_PS)
            $display("worst distance %s width %0d ps tap %0.1f ps: %0d ps at the chosen tap, %0d ps at the run centre",
                     kind_text(kind), kind ? trigger_widths_ps[w] : lane_widths_ps[w], tap_steps_ps[t],
                     worst_ps[kind][w][t], worst_centre_ps[kind][w][t]);
    if (errors == 0) $display("PASS tb_capture_sweep trainings %0d to %0d", first_training, last_training);
    else $display("FAIL tb_capture_sweep trainings %0d to %0d: %0d errors", first_training, last_training, errors);
    $finish;
  end

endmodule
