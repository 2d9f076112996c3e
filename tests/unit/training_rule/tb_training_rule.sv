`timescale 1ns / 1ps

module tb_training_rule;

  localparam int CASES = 40;
  localparam int STREAMS = 33;

  logic clk = 1'b0, rst_n = 1'b0;

  always #10 clk = !clk;

  // failing taps of every stream and case, bit k for tap k
  logic [127:0] sweeps [CASES * STREAMS];
  string maps_path, results_path;

  initial begin
    if (!$value$plusargs("maps=%s", maps_path)) maps_path = "maps.hex";
    if (!$value$plusargs("results=%s", results_path)) results_path = "results.txt";
    $readmemh(maps_path, sweeps);
  end

  // the pattern in phase on every stream, one bit inverted in each word at a failing tap
  int case_index = 0;
  logic [6:0] prbs = 7'h5a;
  logic [STREAMS-1:0][3:0] words;
  logic [STREAMS-1:0] delay_loadn, delay_move;
  logic [6:0] taps [STREAMS];

  always @(posedge clk) begin
    logic [3:0] word;
    for (int i = 0; i < 4; i++) begin
      word[i] = prbs[5] ^ prbs[6];
      prbs = {prbs[5:0], word[i]};
    end
    for (int k = 0; k < STREAMS; k++) begin
      words[k] <= word ^ {1'b0, sweeps[case_index * STREAMS + k][taps[k]], 2'b00};
      if (!delay_loadn[k]) taps[k] <= '0;
      else if (delay_move[k]) taps[k] <= taps[k] + 7'd1;
    end
  end

  // the fifo starts two cycles after run
  logic fifo_run, fifo_running = 1'b0, fifo_stopped = 1'b1, fifo_seen = 1'b0;

  always @(posedge clk) begin
    fifo_seen <= fifo_run;
    fifo_running <= fifo_seen && fifo_run;
    fifo_stopped <= !fifo_seen && !fifo_run;
  end

  logic training_request = 1'b0;
  logic training, failed;
  logic [5:0] fail_stream;
  logic [32:0][6:0] stream_taps;
  logic [32:0][7:0] eye_widths, low_margins, high_margins;
  logic [32:0] eye_limits, low_estimated, high_estimated;

  bf_training #(.PATTERN_WAIT(16), .SETTLE_WORDS(4), .RETRY_WAIT(1 << 20)) training_control (
    .clk(clk), .rst_n(rst_n),
    .capture_enable_core(1'b0), .trigger_mode_core(1'b0), .sequence_length_core(10'd0), .window_core(11'd0),
    .trigger_trained_core(1'b1), .trigger_tap_core(7'd0), .trigger_offset_core(7'd0),
    .training_request_core(training_request), .check_length_core(3'd0),
    .capture_enable(), .pulse_mode(), .sequence_length(), .window(),
    .left_good_async(1'b1), .right_good_async(1'b1), .left_good(), .right_good(), .capturing(1'b0),
    .left_words(words[15:0]), .trigger_word(words[32]), .right_words(words[31:16]),
    .fifo_run(fifo_run), .fifo_running(fifo_running), .fifo_stopped(fifo_stopped),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(),
    .setting_write(), .setting_index(), .setting_value(),
    .train_out(), .trigger_mute(), .trained(), .training(training), .failed(failed), .fail_stream(fail_stream),
    .stream_taps(stream_taps), .eye_widths(eye_widths), .eye_limits(eye_limits), .eye_limit(),
    .low_margins(low_margins), .high_margins(high_margins), .low_estimated(low_estimated),
    .high_estimated(high_estimated)
  );

  initial begin
    #(CASES * 5_000_000);
    $display("FAIL case %0d: training did not end", case_index);
    $finish;
  end

  // one training per case, each started by a request once the last one has ended
  initial begin
    int results;
    for (int k = 0; k < STREAMS; k++) taps[k] = '0;
    results = $fopen(results_path, "w");
    #100 rst_n = 1'b1;

    for (case_index = 0; case_index < CASES; case_index++) begin
      if (case_index != 0) training_request = !training_request;
      wait (training === 1'b1);
      wait (training === 1'b0);
      repeat (2) @(posedge clk);
      for (int k = 0; k < STREAMS; k++)
        $fdisplay(results, "%0d %0d %0d %0d %0d %0d %0d %0d %0d", case_index, k, stream_taps[k], eye_widths[k],
                  low_margins[k], high_margins[k], low_estimated[k], high_estimated[k], eye_limits[k]);
      $fdisplay(results, "end %0d failed %0d stream %0d", case_index, failed, fail_stream);
    end

    $fclose(results);
    $display("done %0d cases", CASES);
    $finish;
  end

endmodule
