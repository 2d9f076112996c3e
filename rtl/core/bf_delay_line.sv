module bf_delay_line (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_bit,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [1:0]  write_tag,

  input  logic [1:0]  slot,
  input  logic [3:0]  open,
  input  logic [55:0] pointer,
  input  logic [3:0]  current_valid,
  input  logic [3:0]  next_valid,
  input  logic        shadow,
  input  logic        hold,
  input  logic [12:0] shadow_offset,

  output logic [3:0]  fill,
  output logic [9:0]  fill_word,
  output logic [17:0] fill_data
);

  // packer
  // The word is always the last 16 bits. Before a marker these are gap bits, which are 0,
  // so a partly filled word needs no clearing.
  logic [15:0] collect;

  always_ff @(posedge clk)
    collect <= {in_bit, collect[15:1]};

  // read port, beam b in slot b
  // In the second-window slots of a beam the offset is w_j + 16 or w_j for every open
  // tracker. Otherwise it is 16 when the current word is held, so one adder serves both.
  logic [13:0] beam_pointer;
  logic [13:0] offset;
  logic [13:0] address_sum;
  logic        read_enable;
  logic [9:0]  read_address;

  assign beam_pointer = pointer[14*slot +: 14];
  assign offset = {1'd0, shadow_offset[12:5], shadow_offset[4] | (~shadow & current_valid[slot]), shadow_offset[3:0]};
  assign address_sum = beam_pointer + offset;
  assign read_enable = open[slot] & ~hold & (shadow | ~(current_valid[slot] & next_valid[slot]));
  assign read_address = address_sum[13:4];

  bf_sram_1024x18 line (
    .clk(clk),
    .we(write_enable),
    .waddr(write_address),
    .wdata({write_tag, collect}),
    .re(read_enable),
    .raddr(read_address),
    .rdata(fill_data)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fill <= '0;
    else
      fill <= read_enable ? 4'd1 << slot : 4'd0;

  always_ff @(posedge clk)
    fill_word <= read_address;

`ifndef SYNTHESIS
  int errors;

  initial errors = 0;

  always @(posedge clk)
    if (read_enable && write_enable && read_address == write_address) begin
      errors <= errors + 1;
      $error("%m: word %0d read in the cycle it is written", read_address);
    end
`endif

endmodule
