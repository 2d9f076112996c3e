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

  bf_link_tx dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .out_header(out_header), .out_emission(out_emission),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause), .frame_lost(frame_lost),
    .clk_link(clk_link), .rst_link_n(rst_link_n), .stop_request(1'b0), .stopped(),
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
    rst_link_n = cycle >= RESET_CYCLES;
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
      receiving <= rst_link_n;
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

    wait (cycle >= end_cycle);
    pair[0].backend.summarize();
    pair[1].backend.summarize();
    pair[2].backend.summarize();
    pair[3].backend.summarize();
    if (!file_mode)
      tally($sformatf("frame queue overflow flag (%0d, expected %0d)", frame_lost, expected_lost),
            frame_lost !== 1'(expected_lost));
    report("link_tb");
    $finish;
  end

endmodule
