`timescale 1ns / 1ps

module tb_DELAYG;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // +wrong_expectation expects no delay, and the run must then fail
  bit wrong_expectation;
  initial wrong_expectation = $test$plusargs("wrong_expectation");

  logic a = 1'b0;
  logic z;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) dut (.A(a), .Z(z));

  initial begin
    realtime expected;
    expected = wrong_expectation ? 0.0 : 2.0;
    #10.0;
    // Z is polled in 5 ps steps, which works the same in both simulators
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      realtime launched, delay;
      a = ~a;
      launched = $realtime;
      while (z !== a && $realtime - launched < 5.0) #0.005;
      delay = $realtime - launched;
      check(z === a, $sformatf("Z follows A, edge %0d", edge_number));
      check(delay > expected - 0.006 && delay < expected + 0.006,
            $sformatf("80 taps delay edge %0d by %0.3f ns, expected %0.3f", edge_number, delay, expected));
      #5.0;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
