module bf_hram_ctrl #(
  parameter int LATENCY_CLOCKS = 12,
  parameter int RECOVERY_CLOCKS = 4,
  parameter int RESET_CLOCKS = 32,
  parameter int START_CLOCKS = 16000,
  parameter int READ_TIMEOUT = 32,
  parameter int RWDS_DELAY_TAPS = 85
) (
  input  logic        clk,
  input  logic        clk_90,
  input  logic        rst_n,
  output logic        ready,
  output logic        read_error,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [21:0] cmd_address,
  input  logic [6:0]  cmd_count,
  output logic        cmd_ready,
  output logic        wdata_read,
  input  logic [15:0] wdata,
  output logic        rdata_valid,
  output logic [15:0] rdata,
  output logic        done,

  output logic        hram_ck,
  output logic        hram_cs_n,
  output logic        hram_reset_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq
);

  localparam logic [3:0] S_START = 4'd0;
  localparam logic [3:0] S_IDLE = 4'd1;
  localparam logic [3:0] S_SELECT = 4'd2;
  localparam logic [3:0] S_COMMAND = 4'd3;
  localparam logic [3:0] S_LATENCY = 4'd4;
  localparam logic [3:0] S_WRITE = 4'd5;
  localparam logic [3:0] S_READ_CLOCK = 4'd6;
  localparam logic [3:0] S_READ_WAIT = 4'd7;
  localparam logic [3:0] S_HOLD = 4'd8;
  localparam logic [3:0] S_RECOVER = 4'd9;

  logic [3:0]  state;
  logic [15:0] counter;
  logic [6:0]  words_left;
  logic [6:0]  words_received;
  logic        writing;
  logic [47:0] command_address;
  logic        capture_armed;
  logic        stale_entry;

  assign cmd_ready = state == S_IDLE;

  // start-up sequence
  logic start_done;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hram_reset_n <= 1'b0;
    else if (state == S_START && counter == 16'(RESET_CLOCKS)) hram_reset_n <= 1'b1;
  end
  assign start_done = counter == 16'(RESET_CLOCKS + START_CLOCKS);
  assign ready = state != S_START;

  // read capture, clocked by RWDS itself
  logic        rwds_in, rwds_strobe;
  logic [7:0]  dq_in;
  logic [7:0]  capture_rise, capture_fall;
  logic [15:0] capture_store [16];
  logic [4:0]  capture_binary, capture_gray, capture_gray_synced;
  logic [4:0]  capture_seen, read_pointer;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  assign rwds_in = hram_rwds;
  assign dq_in = hram_dq;

  // RWDS is edge aligned with DQ, so it is delayed to sample DQ in the middle of each byte.
  // The routed strobe path is about 0.37 ns longer than the DQ paths to their pinned
  // registers, so the setting is 15 taps short of a quarter clock.
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RWDS_DELAY_TAPS)) rwds_delay (
    .A(rwds_in), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(rwds_strobe), .CFLAG()
  );

  // the flow places the byte registers next to their pins (flow/place_capture.py)
  always_ff @(posedge rwds_strobe)
    capture_rise <= dq_in;

  always_ff @(negedge rwds_strobe)
    capture_fall <= dq_in;

  // each rising edge stores the word of the previous strobe cycle, so a read clocks one word
  // more than it delivers and the entry of its first edge is dropped
  always_ff @(posedge rwds_strobe)
    if (capture_armed) capture_store[capture_binary[3:0]] <= {capture_rise, capture_fall};

  // capture_armed is a level from the clk domain that only changes while RWDS is quiet
  always_ff @(posedge rwds_strobe or negedge rst_n) begin
    if (!rst_n) begin
      capture_binary <= '0;
      capture_gray <= '0;
    end else if (capture_armed) begin
      capture_binary <= capture_binary + 5'd1;
      capture_gray <= (capture_binary + 5'd1) ^ ((capture_binary + 5'd1) >> 1);
    end
  end

  bf_sync #(.WIDTH(5)) capture_sync (.clk(clk), .rst_n(rst_n), .d(capture_gray), .q(capture_gray_synced));

  assign capture_seen = gray_to_binary(capture_gray_synced);

  // transaction sequence
  logic latency_last;
  logic timed_out;

  assign latency_last = counter == 16'(LATENCY_CLOCKS - 1);
  assign timed_out = state == S_READ_WAIT && counter >= 16'(READ_TIMEOUT);
  assign wdata_read = writing && ((state == S_LATENCY && latency_last) || (state == S_WRITE && words_left > 7'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_START;
      counter <= '0;
      words_left <= '0;
      words_received <= '0;
      writing <= 1'b0;
      command_address <= '0;
      capture_armed <= 1'b0;
      read_pointer <= '0;
      stale_entry <= 1'b0;
      rdata_valid <= 1'b0;
      rdata <= '0;
      done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      counter <= counter + 16'd1;
      done <= 1'b0;
      rdata_valid <= 1'b0;

      // delivered words
      if (read_pointer != capture_seen && words_received != words_left) begin
        read_pointer <= read_pointer + 5'd1;
        stale_entry <= 1'b0;
        if (!stale_entry) begin
          rdata_valid <= 1'b1;
          rdata <= capture_store[read_pointer[3:0]];
          words_received <= words_received + 7'd1;
        end
      end else if (timed_out && words_received != words_left) begin
        rdata_valid <= 1'b1;
        rdata <= '0;
        words_received <= words_received + 7'd1;
        read_error <= 1'b1;
      end

      case (state)
        S_START: if (start_done) state <= S_IDLE;

        S_IDLE: if (cmd_valid) begin
          state <= S_SELECT;
          writing <= cmd_write;
          words_left <= cmd_count;
          words_received <= '0;
          stale_entry <= 1'b1;
          command_address <= {!cmd_write, 1'b0, 1'b1, 10'd0, cmd_address[21:3], 13'd0, cmd_address[2:0]};
        end

        S_SELECT: begin
          state <= S_COMMAND;
          counter <= '0;
        end

        S_COMMAND: if (counter == 16'd2) begin
          state <= S_LATENCY;
          counter <= '0;
        end

        S_LATENCY: begin
          if (!writing && counter == 16'(LATENCY_CLOCKS / 2)) capture_armed <= 1'b1;
          if (latency_last) begin
            state <= writing ? S_WRITE : S_READ_CLOCK;
            counter <= '0;
          end
        end

        S_WRITE: begin
          words_left <= words_left - 7'd1;
          if (words_left == 7'd1) state <= S_HOLD;
        end

        S_READ_CLOCK: if (counter == 16'(words_left)) begin
          state <= S_READ_WAIT;
          counter <= '0;
        end

        S_READ_WAIT: if (words_received == words_left) begin
          state <= S_HOLD;
          capture_armed <= 1'b0;
        end

        S_HOLD: begin
          state <= S_RECOVER;
          counter <= '0;
          done <= 1'b1;
          // late strobe edges of a failed read are dropped here
          read_pointer <= capture_seen;
        end

        S_RECOVER: if (counter == 16'(RECOVERY_CLOCKS - 1)) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

  // pin values for the next clock
  logic       cs_next, ck_next, dq_oe_next, rwds_oe_next;
  logic [7:0] rise_next, fall_next;

  always_comb begin
    cs_next = state != S_START && state != S_IDLE && state != S_RECOVER;
    ck_next = state == S_COMMAND || state == S_LATENCY || state == S_WRITE || state == S_READ_CLOCK;
    dq_oe_next = state == S_COMMAND || (state == S_LATENCY && (writing || counter == 16'd0))
                 || (writing && (state == S_WRITE || state == S_HOLD));
    rwds_oe_next = writing && ((state == S_LATENCY && latency_last) || state == S_WRITE || state == S_HOLD);
    rise_next = '0;
    fall_next = '0;
    if (state == S_COMMAND) begin
      case (counter[1:0])
        2'd0: {rise_next, fall_next} = command_address[47:32];
        2'd1: {rise_next, fall_next} = command_address[31:16];
        default: {rise_next, fall_next} = command_address[15:0];
      endcase
    end else if (state == S_WRITE) begin
      {rise_next, fall_next} = wdata;
    end
  end

  // output cells
  logic       dq_oe, rwds_oe;
  logic [7:0] dq_out;
  logic       ck_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hram_cs_n <= 1'b1;
      dq_oe <= 1'b0;
      rwds_oe <= 1'b0;
    end else begin
      hram_cs_n <= !cs_next;
      dq_oe <= dq_oe_next;
      rwds_oe <= rwds_oe_next;
    end
  end

  // the clock enable is retimed on the falling edge of the 90 degree clock,
  // which gives the path from the state register 7.5 ns instead of 2.5 ns
  always_ff @(negedge clk_90 or negedge rst_n) begin
    if (!rst_n) ck_enable <= 1'b0;
    else        ck_enable <= ck_next;
  end

  ODDRX1F ck_cell (.D0(ck_enable), .D1(1'b0), .SCLK(clk_90), .RST(1'b0), .Q(hram_ck));

  for (genvar i = 0; i < 8; i++) begin : dq_lane
    ODDRX1F dq_cell (.D0(rise_next[i]), .D1(fall_next[i]), .SCLK(clk), .RST(1'b0), .Q(dq_out[i]));
  end

  assign hram_dq = dq_oe ? dq_out : 8'bz;
  assign hram_rwds = rwds_oe ? 1'b0 : 1'bz;

endmodule
