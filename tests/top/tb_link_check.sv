`timescale 1ns / 1ps

module tb_link_check;

  import bf_top_tb_pkg::*;

  logic       link_clk = 1'b0;
  logic [3:0] link_data = '0;

  bf_tb_back_end back_end (.link_clk(link_clk), .link_data(link_data));

  logic [15:0] words [16384];
  int          word_count = 0;
  int          seed = 1;
  int          start_bit;
  int          window, first_set, second_set;
  string       stream, case_folder;
  string       disturbance = "";
  int          tail;

  initial begin
    if (!$value$plusargs("stream=%s", stream)) $fatal(1, "no +stream=FILE");
    if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "no +case=DIR");
    if (!$value$plusargs("words=%d", word_count)) $fatal(1, "no +words=N");
    if (!$value$plusargs("window=%d", window)) $fatal(1, "no +window=N");
    if (!$value$plusargs("first_set=%d", first_set)) $fatal(1, "no +first_set=N");
    if (!$value$plusargs("second_set=%d", second_set)) $fatal(1, "no +second_set=N");
    void'($value$plusargs("seed=%d", seed));
    begin
      int state;
      state = seed;
      void'($urandom(state));
    end
    $readmemh(stream, words);

    back_end.load_samples(0, {case_folder, "/expected_0.hex"});
    back_end.load_samples(1, {case_folder, "/expected_1.hex"});
    if ($test$plusargs("wrong_sample")) back_end.sample_memory[5][15:0] ^= 16'h0001;
    back_end.expect_played(10, first_set, window, 0);
    back_end.expect_dropped(11, CAUSE_NO_BUFFER, first_set, window);
    back_end.expect_played(12, second_set, window, 1);

    // the receiver starts anywhere in the idle slots ahead of the first header
    start_bit = int'($urandom_range(0, 8 * 64 + 63));
    $display("back end starts at bit %0d", start_bit);

    // A disturbance where the idle slots of the tail begin: rest is the
    // pause and the ones of a link reset, which must pass, and blank, extra
    // and cut must each fail the pin check.
    void'($value$plusargs("disturb=%s", disturbance));
    tail = word_count - 6 * 16;
    if (disturbance == "rest") back_end.allowed_lock_losses = 4;

    #10;
    for (int w = 0; w < word_count; w++) begin
      if (w == tail && disturbance == "rest") begin
        #100;
        send_words(16'hFFFF, 10);
      end
      if (w == tail && disturbance == "blank") send_words(16'h0000, 16);
      if (w == tail && disturbance == "extra") send_words(16'hFFFF, 2);
      if (w == tail - 8 && disturbance == "cut") begin
        #100;
        send_words(16'hFFFF, 10);
        w = tail;
      end
      for (int i = 0; i < 4; i++) begin
        if (4 * w + i == start_bit) back_end.enabled = 1'b1;
        for (int p = 0; p < 4; p++) link_data[p] = words[w][4 * p + i];
        link_clk = ~link_clk;
        #2.5;
      end
    end
    #20;

    for (int number = 10; number <= 12; number++) back_end.report(number);
    back_end.final_checks("link self-test");
    if (disturbance == "rest") begin
      check(back_end.pauses == 1 && back_end.ones_after_pause[0] == 56 && back_end.slot_after_pause[0],
            $sformatf("link self-test: %0d clock stops, %0d ones after it, then a slot %0d", back_end.pauses,
                      back_end.ones_after_pause[0], back_end.slot_after_pause[0]));
      check(back_end.lock_losses == 4 && back_end.locks == 8,
            $sformatf("link self-test: %0d locks, %0d lost", back_end.locks, back_end.lock_losses));
    end else begin
      check(back_end.lock_losses == 0 && back_end.locks == 4,
            $sformatf("link self-test: %0d locks, %0d lost", back_end.locks, back_end.lock_losses));
    end
    summary();
    $finish;
  end

  task automatic send_words(logic [15:0] word, int count);
    for (int w = 0; w < count; w++)
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 4; p++) link_data[p] = word[4 * p + i];
        link_clk = ~link_clk;
        #2.5;
      end
  endtask

endmodule
