`timescale 1ns / 1ps

module decimator_probe #(
  parameter int OUTPUT_DELAY = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   cycle,
  input  logic          done,
  input  logic          restart,
  input  logic          dclk,
  input  logic          den,
  input  logic [1407:0] samples,
  input  logic          strobe,
  input  logic [15:0]   index
);

  import bf_tb_pkg::*;

  localparam int DEC_WORDS = 1 << 21;
  localparam int TRACKERS = 128;

  logic [10:0] dec_words [DEC_WORDS];
  int          dec_offset [MAX_EMISSIONS];

  int restart_count = 0;
  int restart_cycle = -1000;
  int last_edge = -1000;
  int edges_since_restart = 0;
  int period_errors = 0;
  int periods = 0;
  int longest = 0;
  int restart_errors [MAX_EMISSIONS];
  int dec_errors [MAX_EMISSIONS];
  int edge_pending = -1;
  bit restart_seen = 0;
  int strobe_errors = 0;
  int strobes = 0;

  // samples wait output_delay cycles after their edge, so up to two are pending
  int due_cycle [4];
  int due_emission [4];
  int due_sample [4];
  int due_count = 0;
  int output_delay = OUTPUT_DELAY;

  initial begin
    int offset;

    load_plan();
    void'($value$plusargs("trace_delay=%d", output_delay));
    offset = 0;
    for (int e = 0; e < emission_count; e++) begin
      dec_offset[e] = offset;
      restart_errors[e] = 0;
      dec_errors[e] = 0;
      if (offset + 2 * window[e] * TRACKERS > DEC_WORDS) $fatal(1, "decimator memory too small for the plan");
      $readmemh(dec_file[e], dec_words, offset, offset + 2 * window[e] * TRACKERS - 1);
      offset += 2 * window[e] * TRACKERS;
    end
  end

  // A divided edge ends the cycle in which it is enabled. In the FPGA variant
  // dclk is the core clock and den marks the edge, in the ASIC variant only
  // the enabled edges reach dclk.
  always @(posedge dclk) begin
    if (rst_n && den === 1'b1) edge_pending = int'(cycle);
  end

  always @(negedge clk) begin
    int now, e, j;
    logic [10:0] want;

    now = int'(cycle);
    if (rst_n && !done) begin
      // edge of the previous cycle
      if (edge_pending == now - 1) begin
        if (restart_seen && now - 1 == restart_cycle) begin
          period_errors++;
          mismatch(now - 1, "divided edge in the restart cycle");
        end
        if (last_edge >= 0) begin
          periods++;
          if (now - 1 - last_edge > longest) longest = now - 1 - last_edge;
          if (restart_seen && last_edge < restart_cycle) begin
            if (now - 1 - last_edge < 8 || now - 1 - last_edge > 15) begin
              period_errors++;
              mismatch(now - 1, $sformatf("divided period of %0d cycles across a restart", now - 1 - last_edge));
            end
            if (now - 1 != restart_cycle + 7 && restart_count <= emission_count) begin
              restart_errors[restart_count - 1]++;
              mismatch(now - 1, $sformatf("first divided edge %0d cycles after the restart", now - 1 - restart_cycle));
            end
            edges_since_restart = 0;
          end else if (now - 1 - last_edge != 8) begin
            period_errors++;
            mismatch(now - 1, $sformatf("divided period of %0d cycles without a restart", now - 1 - last_edge));
          end
        end
        last_edge = now - 1;

        // sample j after the j-th edge since the restart
        e = restart_count - 1;
        j = edges_since_restart;
        if (restart_seen && e < emission_count && j < 2 * window[e]) begin
          if (due_count == 4) $fatal(1, "decimator probe queue full");
          due_cycle[due_count] = now - 1 + output_delay;
          due_emission[due_count] = e;
          due_sample[due_count] = j;
          due_count++;
        end
        edges_since_restart++;
      end

      // all 128 outputs and one strobe with the sample index
      if (due_count > 0 && due_cycle[0] == now) begin
        e = due_emission[0];
        j = due_sample[0];
        for (int t = 0; t < TRACKERS; t++) begin
          want = dec_words[dec_offset[e] + j * TRACKERS + t];
          if (samples[11 * t +: 11] !== want) begin
            dec_errors[e]++;
            mismatch(now, $sformatf("emission %0d sample %0d decimator (c %0d, b %0d): %03h, expected %03h",
                                    number[e], j, t % 32, t / 32, samples[11 * t +: 11], want));
            break;
          end
        end
        if (strobe !== 1'b1 || index !== 16'(j)) begin
          strobe_errors++;
          mismatch(now, $sformatf("emission %0d sample %0d: strobe %b index %0d", number[e], j, strobe, index));
        end
        for (int k = 1; k < due_count; k++) begin
          due_cycle[k - 1] = due_cycle[k];
          due_emission[k - 1] = due_emission[k];
          due_sample[k - 1] = due_sample[k];
        end
        due_count--;
        strobes++;
      end else if (strobe !== 1'b0) begin
        strobe_errors++;
        mismatch(now, $sformatf("strobe %b without a sample", strobe));
      end

      if (restart === 1'b1) begin
        restart_seen = 1;
        restart_cycle = now;
        restart_count++;
      end
    end
  end

  function automatic void summarize();
    for (int e = 0; e < emission_count; e++) begin
      tally($sformatf("emission %0d restart (%0d seen) and first divided edge 7 cycles later", number[e],
                      restart_count), restart_errors[e] + (e < restart_count ? 0 : 1));
      tally($sformatf("emission %0d decimator outputs", number[e]), dec_errors[e]);
    end
    tally($sformatf("divided-clock periods (%0d, longest %0d cycles)", periods, longest),
          period_errors + (periods > 0 ? 0 : 1));
    tally($sformatf("sample strobes (%0d)", strobes), strobe_errors + due_count + (strobes > 0 ? 0 : 1));
  endfunction

endmodule
