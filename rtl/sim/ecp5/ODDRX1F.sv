// behaviour of the ECP5 ODDRX1F cell as assumed by the host RTL: D0 and D1
// are taken at the rising edge of SCLK, Q shows D0 while SCLK is high and D1
// while it is low
`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic fall;

  // one process with blocking updates, so Q never shows a zero-width pulse
  always @(SCLK or posedge RST) begin
    if (RST) begin
      fall = 1'b0;
      Q = 1'b0;
    end else if (SCLK === 1'b1) begin
      fall = D1;
      Q = D0;
    end else if (SCLK === 1'b0) begin
      Q = fall;
    end
  end

endmodule
