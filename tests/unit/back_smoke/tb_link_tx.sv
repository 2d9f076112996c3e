`timescale 1ns/1ps
module tb_link_tx;

  logic clk_core = 1'b0, clk_link = 1'b0;
  logic rst_core_n = 1'b0, rst_link_n = 1'b0;
  logic out_header = 1'b0, out_valid = 1'b0, out_last = 1'b0;
  bf_pkg::emission_t out_emission = '0, frame_emission = '0;
  logic [bf_pkg::BEAMS*bf_pkg::SAMPLE_BITS-1:0] out_samples = '0;
  logic frame_push = 1'b0, frame_dropped = 1'b0;
  logic [3:0] frame_cause = '0;
  logic [15:0] link_words;

  bf_link_tx dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .out_header(out_header), .out_emission(out_emission),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .frame_push(frame_push), .frame_emission(frame_emission), .frame_dropped(frame_dropped),
    .frame_cause(frame_cause),
    .clk_link(clk_link), .rst_link_n(rst_link_n), .stop_request(1'b0), .stopped(),
    .link_words(link_words)
  );

  // link clock at twice the core clock, offset in phase
  initial #3 forever #5 clk_link = ~clk_link;
  always #10 clk_core = ~clk_core;

  string folder;
  int drive_file, word_file, total;
  logic push_line, dropped_line, header_line, valid_line, last_line;
  logic [3:0] cause_line;
  logic [63:0] push_emission, header_emission, samples_line;
  logic running = 1'b0;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) $fatal(1, "missing +dir=");
    drive_file = $fopen({folder, "/link_drive.hex"}, "r");
    word_file = $fopen({folder, "/link_words.hex"}, "w");
    if (drive_file == 0 || word_file == 0) $fatal(1, "cannot open files in %s", folder);
    if ($fscanf(drive_file, "%d", total) != 1) $fatal(1, "bad link_drive.hex");

    repeat (3) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    running <= 1'b1;
    for (int c = 0; c < total; c++) begin
      if ($fscanf(drive_file, "%h %h %h %h %h %h %h %h %h", push_line, push_emission,
                  dropped_line, cause_line, header_line, header_emission, valid_line,
                  last_line, samples_line) != 9)
        $fatal(1, "short link_drive.hex at cycle %0d", c);
      frame_push <= push_line;
      frame_emission <= push_emission[$bits(bf_pkg::emission_t)-1:0];
      frame_dropped <= dropped_line;
      frame_cause <= cause_line;
      out_header <= header_line;
      if (header_line) out_emission <= header_emission[$bits(bf_pkg::emission_t)-1:0];
      out_valid <= valid_line;
      out_last <= last_line;
      out_samples <= samples_line;
      @(posedge clk_core);
    end
    $fclose(word_file);
    $display("DONE tb_link_tx %s: %0d core cycles", folder, total);
    $finish;
  end

  always @(posedge clk_link) begin
    if (running) $fwrite(word_file, "%04x\n", link_words);
  end

endmodule
