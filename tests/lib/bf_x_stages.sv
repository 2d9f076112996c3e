`timescale 1ns / 1ps

module bf_x_stages (
  input  logic              clk,
  input  logic [31:0]       cycle,
  output logic [127:0]      x_nonzero,
  output logic [127:0]      x_positive,
  output logic              covered,
  output logic              conflict,
  output logic              dec_restart,
  output bf_pkg::emission_t dec_emission,
  output logic [3:0]        transmit_du
);

  import bf_tb_pkg::*;

  localparam int X_WORDS = 3 << 17;
  localparam int RESTART_STEP = bf_tb_pkg::IMAGE_LAG + 2;

  logic [127:0] x_words [X_WORDS];
  int           x_offset [MAX_EMISSIONS];

  function automatic int step_count(int e);
    return bf_tb_pkg::IMAGE_LAG + window_bits(e) + 16;
  endfunction

  initial begin
    int offset;

    load_plan();
    offset = 0;
    for (int e = 0; e < emission_count; e++) begin
      x_offset[e] = offset;
      if (offset + 3 * step_count(e) > X_WORDS) $fatal(1, "x stage memory too small for the plan");
      $readmemh(x_file[e], x_words, offset, offset + 3 * step_count(e) - 1);
      offset += 3 * step_count(e);
    end
  end

  // x and du of step n are presented in cycle marker + n + 2
  always @(posedge clk) begin
    int step, index;
    logic [127:0] nonzero, positive;

    #2;
    x_nonzero = '0;
    x_positive = '0;
    transmit_du = '0;
    covered = 1'b0;
    conflict = 1'b0;
    dec_restart = 1'b0;
    for (int e = 0; e < emission_count; e++) begin
      step = int'(cycle) - marker_cycle[e] - 2;
      if (step >= 0 && step < step_count(e)) begin
        index = x_offset[e] + 3 * step;
        nonzero = x_words[index];
        positive = x_words[index + 1] & nonzero;
        if (covered && (nonzero & x_nonzero) != '0) conflict = 1'b1;
        x_nonzero = x_nonzero | nonzero;
        x_positive = x_positive | positive;
        transmit_du = transmit_du | x_words[index + 2][3:0];
        covered = 1'b1;
      end
      if (int'(cycle) == marker_cycle[e] + RESTART_STEP) begin
        dec_restart = 1'b1;
        dec_emission = plan_emission(e);
      end
    end
    if (!dec_restart) dec_emission = ~dec_emission;
  end

endmodule
