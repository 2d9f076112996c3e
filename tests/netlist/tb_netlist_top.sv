`timescale 1ns / 1ps

module tb_netlist_top;

  import bf_top_tb_pkg::*;

  localparam logic [15:0] REG_TRAINING = 16'h02C;

  // board
  logic        osc_clk = 1'b0;
  logic        reset_n;
  logic [3:0]  led;
  logic        left_clk, trigger, left_train, right_clk, right_train;
  logic [15:0] left_lane, right_lane;
  logic        link_clk;
  logic [3:0]  link_data;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data;
  logic        hram_ck, hram_cs_n, hram_reset_n;
  wire         hram_rwds;
  wire  [7:0]  hram_dq;

  realtime osc_half = 20.0;

  always #(osc_half) osc_clk = ~osc_clk;

  initial begin
    reset_n = 1'b1;
    #2 reset_n = 1'b0;
  end

  bf_top dut (
    .osc_clk(osc_clk), .reset_n(reset_n), .led(led),
    .left_clk(left_clk), .left_lane(left_lane), .trigger(trigger), .left_train(left_train),
    .right_clk(right_clk), .right_lane(right_lane), .right_train(right_train),
    .link_clk(link_clk), .link_data(link_data),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .hram_ck(hram_ck), .hram_cs_n(hram_cs_n), .hram_reset_n(hram_reset_n), .hram_rwds(hram_rwds),
    .hram_dq(hram_dq)
  );

  bf_tb_front_end front (
    .left_clk(left_clk), .left_lane(left_lane), .trigger(trigger), .left_train(left_train),
    .right_clk(right_clk), .right_lane(right_lane), .right_train(right_train)
  );

  bf_tb_back_end back_end (.link_clk(link_clk), .link_data(link_data));

  bf_tb_usb_host usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  bf_tb_hyperram memory (
    .ck(hram_ck), .cs_n(hram_cs_n), .reset_n(hram_reset_n), .rwds(hram_rwds), .dq(hram_dq)
  );

  // run settings
  string cases = "tests/cases";
  int    seed = 1;
  int    check_setting = 0;
  int    next_number = 0;
  bit    wrong_sample = 1'b0;
  int    random_state;
  realtime trained_at = 0.0;

  logic [31:0] value;
  logic [7:0]  status;

  // Lane 0 and the trigger are placed late in the bit of the left clock, as
  // in the RTL testbench, so the untrained trigger at tap 64 and offset 0
  // takes the same modulator bit as lane 0.
  task automatic place_trigger();
    realtime skew;
    skew = front.clock_offset[0] - 4.375;
    while (skew < 0.0) skew += front.bit_period;
    front.lane_skew[0] = skew + front.bit_period;
    front.lane_skew[32] = front.lane_skew[0];
  endtask

  // grid timing, with the frequency offset on the board oscillator
  task automatic power_up();
    front.grid = 1.25;
    osc_half = 20.0 * (1.0 - 60.0e-6);
    front.randomize_cables();
    place_trigger();
    front.describe();
    front.started = 1'b1;
    wait (reset_n === 1'b0);
    #1us reset_n = 1'b1;
    #(real'($urandom_range(1000, 20000)));
    back_end.enabled = 1'b1;
    #20us;
    usb.read_register(REG_ID, value);
    check(value == ID_VALUE, $sformatf("netlist: ID reads %08h", value));
  endtask

  // The tap check is set before the clock monitors release the sides, so
  // the first training already uses it. A negative setting leaves TRAINING
  // at its reset value.
  task automatic set_training(int setting);
    if (setting < 0) return;
    usb.reg_write(REG_TRAINING, 32'(setting), status);
    check(status == 0, $sformatf("netlist: TRAINING written, status %0d", status));
    usb.reg_read(REG_TRAINING, value, status);
    check(status == 0 && value[2:0] == 3'(setting),
          $sformatf("netlist: TRAINING reads %08h, status %0d", value, status));
    usb.read_register(REG_STATUS, value);
    check(value[1:0] < 2'd2 && value[3:2] < 2'd2,
          $sformatf("netlist: TRAINING written before training starts (STATUS %08h)", value));
  endtask

  task automatic write_set(int index, string path);
    for (int i = 0; i < SET_WORDS; i++) usb.words[i] = 16'h0000;
    $readmemh(path, usb.words, 0, SET_WORDS - 1);
    usb.hram_write(index * SET_BYTES, SET_WORDS, status);
    check(status == 0, $sformatf("netlist: set %0d written into HyperRAM", index));
  endtask

  task automatic load_case(int slot, string case_name, int emission);
    string folder;
    folder = {cases, "/", case_name};
    front.load_emission(slot, $sformatf("%s/emission_%0d.hex", folder, emission), 4 * 128);
    back_end.load_samples(slot, $sformatf("%s/expected_%0d.hex", folder, emission));
    if (wrong_sample) back_end.sample_memory[slot * back_end.SAMPLES + 3][15:0] ^= 16'h0001;
  endtask

  task automatic wait_trained(realtime limit);
    realtime stop;
    stop = $realtime + limit;
    value = '0;
    while ($realtime < stop && value[3:0] != 4'hF) begin
      #50us;
      usb.read_register(REG_STATUS, value);
    end
    trained_at = $realtime;
    check(value[3:0] == 4'hF, $sformatf("netlist: both sides trained (STATUS %08h at %0.1f us)", value,
                                        $realtime / 1000.0));
    if (value[3:0] == 4'hF)
      while (front.training(0, front.bit_now()) || front.training(1, front.bit_now())) #1us;
  endtask

  task automatic fire_played(int slot, int set);
    longint start;
    back_end.expect_played(next_number, set, 128, slot);
    front.fire(slot, set, start);
    check(!front.training(0, start), $sformatf("netlist: trigger %0d sent after the training pattern", next_number));
    next_number++;
  endtask

  // training, then two emissions back to back from A and B and a third
  task automatic run_short();
    power_up();
    set_training(check_setting);
    write_set(0, {cases, "/core_short/set_0.hex"});
    write_set(7, {cases, "/core_back_to_back/set_7.hex"});
    write_set(300, {cases, "/core_back_to_back/set_300.hex"});
    usb.write_register(REG_WINDOW, 128);
    usb.write_register(REG_SEQUENCE, 1024);
    usb.write_register(REG_TRIGGER, 32'(64));
    usb.write_register(REG_CONTROL, 32'h1);
    load_case(0, "core_short", 0);
    load_case(1, "core_back_to_back", 0);
    load_case(2, "core_back_to_back", 1);
    wait_trained((check_setting < 0) ? 30ms : 8ms);
    if (value[3:0] != 4'hF) return;

    fire_played(0, 0);
    #15us;
    fire_played(1, 7);
    back_end.wait_emission(0, 300us);
    back_end.wait_emission(1, 300us);
    fire_played(2, 300);
    back_end.wait_emission(2, 300us);
    $display("netlist: trained at %0.1f us, last frame at %0.1f us", trained_at / 1000.0, $realtime / 1000.0);

    usb.read_register(REG_PLAYED, value);
    check(value == 3, $sformatf("netlist: PLAYED reads %0d", value));
    usb.read_register(REG_STATUS, value);
    check(value[8] == 1'b0, $sformatf("netlist: no protocol error (STATUS %08h)", value));
    usb.read_register(REG_EMISSIONS, value);
    check(value == next_number, $sformatf("netlist: EMISSIONS reads %0d, %0d triggers sent", value, next_number));
    back_end.final_checks("netlist");
    check(usb.bus_errors == 0 && memory.protocol_errors == 0, "netlist: USB and HyperRAM protocol");
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("check=%d", check_setting));
    wrong_sample = $test$plusargs("wrong_sample");
    if (check_setting < 0) $display("netlist short test, seed %0d, TRAINING at its reset value", seed);
    else $display("netlist short test, seed %0d, TRAINING %0d", seed, check_setting);
    random_state = seed;
    void'($urandom(random_state));
    run_short();
    summary();
    $finish;
  end

  // watchdog, in simulated time
  initial begin
    realtime limit;
    int setting;
    limit = 10.0;
    if ($value$plusargs("check=%d", setting) && setting < 0) limit = 40.0;
    void'($value$plusargs("limit_ms=%f", limit));
    #(limit * 1.0e6);
    fail($sformatf("netlist: simulation limit of %0.1f ms reached", limit));
    summary();
    $finish;
  end

endmodule
