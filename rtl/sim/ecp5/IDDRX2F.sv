// Lattice Diamond ECP5U simulation library, IDDRX2F cell (bit order, slip and latency), read for behaviour only
`timescale 1ns / 1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q0,
    output logic Q1,
    output logic Q2,
    output logic Q3
);

  // Q0 holds the earliest bit. the word presented at SCLK rising edge T was
  // sampled at ECLK edges T-4.0 (Q0, rising), T-3.5, T-3.0 and T-2.5 (Q3,
  // falling), in ECLK periods. each ALIGNWD pulse moves the window one bit
  // later, and four pulses return it to the start.

  // failing window, off while failing_width is 0. every transition of D
  // draws a window that opens up to failing_jitter after it and closes up to
  // failing_jitter before the transition time plus failing_width. an edge
  // inside the window samples a level drawn with the window, an edge before
  // it the level that D had before the transition. the window follows the
  // transition so that the model stays causal, which only moves the eye by a
  // fixed skew. it is judged at the sampling edge, so it adds no events.
  realtime failing_width = 0.0;
  realtime failing_jitter = 0.020;
  int unsigned random_state = 32'h2545_f491;

  realtime transition_time = 0.0;
  int window_open = 0;
  int window_close = 0;
  logic level_before = 1'b0;
  logic level_now = 1'b0;
  logic window_level = 1'b0;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    real value;
    if ($value$plusargs("failing_width=%f", value)) failing_width = value;
    if ($value$plusargs("failing_jitter=%f", value)) failing_jitter = value;
  end

  always @(D) begin
    if (failing_width > 0.0) begin
      int jitter_ps;
      jitter_ps = int'(failing_jitter * 1000.0);
      transition_time = $realtime;
      level_before = level_now;
      window_open = int'(draw() % (jitter_ps + 1));
      window_close = int'(failing_width * 1000.0) - int'(draw() % (jitter_ps + 1));
      window_level = draw() % 2 == 1;
    end
    level_now = D;
  end

  // every sampling edge after a transition of its bit records its phase
  // after that transition, for a testbench to read and clear. times are
  // compared in whole ps so that the window edges are exact.
  realtime last_sample = 0.0;
  longint phase_min = 64'd1 << 40;
  longint phase_max = 0;
  longint phases = 0;

  function automatic logic sample();
    realtime now;
    longint since;
    if (failing_width <= 0.0) return D;
    now = $realtime;
    since = longint'((now - transition_time) * 1000.0);
    if (transition_time > last_sample) begin
      if (since < phase_min) phase_min = since;
      if (since > phase_max) phase_max = since;
      phases++;
    end
    last_sample = now;
    if (since < longint'(window_open)) return level_before;
    if (since < longint'(window_close)) return window_level;
    return D;
  endfunction

  // registers start cleared, as after the global reset at configuration
  logic [2:0] rise_bits = '0;
  logic [2:0] fall_bits = '0;
  logic sclk_high = 1'b0;
  logic [1:0] slip = '0;
  logic [2:0] align_sync = '0;
  logic [3:0] word = '0;

  initial {Q3, Q2, Q1, Q0} = '0;

  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      fall_bits <= '0;
      sclk_high <= 1'b0;
    end else begin
      fall_bits <= {fall_bits[1:0], sample()};
      sclk_high <= SCLK;
    end
  end

  // the word is handed over at the rising ECLK edge at which SCLK falls,
  // found from SCLK sampled on the falling edge before it. the model thus
  // follows SCLK itself, and an error in the start-up sequence is not seen.
  always @(posedge ECLK or posedge RST) begin
    logic [6:0] stream;
    logic newest;
    if (RST) begin
      rise_bits <= '0;
      align_sync <= '0;
      slip <= '0;
      word <= '0;
    end else begin
      newest = sample();
      rise_bits <= {rise_bits[1:0], newest};
      align_sync <= {align_sync[1:0], ALIGNWD};
      if (align_sync[1] & ~align_sync[2]) slip <= slip + 2'd1;
      if (sclk_high) begin
        stream = {newest, fall_bits[0], rise_bits[0], fall_bits[1], rise_bits[1], fall_bits[2], rise_bits[2]};
        word <= stream[{1'b0, slip} +: 4];
      end
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else {Q3, Q2, Q1, Q0} <= word;
  end

endmodule
