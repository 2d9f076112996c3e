module bf_loader #(
  parameter int BEAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  bf_pkg::bank_write_t bank_write,

  input  logic        handover,
  input  logic        handover_bank,
  input  logic        handover_parity,
  input  logic [9:0]  marker_word,
  input  logic        active,
  input  logic [14:0] step,
  input  logic [14:0] stop_step,

  output logic [31:0] preload,
  output logic [13:0] preload_pointer,
  output logic        preload_parity,
  output logic [17:0] preload_offset,
  output logic signed [19:0] preload_g,
  output logic signed [13:0] preload_k,
  output logic        emission_parity,

  output logic [31:0] start,

  output logic        stop,
  output bf_pkg::transmit_t transmit
);

  localparam int LEAD = bf_pkg::PRELOAD_LEAD;

  // bank write decode
  logic        write_hit;
  logic        write_bank;
  logic [7:0]  write_offset;
  logic [15:0] write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_hit <= 1'b0;
    else
      write_hit <= bank_write.enable && bank_write.address[9:8] == 2'(BEAM);

  always_ff @(posedge clk) begin
    write_bank <= bank_write.buffer;
    write_offset <= bank_write.address[7:0];
    write_data <= bank_write.data;
  end

  // entry number as (offset x 171) >> 10, exact for offsets up to 191
  logic [7:0]  entry_offset;
  logic [14:0] entry_product;
  logic [4:0]  write_entry;
  logic [2:0]  write_part;
  logic        entry_hit;

  assign entry_offset = write_offset - 8'd4;
  assign entry_product = {entry_offset, 7'd0} + {2'd0, entry_offset, 5'd0} + {4'd0, entry_offset, 3'd0}
                         + {6'd0, entry_offset, 1'd0} + {7'd0, entry_offset};
  assign write_entry = entry_product[14:10];
  assign write_part = 3'(entry_offset - {2'd0, write_entry, 1'b0} - {1'd0, write_entry, 2'd0});
  assign entry_hit = write_hit && write_offset >= 8'd4 && write_offset < 8'd196;

  // transmit settings, words 228 to 238 of the beam block, one copy per bank
  logic [15:0] transmit_word [0:1][0:10];
  logic [7:0]  transmit_index;

  assign transmit_index = write_offset - 8'd228;

  always_ff @(posedge clk)
    if (write_hit && write_offset >= 8'd228 && write_offset <= 8'd238)
      transmit_word[write_bank][transmit_index[3:0]] <= write_data;

  // entry store, the six words of an entry side by side
  localparam int ENTRY_BITS = 16 * bf_pkg::ENTRY_WORDS;

  logic [5:0] entry_address;

  assign entry_address = {write_bank, write_entry};

  // A bank is written only while its buffer is not playing, so a read never meets
  // a write on one entry. no_rw_check keeps Yosys from adding collision bypass
  // registers around the block RAM.
  (* ram_style = "block", no_rw_check *)
  logic [ENTRY_BITS-1:0] entry_store [0:63];

  always_ff @(posedge clk)
    for (int i = 0; i < bf_pkg::ENTRY_WORDS; i++)
      if (entry_hit && write_part == 3'(i))
        entry_store[entry_address][16*i +: 16] <= write_data;

  // emission context
  logic bank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank <= 1'b0;
      emission_parity <= 1'b0;
      transmit <= '0;
    end else if (handover) begin
      bank <= handover_bank;
      emission_parity <= handover_parity;
      transmit.model <= transmit_word[handover_bank][0][1:0];
      transmit.e0 <= {transmit_word[handover_bank][2][3:0], transmit_word[handover_bank][1]};
      transmit.d0 <= {transmit_word[handover_bank][4][3:0], transmit_word[handover_bank][3]};
      transmit.k0 <= {transmit_word[handover_bank][6][3:0], transmit_word[handover_bank][5]};
      transmit.k_jump <= {transmit_word[handover_bank][8][3:0], transmit_word[handover_bank][7]};
      transmit.jump_step <= transmit_word[handover_bank][9][14:0];
      transmit.jump_width <= transmit_word[handover_bank][10][bf_pkg::JUMP_W_BITS-1:0];
    end

  logic in_window;

  assign in_window = active && (step + 15'd1 < stop_step);

  // preload port, which carries every start value
  logic [5:0]  preload_index;
  logic [ENTRY_BITS-1:0] preload_entry;
  logic [14:0] preload_step;
  logic [4:0]  preload_channel;
  logic [15:0] preload_sum;
  logic signed [19:0] preload_g0;
  logic [17:0] preload_d;
  logic signed [13:0] preload_k0;
  logic        preload_fire;
  logic [5:0]  preload_address;

  assign preload_step = preload_entry[14:0];
  assign preload_channel = preload_entry[19:15];
  assign preload_sum = preload_entry[35:20];
  assign preload_g0 = preload_entry[55:36];
  assign preload_d = preload_entry[73:56];
  assign preload_k0 = preload_entry[87:74];
  assign preload_fire = in_window && !preload_index[5] && preload_step == step + 15'(LEAD + 1);

  assign preload_address = handover ? {handover_bank, 5'd0} : {bank, preload_index[4:0] + 5'(preload_fire)};

  always_ff @(posedge clk)
    preload_entry <= entry_store[preload_address];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      preload_index <= 6'd32;
      preload <= '0;
    end else begin
      preload_index <= handover ? 6'd0 : preload_index + 6'(preload_fire);
      preload <= preload_fire ? 32'd1 << preload_channel : 32'd0;
    end

  logic [16:0] half_sum;

  assign half_sum = (17'(preload_sum) + 17'd1) >> 1;

  always_ff @(posedge clk)
    if (preload_fire) begin
      preload_pointer <= {marker_word, 4'd0} + half_sum[13:0];
      preload_parity <= preload_sum[0];
      preload_offset <= preload_d - {preload_step, 3'd0} + 18'd8;
    end

  // G0 and K0 wait in the tracker's own registers from preload to start
  always_ff @(posedge clk)
    if (preload_fire) begin
      preload_g <= preload_g0;
      preload_k <= preload_k0;
    end

  // start strobe, LEAD cycles behind the preload of the same entry
  logic [LEAD-1:0] pending;
  logic [4:0]      pending_channel [0:LEAD-1];
  logic            start_fire;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= '0;
    else if (handover)
      pending <= '0;
    else
      pending <= {pending[LEAD-2:0], preload_fire};

  always_ff @(posedge clk) begin
    pending_channel[0] <= preload_channel;
    for (int i = 1; i < LEAD; i++)
      pending_channel[i] <= pending_channel[i-1];
  end

  assign start_fire = in_window && pending[LEAD-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      start <= '0;
    else
      start <= start_fire ? 32'd1 << pending_channel[LEAD-1] : 32'd0;

  // stop
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stop <= 1'b0;
    else
      stop <= active && step + 15'd1 == stop_step;

`ifndef SYNTHESIS
  int errors;

  initial errors = 0;
  logic [14:0] last_start_step;

  always @(posedge clk)
    if (handover)
      last_start_step <= '0;
    else if (preload_fire) begin
      if (32'(half_sum) + 32'(bf_pkg::MIN_READ_LAG) > 32'(preload_step) - 32'(LEAD)) begin
        errors <= errors + 1;
        $error("%m: entry %0d reads bit %0d at preload step %0d, lag rule broken",
               preload_index, half_sum, preload_step - 15'(LEAD));
      end
      if (preload_step <= last_start_step) begin
        errors <= errors + 1;
        $error("%m: start step %0d does not follow %0d", preload_step, last_start_step);
      end
      last_start_step <= preload_step;
    end
`endif

endmodule
