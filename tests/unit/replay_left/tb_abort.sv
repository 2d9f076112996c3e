`timescale 1ns / 1ps

// Capture ends of bf_replay_left for each set of side faults that can fall in
// one cycle. The trained state alone is dropped here, which the board cannot
// do, because training clears it only with a clock or FIFO fault.
module tb_abort;

  import bf_bridge_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic left_good = 1'b1, right_good = 1'b1, fifo_good = 1'b1, trained = 1'b1;
  logic trigger_hit = 1'b0, frame_done = 1'b0, frame_ok = 1'b0;
  logic grant_empty = 1'b1;
  grant_t grant_data = '0;
  logic grant_pop, event_push, we, wbuffer, capturing, protocol_error;
  event_t event_data;
  logic [12:0] waddr;
  logic [143:0] wdata;

  bf_replay_left left (
    .clk, .rst_n, .capture_enable(1'b1), .pulse_mode(1'b1), .sequence_length(10'd0), .window(11'd32),
    .left_good, .right_good, .fifo_good, .trained,
    .trigger_hit, .frame_done, .frame_ok, .frame_index(10'd0), .lanes('0),
    .grant_empty, .grant_data, .grant_pop, .event_full(1'b0), .event_push, .event_data,
    .we, .wbuffer, .waddr, .wdata, .capturing, .capture_next(), .protocol_error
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

  logic [1:0] kinds [$];
  logic [3:0] causes [$];

  always @(posedge clk)
    if (event_push) begin
      kinds.push_back(event_data.kind);
      causes.push_back(event_data.cause);
    end

  // one grant, one trigger, then the given levels fall together mid-capture
  task automatic capture_with_fault(string label, logic [3:0] falling, logic [3:0] cause);
    int writes;
    kinds.delete();
    causes.delete();
    @(negedge clk) begin
      grant_empty = 1'b0;
      grant_data.buffer = 1'b0;
    end
    @(negedge clk) grant_empty = 1'b1;
    repeat (2) @(negedge clk);
    {trigger_hit, frame_done, frame_ok} = 3'b111;
    @(negedge clk) {trigger_hit, frame_done, frame_ok} = 3'b000;
    repeat (20) @(negedge clk);
    {trained, fifo_good, right_good, left_good} = ~falling;
    writes = 0;
    repeat (10) @(negedge clk) if (we) writes++;
    check(kinds.size() == 2 && kinds[0] == EVENT_ACCEPT && kinds[1] == EVENT_ABORT && causes[1] == cause
          && writes == 0 && !capturing,
          $sformatf("%s: %0d events, ACCEPT then ABORT with cause %0d (%0d wanted), %0d writes after the fault",
                    label, kinds.size(), (causes.size() > 1) ? causes[1] : 4'hF, cause, writes));
    {trained, fifo_good, right_good, left_good} = 4'hF;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    logic [3:0] first;
    first = $test$plusargs("bad_expect") ? CAUSE_CLOCK_LOST : CAUSE_SIDE_RESET;
    #55 rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // bits: trained, FIFO good, right clock good, left clock good
    capture_with_fault("trained alone", 4'b1000, first);
    capture_with_fault("FIFO and trained", 4'b1100, CAUSE_FIFO_FAULT);
    capture_with_fault("right clock, FIFO and trained", 4'b1110, CAUSE_CLOCK_LOST);
    capture_with_fault("left clock alone", 4'b0001, CAUSE_CLOCK_LOST);
    check(!protocol_error, "no protocol error");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
