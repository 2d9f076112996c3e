`timescale 1ns / 1ps

module tb_tracker;

`ifdef HELD_REPEAT
  localparam logic [47:0] RULE = "REPEAT";
  localparam int RULE_SHIFT = 3;
`else
  localparam logic [47:0] RULE = "ZERO";
  localparam int RULE_SHIFT = 1;
`endif

  localparam int CASES = 6;
  localparam int LEAD = bf_pkg::PRELOAD_LEAD;
  localparam int STEP = bf_pkg::STEP_BITS;
  localparam int POINTER = bf_pkg::P_BITS;
  localparam int RING_WORDS = 2 ** (POINTER - 4);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [STEP-1:0] step = '0;
  logic        preload = 1'b0;
  logic [POINTER-1:0] preload_pointer = '0;
  logic        preload_parity = 1'b0;
  logic [bf_pkg::D_BITS-1:0] preload_offset = '0;
  logic signed [bf_pkg::G_BITS-1:0] preload_g = '0;
  logic signed [bf_pkg::K_BITS-1:0] preload_k = '0;
  logic        emission_parity = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic        du = 1'b0;
  logic        jump = 1'b0;
  logic [bf_pkg::JUMP_W_BITS-1:0] jump_width = '0;
  logic        bank = 1'b0;
  logic        fill = 1'b0;
  logic        fill_half = 1'b0;
  logic        fill_shadow = 1'b0;
  logic [POINTER-5:0] fill_word = '0;
  logic [17:0] fill_data = '0;
  logic        open;
  logic [POINTER-1:0] position;
  logic [POINTER-5:0] word;
  logic        current_valid;
  logic        next_valid;
  logic        x_nonzero;
  logic        x_positive;

  bf_tracker #(.HELD_RULE(RULE)) dut (.*);

  assign word = position[POINTER-1:4];

  // case file: header, the ring words, one code per step
  logic [31:0] data [0:4095];
  logic [17:0] ring [0:RING_WORDS-1];
  int          slot_phase;
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // read port of one beam
  always @(posedge clk) begin
    fill <= 1'b0;
    if (open && !(current_valid && next_valid) && (cycle % 4) == slot_phase) begin
      fill <= 1'b1;
      fill_word <= word + (POINTER-4)'(current_valid);
      fill_data <= ring[word + (POINTER-4)'(current_valid)];
    end
  end

  task automatic read_hex(input string name);
    int    fd, count;
    string comment;
    logic [31:0] value;

    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    void'($fgets(comment, fd));
    count = 0;
    while (count < 4096 && $fscanf(fd, "%h", value) == 1) begin
      data[count] = value;
      count++;
    end
    $fclose(fd);
  endtask

  task automatic run_case(input string name);
    int steps, n0, first, last;
    logic [31:0] code;
    logic expect_nonzero, expect_positive;

    read_hex(name);
    steps = data[0];
    n0 = data[1];
    for (int i = 0; i < RING_WORDS; i++)
      ring[i] = data[8 + i][17:0];

    first = n0 - LEAD - 2;
    last = n0 + steps + 2;
    for (int n = first; n <= last; n++) begin
      step <= STEP'(n);
      preload <= (n == n0 - LEAD);
      preload_pointer <= data[2][POINTER-1:0];
      preload_parity <= data[3][0];
      emission_parity <= data[7][0];
      start <= (n == n0);
      preload_g <= data[4][bf_pkg::G_BITS-1:0];
      preload_offset <= data[5] - n0 * 8 + 8;
      preload_k <= data[6][bf_pkg::K_BITS-1:0];
      stop <= (n == n0 + steps);
      du <= (n >= n0 && n < n0 + steps) ? data[8 + RING_WORDS + n - n0][0] : 1'b0;
      @(posedge clk);
      #1;
      // x of step n is on the outputs now
      if (n >= n0 && n < n0 + steps) begin
        code = data[8 + RING_WORDS + n - n0];
        expect_nonzero = code[RULE_SHIFT];
        expect_positive = code[RULE_SHIFT + 1];
      end else begin
        expect_nonzero = 1'b0;
        expect_positive = 1'b0;
      end
      begin
        checked++;
        if (x_nonzero !== expect_nonzero || x_positive !== expect_positive) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH %s step %0d: x_nonzero %b x_positive %b, expected %b %b",
                     name, n, x_nonzero, x_positive, expect_nonzero, expect_positive);
        end
      end
    end
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/track_smoke";
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < CASES; i++) begin
      slot_phase = i % 4;
      run_case($sformatf("%s/tracker_%0d.hex", folder, i));
      repeat (5) @(posedge clk);
    end
    errors += dut.errors;
    if (checked == 0)
      errors++;
    if (errors == 0)
      $display("PASS tb_tracker %s: %0d steps checked", RULE, checked);
    else
      $display("FAIL tb_tracker %s: %0d errors in %0d steps", RULE, errors, checked);
    $finish;
  end

endmodule
