  // restart of the link at the pins
  // After a stop of the link clock every pair must carry 28 ones (12 resting
  // and 16 sync) and then an idle slot. Before a stop that a link soft reset
  // makes, the pairs carry 6 to 16 ones after the last slot.
  localparam int RESTART_ONES = 28;
  localparam int STOP_ONES_MIN = 6;
  localparam int STOP_ONES_MAX = 16;

  task automatic check_link_restart(string label, int pauses_before, bit cut_allowed);
    realtime stop;
    bit      ready;
    bit      clean;
    string   text;
    stop = $realtime + 20us;
    ready = 1'b0;
    while (!ready && $realtime < stop) begin
      #100;
      ready = back_end.pauses > pauses_before;
      for (int p = 0; p < 4; p++) ready &= back_end.slot_after_pause[p];
    end
    check(back_end.pauses == pauses_before + 1,
          $sformatf("%s: link clock stopped %0d times", label, back_end.pauses - pauses_before));
    clean = ready;
    text = "";
    for (int p = 0; p < 4; p++) begin
      text = {text, $sformatf(" pair %0d: %0d ones before the stop, cut after %0d bits, %0d ones after it, first slot %011h;",
                              p, back_end.ones_at_pause[p], back_end.bits_at_pause[p], back_end.ones_after_pause[p],
                              back_end.payload_after_pause[p])};
      if (back_end.ones_after_pause[p] != RESTART_ONES || back_end.payload_after_pause[p] != '0) clean = 1'b0;
      if (!cut_allowed && (back_end.bits_at_pause[p] != 0 || back_end.ones_at_pause[p] < STOP_ONES_MIN
                           || back_end.ones_at_pause[p] > STOP_ONES_MAX)) clean = 1'b0;
    end
    check(clean, $sformatf("%s: pins across the stop:%s", label, text));
  endtask

  // placements of a link soft reset in a slot on the pairs
  typedef enum int {PLACE_SYNC, PLACE_HEADER, PLACE_DATA, PLACE_IDLE} placement_t;

  function automatic string placement_name(placement_t placement);
    case (placement)
      PLACE_SYNC: return "sync";
      PLACE_HEADER: return "header";
      PLACE_DATA: return "data";
      default: return "idle";
    endcase
  endfunction

  function automatic string slot_kind(logic [41:0] payload);
    if (payload[40]) return payload[39] ? "header word 0" : "header";
    if (payload[41]) return "data";
    return "idle";
  endfunction

  // The request is raised inside bf_host on a core clock edge chosen from
  // the bits that pair 0 has carried half a core cycle before, because no
  // write over USB can be timed to a bit of the link. A core cycle is 8
  // bits, so the request lands on bits 4 to 11 of a slot for the sync and
  // 20 to 27 for the payload. The last 16 or so bits are avoided, because by
  // then the next slot has gone to the serializers and is sent as well.
  task automatic place_link_reset(placement_t placement, string expected);
    realtime stop;
    int      pauses_before, slot_index, bit_index, first_slots, last_slots, position;
    bit      placed;
    string   label, kind;
    label = {"link placement ", placement_name(placement)};
    pauses_before = back_end.pauses;
    stop = $realtime + 400us;
    placed = 1'b0;

    // a header slot is the one after header word 0
    first_slots = -1;
    while (!placed && $realtime < stop) begin
      @(negedge dut.clk_core);
      position = back_end.slot_position(0);
      case (placement)
        PLACE_SYNC:
          placed = back_end.last_payload[0][41] && position >= 0 && position < 8;
        PLACE_HEADER: begin
          if (first_slots < 0 && back_end.last_payload[0][40] && back_end.last_payload[0][39])
            first_slots = back_end.slots_complete[0];
          placed = first_slots >= 0 && back_end.slots_complete[0] == first_slots && position >= 16 && position < 24;
        end
        PLACE_DATA:
          placed = back_end.last_payload[0][41] && !back_end.last_payload[0][40] && position >= 16 && position < 24;
        default:
          placed = back_end.last_payload[0] == '0 && position >= 16 && position < 24;
      endcase
    end
    check(placed, $sformatf("%s: placement reached", label));
    if (!placed) return;

    // a released flop keeps the forced value until its next clock edge, so
    // it is forced low for that edge before the release
    force dut.host.regs.soft_reset_link = 1'b1;
    @(posedge dut.clk_core);
    slot_index = back_end.slots_complete[0];
    bit_index = back_end.slot_position(0);
    #1 force dut.host.regs.soft_reset_link = 1'b0;
    @(posedge dut.clk_core);
    #1 release dut.host.regs.soft_reset_link;
    $display("%s: request at %0.3f us with pair 0 at bit %0d of slot %0d", label, $realtime / 1000.0,
             bit_index, slot_index + 1);

    check_link_restart(label, pauses_before, 1'b0);

    // the slot on the pairs at the request is the last one, whole
    last_slots = back_end.slots_before_pause[0];
    kind = slot_kind(back_end.payload_before_pause[0]);
    if (expected == "before")
      check(last_slots == slot_index, $sformatf("%s: the slot before the request is the last, %0d slots sent", label,
                                                last_slots));
    else
      check(last_slots == slot_index + 1 && kind == expected,
            $sformatf("%s: last slot %0d (%s, payload %011h), the slot at the request %0d (%s expected)", label,
                      last_slots, kind, back_end.payload_before_pause[0], slot_index + 1, expected));

    // lock found again
    stop = $realtime + 20us;
    while (!back_end.locked_all() && $realtime < stop) #100;
    check(back_end.locked_all(), $sformatf("%s: back end locked again", label));
  endtask

  // The four placements, or one with +placement=NAME. +expect=KIND names
  // the outcome that the run must see instead (idle, header, data, or
  // before for the slot ahead of the request).
  task automatic test_link_placements();
    longint start;
    string   only, expected;
    placement_t order [4] = '{PLACE_IDLE, PLACE_HEADER, PLACE_DATA, PLACE_SYNC};
    string   outcomes [4] = '{"idle", "header", "data", "data"};
    if (!$value$plusargs("placement=%s", only)) only = "all";
    reset_setup("link placements");
    back_end.allowed_lock_losses = 16;

    foreach (order[i]) begin
      if (only != "all" && only != placement_name(order[i])) continue;
      expected = outcomes[i];
      void'($value$plusargs("expect=%s", expected));

      // header, data and sync placements cut one emission
      if (order[i] == PLACE_HEADER || (only != "all" && order[i] != PLACE_IDLE)) begin
        back_end.expect_any(next_number);
        front.fire(1, 7, start);
        next_number++;
      end
      place_link_reset(order[i], expected);
    end

    #50us;
    fire_played(0, 0, 128);
    wait_frames(next_number - 1, 300us);
    closing_checks();
  endtask

  task automatic run_link_tests(string name, output bit found);
    found = 1'b1;
    if (name == "link_placements") test_link_placements();
    else found = 1'b0;
  endtask
