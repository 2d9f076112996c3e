module bf_clock_monitor #(
  parameter int STABLE_CYCLES = 65536
) (
  input  logic clk,
  input  logic rst_n,
  input  logic word_clock,

  output logic eclk_stop,
  output logic cdiv_reset,
  output logic clock_lost,
  output logic clock_good,
  output logic startup_toggle
);

  // the stable count starts high enough for its top bit to set on the last good cycle,
  // which avoids a wide compare
  localparam int STABLE_WIDTH = $clog2(STABLE_CYCLES) + 1;
  localparam logic [STABLE_WIDTH-1:0] STABLE_START =
    STABLE_WIDTH'((2 ** (STABLE_WIDTH - 1)) - (STABLE_CYCLES - 1));

  // one flag per state, so that each decision reads single registers. A decoded
  // state put five LUT levels on the 200 MHz paths.
  logic in_lost, in_stop, in_divider_reset, in_release, in_masked, in_good;
  logic watching;

  assign watching = in_lost || in_good;

  // local reset stage
  // The reset synchronizer can be placed far from the monitor, which put its
  // route and the reset fan-out into one 5 ns path. This stage splits the two,
  // and it is cleared by the synchronizer's output, so reset still asserts at once.
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) local_rst_n <= 1'b0;
    else        local_rst_n <= 1'b1;

  // word clock sampled as data
  (* async_reg = "true" *) logic [1:0] sample;
  logic previous;
  logic edge_seen;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      sample <= '0;
      previous <= 1'b0;
    end else begin
      sample <= {sample[0], word_clock};
      previous <= sample[1];
    end
  end

  assign edge_seen = sample[1] && !previous;

  // timestamps keep 8 bits, enough for the 63 to 65 cycle span, and the
  // period is taken from the count of cycles since the last edge
  logic [7:0] now;
  logic [7:0] now_minus_span;
  logic [7:0] stamps [16];
  logic [3:0] stamp_index;
  logic [7:0] oldest;
  logic [4:0] edges;
  logic [6:0] quiet;
  logic       quiet_full;

  // oldest is read every cycle, and edges are at least two cycles apart, so it
  // holds the stamp from sixteen edges back whenever an edge is seen
  always_ff @(posedge clk) begin
    if (edge_seen) stamps[stamp_index] <= now;
    oldest <= stamps[stamp_index];
  end

  // word count on the word clock
  // no reset, so that no reset release can hold the count while it is checked; only
  // its step from one sampled edge to the next is used, so the start value is free
  // verilator lint_off PROCASSINIT
  logic [3:0] word_total = '0;
  logic [3:0] word_count = '0;
  // verilator lint_on PROCASSINIT
  logic [3:0] next_total;
  logic [3:0] count_synced;

  assign next_total = word_total + 4'd1;

  always_ff @(posedge word_clock) begin
    word_total <= next_total;
    word_count <= next_total ^ (next_total >> 1);
  end

  bf_sync #(.WIDTH(4)) count_sync (.clk(clk), .rst_n(local_rst_n), .d(word_count), .q(count_synced));

  // edge checks, three stages
  logic       period_armed, span_armed;
  logic [6:0] gap;
  logic [7:0] span_excess;
  logic       period_bad, span_bad, failure;

  // count check, five stages
  logic [2:0] count_due, count_armed;
  logic [3:0] count_decoded, count_expected;
  logic       count_bad;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      period_armed <= 1'b0;
      span_armed <= 1'b0;
      gap <= '0;
      span_excess <= '0;
      period_bad <= 1'b0;
      span_bad <= 1'b0;
      failure <= 1'b0;
    end else begin
      // the state at the edge arms each check, so results of masked edges
      // still in the pipeline when the mask lifts are dropped
      period_armed <= edge_seen && watching && edges != '0;
      span_armed <= edge_seen && watching && edges[4];
      if (edge_seen) begin
        gap <= quiet;
        span_excess <= now_minus_span - oldest;
      end

      // the windows are spelled out in bits because yosys maps range compares onto carry chains
      period_bad <= period_armed &&
        !(gap[6:3] == '0 && (gap[2:0] == 3'd2 || gap[2:0] == 3'd3 || gap[2:0] == 3'd4));
      span_bad <= span_armed && (span_excess[7:2] != '0 || span_excess[1:0] == 2'b11);

      failure <= period_bad || span_bad || count_bad || (watching && quiet[6:3] != '0);
    end
  end

  // the count is taken as it stood at the synchronizer input two cycles after the
  // sampling flop took the edge, when this edge's count has settled and the next
  // one cannot have arrived
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      count_due <= '0;
      count_armed <= '0;
      count_decoded <= '0;
      count_expected <= '0;
      count_bad <= 1'b0;
    end else begin
      count_due <= {count_due[1:0], edge_seen};
      count_armed <= {count_armed[1:0], edge_seen && watching && edges != '0};
      count_decoded <= count_synced ^ (count_synced >> 1) ^ (count_synced >> 2) ^ (count_synced >> 3);

      // masked edges re-base the expected count too
      if (count_due[2]) count_expected <= count_decoded + 4'd1;
      count_bad <= count_armed[2] && count_decoded != count_expected;
    end
  end

  // start-up sequence and mask
  logic [STABLE_WIDTH-1:0] stable;
  logic [2:0] phase_cycles;
  logic       phase_end;
  logic [5:0] mask_step;
  logic       mask_end;

  // the stop, divider reset and release phases last 8 cycles each on one counter,
  // which wraps from one phase into the next
  assign phase_end = phase_cycles == 3'd7;

  // the mask counts down from two below its 32 edges and ends on the borrow
  assign mask_end = mask_step[5];

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      now <= '0;
      now_minus_span <= 8'(-63);
      stamp_index <= '0;
      edges <= '0;
      quiet <= '0;
      quiet_full <= 1'b0;
      in_lost <= 1'b1;
      in_stop <= 1'b0;
      in_divider_reset <= 1'b0;
      in_release <= 1'b0;
      in_masked <= 1'b0;
      in_good <= 1'b0;
      stable <= STABLE_START;
      phase_cycles <= '0;
      mask_step <= '0;
      eclk_stop <= 1'b0;
      cdiv_reset <= 1'b0;
      clock_lost <= 1'b1;
      clock_good <= 1'b0;
      startup_toggle <= 1'b0;
    end else begin
      now <= now + 8'd1;
      now_minus_span <= now_minus_span + 8'd1;

      if (edge_seen) begin
        stamp_index <= stamp_index + 4'd1;
        if (!edges[4]) edges <= edges + 5'd1;
      end

      // quiet is held at zero while the edge clock is stopped, so the
      // return is timed from the release
      if (edge_seen || eclk_stop) quiet <= '0;
      else if (!quiet_full) quiet <= quiet + 7'd1;
      quiet_full <= !edge_seen && !eclk_stop && quiet[6:1] == '1;

      if (!in_lost || failure) stable <= STABLE_START;
      else stable <= stable + 1'b1;

      if (in_stop || in_divider_reset || in_release) phase_cycles <= phase_cycles + 3'd1;
      else phase_cycles <= '0;

      if (in_masked && edge_seen) mask_step <= mask_step - 6'd1;

      // lost
      if (in_lost && failure) edges <= '0;
      if (in_lost && !failure && stable[STABLE_WIDTH-1]) begin
        in_lost <= 1'b0;
        in_stop <= 1'b1;
        eclk_stop <= 1'b1;
        startup_toggle <= !startup_toggle;
      end

      // start-up sequence
      if (in_stop && phase_end) begin
        in_stop <= 1'b0;
        in_divider_reset <= 1'b1;
        cdiv_reset <= 1'b1;
      end
      if (in_divider_reset && phase_end) begin
        in_divider_reset <= 1'b0;
        in_release <= 1'b1;
        cdiv_reset <= 1'b0;
      end
      if (in_release && phase_end) begin
        in_release <= 1'b0;
        in_masked <= 1'b1;
        mask_step <= 6'd30;
        eclk_stop <= 1'b0;
      end

      // masked, and the clock has to come back within 127 cycles of the release
      if (in_masked && edge_seen && mask_end) begin
        in_masked <= 1'b0;
        in_good <= 1'b1;
        clock_lost <= 1'b0;
        clock_good <= 1'b1;
        edges <= 5'd1;
      end
      if (in_masked && !edge_seen && quiet_full) begin
        in_masked <= 1'b0;
        in_lost <= 1'b1;
        edges <= '0;
      end

      // good
      if (in_good && failure) begin
        in_good <= 1'b0;
        in_lost <= 1'b1;
        edges <= '0;
        clock_lost <= 1'b1;
        clock_good <= 1'b0;
      end
    end
  end

endmodule
