module bf_backend (
  input  logic clk,
  input  logic rst_n,
  input  logic [127:0] x_nonzero,
  input  logic [127:0] x_positive,
  input  logic dec_restart,
  input  bf_pkg::emission_t dec_emission,
  input  logic [3:0] transmit_du,
  input  bf_pkg::bank_write_t bank_write,
  output logic out_valid,
  output logic [63:0] out_samples,
  output logic out_last,

  output logic trace_valid,
  output logic [bf_pkg::TRACKERS*bf_pkg::DEC_BITS-1:0] trace_samples,
  output logic [15:0] trace_index,
  output logic [31:0] trace_number
);

  localparam int CHANNELS = bf_pkg::CHANNELS;
  localparam int BEAMS = bf_pkg::BEAMS;
  localparam int TRACKERS = bf_pkg::TRACKERS;
  localparam int DEC_BITS = bf_pkg::DEC_BITS;
  localparam int SCALED_BITS = bf_pkg::SCALED_BITS;
  localparam int Z_BITS = 36;

  // group 0 of sample 0 leaves the shared comb in the cycle after its divided
  // edge, which is dec_restart + 10. The output format pads the remaining cycles.
  localparam int FIRST_GROUP_CYCLE = 10;
  localparam int OUTPUT_DELAY = bf_pkg::CORE_LATENCY - bf_pkg::IMAGE_LAG - 2 - FIRST_GROUP_CYCLE;

  // emission state
  logic        bank_select;
  logic [11:0] last_sample;
  logic [14:0] open_count;
  logic        emission_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
      last_sample <= '0;
      open_count <= '0;
    end else if (dec_restart) begin
      bank_select <= dec_emission.buffer;
      last_sample <= 12'({dec_emission.window, 1'b0} - 12'd1);
      open_count <= 15'({dec_emission.window, 4'b0});
    end else if (open_count != '0) begin
      open_count <= open_count - 15'd1;
    end
  end

  assign emission_open = dec_restart || open_count != '0;

  // tracker outputs one cycle later, so the integrator clear can precede x(A)
  logic [TRACKERS-1:0] x_nonzero_hold, x_positive_hold;
  logic [BEAMS-1:0]    du_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_nonzero_hold <= '0;
      x_positive_hold <= '0;
      du_hold <= '0;
    end else begin
      x_nonzero_hold <= x_nonzero;
      x_positive_hold <= x_positive;
      du_hold <= transmit_du;
    end
  end

  // decimation clock
  // the divider restarts two cycles after dec_restart, so its edge ends the
  // cycle after the integrators take x(A + 8j + 7) and the combs read
  // registered integrator values.
  logic [1:0] restart_pipe;
  logic divider_restart;
  logic dclk, den;
  logic first_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) restart_pipe <= '0;
    else        restart_pipe <= {restart_pipe[0], dec_restart};
  end

  assign divider_restart = restart_pipe[1];

  bf_clock_divider divider (
    .clk(clk), .rst_n(rst_n), .restart(divider_restart), .dclk(dclk), .den(den)
  );

  // logic on clk follows its own copy of the divider phase, because den is
  // constant in the ASIC variant and only dclk carries the edge there.
  logic [2:0] phase_count;
  logic [2:0] phase;
  logic       sample_edge;

  assign phase = divider_restart ? 3'd0 : phase_count;
  assign sample_edge = phase == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phase_count <= 3'd0;
    else        phase_count <= phase + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)               first_block <= 1'b0;
    else if (divider_restart) first_block <= 1'b1;
    else if (sample_edge)     first_block <= 1'b0;
  end

  // integrators and snapshots
  logic [TRACKERS*DEC_BITS-1:0] snapshots;

  for (genvar t = 0; t < TRACKERS; t++) begin : gen_decimator
    bf_decimator decimator (
      .clk(clk), .rst_n(rst_n),
      .emission_open(emission_open), .clear(dec_restart),
      .x_nonzero(x_nonzero_hold[t]), .x_positive(x_positive_hold[t]),
      .dclk(dclk), .den(den),
      .snapshot(snapshots[t * DEC_BITS +: DEC_BITS])
    );
  end

  // sample index and channel groups
  logic [11:0] sample_index;
  logic        sample_valid, sample_first, sample_last;
  logic [2:0]  group;
  logic        group_running, group_valid;
  logic        block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      sample_valid <= 1'b0;
      group <= '0;
      group_running <= 1'b0;
      block_first <= 1'b0;
    end else begin
      if (sample_edge) block_first <= first_block;

      if (sample_edge) begin
        if (first_block) begin
          sample_index <= '0;
          sample_valid <= 1'b1;
        end else if (sample_valid) begin
          sample_index <= sample_index + 12'd1;
          sample_valid <= sample_index != last_sample;
        end
      end

      if (sample_edge) group_running <= 1'b1;
      else if (group == 3'd7) group_running <= 1'b0;

      group <= sample_edge ? 3'd0 : group + 3'd1;
    end
  end

  assign sample_first = sample_index == '0;
  assign sample_last = sample_index == last_sample;
  assign group_valid = group_running && sample_valid;

  // shared combs, four channels of each beam per cycle
  logic [BEAMS*4*DEC_BITS-1:0] comb_samples;

  for (genvar b = 0; b < BEAMS; b++) begin : gen_comb
    bf_comb comb (
      .clk(clk), .running(group_running), .group(group), .first_block(block_first),
      .snapshots(snapshots[b * CHANNELS * DEC_BITS +: CHANNELS * DEC_BITS]),
      .samples(comb_samples[b * 4 * DEC_BITS +: 4 * DEC_BITS])
    );
  end

  // trace bank, filled group by group
  logic [TRACKERS*DEC_BITS-1:0] decimated;

  for (genvar b = 0; b < BEAMS; b++) begin : gen_trace_beam
    for (genvar g = 0; g < 8; g++) begin : gen_trace_group
      always_ff @(posedge clk)
        if (group_running && group == 3'(g))
          decimated[(b * CHANNELS + 4 * g) * DEC_BITS +: 4 * DEC_BITS]
            <= comb_samples[b * 4 * DEC_BITS +: 4 * DEC_BITS];
    end
  end

  // trace tap
  // the strobe follows the last group, by which time the next edge may have
  // advanced sample_index, so the index is taken with group 7
  logic [31:0] emission_number;
  logic [11:0] trace_sample;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           emission_number <= '0;
    else if (dec_restart) emission_number <= dec_emission.number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      trace_sample <= '0;
    end else begin
      trace_valid <= group_valid && group == 3'd7;
      if (group_valid && group == 3'd7) trace_sample <= sample_index;
    end
  end

  assign trace_samples = decimated;
  assign trace_index = 16'(trace_sample);
  assign trace_number = emission_number;

  // inverse range table shared by the beams
  logic [16:0] inverse_rom [4096];
  logic [16:0] inverse;

  initial begin
    for (int j = 0; j < 2048; j++) inverse_rom[j] = bf_tables::inv(12'(j));
    for (int j = 2048; j < 4096; j++) inverse_rom[j] = bf_tables::inv(12'(j));
  end

  always_ff @(posedge clk) inverse <= inverse_rom[sample_index];

  logic [BEAMS-1:0] y_valid, y_first;
  logic [BEAMS*SCALED_BITS-1:0] y;

  // advance gain of beams with a source in front
  // With zero held bits the gain of a chain is the fraction of steps whose
  // pointer advances, about (1 + du) / 2 near a focus in front. Each beam counts
  // du over the 24 steps that end with the block of a sample and scales y by the
  // inverse; steps before A count as du = 1.
  localparam int GAIN_SPAN = 24;

  logic [15:0] gain_table [GAIN_SPAN + 1];

  for (genvar k = 0; k <= GAIN_SPAN; k++) begin : gen_gain_table
    assign gain_table[k] = 16'((4 * GAIN_SPAN * 16384 + GAIN_SPAN + k) / (2 * (GAIN_SPAN + k)));
  end

  logic [BEAMS-1:0] front_a, front_b;
  logic [BEAMS-1:0] front;
  logic             front_write;

  assign front_write = bank_write.enable && bank_write.address[7:0] == 8'd228;

  always_ff @(posedge clk)
    for (int k = 0; k < BEAMS; k++)
      if (front_write && bank_write.address[9:8] == 2'(k)) begin
        if (bank_write.buffer) front_b[k] <= bank_write.data[1:0] == bf_pkg::TX_FRONT;
        else                   front_a[k] <= bank_write.data[1:0] == bf_pkg::TX_FRONT;
      end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           front <= '0;
    else if (dec_restart) front <= dec_emission.buffer ? front_b : front_a;

  // counts modulo 32 are enough, because a span holds at most 24 advances
  logic [BEAMS-1:0][4:0]  advance_count;
  logic [BEAMS-1:0][4:0]  block_end [3];
  logic [BEAMS-1:0][15:0] gain_next;
  logic [BEAMS-1:0][15:0] gain_queue [4];
  logic [1:0]             gain_write, gain_read;

  for (genvar b = 0; b < BEAMS; b++) begin : gen_advance
    logic [4:0] window_count;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)           advance_count[b] <= '0;
      else if (dec_restart) advance_count[b] <= '0;
      else                  advance_count[b] <= advance_count[b] + 5'(du_hold[b]);

    always_ff @(posedge clk)
      if (divider_restart) begin
        block_end[0][b] <= 5'd0;
        block_end[1][b] <= -5'd8;
        block_end[2][b] <= -5'd16;
      end else if (sample_edge) begin
        block_end[0][b] <= advance_count[b];
        block_end[1][b] <= block_end[0][b];
        block_end[2][b] <= block_end[1][b];
      end

    assign window_count = advance_count[b] - block_end[2][b];

    always_ff @(posedge clk)
      if (sample_edge) gain_next[b] <= front[b] ? gain_table[window_count] : 16'd16384;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gain_write <= '0;
      gain_read <= '0;
    end else begin
      if (group_valid && group == 3'd0) gain_write <= gain_write + 2'd1;
      if (y_valid[0]) gain_read <= gain_read + 2'd1;
    end

  always_ff @(posedge clk)
    if (group_valid && group == 3'd0) gain_queue[gain_write] <= gain_next;

`ifndef SYNTHESIS
  // the queue has no reset between emissions, so one lost beam sum would shift every later factor
  always @(posedge clk)
    if (rst_n) begin
      if (y_valid[0] && gain_read == gain_write)
        $error("%m: beam sum without a gain factor");
      if (group_valid && group == 3'd0 && gain_write + 2'd1 == gain_read && !y_valid[0])
        $error("%m: gain queue overflow");
    end
`endif

  // apodization, beam sums and compensation filters
  logic [BEAMS*SCALED_BITS-1:0] y_gained;
  logic [BEAMS-1:0] z_valid;
  logic [BEAMS*Z_BITS-1:0] z;

  for (genvar b = 0; b < BEAMS; b++) begin : gen_beam
    bf_apodizer #(.BEAM(b)) apodizer (
      .clk(clk), .rst_n(rst_n),
      .bank_write(bank_write), .bank_select(bank_select),
      .group_valid(group_valid), .group(group),
      .sample_first(sample_first),
      .samples(comb_samples[b * 4 * DEC_BITS +: 4 * DEC_BITS]),
      .inverse(inverse),
      .y_valid(y_valid[b]), .y_first(y_first[b]),
      .y(y[b * SCALED_BITS +: SCALED_BITS])
    );

    logic signed [SCALED_BITS+16:0] y_product;
    logic signed [SCALED_BITS+2:0]  y_scaled;

    assign y_product = $signed(y[b * SCALED_BITS +: SCALED_BITS]) * $signed({1'b0, gain_queue[gain_read][b]})
                       + (SCALED_BITS + 17)'(8192);
    assign y_scaled = y_product[SCALED_BITS+16:14];
    assign y_gained[b * SCALED_BITS +: SCALED_BITS] =
      y_scaled > (SCALED_BITS + 3)'(131071) ? SCALED_BITS'(131071)
      : y_scaled < -(SCALED_BITS + 3)'(131072) ? SCALED_BITS'(-131072) : y_scaled[SCALED_BITS-1:0];

    bf_comp_filter #(.Z_BITS(Z_BITS)) comp_filter (
      .clk(clk), .rst_n(rst_n),
      .y_valid(y_valid[b]), .y_first(y_first[b]),
      .y(y_gained[b * SCALED_BITS +: SCALED_BITS]),
      .z_valid(z_valid[b]),
      .z(z[b * Z_BITS +: Z_BITS])
    );
  end

  // output format
  bf_out_format #(.Z_BITS(Z_BITS), .OUTPUT_DELAY(OUTPUT_DELAY)) out_format (
    .clk(clk), .rst_n(rst_n),
    .restart(dec_restart), .restart_emission(dec_emission),
    .sample_strobe(group_valid && group == 3'd0), .sample_last(sample_last),
    .z_valid(z_valid), .z(z),
    .out_header(), .out_emission(),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last)
  );

endmodule
