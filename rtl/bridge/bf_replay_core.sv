module bf_replay_core #(
  parameter int FETCH_LIMIT = 8192,
  parameter int BANK_HOLD = bf_pkg::IMAGE_LAG + 80
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         board_rst_n,

  input  logic [9:0]   sequence_length,

  // left domain reset level, asynchronous
  input  logic         left_rst_n,

  input  logic         event_empty,
  input  bf_bridge_pkg::event_t event_data,
  output logic         event_pop,

  input  logic         grant_full,
  output logic         grant_push,
  output bf_bridge_pkg::grant_t grant_data,
  output logic         grant_clear,

  output logic         buffer_re,
  output logic         buffer_select,
  output logic [12:0]  buffer_raddr,
  input  logic [143:0] buffer_rdata,

  output logic         fetch_request,
  output logic [9:0]   fetch_set,
  output logic         fetch_buffer,
  output logic [31:0]  fetch_number,
  input  logic [1:0]   bank_ready,
  input  logic [1:0][31:0] bank_number,
  input  logic [1:0]   bank_set_bad,
  input  logic [1:0]   bank_pending,

  output logic [31:0]  in_bits,
  output logic         in_marker,
  output bf_pkg::emission_t in_emission,

  output logic         frame_push,
  output bf_pkg::emission_t frame_emission,
  output logic         frame_dropped,
  output logic [3:0]   frame_cause,

  output logic [1:0][2:0] buffer_state,
  output logic         protocol_error,
  input  logic [3:0]   drop_count_select,
  output logic [31:0]  drop_count,

  // side status from the left and fast domains, asynchronous
  input  logic [1:0]   startup_toggle,
  input  logic [11:0]  side_status_async,
  output logic [1:0][15:0] startup_count,
  output logic [11:0]  side_status
);

  import bf_bridge_pkg::*;

  localparam int HOLD_BITS = 11;

  if (BANK_HOLD >= 2 ** HOLD_BITS) begin : bank_hold_fits
    $fatal(1, "bf_replay_core: BANK_HOLD does not fit the bank hold count");
  end

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] GRANTED = 3'd1;
  localparam logic [2:0] CAPTURING = 3'd2;
  localparam logic [2:0] FULL = 3'd3;
  localparam logic [2:0] PLAYING = 3'd4;

  logic left_reset;
  logic left_rst_n_synced;

  bf_sync left_reset_sync (.clk(clk), .rst_n(rst_n), .d(left_rst_n), .q(left_rst_n_synced));
  assign left_reset = !left_rst_n_synced;

  // status crossing and start-up counters
  logic [1:0] toggle_synced, toggle_previous;

  bf_sync #(.WIDTH(12)) status_sync (.clk(clk), .rst_n(rst_n), .d(side_status_async), .q(side_status));

  // only the board reset clears the monitors' toggles, so it alone clears their synchronizer and
  // last value. The last value is held through a core reset, so a start-up sequence that ends
  // during one is counted once after it.
  bf_sync #(.WIDTH(2)) toggle_sync (.clk(clk), .rst_n(board_rst_n), .d(startup_toggle), .q(toggle_synced));

  always_ff @(posedge clk or negedge board_rst_n)
    if (!board_rst_n) toggle_previous <= '0;
    else if (rst_n)   toggle_previous <= toggle_synced;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) startup_count <= '0;
    else
      for (int side = 0; side < 2; side++)
        if (toggle_synced[side] != toggle_previous[side]) startup_count[side] <= startup_count[side] + 16'd1;

  // per-buffer binding
  logic [1:0][2:0]  state;
  logic [1:0][31:0] bound_number;
  logic [1:0][9:0]  bound_set;
  logic [1:0][10:0] bound_window;
  logic [1:0]       bound_mode;
  logic [1:0][3:0]  bound_status;
  logic [1:0][4:0]  bound_slot;
  logic             older;

  assign buffer_state = state;

  logic [1:0] bound;
  assign bound[0] = state[0] == CAPTURING || state[0] == FULL;
  assign bound[1] = state[1] == CAPTURING || state[1] == FULL;

  // parameter fetch
  logic [1:0]       fetch_needed, fetch_issued;
  logic [1:0][13:0] fetch_wait;
  logic [1:0]       bank_in_use;
  logic [1:0][HOLD_BITS-1:0] bank_hold;
  logic [1:0]       bank_idle;

  // A fetch into a bank blocks a new grant of its buffer until it has ended
  // or failed, because a late fetch would otherwise complete into the bank of
  // the next emission. The fetch unit raises bank_pending one cycle after the
  // request, which the request strobe covers.
  assign bank_idle[0] = !bank_pending[0] && !(fetch_request && !fetch_buffer);
  assign bank_idle[1] = !bank_pending[1] && !(fetch_request && fetch_buffer);

  // play-time verdicts waiting for their frame record
  logic [1:0]       fate_valid;
  logic [1:0][3:0]  fate_cause;
  logic [1:0]       fate_parity;

  // in-order frame records
  typedef struct packed {
    logic        pending;
    logic        buffer;
    logic [3:0]  cause;
    logic [9:0]  set_index;
    logic [10:0] window;
    logic        pulse_mode;
    logic [3:0]  side_status;
  } record_t;

  record_t     records [32];
  logic [5:0]  record_head, record_tail;
  logic [31:0] head_number, next_number;
  logic        record_full, record_empty;
  logic        record_write;
  logic [4:0]  record_write_slot;
  record_t     record_write_data;

  assign record_full = (record_tail - record_head) == 6'd32;
  assign record_empty = record_tail == record_head;

  always_ff @(posedge clk)
    if (record_write) records[record_write_slot] <= record_write_data;

  // drop counters in LUT RAM, cleared by a sweep after reset
  logic [31:0] counters [16];
  logic        clear_done;
  logic [3:0]  clear_index;
  logic        count_enable;
  logic [3:0]  count_cause;

  always_ff @(posedge clk) begin
    if (!clear_done) counters[clear_index] <= '0;
    else if (count_enable) counters[count_cause] <= counters[count_cause] + 32'd1;
  end

  assign drop_count = counters[drop_count_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_index <= '0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 4'd1;
      if (clear_index == 4'd15) clear_done <= 1'b1;
    end
  end

  // left reset reclaim
  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] SETTLE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  logic [1:0] reclaim;
  logic [2:0] settle_count;
  logic       reclaim_now;

  assign reclaim_now = reclaim == DRAIN && event_empty;

  // captures freed early in this cycle
  logic [1:0] released;

  // event decode
  event_t     message;
  logic       message_valid;
  logic       message_numbered;
  logic       other;
  logic [9:0] sequence_index;
  logic [9:0] message_set;

  assign message = event_data;
  assign message_numbered = message.kind == EVENT_ACCEPT || message.kind == EVENT_DROP;
  assign message_valid = !event_empty && clear_done && !(message_numbered && record_full);
  assign event_pop = message_valid;
  assign other = !message.buffer;
  assign message_set = message.pulse_mode ? sequence_index : message.set_index;

  for (genvar b = 0; b < 2; b++) begin : release_check
    assign released[b] = state[b] == CAPTURING
      && (reclaim_now || (message_valid && message.kind == EVENT_ABORT && message.buffer == 1'(b)));
  end

  // a length of 0 stands for 1,024, which the 10-bit index wraps at by itself
  logic sequence_wrap;
  assign sequence_wrap = sequence_length != '0 && sequence_index + 10'd1 >= sequence_length;

  // serializer
  logic        playing;
  logic [4:0]  gap_count;
  logic [14:0] position;
  logic [14:0] last_position;
  logic        play_buffer;
  logic        parity;
  logic        candidate;
  logic        candidate_ready;
  logic        bank_ok;
  logic        play_start, play_invalid, play_late;
  logic [14:0] next_position;

  assign candidate = (bound[0] && bound[1]) ? older : !bound[0];
  assign candidate_ready = !playing && gap_count >= 5'd15 && state[candidate] == FULL && !fate_valid[candidate];
  assign bank_ok = fetch_issued[candidate] && bank_ready[candidate] && bank_number[candidate] == bound_number[candidate];
  assign play_start = candidate_ready && bank_ok && !bank_set_bad[candidate];
  assign play_invalid = candidate_ready && bank_ok && bank_set_bad[candidate];
  assign play_late = candidate_ready && !bank_ok && fetch_issued[candidate] && fetch_wait[candidate] >= 14'(FETCH_LIMIT);
  assign next_position = position + 15'd1;

  always_comb begin
    buffer_re = 1'b0;
    buffer_select = play_buffer;
    buffer_raddr = 13'(next_position >> 2);
    if (play_start) begin
      buffer_re = 1'b1;
      buffer_select = candidate;
      buffer_raddr = '0;
    end else if (playing && next_position[1:0] == 2'd0 && position != last_position) begin
      buffer_re = 1'b1;
    end
  end

  // frame record output
  record_t head_record;
  logic    head_ready;
  logic    head_buffer;

  assign head_record = records[record_head[4:0]];
  assign head_buffer = head_record.buffer;
  assign head_ready = clear_done && !record_empty && (!head_record.pending || fate_valid[head_buffer]);

  assign count_enable = frame_push;
  assign count_cause = frame_cause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      bound_number <= '0;
      bound_set <= '0;
      bound_window <= '0;
      bound_mode <= '0;
      bound_status <= '0;
      bound_slot <= '0;
      older <= 1'b0;
      fetch_needed <= '0;
      fetch_issued <= '0;
      fetch_wait <= '0;
      bank_in_use <= '0;
      bank_hold <= '0;
      fate_valid <= '0;
      fate_cause <= '0;
      fate_parity <= '0;
      record_head <= '0;
      record_tail <= '0;
      head_number <= '0;
      next_number <= '0;
      sequence_index <= '0;
      reclaim <= HELD;
      settle_count <= '0;
      protocol_error <= 1'b0;
      grant_push <= 1'b0;
      grant_data <= '0;
      grant_clear <= 1'b1;
      fetch_request <= 1'b0;
      fetch_set <= '0;
      fetch_buffer <= 1'b0;
      fetch_number <= '0;
      playing <= 1'b0;
      gap_count <= 5'd16;
      position <= '0;
      last_position <= '0;
      play_buffer <= 1'b0;
      parity <= 1'b0;
      in_bits <= '0;
      in_marker <= 1'b0;
      in_emission <= '0;
      frame_push <= 1'b0;
      frame_emission <= '0;
      frame_dropped <= 1'b0;
      frame_cause <= '0;
    end else begin
      grant_push <= 1'b0;
      fetch_request <= 1'b0;
      frame_push <= 1'b0;

      // events from the left side
      if (message_valid) begin
        case (message.kind)
          EVENT_ACCEPT: begin
            if (state[message.buffer] == GRANTED) begin
              state[message.buffer] <= CAPTURING;
              bound_number[message.buffer] <= next_number;
              bound_set[message.buffer] <= message_set;
              bound_window[message.buffer] <= message.window;
              bound_mode[message.buffer] <= message.pulse_mode;
              bound_status[message.buffer] <= message.side_status;
              bound_slot[message.buffer] <= record_tail[4:0];
              older <= bound[other] ? other : message.buffer;
              fetch_needed[message.buffer] <= 1'b1;
              fetch_issued[message.buffer] <= 1'b0;
              if (message.pulse_mode)
                sequence_index <= sequence_wrap ? 10'd0 : sequence_index + 10'd1;
              next_number <= next_number + 32'd1;
              record_tail <= record_tail + 6'd1;
            end else begin
              protocol_error <= 1'b1;
            end
          end
          EVENT_DROP: begin
            next_number <= next_number + 32'd1;
            record_tail <= record_tail + 6'd1;
          end
          EVENT_DONE: begin
            if (state[message.buffer] == CAPTURING) state[message.buffer] <= FULL;
            else protocol_error <= 1'b1;
          end
          default: begin
            if (state[message.buffer] == CAPTURING) begin
              state[message.buffer] <= FREE;
              fetch_needed[message.buffer] <= 1'b0;
            end else begin
              protocol_error <= 1'b1;
            end
          end
        endcase
      end

      // reclaim after a left reset, once every event it sent is handled
      case (reclaim)
        RUN: begin
          if (left_reset) begin
            reclaim <= SETTLE;
            settle_count <= '0;
            grant_clear <= 1'b1;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd3) reclaim <= DRAIN;
        end
        DRAIN: begin
          if (event_empty) begin
            for (int b = 0; b < 2; b++) begin
              if (state[b] == GRANTED) state[b] <= FREE;
              if (state[b] == CAPTURING) begin
                state[b] <= FREE;
                fetch_needed[b] <= 1'b0;
              end
            end
            reclaim <= HELD;
          end
        end
        default: begin
          if (!left_reset) begin
            reclaim <= RUN;
            grant_clear <= 1'b0;
          end
        end
      endcase

      // grants, held off by grant_full for two cycles after grant_clear falls
      if (reclaim == RUN && !left_reset && !grant_full && !grant_push) begin
        if (state[0] == FREE && bank_idle[0] && !(message_valid && message.buffer == 1'b0)) begin
          state[0] <= GRANTED;
          grant_push <= 1'b1;
          grant_data.buffer <= 1'b0;
        end else if (state[1] == FREE && bank_idle[1] && !(message_valid && message.buffer == 1'b1)) begin
          state[1] <= GRANTED;
          grant_push <= 1'b1;
          grant_data.buffer <= 1'b1;
        end
      end

      // fetch requests wait until the bank has left the pipeline
      if (fetch_needed[0] && !bank_in_use[0] && !released[0]) begin
        fetch_request <= 1'b1;
        fetch_buffer <= 1'b0;
        fetch_set <= bound_set[0];
        fetch_number <= bound_number[0];
        fetch_needed[0] <= 1'b0;
        fetch_issued[0] <= 1'b1;
        fetch_wait[0] <= '0;
      end else if (fetch_needed[1] && !bank_in_use[1] && !released[1]) begin
        fetch_request <= 1'b1;
        fetch_buffer <= 1'b1;
        fetch_set <= bound_set[1];
        fetch_number <= bound_number[1];
        fetch_needed[1] <= 1'b0;
        fetch_issued[1] <= 1'b1;
        fetch_wait[1] <= '0;
      end

      for (int b = 0; b < 2; b++) begin
        if (fetch_issued[b] && fetch_wait[b] != 14'h3fff) fetch_wait[b] <= fetch_wait[b] + 14'd1;
        if (bank_hold[b] != '0) begin
          bank_hold[b] <= bank_hold[b] - 1'b1;
          if (bank_hold[b] == HOLD_BITS'(1)) bank_in_use[b] <= 1'b0;
        end
      end

      // play-time verdicts
      if (play_start) begin
        state[candidate] <= PLAYING;
        fate_valid[candidate] <= 1'b1;
        fate_cause[candidate] <= CAUSE_NONE;
        fate_parity[candidate] <= parity;
        bank_in_use[candidate] <= 1'b1;
        fetch_issued[candidate] <= 1'b0;
        playing <= 1'b1;
        play_buffer <= candidate;
        position <= '0;
        last_position <= {bound_window[candidate], 4'b0000} - 15'd1;
        in_emission.number <= bound_number[candidate];
        in_emission.set_index <= bound_set[candidate];
        in_emission.buffer <= candidate;
        in_emission.window <= bound_window[candidate];
        in_emission.parity <= parity;
        in_emission.pulse_mode <= bound_mode[candidate];
        in_emission.side_status <= bound_status[candidate];
        parity <= !parity;
      end else if (play_invalid || play_late) begin
        state[candidate] <= FREE;
        fate_valid[candidate] <= 1'b1;
        fate_cause[candidate] <= play_invalid ? CAUSE_SET_INVALID : CAUSE_SET_NOT_READY;
        fate_parity[candidate] <= 1'b0;
        fetch_issued[candidate] <= 1'b0;
      end

      // one bit of every channel per cycle, then the gap
      if (playing) begin
        for (int c = 0; c < 32; c++) in_bits[c] <= buffer_rdata[4*c + 32'(position[1:0])];
        in_marker <= position == '0;
        position <= next_position;
        if (buffer_re && 13'(next_position >> 2) == last_position[14:2]) state[play_buffer] <= FREE;
        if (position == last_position) begin
          playing <= 1'b0;
          gap_count <= '0;
          bank_hold[play_buffer] <= HOLD_BITS'(BANK_HOLD);
        end
      end else begin
        in_bits <= '0;
        in_marker <= 1'b0;
        if (gap_count != 5'd16) gap_count <= gap_count + 5'd1;
      end

      // records leave in emission-number order
      if (head_ready) begin
        record_head <= record_head + 6'd1;
        head_number <= head_number + 32'd1;
        frame_push <= 1'b1;
        frame_emission.number <= head_number;
        frame_emission.set_index <= head_record.set_index;
        frame_emission.buffer <= head_record.buffer;
        frame_emission.window <= head_record.window;
        frame_emission.parity <= head_record.pending ? fate_parity[head_buffer] : 1'b0;
        frame_emission.pulse_mode <= head_record.pulse_mode;
        frame_emission.side_status <= head_record.side_status;
        if (head_record.pending) begin
          fate_valid[head_buffer] <= 1'b0;
          frame_dropped <= fate_cause[head_buffer] != CAUSE_NONE;
          frame_cause <= fate_cause[head_buffer];
        end else begin
          frame_dropped <= 1'b1;
          frame_cause <= head_record.cause;
        end
      end
    end
  end

  // record writes: appends from events, rewrites of aborted captures
  always_comb begin
    record_write = 1'b0;
    record_write_slot = record_tail[4:0];
    record_write_data.pending = 1'b0;
    record_write_data.buffer = message.buffer;
    record_write_data.cause = message.cause;
    record_write_data.set_index = message_set;
    record_write_data.window = message.window;
    record_write_data.pulse_mode = message.pulse_mode;
    record_write_data.side_status = message.side_status;
    if (message_valid && message.kind == EVENT_ACCEPT && state[message.buffer] == GRANTED) begin
      record_write = 1'b1;
      record_write_data.pending = 1'b1;
      record_write_data.cause = CAUSE_NONE;
    end else if (message_valid && message.kind == EVENT_DROP) begin
      record_write = 1'b1;
    end else if (message_valid && message.kind == EVENT_ABORT && state[message.buffer] == CAPTURING) begin
      record_write = 1'b1;
      record_write_slot = bound_slot[message.buffer];
      record_write_data.pending = 1'b0;
      record_write_data.set_index = bound_set[message.buffer];
      record_write_data.window = bound_window[message.buffer];
      record_write_data.pulse_mode = bound_mode[message.buffer];
      record_write_data.side_status = bound_status[message.buffer];
    end else if (reclaim_now) begin
      for (int b = 1; b >= 0; b--) begin
        if (state[b] == CAPTURING) begin
          record_write = 1'b1;
          record_write_slot = bound_slot[b];
          record_write_data.pending = 1'b0;
          record_write_data.buffer = 1'(b);
          record_write_data.cause = CAUSE_SIDE_RESET;
          record_write_data.set_index = bound_set[b];
          record_write_data.window = bound_window[b];
          record_write_data.pulse_mode = bound_mode[b];
          record_write_data.side_status = bound_status[b];
        end
      end
    end
  end

endmodule
