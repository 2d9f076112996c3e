`timescale 1ns / 1ps

module tb_track_array;

`ifdef HELD_REPEAT
  localparam logic [47:0] RULE = "REPEAT";
`else
  localparam logic [47:0] RULE = "ZERO";
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [31:0]         in_bits = '0;
  logic                in_marker = 1'b0;
  bf_pkg::emission_t   in_emission = '0;
  bf_pkg::bank_write_t bank_write = '0;
  logic [127:0]        x_nonzero;
  logic [127:0]        x_positive;
  logic                dec_restart;
  bf_pkg::emission_t   dec_emission;
  logic [3:0]          transmit_du;

  bf_track_array #(.HELD_RULE(RULE)) dut (.*);

  int instance_errors [0:163];

  // one stimulus line per cycle: reset, marker, bits, emission, bank write
  initial begin
    string stimulus_name, dump_name;
    int    stimulus, dump, cycle, assertion_errors;
    logic  reset_line, marker;
    logic [31:0] bits;
    logic [59:0] emission;
    logic [27:0] write;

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
    for (int i = 0; i < 164; i++)
      assertion_errors += instance_errors[i];
    $fwrite(dump, "assertion_errors %0d\n", assertion_errors);
    $fclose(dump);
    $display("tb_track_array: %0d cycles, %0d assertion errors", cycle, assertion_errors);
    $finish;
  end

  // assertion counters of every instance, sampled each cycle
  always @(posedge clk) begin
    instance_errors[160] <= dut.beam[0].loader.errors;
    instance_errors[161] <= dut.beam[1].loader.errors;
    instance_errors[162] <= dut.beam[2].loader.errors;
    instance_errors[163] <= dut.beam[3].loader.errors;
  end

  for (genvar c = 0; c < 32; c++) begin : count
    always @(posedge clk)
      instance_errors[c] <= dut.channel[c].delay_line.errors;
    for (genvar b = 0; b < 4; b++) begin : beam
      always @(posedge clk)
        instance_errors[32 + 4 * c + b] <= dut.channel[c].beam[b].tracker.errors;
    end
  end

endmodule
