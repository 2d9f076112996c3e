`timescale 1ns/1ps
module tb_backend;

  import bf_pkg::BEAMS, bf_pkg::TRACKERS, bf_pkg::DEC_BITS, bf_pkg::SAMPLE_BITS, bf_pkg::SCALED_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TRACKERS-1:0] x_nonzero = '0, x_positive = '0;
  logic [BEAMS-1:0] transmit_du = '0;
  logic dec_restart = 1'b0;
  bf_pkg::emission_t dec_emission = '0;
  bf_pkg::bank_write_t bank_write = '0;
  logic out_valid, out_last;
  logic [BEAMS*SAMPLE_BITS-1:0] out_samples;
  logic trace_valid;
  logic [TRACKERS*DEC_BITS-1:0] trace_samples;

  bf_backend dut (
    .clk(clk), .rst_n(rst_n),
    .x_nonzero(x_nonzero), .x_positive(x_positive),
    .dec_restart(dec_restart), .dec_emission(dec_emission), .transmit_du(transmit_du),
    .bank_write(bank_write),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .trace_valid(trace_valid), .trace_samples(trace_samples), .trace_index(), .trace_number()
  );

  always #10 clk = ~clk;

  string folder;
  int drive_file, expect_file, dec_file, y_file, plan_file;
  int total, dec_count, y_count, emissions;
  int errors = 0, cycle = 0, checked_outputs = 0, checked_dec = 0, checked_y = 0;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) $fatal(1, "missing +dir=");
    plan_file = $fopen({folder, "/plan.txt"}, "r");
    drive_file = $fopen({folder, "/drive.hex"}, "r");
    expect_file = $fopen({folder, "/expect.hex"}, "r");
    dec_file = $fopen({folder, "/dec.hex"}, "r");
    y_file = $fopen({folder, "/y.hex"}, "r");
    if (plan_file == 0 || drive_file == 0 || expect_file == 0 || dec_file == 0 || y_file == 0)
      $fatal(1, "cannot open the stimulus files in %s", folder);
    if ($fscanf(plan_file, "%d %d %d %d", total, dec_count, y_count, emissions) != 4)
      $fatal(1, "bad plan.txt");
  end

  // drive one line per cycle
  logic [$bits(bf_pkg::bank_write_t)-1:0] bank_line;
  logic [TRACKERS-1:0] nonzero_line, positive_line;
  logic [BEAMS-1:0] du_line;
  logic restart_line;
  logic [63:0] emission_line;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int c = 0; c < total; c++) begin
      if ($fscanf(drive_file, "%h %h %h %h %h %h", bank_line, nonzero_line, positive_line,
                  du_line, restart_line, emission_line) != 6)
        $fatal(1, "short drive.hex at cycle %0d", c);
      x_nonzero <= nonzero_line;
      x_positive <= positive_line;
      transmit_du <= du_line;
      bank_write <= bank_line;
      dec_restart <= restart_line;
      dec_emission <= emission_line[$bits(bf_pkg::emission_t)-1:0];
      @(posedge clk);
    end
    finish_run();
  end

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
  end

  // outputs, cycle for cycle
  // the header comes from bf_core, whose own test checks it
  logic expect_header, expect_valid, expect_last;
  logic [63:0] expect_emission;
  logic [BEAMS*SAMPLE_BITS-1:0] expect_samples;

  always @(posedge clk) begin
    if (rst_n && cycle < total) begin
      if ($fscanf(expect_file, "%h %h %h %h %h", expect_header, expect_emission, expect_valid,
                  expect_last, expect_samples) != 5)
        $fatal(1, "short expect.hex at cycle %0d", cycle);
      if (out_valid !== expect_valid || out_last !== expect_last) begin
        if (errors < 10)
          $display("error: cycle %0d valid/last %b%b expected %b%b", cycle, out_valid, out_last,
                   expect_valid, expect_last);
        errors++;
      end
      if (expect_valid) begin
        checked_outputs++;
        if (out_samples !== expect_samples) begin
          if (errors < 10) $display("error: cycle %0d samples %h expected %h", cycle, out_samples,
                                    expect_samples);
          errors++;
        end
      end
    end
  end

  // decimator outputs on the trace port, eight cycles after the first cycle
  // of each sample, when the last channel group is in
  localparam int TRACE_DELAY = 8;
  int dec_cycle = -1;
  logic [TRACKERS*DEC_BITS-1:0] dec_value;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dec_cycle < 0 && checked_dec < dec_count)
        if ($fscanf(dec_file, "%h %h", dec_cycle, dec_value) != 2) $fatal(1, "bad dec.hex");
      if (cycle == dec_cycle + TRACE_DELAY) begin
        if (trace_valid !== 1'b1 || trace_samples !== dec_value) begin
          if (errors < 10) $display("error: cycle %0d decimator outputs differ", cycle);
          errors++;
        end
        checked_dec++;
        dec_cycle = -1;
      end
    end
  end

  // scaled beam sums in order
  logic [BEAMS*SCALED_BITS-1:0] y_value;

  always @(posedge clk) begin
    if (rst_n && dut.y_valid[0]) begin
      if ($fscanf(y_file, "%h", y_value) != 1) begin
        if (errors < 10) $display("error: more beam sums than expected");
        errors++;
      end else if (dut.y !== y_value) begin
        if (errors < 10) $display("error: cycle %0d beam sums %h expected %h", cycle, dut.y, y_value);
        errors++;
      end
      checked_y++;
    end
  end

  // divided clock periods
  int last_edge = -100, short_periods = 0;

  always @(posedge clk) begin
    if (rst_n && dut.divider.terminal) begin
      if (cycle - last_edge < 8) short_periods++;
      last_edge = cycle;
    end
    if (rst_n && dut.divider.terminal !== dut.sample_edge) begin
      if (errors < 10) $display("error: cycle %0d sample phase differs from the divider", cycle);
      errors++;
    end
  end

  task automatic finish_run();
    if (checked_dec != dec_count) begin
      $display("error: %0d of %0d decimator checks made", checked_dec, dec_count);
      errors++;
    end
    if (checked_y != y_count) begin
      $display("error: %0d of %0d beam sums seen", checked_y, y_count);
      errors++;
    end
    if (short_periods != 0) begin
      $display("error: %0d divided-clock periods below 8 cycles", short_periods);
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_backend %s: %0d emissions, %0d outputs, %0d decimator and %0d beam checks",
               folder, emissions, checked_outputs, checked_dec, checked_y);
    else
      $display("FAIL tb_backend %s errors=%0d", folder, errors);
    $finish;
  endtask

endmodule
