`timescale 1ns / 1ps

module tb_host;

  localparam int TRACE_RECORDS = 1000;
  localparam int START_CLOCKS = 100;
  localparam int SET_WORDS = bf_pkg::SET_WORDS;

  // clocks
  logic clk_usb = 1'b0, clk_core = 1'b0, clk_hram = 1'b0, clk_hram_90 = 1'b0;

  always #8.333 clk_usb = !clk_usb;
  always #10 clk_core = !clk_core;
  always #5 clk_hram = !clk_hram;
  initial begin
    #2.5;
    forever #5 clk_hram_90 = !clk_hram_90;
  end

  // one reset per domain
  logic arst_usb_n = 1'b0, arst_core_n = 1'b0, arst_hram_n = 1'b0;
  logic rst_usb_n, rst_core_n, rst_hram_n;

  bf_reset_sync usb_reset (.clk(clk_usb), .arst_n(arst_usb_n), .rst_n(rst_usb_n));
  bf_reset_sync core_reset (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_core_n));
  bf_reset_sync hram_reset (.clk(clk_hram), .arst_n(arst_hram_n), .rst_n(rst_hram_n));

  // pins
  wire  [7:0] usb_data;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic       hram_ck, hram_cs_n, hram_reset_n;
  wire        hram_rwds;
  wire  [7:0] hram_dq;

  pulldown (hram_rwds);

  // status inputs
  logic [3:0]        drop_count_select;
  logic [31:0]       drop_count;
  logic [32:0][31:0] lane_status;

  assign drop_count = 32'h0D00_0000 + drop_count_select;
  initial for (int i = 0; i < 33; i++) lane_status[i] = 32'h1A00_0000 + i;

  logic [32:0][17:0] lane_margins;

  initial for (int i = 0; i < 33; i++) lane_margins[i] = 18'h2_0000 + 18'(257 * i);

  // core side of fetch and trace
  logic               fetch_request = 1'b0;
  logic [9:0]         fetch_set = '0;
  logic               fetch_buffer = 1'b0;
  logic [31:0]        fetch_number = '0;
  logic [1:0]         bank_ready;
  logic [1:0][31:0]   bank_number;
  logic [1:0]         bank_set_bad;
  bf_pkg::bank_write_t bank_write;
  logic               sample_valid = 1'b0;
  logic [127:0][10:0] sample_data = '0;
  logic [15:0]        sample_index = '0;
  logic [31:0]        sample_number = '0;

  logic        capture_enable, trigger_mode, trigger_trained;
  logic [10:0] window, sequence_length;
  logic [6:0]  trigger_tap, trigger_offset;
  logic        train_request, soft_reset_core, soft_reset_link, soft_reset_hram, soft_reset_usb;

  bf_host #(.HRAM_START_CLOCKS(START_CLOCKS), .TRACE_RECORDS(TRACE_RECORDS)) dut (
    .clk_usb, .rst_usb_n, .clk_core, .rst_core_n, .clk_hram, .clk_hram_90, .rst_hram_n,
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .hram_ck, .hram_cs_n, .hram_reset_n, .hram_rwds, .hram_dq,
    .capture_enable, .trigger_mode, .trigger_trained, .window, .sequence_length, .trigger_tap, .trigger_offset,
    .train_request, .soft_reset_core, .soft_reset_link, .soft_reset_hram, .soft_reset_usb,
    .left_state(2'd3), .right_state(2'd2), .left_clock_good(1'b1), .right_clock_good(1'b0), .buffer_busy(2'b01),
    .protocol_error(1'b0), .emissions(32'd4242), .left_startups(16'd3), .right_startups(16'd5),
    .drop_count_select, .drop_count, .lane_status, .lane_margins, .fifo_faults(16'hFA17),
    .fetch_request, .fetch_set, .fetch_buffer, .fetch_number, .bank_ready, .bank_number, .bank_set_bad, .bank_write,
    .sample_valid, .sample_data, .sample_index, .sample_number
  );

  hram_model #(.LATENCY_CLOCKS(12)) device (
    .ck(hram_ck), .cs_n(hram_cs_n), .reset_n(hram_reset_n), .rwds(hram_rwds), .dq(hram_dq)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("error at %0t: %s", $time, message);
  endtask

  // USB FIFO bridge, FT232H side: outputs change 3 ns after each clock edge
  byte unsigned to_board [$];
  byte unsigned from_board [$];
  logic [7:0]   bridge_data = '0;
  logic         bridge_rxf_n = 1'b1, bridge_txe_n = 1'b1;
  int           txe_busy_percent = 20;

  assign usb_data = !usb_oe_n ? bridge_data : 8'bz;
  assign usb_rxf_n = bridge_rxf_n;
  assign usb_txe_n = bridge_txe_n;

  always @(posedge clk_usb) begin
    if (!usb_rd_n && !usb_rxf_n) void'(to_board.pop_front());
    if (!usb_wr_n && !usb_txe_n) from_board.push_back(usb_data);
    if (!usb_oe_n && dut.usb_port.data_oe) fail("both ends drive usb_data");
    #3;
    bridge_rxf_n = to_board.size() == 0;
    bridge_data = to_board.size() != 0 ? to_board[0] : 8'h00;
    bridge_txe_n = $urandom_range(99) < txe_busy_percent;
  end

  byte unsigned reply [$];

  // bytes go out low byte first
  task automatic send(input int count, input logic [79:0] bytes);
    for (int i = 0; i < count; i++) to_board.push_back(bytes[8*i +: 8]);
  endtask

  task automatic receive(input int count);
    int waited = 0;
    while (from_board.size() < count && waited < 400000) begin
      @(posedge clk_usb);
      waited++;
    end
    if (from_board.size() < count) fail($sformatf("reply of %0d bytes timed out, %0d came", count, from_board.size()));
    reply = {};
    while (reply.size() < count && from_board.size() != 0) reply.push_back(from_board.pop_front());
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input byte unsigned status);
    send(7, {data[31:24], data[23:16], data[15:8], data[7:0], address[15:8], address[7:0], 8'h10});
    receive(2);
    if (reply.size() != 2 || reply[0] != 8'h90 || reply[1] != status)
      fail($sformatf("register write %h: reply %h %h, status %0d expected", address, reply[0], reply[1], status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input byte unsigned status);
    send(3, {address[15:8], address[7:0], 8'h11});
    receive(6);
    data = {reply[5], reply[4], reply[3], reply[2]};
    if (reply[0] != 8'h91 || reply[1] != status)
      fail($sformatf("register read %h: reply %h %h, status %0d expected", address, reply[0], reply[1], status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data, 0);
    if (data !== expected) fail($sformatf("register %h reads %h, %h expected", address, data, expected));
  endtask

  // the words to write are taken from the payload queue
  logic [15:0] payload [$];
  logic [15:0] pattern [$];

  task automatic hram_write(input int address, input int first, input int count, input byte unsigned status);
    logic [15:0] word;
    send(6, {count[15:8], count[7:0], address[23:16], address[15:8], address[7:0], 8'h20});
    for (int i = 0; i < count; i++) begin
      word = payload[first + i];
      send(2, {word[15:8], word[7:0]});
    end
    receive(2);
    if (reply[0] != 8'hA0 || reply[1] != status)
      fail($sformatf("HyperRAM write %h: reply %h %h, status %0d expected", address, reply[0], reply[1], status));
  endtask

  logic [15:0] words [$];

  task automatic hram_read(input int address, input int count);
    int length;
    length = 2 + 2 * count;
    send(6, {count[15:8], count[7:0], address[23:16], address[15:8], address[7:0], 8'h21});
    receive(length);
    if (reply[0] != 8'hA1 || reply[1] != 0) fail($sformatf("HyperRAM read %h: reply %h %h", address, reply[0], reply[1]));
    words = {};
    for (int i = 0; i < count; i++) words.push_back({reply[3 + 2*i], reply[2 + 2*i]});
  endtask

  // parameter set s: word 3 of beam block 0 carries the set index, and word 239 of
  // every block the lag. Set 11 was compiled for the lag 1,024 in its last block only.
  localparam int OLD_LAG_SET = 11;

  function automatic logic [15:0] set_word(input int set_index, input int index_field, input int w);
    if (w == 3) return 16'(index_field);
    if (w % 256 == bf_pkg::LAG_OFFSET)
      return (set_index == OLD_LAG_SET && w / 256 == 3) ? 16'd1024 : 16'(bf_pkg::IMAGE_LAG);
    return 16'(set_index * 7919 + w * 31 + 5);
  endfunction

  task automatic write_set(input int set_index, input int index_field);
    payload = {};
    for (int w = 0; w < SET_WORDS; w++) payload.push_back(set_word(set_index, index_field, w));
    for (int part = 0; part < SET_WORDS / 256; part++)
      hram_write(set_index * 2 * SET_WORDS + part * 512, part * 256, 256, 0);
  endtask

  task automatic check_words(input string what, input int count);
    int wrong = 0;
    for (int i = 0; i < count; i++) if (words[i] !== pattern[i]) wrong++;
    if (wrong != 0) fail($sformatf("%s: %0d of %0d words differ", what, wrong, count));
  endtask

  // bank writes seen by the core
  logic [15:0] bank_image [2][SET_WORDS];
  int          bank_writes [2];
  int          last_address [2];
  int          order_errors = 0;

  always @(posedge clk_core) if (bank_write.enable) begin
    bank_image[bank_write.buffer][bank_write.address] = bank_write.data;
    if (int'(bank_write.address) != last_address[bank_write.buffer] + 1 && bank_write.address != 0) order_errors++;
    last_address[bank_write.buffer] = bank_write.address;
    bank_writes[bank_write.buffer]++;
  end

  task automatic fetch(input int buffer, input int set_index, input int number);
    @(posedge clk_core);
    fetch_request <= 1'b1;
    fetch_buffer <= 1'(buffer);
    fetch_set <= 10'(set_index);
    fetch_number <= number;
    @(posedge clk_core);
    fetch_request <= 1'b0;
  endtask

  task automatic wait_bank(input int buffer);
    int waited = 0;
    while (!bank_ready[buffer] && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!bank_ready[buffer]) fail($sformatf("bank %0d not ready", buffer));
  endtask

  task automatic check_bank(input int buffer, input int set_index, input int index_field, input int number,
                            input logic set_bad);
    int wrong = 0;
    wait_bank(buffer);
    for (int w = 0; w < SET_WORDS; w++) if (bank_image[buffer][w] !== set_word(set_index, index_field, w)) wrong++;
    if (wrong != 0) fail($sformatf("bank %0d: %0d words differ from set %0d", buffer, wrong, set_index));
    if (bank_number[buffer] != number) fail($sformatf("bank %0d number %0d, %0d expected", buffer, bank_number[buffer], number));
    if (bank_set_bad[buffer] !== set_bad) fail($sformatf("bank %0d set_bad %b", buffer, bank_set_bad[buffer]));
  endtask

  // decimated samples of one emission, one every 8 core cycles
  function automatic logic [10:0] sample_value(input int tracker, input int j);
    return 11'(tracker * 13 + j * 5 + 1);
  endfunction

  task automatic play(input int number, input int samples);
    for (int j = 0; j < samples; j++) begin
      @(posedge clk_core);
      sample_valid <= 1'b1;
      sample_index <= 16'(j);
      sample_number <= number;
      for (int t = 0; t < 128; t++) sample_data[t] <= sample_value(t, j);
      @(posedge clk_core);
      sample_valid <= 1'b0;
      repeat (6) @(posedge clk_core);
    end
  endtask

  function automatic logic [63:0] trace_record(input int channel, input int number, input int j);
    logic [63:0] record;
    for (int b = 0; b < 4; b++) record[11*b +: 11] = sample_value(32*b + channel, j);
    record[59:44] = 16'(j);
    record[63:60] = 4'(number);
    return record;
  endfunction

  task automatic check_trace(input int channel, input int number, input int records);
    logic [63:0] record;
    int wrong = 0;
    int count;
    int address;
    for (int first = 0; first < records; first += 256) begin
      count = (records - first > 256) ? 256 : records - first;
      address = 32'h200000 + 8 * first;
      hram_read(address, 4 * count);
      for (int r = 0; r < count; r++) begin
        record = {words[4*r+3], words[4*r+2], words[4*r+1], words[4*r]};
        if (record !== trace_record(channel, number, first + r)) begin
          if (wrong == 0) $display("trace record %0d: %h, %h expected", first + r, record, trace_record(channel, number, first + r));
          wrong++;
        end
      end
    end
    if (wrong != 0) fail($sformatf("%0d of %0d trace records differ", wrong, records));
  endtask

  // host bursts against the set being fetched. a burst that overlaps the set may be granted
  // in the first cycle of its fetch at the latest.
  logic       busy_before = 1'b0;
  logic [9:0] set_before = '0;
  int         host_waiting_set = -1;

  function automatic bit overlaps_set(input int address, input int count, input int set_index);
    return address < (set_index + 1) * SET_WORDS && address + count > set_index * SET_WORDS;
  endfunction

  always @(posedge clk_hram) begin
    if (rst_hram_n && dut.fetch_busy && !busy_before && dut.client_request[2] && !dut.client_grant[2])
      host_waiting_set = dut.fetch_active_set;
    if (rst_hram_n && dut.client_grant[2] && dut.client_write[2] && dut.fetch_busy && busy_before
        && dut.fetch_active_set == set_before
        && overlaps_set(dut.client_address[2], dut.client_count[2], dut.fetch_active_set))
      fail($sformatf("host write burst at %h granted while set %0d is fetched", dut.client_address[2],
                     dut.fetch_active_set));
    busy_before = dut.fetch_busy;
    set_before = dut.fetch_active_set;
  end

  // register requests seen by the register file
  int bus_requests = 0;
  always @(posedge clk_core) if (dut.bus_request) bus_requests++;

  task automatic wait_usb(input int cycles);
    repeat (cycles) @(posedge clk_usb);
  endtask

  initial begin
    logic [31:0] data;
    logic [15:0] word;
    int requests_before;
    int wrong;

    if ($test$plusargs("bad_memory")) device.corrupt_address = 5 * SET_WORDS + 100;

    #100;
    arst_usb_n = 1'b1;
    arst_core_n = 1'b1;
    arst_hram_n = 1'b1;
    wait_usb(20);

    $display("registers");
    reg_expect(16'h000, 32'h5042_4631);
    reg_expect(16'h004, 32'h0002_0000);
    reg_expect(16'h00C, 32'(bf_pkg::WINDOW_MAX));
    reg_expect(16'h010, 32'd1);
    reg_write(16'h00C, 32'd100, 0);
    reg_expect(16'h00C, 32'd100);
    if (window != 11'd100) fail("window output");
    reg_write(16'h00C, 32'd5, 0);
    if (window != 11'(bf_pkg::WINDOW_MIN)) fail($sformatf("window not clamped to %0d", bf_pkg::WINDOW_MIN));
    reg_write(16'h010, 32'd2000, 0);
    if (sequence_length != 11'd1024) fail("sequence length not clamped");
    reg_write(16'h008, 32'h0000_0007, 0);
    if (!capture_enable || !trigger_mode || !trigger_trained) fail("control outputs");
    reg_write(16'h014, 32'h0000_4D35, 0);
    if (trigger_tap != 7'h35 || trigger_offset != 7'h4D) fail("trigger outputs");
    reg_expect(16'h01C, 32'h0000_005B);
    reg_expect(16'h020, 32'd4242);
    reg_expect(16'h024, 32'h0D00_0000);
    reg_expect(16'h028, 32'h0005_0003);
    reg_expect(16'h040, 32'h0D00_0001);
    reg_expect(16'h064, 32'h0D00_000A);
    reg_expect(16'h100, 32'h1A00_0000);
    reg_expect(16'h180, 32'h1A00_0020);
    reg_expect(16'h030, 32'h0000_FA17);
    reg_expect(16'h200, 32'h0002_0000);
    reg_expect(16'h280, 32'h0002_2020);
    reg_read(16'h068, data, 1);
    reg_read(16'h184, data, 1);
    reg_read(16'h034, data, 1);
    reg_read(16'h284, data, 1);
    reg_write(16'h002, 32'd1, 1);
    send(1, {8'h55});
    receive(2);
    if (reply[0] != 8'hFF || reply[1] != 8'h55) fail($sformatf("unknown opcode reply %h %h", reply[0], reply[1]));

    $display("HyperRAM write and read");
    pattern = {};
    for (int i = 0; i < 300; i++) pattern.push_back(16'(i * 257 + 3));
    payload = pattern;
    hram_write(32'h01_0000, 0, 300, 0);
    hram_read(32'h01_0000, 300);
    check_words("HyperRAM read back", 300);
    hram_read(32'h01_0002, 1);
    if (words[0] !== pattern[1]) fail("single word read");
    send(6, {8'h00, 8'h01, 8'h00, 8'h00, 8'h01, 8'h21});
    receive(2);
    if (reply[1] != 1) fail("odd address not refused");
    send(6, {8'h00, 8'h02, 8'h7F, 8'hFF, 8'hFE, 8'h21});
    receive(2);
    if (reply[1] != 1) fail("read past the end not refused");
    send(6, {8'h10, 8'h01, 8'h00, 8'h00, 8'h00, 8'h21});
    receive(2);
    if (reply[1] != 2) fail("count above 4096 not refused");
    send(10, {8'h44, 8'h33, 8'h22, 8'h11, 8'h00, 8'h02, 8'h00, 8'h00, 8'h01, 8'h20});
    receive(2);
    if (reply[0] != 8'hA0 || reply[1] != 1) fail("odd write address not refused");
    reg_expect(16'h000, 32'h5042_4631);

    $display("parameter fetch");
    write_set(5, 5);
    write_set(6, 9);
    fetch(1, 5, 77);
    check_bank(1, 5, 5, 77, 1'b0);
    if (bank_writes[1] != SET_WORDS) fail($sformatf("%0d bank writes", bank_writes[1]));
    fetch(0, 6, 78);
    check_bank(0, 6, 9, 78, 1'b1);
    fetch(0, 5, 79);
    repeat (200) @(posedge clk_core);
    fetch(0, 6, 80);
    check_bank(0, 6, 9, 80, 1'b1);
    write_set(OLD_LAG_SET, OLD_LAG_SET);
    fetch(1, OLD_LAG_SET, 84);
    repeat (2) @(posedge clk_core);
    check_bank(1, OLD_LAG_SET, OLD_LAG_SET, 84, 1'b1);
    if (order_errors != 0) fail($sformatf("%0d bank writes out of order", order_errors));

    $display("host write held behind a fetch");
    fetch(1, 5, 81);
    repeat (30) @(posedge clk_core);
    payload = {};
    for (int i = 0; i < 16; i++) payload.push_back(16'hBEEF);
    hram_write(5 * 2 * SET_WORDS + 40, 0, 16, 0);
    check_bank(1, 5, 5, 81, 1'b0);
    payload = {};
    for (int i = 0; i < 16; i++) payload.push_back(set_word(5, 5, 20 + i));
    hram_write(5 * 2 * SET_WORDS + 40, 0, 16, 0);

    // the last byte of the write is held back until the fetch of set 8 has been granted its
    // last burst, so the write is waiting for the controller when the fetch of set 7 starts
    $display("host write waiting when a fetch of its set starts");
    write_set(8, 8);
    write_set(7, 7);
    host_waiting_set = -1;

    // bad input: the waiting write keeps its request
    if ($test$plusargs("no_withdraw")) force dut.hram_host.set_conflict = 1'b0;

    payload = {};
    for (int i = 0; i < 32; i++) payload.push_back(16'hC000 + 16'(i));
    fetch(0, 8, 82);
    fetch(1, 7, 83);
    send(6, {16'd32, 24'(7 * 2 * SET_WORDS + 400), 8'h20});
    for (int i = 0; i < 32; i++) begin
      word = payload[i];
      send(i == 31 ? 1 : 2, {word[15:8], word[7:0]});
    end
    do @(posedge clk_hram);
    while (!(dut.client_grant[0] && dut.client_address[0] == 22'(9 * SET_WORDS - 64)));
    send(1, {word[15:8]});
    receive(2);
    if (reply[0] != 8'hA0 || reply[1] != 0) fail($sformatf("withdrawn write: reply %h %h", reply[0], reply[1]));
    if (host_waiting_set != 7) fail("withdrawn write: the write was not waiting when the fetch of set 7 started");
    check_bank(0, 8, 8, 82, 1'b0);
    wait_bank(1);
    wrong = 0;
    for (int w = 0; w < SET_WORDS; w++) begin
      word = set_word(7, 7, w);
      if ($test$plusargs("expect_write_ahead") && w >= 200 && w < 232) word = payload[w - 200];
      if (bank_image[1][w] !== word) wrong++;
    end
    if (wrong != 0) fail($sformatf("withdrawn write: %0d words of bank 1 differ from set 7 before the write", wrong));
    pattern = payload;
    hram_read(7 * 2 * SET_WORDS + 400, 32);
    check_words("withdrawn write: HyperRAM after the fetch", 32);
    release dut.hram_host.set_conflict;

    $display("trace");
    reg_write(16'h080, 32'h0000_0300, 0);
    reg_write(16'h080, 32'h0000_0301, 0);
    repeat (50) @(posedge clk_core);
    reg_expect(16'h088, 32'h1);
    play(9, 200);
    repeat (200) @(posedge clk_core);
    reg_expect(16'h084, 32'd200);
    reg_write(16'h080, 32'h0000_0302, 0);
    repeat (500) @(posedge clk_core);
    reg_expect(16'h088, 32'h0);
    check_trace(3, 9, 200);

    $display("trace with read-ahead and full region");
    reg_write(16'h080, 32'h0000_0701, 0);
    repeat (50) @(posedge clk_core);
    fork
      play(10, TRACE_RECORDS + 100);
      begin
        repeat (4000) @(posedge clk_core);
        hram_read(32'h200000 + 8 * (TRACE_RECORDS - 10), 4);
        reg_expect(16'h088, 32'h5);
        payload = '{16'h1, 16'h2, 16'h3};
        hram_write(32'h200000 + 8 * (TRACE_RECORDS - 10), 0, 2, 1);
        hram_write(32'h1F_FFFC, 0, 3, 1);
        hram_write(32'h1F_FFFC, 0, 2, 0);
      end
    join
    repeat (500) @(posedge clk_core);
    reg_expect(16'h088, 32'h6);
    reg_expect(16'h084, TRACE_RECORDS);
    check_trace(7, 10, TRACE_RECORDS);

    $display("core reset alone with a register write pending");
    requests_before = bus_requests;
    arst_core_n = 1'b0;
    send(7, {8'h00, 8'h00, 8'h00, 8'd200, 8'h00, 8'h0C, 8'h10});
    wait_usb(40);
    if (bus_requests != requests_before) fail("register request taken while the core is in reset");
    arst_core_n = 1'b1;
    receive(2);
    if (reply[0] != 8'h90 || reply[1] != 0) fail("reply after core reset");
    if (bus_requests != requests_before + 1) fail($sformatf("%0d register requests for one write", bus_requests - requests_before));
    reg_expect(16'h00C, 32'd200);
    reg_expect(16'h010, 32'd1);
    if (bank_ready != 2'b00) fail("banks ready after core reset");

    $display("core reset in the same cycle as a register request");
    requests_before = bus_requests;
    send(3, {8'h00, 8'h00, 8'h11});
    wait (dut.reg_bridge.pending);
    @(posedge clk_core);
    @(posedge clk_core);
    #1 arst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    arst_core_n = 1'b1;
    receive(6);
    if (reply[0] != 8'h91 || {reply[5], reply[4], reply[3], reply[2]} != 32'h5042_4631) fail("ID across core reset");
    if (bus_requests - requests_before > 1) fail("register request repeated across core reset");

    $display("hram reset alone during a HyperRAM write and a fetch");
    pattern = {};
    for (int i = 0; i < 400; i++) pattern.push_back(16'(i));
    payload = pattern;
    fork
      hram_write(32'h02_0000, 0, 400, 3);
      begin
        wait_usb(300);
        fetch(0, 5, 90);
        repeat (10) @(posedge clk_hram);
        arst_hram_n = 1'b0;
        repeat (20) @(posedge clk_hram);
        arst_hram_n = 1'b1;
      end
    join
    reg_read(16'h01C, data, 0);
    if (!data[9]) fail("fetch error not flagged after a reset of the hram domain");
    hram_write(32'h02_0000, 0, 100, 0);
    hram_read(32'h02_0000, 100);
    check_words("HyperRAM after hram reset", 100);
    fetch(0, 6, 91);
    check_bank(0, 6, 9, 91, 1'b1);

    $display("usb reset alone during a HyperRAM write");
    send(6, {8'h01, 8'h00, 8'h03, 8'h00, 8'h00, 8'h20});
    for (int i = 0; i < 100; i++) send(1, {8'hAA});
    wait_usb(60);
    arst_usb_n = 1'b0;
    to_board = {};
    wait_usb(10);
    from_board = {};
    arst_usb_n = 1'b1;
    wait_usb(4);
    reg_expect(16'h000, 32'h5042_4631);
    hram_read(32'h02_0000, 100);
    check_words("HyperRAM after usb reset", 100);

    $display("soft reset commands");
    fork
      reg_write(16'h018, 32'h0000_0F01, 0);
      begin
        fork
          wait (train_request);
          repeat (2000) @(posedge clk_core);
        join_any
        disable fork;
        if (!train_request) fail("train request pulse");
      end
    join

    if (device.errors != 0) fail($sformatf("%0d HyperRAM protocol errors", device.errors));
    if (errors == 0) $display("PASS tb_host (%0d HyperRAM transactions)", device.transactions);
    else $display("FAIL tb_host: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_host: time-out");
    $finish;
  end

endmodule
