package bf_tb_pkg;

  localparam int MAX_EMISSIONS = 64;
  localparam int MAX_BANKS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int SET_WORDS = bf_pkg::SET_WORDS;
  localparam int REPORT_LIMIT = 12;

  // Set here and not taken from the RTL's package, so a wrong figure there fails the checks.
  localparam int IMAGE_LAG = 1536;
  localparam int CORE_LATENCY = 1600;

  // results
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int first_failing_cycle = -1;

  function automatic void mismatch(int cycle, string text);
    if (first_failing_cycle < 0) first_failing_cycle = cycle;
    if (reported < REPORT_LIMIT) $display("MISMATCH cycle %0d: %s", cycle, text);
    else if (reported == REPORT_LIMIT) $display("MISMATCH further mismatches not shown");
    reported++;
  endfunction

  function automatic void tally(string label, int errors);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", label);
    end else begin
      failed++;
      $display("FAIL %s: %0d mismatches", label, errors);
    end
  endfunction

  function automatic void report(string name);
    if (first_failing_cycle >= 0) $display("%s: first failing cycle %0d", name, first_failing_cycle);
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // playback plan
  // File names are kept in packed vectors because Icarus cannot store
  // strings in an unpacked array.
  typedef logic [8*256-1:0] path_t;

  int    emission_count = 0;
  int    bank_count = 0;
  int    end_cycle = 0;
  bit    plan_loaded = 0;

  int    marker_cycle [MAX_EMISSIONS];
  int    number [MAX_EMISSIONS];
  int    set_index [MAX_EMISSIONS];
  int    buffer [MAX_EMISSIONS];
  int    parity [MAX_EMISSIONS];
  int    window [MAX_EMISSIONS];
  int    pulse_mode [MAX_EMISSIONS];
  int    side_status [MAX_EMISSIONS];
  path_t emission_file [MAX_EMISSIONS];
  path_t x_file [MAX_EMISSIONS];
  path_t dec_file [MAX_EMISSIONS];
  path_t beam_file [MAX_EMISSIONS];
  path_t expected_file [MAX_EMISSIONS];

  int    bank_cycle [MAX_BANKS];
  int    bank_buffer [MAX_BANKS];
  path_t bank_file [MAX_BANKS];

  function automatic int open_file(path_t path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %0s", path);
    return fd;
  endfunction

  function automatic void load_plan();
    string keyword;
    path_t path;
    int fd, fields, e, b;

    if (plan_loaded) return;
    if (!$value$plusargs("plan=%s", path)) $fatal(1, "no +plan=FILE given");
    fd = open_file(path);

    while ($fscanf(fd, "%s", keyword) == 1) begin
      if (keyword == "bank") begin
        b = bank_count;
        if (b == MAX_BANKS) $fatal(1, "%0s: more than %0d bank writes", path, MAX_BANKS);
        fields = $fscanf(fd, "%d %d %s", bank_cycle[b], bank_buffer[b], bank_file[b]);
        if (fields != 3) $fatal(1, "%0s: bad bank line", path);
        bank_count++;
      end else if (keyword == "emission") begin
        e = emission_count;
        if (e == MAX_EMISSIONS) $fatal(1, "%0s: more than %0d emissions", path, MAX_EMISSIONS);
        fields = $fscanf(fd, "%d %d %d %d %d %d %d %d %s %s %s %s %s",
                         marker_cycle[e], number[e], set_index[e], buffer[e], parity[e], window[e],
                         pulse_mode[e], side_status[e], emission_file[e], x_file[e], dec_file[e],
                         beam_file[e], expected_file[e]);
        if (fields != 13) $fatal(1, "%0s: bad emission line", path);
        emission_count++;
      end else if (keyword == "end") begin
        if ($fscanf(fd, "%d", end_cycle) != 1) $fatal(1, "%0s: bad end line", path);
      end else begin
        $fatal(1, "%0s: unknown plan line '%s'", path, keyword);
      end
    end
    $fclose(fd);

    if (emission_count == 0 || end_cycle == 0) $fatal(1, "%0s: no emissions or no end", path);
    for (int i = 1; i < emission_count; i++)
      if (marker_cycle[i] < marker_cycle[i - 1] + window[i - 1] * 16 + 16)
        $fatal(1, "%0s: emission %0d starts before the playback gap has passed", path, i);
    plan_loaded = 1;
  endfunction

  function automatic bf_pkg::emission_t plan_emission(int e);
    bf_pkg::emission_t value;
    value.number = 32'(number[e]);
    value.set_index = 10'(set_index[e]);
    value.buffer = buffer[e][0];
    value.window = 11'(window[e]);
    value.parity = parity[e][0];
    value.pulse_mode = pulse_mode[e][0];
    value.side_status = 4'(side_status[e]);
    return value;
  endfunction

  function automatic int window_bits(int e);
    return window[e] * 16;
  endfunction

  // emission whose playback covers the cycle, or -1
  function automatic int playing(int cycle);
    for (int e = 0; e < emission_count; e++)
      if (cycle >= marker_cycle[e] && cycle < marker_cycle[e] + window_bits(e)) return e;
    return -1;
  endfunction

endpackage
