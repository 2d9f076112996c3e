`timescale 1ns / 1ps

module tb_ECLKBRIDGECS;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  logic clk0 = 1'b0;
  logic clk1 = 1'b0;
  logic sel = 1'b0;
  logic out;

  ECLKBRIDGECS dut (.CLK0(clk0), .CLK1(clk1), .SEL(sel), .ECSOUT(out));

  always #2.5 clk0 = ~clk0;
  always #4.0 clk1 = ~clk1;

  initial begin
    #1.1;
    for (int n = 0; n < 40; n++) begin
      #0.5 check(out === clk0, "SEL 0 passes CLK0");
    end
    sel = 1'b1;
    for (int n = 0; n < 40; n++) begin
      #0.5 check(out === clk1, "SEL 1 passes CLK1");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
