module bf_replay_left (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         capture_enable,
  input  logic         pulse_mode,
  input  logic [9:0]   sequence_length,
  input  logic [10:0]  window,

  input  logic         left_good,
  input  logic         right_good,
  input  logic         fifo_good,
  input  logic         trained,

  input  logic         trigger_hit,
  input  logic         frame_done,
  input  logic         frame_ok,
  input  logic [9:0]   frame_index,

  input  logic [127:0] lanes,

  input  logic         grant_empty,
  input  bf_bridge_pkg::grant_t grant_data,
  output logic         grant_pop,

  input  logic         event_full,
  output logic         event_push,
  output bf_bridge_pkg::event_t event_data,

  output logic         we,
  output logic         wbuffer,
  output logic [12:0]  waddr,
  output logic [143:0] wdata,

  output logic         capturing,
  output logic         capture_next,
  output logic         protocol_error
);

  import bf_bridge_pkg::*;

  logic [3:0] side_status;
  assign side_status = {trained, fifo_good, right_good, left_good};

  logic capture_buffer;

  // grant queue
  logic [1:0] queue_valid;
  logic [1:0] queue_buffer;
  logic       take_grant;
  logic       grant_unexpected;

  assign grant_pop = !grant_empty;

  logic [1:0] queue_valid_next;
  logic [1:0] queue_buffer_next;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_buffer_next = queue_buffer;
    grant_unexpected = 1'b0;

    if (take_grant) begin
      queue_valid_next = {1'b0, queue_valid_next[1]};
      queue_buffer_next = {1'b0, queue_buffer_next[1]};
    end

    if (!grant_empty) begin
      if (queue_valid_next == 2'b11
          || (queue_valid_next[0] && queue_buffer_next[0] == grant_data.buffer)
          || (capturing && capture_buffer == grant_data.buffer)) begin
        grant_unexpected = 1'b1;
      end else if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_buffer_next[0] = grant_data.buffer;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_buffer_next[1] = grant_data.buffer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_buffer <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_buffer <= queue_buffer_next;
    end
  end

  // trigger verdict
  logic       pending;
  logic       pending_disabled, pending_down, pending_no_buffer, pending_started;
  logic [3:0] pending_status;
  logic       pending_mode;
  logic [10:0] pending_window;

  logic       hit_disabled, hit_down, hit_no_buffer, hit_start;
  logic       verdict_disabled, verdict_down, verdict_no_buffer, verdict_started;
  logic [3:0] verdict_status;
  logic       verdict_mode;
  logic [10:0] verdict_window;
  logic [3:0] verdict_cause;
  logic       verdict;

  logic [10:0] window_rows;
  assign window_rows = (window == '0) ? 11'd1 : (window > 11'd1664) ? 11'd1664 : window;

  assign hit_disabled = !capture_enable;
  assign hit_down = !(trained && fifo_good && right_good && left_good);
  assign hit_no_buffer = capturing || !queue_valid[0];
  assign hit_start = trigger_hit && !hit_disabled && !hit_down && !hit_no_buffer;

  always_comb begin
    if (trigger_hit) begin
      verdict_disabled = hit_disabled;
      verdict_down = hit_down;
      verdict_no_buffer = hit_no_buffer;
      verdict_started = hit_start;
      verdict_status = side_status;
      verdict_mode = pulse_mode;
      verdict_window = window_rows;
    end else begin
      verdict_disabled = pending_disabled;
      verdict_down = pending_down;
      verdict_no_buffer = pending_no_buffer;
      verdict_started = pending_started;
      verdict_status = pending_status;
      verdict_mode = pending_mode;
      verdict_window = pending_window;
    end

    verdict = frame_done && (trigger_hit || pending);

    if (verdict_disabled) verdict_cause = CAUSE_DISABLED;
    else if (verdict_down) verdict_cause = CAUSE_SIDE_DOWN;
    else if (!frame_ok) verdict_cause = CAUSE_TRIGGER_FRAME;
    else if (!verdict_mode && sequence_length != '0 && frame_index >= sequence_length) verdict_cause = CAUSE_SET_RANGE;
    else if (verdict_no_buffer) verdict_cause = CAUSE_NO_BUFFER;
    else verdict_cause = CAUSE_NONE;
  end

  assign take_grant = verdict && verdict_cause == CAUSE_NONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_disabled <= 1'b0;
      pending_down <= 1'b0;
      pending_no_buffer <= 1'b0;
      pending_started <= 1'b0;
      pending_status <= '0;
      pending_mode <= 1'b0;
      pending_window <= '0;
    end else begin
      if (trigger_hit && !frame_done) begin
        pending <= 1'b1;
        pending_disabled <= hit_disabled;
        pending_down <= hit_down;
        pending_no_buffer <= hit_no_buffer;
        pending_started <= hit_start;
        pending_status <= side_status;
        pending_mode <= pulse_mode;
        pending_window <= window_rows;
      end else if (frame_done) begin
        pending <= 1'b0;
      end
    end
  end

  // capture writer
  logic        writing, writing_next;
  logic        start_pending, start_pending_next;
  logic        accepted;
  logic [12:0] row;
  logic [12:0] last_row;
  logic        end_valid;
  logic        end_abort;
  logic [3:0]  end_cause;
  logic        end_buffer;
  logic [3:0]  abort_cause;
  logic        abort_now;

  always_comb begin
    abort_cause = CAUSE_NONE;
    if (!left_good || !right_good) abort_cause = CAUSE_CLOCK_LOST;
    else if (!fifo_good) abort_cause = CAUSE_FIFO_FAULT;
    else if (!trained) abort_cause = CAUSE_SIDE_RESET;
    abort_now = writing && abort_cause != CAUSE_NONE;
  end

  assign we = writing && !abort_now;
  assign capturing = writing || start_pending;
  assign wbuffer = capture_buffer;
  assign waddr = row;
  assign wdata = {12'd0, fifo_good, right_good, left_good, row == '0, lanes};

  // message queue
  logic        trigger_message_valid;
  event_t      trigger_message;
  logic        frame_dropped;

  assign frame_dropped = verdict && verdict_cause != CAUSE_NONE && verdict_started;

  // the lanes take the trigger position one cycle after the hit and are
  // valid from the cycle after that, so writing starts two cycles after the hit.
  // A capture started ahead of its trigger frame ends quietly if the frame drops it.
  always_comb begin
    start_pending_next = hit_start && !frame_dropped;
    writing_next = writing;
    if (start_pending) writing_next = 1'b1;
    else if (writing && (abort_now || row == last_row)) writing_next = 1'b0;
    if (frame_dropped) writing_next = 1'b0;
  end

  // the trigger decoder takes a new position only when no capture runs or starts in the
  // hit cycle, which is exactly when that hit may start a capture
  assign capture_next = writing_next || start_pending_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      start_pending <= 1'b0;
      accepted <= 1'b0;
      capture_buffer <= 1'b0;
      row <= '0;
      last_row <= '0;
      end_valid <= 1'b0;
      end_abort <= 1'b0;
      end_cause <= '0;
      end_buffer <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
      writing <= writing_next;

      if (hit_start) begin
        accepted <= 1'b0;
        capture_buffer <= queue_buffer[0];
        row <= '0;
        last_row <= {window_rows, 2'b00} - 13'd1;
      end

      if (writing && !start_pending) begin
        if (abort_now) begin
          end_valid <= 1'b1;
          end_abort <= 1'b1;
          end_cause <= abort_cause;
          end_buffer <= capture_buffer;
        end else if (row == last_row) begin
          end_valid <= 1'b1;
          end_abort <= 1'b0;
          end_cause <= CAUSE_NONE;
          end_buffer <= capture_buffer;
        end else begin
          row <= row + 13'd1;
        end
      end

      if (frame_dropped) end_valid <= 1'b0;

      if (end_valid && accepted && !trigger_message_valid && !event_full) begin
        end_valid <= 1'b0;
        accepted <= 1'b0;
      end

      if (take_grant) accepted <= 1'b1;
    end
  end

  // events leave in trigger order, a capture end after its own accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_message_valid <= 1'b0;
      trigger_message <= '0;
      protocol_error <= 1'b0;
    end else begin
      if (trigger_message_valid && !event_full) trigger_message_valid <= 1'b0;

      if (verdict) begin
        if (trigger_message_valid && event_full) protocol_error <= 1'b1;
        trigger_message_valid <= 1'b1;
        trigger_message.kind <= (verdict_cause == CAUSE_NONE) ? EVENT_ACCEPT : EVENT_DROP;
        trigger_message.buffer <= (verdict_started && !trigger_hit) ? capture_buffer : queue_buffer[0];
        trigger_message.cause <= verdict_cause;
        trigger_message.window <= verdict_window;
        trigger_message.set_index <= frame_index;
        trigger_message.pulse_mode <= verdict_mode;
        trigger_message.side_status <= verdict_status;
      end

      if (grant_unexpected) protocol_error <= 1'b1;
    end
  end

  always_comb begin
    event_push = 1'b0;
    event_data = trigger_message;
    if (!event_full) begin
      if (trigger_message_valid) begin
        event_push = 1'b1;
      end else if (end_valid && accepted) begin
        event_push = 1'b1;
        event_data = '0;
        event_data.kind = end_abort ? EVENT_ABORT : EVENT_DONE;
        event_data.buffer = end_buffer;
        event_data.cause = end_cause;
      end
    end
  end

endmodule
