module bf_link_tx (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic out_header,
  input  bf_pkg::emission_t out_emission,
  input  logic out_valid,
  input  logic [63:0] out_samples,
  input  logic out_last,
  input  logic frame_push,
  input  bf_pkg::emission_t frame_emission,
  input  logic frame_dropped,
  input  logic [3:0] frame_cause,
  output logic frame_lost,
  input  logic clk_link,
  input  logic rst_link_n,
  input  logic stop_request,
  output logic stopped,
  output logic [15:0] link_words
);

  localparam int PAIRS = 4;
  localparam int PAYLOAD_BITS = 42;
  localparam int SLOT_BITS = 64;
  localparam int RECORD_BITS = $bits(bf_pkg::emission_t) + 5;
  localparam int SAMPLE_DEPTH_LOG2 = 9;
  localparam int QUEUE_DEPTH_LOG2 = 4;

  if (bf_pkg::CORE_LATENCY >= 2 ** 16) begin : latency_fits
    $fatal(1, "bf_link_tx: CORE_LATENCY does not fit header word 5");
  end

  // crossing resets
  // a core reset reaches the read side through a synchronizer, so the read
  // side is cleared on a link clock edge and the serializers, which keep
  // running, never sample it in mid-change. the write side is cleared after
  // the read side, which then never sees the write pointer jump.
  logic core_clearing, core_clear_seen;
  logic fifo_read_rst_n, fifo_write_rst_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_clearing <= 1'b1;
    else             core_clearing <= 1'b0;
  end

  bf_sync core_clear_sync (.clk(clk_link), .rst_n(rst_link_n), .d(core_clearing), .q(core_clear_seen));

  assign fifo_read_rst_n = rst_link_n && !core_clear_seen;

  bf_reset_sync write_reset (
    .clk(clk_core), .arst_n(fifo_read_rst_n), .rst_n(fifo_write_rst_n)
  );

  // slot timer, one slot per eight core cycles
  logic [2:0] slot_phase;
  logic       slot_start, slot_prepare;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) slot_phase <= '0;
    else             slot_phase <= slot_phase + 3'd1;
  end

  assign slot_start = slot_phase == 3'd0;
  assign slot_prepare = slot_phase == 3'd7;

  // frame records in emission order
  logic [RECORD_BITS-1:0] queue [1 << QUEUE_DEPTH_LOG2];
  logic [QUEUE_DEPTH_LOG2:0] queue_write, queue_read;
  logic queue_empty, queue_full, queue_pop;
  logic [RECORD_BITS-1:0] head_record;
  bf_pkg::emission_t head_emission;
  logic head_dropped;
  logic [3:0] head_cause;

  assign queue_empty = queue_write == queue_read;
  assign queue_full = queue_write == (queue_read ^ (1 << QUEUE_DEPTH_LOG2));

  always_ff @(posedge clk_core) begin
    if (frame_push && !queue_full)
      queue[queue_write[QUEUE_DEPTH_LOG2-1:0]] <= {frame_emission, frame_dropped, frame_cause};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (frame_push && !queue_full) queue_write <= queue_write + 1'b1;
      if (queue_pop) queue_read <= queue_read + 1'b1;
    end
  end

  assign head_record = queue[queue_read[QUEUE_DEPTH_LOG2-1:0]];
  assign {head_emission, head_dropped, head_cause} = head_record;

  // lost records
  // a record refused by a full queue loses its whole frame. a played record
  // arrives as its playback starts, 1,472 cycles before its own out_header and
  // after that of the emission before, so the next out_header is its own and
  // the samples that follow it are dropped as well.
  logic record_lost, header_skip, header_kept;
  logic [1:0] headers_seen, streams_done;
  logic [3:0] stream_skip;
  logic sample_keep;

  assign record_lost = frame_push && queue_full;
  assign header_kept = out_header && !header_skip;
  assign sample_keep = !stream_skip[streams_done];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_lost <= 1'b0;
      header_skip <= 1'b0;
      headers_seen <= '0;
      streams_done <= '0;
      stream_skip <= '0;
    end else begin
      if (record_lost) frame_lost <= 1'b1;
      if (out_header) begin
        stream_skip[headers_seen] <= header_skip;
        headers_seen <= headers_seen + 2'd1;
        header_skip <= 1'b0;
      end
      if (record_lost && !frame_dropped) header_skip <= 1'b1;
      if (out_valid && out_last) streams_done <= streams_done + 2'd1;
    end
  end

  // played headers wait for their emission to reach the output stage
  logic [3:0] headers_arrived;
  logic       header_start, played_start;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) headers_arrived <= '0;
    else headers_arrived <= headers_arrived + 4'(header_kept) - 4'(played_start);
  end

  // header sequencer, one word per slot
  logic       header_busy;
  logic [2:0] header_word;
  bf_pkg::emission_t header_emission;
  logic       header_dropped;
  logic [3:0] header_cause;

  assign header_start = slot_prepare && !header_busy && !queue_empty
                     && (head_dropped || headers_arrived != '0);
  assign played_start = header_start && !head_dropped;
  assign queue_pop = header_start;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      header_busy <= 1'b0;
      header_word <= '0;
      header_emission <= '0;
      header_dropped <= 1'b0;
      header_cause <= '0;
    end else if (header_start) begin
      header_busy <= 1'b1;
      header_word <= 3'd0;
      header_emission <= head_emission;
      header_dropped <= head_dropped;
      header_cause <= head_cause;
    end else if (slot_start && header_busy) begin
      header_busy <= header_word != 3'd7;
      header_word <= header_word + 3'd1;
    end
  end

  function automatic logic [15:0] header_value(input bf_pkg::emission_t emission,
                                               input logic dropped, input logic [3:0] cause,
                                               input logic [1:0] beam, input logic [2:0] index);
    logic [15:0] words [8];
    words[0] = emission.number[15:0];
    words[1] = emission.number[31:16];
    words[2] = {dropped, emission.pulse_mode, beam, 2'b00, emission.set_index};
    words[3] = {8'd0, emission.side_status, cause};
    words[4] = dropped ? 16'd0 : 16'(emission.window);
    words[5] = 16'(bf_pkg::CORE_LATENCY);
    words[6] = 16'(emission.window);
    words[7] = words[0] ^ words[1] ^ words[2] ^ words[3] ^ words[4] ^ words[5] ^ words[6];
    header_value = words[index];
  endfunction

  // sample queue in block RAM
  // the read address is stable for seven cycles before a slot starts, so a
  // plain registered read is enough and the write pointer is looked at one
  // cycle late to step over the write-then-read latency.
  logic [64:0] sample_memory [1 << SAMPLE_DEPTH_LOG2];
  logic [SAMPLE_DEPTH_LOG2:0] sample_write, sample_write_seen, sample_read;
  logic [64:0] sample_head;
  logic        sample_available, sample_full, sample_send;
  logic [3:0]  frames_open;

  assign sample_full = sample_write == (sample_read ^ (1 << SAMPLE_DEPTH_LOG2));
  assign sample_available = sample_write_seen != sample_read;

  always_ff @(posedge clk_core) begin
    if (out_valid && sample_keep && !sample_full)
      sample_memory[sample_write[SAMPLE_DEPTH_LOG2-1:0]] <= {out_last, out_samples};
    sample_head <= sample_memory[sample_read[SAMPLE_DEPTH_LOG2-1:0]];
  end

  // a frame's samples follow only once its whole header has been sent
  assign sample_send = slot_start && sample_available && frames_open != '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_write <= '0;
      sample_write_seen <= '0;
      sample_read <= '0;
      frames_open <= '0;
    end else begin
      if (out_valid && sample_keep && !sample_full) sample_write <= sample_write + 1'b1;
      sample_write_seen <= sample_write;
      if (sample_send) sample_read <= sample_read + 1'b1;
      frames_open <= frames_open
                   + 4'(slot_start && header_busy && header_word == 3'd7 && !header_dropped)
                   - 4'(sample_send && sample_head[64]);
    end
  end

  // slot payloads
  function automatic logic [5:0] crc6(input logic [35:0] value);
    logic [5:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 35; i >= 0; i--) begin
      feedback = crc[5] ^ value[i];
      crc = {crc[4:0], 1'b0} ^ (feedback ? 6'h03 : 6'h00);
    end
    crc6 = crc;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] payload(input logic sample_flag,
                                                       input logic aux_flag,
                                                       input logic first_flag,
                                                       input logic last_flag,
                                                       input logic [15:0] sample,
                                                       input logic [15:0] aux);
    logic [35:0] fields;
    fields = {sample_flag, aux_flag, first_flag, last_flag, sample, aux};
    payload = {fields, crc6(fields)};
  endfunction

  logic [PAIRS*PAYLOAD_BITS-1:0] slot_payloads;

  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    logic [15:0] aux, sample;

    assign aux = header_busy ? header_value(header_emission, header_dropped, header_cause,
                                            2'(p), header_word) : 16'd0;
    assign sample = sample_send ? sample_head[16 * p +: 16] : 16'd0;
    assign slot_payloads[p * PAYLOAD_BITS +: PAYLOAD_BITS] =
      payload(sample_send, header_busy, header_busy && header_word == 3'd0,
              sample_send && sample_head[64], sample, aux);
  end

  // slot FIFO to the link clock
  logic slot_full, slot_empty, slot_take;
  logic [PAIRS*PAYLOAD_BITS-1:0] link_payloads;

  bf_async_fifo #(.WIDTH(PAIRS * PAYLOAD_BITS), .DEPTH_LOG2(4)) slot_fifo (
    .wclk(clk_core), .wrst_n(fifo_write_rst_n), .wen(slot_start && rst_core_n && fifo_write_rst_n),
    .wdata(slot_payloads), .wfull(slot_full),
    .rclk(clk_link), .rrst_n(fifo_read_rst_n), .ren(slot_take), .rdata(link_payloads),
    .rempty(slot_empty)
  );

  // serializers, sixteen link words per slot
  // word and slot register rest at ones, which the back end reads as part of
  // the next sync. a stop request is taken only at a slot boundary, so the
  // slot on the pairs is never cut.
  logic [3:0] word_count;
  logic [PAIRS*SLOT_BITS-1:0] slot_bits;
  logic stop_seen, slot_begin;

  bf_sync stop_sync (.clk(clk_link), .rst_n(rst_link_n), .d(stop_request), .q(stop_seen));

  assign slot_begin = word_count == 4'd0 && !stopped && !stop_seen;
  assign slot_take = slot_begin && !slot_empty;

  function automatic logic [SLOT_BITS-1:0] slot_layout(input logic [PAYLOAD_BITS-1:0] value);
    logic [SLOT_BITS-1:0] bits;
    bits[15:0] = 16'hffff;
    for (int g = 0; g < 6; g++) begin
      bits[16 + 8 * g] = 1'b0;
      for (int i = 0; i < 7; i++) bits[17 + 8 * g + i] = value[41 - 7 * g - i];
    end
    slot_layout = bits;
  endfunction

  // an empty FIFO sends an idle slot
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      word_count <= '0;
      slot_bits <= '1;
      link_words <= '1;
      stopped <= 1'b0;
    end else begin
      word_count <= word_count + 4'd1;
      if (word_count == 4'd0) begin
        link_words <= '1;
        stopped <= stopped || stop_seen;
        for (int p = 0; p < PAIRS; p++)
          slot_bits[p * SLOT_BITS +: SLOT_BITS] <=
            !slot_begin ? '1 : slot_layout(slot_empty ? '0 : link_payloads[p * PAYLOAD_BITS +: PAYLOAD_BITS]);
      end else begin
        for (int p = 0; p < PAIRS; p++)
          link_words[4 * p +: 4] <= slot_bits[p * SLOT_BITS + 4 * word_count +: 4];
      end
    end
  end

`ifndef SYNTHESIS
  logic [31:0] announced_number;

  logic [31:0] skipped_number;

  always @(posedge clk_core) begin
    if (out_header) announced_number <= out_emission.number;
    if (record_lost && !frame_dropped) skipped_number <= frame_emission.number;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && record_lost && !frame_dropped && header_skip)
      $error("bf_link_tx: second played record lost before the first one's header");
    if (rst_core_n && out_header && header_skip && out_emission.number != skipped_number)
      $error("bf_link_tx: header %0d skipped for lost record %0d", out_emission.number, skipped_number);
    if (rst_core_n && out_valid && sample_keep && sample_full) $error("bf_link_tx: sample queue overflow");
    if (fifo_write_rst_n && slot_start && slot_full) $error("bf_link_tx: slot FIFO full");
    if (rst_core_n && played_start && head_emission.number != announced_number
        && headers_arrived == 4'd1)
      $error("bf_link_tx: played header %0d does not match the output stage (%0d)",
             head_emission.number, announced_number);
  end
`endif

endmodule
