`timescale 1ns / 1ps

package bf_top_tb_pkg;

  int passed = 0;
  int failed = 0;
  int notes_shown = 0;

  localparam int NOTE_LIMIT = 40;

  // results
  function automatic void pass(string label);
    passed++;
    $display("PASS %s", label);
  endfunction

  function automatic void fail(string label);
    failed++;
    $display("FAIL %s (at %0t)", label, $realtime);
  endfunction

  function automatic void check(bit ok, string label);
    if (ok) pass(label);
    else fail(label);
  endfunction

  // a detail line under a failure, limited so a broken run stays readable
  function automatic void detail(string text);
    if (notes_shown < NOTE_LIMIT) $display("  %s", text);
    else if (notes_shown == NOTE_LIMIT) $display("  further details not shown");
    notes_shown++;
  endfunction

  function automatic void summary();
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // drop causes of the frame header
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_NO_BUFFER = 1;
  localparam int CAUSE_SIDE_DOWN = 2;
  localparam int CAUSE_DISABLED = 3;
  localparam int CAUSE_TRIGGER_FRAME = 4;
  localparam int CAUSE_SET_RANGE = 5;
  localparam int CAUSE_CLOCK_LOST = 6;
  localparam int CAUSE_FIFO_FAULT = 7;
  localparam int CAUSE_SIDE_RESET = 8;
  localparam int CAUSE_SET_NOT_READY = 9;
  localparam int CAUSE_SET_INVALID = 10;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_VERSION = 16'h004;
  localparam logic [15:0] REG_CONTROL = 16'h008;
  localparam logic [15:0] REG_WINDOW = 16'h00C;
  localparam logic [15:0] REG_SEQUENCE = 16'h010;
  localparam logic [15:0] REG_TRIGGER = 16'h014;
  localparam logic [15:0] REG_COMMAND = 16'h018;
  localparam logic [15:0] REG_STATUS = 16'h01C;
  localparam logic [15:0] REG_EMISSIONS = 16'h020;
  localparam logic [15:0] REG_PLAYED = 16'h024;
  localparam logic [15:0] REG_STARTUPS = 16'h028;
  localparam logic [15:0] REG_TRAINING = 16'h02C;
  localparam logic [15:0] REG_DROPS = 16'h040;
  localparam logic [15:0] REG_TRACE_CONTROL = 16'h080;
  localparam logic [15:0] REG_TRACE_FILL = 16'h084;
  localparam logic [15:0] REG_TRACE_STATUS = 16'h088;
  localparam logic [15:0] REG_LANE = 16'h100;

  localparam logic [31:0] ID_VALUE = 32'h5042_4631;

  // CONTROL and COMMAND bits
  localparam int CONTROL_CAPTURE_ENABLE = 0;
  localparam int CONTROL_TRIGGER_MODE = 1;
  localparam int CONTROL_TRIGGER_TRAINED = 2;
  localparam int COMMAND_TRAIN = 0;
  localparam int COMMAND_RESET_CORE = 8;
  localparam int COMMAND_RESET_LINK = 9;
  localparam int COMMAND_RESET_HRAM = 10;
  localparam int COMMAND_RESET_USB = 11;

  // parameter sets in HyperRAM
  localparam int SET_BYTES = 2048;
  localparam int SET_WORDS = 1024;

  // emission timeline of the specification, in core cycles and WINDOW units
  localparam int PLAYBACK_GAP = 16;
  localparam int CORE_LATENCY = 1600;
  localparam int WINDOW_MIN = 92;
  localparam int WINDOW_MAX = 1664;

endpackage
