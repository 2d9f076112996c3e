`timescale 1ns / 1ps

// FT2232H in synchronous 245 FIFO mode, with the host program behind it
module bf_tb_usb_host #(
  parameter realtime PERIOD = 16.667,
  parameter realtime OUTPUT_DELAY = 3.0,
  parameter int QUEUE = 16384
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  import bf_top_tb_pkg::*;

  // host to board bytes, and board to host bytes
  logic [7:0] to_board [QUEUE];
  int         to_board_head = 0, to_board_tail = 0;
  logic [7:0] to_host [QUEUE];
  int         to_host_head = 0, to_host_tail = 0;

  // stall rates in percent, changed by the tests
  int  rxf_stall = 0;
  int  txe_stall = 0;

  // A stall that starts holds its flag high for 1 to this many cycles, so a
  // host that is slow to send or to read can be modelled as well as single
  // busy cycles.
  int  rxf_stall_cycles = 1;
  int  txe_stall_cycles = 1;
  int  rxf_held = 0;
  int  txe_held = 0;
  bit  running = 1'b1;
  int  timeout_us = 4000;
  int  bus_errors = 0;

  logic       rxf_level = 1'b1;
  logic       txe_level = 1'b1;
  logic       drive = 1'b0;
  logic [7:0] data_value = '0;
  int         stall_seed = 7;

  assign usb_data = drive ? data_value : 8'bz;
  assign usb_rxf_n = rxf_level;
  assign usb_txe_n = txe_level;

  initial begin
    usb_clk = 1'b0;
    forever begin
      #(PERIOD / 2) usb_clk = running ? ~usb_clk : 1'b0;
    end
  end

  // bus cycle
  // The strobe checks start at the fourth edge, because a two-state
  // simulator shows the outputs low until the first edge inside reset.
  int edges = 0;

  always @(posedge usb_clk) begin
    bit take, give;
    take = usb_rd_n === 1'b0 && rxf_level === 1'b0;
    give = usb_wr_n === 1'b0 && txe_level === 1'b0;
    if (edges < 4) edges++;

    if (edges < 4) begin
      take = 1'b0;
      give = 1'b0;
    end else if (usb_oe_n === 1'b0 && usb_wr_n === 1'b0) begin
      bus_errors++;
      fail("usb: WR# and OE# low together, both ends drive the data bus");
    end
    if (edges == 4 && usb_rd_n === 1'b0 && usb_oe_n !== 1'b0) begin
      bus_errors++;
      fail("usb: RD# low without OE#");
    end

    if (take) to_board_head++;
    if (give) begin
      if (to_host_tail - to_host_head == QUEUE) begin
        bus_errors++;
        fail("usb: host queue overflow");
      end else begin
        to_host[to_host_tail % QUEUE] = usb_data;
        to_host_tail++;
      end
    end
    fork update_outputs(); join_none
  end

  task automatic update_outputs();
    #(OUTPUT_DELAY);
    if (rxf_held > 0) rxf_held--;
    else if (($urandom % 100) < rxf_stall) rxf_held = (rxf_stall_cycles > 1) ? $urandom_range(rxf_stall_cycles - 1) : 0;
    else rxf_held = -1;
    if (txe_held > 0) txe_held--;
    else if (($urandom % 100) < txe_stall) txe_held = (txe_stall_cycles > 1) ? $urandom_range(txe_stall_cycles - 1) : 0;
    else txe_held = -1;
    rxf_level = to_board_head == to_board_tail || rxf_held >= 0;
    txe_level = txe_held >= 0;
    data_value = to_board[to_board_head % QUEUE];
  endtask

  always @(usb_oe_n) begin
    if (usb_oe_n === 1'b0) #(OUTPUT_DELAY) drive = usb_oe_n === 1'b0;
    else drive = 1'b0;
  end

  // byte layer
  task automatic send_byte(logic [7:0] value);
    to_board[to_board_tail % QUEUE] = value;
    to_board_tail++;
  endtask

  task automatic send_bytes(logic [63:0] value, int count);
    for (int i = 0; i < count; i++) send_byte(value[8 * i +: 8]);
  endtask

  task automatic receive_byte(output logic [7:0] value, output bit ok);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (to_host_head == to_host_tail && $realtime < limit) #(PERIOD);
    ok = to_host_head != to_host_tail;
    value = ok ? to_host[to_host_head % QUEUE] : 8'h00;
    if (ok) to_host_head++;
  endtask

  task automatic receive_bytes(output logic [63:0] value, input int count, output bit ok);
    logic [7:0] next;
    value = '0;
    ok = 1'b1;
    for (int i = 0; i < count && ok; i++) begin
      receive_byte(next, ok);
      value[8 * i +: 8] = next;
    end
  endtask

  function automatic void flush();
    to_host_head = to_host_tail;
  endfunction

  // host protocol
  logic [15:0] words [4096];
  int          replies_lost = 0;

  function automatic void protocol_fail(string text);
    replies_lost++;
    fail($sformatf("usb: %s", text));
  endfunction

  task automatic reply_header(logic [7:0] expected, output logic [7:0] status, output bit ok);
    logic [63:0] header;
    receive_bytes(header, 2, ok);
    status = header[15:8];
    if (!ok) protocol_fail($sformatf("no reply to opcode %02h", expected & 8'h7F));
    else if (header[7:0] != expected) begin
      ok = 1'b0;
      protocol_fail($sformatf("reply %02h %02h, expected opcode %02h", header[7:0], header[15:8], expected));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value, output logic [7:0] status);
    bit ok;
    send_byte(8'h10);
    send_bytes(address, 2);
    send_bytes(value, 4);
    reply_header(8'h90, status, ok);
    if (!ok) status = 8'hFF;
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    bit ok;
    logic [63:0] data;
    send_byte(8'h11);
    send_bytes(address, 2);
    reply_header(8'h91, status, ok);
    value = '0;
    if (ok) begin
      receive_bytes(data, 4, ok);
      value = data[31:0];
      if (!ok) protocol_fail("register read reply cut short");
    end
    if (!ok) status = 8'hFF;
  endtask

  // words[0 .. count-1] to byte address, little-endian on the wire
  task automatic hram_write(int address, int count, output logic [7:0] status);
    bit ok;
    send_byte(8'h20);
    send_bytes(address, 3);
    send_bytes(count, 2);
    for (int i = 0; i < count; i++) send_bytes(words[i % 4096], 2);
    reply_header(8'hA0, status, ok);
    if (!ok) status = 8'hFF;
  endtask

  task automatic hram_read(int address, int count, output logic [7:0] status);
    bit ok;
    logic [63:0] data;
    send_byte(8'h21);
    send_bytes(address, 3);
    send_bytes(count, 2);
    reply_header(8'hA1, status, ok);
    if (ok && status == 0) begin
      for (int i = 0; i < count && ok; i++) begin
        receive_bytes(data, 2, ok);
        words[i] = data[15:0];
      end
      if (!ok) protocol_fail("HyperRAM read reply cut short");
    end
    if (!ok) status = 8'hFF;
  endtask

  // checked forms for the tests
  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [7:0] status;
    reg_write(address, value, status);
    if (status != 0) fail($sformatf("usb: register write %03h = %08h, status %0d", address, value, status));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    reg_read(address, value, status);
    if (status != 0) fail($sformatf("usb: register read %03h, status %0d", address, status));
  endtask

endmodule
