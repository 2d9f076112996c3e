`timescale 1ns / 1ps

module tb_host_check;

  import bf_top_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0, clk_hram = 1'b0, clk_hram_90 = 1'b0;
  logic rst_n = 1'b0;
  logic rst_usb_n, rst_core_n, rst_hram_n;

  always #10 clk_core = ~clk_core;
  always #5 clk_hram = ~clk_hram;
  initial begin
    #2.5;
    forever #5 clk_hram_90 = ~clk_hram_90;
  end

  // usb and hyperram pins
  logic       usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0] usb_data;
  logic       hram_ck, hram_cs_n, hram_reset_n;
  wire        hram_rwds;
  wire  [7:0] hram_dq;

  bf_reset_sync usb_reset (.clk(usb_clk), .arst_n(rst_n), .rst_n(rst_usb_n));
  bf_reset_sync core_reset (.clk(clk_core), .arst_n(rst_n), .rst_n(rst_core_n));
  bf_reset_sync hram_reset (.clk(clk_hram), .arst_n(rst_n), .rst_n(rst_hram_n));

  bf_tb_usb_host usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  bf_tb_hyperram memory (
    .ck(hram_ck), .cs_n(hram_cs_n), .reset_n(hram_reset_n), .rwds(hram_rwds), .dq(hram_dq)
  );

  // host block with quiet status inputs
  logic [127:0][10:0] sample_data;
  logic [32:0][31:0]  lane_status;
  logic [10:0]        window, sequence_length;
  logic [3:0]         drop_count_select;

  assign sample_data = '0;
  for (genvar i = 0; i < 33; i++) begin : lane_words
    assign lane_status[i] = 32'h0001_0000 * i + 32'h0000_0100 * (i % 7) + 32'(i);
  end

  bf_host #(.HRAM_START_CLOCKS(200)) host (
    .clk_usb(usb_clk), .rst_usb_n(rst_usb_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_hram(clk_hram), .clk_hram_90(clk_hram_90), .rst_hram_n(rst_hram_n),
    .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .hram_ck(hram_ck), .hram_cs_n(hram_cs_n), .hram_reset_n(hram_reset_n), .hram_rwds(hram_rwds),
    .hram_dq(hram_dq),
    .capture_enable(), .trigger_mode(), .trigger_trained(), .window(window),
    .sequence_length(sequence_length), .trigger_tap(), .trigger_offset(), .train_request(),
    .soft_reset_core(), .soft_reset_link(), .soft_reset_hram(), .soft_reset_usb(),
    .left_state(2'd3), .right_state(2'd2), .left_clock_good(1'b1), .right_clock_good(1'b0),
    .buffer_busy(2'b00), .protocol_error(1'b0), .emissions(32'd12345), .left_startups(16'd1),
    .right_startups(16'd2), .drop_count_select(drop_count_select),
    .drop_count(32'h1000 + 32'(drop_count_select)), .lane_status(lane_status),
    .fetch_request(1'b0), .fetch_set('0), .fetch_buffer(1'b0), .fetch_number('0),
    .bank_ready(), .bank_number(), .bank_set_bad(), .bank_write(),
    .sample_valid(1'b0), .sample_data(sample_data), .sample_index('0), .sample_number('0)
  );

  // checks
  bit corrupt;
  logic [31:0] value;
  logic [7:0]  status;
  logic [15:0] reference [4096];
  int          short_windows [2] = '{5, WINDOW_MIN - 1};

  task automatic register_checks(string pass_name);
    usb.read_register(REG_ID, value);
    check(value == (ID_VALUE ^ 32'(corrupt)), $sformatf("host %s: ID reads %08h", pass_name, value));

    usb.write_register(REG_WINDOW, 32'd128);
    usb.read_register(REG_WINDOW, value);
    check(value == 32'd128 && window == 11'd128, $sformatf("host %s: WINDOW written and read", pass_name));

    foreach (short_windows[i]) begin
      usb.write_register(REG_WINDOW, 32'(short_windows[i]));
      usb.read_register(REG_WINDOW, value);
      check(window == 11'(WINDOW_MIN), $sformatf("host %s: WINDOW %0d acts as %0d (reads %0d), %0d wanted", pass_name,
                                                 short_windows[i], window, value, WINDOW_MIN));
    end
    usb.write_register(REG_WINDOW, 32'(WINDOW_MIN));
    usb.read_register(REG_WINDOW, value);
    check(window == 11'(WINDOW_MIN) && value == 32'(WINDOW_MIN),
          $sformatf("host %s: WINDOW %0d written and read", pass_name, WINDOW_MIN));

    usb.read_register(REG_EMISSIONS, value);
    check(value == 32'd12345, $sformatf("host %s: EMISSIONS reads the core count", pass_name));

    usb.read_register(REG_DROPS + 16'd8, value);
    check(value == 32'h1003, $sformatf("host %s: DROPS of cause 3 reads %08h", pass_name, value));

    usb.read_register(REG_LANE + 16'd4 * 16'd17, value);
    check(value == lane_status[17], $sformatf("host %s: LANE 17 reads %08h", pass_name, value));
  endtask

  task automatic hyperram_checks(string pass_name, int address, int count);
    int errors;
    for (int i = 0; i < count; i++) begin
      reference[i] = 16'($urandom);
      usb.words[i] = reference[i];
    end
    usb.hram_write(address, count, status);
    check(status == 0, $sformatf("host %s: HyperRAM write of %0d words at %06h, status %0d", pass_name, count, address, status));

    errors = 0;
    for (int i = 0; i < count; i++) begin
      if (memory.peek(address / 2 + i) !== reference[i]) errors++;
    end
    check(errors == 0, $sformatf("host %s: %0d words in the HyperRAM model", pass_name, count));

    for (int i = 0; i < count; i++) usb.words[i] = 16'h0000;
    usb.hram_read(address, count, status);
    errors = 0;
    for (int i = 0; i < count; i++) begin
      if (usb.words[i] !== (reference[i] ^ 16'(corrupt && i == 5))) begin
        if (errors < 4) detail($sformatf("word %0d read %04h, expected %04h", i, usb.words[i], reference[i]));
        errors++;
      end
    end
    check(status == 0 && errors == 0, $sformatf("host %s: HyperRAM read back, status %0d", pass_name, status));
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    #200 rst_n = 1'b1;
    #10us;

    register_checks("plain");
    hyperram_checks("plain", 24'h00_1000, 300);
    hyperram_checks("plain", 24'h1F_F000, 4096);

    // replies to bad commands
    usb.send_byte(8'h42);
    begin
      logic [63:0] reply;
      bit ok;
      usb.receive_bytes(reply, 2, ok);
      check(ok && reply[15:0] == 16'h42FF, $sformatf("host: unknown opcode answered %04h", reply[15:0]));
    end
    usb.hram_read(24'h7F_FFFE, 2, status);
    check(status == 1, $sformatf("host: read past the end, status %0d", status));
    usb.hram_read(24'h00_0001, 2, status);
    check(status == 1, $sformatf("host: odd address, status %0d", status));
    usb.hram_read(24'h00_0000, 0, status);
    check(status == 2, $sformatf("host: count 0, status %0d", status));
    usb.words[0] = 16'h1234;
    usb.hram_write(24'h00_0000, 4097, status);
    check(status == 2, $sformatf("host: write count 4,097, status %0d", status));
    register_checks("after errors");

    // bridge stalls on both directions
    usb.rxf_stall = 30;
    usb.txe_stall = 30;
    register_checks("stalled");
    hyperram_checks("stalled", 24'h20_0000, 700);

    check(usb.bus_errors == 0 && memory.protocol_errors == 0, "host: bus protocol");
    summary();
    $finish;
  end

  initial begin
    #20ms;
    fail("host check timed out");
    summary();
    $finish;
  end

endmodule
