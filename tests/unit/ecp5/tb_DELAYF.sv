`timescale 1ns / 1ps

module tb_DELAYF;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  real steps_ps [3] = '{22.5, 27.5, 25.0};

  logic a = 1'b0;
  logic loadn = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  logic z;
  logic cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) dut (
      .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag));

  // delay of one rising edge of A, in ps
  task automatic measure(output int delay_ps);
    realtime start;
    #20.0 a = 1'b1;
    start = $realtime;
    @(posedge z);
    delay_ps = int'(($realtime - start) * 1000.0);
    #20.0 a = 1'b0;
    #20.0;
  endtask

  // +wrong_expectation takes the tap steps as 25 ps, and the run must then fail
  bit wrong_expectation;
  initial wrong_expectation = $test$plusargs("wrong_expectation");

  function automatic int expected_ps(int taps, real step_ps);
    return int'(longint'(taps * (wrong_expectation ? 25.0 : step_ps)));
  endfunction

  task automatic step(logic down, int count);
    repeat (count) begin
      direction = down;
      #5.0 move = 1'b1;
      #5.0 move = 1'b0;
      #5.0;
    end
  endtask

  initial begin
    int delay_ps;
    real plusarg_step;

    // a step given on the command line applies to every instance
    if ($value$plusargs("delayf_tap_ps=%f", plusarg_step)) begin
      #10.0;
      measure(delay_ps);
      check(delay_ps == expected_ps(10, plusarg_step),
            $sformatf("DEL_VALUE 10 with +delayf_tap_ps=%0.1f gives %0d ps, got %0d", plusarg_step,
                      expected_ps(10, plusarg_step), delay_ps));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    #10.0;
    measure(delay_ps);
    check(delay_ps == 250, $sformatf("DEL_VALUE 10 gives 250 ps, got %0d", delay_ps));
    check(cflag === 1'b0, "CFLAG low at tap 10");

    step(1'b0, 5);
    measure(delay_ps);
    check(delay_ps == 375, $sformatf("five steps up give 375 ps, got %0d", delay_ps));

    step(1'b1, 3);
    measure(delay_ps);
    check(delay_ps == 300, $sformatf("three steps down give 300 ps, got %0d", delay_ps));

    // DIRECTION is taken at the falling edge of MOVE
    direction = 1'b1;
    #5.0 move = 1'b1;
    #2.0 direction = 1'b0;
    #3.0 move = 1'b0;
    #5.0;
    measure(delay_ps);
    check(delay_ps == 325, $sformatf("DIRECTION at MOVE fall steps up, got %0d", delay_ps));

    // saturate at 127 taps
    step(1'b0, 113);
    check(cflag === 1'b0, "CFLAG low at tap 126");
    step(1'b0, 1);
    check(cflag === 1'b1, "CFLAG high at tap 127 moving up");
    step(1'b0, 3);
    measure(delay_ps);
    check(delay_ps == 3175, $sformatf("delay holds at 127 taps (3175 ps), got %0d", delay_ps));
    check(cflag === 1'b1, "CFLAG stays high at the top");

    // CFLAG drops once the direction is reversed
    step(1'b1, 1);
    check(cflag === 1'b0, "CFLAG low after one step down");

    // LOADN restores DEL_VALUE
    #5.0 loadn = 1'b0;
    #5.0 loadn = 1'b1;
    measure(delay_ps);
    check(delay_ps == 250, $sformatf("LOADN restores 250 ps, got %0d", delay_ps));

    // saturate at 0
    step(1'b1, 10);
    check(cflag === 1'b1, "CFLAG high at tap 0 moving down");
    step(1'b1, 2);
    #20.0 a = 1'b1;
    #0.001;
    check(z === 1'b1, "zero taps give zero delay");
    #20.0 a = 1'b0;
    #20.0;

    // transport delay keeps a pulse shorter than the delay
    step(1'b0, 40);
    begin
      realtime rise_time;
      realtime fall_time;
      #20.0 a = 1'b1;
      #0.1 a = 1'b0;
      @(posedge z) rise_time = $realtime;
      @(negedge z) fall_time = $realtime;
      check(int'((fall_time - rise_time) * 1000.0) == 100,
            $sformatf("100 ps pulse passes a 1 ns delay, width %0.3f ns", fall_time - rise_time));
    end

    // other tap steps, rounded to whole ps with half a ps up
    #5.0 loadn = 1'b0;
    #5.0 loadn = 1'b1;
    step(1'b0, 1);
    foreach (steps_ps[n]) begin
      dut.tap_step_ps = steps_ps[n];
      measure(delay_ps);
      check(delay_ps == expected_ps(11, steps_ps[n]),
            $sformatf("11 taps of %0.1f ps give %0d ps, got %0d", steps_ps[n], expected_ps(11, steps_ps[n]), delay_ps));
    end
    step(1'b0, 116);
    foreach (steps_ps[n]) begin
      dut.tap_step_ps = steps_ps[n];
      measure(delay_ps);
      check(delay_ps == expected_ps(127, steps_ps[n]),
            $sformatf("127 taps of %0.1f ps give %0d ps, got %0d", steps_ps[n], expected_ps(127, steps_ps[n]), delay_ps));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
