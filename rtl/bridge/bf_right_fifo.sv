module bf_right_fifo (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic [63:0] wdata,

  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        run,
  output logic [63:0] rdata,
  output logic        running,
  output logic        writer_stopped,
  output logic        fault,
  output logic [3:0]  fill
);

  logic [65:0] slots [8];

  // write side
  logic       write_run;
  logic [4:0] write_pointer;
  logic [3:0] write_gray;
  logic       writing;

  logic enable;

  bf_sync run_sync (.clk(wclk), .rst_n(wrst_n), .d(enable), .q(write_run));

  always_ff @(posedge wclk)
    if (write_run) slots[write_pointer[2:0]] <= {write_pointer[4:3], wdata};

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      writing <= 1'b0;
    end else if (write_run) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= 4'(write_pointer + 5'd1) ^ (4'(write_pointer + 5'd1) >> 1);
      writing <= 1'b1;
    end else begin
      write_pointer <= '0;
      write_gray <= '0;
      writing <= 1'b0;
    end
  end

  // read side
  logic [3:0] gray_synced;
  logic       writing_synced;

  bf_sync #(.WIDTH(4)) pointer_sync (.clk(rclk), .rst_n(rrst_n), .d(write_gray), .q(gray_synced));
  bf_sync writing_sync (.clk(rclk), .rst_n(rrst_n), .d(writing), .q(writing_synced));

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARM = 2'd1;
  localparam logic [1:0] READ = 2'd2;

  logic [1:0] state;
  logic [4:0] read_pointer;
  logic [1:0] read_lap;
  logic [1:0] expected_lap;
  logic       read_now;
  logic [3:0] write_seen;

  always_comb begin
    write_seen = '0;
    for (int i = 3; i >= 0; i--) write_seen[i] = (i == 3) ? gray_synced[3] : write_seen[i+1] ^ gray_synced[i];
  end

  assign read_now = state == READ || (state == ARM && gray_synced != '0);
  assign writer_stopped = !writing_synced && gray_synced == '0;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      state <= IDLE;
      enable <= 1'b0;
      read_pointer <= '0;
      read_lap <= '0;
      expected_lap <= '0;
      rdata <= '0;
      running <= 1'b0;
      fault <= 1'b0;
      fill <= '0;
    end else begin
      fill <= write_seen - read_pointer[3:0];

      if (read_now) begin
        {read_lap, rdata} <= slots[read_pointer[2:0]];
        expected_lap <= read_pointer[4:3];
        read_pointer <= read_pointer + 5'd1;
      end

      case (state)
        IDLE: begin
          // restart only once the writer is seen stopped, so both pointers start at slot 0
          read_pointer <= '0;
          running <= 1'b0;
          enable <= 1'b0;
          if (run && !enable && writer_stopped) begin
            state <= ARM;
            enable <= 1'b1;
            fault <= 1'b0;
          end
        end
        ARM: begin
          if (gray_synced != '0) state <= READ;
        end
        default: begin
          running <= !fault;
          // a word from another lap means the reader overtook the writer or was overtaken
          if (read_lap != expected_lap) begin
            fault <= 1'b1;
            running <= 1'b0;
          end
        end
      endcase

      if (!run) begin
        state <= IDLE;
        enable <= 1'b0;
      end
    end
  end

endmodule
