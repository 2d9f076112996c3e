`timescale 1ns / 1ps

module link_tb;

  import bf_tb_pkg::*;
  import link_frames_pkg::*;

  localparam int MAX_SCHEDULE = 32;
  localparam int SAMPLE_WORDS = 1 << 14;
  localparam int HEADER_CYCLE = bf_pkg::CORE_LATENCY - 128;
  localparam int FILE_WORDS = 1 << 16;

  // clocks from one PLL, the link word clock at twice the core clock
  logic clk_core = 1'b0, clk_link = 1'b0;
  real  link_phase = 0.0;

  always #10 clk_core = ~clk_core;

  initial begin
    int phase_ps;
    if ($value$plusargs("link_phase=%d", phase_ps)) link_phase = phase_ps / 1000.0;
    #(link_phase);
    forever #5 clk_link = ~clk_link;
  end

  logic              rst_core_n = 1'b0, rst_link_n = 1'b0;
  logic              out_header = 1'b0, out_valid = 1'b0, out_last = 1'b0;
  bf_pkg::emission_t out_emission = '0;
  logic [63:0]       out_samples = '0;
  logic              frame_push = 1'b0, frame_dropped = 1'b0;
  bf_pkg::emission_t frame_emission = '0;
  logic [3:0]        frame_cause = '0;
  logic              frame_lost;
  logic [15:0]       link_words;
  logic              stop_request = 1'b0;
  logic              stopped;
  int                stops_wanted = 0;
  realtime           request_time = -1.0;

  bf_link_tx dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .out_header(out_header), .out_emission(out_emission),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause), .frame_lost(frame_lost),
    .clk_link(clk_link), .rst_link_n(rst_link_n), .stop_request(stop_request), .stopped(stopped),
    .link_words(link_words)
  );

  // back end, each pair starting at its own bit offset
  logic        file_mode;
  logic        receiving = 1'b0;
  logic [15:0] received_words;
  int          skip = 0;

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    link_backend_model #(.PAIR(p)) backend (
      .clk(clk_link), .enable(receiving), .bits(received_words[4 * p +: 4]), .skip(skip + 17 * p)
    );
  end

  // core-side schedule
  int   scheduled = 0;
  int   end_cycle = 0;
  int   expected_lost = 0;
  int   number [MAX_SCHEDULE], set_index [MAX_SCHEDULE], window [MAX_SCHEDULE];
  int   pulse_mode [MAX_SCHEDULE], side_status [MAX_SCHEDULE], dropped [MAX_SCHEDULE];
  int   cause [MAX_SCHEDULE], push_cycle [MAX_SCHEDULE], marker_cycle [MAX_SCHEDULE];
  int   sample_base [MAX_SCHEDULE];
  logic [63:0] sample_words [SAMPLE_WORDS];
  logic [15:0] file_words [FILE_WORDS];
  int   file_length = 0;

  function automatic bf_pkg::emission_t emission(int e);
    bf_pkg::emission_t value;
    value = '0;
    value.number = 32'(number[e]);
    value.set_index = 10'(set_index[e]);
    value.window = 11'(window[e]);
    value.pulse_mode = pulse_mode[e][0];
    value.side_status = 4'(side_status[e]);
    value.parity = e[0];
    value.buffer = e[1];
    return value;
  endfunction

  task automatic load_schedule(string path);
    string keyword;
    path_t name;
    int fd, e, fill;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    fill = 0;
    while ($fscanf(fd, "%s", keyword) == 1) begin
      if (keyword == "end") begin
        if ($fscanf(fd, "%d", end_cycle) != 1) $fatal(1, "%s: bad end line", path);
      end else if (keyword == "frame_lost") begin
        if ($fscanf(fd, "%d", expected_lost) != 1) $fatal(1, "%s: bad frame_lost line", path);
      end else if (keyword == "emission") begin
        e = scheduled;
        if ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %s", number[e], set_index[e], window[e], pulse_mode[e],
                    side_status[e], dropped[e], cause[e], push_cycle[e], marker_cycle[e], name) != 10)
          $fatal(1, "%s: bad emission line", path);
        sample_base[e] = fill;
        if (!dropped[e]) begin
          $readmemh(name, sample_words, fill, fill + 2 * window[e] - 1);
          fill += 2 * window[e];
        end
        scheduled++;
      end else begin
        $fatal(1, "%s: unknown line '%s'", path, keyword);
      end
    end
    $fclose(fd);
    if (scheduled == 0 || end_cycle == 0) $fatal(1, "%s: empty schedule", path);
  endtask

  // core-side driver, one step per core cycle
  int cycle = -1;

  always @(posedge clk_core) begin
    int offset;
    #1;
    cycle++;
    rst_core_n = cycle >= RESET_CYCLES;
    if (cycle <= RESET_CYCLES) rst_link_n = cycle >= RESET_CYCLES;
    frame_push = 1'b0;
    out_header = 1'b0;
    out_valid = 1'b0;
    out_last = 1'b0;
    frame_emission = ~frame_emission;
    out_emission = ~out_emission;
    out_samples = {out_samples[62:0], out_samples[63]};
    for (int e = 0; e < scheduled && !file_mode; e++) begin
      if (cycle == push_cycle[e]) begin
        frame_push = 1'b1;
        frame_emission = emission(e);
        frame_dropped = dropped[e][0];
        frame_cause = 4'(cause[e]);
      end
      if (!dropped[e] && cycle == marker_cycle[e] + HEADER_CYCLE) begin
        out_header = 1'b1;
        out_emission = emission(e);
      end
      offset = cycle - marker_cycle[e] - bf_pkg::CORE_LATENCY;
      if (!dropped[e] && offset >= 0 && offset % 8 == 0 && offset / 8 < 2 * window[e]) begin
        out_valid = 1'b1;
        out_samples = sample_words[sample_base[e] + offset / 8];
        out_last = offset / 8 == 2 * window[e] - 1;
      end
    end
  end

  // link words to the back end, from the serializer or from a file
  int word_index = 0;

  always @(posedge clk_link) begin
    if (file_mode) begin
      received_words <= word_index < file_length ? file_words[word_index] : 16'h0000;
      receiving <= word_index < file_length;
      word_index++;
    end else begin
      received_words <= link_words;
      receiving <= rst_link_n && stops_wanted == 0;
    end
  end

  // Link soft resets (+stops=N). The request is a core clock level, as
  // from the clock and reset unit, and stays until stopped is seen through
  // two flops. The link is then held in reset for 16 core cycles, and
  // released on a link clock edge, alternately in the first and the second
  // half of a core cycle, so that the requests fall on every word of a slot.
  int stops_made = 0;
  int stop_gap = 0;
  int hold = 0;
  bit stop_at_once = 1'b0;
  logic stopped_meta = 1'b0, stopped_seen = 1'b0;

  always @(posedge clk_core) begin
    #1;
    stopped_seen = stopped_meta;
    stopped_meta = stopped;
    if (cycle > RESET_CYCLES + 64) begin
      if (hold > 0) begin
        hold--;
        if (hold == 0) begin
          if (stops_made % 2 == 0) rst_link_n = 1'b1;
          else fork #10 rst_link_n = 1'b1; join_none
        end
      end else if (stop_request && (stopped_seen || stop_at_once)) begin
        stop_request = 1'b0;
        rst_link_n = 1'b0;
        hold = 16;
        stops_made++;
        stop_gap = 0;
      end else if (stops_made < stops_wanted && !stop_request && rst_link_n) begin
        stop_gap++;
        if (stop_gap == 24 + (stops_made / 2) % 8) begin
          stop_request = 1'b1;
          request_time = $realtime;
        end
      end
    end
  end

  // serializer words of every pair, including those sent in reset, taken
  // apart into slots and the ones between them
  int      link_edges = 0;
  int      expected_last = -1;
  int      request_position = -1;
  int      ones [PAIRS];
  int      fill [PAIRS];
  int      complete [PAIRS];
  logic [63:0] slot_bits [PAIRS];
  logic [41:0] last_payload;
  bit      reset_seen [PAIRS];
  int      restart_ones = -1;
  bit      restart_counting = 1'b0;
  logic    link_reset_before = 1'b0;
  int      word_errors = 0;
  int      rule_errors = 0;
  int      stop_errors = 0;
  int      restart_errors = 0;
  int      placed_sync = 0, placed_header = 0, placed_data = 0, placed_idle = 0;
  int      placed_word [16];
  bit      expect_before = 1'b0;

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      ones[p] = 0;
      fill[p] = -1;
      complete[p] = 0;
      reset_seen[p] = 1'b0;
    end
    foreach (placed_word[w]) placed_word[w] = 0;
  end

  function automatic void word_error(int pair, string text);
    word_errors++;
    if (word_errors <= 8) $display("MISMATCH link word, pair %0d, stop %0d: %s", pair, stops_made, text);
  endfunction

  function automatic logic [5:0] payload_crc(logic [35:0] value);
    logic [5:0] crc;
    crc = '0;
    for (int i = 35; i >= 0; i--) crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ value[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  // fill is -1 before the first sync and while ones are counted
  function automatic void take_bit(int pair, logic value);
    logic [41:0] payload;
    if (fill[pair] < 0) begin
      if (value) begin
        ones[pair]++;
        return;
      end
      if (ones[pair] < 16) begin
        if (complete[pair] > 0) word_error(pair, $sformatf("a zero after %0d ones", ones[pair]));
        ones[pair] = 0;
        return;
      end
      if (complete[pair] > 0 && ones[pair] > 16 && !reset_seen[pair])
        word_error(pair, $sformatf("%0d ones between slots with no reset", ones[pair] - 16));
      reset_seen[pair] = 1'b0;
      slot_bits[pair] = '0;
      slot_bits[pair][15:0] = '1;
      fill[pair] = 17;
      ones[pair] = 0;
      return;
    end
    slot_bits[pair][fill[pair]] = value;
    if (fill[pair] % 8 == 0 && value) begin
      word_error(pair, $sformatf("group bit %0d of slot %0d is 1", fill[pair], complete[pair] + 1));
      fill[pair] = -1;
      ones[pair] = 1;
      return;
    end
    fill[pair]++;
    if (fill[pair] < 64) return;
    for (int g = 0; g < 6; g++)
      for (int i = 0; i < 7; i++) payload[41 - 7 * g - i] = slot_bits[pair][17 + 8 * g + i];
    if (payload_crc(payload[41:6]) != payload[5:0]) word_error(pair, $sformatf("CRC of payload %011h", payload));
    complete[pair]++;
    if (pair == 0) last_payload = payload;
    fill[pair] = -1;
    ones[pair] = 0;
  endfunction

  // Each edge reads the word taken at the edge before. The slot that the
  // serializers are in after the second link edge after the request is the
  // last one before the stop.
  always @(posedge clk_link) begin
    if (stops_wanted > 0 && cycle >= RESET_CYCLES) begin
      if (stop_request && request_time >= 0.0) begin
        link_edges++;
        if (link_edges == 1) request_position = (fill[0] < 0) ? ones[0] : fill[0];
        if (link_edges == 3) expected_last = complete[0] + 1;
      end

      if (stopped && expected_last >= 0) begin
        if (complete[0] != expected_last + (expect_before ? -1 : 0)) begin
          rule_errors++;
          if (rule_errors <= 8)
            $display("MISMATCH stop %0d: request at bit %0d, %0d slots sent before the stop, %0d expected", stops_made,
                     request_position, complete[0], expected_last + (expect_before ? -1 : 0));
        end
        if (request_position < 16) placed_sync++;
        else if (last_payload[40]) placed_header++;
        else if (last_payload[41]) placed_data++;
        else placed_idle++;
        placed_word[request_position / 4]++;
        expected_last = -1;
        link_edges = 0;
        request_time = -1.0;
      end

      if (!rst_link_n) begin
        if (link_words !== 16'hFFFF) begin
          stop_errors++;
          if (stop_errors <= 8) $display("MISMATCH stop %0d: link word %04h in reset", stops_made, link_words);
        end
        for (int p = 0; p < PAIRS; p++) reset_seen[p] = 1'b1;
      end

      // the first slot after a reset starts at the first edge out of it, so
      // its group bits follow exactly 16 ones
      for (int i = 0; i < 4 && restart_counting; i++) begin
        if (link_words[i]) begin
          restart_ones++;
        end else begin
          if (restart_ones != 16 && stops_made > 0) begin
            restart_errors++;
            if (restart_errors <= 8)
              $display("MISMATCH stop %0d: %0d ones after the reset before the groups, 16 expected", stops_made,
                       restart_ones);
          end
          restart_counting = 1'b0;
        end
      end
      if (rst_link_n && !link_reset_before) begin
        restart_counting = 1'b1;
        restart_ones = 0;
      end
      link_reset_before = rst_link_n;

      for (int i = 0; i < 4; i++)
        for (int p = 0; p < PAIRS; p++) take_bit(p, link_words[4 * p + i]);
    end
  end

  initial begin
    string schedule, frames_path, words_path;

    void'($value$plusargs("skip=%d", skip));
    if (!$value$plusargs("frames=%s", frames_path)) $fatal(1, "no +frames=FILE given");
    load_frames(frames_path);
    file_mode = $value$plusargs("words=%s", words_path);
    if (file_mode) begin
      int fd;
      logic [15:0] word;
      fd = $fopen(words_path, "r");
      if (fd == 0) $fatal(1, "cannot open %s", words_path);
      while (file_length < FILE_WORDS && $fscanf(fd, "%h", word) == 1) begin
        file_words[file_length] = word;
        file_length++;
      end
      $fclose(fd);
      end_cycle = file_length / 2 + 64;
    end else begin
      if (!$value$plusargs("core=%s", schedule)) $fatal(1, "no +core=FILE or +words=FILE given");
      load_schedule(schedule);
    end

    void'($value$plusargs("stops=%d", stops_wanted));
    stop_at_once = $test$plusargs("stop_at_once");
    expect_before = $test$plusargs("stop_expect_before");

    wait (cycle >= end_cycle);
    if (stops_wanted > 0) begin
      int words_hit;
      words_hit = 0;
      foreach (placed_word[w]) if (placed_word[w] > 0) words_hit++;
      tally($sformatf("link stops made (%0d of %0d)", stops_made, stops_wanted), stops_made < stops_wanted);
      tally("link slots whole on every pair, ones only between them", word_errors);
      tally("link last slot the one after the second link edge after the request", rule_errors);
      tally("link words all ones in reset", stop_errors);
      tally("link first slot at the first edge after the reset", restart_errors);
      tally($sformatf("link requests in the sync (%0d), in header (%0d), data (%0d) and idle (%0d) slots, on %0d of 16 words",
                      placed_sync, placed_header, placed_data, placed_idle, words_hit),
            (placed_sync == 0) + (placed_header == 0) + (placed_data == 0) + (placed_idle == 0) + 16 - words_hit);
    end else begin
      pair[0].backend.summarize();
      pair[1].backend.summarize();
      pair[2].backend.summarize();
      pair[3].backend.summarize();
    end
    if (!file_mode)
      tally($sformatf("frame queue overflow flag (%0d, expected %0d)", frame_lost, expected_lost),
            frame_lost !== 1'(expected_lost));
    report("link_tb");
    $finish;
  end

endmodule
