`timescale 1ns / 1ps

module tb_IDDRX2F_window;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // +wrong_expectation expects no error from samples inside the window, and the run must then fail
  bit wrong_expectation;
  initial wrong_expectation = $test$plusargs("wrong_expectation");

  localparam int BIT_PS = 5000;
  localparam int WORDS = 500;

  logic eclk = 1'b0;
  logic rst = 1'b1;
  logic d = 1'b0;
  logic sclk;
  logic q0, q1, q2, q3;

  always #5.0 eclk = ~eclk;

  CLKDIVF divider (.CLKI(eclk), .RST(rst), .ALIGNWD(1'b0), .CDIVX(sclk));
  IDDRX2F dut (.D(d), .SCLK(sclk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
               .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  function automatic bit pattern(input longint n);
    int unsigned h;
    h = 32'(n + 7) * 32'd2654435761;
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    return h[13];
  endfunction

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // bit k is sampled by the ECLK edge at k x 5 ns, and its transition comes phase_ps before that edge
  int phase_ps = 2500;

  initial begin
    longint index;
    #1.0;
    forever begin
      index = (now_ps() + phase_ps) / BIT_PS + 1;
      #((index * BIT_PS - phase_ps - now_ps()) / 1000.0);
      d = pattern(index);
    end
  end

  // every word against the bits of its four sampling edges, 4.0 to 2.5 ECLK periods before it
  bit counting = 1'b0;
  int transitions, transition_errors, steady_errors;

  always @(posedge sclk) begin
    longint first;
    first = (now_ps() - 40_000) / BIT_PS;
    #1.0;
    if (counting)
      for (int i = 0; i < 4; i++) begin
        bit sampled;
        sampled = {q3, q2, q1, q0} >> i;
        if (pattern(first + i) != pattern(first + i - 1)) begin
          transitions++;
          if (sampled != pattern(first + i)) transition_errors++;
        end else if (sampled != pattern(first + i)) begin
          steady_errors++;
        end
      end
  end

  // one setting of the window: errors among the bits that follow a transition, as a fraction
  task automatic run_stage(input string name, input int phase, input real width, input real jitter,
                           input real least, input real most);
    real fraction;
    counting = 1'b0;
    phase_ps = phase;
    dut.failing_width = width;
    dut.failing_jitter = jitter;
    repeat (4) @(posedge sclk);
    dut.phase_min = 64'd1 << 40;
    dut.phase_max = 0;
    dut.phases = 0;
    transitions = 0;
    transition_errors = 0;
    steady_errors = 0;
    counting = 1'b1;
    repeat (WORDS) @(posedge sclk);
    counting = 1'b0;
    fraction = real'(transition_errors) / real'(transitions);
    $display("%s: %0d of %0d bits after a transition wrong (%0.3f), %0d others wrong", name, transition_errors,
             transitions, fraction, steady_errors);
    check(transitions > WORDS, $sformatf("%s: %0d transitions", name, transitions));
    check(fraction >= least && fraction <= most,
          $sformatf("%s: error fraction %0.3f outside %0.2f to %0.2f", name, fraction, least, most));
    check(steady_errors == 0, $sformatf("%s: %0d bits without a transition wrong", name, steady_errors));
    if (width > 0.0)
      check(dut.phase_min == longint'(phase) && dut.phase_max == longint'(phase) && dut.phases > longint'(WORDS),
            $sformatf("%s: the model measured phases %0d to %0d ps over %0d edges, the transition came %0d ps before",
                      name, dut.phase_min, dut.phase_max, dut.phases, phase));
  endtask

  initial begin
    real value;
    real random_least, random_most;

    // widths given on the command line reach every instance
    #2.0;
    if ($value$plusargs("failing_width=%f", value))
      check(dut.failing_width == value, $sformatf("+failing_width=%0.3f gives %0.3f", value, dut.failing_width));
    if ($value$plusargs("failing_jitter=%f", value))
      check(dut.failing_jitter == value, $sformatf("+failing_jitter=%0.3f gives %0.3f", value, dut.failing_jitter));
    dut.failing_width = 0.0;

    @(negedge eclk) rst = 1'b0;
    repeat (6) @(posedge sclk);

    // with a window of 1.74 ns and 20 ps of jitter the sampler is exact before 0 ps and from 1,740 ps
    // after a transition, random from 21 to 1,719 ps, and between those in the jitter
    random_least = wrong_expectation ? 0.0 : 0.40;
    random_most = wrong_expectation ? 0.0 : 0.60;
    run_stage("window off", 2500, 0.0, 0.020, 0.0, 0.0);
    run_stage("outside the window", 2500, 1.74, 0.020, 0.0, 0.0);
    run_stage("1 ps after the window", 1741, 1.74, 0.020, 0.0, 0.0);
    run_stage("inside, 1 ps before the closing jitter", 1719, 1.74, 0.020, random_least, random_most);
    run_stage("inside, 1 ps after the opening jitter", 21, 1.74, 0.020, random_least, random_most);
    run_stage("in the middle of the window", 900, 1.74, 0.020, random_least, random_most);

    // in the jitter: 10 ps after the transition the window has opened in 11 of 21 draws, and an edge
    // before it takes the old level (10 / 21 + 11 / 42 = 0.74 wrong); 10 ps before the end it is still
    // open in 10 of 21 draws (10 / 42 = 0.24 wrong)
    run_stage("in the opening jitter", 10, 1.74, 0.020, 0.64, 0.84);
    run_stage("in the closing jitter", 1730, 1.74, 0.020, 0.14, 0.34);
    run_stage("no jitter, last ps of the window", 1739, 1.74, 0.0, random_least, random_most);
    run_stage("no jitter, end of the window", 1740, 1.74, 0.0, 0.0, 0.0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
