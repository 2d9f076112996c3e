`timescale 1ns / 1ps

module bf_output_checker #(
  parameter int HEADER_LEAD = 128,
  parameter bit CHECK_HEADER = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       cycle,
  input  logic              done,
  input  logic              out_header,
  input  bf_pkg::emission_t out_emission,
  input  logic              out_valid,
  input  logic [63:0]       out_samples,
  input  logic              out_last
);

  import bf_tb_pkg::*;

  localparam int LATENCY = bf_tb_pkg::CORE_LATENCY;
  localparam int SAMPLE_WORDS = 1 << 16;
  localparam int BEAM_FIELDS = 16;

  logic [63:0] expected_samples [SAMPLE_WORDS];
  logic [35:0] beam_stages [SAMPLE_WORDS * BEAM_FIELDS];
  int          sample_offset [MAX_EMISSIONS];

  int header_errors [MAX_EMISSIONS];
  int sample_errors [MAX_EMISSIONS];
  int last_errors [MAX_EMISSIONS];
  int samples_checked [MAX_EMISSIONS];
  int first_sample_cycle [MAX_EMISSIONS];
  int stray_headers = 0;
  int stray_samples = 0;

  initial begin
    int offset;

    load_plan();
    offset = 0;
    for (int e = 0; e < emission_count; e++) begin
      sample_offset[e] = offset;
      header_errors[e] = 0;
      sample_errors[e] = 0;
      last_errors[e] = 0;
      samples_checked[e] = 0;
      first_sample_cycle[e] = -1;
      if (offset + 2 * window[e] > SAMPLE_WORDS) $fatal(1, "sample memory too small for the plan");
      $readmemh(expected_file[e], expected_samples, offset, offset + 2 * window[e] - 1);
      $readmemh(beam_file[e], beam_stages, offset * BEAM_FIELDS, (offset + 2 * window[e]) * BEAM_FIELDS - 1);
      offset += 2 * window[e];
    end
  end

  // emission and sample due in a cycle, or -1
  function automatic int header_due(int now);
    for (int e = 0; e < emission_count; e++)
      if (now == marker_cycle[e] + LATENCY - HEADER_LEAD) return e;
    return -1;
  endfunction

  function automatic int sample_due(int now);
    int offset;
    for (int e = 0; e < emission_count; e++) begin
      offset = now - marker_cycle[e] - LATENCY;
      if (offset >= 0 && offset % 8 == 0 && offset / 8 < 2 * window[e]) return e;
    end
    return -1;
  endfunction

  function automatic string beam_detail(int e, int sample, logic [63:0] got);
    int base, b;
    logic [63:0] want;
    want = expected_samples[sample_offset[e] + sample];
    for (b = 0; b < 4; b++)
      if (got[16 * b +: 16] !== want[16 * b +: 16]) break;
    if (b == 4) return "";
    base = (sample_offset[e] + sample) * BEAM_FIELDS + 4 * b;
    return $sformatf(" (beam %0d got %04h, model Y %08h y %05h z %09h out %04h)", b, got[16 * b +: 16],
                     beam_stages[base], beam_stages[base + 1], beam_stages[base + 2], beam_stages[base + 3]);
  endfunction

  always @(negedge clk) begin
    int now, e, sample;
    logic [63:0] want;
    bf_pkg::emission_t want_emission;

    now = int'(cycle);
    if (rst_n && !done) begin
      // header
      e = CHECK_HEADER ? header_due(now) : -1;
      if (e >= 0) begin
        want_emission = plan_emission(e);
        if (out_header !== 1'b1) begin
          header_errors[e]++;
          mismatch(now, $sformatf("emission %0d: no out_header at marker + %0d", number[e], LATENCY - HEADER_LEAD));
        end else if (out_emission !== want_emission) begin
          header_errors[e]++;
          mismatch(now, $sformatf("emission %0d: out_emission %h, expected %h", number[e], out_emission, want_emission));
        end
      end else if (CHECK_HEADER && out_header !== 1'b0) begin
        stray_headers++;
        mismatch(now, $sformatf("out_header %b with no header due", out_header));
      end

      // samples
      e = sample_due(now);
      if (e >= 0) begin
        sample = (now - marker_cycle[e] - LATENCY) / 8;
        want = expected_samples[sample_offset[e] + sample];
        samples_checked[e]++;
        if (sample == 0 && out_valid === 1'b1) first_sample_cycle[e] = now;
        if (out_valid !== 1'b1) begin
          sample_errors[e]++;
          mismatch(now, $sformatf("emission %0d sample %0d: out_valid %b", number[e], sample, out_valid));
        end else if (out_samples !== want) begin
          sample_errors[e]++;
          mismatch(now, $sformatf("emission %0d sample %0d: out_samples %016h, expected %016h%s",
                                  number[e], sample, out_samples, want, beam_detail(e, sample, out_samples)));
        end
        if (out_valid === 1'b1 && out_last !== (sample == 2 * window[e] - 1)) begin
          last_errors[e]++;
          mismatch(now, $sformatf("emission %0d sample %0d: out_last %b", number[e], sample, out_last));
        end
      end else if (out_valid !== 1'b0) begin
        stray_samples++;
        mismatch(now, $sformatf("out_valid %b with no sample due (out_last %b)", out_valid, out_last));
      end
    end
  end

  function automatic void summarize();
    for (int e = 0; e < emission_count; e++) begin
      if (CHECK_HEADER)
        tally($sformatf("emission %0d out_header at marker + %0d", number[e], LATENCY - HEADER_LEAD), header_errors[e]);
      tally($sformatf("emission %0d sample 0 at marker + %0d", number[e], LATENCY),
            first_sample_cycle[e] == marker_cycle[e] + LATENCY ? 0 : 1);
      tally($sformatf("emission %0d samples", number[e]), sample_errors[e]);

      // a plan that ends too early would leave the last samples unchecked
      tally($sformatf("emission %0d all %0d samples checked", number[e], 2 * window[e]),
            samples_checked[e] == 2 * window[e] ? 0 : 1);
      tally($sformatf("emission %0d out_last", number[e]), last_errors[e]);
    end
    if (CHECK_HEADER)
      tally("out_header outside its cycle", stray_headers);
    tally("out_valid outside the sample cycles", stray_samples);
  endfunction

endmodule
