module bf_track_array #(
  parameter logic [47:0] HELD_RULE = "ZERO"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] in_bits,
  input  logic in_marker,
  input  bf_pkg::emission_t in_emission,
  input  bf_pkg::bank_write_t bank_write,
  output logic [127:0] x_nonzero,
  output logic [127:0] x_positive,
  output logic dec_restart,
  output bf_pkg::emission_t dec_emission,
  output logic [3:0] transmit_du
);

  import bf_pkg::*;

  // The next emission takes the loaders at its step 1,521. The one before stops at
  // the latest in that cycle, and the first preload is at step 1,524.
  localparam int HANDOVER_AGE = IMAGE_LAG - PRELOAD_LEAD - 3;
  localparam int CYCLE_BITS = 11;
  localparam int OFFSET_BITS = 13;

  // counts that the lag feeds
  if (HANDOVER_AGE >= 2 ** CYCLE_BITS) begin : handover_fits
    $fatal(1, "bf_track_array: the handover age IMAGE_LAG - 15 does not fit the cycle count");
  end
  if (IMAGE_LAG + 16 * WINDOW_MAX >= 2 ** STEP_BITS) begin : stop_fits
    $fatal(1, "bf_track_array: the stop step IMAGE_LAG + 16 WINDOW_MAX does not fit the step count");
  end
  if ((2 ** JUMP_W_BITS - 1) + 16 >= 2 ** OFFSET_BITS) begin : offset_fits
    $fatal(1, "bf_track_array: w_j + 16 does not fit the read port offset");
  end

  // free-running cycle count, low bits select the read slot
  logic [CYCLE_BITS-1:0] cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cycle <= '0;
    else
      cycle <= cycle + 1'b1;

  // write sequencer shared by the 32 packers
  logic [3:0]  position;
  logic        word_start;
  logic [9:0]  write_address;
  logic [1:0]  word_tag;
  logic [10:0] words_left;

  assign word_start = in_marker || position == 4'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= '0;
      write_address <= '0;
      word_tag <= 2'b00;
      words_left <= '0;
    end else begin
      position <= word_start ? 4'd1 : position + 4'd1;
      write_address <= write_address + 10'(word_start);
      if (in_marker) begin
        word_tag <= {1'b1, in_emission.parity};
        words_left <= in_emission.window - 11'd1;
      end else if (word_start) begin
        if (words_left == '0)
          word_tag <= 2'b00;
        words_left <= (words_left == '0) ? '0 : words_left - 11'd1;
      end
    end

  // emissions between marker and handover
  // Markers can come every 32 cycles, so up to 16 emissions wait for their loaders.
  typedef struct packed {
    emission_t             emission;
    logic [9:0]            marker_word;
    logic [CYCLE_BITS-1:0] stamp;
  } context_t;

  context_t   queue [0:15];
  logic [4:0] queue_write;
  logic [4:0] queue_read;
  context_t   head;
  logic       handover;

  always_ff @(posedge clk)
    if (in_marker)
      queue[queue_write[3:0]] <= {in_emission, write_address + 10'd1, cycle};

  assign head = queue[queue_read[3:0]];
  assign handover = (queue_write != queue_read) && CYCLE_BITS'(cycle - head.stamp) == CYCLE_BITS'(HANDOVER_AGE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_write <= queue_write + 5'(in_marker);
      queue_read <= queue_read + 5'(handover);
    end

  // emission at the trackers, step n runs in cycle marker + n + 1
  logic        active;
  logic [14:0] step;
  logic [14:0] stop_step;
  emission_t   active_emission;
  logic [9:0]  active_marker_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      stop_step <= '0;
      active_emission <= '0;
      active_marker_word <= '0;
    end else if (handover) begin
      active <= 1'b1;
      step <= 15'(HANDOVER_AGE);
      stop_step <= 15'(IMAGE_LAG) + {head.emission.window, 4'd0};
      active_emission <= head.emission;
      active_marker_word <= head.marker_word;
    end else if (active) begin
      active <= step != stop_step;
      step <= step + 15'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec_restart <= 1'b0;
      dec_emission <= '0;
    end else begin
      dec_restart <= active && step == 15'(IMAGE_LAG);
      if (active && step == 15'(IMAGE_LAG))
        dec_emission <= active_emission;
    end

  // loaders and transmit terms
  logic [31:0] preload [0:3];
  logic [13:0] preload_pointer [0:3];
  logic [3:0]  preload_parity;
  logic [17:0] preload_offset [0:3];
  logic [19:0] preload_g [0:3];
  logic [13:0] preload_k [0:3];
  logic [3:0]  emission_parity;
  logic [31:0] start [0:3];
  logic [3:0]  stop;
  logic [3:0]  du;
  logic [3:0]  jump;
  logic [JUMP_W_BITS-1:0] jump_width [0:3];
  logic [3:0]  bank;
  logic [3:0]  shadow_first;
  logic [3:0]  shadow_second;
  logic [3:0]  hold_slot;
  logic [OFFSET_BITS-1:0] beam_offset [0:3];
  logic [3:0]  early_start;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    transmit_t transmit;

    bf_loader #(.BEAM(b)) loader (
      .clk(clk),
      .rst_n(rst_n),
      .bank_write(bank_write),
      .handover(handover),
      .handover_bank(head.emission.buffer),
      .handover_parity(head.emission.parity),
      .marker_word(active_marker_word),
      .active(active),
      .step(step),
      .stop_step(stop_step),
      .preload(preload[b]),
      .preload_pointer(preload_pointer[b]),
      .preload_parity(preload_parity[b]),
      .preload_offset(preload_offset[b]),
      .preload_g(preload_g[b]),
      .preload_k(preload_k[b]),
      .emission_parity(emission_parity[b]),
      .start(start[b]),
      .stop(stop[b]),
      .transmit(transmit)
    );

    bf_tx_term #(.BEAM(b)) tx_term (
      .clk(clk),
      .rst_n(rst_n),
      .handover(handover),
      .active(active),
      .step(step),
      .slot(cycle[1:0]),
      .settings(transmit),
      .du(du[b]),
      .jump(jump[b]),
      .jump_width(jump_width[b]),
      .bank(bank[b]),
      .shadow_first(shadow_first[b]),
      .shadow_second(shadow_second[b]),
      .hold_slot(hold_slot[b])
    );

    assign beam_offset[b] = shadow_first[b] ? OFFSET_BITS'(transmit.jump_width) + OFFSET_BITS'(16)
                            : shadow_second[b] ? OFFSET_BITS'(transmit.jump_width) : '0;

    // the second window is filled only for trackers that have run since n_j - 16
    assign early_start[b] = active && transmit.model == TX_FRONT && start[b] != '0
                            && step + 15'd15 >= transmit.jump_step && step <= transmit.jump_step + 15'd12;
  end

  // each beam's du of step n, beside the tracker outputs of that step
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) transmit_du <= '0;
    else        transmit_du <= du;

  // second-window slot of the beam in this cycle, shared by the 32 read ports
  logic        slot_shadow;
  logic        slot_hold;
  logic [OFFSET_BITS-1:0] slot_offset;
  logic        fill_half;
  logic        fill_shadow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_shadow <= 1'b0;
      slot_hold <= 1'b0;
      slot_offset <= '0;
      fill_half <= 1'b0;
      fill_shadow <= 1'b0;
    end else begin
      slot_shadow <= |(shadow_first | shadow_second);
      slot_hold <= |hold_slot;
      slot_offset <= beam_offset[0] | beam_offset[1] | beam_offset[2] | beam_offset[3];
      fill_half <= bank[cycle[1:0]] ^ slot_shadow;
      fill_shadow <= slot_shadow;
    end

  // delay lines and trackers
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [3:0]  open;
    logic [55:0] pointers;
    logic [3:0]  current_valid;
    logic [3:0]  next_valid;
    logic [3:0]  fill;
    logic [9:0]  fill_word;
    logic [17:0] fill_data;

    bf_delay_line delay_line (
      .clk(clk),
      .rst_n(rst_n),
      .in_bit(in_bits[c]),
      .write_enable(word_start),
      .write_address(write_address),
      .write_tag(word_tag),
      .slot(cycle[1:0]),
      .open(open),
      .pointer(pointers),
      .current_valid(current_valid),
      .next_valid(next_valid),
      .shadow(slot_shadow),
      .hold(slot_hold),
      .shadow_offset(slot_offset),
      .fill(fill),
      .fill_word(fill_word),
      .fill_data(fill_data)
    );

    for (genvar b = 0; b < BEAMS; b++) begin : beam
      bf_tracker #(.HELD_RULE(HELD_RULE)) tracker (
        .clk(clk),
        .rst_n(rst_n),
        .step(step),
        .preload(preload[b][c]),
        .preload_pointer(preload_pointer[b]),
        .preload_parity(preload_parity[b]),
        .preload_offset(preload_offset[b]),
        .preload_g(preload_g[b]),
        .preload_k(preload_k[b]),
        .emission_parity(emission_parity[b]),
        .start(start[b][c]),
        .stop(stop[b]),
        .du(du[b]),
        .jump(jump[b]),
        .jump_width(jump_width[b]),
        .bank(bank[b]),
        .fill(fill[b]),
        .fill_half(fill_half),
        .fill_shadow(fill_shadow),
        .fill_word(fill_word),
        .fill_data(fill_data),
        .open(open[b]),
        .position(pointers[14*b +: 14]),
        .current_valid(current_valid[b]),
        .next_valid(next_valid[b]),
        .x_nonzero(x_nonzero[32*b + c]),
        .x_positive(x_positive[32*b + c])
      );
    end
  end

`ifndef SYNTHESIS
  int errors;

  initial errors = 0;

  always @(posedge clk) begin
    if (in_marker && queue_write - queue_read == 5'd16) begin
      errors <= errors + 1;
      $error("%m: marker with 16 emissions still waiting for their loaders");
    end
    if (handover && active && step != stop_step) begin
      errors <= errors + 1;
      $error("%m: next emission reaches the loaders at step %0d of the previous one", step);
    end
    if (early_start != '0) begin
      errors <= errors + 1;
      $error("%m: beams %b start a tracker at step %0d, within n_j - 15 to n_j + 12 of their jump",
             early_start, step);
    end
  end
`endif

endmodule
