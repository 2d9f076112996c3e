module bf_training #(
  parameter int PATTERN_WAIT = 4096,
  parameter int SETTLE_WORDS = 8,
  parameter int RETRY_WAIT = 1 << 20,
  parameter int MIN_EYE = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // core registers, quasi-static
  input  logic         capture_enable_core,
  input  logic         trigger_mode_core,
  input  logic [9:0]   sequence_length_core,
  input  logic [10:0]  window_core,
  input  logic         trigger_trained_core,
  input  logic [6:0]   trigger_tap_core,
  input  logic [6:0]   trigger_offset_core,
  input  logic         training_request_core,
  input  logic [2:0]   check_length_core,

  // left domain copies
  output logic         capture_enable,
  output logic         pulse_mode,
  output logic [9:0]   sequence_length,
  output logic [10:0]  window,

  // monitor states, asynchronous
  input  logic         left_good_async,
  input  logic         right_good_async,
  output logic         left_good,
  output logic         right_good,

  input  logic         capturing,

  input  logic [63:0]  left_words,
  input  logic [3:0]   trigger_word,
  input  logic [63:0]  right_words,

  output logic         fifo_run,
  input  logic         fifo_running,

  output logic [32:0]  delay_loadn,
  output logic [32:0]  delay_move,
  output logic         delay_direction,

  output logic         setting_write,
  output logic [5:0]   setting_index,
  output logic [6:0]   setting_value,

  output logic         train_out,
  output logic         trigger_mute,
  output logic         trained,
  output logic         training,
  output logic         failed,
  output logic [5:0]   fail_stream,

  // last centring of each stream, 0 until searched
  output logic [32:0][6:0] stream_taps,
  output logic [32:0][7:0] eye_widths,
  output logic [32:0]      eye_limits,
  output logic             eye_limit
);

  import bf_bridge_pkg::*;

  // register crossing, taken only when two successive copies agree
  localparam int SETTING_BITS = 1 + 1 + 10 + 11 + 1 + 7 + 7 + 1 + 3;

  logic [SETTING_BITS-1:0] setting_synced, setting_previous, setting_stable;
  logic                    trigger_trained;
  logic [6:0]              trigger_tap, trigger_offset;
  logic                    request_level, request_previous;
  logic                    request;
  logic                    request_pending;
  logic [2:0]              check_length;

  bf_sync #(.WIDTH(SETTING_BITS)) setting_sync (
    .clk(clk), .rst_n(rst_n),
    .d({capture_enable_core, trigger_mode_core, sequence_length_core, window_core,
        trigger_trained_core, trigger_tap_core, trigger_offset_core, training_request_core, check_length_core}),
    .q(setting_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_previous <= '0;
      setting_stable <= '0;
      request_previous <= 1'b0;
    end else begin
      setting_previous <= setting_synced;
      if (setting_synced == setting_previous) setting_stable <= setting_synced;
      request_previous <= request_level;
    end
  end

  assign {capture_enable, pulse_mode, sequence_length, window,
          trigger_trained, trigger_tap, trigger_offset, request_level, check_length} = setting_stable;
  assign request = request_level != request_previous;

  bf_sync #(.WIDTH(2)) good_sync (
    .clk(clk), .rst_n(rst_n), .d({left_good_async, right_good_async}), .q({left_good, right_good})
  );

  // stream histories: lane 0 always, the selected stream through a mux
  logic [32:0][3:0] streams;
  logic [5:0]       selected;
  logic [3:0]       selected_word;
  logic [6:0]       history, anchor;
  logic [6:0]       history_next, anchor_next;
  logic             word_error;

  assign streams = {trigger_word, right_words, left_words};
  assign selected_word = streams[selected];

  // every bit must equal the xor of the bits 6 and 7 before it
  always_comb begin
    history_next = history;
    anchor_next = anchor;
    word_error = 1'b0;
    for (int i = 0; i < 4; i++) begin
      word_error |= selected_word[i] != (history_next[5] ^ history_next[6]);
      history_next = {history_next[5:0], selected_word[i]};
      anchor_next = {anchor_next[5:0], left_words[i]};
    end
  end

  always_ff @(posedge clk) begin
    history <= history_next;
    anchor <= anchor_next;
  end

  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] FIFO_STOP = 5'd1;
  localparam logic [4:0] FIFO_START = 5'd2;
  localparam logic [4:0] PATTERN = 5'd3;
  localparam logic [4:0] EYE_LOAD = 5'd4;
  localparam logic [4:0] EYE_SETTLE = 5'd5;
  localparam logic [4:0] EYE_CHECK = 5'd6;
  localparam logic [4:0] EYE_NEXT = 5'd7;
  localparam logic [4:0] EYE_MOVE = 5'd8;
  localparam logic [4:0] CENTRE_LOAD = 5'd9;
  localparam logic [4:0] CENTRE_MOVE = 5'd10;
  localparam logic [4:0] PHASE_SELECT = 5'd11;
  localparam logic [4:0] PHASE_STEP = 5'd12;
  localparam logic [4:0] FINISH = 5'd13;
  localparam logic [4:0] RETRY = 5'd14;

  logic [4:0]  state;
  logic [20:0] timer;
  logic [6:0]  tap;
  logic [7:0]  run_length, best_length;
  logic [6:0]  best_start;
  logic        run_from_zero, best_from_zero, best_to_end;
  logic [6:0]  check_last;
  logic [6:0]  moves;
  logic        tap_error;
  logic [6:0]  reference, target;
  logic [6:0]  steps;
  logic [7:0]  lane_setting, trigger_setting, offset_setting;
  logic        phase_found;
  logic [6:0]  centre_tap;
  logic [7:0]  eye_found;
  logic        limit_found;

  assign delay_direction = 1'b0;

  // a trained trigger may carry the pattern whenever the side is untrained, so it is ignored
  // until training has passed and for 511 cycles after
  logic [8:0] mute_count;
  logic       searching;

  assign searching = state != IDLE && state != RETRY;

  // the training output crosses to the core, so it comes from a register
  // rather than from the state decode, which can glitch between states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_count <= '1;
      trigger_mute <= 1'b1;
      training <= 1'b0;
    end else begin
      if (trigger_trained && (searching || !trained)) mute_count <= '1;
      else if (mute_count != '0) mute_count <= mute_count - 9'd1;
      trigger_mute <= mute_count != '0;
      training <= searching;
    end
  end

  assign phase_found = reference == target;
  assign lane_setting = (8'(ALIGN_LATENCY + TRIGGER_LEAD) + 8'(steps)) % 8'(PRBS_PERIOD);
  assign trigger_setting = (8'(ALIGN_LATENCY) + 8'(steps)) % 8'(PRBS_PERIOD);
  assign offset_setting = 8'(ALIGN_LATENCY) - {trigger_offset[6], trigger_offset};

  // range checks on the step count rather than on the settings, to keep the modulo off the
  // path into the state register. the step count is below 127, so each setting wraps once at most.
  logic lane_in_range, trigger_in_range;

  assign lane_in_range = steps <= 7'(DELAY_MAX - ALIGN_LATENCY - TRIGGER_LEAD)
                         || steps >= 7'(PRBS_PERIOD + DELAY_MIN + 3 - ALIGN_LATENCY - TRIGGER_LEAD);
  assign trigger_in_range = steps <= 7'(DELAY_MAX - ALIGN_LATENCY)
                            || steps >= 7'(PRBS_PERIOD + DELAY_MIN - ALIGN_LATENCY);

  // an untrained trigger is never searched, and a failed stream is left at tap 0 by its load
  always_comb begin
    limit_found = 1'b0;
    if (selected == 6'd32 && !trigger_trained) begin
      centre_tap = trigger_tap;
      eye_found = '0;
    end else if (best_length < 8'(MIN_EYE)) begin
      centre_tap = '0;
      eye_found = best_length;
    end else begin
      centre_tap = best_start + 7'(best_length >> 1);
      eye_found = best_length;
      limit_found = best_from_zero != best_to_end;
    end
  end

  // check words per tap, 8 << CHECK with CHECK above 4 taken as 4
  logic [6:0] check_last_next;

  always_comb begin
    case (check_length)
      3'd0: check_last_next = 7'd7;
      3'd1: check_last_next = 7'd15;
      3'd2: check_last_next = 7'd31;
      3'd3: check_last_next = 7'd63;
      default: check_last_next = 7'd127;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      tap <= '0;
      run_length <= '0;
      best_length <= '0;
      best_start <= '0;
      run_from_zero <= 1'b0;
      best_from_zero <= 1'b0;
      best_to_end <= 1'b0;
      check_last <= 7'd127;
      moves <= '0;
      tap_error <= 1'b0;
      reference <= '0;
      target <= '0;
      steps <= '0;
      selected <= '0;
      fifo_run <= 1'b0;
      delay_loadn <= '1;
      delay_move <= '0;
      setting_write <= 1'b0;
      setting_index <= '0;
      setting_value <= '0;
      train_out <= 1'b0;
      trained <= 1'b0;
      failed <= 1'b0;
      fail_stream <= '0;
      stream_taps <= '0;
      eye_widths <= '0;
      eye_limits <= '0;
      eye_limit <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      setting_write <= 1'b0;
      delay_loadn <= '1;
      delay_move <= '0;

      if (trained && (!right_good || !fifo_running)) trained <= 1'b0;

      // a host request during a capture or a training waits for the next idle cycle
      if (request) request_pending <= 1'b1;

      case (state)
        IDLE: begin
          if ((request || request_pending || (!trained && right_good && left_good)) && !capturing) begin
            request_pending <= 1'b0;
            state <= FIFO_STOP;
            trained <= 1'b0;
            train_out <= 1'b1;
            fifo_run <= 1'b0;
            timer <= '0;
            eye_limit <= 1'b0;
          end
        end

        FIFO_STOP: begin
          timer <= timer + 21'd1;
          if (timer == 21'd15) begin
            state <= FIFO_START;
            fifo_run <= 1'b1;
            timer <= '0;
          end
        end

        FIFO_START: begin
          timer <= timer + 21'd1;
          if (fifo_running) begin
            state <= PATTERN;
            timer <= '0;
          end else if (timer == 21'd255) begin
            state <= RETRY;
            timer <= '0;
            failed <= 1'b1;
            fail_stream <= 6'd63;
          end
        end

        PATTERN: begin
          timer <= timer + 21'd1;
          if (timer == 21'(PATTERN_WAIT - 1)) begin
            state <= EYE_LOAD;
            selected <= '0;
            check_last <= check_last_next;
          end
        end

        // eye search, one stream at a time
        EYE_LOAD: begin
          delay_loadn[selected] <= 1'b0;
          tap <= '0;
          run_length <= '0;
          best_length <= '0;
          best_start <= '0;
          run_from_zero <= 1'b1;
          best_from_zero <= 1'b0;
          best_to_end <= 1'b0;
          timer <= '0;
          state <= EYE_SETTLE;
        end

        EYE_SETTLE: begin
          timer <= timer + 21'd1;
          tap_error <= 1'b0;
          if (timer == 21'(SETTLE_WORDS - 1)) begin
            state <= EYE_CHECK;
            timer <= '0;
          end
        end

        EYE_CHECK: begin
          timer <= timer + 21'd1;
          tap_error <= tap_error | word_error;
          if (timer[6:0] == check_last) state <= EYE_NEXT;
        end

        EYE_NEXT: begin
          if (!tap_error) begin
            run_length <= run_length + 8'd1;
            if (run_length + 8'd1 > best_length) begin
              best_length <= run_length + 8'd1;
              best_start <= tap - 7'(run_length);
              best_from_zero <= run_from_zero;
              best_to_end <= tap == 7'd127;
            end
          end else begin
            run_length <= '0;
            run_from_zero <= 1'b0;
          end
          if (tap == 7'd127) begin
            state <= CENTRE_LOAD;
          end else begin
            delay_move[selected] <= 1'b1;
            state <= EYE_MOVE;
          end
        end

        EYE_MOVE: begin
          tap <= tap + 7'd1;
          timer <= '0;
          state <= EYE_SETTLE;
        end

        CENTRE_LOAD: begin
          delay_loadn[selected] <= 1'b0;
          timer <= '0;
          moves <= centre_tap;
          stream_taps[selected] <= centre_tap;
          eye_widths[selected] <= eye_found;
          eye_limits[selected] <= limit_found;
          if (limit_found) eye_limit <= 1'b1;
          if ((selected != 6'd32 || trigger_trained) && best_length < 8'(MIN_EYE)) begin
            state <= RETRY;
            failed <= 1'b1;
            fail_stream <= selected;
          end else begin
            state <= CENTRE_MOVE;
          end
        end

        // one tap per two cycles, the delay cell moves on the falling edge
        CENTRE_MOVE: begin
          timer <= timer + 21'd1;
          if (moves != '0) begin
            if (!timer[0]) delay_move[selected] <= 1'b1;
            else moves <= moves - 7'd1;
          end else if (selected == 6'd31 && !trigger_trained) begin
            selected <= 6'd32;
            state <= CENTRE_LOAD;
          end else if (selected == 6'd32) begin
            state <= PHASE_SELECT;
            selected <= 6'd1;
            timer <= '0;
            setting_write <= 1'b1;
            setting_index <= '0;
            setting_value <= 7'(ALIGN_LATENCY + TRIGGER_LEAD);
          end else begin
            selected <= selected + 6'd1;
            state <= EYE_LOAD;
          end
        end

        // offset against left lane 0
        PHASE_SELECT: begin
          timer <= timer + 21'd1;
          if (selected == 6'd32 && !trigger_trained) begin
            state <= FINISH;
            setting_write <= 1'b1;
            setting_index <= 6'd32;
            setting_value <= offset_setting[6:0];
            if (offset_setting < 8'(DELAY_MIN) || offset_setting > 8'(DELAY_MAX)) begin
              state <= RETRY;
              timer <= '0;
              failed <= 1'b1;
              fail_stream <= 6'd32;
            end
          end else if (timer == 21'd3) begin
            reference <= anchor;
            target <= history;
            steps <= '0;
            state <= PHASE_STEP;
          end
        end

        PHASE_STEP: begin
          if (phase_found) begin
            setting_write <= 1'b1;
            setting_index <= selected;
            if (selected == 6'd32) begin
              setting_value <= trigger_setting[6:0];
              if (!trigger_in_range) begin
                state <= RETRY;
                timer <= '0;
                failed <= 1'b1;
                fail_stream <= selected;
              end else begin
                state <= FINISH;
              end
            end else begin
              setting_value <= lane_setting[6:0];
              if (!lane_in_range) begin
                state <= RETRY;
                timer <= '0;
                failed <= 1'b1;
                fail_stream <= selected;
              end else if (selected == 6'd31 && !trigger_trained) begin
                selected <= 6'd32;
                state <= PHASE_SELECT;
              end else begin
                selected <= selected + 6'd1;
                timer <= '0;
                state <= PHASE_SELECT;
              end
            end
          end else if (steps == 7'(PRBS_PERIOD - 1)) begin
            state <= RETRY;
            timer <= '0;
            failed <= 1'b1;
            fail_stream <= selected;
          end else begin
            reference <= {reference[5:0], reference[5] ^ reference[6]};
            steps <= steps + 7'd1;
          end
        end

        FINISH: begin
          state <= IDLE;
          train_out <= 1'b0;
          trained <= 1'b1;
          failed <= 1'b0;
        end

        default: begin
          train_out <= 1'b0;
          timer <= timer + 21'd1;
          if (timer == 21'(RETRY_WAIT - 1) || request) state <= IDLE;
        end
      endcase

      if (state != IDLE && state != RETRY && state != FIFO_START && state != FIFO_STOP && !fifo_running) begin
        state <= RETRY;
        failed <= 1'b1;
        fail_stream <= 6'd63;
        timer <= '0;
      end
    end
  end

endmodule
