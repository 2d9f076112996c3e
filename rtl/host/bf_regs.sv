module bf_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  output logic        capture_enable,
  output logic        trigger_mode,
  output logic        trigger_trained,
  output logic [10:0] window,
  output logic [10:0] sequence_length,
  output logic [6:0]  trigger_tap,
  output logic [6:0]  trigger_offset,
  output logic [2:0]  check_length,

  output logic        train_request,
  output logic        soft_reset_core,
  output logic        soft_reset_link,
  output logic        soft_reset_hram,
  output logic        soft_reset_usb,

  output logic        trace_arm,
  output logic        trace_stop,
  output logic [4:0]  trace_channel,

  input  logic [1:0]  left_state,
  input  logic [1:0]  right_state,
  input  logic        left_clock_good,
  input  logic        right_clock_good,
  input  logic [1:0]  buffer_busy,
  input  logic        protocol_error,
  input  logic        fetch_error,
  input  logic [31:0] emissions,
  input  logic [15:0] left_startups,
  input  logic [15:0] right_startups,
  output logic [3:0]  drop_count_select,
  input  logic [31:0] drop_count,
  input  logic        trace_running,
  input  logic        trace_full,
  input  logic        trace_read_ahead,
  input  logic [31:0] trace_fill,
  input  logic        link_frame_lost,
  input  logic        eye_limit_async,
  input  logic        training_failed = 1'b0,
  input  logic [5:0]  failing_stream = '0,
  input  logic [32:0][31:0] lane_status,
  input  logic [32:0][17:0] lane_margins = '0,
  input  logic [15:0] fifo_faults = '0
);

  localparam logic [31:0] ID_VALUE = 32'h5042_4631;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0000;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_VERSION = 16'h004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h008;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h00C;
  localparam logic [15:0] ADDRESS_SEQUENCE = 16'h010;
  localparam logic [15:0] ADDRESS_TRIGGER = 16'h014;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h018;
  localparam logic [15:0] ADDRESS_STATUS = 16'h01C;
  localparam logic [15:0] ADDRESS_EMISSIONS = 16'h020;
  localparam logic [15:0] ADDRESS_PLAYED = 16'h024;
  localparam logic [15:0] ADDRESS_STARTUPS = 16'h028;
  localparam logic [15:0] ADDRESS_TRAINING = 16'h02C;
  localparam logic [15:0] ADDRESS_FIFO_FAULTS = 16'h030;
  localparam logic [15:0] ADDRESS_TRACE_CONTROL = 16'h080;
  localparam logic [15:0] ADDRESS_TRACE_FILL = 16'h084;
  localparam logic [15:0] ADDRESS_TRACE_STATUS = 16'h088;

  logic [2:0]  control;
  logic [10:0] window_value;
  logic [10:0] sequence_value;
  logic [6:0]  tap_value;
  logic [6:0]  offset_value;
  logic [2:0]  check_value;
  logic [4:0]  channel_value;

  // address decode
  logic is_drop, is_lane, is_margin;
  logic [5:0] lane_index;

  assign is_drop = bus_address >= 16'h040 && bus_address <= 16'h064 && bus_address[1:0] == 2'b00;
  assign is_lane = bus_address >= 16'h100 && bus_address <= 16'h180 && bus_address[1:0] == 2'b00;
  assign is_margin = bus_address >= 16'h200 && bus_address <= 16'h280 && bus_address[1:0] == 2'b00;
  assign lane_index = 6'(bus_address[7:2]);

  // lane words are left-domain levels that move only while a training runs
  logic [32:0][31:0] lane_synced;

  bf_sync #(.WIDTH(33 * 32)) lane_sync (.clk(clk), .rst_n(rst_n), .d(lane_status), .q(lane_synced));

  logic [32:0][17:0] margin_synced;

  bf_sync #(.WIDTH(33 * 18)) margin_sync (.clk(clk), .rst_n(rst_n), .d(lane_margins), .q(margin_synced));

  logic eye_limit;

  bf_sync eye_limit_sync (.clk(clk), .rst_n(rst_n), .d(eye_limit_async), .q(eye_limit));

  // the drop counters sit in LUT RAM in the replay unit and are read through its select port
  always_comb begin
    drop_count_select = 4'd0;
    if (is_drop) drop_count_select = bus_address[5:2] + 4'd1;
  end

  always_comb begin
    bus_rdata = '0;
    bus_error = 1'b0;
    if (is_drop) bus_rdata = drop_count;
    else if (is_lane) bus_rdata = lane_synced[lane_index];
    else if (is_margin) bus_rdata = {14'd0, margin_synced[lane_index]};
    else begin
      case (bus_address)
        ADDRESS_ID: bus_rdata = ID_VALUE;
        ADDRESS_VERSION: bus_rdata = VERSION_VALUE;
        ADDRESS_CONTROL: bus_rdata = {29'd0, control};
        ADDRESS_WINDOW: bus_rdata = {21'd0, window_value};
        ADDRESS_SEQUENCE: bus_rdata = {21'd0, sequence_value};
        ADDRESS_TRIGGER: bus_rdata = {17'd0, offset_value, 1'b0, tap_value};
        ADDRESS_COMMAND: bus_rdata = '0;
        ADDRESS_STATUS: bus_rdata = {10'd0, failing_stream, 2'd0, training_failed, eye_limit, link_frame_lost, trace_running, fetch_error, protocol_error,
                                     buffer_busy, right_clock_good, left_clock_good, right_state, left_state};
        ADDRESS_EMISSIONS: bus_rdata = emissions;
        ADDRESS_PLAYED: bus_rdata = drop_count;
        ADDRESS_STARTUPS: bus_rdata = {right_startups, left_startups};
        ADDRESS_TRAINING: bus_rdata = {29'd0, check_value};
        ADDRESS_FIFO_FAULTS: bus_rdata = {16'd0, fifo_faults};
        ADDRESS_TRACE_CONTROL: bus_rdata = {19'd0, channel_value, 8'd0};
        ADDRESS_TRACE_FILL: bus_rdata = trace_fill;
        ADDRESS_TRACE_STATUS: bus_rdata = {29'd0, trace_read_ahead, trace_full, trace_running};
        default: bus_error = 1'b1;
      endcase
    end
  end

  // settings
  logic write_strobe;
  assign write_strobe = bus_request && bus_write && !bus_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      window_value <= 11'd1664;
      sequence_value <= 11'd1;
      tap_value <= '0;
      offset_value <= '0;
      check_value <= 3'd4;
      channel_value <= '0;
    end else if (write_strobe) begin
      case (bus_address)
        ADDRESS_CONTROL: control <= bus_wdata[2:0];
        ADDRESS_WINDOW: window_value <= bus_wdata[10:0];
        ADDRESS_SEQUENCE: sequence_value <= bus_wdata[10:0];
        ADDRESS_TRIGGER: begin
          tap_value <= bus_wdata[6:0];
          offset_value <= bus_wdata[14:8];
        end
        ADDRESS_TRAINING: check_value <= bus_wdata[2:0];
        ADDRESS_TRACE_CONTROL: channel_value <= bus_wdata[12:8];
        default: ;
      endcase
    end
  end

  // action bits, one core cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_request <= 1'b0;
      soft_reset_core <= 1'b0;
      soft_reset_link <= 1'b0;
      soft_reset_hram <= 1'b0;
      soft_reset_usb <= 1'b0;
      trace_arm <= 1'b0;
      trace_stop <= 1'b0;
    end else begin
      train_request <= write_strobe && bus_address == ADDRESS_COMMAND && bus_wdata[0];
      soft_reset_core <= write_strobe && bus_address == ADDRESS_COMMAND && bus_wdata[8];
      soft_reset_link <= write_strobe && bus_address == ADDRESS_COMMAND && bus_wdata[9];
      soft_reset_hram <= write_strobe && bus_address == ADDRESS_COMMAND && bus_wdata[10];
      soft_reset_usb <= write_strobe && bus_address == ADDRESS_COMMAND && bus_wdata[11];
      trace_arm <= write_strobe && bus_address == ADDRESS_TRACE_CONTROL && bus_wdata[0];
      trace_stop <= write_strobe && bus_address == ADDRESS_TRACE_CONTROL && bus_wdata[1];
    end
  end

  // outputs, out-of-range values act as the nearest limit
  assign capture_enable = control[0];
  assign trigger_mode = control[1];
  assign trigger_trained = control[2];
  assign trigger_tap = tap_value;
  assign trigger_offset = offset_value;
  assign check_length = check_value;
  assign trace_channel = channel_value;

  always_comb begin
    window = window_value;
    if (window_value < 11'(bf_pkg::WINDOW_MIN)) window = 11'(bf_pkg::WINDOW_MIN);
    else if (window_value > 11'd1664) window = 11'd1664;
    sequence_length = sequence_value;
    if (sequence_value < 11'd1) sequence_length = 11'd1;
    else if (sequence_value > 11'd1024) sequence_length = 11'd1024;
  end

endmodule
