module bf_fetch #(
  parameter int BURST_WORDS = 64
) (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               fetch_request,
  input  logic [9:0]         fetch_set,
  input  logic               fetch_buffer,
  input  logic [31:0]        fetch_number,
  output logic [1:0]         bank_ready,
  output logic [1:0][31:0]   bank_number,
  output logic [1:0]         bank_set_bad,
  output logic [1:0]         bank_invalid,
  output logic               fetch_error,
  output logic [1:0]          bank_pending,
  output bf_pkg::bank_write_t bank_write,

  input  logic               clk_hram,
  input  logic               rst_hram_n,
  output logic               read_request,
  output logic [21:0]        read_address,
  output logic [6:0]         read_count,
  input  logic               read_grant,
  input  logic               rdata_valid,
  input  logic [15:0]        rdata,
  input  logic               read_done,
  output logic               busy,
  output logic [9:0]         active_set
);

  localparam int FIFO_LOG2 = 7;

  if (bf_pkg::IMAGE_LAG >= 2 ** 16) begin : lag_fits
    $fatal(1, "bf_fetch: IMAGE_LAG does not fit the 16-bit lag word of a set");
  end

  typedef struct packed {
    logic       buffer;
    logic [1:0] generation;
    logic [9:0] set_index;
  } request_t;

  typedef struct packed {
    logic        buffer;
    logic [1:0]  generation;
    logic [15:0] data;
  } word_t;

  // both ends of the crossing are reset when either domain is
  logic core_side_rst_n, hram_side_rst_n;

  bf_reset_sync core_side_reset (.clk(clk_core), .arst_n(rst_core_n & rst_hram_n), .rst_n(core_side_rst_n));
  bf_reset_sync hram_side_reset (.clk(clk_hram), .arst_n(rst_core_n & rst_hram_n), .rst_n(hram_side_rst_n));

  logic link_up;

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) link_up <= 1'b0;
    else                  link_up <= 1'b1;
  end

  request_t request_in, request_head;
  logic     request_push, request_full, request_pop, request_empty;

  bf_async_fifo #(.WIDTH($bits(request_t)), .DEPTH_LOG2(2)) request_fifo (
    .wclk(clk_core), .wrst_n(core_side_rst_n), .wen(request_push), .wdata(request_in), .wfull(request_full),
    .rclk(clk_hram), .rrst_n(hram_side_rst_n), .ren(request_pop), .rdata(request_head), .rempty(request_empty)
  );

  word_t                word_in, word_out;
  logic                 word_push, word_pop, word_empty;
  logic [FIFO_LOG2:0]   word_space_used;

  bf_host_fifo #(.WIDTH($bits(word_t)), .DEPTH_LOG2(FIFO_LOG2)) word_fifo (
    .wclk(clk_hram), .wrst_n(hram_side_rst_n), .wen(word_push), .wdata(word_in), .wfull(),
    .wlevel(word_space_used),
    .rclk(clk_core), .rrst_n(core_side_rst_n), .ren(word_pop), .rdata(word_out), .rempty(word_empty),
    .rlevel()
  );

  // core side
  logic [1:0][1:0] generation;
  logic [1:0][9:0] expected_set;
  logic [1:0][9:0] word_address;
  logic [1:0]      pending;

  assign bank_pending = pending;
  logic [1:0]      index_match;
  logic [1:0]      lag_match;
  logic [7:0]      block_offset;
  logic            word_valid;
  logic            word_current;
  logic [1:0]      next_generation;

  assign word_pop = !word_empty;
  assign word_current = pending[word_out.buffer] && word_out.generation == generation[word_out.buffer];
  assign next_generation = generation[fetch_buffer] + 2'd1;
  assign request_in = {fetch_buffer, next_generation, fetch_set};
  assign request_push = fetch_request && link_up && !request_full;
  assign bank_invalid = bank_set_bad;
  assign block_offset = 8'(word_address[word_out.buffer]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      generation <= '0;
      expected_set <= '0;
      word_address <= '0;
      pending <= '0;
      index_match <= '0;
      lag_match <= '0;
      bank_ready <= '0;
      bank_number <= '0;
      bank_set_bad <= '0;
      fetch_error <= 1'b0;
      word_valid <= 1'b0;
      bank_write <= '0;
    end else begin
      word_valid <= word_pop;
      bank_write.enable <= 1'b0;

      if (word_valid && word_current) begin
        bank_write.enable <= 1'b1;
        bank_write.buffer <= word_out.buffer;
        bank_write.address <= word_address[word_out.buffer];
        bank_write.data <= word_out.data;
        word_address[word_out.buffer] <= word_address[word_out.buffer] + 10'd1;
        if (word_address[word_out.buffer] == 10'd3)
          index_match[word_out.buffer] <= word_out.data[9:0] == expected_set[word_out.buffer];

        // every beam block carries the lag that its set was compiled for
        if (block_offset == 8'(bf_pkg::LAG_OFFSET)
            && word_out.data != 16'(bf_pkg::IMAGE_LAG))
          lag_match[word_out.buffer] <= 1'b0;

        if (word_address[word_out.buffer] == 10'd1023) begin
          pending[word_out.buffer] <= 1'b0;
          bank_ready[word_out.buffer] <= 1'b1;
          bank_set_bad[word_out.buffer] <= !index_match[word_out.buffer] || !lag_match[word_out.buffer];
        end
      end

      // a fetch in flight fails when the hram side is reset
      if (!link_up && pending != 2'b00) begin
        pending <= '0;
        fetch_error <= 1'b1;
      end

      if (fetch_request) begin
        generation[fetch_buffer] <= next_generation;
        expected_set[fetch_buffer] <= fetch_set;
        word_address[fetch_buffer] <= '0;
        bank_ready[fetch_buffer] <= 1'b0;
        bank_set_bad[fetch_buffer] <= 1'b0;
        lag_match[fetch_buffer] <= 1'b1;
        bank_number[fetch_buffer] <= fetch_number;
        pending[fetch_buffer] <= request_push;
        if (!request_push) fetch_error <= 1'b1;
      end
    end
  end

  // hram side reader
  request_t current;
  logic     active, in_burst;
  logic [9:0] offset;
  logic       supersede;

  assign supersede = active && !request_empty && request_head.buffer == current.buffer;
  assign request_pop = !request_empty && !in_burst && !read_request && (!active || supersede);
  assign read_address = {2'b00, current.set_index, offset};
  assign read_count = 7'(BURST_WORDS);
  assign word_push = rdata_valid && in_burst;
  assign word_in = {current.buffer, current.generation, rdata};
  assign busy = active;
  assign active_set = current.set_index;

  always_ff @(posedge clk_hram or negedge hram_side_rst_n) begin
    if (!hram_side_rst_n) begin
      current <= '0;
      active <= 1'b0;
      in_burst <= 1'b0;
      offset <= '0;
      read_request <= 1'b0;
    end else begin
      if (request_pop) begin
        current <= request_head;
        active <= 1'b1;
        offset <= '0;
      end else if (active && !in_burst && !read_request && !supersede
                   && word_space_used <= (FIFO_LOG2+1)'((1 << FIFO_LOG2) - BURST_WORDS)) begin
        read_request <= 1'b1;
      end

      if (read_request && read_grant) begin
        read_request <= 1'b0;
        in_burst <= 1'b1;
      end

      if (in_burst && read_done) begin
        in_burst <= 1'b0;
        offset <= offset + 10'(BURST_WORDS);
        if (offset == 10'(1024 - BURST_WORDS)) active <= 1'b0;
      end
    end
  end

endmodule
