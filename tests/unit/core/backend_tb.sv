`timescale 1ns / 1ps

// instance path of the divider inside bf_backend, and the cycles from a
// divided edge to the trace strobe of its sample
`ifndef BACKEND_DIVIDER
`define BACKEND_DIVIDER dut.divider
`endif
`ifndef BACKEND_TRACE_DELAY
`define BACKEND_TRACE_DELAY 9
`endif

module backend_tb;

  import bf_tb_pkg::*;

  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic                rst_n, done;
  logic [31:0]         cycle;
  bf_pkg::bank_write_t bank_write;
  logic [127:0]        x_nonzero, x_positive;
  logic                covered, conflict;
  logic                dec_restart;
  bf_pkg::emission_t   dec_emission;
  logic [3:0]          transmit_du;
  logic                out_header, out_valid, out_last;
  bf_pkg::emission_t   out_emission;
  logic [63:0]         out_samples;
  logic                trace_valid;
  logic [1407:0]       trace_samples;
  logic [15:0]         trace_index;

  bf_replay_driver driver (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .in_bits(), .in_marker(), .in_emission(),
    .bank_write(bank_write), .done(done)
  );

  bf_x_stages stimulus (
    .clk(clk), .cycle(cycle), .x_nonzero(x_nonzero), .x_positive(x_positive),
    .covered(covered), .conflict(conflict), .dec_restart(dec_restart), .dec_emission(dec_emission),
    .transmit_du(transmit_du)
  );

  bf_backend dut (
    .clk(clk), .rst_n(rst_n), .x_nonzero(x_nonzero), .x_positive(x_positive),
    .dec_restart(dec_restart), .dec_emission(dec_emission), .transmit_du(transmit_du), .bank_write(bank_write),
    .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last),
    .trace_valid(trace_valid), .trace_samples(trace_samples), .trace_index(trace_index), .trace_number()
  );

  // the emission header comes from bf_core, whose own test checks it
  assign out_header = 1'b0;
  assign out_emission = '0;

  bf_output_checker #(.CHECK_HEADER(0)) outputs (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .done(done), .out_header(out_header),
    .out_emission(out_emission), .out_valid(out_valid), .out_samples(out_samples), .out_last(out_last)
  );

  decimator_probe #(.OUTPUT_DELAY(`BACKEND_TRACE_DELAY)) decimators (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .done(done),
    .restart(`BACKEND_DIVIDER.restart), .dclk(`BACKEND_DIVIDER.dclk), .den(`BACKEND_DIVIDER.den),
    .samples(trace_samples), .strobe(trace_valid), .index(trace_index)
  );

  int plan_conflicts = 0;

  always @(negedge clk)
    if (conflict) plan_conflicts++;

  initial begin
    load_plan();
    wait (done === 1'b1);
    @(negedge clk);
    outputs.summarize();
    decimators.summarize();
    tally("plan without overlapping tracker outputs", plan_conflicts);
    report("backend_tb");
    $finish;
  end

endmodule
