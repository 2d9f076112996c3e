`timescale 1ns / 1ps

module tb_track_array;

`ifdef HELD_REPEAT
  localparam logic [47:0] RULE = "REPEAT";
`else
  localparam logic [47:0] RULE = "ZERO";
`endif

  localparam int CHANNELS = bf_pkg::CHANNELS;
  localparam int BEAMS = bf_pkg::BEAMS;
  localparam int INSTANCES = CHANNELS + bf_pkg::TRACKERS + BEAMS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [CHANNELS-1:0] in_bits = '0;
  logic                in_marker = 1'b0;
  bf_pkg::emission_t   in_emission = '0;
  bf_pkg::bank_write_t bank_write = '0;
  logic [bf_pkg::TRACKERS-1:0] x_nonzero;
  logic [bf_pkg::TRACKERS-1:0] x_positive;
  logic                dec_restart;
  bf_pkg::emission_t   dec_emission;
  logic [BEAMS-1:0]    transmit_du;

  bf_track_array #(.HELD_RULE(RULE)) dut (.*);

  int instance_errors [INSTANCES];

  // one stimulus line per cycle: reset, marker, bits, emission, bank write
  initial begin
    string stimulus_name, dump_name;
    int    stimulus, dump, cycle, assertion_errors;
    logic  reset_line, marker;
    logic [CHANNELS-1:0] bits;
    logic [$bits(bf_pkg::emission_t)-1:0] emission;
    logic [$bits(bf_pkg::bank_write_t)-1:0] write;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("dump=%s", dump_name))
      $fatal(1, "usage: +stimulus=FILE +dump=FILE");
    stimulus = $fopen(stimulus_name, "r");
    dump = $fopen(dump_name, "w");
    if (stimulus == 0 || dump == 0)
      $fatal(1, "cannot open %s or %s", stimulus_name, dump_name);

    cycle = 0;
    while ($fscanf(stimulus, "%h %h %h %h %h", reset_line, marker, bits, emission, write) == 5) begin
      rst_n = ~reset_line;
      in_marker = marker;
      in_bits = bits;
      in_emission = emission;
      bank_write = write;
      @(posedge clk);
      #1;
      $fwrite(dump, "%0d %032h %032h %b %015h\n", cycle, x_nonzero, x_positive, dec_restart, dec_emission);
      cycle++;
    end
    $fclose(stimulus);

    @(posedge clk);
    #1;
    assertion_errors = dut.errors;
    for (int i = 0; i < INSTANCES; i++)
      assertion_errors += instance_errors[i];
    $fwrite(dump, "assertion_errors %0d\n", assertion_errors);
    $fclose(dump);
    $display("tb_track_array: %0d cycles, %0d assertion errors", cycle, assertion_errors);
    $finish;
  end

  // assertion counters of every instance, sampled each cycle
  for (genvar b = 0; b < BEAMS; b++) begin : loader_count
    always @(posedge clk)
      instance_errors[CHANNELS + bf_pkg::TRACKERS + b] <= dut.beam[b].loader.errors;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : count
    always @(posedge clk)
      instance_errors[c] <= dut.channel[c].delay_line.errors;
    for (genvar b = 0; b < BEAMS; b++) begin : beam
      always @(posedge clk)
        instance_errors[CHANNELS + BEAMS * c + b] <= dut.channel[c].beam[b].tracker.errors;
    end
  end

endmodule
