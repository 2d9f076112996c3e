`timescale 1ns / 1ps

// The trace FIFO is filled by holding off the writer's HyperRAM grant, which
// no board input can do, then drained to check what the writer kept.
module tb_trace_fifo;

  localparam int RECORDS = 786432;
  localparam logic [21:0] REGION_BASE = 22'h10_0000;

  // 1,024 words of four per record, and a record needs room for eight
  localparam int KEPT = (1024 - 8) / 4 + 1;

  logic clk_core = 1'b0;
  logic clk_hram = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hram_n = 1'b0;

  always #10 clk_core = ~clk_core;
  always #5 clk_hram = ~clk_hram;

  logic               trace_arm = 1'b0;
  logic               trace_stop = 1'b0;
  logic [4:0]         trace_channel = 5'd9;
  logic               sample_valid = 1'b0;
  logic [127:0][10:0] sample_data = '0;
  logic [15:0]        sample_index = '0;
  logic [31:0]        sample_number = 32'd6;
  logic               trace_running, trace_full, trace_read_ahead;
  logic [31:0]        trace_fill;
  logic               write_request, write_grant, wdata_read, write_done;
  logic [21:0]        write_address, write_pointer;
  logic [6:0]         write_count;
  logic [15:0]        wdata;
  logic               hram_running;

  bf_trace #(.RECORDS(RECORDS)) trace (
    .clk_core, .rst_core_n, .trace_arm, .trace_stop, .trace_channel,
    .sample_valid, .sample_data, .sample_index, .sample_number,
    .trace_running, .trace_full, .trace_read_ahead, .trace_fill,
    .clk_hram, .rst_hram_n, .write_request, .write_address, .write_count, .write_grant,
    .wdata_read, .wdata, .write_done, .read_ahead_event(1'b0), .hram_running, .write_pointer
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string label);
    if (ok) begin
      passed++;
      $display("PASS %s", label);
    end else begin
      failed++;
      $display("FAIL %s", label);
    end
  endfunction

  // decimator output of tracker (channel, beam) at sample j
  function automatic logic [10:0] decimated(int j, int channel, int beam);
    return 11'(j * 37 + channel * 5 + beam * 301);
  endfunction

  function automatic logic [63:0] record_of(int j);
    logic [63:0] value;
    value = '0;
    for (int b = 0; b < 4; b++) value[11 * b +: 11] = decimated(j, int'(trace_channel), b);
    value[59:44] = 16'(j);
    value[63:60] = sample_number[3:0];
    return value;
  endfunction

  // one decimated sample every eight core cycles
  int offered = 0;
  bit sampling = 1'b0;

  always @(posedge clk_core) begin
    sample_valid <= 1'b0;
    if (sampling && offered < 4096 && $time % 160 == 150) begin
      for (int c = 0; c < 32; c++)
        for (int b = 0; b < 4; b++) sample_data[32 * b + c] <= decimated(offered, c, b);
      sample_index <= 16'(offered);
      sample_valid <= 1'b1;
      offered <= offered + 1;
    end
  end

  // HyperRAM side: bursts are granted only while open, as a fetch that
  // keeps the controller would allow
  bit          grant_open = 1'b0;
  logic [15:0] written [4096];
  int          words_written = 0;
  int          bursts = 0;
  int          address_errors = 0;
  int          burst_left = 0;
  logic [21:0] burst_address;

  assign write_grant = grant_open && write_request && burst_left == 0;

  // the FIFO gives a word in the cycle after it is read
  logic word_taken = 1'b0;

  always @(posedge clk_hram) begin
    write_done <= 1'b0;
    wdata_read <= 1'b0;
    word_taken <= wdata_read;
    if (write_grant) begin
      burst_left <= int'(write_count);
      burst_address <= write_address;
      if (write_address != REGION_BASE + 22'(words_written)) address_errors++;
      bursts++;
    end else if (burst_left > 0 && !wdata_read && !word_taken) begin
      wdata_read <= 1'b1;
    end else if (word_taken) begin
      if (burst_address - REGION_BASE < 22'd4096) written[int'(burst_address - REGION_BASE)] = wdata;
      else address_errors++;
      burst_address <= burst_address + 22'd1;
      words_written++;
      if (burst_left == 1) write_done <= 1'b1;
      burst_left <= burst_left - 1;
    end
  end

  int wrong;
  logic [63:0] wanted, got;

  initial begin
    grant_open = $test$plusargs("open_grant");
    for (int i = 0; i < 4096; i++) written[i] = 16'hxxxx;
    #100 rst_core_n = 1'b1;
    rst_hram_n = 1'b1;
    repeat (10) @(posedge clk_core);
    trace_arm <= 1'b1;
    @(posedge clk_core) trace_arm <= 1'b0;
    repeat (20) @(posedge clk_core);
    check(trace_running && !trace_full && trace_fill == 0, "armed with an empty FIFO");

    // far more samples than the FIFO holds, with no grant
    sampling = 1'b1;
    wait (offered == 400);
    repeat (20) @(posedge clk_core);
    check(trace_full && !trace_running && trace_fill == 32'(KEPT),
          $sformatf("FIFO full stops the trace: full %0d, running %0d, TRACE_FILL %0d (%0d wanted)", trace_full,
                    trace_running, trace_fill, KEPT));
    check(words_written == 0, $sformatf("no word written while the grant is held off (%0d)", words_written));

    // the writer drains what was kept, and nothing after the stop
    grant_open = 1'b1;
    wait (offered == 1000);
    repeat (600) @(posedge clk_hram);
    check(words_written == 4 * KEPT && address_errors == 0,
          $sformatf("%0d words written in %0d bursts from the region base (%0d wanted), %0d address errors",
                    words_written, bursts, 4 * KEPT, address_errors));
    wrong = 0;
    for (int r = 0; r < KEPT; r++) begin
      wanted = record_of(r);
      for (int w = 0; w < 4; w++) got[16 * w +: 16] = written[4 * r + w];
      if (got !== wanted) begin
        if (wrong < 4) $display("  record %0d: %016h, %016h wanted", r, got, wanted);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d kept records equal to their samples", KEPT - wrong, KEPT));
    check(trace_full && !trace_running && trace_fill == 32'(KEPT) && !hram_running,
          $sformatf("still stopped after the drain: TRACE_FILL %0d", trace_fill));

    // ARM clears full and the count
    trace_arm <= 1'b1;
    @(posedge clk_core) trace_arm <= 1'b0;
    repeat (40) @(posedge clk_core);
    check(!trace_full && trace_running && write_pointer == REGION_BASE,
          $sformatf("ARM after the stop: full %0d, running %0d, pointer %06h", trace_full, trace_running,
                    write_pointer));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    check(1'b0, "time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
