`timescale 1ns / 1ps

module track_array_tb;

  import bf_tb_pkg::*;

  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic                rst_n, done;
  logic [31:0]         cycle;
  logic [31:0]         in_bits;
  logic                in_marker;
  bf_pkg::emission_t   in_emission;
  bf_pkg::bank_write_t bank_write;
  logic [127:0]        x_nonzero, x_positive;
  logic                dec_restart;
  logic [3:0]          transmit_du;
  bf_pkg::emission_t   dec_emission;

  bf_replay_driver driver (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .in_bits(in_bits), .in_marker(in_marker),
    .in_emission(in_emission), .bank_write(bank_write), .done(done)
  );

  bf_track_array dut (
    .clk(clk), .rst_n(rst_n), .in_bits(in_bits), .in_marker(in_marker), .in_emission(in_emission),
    .bank_write(bank_write), .x_nonzero(x_nonzero), .x_positive(x_positive),
    .dec_restart(dec_restart), .dec_emission(dec_emission), .transmit_du(transmit_du)
  );

  logic [127:0]      want_nonzero, want_positive;
  logic [3:0]        want_du;
  logic              covered, conflict, want_restart;
  bf_pkg::emission_t want_emission;

  bf_x_stages expected (
    .clk(clk), .cycle(cycle), .x_nonzero(want_nonzero), .x_positive(want_positive),
    .covered(covered), .conflict(conflict), .dec_restart(want_restart), .dec_emission(want_emission),
    .transmit_du(want_du)
  );

  int x_errors [MAX_EMISSIONS];
  int restart_errors [MAX_EMISSIONS];
  int du_errors [MAX_EMISSIONS];
  int idle_errors = 0;
  int stray_restarts = 0;
  int plan_conflicts = 0;

  function automatic string tracker_name(logic [127:0] difference);
    for (int t = 0; t < 128; t++)
      if (difference[t]) return $sformatf("tracker (c %0d, b %0d)", t % 32, t / 32);
    return "no tracker";
  endfunction

  function automatic int owner(int cycle_now);
    int step;
    for (int e = 0; e < emission_count; e++) begin
      step = cycle_now - marker_cycle[e] - 2;
      if (step >= 0 && step < bf_tb_pkg::IMAGE_LAG + window_bits(e) + 16) return e;
    end
    return -1;
  endfunction

  // outputs of a cycle are compared in its second half
  always @(negedge clk) begin
    int now, e, step;
    logic [127:0] got_positive, difference;

    now = int'(cycle);
    if (rst_n && !done) begin
      got_positive = x_positive & x_nonzero;
      difference = (x_nonzero ^ want_nonzero) | (got_positive ^ want_positive);
      if ($isunknown({x_nonzero, got_positive})) difference = '1;
      e = owner(now);

      if (conflict) plan_conflicts++;
      if (difference != '0) begin
        if (e >= 0) begin
          x_errors[e]++;
          mismatch(now, $sformatf("emission %0d step %0d %s: x_nonzero %032h x_positive %032h, expected %032h %032h",
                                  number[e], now - marker_cycle[e] - 2, tracker_name(difference),
                                  x_nonzero, got_positive, want_nonzero, want_positive));
        end else begin
          idle_errors++;
          mismatch(now, $sformatf("outside every emission %s: x_nonzero %032h", tracker_name(difference), x_nonzero));
        end
      end

      // du counts for the advance gain only inside the window
      if (e >= 0) begin
        step = now - marker_cycle[e] - 2;
        if (step >= bf_tb_pkg::IMAGE_LAG && step < bf_tb_pkg::IMAGE_LAG + window_bits(e) && transmit_du !== want_du) begin
          du_errors[e]++;
          mismatch(now, $sformatf("emission %0d step %0d: transmit_du %b, expected %b", number[e], step,
                                  transmit_du, want_du));
        end
      end

      if (dec_restart !== want_restart) begin
        if (want_restart) begin
          for (int k = 0; k < emission_count; k++)
            if (now == marker_cycle[k] + bf_tb_pkg::IMAGE_LAG + 2) restart_errors[k]++;
          mismatch(now, "dec_restart missing");
        end else begin
          stray_restarts++;
          mismatch(now, $sformatf("dec_restart %b where none is expected", dec_restart));
        end
      end else if (want_restart && dec_emission !== want_emission) begin
        for (int k = 0; k < emission_count; k++)
          if (now == marker_cycle[k] + bf_tb_pkg::IMAGE_LAG + 2) restart_errors[k]++;
        mismatch(now, $sformatf("dec_emission %h, expected %h", dec_emission, want_emission));
      end
    end
  end

  initial begin
    load_plan();
    for (int e = 0; e < MAX_EMISSIONS; e++) begin
      x_errors[e] = 0;
      restart_errors[e] = 0;
      du_errors[e] = 0;
    end
    wait (done === 1'b1);
    @(negedge clk);

    for (int e = 0; e < emission_count; e++) begin
      tally($sformatf("emission %0d tracker outputs", number[e]), x_errors[e]);
      tally($sformatf("emission %0d dec_restart", number[e]), restart_errors[e]);
      tally($sformatf("emission %0d transmit du", number[e]), du_errors[e]);
    end
    tally("tracker outputs between emissions", idle_errors);
    tally("dec_restart outside its cycle", stray_restarts);
    tally("plan without overlapping tracker outputs", plan_conflicts);
    report("track_array_tb");
    $finish;
  end

endmodule
