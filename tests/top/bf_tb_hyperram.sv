`timescale 1ns / 1ps

// Data starts on the CK rising edge that follows the three command-address
// clocks and LATENCY_CLOCKS further clocks. This is the fixed doubled latency
// that bf_hram_ctrl drives (3 + 12 clocks); where the device counts its
// latency from was not checked against a data sheet.
module bf_tb_hyperram #(
  parameter int LATENCY_CLOCKS = 12,
  parameter int POOL_PAGES = 4096,
  parameter realtime OUTPUT_DELAY = 1.0
) (
  input  logic       ck,
  input  logic       cs_n,
  input  logic       reset_n,
  inout  wire        rwds,
  inout  wire  [7:0] dq
);

  import bf_top_tb_pkg::*;

  localparam int PAGE_WORDS = 1024;
  localparam int PAGES = 4096;
  localparam logic [15:0] BLANK = 16'hA5C3;

  // sparse storage, one page of 1,024 words taken from the pool on first write
  int          page_map [PAGES];
  logic [15:0] pool [POOL_PAGES * PAGE_WORDS];
  int          pages_used = 0;

  // statistics for the tests
  int reads = 0;
  int writes = 0;
  int words_read = 0;
  int words_written = 0;
  int blank_reads = 0;
  int protocol_errors = 0;

  // +hram_latency=N moves the data phase, for the negative test of the checks
  int latency_clocks = LATENCY_CLOCKS;
  int data_edge_index;

  initial begin
    for (int page = 0; page < PAGES; page++) page_map[page] = -1;
    if ($value$plusargs("hram_latency=%d", latency_clocks))
      $display("hyperram model: latency set to %0d clocks", latency_clocks);
    data_edge_index = 2 * (3 + latency_clocks);
  end

  function automatic logic [15:0] peek(int address);
    int page;
    page = page_map[(address >> 10) & (PAGES - 1)];
    if (page < 0) return BLANK;
    return pool[page * PAGE_WORDS + (address & (PAGE_WORDS - 1))];
  endfunction

  function automatic bit written(int address);
    return page_map[(address >> 10) & (PAGES - 1)] >= 0;
  endfunction

  function automatic void poke(int address, logic [15:0] value, logic [1:0] keep);
    int slot;
    int page;
    page = (address >> 10) & (PAGES - 1);
    if (page_map[page] < 0) begin
      if (pages_used == POOL_PAGES) begin
        $display("FATAL: hyperram model: page pool of %0d pages is full", POOL_PAGES);
        $finish;
      end
      page_map[page] = pages_used;
      for (int i = 0; i < PAGE_WORDS; i++) pool[pages_used * PAGE_WORDS + i] = BLANK;
      pages_used++;
    end
    slot = page_map[page] * PAGE_WORDS + (address & (PAGE_WORDS - 1));
    if (!keep[1]) pool[slot][15:8] = value[15:8];
    if (!keep[0]) pool[slot][7:0] = value[7:0];
  endfunction

  function automatic void error(string text);
    protocol_errors++;
    fail($sformatf("hyperram: %s", text));
  endfunction

  // pin drivers
  logic       drive_dq = 1'b0;
  logic       drive_rwds = 1'b0;
  logic [7:0] dq_value = '0;
  logic       rwds_value = 1'b0;

  assign dq = drive_dq ? dq_value : 8'bz;
  assign rwds = drive_rwds ? rwds_value : 1'bz;

  // transaction state
  bit          active = 1'b0;
  int          edge_index = 0;
  logic [47:0] command;
  bit          reading = 1'b0;
  int          word_address = 0;
  int          data_bytes = 0;
  logic [7:0]  high_byte;
  logic        high_masked;
  int          transaction = 0;

  task automatic drive_later(int id, bit enable_dq, logic [7:0] value, bit enable_rwds, logic strobe);
    #(OUTPUT_DELAY);
    if (id == transaction && active) begin
      drive_dq = enable_dq;
      dq_value = value;
      drive_rwds = enable_rwds;
      rwds_value = strobe;
    end
  endtask

  always @(negedge cs_n) begin
    transaction++;
    active = reset_n === 1'b1;
    edge_index = 0;
    data_bytes = 0;
    command = '0;
    // RWDS high during command-address asks for the doubled latency
    if (active) fork drive_later(transaction, 1'b0, 8'h00, 1'b1, 1'b1); join_none
  end

  always @(posedge cs_n) begin
    if (active && edge_index > 0) begin
      if (edge_index < 6) error($sformatf("transaction ended after %0d command edges", edge_index));
      else if (data_bytes % 2 != 0) error($sformatf("transaction ended after %0d data bytes", data_bytes));
      if (edge_index >= 6) begin
        if (reading) reads++;
        else writes++;
      end
    end
    active = 1'b0;
    transaction++;
    drive_dq = 1'b0;
    drive_rwds = 1'b0;
  end

  always @(negedge reset_n) begin
    if (!cs_n) error("RESET# asserted during a transaction");
    active = 1'b0;
    drive_dq = 1'b0;
    drive_rwds = 1'b0;
  end

  always @(ck) begin
    if (active && cs_n === 1'b0) begin
      if (edge_index < 6) command_edge();
      else if (edge_index >= data_edge_index) data_edge();
      edge_index++;
    end
  end

  task automatic command_edge();
    if (ck !== (edge_index % 2 == 0)) error("CK does not start low");
    command = {command[39:0], dq};
    if (edge_index == 5) begin
      reading = command[47];
      word_address = int'({command[44:16], command[2:0]}) & 32'h3F_FFFF;
      if (command[46]) error("register space access, which the model does not support");
      if (!command[45]) error("wrapped burst, which the model does not support");
      if (command[44:35] != 0 || command[15:3] != 0)
        error($sformatf("reserved command bits set in %012h", command));
      // latency phase: a read drives RWDS low, a write releases it to the controller
      fork drive_later(transaction, 1'b0, 8'h00, reading, 1'b0); join_none
    end
  endtask

  task automatic data_edge();
    int byte_index;
    logic [15:0] word;
    byte_index = edge_index - data_edge_index;
    if (reading) begin
      word = peek(word_address + byte_index / 2);
      if (byte_index % 2 == 0) begin
        if (!written(word_address + byte_index / 2)) blank_reads++;
        fork drive_later(transaction, 1'b1, word[15:8], 1'b1, 1'b1); join_none
      end else begin
        words_read++;
        fork drive_later(transaction, 1'b1, word[7:0], 1'b1, 1'b0); join_none
      end
    end else begin
      if (byte_index % 2 == 0) begin
        high_byte = dq;
        high_masked = rwds;
      end else begin
        poke(word_address + byte_index / 2, {high_byte, dq}, {high_masked === 1'b1, rwds === 1'b1});
        words_written++;
      end
    end
    data_bytes++;
  endtask

endmodule
