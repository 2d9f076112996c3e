module bf_tracker #(
  parameter logic [47:0] HELD_RULE = "ZERO"
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [14:0] step,

  input  logic        preload,
  input  logic [13:0] preload_pointer,
  input  logic        preload_parity,
  input  logic [17:0] preload_offset,
  input  logic signed [19:0] preload_g,
  input  logic signed [13:0] preload_k,
  input  logic        emission_parity,

  input  logic        start,

  input  logic        stop,
  input  logic        du,
  input  logic        jump,
  input  logic [bf_pkg::JUMP_W_BITS-1:0] jump_width,
  input  logic        bank,

  input  logic        fill,
  input  logic        fill_half,
  input  logic        fill_shadow,
  input  logic [9:0]  fill_word,
  input  logic [17:0] fill_data,

  output logic        open,
  output logic [13:0] position,
  output logic        current_valid,
  output logic        next_valid,

  output logic        x_nonzero,
  output logic        x_positive
);

  localparam bit REPEAT = (HELD_RULE == 48'("REPEAT"));

  logic gclk, gen;

  logic signed [19:0] g;
  logic [17:0] offset;
  logic [17:0] d;
  logic signed [13:0] k;
  logic [13:0] pointer;
  logic        parity;
  logic        running;
  logic        advanced;
  logic [16:0] slot [0:3];
  logic [1:0]  slot_valid;
  logic        shadow_last;
  logic        shadow_before;

  // gate open from preload to stop
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      open <= 1'b0;
    else if (preload)
      open <= 1'b1;
    else if (stop)
      open <= 1'b0;

  bf_clock_gate gate (
    .clk(clk),
    .enable(preload | open),
    .test_enable(1'b0),
    .gclk(gclk),
    .gen(gen)
  );

  // D grows by 8 in every step, so it is formed from 8n and an offset loaded at
  // preload (D0 - 8 n0 + 8), one step ahead. This saves its load multiplexer and
  // keeps the offset bus out of the loop. The low three bits never change.
  always_ff @(posedge gclk)
    if (gen)
      d[17:3] <= step + offset[17:3];

  assign d[2:0] = offset[2:0];

  // recurrence
  // G and K take their start values at preload and hold them until the start step,
  // so the adders see the registers alone.
  logic               run;
  logic signed [20:0] s1, s2;
  logic               dv;

  assign run = (running | start) & ~stop;

  assign s1 = 21'(g) + 21'($signed({1'b0, d}));
  assign s2 = 21'(g) + 21'(k);
  assign dv = ~s1[20];

  // pointer step, with the jump on the same carry chain
  logic        step_pointer;
  logic        word_done;
  logic [14:0] pointer_sum;
  logic [13:0] pointer_next;

  assign step_pointer = run & ((du & dv) | ((du ^ dv) & ~parity));
  assign word_done = step_pointer & (pointer[3:0] == 4'hf);
  assign pointer_sum = {pointer, 1'b1} + 15'({jump_width, step_pointer});
  assign pointer_next = pointer_sum[14:1];

  always_ff @(posedge gclk)
    if (gen) begin
      if (preload) begin
        g <= preload_g;
        k <= preload_k;
      end else if (run) begin
        g <= dv ? s2[19:0] : s1[19:0];
        k <= k + {10'd0, ~dv, 3'd0};
      end
      if (preload) begin
        pointer <= preload_pointer;
        parity <= preload_parity;
        offset <= preload_offset;
      end else if (run) begin
        pointer <= pointer_next;
        parity <= parity ^ (du ^ dv);
      end
    end

  // window RAM, two words in each half, the bank bit selects the half being read
  // The tag is checked as the word arrives and only the result is kept beside the
  // data. Every running tracker belongs to the emission of its loader, so the
  // loader's parity serves for the check.
  logic [9:0] word;
  logic       current;
  logic       fill_stale;
  logic       fill_primary;
  logic       fill_write;
  logic       fill_in_window;

  assign position = pointer;
  assign word = pointer[13:4];
  assign current = pointer[4];
  assign current_valid = slot_valid[current];
  assign next_valid = slot_valid[~current];

  // a word that was fetched as current and left behind by a crossing must not become the next word
  assign fill_stale = (fill_word[1:0] == pointer[5:4] - 2'd1);
  assign fill_primary = fill & !fill_shadow & !fill_stale;
  assign fill_write = fill & (fill_shadow | !fill_stale);
  assign fill_in_window = fill_data[17:16] == {1'b1, emission_parity};

  always_ff @(posedge gclk)
    if (gen && fill_write)
      slot[{fill_half, fill_word[0]}] <= {fill_in_window, fill_data[15:0]};

  // The second half gets the words at P + w_j + 16 and then at P + w_j. The pointer
  // lands in one of them, and the other is its next word only if the two differ
  // and the pointer lands in the second.
  logic landing;

  assign landing = pointer_next[4];

  always_ff @(posedge gclk)
    if (gen && fill && fill_shadow) begin
      shadow_last <= fill_word[0];
      shadow_before <= shadow_last;
    end

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      slot_valid <= 2'b00;
    else if (gen) begin
      if (preload)
        slot_valid <= 2'b00;
      else if (run && jump) begin
        slot_valid[landing] <= 1'b1;
        slot_valid[~landing] <= shadow_before != shadow_last && landing == shadow_last;
      end else begin
        if (fill_primary)
          slot_valid[fill_word[0]] <= 1'b1;
        if (word_done)
          slot_valid[current] <= 1'b0;
      end
    end

  // control
  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      advanced <= 1'b0;
    end else if (gen) begin
      running <= run & ~preload;
      advanced <= step_pointer;
    end

  // output of step n
  logic [16:0] current_bits;
  logic        in_window;
  logic        take;

  assign current_bits = slot[{bank, current}];
  assign in_window = current_valid & current_bits[16];
  assign take = run & in_window & (REPEAT | advanced | start);

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      x_nonzero <= 1'b0;
      x_positive <= 1'b0;
    end else if (gen) begin
      x_nonzero <= take;
      x_positive <= take & current_bits[{1'b0, pointer[3:0]}];
    end

`ifndef SYNTHESIS
  int errors;

  initial errors = 0;

  logic [13:0] last_pointer;
  logic        last_run;
  logic [bf_pkg::JUMP_W_BITS-1:0] last_width;
  logic [9:0]  slot_word [0:3];

  always @(posedge clk)
    if (gen && fill_write)
      slot_word[{fill_half, fill_word[0]}] <= fill_word;

  always @(posedge clk) begin
    if (run && !current_valid) begin
      errors <= errors + 1;
      $error("%m: running tracker reads word %0d, which is not in its window", word);
    end else if (run && slot_word[{bank, current}] != word) begin
      errors <= errors + 1;
      $error("%m: running tracker reads word %0d from an entry that holds word %0d", word,
             slot_word[{bank, current}]);
    end
    if (run && next_valid && slot_word[{bank, ~current}] != word + 10'd1) begin
      errors <= errors + 1;
      $error("%m: next word of %0d is marked valid and holds word %0d", word, slot_word[{bank, ~current}]);
    end
    if (last_run && pointer != last_pointer + 14'(last_width)
        && pointer != last_pointer + 14'(last_width) + 14'd1) begin
      errors <= errors + 1;
      $error("%m: pointer moved from %0d to %0d", last_pointer, pointer);
    end
    if (start && jump) begin
      errors <= errors + 1;
      $error("%m: tracker starts in the step of its beam's jump");
    end
    last_pointer <= pointer;
    last_run <= open & ~preload;
    last_width <= (run & jump) ? jump_width : '0;
  end

  initial
    if (HELD_RULE != 48'("ZERO") && HELD_RULE != 48'("REPEAT"))
      $fatal(1, "%m: HELD_RULE must be ZERO or REPEAT");
`endif

endmodule
