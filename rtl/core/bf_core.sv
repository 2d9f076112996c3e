module bf_core (
  input  logic clk,
  input  logic rst_n,

  input  logic [31:0] in_bits,
  input  logic in_marker,
  input  bf_pkg::emission_t in_emission,

  input  bf_pkg::bank_write_t bank_write,

  output logic out_header,
  output bf_pkg::emission_t out_emission,
  output logic out_valid,
  output logic [63:0] out_samples,
  output logic out_last,

  output logic trace_valid,
  output logic [bf_pkg::TRACKERS*bf_pkg::DEC_BITS-1:0] trace_samples,
  output logic [15:0] trace_index,
  output logic [31:0] trace_number
);

  // header lead
  // Markers are at least 1,488 cycles apart (WINDOW >= 92), so one pending
  // emission is the most that can wait for its header time.
  localparam int HEADER_DELAY = bf_pkg::CORE_LATENCY - 128;
  localparam int HEADER_COUNT_BITS = 11;

  if (HEADER_DELAY - 2 >= 2 ** HEADER_COUNT_BITS) begin : header_fits
    $fatal(1, "bf_core: the header delay CORE_LATENCY - 128 does not fit the header count");
  end
  if (16 * bf_pkg::WINDOW_MIN + bf_pkg::PLAYBACK_GAP <= HEADER_DELAY) begin : header_spacing
    $fatal(1, "bf_core: a marker can arrive before the header of the emission before it");
  end

  logic [HEADER_COUNT_BITS-1:0] header_count;
  logic header_pending;
  bf_pkg::emission_t header_emission;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_count <= '0;
      out_header <= 1'b0;
    end else begin
      out_header <= header_pending && header_count == HEADER_COUNT_BITS'(HEADER_DELAY - 2);
      if (in_marker) begin
        header_pending <= 1'b1;
        header_count <= '0;
      end else if (header_pending) begin
        header_count <= header_count + 1'b1;
        if (header_count == HEADER_COUNT_BITS'(HEADER_DELAY - 2))
          header_pending <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (in_marker)
      header_emission <= in_emission;

  assign out_emission = header_emission;

  logic [127:0] x_nonzero;
  logic [127:0] x_positive;
  logic dec_restart;
  logic [3:0] transmit_du;
  bf_pkg::emission_t dec_emission;

  bf_track_array track_array (
    .clk(clk),
    .rst_n(rst_n),
    .in_bits(in_bits),
    .in_marker(in_marker),
    .in_emission(in_emission),
    .bank_write(bank_write),
    .x_nonzero(x_nonzero),
    .x_positive(x_positive),
    .dec_restart(dec_restart),
    .dec_emission(dec_emission),
    .transmit_du(transmit_du)
  );

  bf_backend backend (
    .clk(clk),
    .rst_n(rst_n),
    .x_nonzero(x_nonzero),
    .x_positive(x_positive),
    .dec_restart(dec_restart),
    .dec_emission(dec_emission),
    .transmit_du(transmit_du),
    .bank_write(bank_write),
    .out_valid(out_valid),
    .out_samples(out_samples),
    .out_last(out_last),
    .trace_valid(trace_valid),
    .trace_samples(trace_samples),
    .trace_index(trace_index),
    .trace_number(trace_number)
  );

endmodule
