`timescale 1ns / 1ps

// Front-end boards on the left and right cables. Modulator bit k leaves the
// front end at bit_time(k) on every lane together. Each side adds its own
// cable delay, which wanders slowly, and each lane adds its own skew. Lanes
// 0 to 15 are the left lanes, 16 to 31 the right lanes and 32 the trigger.
module bf_tb_front_end #(
  parameter int SLOTS = 4,
  parameter int MAX_WORDS = 6656,
  parameter int SCHEDULE = 16
) (
  output logic        left_clk,
  output logic [15:0] left_lane,
  output logic        trigger,
  input  logic        left_train,
  output logic        right_clk,
  output logic [15:0] right_lane,
  input  logic        right_train
);

  import bf_top_tb_pkg::*;

  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int STREAMS = 33;
  localparam int TRIGGER_LANE = 32;

  // timing, set by the test before the clocks start
  realtime origin = 100.0;
  realtime bit_period = 5.0;
  realtime side_delay [2] = '{2.0, 4.0};
  realtime wander_amplitude [2] = '{0.0, 0.3};
  realtime wander_period [2] = '{1.0e6, 2.0e6};
  realtime clock_offset [2] = '{2.5, 2.5};
  realtime lane_skew [STREAMS];
  realtime jitter = 0.15;
  realtime grid = 0.0;
  realtime train_response = 5000.0;
  bit      trigger_pattern = 1'b0;
  bit      started = 1'b0;

  // A stream marked off the grid keeps its exact edge times, so one stream
  // can be moved in steps finer than the grid at little cost.
  bit      off_grid [STREAMS];

  // A front end that breaks the rule and sends triggers over its own pattern
  bit      triggers_in_training = 1'b0;

  // A lane that sends no pattern while its side trains: stuck at 0, which
  // passes the eye search and never matches in phase, or noise, which fails
  // the eye search
  localparam int PATTERN_GOOD = 0;
  localparam int PATTERN_STUCK = 1;
  localparam int PATTERN_NOISE = 2;

  int      pattern_fault [STREAMS];

  // slow phase walk of a whole side, clock and lanes together, later for a
  // positive rate and earlier for a negative one, up to drift_limit either way
  realtime drift_rate [2] = '{0.0, 0.0};
  realtime drift_start [2] = '{0.0, 0.0};
  realtime drift_limit [2] = '{0.0, 0.0};

  // cable state
  bit pulled [2] = '{1'b0, 1'b0};
  int missing_edges [2] = '{0, 0};
  int extra_edges [2] = '{0, 0};
  int runts [2] = '{0, 0};
  int clock_edges [2] = '{0, 0};

  // bit k of the modulator stream leaves the front end at this time
  function automatic realtime bit_time(longint k);
    return origin + k * bit_period;
  endfunction

  function automatic longint bit_now();
    return longint'(($realtime - origin) / bit_period);
  endfunction

  function automatic realtime cable_delay(int side, realtime at);
    return side_delay[side] + wander_amplitude[side] * $sin(6.283185307179586 * at / wander_period[side]);
  endfunction

  // A walking side leaves the grid. A walk in grid steps would move some
  // bits against the clock edge that samples them by a whole step, which is
  // more than the eye margin of a lane whose edge fell inside the tap range.
  function automatic realtime side_drift(int side, longint k);
    realtime walked;
    if (drift_rate[side] == 0.0 || bit_time(k) < drift_start[side]) return 0.0;
    walked = drift_rate[side] * (bit_time(k) - drift_start[side]);
    if (walked > drift_limit[side]) walked = drift_limit[side];
    if (walked < -drift_limit[side]) walked = -drift_limit[side];
    return walked;
  endfunction

  task automatic start_drift(int side, realtime rate, realtime limit);
    drift_start[side] = $realtime;
    drift_limit[side] = limit;
    drift_rate[side] = rate;
  endtask

  // the walk stops where it stands and the side stays off the grid
  function automatic realtime hold_drift(int side);
    realtime walked;
    walked = side_drift(side, bit_now());
    drift_limit[side] = (walked < 0.0) ? -walked : walked;
    return walked;
  endfunction

  // emissions and triggers ahead of the lanes
  logic [127:0] emission_words [SLOTS * MAX_WORDS];
  int           slot_words [SLOTS];

  longint       schedule_start [SCHEDULE];
  int           schedule_slot [SCHEDULE];
  int           schedule_bits [SCHEDULE];
  logic [11:0]  schedule_frame [SCHEDULE];
  int           schedule_frame_bits [SCHEDULE];
  int           schedule_count = 0;
  longint       last_trigger_end = 0;

  // zeros kept after a trigger frame before the next trigger bit; the
  // specification's least is 4
  int           trigger_zeros = 8;

  task automatic load_emission(int slot, string path, int words);
    $readmemh(path, emission_words, slot * MAX_WORDS, slot * MAX_WORDS + words - 1);
    slot_words[slot] = words;
  endtask

  // a trigger frame on the line and, from the same bit, the emission on the lanes
  task automatic send(int slot, logic [11:0] frame, int frame_bits, output longint start);
    send_at(slot, frame, frame_bits, bit_now() + 16, start);
  endtask

  // the same from a chosen bit, or the first allowed bit after it
  task automatic send_at(int slot, logic [11:0] frame, int frame_bits, longint wanted, output longint start);
    int index;
    start = wanted;
    if (start < bit_now() + 16) start = bit_now() + 16;
    if (start < last_trigger_end + trigger_zeros) start = last_trigger_end + trigger_zeros;
    index = schedule_count % SCHEDULE;
    schedule_start[index] = start;
    schedule_slot[index] = slot;
    schedule_bits[index] = (slot < 0) ? 0 : 4 * slot_words[slot];
    schedule_frame[index] = frame;
    schedule_frame_bits[index] = frame_bits;
    schedule_count++;
    last_trigger_end = start + frame_bits;
  endtask

  function automatic logic [11:0] indexed_frame(int set_index, bit bad_parity);
    logic [9:0] index;
    index = 10'(set_index);
    return {1'b1, index, ~^index ^ bad_parity};
  endfunction

  task automatic fire(int slot, int set_index, output longint start);
    send(slot, indexed_frame(set_index, 1'b0), 12, start);
  endtask

  task automatic fire_bad_parity(int slot, int set_index, output longint start);
    send(slot, indexed_frame(set_index, 1'b1), 12, start);
  endtask

  task automatic fire_at(int slot, int set_index, longint wanted, output longint start);
    send_at(slot, indexed_frame(set_index, 1'b0), 12, wanted, start);
  endtask

  task automatic fire_pulse(int slot, output longint start);
    send(slot, 12'h800, 1, start);
  endtask

  // training pattern, in phase on every lane at the front end
  longint train_from [2] = '{-1, -1};
  longint train_until [2] = '{-1, -1};

  function automatic logic prbs(longint k);
    logic [6:0] state;
    int steps;
    state = 7'h7F;
    steps = int'(k % 127);
    for (int i = 0; i <= steps; i++) state = {state[5:0], state[6] ^ state[5]};
    return state[0];
  endfunction

  logic prbs_table [127];
  initial for (int i = 0; i < 127; i++) prbs_table[i] = prbs(i);

  function automatic bit training(int side, longint k);
    return train_from[side] >= 0 && k >= train_from[side] && (train_until[side] < 0 || k < train_until[side]);
  endfunction

  task automatic follow_train(int side);
    logic level;
    level = 1'b0;
    forever begin
      if (side == LEFT) @(left_train);
      else @(right_train);
      #(train_response);
      if (side == LEFT ? left_train === 1'b1 : right_train === 1'b1) begin
        if (train_from[side] < 0 || train_until[side] >= 0) begin
          train_from[side] = bit_now() + 8;
          train_until[side] = -1;
        end
      end else if (train_from[side] >= 0 && train_until[side] < 0) begin
        train_until[side] = bit_now() + 8;
      end
    end
  endtask

  initial fork
    follow_train(LEFT);
    follow_train(RIGHT);
  join_none

  // value of one stream at modulator bit k
  function automatic logic stream_bit(int lane, longint k);
    int side, index, channel;
    longint offset;
    side = (lane >= 16 && lane < 32) ? RIGHT : LEFT;
    if (training(side, k)) begin
      if (pattern_fault[lane] == PATTERN_STUCK) return 1'b0;
      if (pattern_fault[lane] == PATTERN_NOISE) return 1'((k * 64'd2654435761 + lane * 64'd40503) >> 17);
      if (lane == TRIGGER_LANE && triggers_in_training)
        for (int n = 0; n < SCHEDULE && n < schedule_count; n++) begin
          index = (schedule_count - 1 - n) % SCHEDULE;
          offset = k - schedule_start[index];
          if (offset >= 0 && offset < schedule_frame_bits[index]) return schedule_frame[index][11 - offset];
        end
      return (lane != TRIGGER_LANE || trigger_pattern) ? prbs_table[k % 127] : 1'b0;
    end

    // The newest trigger that has started owns the lanes. A trigger sent
    // with no emission (slot -1) leaves them to the one before it.
    for (int n = 0; n < SCHEDULE && n < schedule_count; n++) begin
      index = (schedule_count - 1 - n) % SCHEDULE;
      offset = k - schedule_start[index];
      if (offset < 0) continue;
      if (lane == TRIGGER_LANE) begin
        if (offset < schedule_frame_bits[index]) return schedule_frame[index][11 - offset];
      end else if (schedule_slot[index] < 0) begin
        continue;
      end else if (offset < schedule_bits[index]) begin
        channel = lane;
        return emission_words[schedule_slot[index] * MAX_WORDS + int'(offset / 4)][4 * channel + int'(offset % 4)];
      end
      break;
    end
    if (lane == TRIGGER_LANE) return 1'b0;

    // filler outside every window
    return 1'((k * 64'd2654435761 + lane * 64'd40503) >> 17);
  endfunction

  // pins
  logic lane_pin [STREAMS];
  logic clock_pin [2];

  for (genvar i = 0; i < 16; i++) begin : pins
    assign left_lane[i] = lane_pin[i];
    assign right_lane[i] = lane_pin[16 + i];
  end
  assign trigger = lane_pin[TRIGGER_LANE];
  assign left_clk = clock_pin[LEFT];
  assign right_clk = clock_pin[RIGHT];

  // cheap jitter source per lane, so the lanes need no shared random state
  logic [31:0] noise [STREAMS];

  function automatic realtime jitter_now(int lane);
    logic [31:0] x;
    x = noise[lane];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    noise[lane] = x;
    return jitter * (real'(x[15:0]) / 32768.0 - 1.0);
  endfunction

  // In grid mode every lane edge falls on a multiple of the grid and every
  // clock edge half a grid step away from one. The simulator then sees a few
  // time points per bit instead of one per lane, which makes the top-level
  // run several times faster, and no lane edge meets a sampling edge.
  function automatic realtime on_grid(realtime t);
    return grid * $floor(t / grid + 0.5);
  endfunction

  // the wander is slow, so the cable delay is refreshed every 64 bits
  task automatic drive_lane(int lane);
    int side;
    longint k;
    realtime t, delay;
    side = (lane >= 16 && lane < 32) ? RIGHT : LEFT;
    noise[lane] = 32'h9E37_79B9 ^ (32'(lane) * 32'h85EB_CA6B);
    lane_pin[lane] = 1'b0;
    wait (started);
    k = 0;
    delay = 0.0;
    forever begin
      t = bit_time(k);
      if (k % 64 == 0) delay = cable_delay(side, t) + lane_skew[lane];
      t = t + delay + side_drift(side, k);
      if (grid > 0.0 && !off_grid[lane] && drift_rate[side] == 0.0) t = on_grid(t);
      else if (grid == 0.0) t = t + jitter_now(lane);
      if (t > $realtime) #(t - $realtime);
      lane_pin[lane] = pulled[side] ? 1'b0 : stream_bit(lane, k);
      k++;
    end
  endtask

  // forwarded clock, rising at the start of every even modulator bit
  task automatic drive_clock(int side);
    longint k;
    realtime rise, fall;
    clock_pin[side] = 1'b0;
    wait (started);
    k = 0;
    forever begin
      rise = bit_time(k);
      rise = rise + cable_delay(side, rise) + side_drift(side, k) + clock_offset[side];
      if (grid > 0.0 && drift_rate[side] == 0.0) rise = on_grid(rise - grid / 2.0) + grid / 2.0;
      fall = rise + bit_period;
      if (rise > $realtime) #(rise - $realtime);
      if (pulled[side]) begin
        clock_pin[side] = 1'b0;
      end else if (missing_edges[side] > 0) begin
        missing_edges[side]--;
      end else begin
        clock_pin[side] = 1'b1;
        clock_edges[side]++;
      end
      #(fall - $realtime);
      clock_pin[side] = 1'b0;

      // an extra full pulse, or a runt, inside the low half
      if (!pulled[side] && extra_edges[side] > 0) begin
        extra_edges[side]--;
        #1.5 clock_pin[side] = 1'b1;
        clock_edges[side]++;
        #2.0 clock_pin[side] = 1'b0;
      end else if (!pulled[side] && runts[side] > 0) begin
        runts[side]--;
        #2.0 clock_pin[side] = 1'b1;
        clock_edges[side]++;
        #0.4 clock_pin[side] = 1'b0;
      end
      k += 2;
    end
  endtask

  for (genvar i = 0; i < STREAMS; i++) begin : lanes
    initial drive_lane(i);
  end

  initial fork
    drive_clock(LEFT);
    drive_clock(RIGHT);
  join_none

  // defaults, randomized by the test afterwards
  initial begin
    for (int i = 0; i < STREAMS; i++) begin
      lane_skew[i] = 0.0;
      off_grid[i] = 1'b0;
      pattern_fault[i] = PATTERN_GOOD;
    end
    for (int i = 0; i < SLOTS; i++) slot_words[i] = 0;
  end

  // random cable timing, in whole grid steps when a grid is set
  function automatic realtime pick(realtime low, realtime high);
    realtime value;
    value = low + (high - low) * real'($urandom % 10000) / 10000.0;
    return (grid > 0.0) ? on_grid(value) : value;
  endfunction

  function automatic void randomize_cables();
    side_delay[LEFT] = pick(1.0, 5.0);
    side_delay[RIGHT] = pick(1.0, 10.0);
    for (int side = 0; side < 2; side++) begin
      clock_offset[side] = pick(0.0, 5.0);
      if (grid > 0.0) clock_offset[side] += grid / 2.0;
    end
    for (int i = 0; i < STREAMS; i++) lane_skew[i] = pick(0.0, 12.0);
    if (grid > 0.0) begin
      jitter = 0.0;
      wander_amplitude[LEFT] = 0.0;
      wander_amplitude[RIGHT] = 0.0;
    end
  endfunction

  function automatic void describe();
    $display("front end: grid %0.3f ns, jitter %0.3f ns, right wander %0.3f ns", grid, jitter, wander_amplitude[RIGHT]);
    $display("front end: bit period %0.6f ns, cable delays %0.3f and %0.3f ns, clock offsets %0.3f and %0.3f ns",
             bit_period, side_delay[LEFT], side_delay[RIGHT], clock_offset[LEFT], clock_offset[RIGHT]);
    $display("front end: lane 0 skew %0.3f ns, lane 16 skew %0.3f ns, trigger skew %0.3f ns",
             lane_skew[0], lane_skew[16], lane_skew[TRIGGER_LANE]);
  endfunction

endmodule
