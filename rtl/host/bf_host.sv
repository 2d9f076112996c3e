module bf_host #(
  parameter int HRAM_START_CLOCKS = 16000,
  parameter int TRACE_RECORDS = 786432
) (
  input  logic                clk_usb,
  input  logic                rst_usb_n,
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_hram,
  input  logic                clk_hram_90,
  input  logic                rst_hram_n,

  inout  wire  [7:0]          usb_data,
  input  logic                usb_rxf_n,
  input  logic                usb_txe_n,
  output logic                usb_rd_n,
  output logic                usb_wr_n,
  output logic                usb_oe_n,
  output logic                usb_siwu_n,

  output logic                hram_ck,
  output logic                hram_cs_n,
  output logic                hram_reset_n,
  inout  wire                 hram_rwds,
  inout  wire  [7:0]          hram_dq,

  output logic                capture_enable,
  output logic                trigger_mode,
  output logic                trigger_trained,
  output logic [10:0]         window,
  output logic [10:0]         sequence_length,
  output logic [6:0]          trigger_tap,
  output logic [6:0]          trigger_offset,
  output logic [2:0]          check_length,
  output logic                train_request,
  output logic                soft_reset_core,
  output logic                soft_reset_link,
  output logic                soft_reset_hram,
  output logic                soft_reset_usb,

  input  logic [1:0]          left_state,
  input  logic [1:0]          right_state,
  input  logic                left_clock_good,
  input  logic                right_clock_good,
  input  logic [1:0]          buffer_busy,
  input  logic                protocol_error,
  input  logic [31:0]         emissions,
  input  logic [15:0]         left_startups,
  input  logic [15:0]         right_startups,
  output logic [3:0]          drop_count_select,
  input  logic [31:0]         drop_count,
  input  logic                link_frame_lost = 1'b0,
  input  logic                eye_limit = 1'b0,
  input  logic                training_failed = 1'b0,
  input  logic [5:0]          failing_stream = '0,
  input  logic [32:0][31:0]   lane_status,
  input  logic [32:0][17:0]   lane_margins = '0,
  input  logic [15:0]         fifo_faults = '0,

  input  logic                fetch_request,
  input  logic [9:0]          fetch_set,
  input  logic                fetch_buffer,
  input  logic [31:0]         fetch_number,
  output logic [1:0]          bank_ready,
  output logic [1:0][31:0]    bank_number,
  output logic [1:0]          bank_set_bad,
  output logic [1:0]          bank_pending,
  output bf_pkg::bank_write_t bank_write,

  input  logic                sample_valid,
  input  logic [127:0][10:0]  sample_data,
  input  logic [15:0]         sample_index,
  input  logic [31:0]         sample_number
);

  // usb port and register path
  logic        reg_start, reg_write, reg_busy, reg_done, reg_error;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic        bus_request, bus_write, bus_error;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata, bus_rdata;

  logic        hram_ready;
  logic        command_push, command_write, command_full;
  logic [21:0] command_address;
  logic [12:0] command_count;
  logic        wdata_push, wdata_full;
  logic [15:0] wdata_word;
  logic        rdata_pop, rdata_empty;
  logic [15:0] rdata_word;
  logic        status_empty, status_pop;
  logic [1:0]  status_code;

  bf_usb_port usb_port (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_start, .reg_write, .reg_address, .reg_wdata, .reg_busy, .reg_done, .reg_error, .reg_rdata,
    .hram_ready, .command_push, .command_write, .command_address, .command_count, .command_full,
    .wdata_push, .wdata_word, .wdata_full, .rdata_pop, .rdata_word, .rdata_empty,
    .status_empty, .status_code, .status_pop
  );

  bf_reg_bridge reg_bridge (
    .clk_usb, .rst_usb_n,
    .start(reg_start), .write(reg_write), .address(reg_address), .wdata(reg_wdata),
    .busy(reg_busy), .done(reg_done), .error(reg_error), .rdata(reg_rdata),
    .clk_core, .rst_core_n,
    .bus_request, .bus_write, .bus_address, .bus_wdata, .bus_rdata, .bus_error
  );

  logic        trace_arm, trace_stop;
  logic [4:0]  trace_channel;
  logic        trace_running, trace_full, trace_read_ahead;
  logic [31:0] trace_fill;
  logic        fetch_error;

  bf_regs regs (
    .clk(clk_core), .rst_n(rst_core_n),
    .bus_request, .bus_write, .bus_address, .bus_wdata, .bus_rdata, .bus_error,
    .capture_enable, .trigger_mode, .trigger_trained, .window, .sequence_length, .trigger_tap, .trigger_offset,
    .check_length, .train_request, .soft_reset_core, .soft_reset_link, .soft_reset_hram, .soft_reset_usb,
    .trace_arm, .trace_stop, .trace_channel,
    .left_state, .right_state, .left_clock_good, .right_clock_good, .buffer_busy, .protocol_error, .fetch_error,
    .emissions, .left_startups, .right_startups, .drop_count_select, .drop_count,
    .trace_running, .trace_full, .trace_read_ahead, .trace_fill, .link_frame_lost, .eye_limit_async(eye_limit),
    .training_failed, .failing_stream, .lane_status, .lane_margins, .fifo_faults
  );

  // HyperRAM clients, in priority order: fetch, trace, host
  logic [2:0]        client_request, client_write, client_grant, client_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]        client_wdata_read, client_rdata_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][21:0]  client_address;
  logic [2:0][6:0]   client_count;
  logic [2:0][15:0]  client_wdata;
  logic [15:0]       client_rdata;

  logic        fetch_busy;
  logic [9:0]  fetch_active_set;

  bf_fetch fetch (
    .clk_core, .rst_core_n,
    .fetch_request, .fetch_set, .fetch_buffer, .fetch_number,
    .bank_ready, .bank_number, .bank_set_bad, .bank_invalid(), .fetch_error, .bank_pending, .bank_write,
    .clk_hram, .rst_hram_n,
    .read_request(client_request[0]), .read_address(client_address[0]), .read_count(client_count[0]),
    .read_grant(client_grant[0]), .rdata_valid(client_rdata_valid[0]), .rdata(client_rdata),
    .read_done(client_done[0]), .busy(fetch_busy), .active_set(fetch_active_set)
  );

  assign client_write[0] = 1'b0;
  assign client_wdata[0] = '0;

  logic        read_ahead_event, hram_trace_running;
  logic [21:0] trace_pointer;

  bf_trace #(.RECORDS(TRACE_RECORDS)) trace (
    .clk_core, .rst_core_n,
    .trace_arm, .trace_stop, .trace_channel,
    .sample_valid, .sample_data, .sample_index, .sample_number,
    .trace_running, .trace_full, .trace_read_ahead, .trace_fill,
    .clk_hram, .rst_hram_n,
    .write_request(client_request[1]), .write_address(client_address[1]), .write_count(client_count[1]),
    .write_grant(client_grant[1]), .wdata_read(client_wdata_read[1]), .wdata(client_wdata[1]),
    .write_done(client_done[1]), .read_ahead_event, .hram_running(hram_trace_running),
    .write_pointer(trace_pointer)
  );

  assign client_write[1] = 1'b1;

  bf_hram_host hram_host (
    .clk_usb, .rst_usb_n, .hram_ready,
    .command_push, .command_write, .command_address, .command_count, .command_full,
    .wdata_push, .wdata_word, .wdata_full, .rdata_pop, .rdata_word, .rdata_empty,
    .status_empty, .status_code, .status_pop,
    .clk_hram, .rst_hram_n,
    .access_request(client_request[2]), .access_write(client_write[2]), .access_address(client_address[2]),
    .access_count(client_count[2]), .access_grant(client_grant[2]), .wdata_read(client_wdata_read[2]),
    .wdata(client_wdata[2]), .rdata_valid(client_rdata_valid[2]), .rdata(client_rdata),
    .access_done(client_done[2]),
    .trace_running(hram_trace_running), .trace_pointer, .read_ahead_event,
    .fetch_busy, .fetch_set(fetch_active_set)
  );

  // HyperRAM controller
  logic        cmd_valid, cmd_write, cmd_ready;
  logic [21:0] cmd_address;
  logic [6:0]  cmd_count;
  logic        ctrl_wdata_read, ctrl_rdata_valid, ctrl_done;
  logic [15:0] ctrl_wdata, ctrl_rdata;

  bf_hram_arbiter arbiter (
    .clk(clk_hram), .rst_n(rst_hram_n),
    .request(client_request), .request_write(client_write), .request_address(client_address),
    .request_count(client_count), .grant(client_grant), .wdata_read(client_wdata_read), .wdata(client_wdata),
    .rdata_valid(client_rdata_valid), .rdata(client_rdata), .done(client_done),
    .cmd_valid, .cmd_write, .cmd_address, .cmd_count, .cmd_ready,
    .ctrl_wdata_read, .ctrl_wdata, .ctrl_rdata_valid, .ctrl_rdata, .ctrl_done
  );

  bf_hram_ctrl #(.START_CLOCKS(HRAM_START_CLOCKS)) hram_ctrl (
    .clk(clk_hram), .clk_90(clk_hram_90), .rst_n(rst_hram_n), .ready(), .read_error(),
    .cmd_valid, .cmd_write, .cmd_address, .cmd_count, .cmd_ready,
    .wdata_read(ctrl_wdata_read), .wdata(ctrl_wdata), .rdata_valid(ctrl_rdata_valid), .rdata(ctrl_rdata),
    .done(ctrl_done),
    .hram_ck, .hram_cs_n, .hram_reset_n, .hram_rwds, .hram_dq
  );

endmodule
