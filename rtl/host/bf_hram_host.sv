module bf_hram_host #(
  parameter int BURST_WORDS = 64
) (
  input  logic        clk_usb,
  input  logic        rst_usb_n,
  output logic        hram_ready,
  input  logic        command_push,
  input  logic        command_write,
  input  logic [21:0] command_address,
  input  logic [12:0] command_count,
  output logic        command_full,
  input  logic        wdata_push,
  input  logic [15:0] wdata_word,
  output logic        wdata_full,
  input  logic        rdata_pop,
  output logic [15:0] rdata_word,
  output logic        rdata_empty,
  output logic        status_empty,
  output logic [1:0]  status_code,
  input  logic        status_pop,

  input  logic        clk_hram,
  input  logic        rst_hram_n,
  output logic        access_request,
  output logic        access_write,
  output logic [21:0] access_address,
  output logic [6:0]  access_count,
  input  logic        access_grant,
  input  logic        wdata_read,
  output logic [15:0] wdata,
  input  logic        rdata_valid,
  input  logic [15:0] rdata,
  input  logic        access_done,
  input  logic        trace_running,
  input  logic [21:0] trace_pointer,
  output logic        read_ahead_event,
  input  logic        fetch_busy,
  input  logic [9:0]  fetch_set
);

  localparam int FIFO_LOG2 = 7;
  localparam logic [22:0] REGION_BASE = 23'h10_0000;

  typedef struct packed {
    logic        write;
    logic        reaches_trace;
    logic [21:0] address;
    logic [12:0] count;
  } command_t;

  logic usb_side_rst_n, hram_side_rst_n;

  bf_reset_sync usb_side_reset (.clk(clk_usb), .arst_n(rst_usb_n & rst_hram_n), .rst_n(usb_side_rst_n));
  bf_reset_sync hram_side_reset (.clk(clk_hram), .arst_n(rst_usb_n & rst_hram_n), .rst_n(hram_side_rst_n));

  always_ff @(posedge clk_usb or negedge usb_side_rst_n) begin
    if (!usb_side_rst_n) hram_ready <= 1'b0;
    else                 hram_ready <= 1'b1;
  end

  // crossings
  command_t command_in, command_head;
  logic     command_pop, command_empty;

  // the trace-region compare is made before the crossing, to keep it off the 100 MHz side
  assign command_in = {command_write, {1'b0, command_address} + {10'd0, command_count} > REGION_BASE,
                       command_address, command_count};

  bf_async_fifo #(.WIDTH($bits(command_t)), .DEPTH_LOG2(2)) command_fifo (
    .wclk(clk_usb), .wrst_n(usb_side_rst_n), .wen(command_push), .wdata(command_in), .wfull(command_full),
    .rclk(clk_hram), .rrst_n(hram_side_rst_n), .ren(command_pop), .rdata(command_head), .rempty(command_empty)
  );

  logic               write_pop, write_empty;
  logic [FIFO_LOG2:0] write_level;

  bf_host_fifo #(.WIDTH(16), .DEPTH_LOG2(FIFO_LOG2)) write_fifo (
    .wclk(clk_usb), .wrst_n(usb_side_rst_n), .wen(wdata_push), .wdata(wdata_word), .wfull(wdata_full), .wlevel(),
    .rclk(clk_hram), .rrst_n(hram_side_rst_n), .ren(write_pop), .rdata(wdata), .rempty(write_empty),
    .rlevel(write_level)
  );

  logic               read_push;
  logic [FIFO_LOG2:0] read_used;

  bf_host_fifo #(.WIDTH(16), .DEPTH_LOG2(FIFO_LOG2)) read_fifo (
    .wclk(clk_hram), .wrst_n(hram_side_rst_n), .wen(read_push), .wdata(rdata), .wfull(), .wlevel(read_used),
    .rclk(clk_usb), .rrst_n(usb_side_rst_n), .ren(rdata_pop), .rdata(rdata_word), .rempty(rdata_empty), .rlevel()
  );

  logic       status_push;
  logic [1:0] status_in;

  bf_async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) status_fifo (
    .wclk(clk_hram), .wrst_n(hram_side_rst_n), .wen(status_push), .wdata(status_in), .wfull(),
    .rclk(clk_usb), .rrst_n(usb_side_rst_n), .ren(status_pop), .rdata(status_code), .rempty(status_empty)
  );

  // hram side agent
  localparam logic [1:0] A_IDLE = 2'd0;
  localparam logic [1:0] A_WRITE = 2'd1;
  localparam logic [1:0] A_READ = 2'd2;
  localparam logic [1:0] A_DRAIN = 2'd3;

  logic [1:0]  agent_state;
  logic [21:0] address;
  logic [12:0] remaining;
  logic [6:0]  burst;
  logic        in_burst;
  logic [22:0] burst_end;
  logic [1:0]  settled;
  logic [22:0] set_start;
  logic        set_conflict;
  logic        can_start;

  // burst length and end are registered, so a burst starts two cycles after
  // address or remaining changes, when both have settled
  always_ff @(posedge clk_hram) begin
    burst <= (remaining > 13'(BURST_WORDS)) ? 7'(BURST_WORDS) : 7'(remaining);
    burst_end <= {1'b0, address} + 23'(burst);
  end

  assign set_start = {3'd0, fetch_set, 10'd0};

  // a host write into the set being fetched waits for the fetch to end
  assign set_conflict = fetch_busy && {1'b0, address} < set_start + 23'd1024 && burst_end > set_start;

  always_comb begin
    can_start = 1'b0;
    if (agent_state == A_WRITE) can_start = write_level >= (FIFO_LOG2+1)'(burst) && !set_conflict;
    if (agent_state == A_READ) can_start = read_used <= (FIFO_LOG2+1)'((1 << FIFO_LOG2) - BURST_WORDS);
    if (!settled[1]) can_start = 1'b0;
  end

  assign command_pop = agent_state == A_IDLE && !command_empty;
  assign write_pop = wdata_read || (agent_state == A_DRAIN && !write_empty);
  assign read_push = rdata_valid && in_burst;
  assign access_address = address;
  assign access_count = burst;

  always_ff @(posedge clk_hram or negedge hram_side_rst_n) begin
    if (!hram_side_rst_n) begin
      agent_state <= A_IDLE;
      address <= '0;
      remaining <= '0;
      in_burst <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      status_push <= 1'b0;
      status_in <= '0;
      read_ahead_event <= 1'b0;
      settled <= '0;
    end else begin
      status_push <= 1'b0;
      read_ahead_event <= 1'b0;
      settled <= {settled[0], 1'b1};

      case (agent_state)
        A_IDLE: if (command_pop) begin
          address <= command_head.address;
          remaining <= command_head.count;
          access_write <= command_head.write;
          settled <= '0;
          if (command_head.write && trace_running && command_head.reaches_trace) agent_state <= A_DRAIN;
          else agent_state <= command_head.write ? A_WRITE : A_READ;
        end

        A_DRAIN: if (!write_empty) begin
          remaining <= remaining - 13'd1;
          if (remaining == 13'd1) begin
            status_push <= 1'b1;
            status_in <= 2'd1;
            agent_state <= A_IDLE;
          end
        end

        default: begin
          if (!in_burst && !access_request && can_start) begin
            access_request <= 1'b1;
            if (agent_state == A_READ && trace_running && burst_end > {1'b0, trace_pointer}
                && burst_end > REGION_BASE)
              read_ahead_event <= 1'b1;
          end

          if (access_request && access_grant) begin
            access_request <= 1'b0;
            in_burst <= 1'b1;
          end

          // a write still waiting when a fetch of its set starts is withdrawn
          // until that fetch ends
          if (access_request && !access_grant && agent_state == A_WRITE && set_conflict)
            access_request <= 1'b0;

          if (in_burst && access_done) begin
            in_burst <= 1'b0;
            address <= address + 22'(burst);
            remaining <= remaining - 13'(burst);
            settled <= '0;
            if (remaining == 13'(burst)) begin
              agent_state <= A_IDLE;
              if (agent_state == A_WRITE) begin
                status_push <= 1'b1;
                status_in <= 2'd0;
              end
            end
          end
        end
      endcase
    end
  end

endmodule
