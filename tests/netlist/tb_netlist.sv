`timescale 1ns / 1ps

module tb_netlist;

  localparam int LATENCY = 1600;
  localparam int HEADER_LEAD = 128;
  localparam int RESET_CYCLES = 8;
  localparam int BANK_START = 16;
  localparam int SET_WORDS = 1024;
  localparam int MARKER_CYCLE = 1056;
  localparam int MAX_WORDS = 4 * 1664;

  int passed = 0;
  int failed = 0;
  int shown = 0;

  function automatic void tally(string what, int errors);
    if (errors == 0) passed++;
    else begin
      failed++;
      $display("FAIL %s: %0d errors", what, errors);
    end
  endfunction

  function automatic void mismatch(int cycle, string what);
    if (shown < 12) $display("MISMATCH cycle %0d: %s", cycle, what);
    shown++;
  endfunction

  // case files and emission context
  string emission_file, set_file, expected_file;
  int window, number, set_index, buffer, parity;

  logic [127:0] replay [MAX_WORDS];
  logic [15:0]  set_words [SET_WORDS];
  logic [63:0]  expected [MAX_WORDS / 2];
  bf_pkg::emission_t emission;
  int samples;
  int load_errors = 0;

  initial begin
    if (!$value$plusargs("emission=%s", emission_file) || !$value$plusargs("set=%s", set_file) ||
        !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("window=%d", window) ||
        !$value$plusargs("number=%d", number) || !$value$plusargs("set_index=%d", set_index) ||
        !$value$plusargs("buffer=%d", buffer) || !$value$plusargs("parity=%d", parity))
      $fatal(1, "usage: +emission= +set= +expected= +window= +number= +set_index= +buffer= +parity=");
    if (window < 32 || window > 1664) $fatal(1, "window %0d outside 32..1664", window);
    samples = 2 * window;

    // a short or missing file leaves unknown words behind
    for (int i = 0; i < MAX_WORDS; i++) replay[i] = 'x;
    for (int i = 0; i < MAX_WORDS / 2; i++) expected[i] = 'x;
    for (int i = 0; i < SET_WORDS; i++) set_words[i] = 'x;
    $readmemh(emission_file, replay, 0, 4 * window - 1);
    $readmemh(set_file, set_words);
    $readmemh(expected_file, expected, 0, samples - 1);
    for (int i = 0; i < 4 * window; i++) if ($isunknown(replay[i])) load_errors++;
    for (int i = 0; i < samples; i++) if ($isunknown(expected[i])) load_errors++;
    for (int i = 0; i < SET_WORDS; i++) if ($isunknown(set_words[i])) load_errors++;

    emission = '0;
    emission.number = 32'(number);
    emission.set_index = 10'(set_index);
    emission.buffer = 1'(buffer);
    emission.window = 11'(window);
    emission.parity = 1'(parity);
  end

  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  logic rst_n = 1'b0;
  logic [31:0] in_bits = '0;
  logic in_marker = 1'b0;
  logic [59:0] in_emission = '0;
  logic [27:0] bank_write = '0;
  logic out_header, out_valid, out_last;
  logic [59:0] out_emission;
  logic [63:0] out_samples;

  bf_core dut (
    .clk(clk), .rst_n(rst_n), .in_bits(in_bits), .in_marker(in_marker), .in_emission(in_emission),
    .bank_write(bank_write), .out_header(out_header), .out_emission(out_emission), .out_valid(out_valid),
    .out_samples(out_samples), .out_last(out_last), .trace_valid(), .trace_samples(), .trace_index(),
    .trace_number()
  );

  // stimulus, driven 1 ns after the edge that starts each cycle
  int cycle = -1;
  int end_cycle;

  initial begin
    int bit_index;
    bf_pkg::bank_write_t write;
    logic [127:0] word;

    #0;
    end_cycle = MARKER_CYCLE + LATENCY + 8 * (samples - 1) + 16;
    forever begin
      @(posedge clk);
      #1.0;
      cycle++;
      rst_n = cycle >= RESET_CYCLES;

      // parameter set into the bank of the emission's buffer
      write = '0;
      if (cycle >= BANK_START && cycle < BANK_START + SET_WORDS) begin
        write.enable = 1'b1;
        write.buffer = 1'(buffer);
        write.address = 10'(cycle - BANK_START);
        write.data = set_words[cycle - BANK_START];
      end
      bank_write = write;

      // replay bits, one word per four cycles, gap bits 0 outside the window
      bit_index = cycle - MARKER_CYCLE;
      in_bits = '0;
      if (bit_index >= 0 && bit_index < 16 * window) begin
        word = replay[bit_index / 4];
        for (int c = 0; c < 32; c++) in_bits[c] = word[4 * c + bit_index % 4];
      end
      in_marker = bit_index == 0;

      // the context is valid only with the marker
      in_emission = in_marker ? emission : ~emission;
    end
  end

  // outputs, checked in mid-cycle
  int header_errors = 0;
  int sample_errors = 0;
  int last_errors = 0;
  int stray_headers = 0;
  int stray_samples = 0;
  int first_valid = -1;

  always @(negedge clk) begin
    int offset, sample;
    if (cycle >= RESET_CYCLES && cycle <= end_cycle) begin
      if (cycle == MARKER_CYCLE + LATENCY - HEADER_LEAD) begin
        if (out_header !== 1'b1 || out_emission !== 60'(emission)) begin
          header_errors++;
          mismatch(cycle, $sformatf("out_header %b, out_emission %h, expected %h", out_header, out_emission, emission));
        end
      end else if (out_header !== 1'b0) begin
        stray_headers++;
        mismatch(cycle, $sformatf("out_header %b with no header due", out_header));
      end

      if (out_valid === 1'b1 && first_valid < 0) first_valid = cycle;
      offset = cycle - MARKER_CYCLE - LATENCY;
      sample = offset / 8;
      if (offset >= 0 && offset % 8 == 0 && sample < samples) begin
        if (out_valid !== 1'b1 || out_samples !== expected[sample]) begin
          sample_errors++;
          mismatch(cycle, $sformatf("sample %0d: out_valid %b, out_samples %h, expected %h", sample, out_valid,
                                    out_samples, expected[sample]));
        end
        if (out_last !== (sample == samples - 1)) begin
          last_errors++;
          mismatch(cycle, $sformatf("sample %0d: out_last %b", sample, out_last));
        end
      end else if (out_valid !== 1'b0) begin
        stray_samples++;
        mismatch(cycle, $sformatf("out_valid %b with no sample due", out_valid));
      end
    end
  end

  initial begin
    wait (cycle == end_cycle + 1);
    @(negedge clk);
    tally("case files read in full", load_errors);
    tally($sformatf("sample 0 at marker + %0d (first out_valid at marker + %0d)", LATENCY,
                    first_valid - MARKER_CYCLE), first_valid == MARKER_CYCLE + LATENCY ? 0 : 1);
    tally($sformatf("out_header and out_emission at marker + %0d", LATENCY - HEADER_LEAD), header_errors);
    tally($sformatf("%0d samples of out_samples", samples), sample_errors);
    tally("out_last on the last sample only", last_errors);
    tally("no out_header outside its cycle", stray_headers);
    tally("no out_valid outside the sample cycles", stray_samples);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
