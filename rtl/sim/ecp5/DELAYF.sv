// Lattice Diamond ECP5U simulation library, DELAYF cell (MOVE edge and CFLAG), read for behaviour only
// tap step of 25 ps is an assumed nominal figure. a testbench can set another step with
// +delayf_tap_ps=<ps> or by writing tap_step_ps of one instance
`timescale 1ns / 1ps

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

  localparam int START_TAP = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  real tap_step_ps = 25.0;

  initial begin
    real step;
    if ($value$plusargs("delayf_tap_ps=%f", step)) tap_step_ps = step;
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $fatal(1, "DELAYF model: DEL_VALUE %0d outside 0..127", DEL_VALUE);
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF model: DEL_MODE %s starts from tap 0, the factory preset is not modelled", DEL_MODE);
  end

  logic [6:0] tap = 7'(START_TAP);
  logic moving_down = 1'b0;

  // DIRECTION is taken at the falling edge of MOVE (0 adds a tap, 1 removes one)
  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      tap <= 7'(START_TAP);
      moving_down <= 1'b0;
    end else begin
      moving_down <= DIRECTION;
      if (!DIRECTION && tap != 7'd127) tap <= tap + 7'd1;
      if (DIRECTION && tap != 7'd0) tap <= tap - 7'd1;
    end
  end

  assign CFLAG = moving_down ? (tap == 7'd0) : (tap == 7'd127);

  // transport delay, so pulses shorter than the delay still pass. each edge
  // gets its own process because Verilator drops a pending intra-assignment
  // update when the input moves again. the delay is rounded to whole ps here,
  // half a ps up, so that a step of 22.5 ps gives the same delays in every simulator.
  // verilator lint_off ZERODLY
  task automatic launch(logic value, realtime delay);
    #(delay) Z = value;
  endtask

  initial begin
    forever begin
      fork
        launch(A, real'(longint'(tap * tap_step_ps)) / 1000.0);
      join_none
      @(A);
    end
  end
  // verilator lint_on ZERODLY

endmodule
