module bf_clocks (
  input  logic osc_clk,
  input  logic reset_n,

  output logic clk_fast,
  output logic clk_hram,
  output logic clk_hram_90,
  output logic clk_core,
  output logic clk_link,
  output logic clk_link_edge,
  output logic link_gearing_reset,
  output logic pll_locked,

  input  logic clk_usb,

  input  logic soft_reset_core,
  input  logic soft_reset_link,
  input  logic soft_reset_hram,
  input  logic soft_reset_usb,
  input  logic link_stopped,
  output logic link_stop_request,

  output logic rst_regs_n,
  output logic rst_core_n,
  output logic rst_fast_left_n,
  output logic rst_fast_right_n,
  output logic rst_hram_n,
  output logic rst_usb_n,
  output logic rst_link_n
);

  // pll: 25 MHz in, VCO 600 MHz
  logic clk_op;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "200" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "100" *)
  (* FREQUENCY_PIN_CLKOS3 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(2),
    .CLKOS2_FPHASE(4),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(12),
    .CLKOS3_CPHASE(1),
    .CLKOS3_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .CLKFB_DIV(8)
  ) pll (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(osc_clk),
    .CLKOP(clk_op),
    .CLKOS(clk_hram),
    .CLKOS2(clk_hram_90),
    .CLKOS3(clk_core),
    .CLKFB(clk_op),
    .CLKINTFB(),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(pll_locked),
    .INTLOCK(),
    .REFCLK()
  );

  assign clk_fast = clk_op;

  // link edge clock and word clock
  // The PLL output reaches bank 7's edge clock through the left bridge, which
  // nextpnr promotes to ECLK1, so the link's divider sits on CLKDIV_L1 while
  // the left capture side keeps ECLK0 of bank 6 and CLKDIV_L0. The bridge is
  // placed next to its driver, hence the PLL's location.
  logic clk_link_bridge;

  ECLKBRIDGECS link_bridge (
    .CLK0(clk_op),
    .CLK1(clk_op),
    .SEL(1'b0),
    .ECSOUT(clk_link_bridge)
  );

  logic link_edge_stop;

  ECLKSYNCB link_sync (
    .ECLKI(clk_link_bridge),
    .STOP(link_edge_stop),
    .ECLKO(clk_link_edge)
  );

  CLKDIVF #(.DIV("2.0")) link_divider (
    .CLKI(clk_link_edge),
    .RST(link_gearing_reset),
    .ALIGNWD(1'b0),
    .CDIVX(clk_link)
  );

  // board reset
  logic board_n;

  assign board_n = reset_n & pll_locked;

  bf_reset_sync regs_reset (.clk(clk_core), .arst_n(board_n), .rst_n(rst_regs_n));

  // one reset per monitor, so that neither reset net crosses the device in a 5 ns cycle
  // nextpnr times the reset pin into whatever register it clears first. Taken from
  // the core's reset, the pin path has 20 ns, and the fast synchronizers are free
  // to sit next to their monitors instead of next to the pin. Each takes the core
  // reset through a core-clock stage of its own, which the placer puts beside it,
  // so that the 5 ns crossing starts next to the synchronizer and not at the
  // register file.
  logic fast_left_request_n;
  logic fast_right_request_n;

  bf_reset_sync fast_left_request (.clk(clk_core), .arst_n(rst_regs_n), .rst_n(fast_left_request_n));
  bf_reset_sync #(.SAMPLE_RESET(1'b1)) fast_right_request (.clk(clk_core), .arst_n(rst_regs_n),
                                                           .rst_n(fast_right_request_n));
  bf_reset_sync fast_left_reset (.clk(clk_fast), .arst_n(fast_left_request_n), .rst_n(rst_fast_left_n));
  bf_reset_sync #(.SAMPLE_RESET(1'b1)) fast_right_reset (.clk(clk_fast), .arst_n(fast_right_request_n),
                                                         .rst_n(rst_fast_right_n));

  // soft resets
  // each request holds its domain in reset for 16 core cycles, long enough for
  // the slowest domain clock (usb, 60 MHz) to see it
  logic [3:0] request;
  logic [3:0] held;
  logic [4:0] count [4];
  logic       link_stop_done;
  logic [1:0] link_halt;

  assign request = {soft_reset_usb, soft_reset_hram, link_halt[1], soft_reset_core};

  for (genvar i = 0; i < 4; i++) begin : gen_soft
    always_ff @(posedge clk_core or negedge rst_regs_n)
      if (!rst_regs_n)
        count[i] <= 5'd0;
      else if (request[i])
        count[i] <= 5'd16;
      else if (count[i] != 5'd0)
        count[i] <= count[i] - 5'd1;

    assign held[i] = count[i] != 5'd0;
  end

  bf_reset_sync core_reset (.clk(clk_core), .arst_n(board_n & ~held[0]), .rst_n(rst_core_n));

  // link gearing start
  // The divider and the serializers leave reset while the edge clock is
  // stopped, so all of them start on the same edge clock cycle. The link
  // domain's release is requested before the edge clock runs again, so it
  // ends on the second link clock edge with no recovery race, and the
  // serializers take only resting ones before the first slot.
  logic       link_start_n;
  logic [4:0] link_step;
  logic       link_ready;

  bf_reset_sync link_start_reset (.clk(clk_core), .arst_n(board_n & ~held[1]), .rst_n(link_start_n));

  always_ff @(posedge clk_core or negedge link_start_n)
    if (!link_start_n) begin
      link_step <= 5'd0;
      link_edge_stop <= 1'b1;
      link_gearing_reset <= 1'b1;
      link_ready <= 1'b0;
    end else begin
      if (link_step != 5'd31) link_step <= link_step + 5'd1;
      if (link_step == 5'd8) link_gearing_reset <= 1'b0;
      if (link_step == 5'd12) link_ready <= 1'b1;
      if (link_step == 5'd16) link_edge_stop <= 1'b0;
      if (link_stop_done) link_edge_stop <= 1'b1;
    end

  bf_reset_sync link_reset (.clk(clk_link), .arst_n(link_ready), .rst_n(rst_link_n));

  // link soft reset at the end of the slot on the pairs
  // The request waits until the serializers report that their last slot is
  // out. The report counts only while link_ready is set, because its
  // synchronizer still shows the previous one for a few cycles after a reset
  // starts. The edge clock is stopped two cycles ahead of the gearing reset,
  // so link_clk ends on its low phase and the reset puts no edge on it.
  logic link_stopped_seen;

  bf_sync link_stopped_sync (.clk(clk_core), .rst_n(rst_regs_n), .d(link_stopped), .q(link_stopped_seen));

  always_ff @(posedge clk_core or negedge rst_regs_n)
    if (!rst_regs_n)
      link_stop_request <= 1'b0;
    else if (soft_reset_link)
      link_stop_request <= 1'b1;
    else if (link_stop_done)
      link_stop_request <= 1'b0;

  assign link_stop_done = link_stop_request && link_stopped_seen && link_ready;

  always_ff @(posedge clk_core or negedge rst_regs_n)
    if (!rst_regs_n) link_halt <= 2'b00;
    else             link_halt <= {link_halt[0], link_stop_done};

  bf_reset_sync hram_reset (.clk(clk_hram), .arst_n(board_n & ~held[2]), .rst_n(rst_hram_n));
  bf_reset_sync usb_reset (.clk(clk_usb), .arst_n(board_n & ~held[3]), .rst_n(rst_usb_n));

endmodule
