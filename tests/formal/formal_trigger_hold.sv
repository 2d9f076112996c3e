module formal_trigger_hold (
  input logic         clk,
  input logic         rst_n,

  input logic [3:0]   trigger_word,
  input logic         pulse_mode,
  input logic         mute,

  input logic         capture_enable,
  input logic [9:0]   sequence_length,
  input logic [10:0]  window,
  input logic         left_good,
  input logic         right_good,
  input logic         fifo_good,
  input logic         trained,
  input logic [127:0] lanes,

  input logic         grant_empty,
  input bf_bridge_pkg::grant_t grant_data,
  input logic         event_full
);

  import bf_bridge_pkg::*;

  logic       hold, hit, frame_done, frame_ok;
  logic [1:0] position;
  logic [9:0] frame_index;
  logic       capturing, capture_next;

  // the old wiring takes the capture state of the decode cycle
`ifdef OLD_HOLD
  assign hold = capturing;
`else
  assign hold = capture_next;
`endif

  bf_trigger_rx trigger_rx (
    .clk, .rst_n, .trigger_word, .pulse_mode, .hold, .mute,
    .hit, .position, .frame_done, .frame_ok, .frame_index
  );

  logic         grant_pop, event_push, we, wbuffer, protocol_error;
  event_t       event_data;
  logic [12:0]  waddr;
  logic [143:0] wdata;

  bf_replay_left replay_left (
    .clk, .rst_n, .capture_enable, .pulse_mode, .sequence_length, .window,
    .left_good, .right_good, .fifo_good, .trained,
    .trigger_hit(hit), .frame_done, .frame_ok, .frame_index, .lanes,
    .grant_empty, .grant_data, .grant_pop, .event_full, .event_push, .event_data,
    .we, .wbuffer, .waddr, .wdata, .capturing, .capture_next, .protocol_error
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) assume (!rst_n);

  // shadow decode
  logic [2:0] quiet, quiet_next;
  logic [3:0] frame_left, frame_left_next;
  logic [3:0] trigger_bits;
  logic       expected_hit;
  logic [1:0] expected_position;

  always_comb begin
    quiet_next = quiet;
    frame_left_next = frame_left;
    trigger_bits = '0;

    for (int i = 0; i < 4; i++) begin
      if (frame_left_next != 4'd0) begin
        frame_left_next = frame_left_next - 4'd1;
        if (frame_left_next == 4'd0) quiet_next = 3'd0;
      end else if (!trigger_word[i]) begin
        if (quiet_next < 3'd4) quiet_next = quiet_next + 3'd1;
      end else begin
        if (quiet_next == 3'd4) begin
          trigger_bits[i] = 1'b1;
          if (!pulse_mode) frame_left_next = 4'd11;
        end
        quiet_next = 3'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      frame_left <= '0;
      expected_hit <= 1'b0;
      expected_position <= '0;
    end else if (mute) begin
      quiet <= '0;
      frame_left <= '0;
      expected_hit <= 1'b0;
    end else begin
      quiet <= quiet_next;
      frame_left <= frame_left_next;
      expected_hit <= trigger_bits != '0;
      if (trigger_bits[0]) expected_position <= 2'd0;
      if (trigger_bits[1]) expected_position <= 2'd1;
      if (trigger_bits[2]) expected_position <= 2'd2;
      if (trigger_bits[3]) expected_position <= 2'd3;
    end
  end

  // capture started by a trigger
  logic       hit_start;
  logic       tracking;
  logic [1:0] start_position;

  assign hit_start = replay_left.hit_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tracking <= 1'b0;
    else        tracking <= hit_start || (tracking && capturing);

  always_ff @(posedge clk)
    if (hit_start) start_position <= expected_position;

  // the shadow state is tied to the decoder's own so that the induction closes
  always_comb begin
    word_has_one_trigger: assert ((trigger_bits & (trigger_bits - 4'd1)) == '0);
    zero_count_range: assert (quiet <= 3'd4);
    frame_count_range: assert (frame_left <= 4'd11);
    zero_count_shadow: assert (quiet == trigger_rx.zeros);
    frame_count_shadow: assert (frame_left == trigger_rx.remaining);
    hit_shadow: assert (hit == expected_hit);
  end

  // position at the start and through the capture
  always_comb begin
    if (hit_start) position_at_start: assert (position == expected_position);
    if (tracking && capturing) position_held: assert (position == start_position);
  end

  // how the previous capture ended
  logic decode_pulse_mode;
  logic ended_last_row, ended_abort, ended_drop;

  always_ff @(posedge clk) begin
    if (trigger_bits != '0) decode_pulse_mode <= pulse_mode;
    ended_drop <= capturing && replay_left.frame_dropped;
    ended_abort <= replay_left.abort_now && !replay_left.frame_dropped;
    ended_last_row <= replay_left.writing && !replay_left.start_pending && !replay_left.abort_now
                      && replay_left.row == replay_left.last_row && !replay_left.frame_dropped;
  end

  for (genvar p = 0; p < 4; p++) begin : bit_position
    always_comb begin
      start_indexed: cover (hit_start && !decode_pulse_mode && expected_position == 2'(p));
      start_pulse: cover (hit_start && decode_pulse_mode && expected_position == 2'(p));
    end
  end

  always_comb begin
    start_after_last_row: cover (hit_start && ended_last_row && position != start_position);
    start_after_abort: cover (hit_start && ended_abort && position != start_position);
    start_after_drop: cover (hit_start && ended_drop && position != start_position);
    trigger_in_hit_cycle: cover (hit_start && !mute && trigger_bits != '0 && trigger_bits != 4'(1 << position));
    trigger_in_capture: cover (tracking && capturing && hit && expected_position != start_position);
  end

endmodule
