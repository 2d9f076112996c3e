package bf_bridge_pkg;

  // drop causes of the frame header
  localparam logic [3:0] CAUSE_NONE = 4'd0;
  localparam logic [3:0] CAUSE_NO_BUFFER = 4'd1;
  localparam logic [3:0] CAUSE_SIDE_DOWN = 4'd2;
  localparam logic [3:0] CAUSE_DISABLED = 4'd3;
  localparam logic [3:0] CAUSE_TRIGGER_FRAME = 4'd4;
  localparam logic [3:0] CAUSE_SET_RANGE = 4'd5;
  localparam logic [3:0] CAUSE_CLOCK_LOST = 4'd6;
  localparam logic [3:0] CAUSE_FIFO_FAULT = 4'd7;
  localparam logic [3:0] CAUSE_SIDE_RESET = 4'd8;
  localparam logic [3:0] CAUSE_SET_NOT_READY = 4'd9;
  localparam logic [3:0] CAUSE_SET_INVALID = 4'd10;
  localparam int CAUSES = 11;

  // left to core messages
  localparam logic [1:0] EVENT_ACCEPT = 2'd0;
  localparam logic [1:0] EVENT_DROP = 2'd1;
  localparam logic [1:0] EVENT_DONE = 2'd2;
  localparam logic [1:0] EVENT_ABORT = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        buffer;
    logic [3:0]  cause;
    logic [10:0] window;
    logic [9:0]  set_index;
    logic        pulse_mode;
    logic [3:0]  side_status;
  } event_t;

  // core to left messages
  typedef struct packed {
    logic buffer;
  } grant_t;

  // alignment: every lane and the trigger leave the aligner this many bits
  // after left lane 0 reaches it, before the trigger-position shift
  localparam int ALIGN_LATENCY = 32;
  localparam int TRIGGER_LEAD = 12;
  localparam int DELAY_MIN = 8;
  localparam int DELAY_MAX = 67;
  localparam int PRBS_PERIOD = 127;

  // sampling point of a cut eye: taps in one bit at the slowest tap (27.5 ps), and the eye
  // left by the specification's failing width (lanes 2.10 ns, trigger 2.40 ns) at that tap
  localparam int BIT_TAPS_MIN = 181;
  localparam int EYE_TAPS_MIN_LANE = 105;
  localparam int EYE_TAPS_MIN_TRIGGER = 94;

  // trained trigger mute after a training, in left cycles: the front end's 5 us of pattern
  // after the requests fall (250 cycles) and up to 20 cycles from the pin to the decoder
  localparam int TRIGGER_MUTE = 280;

  // right-to-left FIFO start, in left cycles
  localparam int FIFO_STOP_CYCLES = 32;
  localparam int FIFO_START_LIMIT = 32768;

endpackage
