`timescale 1ns / 1ps

// The slot boundary of each pair is found from its bit stream alone, never
// from reset timing.
module bf_tb_back_end #(
  parameter int EXPECTATIONS = 64,
  parameter int SAMPLE_SETS = 8,
  parameter int SAMPLES = 3328,
  parameter realtime SAMPLE_DELAY = 1.25
) (
  input  logic       link_clk,
  input  logic [3:0] link_data
);

  import bf_top_tb_pkg::*;

  localparam int PAIRS = 4;
  localparam int OPEN_FRAMES = 8;

  // expectations, by emission number modulo EXPECTATIONS
  // outcome bit 0 allows a played frame, bit c a frame dropped with cause c,
  // and ANY_OUTCOME takes whatever arrives without checking it
  localparam int ANY_OUTCOME = 1 << 30;

  bit          expected [EXPECTATIONS];
  int          expected_number [EXPECTATIONS];
  int          expected_outcomes [EXPECTATIONS];
  int          expected_set [EXPECTATIONS];
  int          expected_window [EXPECTATIONS];
  int          expected_samples [EXPECTATIONS];
  int          expected_pulse [EXPECTATIONS];
  int          expected_status [EXPECTATIONS];
  logic [63:0] sample_memory [SAMPLE_SETS * SAMPLES];

  // what arrived, per emission and beam
  int          frames_seen [EXPECTATIONS];
  int          frames_good [EXPECTATIONS];
  int          frame_cause [EXPECTATIONS];
  int          samples_matched [EXPECTATIONS];
  bit          reported [EXPECTATIONS];

  int frame_errors = 0;
  int crc_errors = 0;
  int locks = 0;
  int lock_losses = 0;
  int orphan_samples = 0;
  int startup_samples = 0;
  bit enabled = 1'b0;

  task automatic load_samples(int set, string path);
    $readmemh(path, sample_memory, set * SAMPLES);
  endtask

  function automatic void expect_frame(int number, int outcomes, int set, int window, int samples,
                                       int pulse, int status);
    int slot;
    slot = number % EXPECTATIONS;
    expected[slot] = 1'b1;
    expected_number[slot] = number;
    expected_outcomes[slot] = outcomes;
    expected_set[slot] = set;
    expected_window[slot] = window;
    expected_samples[slot] = samples;
    expected_pulse[slot] = pulse;
    expected_status[slot] = status;
    frames_seen[slot] = 0;
    frames_good[slot] = 0;
    frame_cause[slot] = -1;
    samples_matched[slot] = 0;
    reported[slot] = 1'b0;
  endfunction

  function automatic void expect_played(int number, int set, int window, int samples);
    expect_frame(number, 1, set, window, samples, 0, 4'hF);
  endfunction

  function automatic void expect_dropped(int number, int cause, int set, int window);
    expect_frame(number, 1 << cause, set, window, -1, 0, -1);
  endfunction

  // an emission cut by a reset, whose frames are only counted
  function automatic void expect_any(int number);
    expect_frame(number, ANY_OUTCOME, -1, 0, -1, 0, -1);
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      0: return "NONE";
      1: return "NO_BUFFER";
      2: return "SIDE_DOWN";
      3: return "DISABLED";
      4: return "TRIGGER_FRAME";
      5: return "SET_RANGE";
      6: return "CLOCK_LOST";
      7: return "FIFO_FAULT";
      8: return "SIDE_RESET";
      9: return "SET_NOT_READY";
      10: return "SET_INVALID";
      default: return $sformatf("cause %0d", cause);
    endcase
  endfunction

  // the first errors fail one by one, the rest only in the final count
  function automatic void frame_error(int pair, string text);
    frame_errors++;
    if (frame_errors <= 20) fail($sformatf("link pair %0d: %s", pair, text));
    else if (frame_errors == 21) $display("further link errors are only counted");
  endfunction

  // frame assembly per pair
  logic [15:0] header [PAIRS][8];
  int  header_count [PAIRS];
  int  open_count [PAIRS];
  int  open_number [PAIRS][OPEN_FRAMES];
  int  open_total [PAIRS][OPEN_FRAMES];
  int  open_received [PAIRS][OPEN_FRAMES];
  int  open_errors [PAIRS][OPEN_FRAMES];
  int  last_number [PAIRS];

  // After a lost lock the words of a cut frame cannot be placed, so they are
  // counted apart until the pair sends the first word of a new header.
  bit  resync [PAIRS];
  int  discarded = 0;
  int  allowed_lock_losses = 0;

  // Pin check per pair, independent of the lock. After the first sync the
  // stream must parse as complete slots (sync, group bits and CRC), each
  // preceded by any number of ones. Ones beyond the sync are allowed only
  // where the link clock paused in between, which is a link or board reset.
  localparam realtime PAUSE = 4.0;
  typedef enum int {PIN_SEARCH, PIN_ONES, PIN_SLOT} pin_state_t;

  pin_state_t   pin_state [PAIRS];
  logic [63:0]  pin_bits [PAIRS];
  int           pin_fill [PAIRS];
  int           pin_ones [PAIRS];
  bit           pin_paused [PAIRS];
  int           pin_short_sync [PAIRS];
  int           pin_errors = 0;
  int           cut_slots = 0;
  int           allowed_cut_slots = 0;
  int           pauses = 0;
  realtime      edge_time = -1.0;
  realtime      pause_start = 0.0;

  // slots and ones around the last pause, for the reset tests
  int           slots_complete [PAIRS];
  logic [41:0]  last_payload [PAIRS];
  int           slots_before_pause [PAIRS];
  logic [41:0]  payload_before_pause [PAIRS];
  int           bits_at_pause [PAIRS];
  int           ones_at_pause [PAIRS];
  int           ones_after_pause [PAIRS];
  bit           slot_after_pause [PAIRS];
  logic [41:0]  payload_after_pause [PAIRS];
  int           busy_slots [PAIRS];

  // slot finder per pair
  logic [191:0] history [PAIRS];
  int  ones [PAIRS];
  int  position [PAIRS];
  int  candidate [PAIRS];
  int  run_count [PAIRS];
  bit  locked [PAIRS];
  int  slot_bit [PAIRS];

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      reset_pair(p);
      pin_state[p] = PIN_SEARCH;
      pin_fill[p] = 0;
      pin_ones[p] = 0;
      pin_paused[p] = 1'b0;
      pin_short_sync[p] = -1;
      slots_complete[p] = 0;
      last_payload[p] = '0;
      slots_before_pause[p] = -1;
      payload_before_pause[p] = '0;
      bits_at_pause[p] = -1;
      ones_at_pause[p] = -1;
      ones_after_pause[p] = -1;
      slot_after_pause[p] = 1'b0;
      payload_after_pause[p] = '0;
      busy_slots[p] = 0;
    end
    for (int e = 0; e < EXPECTATIONS; e++) expected[e] = 1'b0;
  end

  function automatic void reset_pair(int pair);
    history[pair] = '0;
    ones[pair] = 0;
    position[pair] = 0;
    candidate[pair] = -1000;
    run_count[pair] = 0;
    locked[pair] = 1'b0;
    slot_bit[pair] = 0;
    header_count[pair] = -1;
    open_count[pair] = 0;
    last_number[pair] = -1;
    resync[pair] = 1'b0;
  endfunction

  function automatic void take_bit(int pair, logic value);
    int start;
    history[pair] = {history[pair][190:0], value};
    position[pair]++;

    if (locked[pair]) begin
      slot_bit[pair]++;
      if (slot_bit[pair] == 63) begin
        slot_bit[pair] = -1;
        if (!decode_slot(pair, 0)) begin
          // a lost lock means the stream restarted, so the open frames end here
          locked[pair] = 1'b0;
          lock_losses++;
          header_count[pair] = -1;
          open_count[pair] = 0;
          resync[pair] = 1'b1;
          ones[pair] = 0;
          run_count[pair] = 0;
          candidate[pair] = -1000;
        end
      end
      return;
    end

    // search for the end of a run of sixteen or more ones
    if (value) begin
      ones[pair]++;
      return;
    end
    if (ones[pair] >= 16) begin
      start = position[pair] - 17;
      run_count[pair] = (start == candidate[pair] + 64) ? run_count[pair] + 1 : 1;
      candidate[pair] = start;
      if (run_count[pair] == 3) begin
        locked[pair] = 1'b1;
        locks++;
        slot_bit[pair] = 16;
        // the two slots before this one are complete in the history
        void'(decode_slot(pair, 64 + 17));
        void'(decode_slot(pair, 17));
      end
    end
    ones[pair] = 0;
  endfunction

  // decode the 64 bits that end at history offset 'back' (0 is the newest bit)
  function automatic bit decode_slot(int pair, int back);
    logic [63:0]  bits;
    logic [41:0]  payload;
    logic [5:0]   crc;
    for (int j = 0; j < 64; j++) bits[j] = history[pair][back + 63 - j];
    for (int j = 0; j < 16; j++) if (!bits[j]) return 1'b0;
    for (int g = 0; g < 6; g++) begin
      if (bits[16 + 8 * g]) return 1'b0;
      for (int i = 0; i < 7; i++) payload[41 - 7 * g - i] = bits[17 + 8 * g + i];
    end
    crc = '0;
    for (int i = 41; i >= 6; i--) crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ payload[i]) ? 6'h03 : 6'h00);
    // a slot cut by a stop of the link clock and completed by the ones after
    // it can keep its sync and group bits and fail its CRC
    if (crc != payload[5:0]) begin
      crc_errors++;
      if (crc_errors > allowed_cut_slots)
        fail($sformatf("link pair %0d: CRC error in slot payload %011h", pair, payload));
      else
        $display("link pair %0d: cut slot with payload %011h at %0t", pair, payload, $realtime);
      return 1'b1;
    end
    take_slot(pair, payload);
    return 1'b1;
  endfunction

  // a link reset may lose whole frames, but only of emissions cut by it
  function automatic bit skipped_in_flight(int last, int number);
    if (number <= last) return 1'b0;
    for (int n = last + 1; n < number; n++)
      if (!(expected[n % EXPECTATIONS] && expected_number[n % EXPECTATIONS] == n
            && expected_outcomes[n % EXPECTATIONS] == ANY_OUTCOME)) return 1'b0;
    return 1'b1;
  endfunction

  // frame assembly
  function automatic void take_slot(int pair, logic [41:0] payload);
    bit sample_valid, aux_valid, first, last;
    logic [15:0] sample, aux;
    {sample_valid, aux_valid, first, last, sample, aux} = payload[41:6];
    if (!aux_valid && (first || aux != 0)) frame_error(pair, "aux word or F flag without A");
    if (!sample_valid && (last || sample != 0)) frame_error(pair, "sample or Z flag without S");
    if (sample_valid && sample == 16'h8000) frame_error(pair, "sample 0x8000");
    if (aux_valid) take_aux(pair, first, aux);
    if (sample_valid) take_sample(pair, last, sample);
  endfunction

  function automatic void take_aux(int pair, bit first, logic [15:0] word);
    logic [15:0] check;
    if (first) begin
      header_count[pair] = 0;
      resync[pair] = 1'b0;
    end
    if (header_count[pair] < 0) begin
      if (resync[pair]) discarded++;
      else if (last_number[pair] >= 0) frame_error(pair, "header word without a first word");
      return;
    end
    header[pair][header_count[pair]] = word;
    header_count[pair]++;
    if (header_count[pair] < 8) return;
    header_count[pair] = -1;

    check = '0;
    for (int i = 0; i < 7; i++) check ^= header[pair][i];
    if (check != header[pair][7]) begin
      frame_error(pair, $sformatf("header check word %04h, expected %04h", header[pair][7], check));
      return;
    end
    open_frame(pair);
  endfunction

  function automatic void open_frame(int pair);
    int  number, set, beam, cause, status, count, window, latency, slot, index;
    bit  pulse, dropped;
    string text;
    number = {header[pair][1], header[pair][0]};
    set = header[pair][2][9:0];
    beam = header[pair][2][13:12];
    pulse = header[pair][2][14];
    dropped = header[pair][2][15];
    cause = header[pair][3][3:0];
    status = header[pair][3][7:4];
    count = 2 * header[pair][4];
    latency = header[pair][5];
    window = header[pair][6];
    slot = number % EXPECTATIONS;

    if (last_number[pair] >= 0 && number != last_number[pair] + 1 && !skipped_in_flight(last_number[pair], number))
      frame_error(pair, $sformatf("frame %0d follows frame %0d", number, last_number[pair]));
    last_number[pair] = number;

    // header against the expectation
    text = "";
    if (!expected[slot] || expected_number[slot] != number) begin
      frame_error(pair, $sformatf("frame %0d (%s, cause %s) was not expected", number,
                                  dropped ? "dropped" : "played", cause_name(cause)));
      return;
    end
    frames_seen[slot]++;
    frame_cause[slot] = dropped ? cause : 0;
    if (expected_outcomes[slot] == ANY_OUTCOME) begin
      frames_good[slot]++;
      if (!dropped && count != 0 && open_count[pair] < OPEN_FRAMES) begin
        open_number[pair][open_count[pair]] = number;
        open_total[pair][open_count[pair]] = count;
        open_received[pair][open_count[pair]] = 0;
        open_errors[pair][open_count[pair]] = 0;
        open_count[pair]++;
      end
      return;
    end
    if (beam != pair) text = {text, $sformatf(" beam field %0d", beam)};
    if (dropped != (cause != 0)) text = {text, $sformatf(" dropped flag %0d with cause %0d", dropped, cause)};
    if (!expected_outcomes[slot][dropped ? cause : 0]) begin
      if (dropped) text = {text, " dropped with ", cause_name(cause)};
      else text = {text, " played"};
    end
    if (set != expected_set[slot] && expected_set[slot] >= 0) text = {text, $sformatf(" set %0d", set)};
    if (window != expected_window[slot]) text = {text, $sformatf(" window %0d", window)};
    if (latency != CORE_LATENCY) text = {text, $sformatf(" latency %0d", latency)};
    if (count != (dropped ? 0 : 2 * window)) text = {text, $sformatf(" sample count %0d", count)};
    if (pulse != expected_pulse[slot]) text = {text, $sformatf(" pulse mode %0d", pulse)};
    if (!dropped && expected_status[slot] >= 0 && status != expected_status[slot])
      text = {text, $sformatf(" side status %h", status)};
    if (!dropped && expected_samples[slot] < 0) text = {text, " no sample file for a played frame"};
    if (text != "") begin
      frame_error(pair, $sformatf("frame %0d header:%s", number, text));
      return;
    end
    if (dropped || count == 0) begin
      frames_good[slot]++;
      return;
    end

    if (open_count[pair] == OPEN_FRAMES) begin
      frame_error(pair, "more than eight frames open");
      return;
    end
    index = open_count[pair];
    open_number[pair][index] = number;
    open_total[pair][index] = count;
    open_received[pair][index] = 0;
    open_errors[pair][index] = 0;
    open_count[pair]++;
  endfunction

  function automatic void take_sample(int pair, bit last, logic [15:0] value);
    int number, slot, j;
    logic [15:0] wanted;
    if (open_count[pair] == 0) begin
      if (last_number[pair] < 0) startup_samples++;
      else if (resync[pair]) discarded++;
      else begin
        orphan_samples++;
        frame_error(pair, "sample without an open frame");
      end
      return;
    end

    number = open_number[pair][0];
    slot = number % EXPECTATIONS;
    j = open_received[pair][0];
    wanted = (expected_outcomes[slot] == ANY_OUTCOME) ? value
           : sample_memory[expected_samples[slot] * SAMPLES + j][16 * pair +: 16];
    if (value !== wanted) begin
      if (open_errors[pair][0] < 3)
        frame_error(pair, $sformatf("frame %0d sample %0d is %04h, expected %04h", number, j, value, wanted));
      open_errors[pair][0]++;
    end
    if (last != (j + 1 == open_total[pair][0])) begin
      frame_error(pair, $sformatf("frame %0d sample %0d has Z = %0d", number, j, last));
      open_errors[pair][0]++;
    end
    open_received[pair][0]++;

    if (open_received[pair][0] == open_total[pair][0]) begin
      if (open_errors[pair][0] == 0 && expected_outcomes[slot] != ANY_OUTCOME) frames_good[slot]++;
      samples_matched[slot] += open_total[pair][0] - open_errors[pair][0];
      for (int i = 1; i < open_count[pair]; i++) begin
        open_number[pair][i - 1] = open_number[pair][i];
        open_total[pair][i - 1] = open_total[pair][i];
        open_received[pair][i - 1] = open_received[pair][i];
        open_errors[pair][i - 1] = open_errors[pair][i];
      end
      open_count[pair]--;
    end
  endfunction

  function automatic void pin_error(int pair, string text);
    pin_errors++;
    if (pin_errors <= 20) fail($sformatf("link pair %0d pins: %s", pair, text));
    else if (pin_errors == 21) $display("further pin errors are only counted");
  endfunction

  function automatic logic [41:0] pin_payload(logic [63:0] bits);
    logic [41:0] value;
    for (int g = 0; g < 6; g++)
      for (int i = 0; i < 7; i++) value[41 - 7 * g - i] = bits[17 + 8 * g + i];
    return value;
  endfunction

  function automatic logic [5:0] pin_crc(logic [35:0] fields);
    logic [5:0] crc;
    crc = '0;
    for (int i = 35; i >= 0; i--) crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ fields[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  // bits of the slot now on the pair, counted from its first sync bit
  function automatic int slot_position(int pair);
    if (pin_state[pair] == PIN_SLOT) return pin_fill[pair];
    if (pin_state[pair] == PIN_ONES) return (pin_ones[pair] < 16) ? pin_ones[pair] : 16;
    return -1;
  endfunction

  // the link clock stopped and started again
  function automatic void pin_pause(int pair);
    if (pin_short_sync[pair] >= 0) begin
      pin_state[pair] = PIN_SLOT;
      pin_fill[pair] = pin_short_sync[pair];
      pin_short_sync[pair] = -1;
    end
    slots_before_pause[pair] = slots_complete[pair];
    payload_before_pause[pair] = last_payload[pair];
    bits_at_pause[pair] = (pin_state[pair] == PIN_SLOT) ? pin_fill[pair] : 0;
    ones_at_pause[pair] = (pin_state[pair] == PIN_ONES) ? pin_ones[pair] : 0;
    ones_after_pause[pair] = -1;
    slot_after_pause[pair] = 1'b0;
    if (pin_state[pair] == PIN_SLOT) begin
      cut_slots++;
      if (cut_slots > allowed_cut_slots)
        pin_error(pair, $sformatf("slot cut after %0d of 64 bits by a stop of the link clock", pin_fill[pair]));
      else
        $display("link pair %0d pins: slot cut after %0d bits at %0.3f us", pair, pin_fill[pair],
                 pause_start / 1000.0);
    end
    if (pin_state[pair] != PIN_SEARCH) pin_state[pair] = PIN_ONES;
    pin_ones[pair] = 0;
    pin_paused[pair] = 1'b1;
  endfunction

  // A zero after fewer than 16 ones is a sync cut short, which is a cut slot
  // if the clock stops right after it and an error otherwise.
  function automatic void pin_bit(int pair, logic value);
    logic [41:0] payload;
    if (pin_short_sync[pair] >= 0) begin
      pin_error(pair, $sformatf("a zero after %0d ones where a slot must start", pin_short_sync[pair] - 1));
      pin_short_sync[pair] = -1;
    end
    case (pin_state[pair])
      PIN_SEARCH, PIN_ONES: begin
        if (value === 1'b1) begin
          pin_ones[pair]++;
          return;
        end
        if (pin_paused[pair] && ones_after_pause[pair] < 0) ones_after_pause[pair] = pin_ones[pair];
        if (pin_ones[pair] >= 16) begin
          if (pin_state[pair] == PIN_ONES && pin_ones[pair] > 16 && !pin_paused[pair])
            pin_error(pair, $sformatf("%0d ones between two slots with no stop of the link clock", pin_ones[pair] - 16));
          pin_bits[pair] = '0;
          pin_bits[pair][15:0] = '1;
          pin_fill[pair] = 17;
          pin_state[pair] = PIN_SLOT;
        end else if (pin_state[pair] == PIN_ONES) begin
          pin_short_sync[pair] = pin_ones[pair] + 1;
          pin_state[pair] = PIN_SEARCH;
        end
        pin_ones[pair] = 0;
      end
      PIN_SLOT: begin
        pin_bits[pair][pin_fill[pair]] = value;
        if (pin_fill[pair] >= 16 && pin_fill[pair] % 8 == 0 && value !== 1'b0) begin
          pin_error(pair, $sformatf("group bit %0d of a slot is %b", pin_fill[pair], value));
          pin_state[pair] = PIN_SEARCH;
          pin_ones[pair] = (value === 1'b1) ? 1 : 0;
          return;
        end
        pin_fill[pair]++;
        if (pin_fill[pair] < 64) return;
        payload = pin_payload(pin_bits[pair]);
        if (pin_crc(payload[41:6]) != payload[5:0])
          pin_error(pair, $sformatf("CRC error in a complete slot, payload %011h", payload));
        if (payload[41] || payload[40]) busy_slots[pair]++;
        if (pin_paused[pair] && !slot_after_pause[pair]) begin
          slot_after_pause[pair] = 1'b1;
          payload_after_pause[pair] = payload;
          $display("link pair %0d pins: %0d slots and %0d ones before the stop of the link clock, %0d ones after it, then a slot (payload %011h)",
                   pair, slots_before_pause[pair], ones_at_pause[pair], ones_after_pause[pair], payload);
        end
        pin_paused[pair] = 1'b0;
        slots_complete[pair]++;
        last_payload[pair] = payload;
        pin_state[pair] = PIN_ONES;
        pin_ones[pair] = 0;
      end
    endcase
  endfunction

  // bit sampling, half a bit after each clock edge
  always @(link_clk) begin
    if (enabled && edge_time >= 0.0 && $realtime - edge_time > PAUSE) begin
      pauses++;
      pause_start = edge_time;
      for (int p = 0; p < PAIRS; p++) pin_pause(p);
    end
    edge_time = $realtime;
    if (enabled) begin
      #(SAMPLE_DELAY);
      for (int p = 0; p < PAIRS; p++) begin
        pin_bit(p, link_data[p]);
        take_bit(p, link_data[p]);
      end
    end
  end

  // results of one emission, reported once
  function automatic void report(int number);
    int slot;
    slot = number % EXPECTATIONS;
    if (reported[slot]) return;
    reported[slot] = 1'b1;
    if (expected_outcomes[slot] == ANY_OUTCOME) begin
      $display("link emission %0d: %0d frames taken unchecked, cause %s", number, frames_seen[slot],
               cause_name(frame_cause[slot]));
    end else if (frames_seen[slot] == PAIRS && frames_good[slot] == PAIRS) begin
      if (frame_cause[slot] == 0)
        pass($sformatf("link emission %0d: played on 4 beams, %0d samples matched, latency field %0d",
                       number, samples_matched[slot], CORE_LATENCY));
      else
        pass($sformatf("link emission %0d: dropped with %s on 4 beams", number, cause_name(frame_cause[slot])));
    end else begin
      fail($sformatf("link emission %0d: %0d of 4 frames seen, %0d good", number, frames_seen[slot],
                     frames_good[slot]));
    end
  endfunction

  // wait until emission 'number' has four complete frames, or the limit
  task automatic wait_emission(int number, realtime limit);
    int slot;
    realtime stop;
    slot = number % EXPECTATIONS;
    stop = $realtime + limit;
    while ($realtime < stop && !(frames_seen[slot] == PAIRS && all_closed(number))) #100;
    report(number);
  endtask

  function automatic bit all_closed(int number);
    for (int p = 0; p < PAIRS; p++)
      for (int i = 0; i < open_count[p]; i++)
        if (open_number[p][i] == number) return 1'b0;
    return 1'b1;
  endfunction

  // After a core reset the numbers start again at 0. The slots keep their
  // boundary, so the frames that the reset cut are closed here.
  function automatic void reset_numbers();
    for (int p = 0; p < PAIRS; p++) begin
      for (int i = 0; i < open_count[p]; i++)
        if (expected_outcomes[open_number[p][i] % EXPECTATIONS] != ANY_OUTCOME)
          frame_error(p, $sformatf("frame %0d cut by a core reset", open_number[p][i]));
      open_count[p] = 0;
      header_count[p] = -1;
      last_number[p] = -1;
    end
  endfunction

  function automatic bit locked_all();
    return locked[0] && locked[1] && locked[2] && locked[3];
  endfunction

  // after the last emission of a test
  function automatic void final_checks(string label);
    check(crc_errors <= allowed_cut_slots && frame_errors == 0 && orphan_samples == 0
          && lock_losses <= allowed_lock_losses,
          $sformatf("%s: link clean (%0d CRC errors, %0d frame errors, %0d stray samples, %0d lost locks)",
                    label, crc_errors, frame_errors, orphan_samples, lock_losses));
    check(pin_errors == 0 && cut_slots <= allowed_cut_slots && slots_complete[0] > 0,
          $sformatf("%s: link pins carry whole slots and ones only (%0d slots on pair 0, %0d clock stops, %0d cut slots, %0d errors)",
                    label, slots_complete[0], pauses, cut_slots, pin_errors));
    if (discarded > 0) $display("%s: %0d words of cut frames discarded after a lost lock", label, discarded);
    if (startup_samples > 0) $display("%s: %0d samples before the first header", label, startup_samples);
  endfunction

endmodule
