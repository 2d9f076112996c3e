package bf_pkg;

  // core geometry
  localparam int CHANNELS = 32;
  localparam int BEAMS = 4;
  localparam int TRACKERS = CHANNELS * BEAMS;

  // emission timeline in core cycles
  localparam int IMAGE_LAG = 1536;
  localparam int PLAYBACK_GAP = 16;
  localparam int CORE_LATENCY = 1600;
  localparam int PRELOAD_LEAD = 12;
  localparam int MIN_READ_LAG = 48;
  localparam int WINDOW_MIN = 92;
  localparam int WINDOW_MAX = 1664;

  // tracker word widths
  localparam int G_BITS = 20;
  localparam int D_BITS = 18;
  localparam int K_BITS = 14;
  localparam int P_BITS = 14;
  localparam int STEP_BITS = 15;
  localparam int S0_BITS = 16;
  localparam int JUMP_W_BITS = 12;

  // datapath word widths
  localparam int DEC_BITS = 11;
  localparam int WEIGHT_BITS = 15;
  localparam int SUM_BITS = 30;
  localparam int SCALED_BITS = 18;
  localparam int SAMPLE_BITS = 16;

  // parameter set layout in 16-bit words
  localparam int SET_WORDS = 1024;
  localparam int BEAM_BLOCK_WORDS = 256;
  localparam int ENTRY_WORDS = 6;
  localparam int ENTRY_OFFSET = 4;
  localparam int APOD_OFFSET = 196;
  localparam int LAG_OFFSET = 239;

  typedef struct packed {
    logic [31:0] number;
    logic [9:0]  set_index;
    logic        buffer;
    logic [10:0] window;
    logic        parity;
    logic        pulse_mode;
    logic [3:0]  side_status;
  } emission_t;

  // transmit models of a beam
  localparam logic [1:0] TX_PLANE = 2'd0;
  localparam logic [1:0] TX_BEHIND = 2'd1;
  localparam logic [1:0] TX_FRONT = 2'd2;

  typedef struct packed {
    logic [1:0]  model;
    logic [19:0] e0;
    logic [19:0] d0;
    logic [19:0] k0;
    logic [19:0] k_jump;
    logic [14:0] jump_step;
    logic [JUMP_W_BITS-1:0] jump_width;
  } transmit_t;

  typedef struct packed {
    logic [14:0] start_step;
    logic [4:0]  channel;
    logic [15:0] sum0;
    logic signed [19:0] g0;
    logic [17:0] d0;
    logic signed [13:0] k0;
  } start_entry_t;

  // bank write port from the parameter fetch
  typedef struct packed {
    logic        enable;
    logic        buffer;
    logic [9:0]  address;
    logic [15:0] data;
  } bank_write_t;

endpackage
