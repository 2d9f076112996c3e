// tap step of 25 ps is an assumed nominal figure, as for DELAYF
`timescale 1ns / 1ps

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  logic A,
    output logic Z
);

  localparam realtime TAP_STEP = 0.025;

  initial begin
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYG model: only DEL_MODE USER_DEFINED is modelled, got %s", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $fatal(1, "DELAYG model: DEL_VALUE %0d outside 0..127", DEL_VALUE);
  end

  assign #(DEL_VALUE * TAP_STEP) Z = A;

endmodule
