module bf_training #(
  parameter int PATTERN_WAIT = 4096,
  parameter int SETTLE_WORDS = 12,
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
  input  logic         fifo_stopped,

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

  // last search of each stream, 0 until searched
  output logic [32:0][6:0] stream_taps,
  output logic [32:0][7:0] eye_widths,
  output logic [32:0]      eye_limits,
  output logic             eye_limit,
  output logic [32:0][7:0] low_margins,
  output logic [32:0][7:0] high_margins,
  output logic [32:0]      low_estimated,
  output logic [32:0]      high_estimated
);

  import bf_bridge_pkg::*;

  // register crossing, taken only when two successive copies agree
  localparam int SETTING_BITS = 1 + 1 + 10 + 11 + 1 + 7 + 7 + 1 + 3;

  logic [SETTING_BITS-1:0] setting_synced, setting_previous, setting_stable;
  logic                    trigger_trained;
  logic [6:0]              trigger_tap, trigger_offset;
  logic                    request_level, request_previous;
  logic [2:0]              request_settle;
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
      request_settle <= '0;
    end else begin
      setting_previous <= setting_synced;
      if (setting_synced == setting_previous) setting_stable <= setting_synced;
      request_previous <= request_level;
      if (request_settle != '1) request_settle <= request_settle + 3'd1;
    end
  end

  assign {capture_enable, pulse_mode, sequence_length, window,
          trigger_trained, trigger_tap, trigger_offset, request_level, check_length} = setting_stable;

  // the request toggle is cleared only by the board reset, which a reset of this side leaves alone,
  // so the level that reaches setting_stable after the reset is taken as it is, not as a request
  assign request = request_settle == '1 && request_level != request_previous;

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
  localparam logic [4:0] EYE_RULE = 5'd15;
  localparam logic [4:0] EYE_POINT = 5'd16;

  logic [4:0]  state;
  logic [20:0] timer;
  logic [6:0]  tap;
  logic [7:0]  run_length, best_length;
  logic [6:0]  best_start;
  logic        run_from_zero, best_from_zero, best_to_end;
  logic [7:0]  fail_length, neighbour_length;
  logic        fail_from_zero, neighbour_truncated, after_zero;
  logic [7:0]  fail_next;
  logic [7:0]  expected_eye;
  logic [4:0]  stop_count;
  logic [6:0]  check_last;
  logic [6:0]  moves;
  logic        tap_error;
  logic [6:0]  reference, target;
  logic [6:0]  steps;
  logic [7:0]  lane_setting, trigger_setting, offset_setting;
  logic        phase_found;
  logic [7:0]  eye_found;
  logic        limit_found;

  assign delay_direction = 1'b0;
  assign fail_next = run_length == '0 ? fail_length + 8'd1 : 8'd1;

  // a trained trigger may carry the pattern whenever the side is untrained, so it is ignored
  // until training has passed and for TRIGGER_MUTE cycles after
  logic [8:0] mute_count;

  if (TRIGGER_MUTE >= 2 ** 9) begin : mute_fits
    $fatal(1, "bf_training: TRIGGER_MUTE does not fit the mute count");
  end
  logic       searching;

  assign searching = state != IDLE && state != RETRY;

  // the training output crosses to the core, so it comes from a register
  // rather than from the state decode, which can glitch between states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_count <= 9'(TRIGGER_MUTE - 1);
      trigger_mute <= 1'b1;
      training <= 1'b0;
    end else begin
      if (trigger_trained && (searching || !trained)) mute_count <= 9'(TRIGGER_MUTE - 1);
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

  // sampling point, in the two cycles after the search
  logic       untrained_trigger, eye_failed, cut_above, cut_below;
  logic [6:0] centre, sample_tap, point_next;
  logic [7:0] eye_cap, full_eye, half_eye;
  logic [8:0] reach_above, high_end_next, eye_high_end;
  logic signed [8:0] reach_below, low_end_next, eye_low_end;
  logic [7:0] low_margin, high_margin;

  assign untrained_trigger = selected == 6'd32 && !trigger_trained;
  assign eye_failed = best_length < 8'(MIN_EYE);
  assign cut_above = best_to_end && !best_from_zero;
  assign cut_below = best_from_zero && !best_to_end;
  assign centre = best_start + 7'(best_length >> 1);

  assign eye_cap = selected == 6'd32 ? 8'(EYE_TAPS_MIN_TRIGGER) : 8'(EYE_TAPS_MIN_LANE);
  assign full_eye = 8'(BIT_TAPS_MIN - 1) - neighbour_length;

  assign half_eye = (expected_eye - 8'd1) >> 1;
  assign reach_above = 9'(best_start) + 9'(half_eye);
  assign reach_below = $signed(9'(best_length) - 9'd1) - $signed(9'(half_eye));

  always_comb begin
    point_next = centre;
    if (untrained_trigger) point_next = trigger_tap;
    else if (eye_failed) point_next = '0;
    else if (cut_above) begin
      if (reach_above > 9'd127) point_next = 7'd127;
      else if (reach_above[6:0] > centre) point_next = reach_above[6:0];
    end else if (cut_below) begin
      if (reach_below < 0) point_next = '0;
      else if (reach_below[6:0] < centre) point_next = reach_below[6:0];
    end
  end

  // ends of the eye that the margins count to, the cut end taken from the expected eye
  always_comb begin
    low_end_next = $signed(9'(best_start));
    high_end_next = 9'(best_start) + 9'(best_length) - 9'd1;
    if (cut_below && expected_eye > best_length)
      low_end_next = $signed(9'(best_length)) - $signed(9'(expected_eye));
    if (cut_above && 9'(best_start) + 9'(expected_eye) > 9'd128)
      high_end_next = 9'(best_start) + 9'(expected_eye) - 9'd1;
  end

  assign low_margin = 8'($signed({2'b00, sample_tap}) - eye_low_end);
  assign high_margin = 8'(eye_high_end - 9'(sample_tap));

  always_comb begin
    eye_found = '0;
    limit_found = 1'b0;
    if (!untrained_trigger) begin
      eye_found = best_length;
      limit_found = !eye_failed && best_from_zero != best_to_end;
    end
  end

  // results of each stream's last search, written as its delay is loaded. one register
  // block per stream keeps the write a clock enable rather than a mux on every bit.
  for (genvar i = 0; i < 33; i++) begin : result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_taps[i] <= '0;
        eye_widths[i] <= '0;
        eye_limits[i] <= 1'b0;
        low_estimated[i] <= 1'b0;
        high_estimated[i] <= 1'b0;
        low_margins[i] <= '0;
        high_margins[i] <= '0;
      end else if (state == CENTRE_LOAD && selected == 6'(i)) begin
        stream_taps[i] <= sample_tap;
        eye_widths[i] <= eye_found;
        eye_limits[i] <= limit_found;
        low_estimated[i] <= limit_found && best_from_zero;
        high_estimated[i] <= limit_found && best_to_end;
        low_margins[i] <= untrained_trigger || eye_failed ? 8'd0 : low_margin;
        high_margins[i] <= untrained_trigger || eye_failed ? 8'd0 : high_margin;
      end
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
      eye_limit <= 1'b0;
      fail_length <= '0;
      fail_from_zero <= 1'b0;
      neighbour_length <= '0;
      neighbour_truncated <= 1'b0;
      after_zero <= 1'b0;
      expected_eye <= '0;
      sample_tap <= '0;
      eye_low_end <= '0;
      eye_high_end <= '0;
      stop_count <= '0;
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
            stop_count <= '0;
            timer <= '0;
            eye_limit <= 1'b0;
          end
        end

        // fifo start, one time limit from the first lowering of run to the first write.
        // run stays low long enough for the writer to take it, so that the stopped
        // state seen afterwards is the writer's answer and not its state before.
        FIFO_STOP: begin
          timer <= timer + 21'd1;
          if (stop_count != 5'(FIFO_STOP_CYCLES - 1)) stop_count <= stop_count + 5'd1;
          if (timer == 21'(FIFO_START_LIMIT - 1)) begin
            state <= RETRY;
            timer <= '0;
            failed <= 1'b1;
            fail_stream <= 6'd63;
          end else if (stop_count == 5'(FIFO_STOP_CYCLES - 1) && fifo_stopped && right_good) begin
            state <= FIFO_START;
            fifo_run <= 1'b1;
          end
        end

        FIFO_START: begin
          timer <= timer + 21'd1;
          if (fifo_running) begin
            state <= PATTERN;
            timer <= '0;
          end else if (timer == 21'(FIFO_START_LIMIT - 1)) begin
            state <= RETRY;
            timer <= '0;
            failed <= 1'b1;
            fail_stream <= 6'd63;
          end else if (!right_good) begin
            state <= FIFO_STOP;
            fifo_run <= 1'b0;
            stop_count <= '0;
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
          fail_length <= '0;
          fail_from_zero <= 1'b1;
          neighbour_length <= '0;
          neighbour_truncated <= 1'b0;
          after_zero <= 1'b0;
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

        // the failing run beside the best run is kept for the rule: the one before it,
        // or for the run from tap 0 the one after it
        EYE_NEXT: begin
          if (!tap_error) begin
            run_length <= run_length + 8'd1;
            after_zero <= 1'b0;
            if (run_length + 8'd1 > best_length) begin
              best_length <= run_length + 8'd1;
              best_start <= tap - 7'(run_length);
              best_from_zero <= run_from_zero;
              best_to_end <= tap == 7'd127;
              neighbour_length <= fail_length;
              neighbour_truncated <= fail_from_zero;
            end
          end else begin
            run_length <= '0;
            run_from_zero <= 1'b0;
            fail_length <= fail_next;
            if (run_length != '0) fail_from_zero <= 1'b0;
            if (after_zero || (run_from_zero && run_length != '0)) begin
              after_zero <= 1'b1;
              neighbour_length <= fail_next;
              neighbour_truncated <= tap == 7'd127;
            end
          end
          if (tap == 7'd127) begin
            state <= EYE_RULE;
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

        EYE_RULE: begin
          expected_eye <= neighbour_truncated && full_eye > eye_cap ? eye_cap : full_eye;
          state <= EYE_POINT;
        end

        EYE_POINT: begin
          sample_tap <= point_next;
          eye_low_end <= low_end_next;
          eye_high_end <= high_end_next;
          state <= CENTRE_LOAD;
        end

        CENTRE_LOAD: begin
          delay_loadn[selected] <= 1'b0;
          timer <= '0;
          moves <= sample_tap;
          if (limit_found) eye_limit <= 1'b1;
          if (!untrained_trigger && eye_failed) begin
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
            state <= EYE_POINT;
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
            setting_index <= 6'd32;
            setting_value <= offset_setting[6:0];
            if (offset_setting < 8'(DELAY_MIN) || offset_setting > 8'(DELAY_MAX)) begin
              state <= RETRY;
              timer <= '0;
              failed <= 1'b1;
              fail_stream <= 6'd32;
            end else begin
              state <= FINISH;
              setting_write <= 1'b1;
            end
          end else if (timer == 21'd3) begin
            reference <= anchor;
            target <= history;
            steps <= '0;
            state <= PHASE_STEP;
          end
        end

        // a setting out of range fails the training and is not written
        PHASE_STEP: begin
          if (phase_found) begin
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
                setting_write <= 1'b1;
              end
            end else begin
              setting_value <= lane_setting[6:0];
              if (!lane_in_range) begin
                state <= RETRY;
                timer <= '0;
                failed <= 1'b1;
                fail_stream <= selected;
              end else begin
                setting_write <= 1'b1;
                if (selected == 6'd31 && !trigger_trained) begin
                  selected <= 6'd32;
                  state <= PHASE_SELECT;
                end else begin
                  selected <= selected + 6'd1;
                  timer <= '0;
                  state <= PHASE_SELECT;
                end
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
