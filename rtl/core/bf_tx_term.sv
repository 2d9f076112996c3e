module bf_tx_term #(
  parameter int BEAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handover,
  input  logic        active,
  input  logic [14:0] step,
  input  logic [1:0]  slot,

  input  bf_pkg::transmit_t settings,

  output logic        du,
  output logic        jump,
  output logic [bf_pkg::JUMP_W_BITS-1:0] jump_width,
  output logic        bank,
  output logic        shadow_first,
  output logic        shadow_second,
  output logic        hold_slot
);

  import bf_pkg::*;

  // One recurrence serves every model. E is the decision term and D its first
  // difference, both as in a tracker. K is E's correction on a change of w, which
  // is D - 8w - 8 while w grows and D + 8w while it shrinks. A plane wave is the
  // same loop with D = rate and K = rate - 65,536 held, so E is the phase fraction
  // less 65,536.
  logic plane;
  logic front;

  assign plane = settings.model == TX_PLANE;
  assign front = settings.model == TX_FRONT;

  // one step ahead of the trackers, rho = 0 is loaded in step A - 2
  logic        load;
  logic [14:0] to_jump;
  logic signed [19:0] term;
  logic signed [19:0] difference;
  logic signed [19:0] correction;
  logic        rising;
  logic signed [20:0] s1;
  logic signed [20:0] s2;
  logic        change;

  assign load = step == 15'(IMAGE_LAG - 2);
  assign to_jump = settings.jump_step - step;

  assign s1 = 21'(term) + 21'(difference);
  assign s2 = 21'(term) + 21'(correction);
  assign change = rising ? !s1[20] : s2[20];

  always_ff @(posedge clk) begin
    if (load) begin
      term <= settings.e0;
      difference <= settings.d0;
      correction <= settings.k0;
      rising <= !front;
    end else if (active) begin
      term <= change ? s2[19:0] : s1[19:0];
      if (!plane)
        difference <= difference + 20'sd8;
      if (front && to_jump == 15'd2) begin
        correction <= settings.k_jump;
        rising <= 1'b1;
      end else if (!plane && !change)
        correction <= correction + 20'sd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      du <= 1'b0;
    else if (active)
      du <= change;

  // jump in the update of step n_j, halves swapped after it
  logic jump_next;

  assign jump_next = front && active && to_jump == 15'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      jump <= 1'b0;
      jump_width <= '0;
      bank <= 1'b0;
    end else begin
      jump <= jump_next;
      jump_width <= jump_next ? settings.jump_width : '0;
      if (handover)
        bank <= 1'b0;
      else if (front && active && to_jump == 15'd0)
        bank <= ~bank;
    end

  // second-window fills in the two slots of this beam from n_j - 10 to n_j - 3,
  // given for the next cycle so that the read ports see them from a register
  logic        own_slot;
  logic [14:0] to_jump_next;
  logic        near;
  logic [3:0]  jump_low;

  assign own_slot = front && active && slot + 2'd1 == 2'(BEAM);
  assign to_jump_next = to_jump - 15'd1;
  assign near = to_jump_next[14:4] == '0;
  assign jump_low = to_jump_next[3:0];

  always_comb begin
    shadow_first = 1'b0;
    shadow_second = 1'b0;
    hold_slot = 1'b0;
    case (jump_low)
      4'd0: hold_slot = own_slot && near;
      4'd3, 4'd4, 4'd5, 4'd6: shadow_second = own_slot && near;
      4'd7, 4'd8, 4'd9, 4'd10: shadow_first = own_slot && near;
      default: ;
    endcase
  end

`ifndef SYNTHESIS
  int errors;
  int distance;

  initial errors = 0;

  // w of the state being advanced, from K and D
  always @(posedge clk)
    if (load)
      distance <= front ? (int'($signed(settings.k0)) - int'($signed(settings.d0))) / 8
                        : (int'($signed(settings.d0)) - int'($signed(settings.k0)) - 8) / 8;
    else if (active && !plane)
      distance <= distance + ((rising ? 1 : -1) * int'(change));

  always @(posedge clk)
    if (active && !plane && step >= 15'(IMAGE_LAG - 1)) begin
      if (front && to_jump == 15'd1 && distance != int'(settings.jump_width)) begin
        errors <= errors + 1;
        $error("%m: source distance %0d at the jump step, w_j is %0d", distance, settings.jump_width);
      end
      if (correction != (rising ? difference - 20'(distance * 8) - 20'sd8 : difference + 20'(distance * 8))) begin
        errors <= errors + 1;
        $error("%m: correction term %0d does not follow w = %0d at step %0d", correction, distance, step);
      end
    end
`endif

endmodule
