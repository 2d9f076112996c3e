#!/bin/sh
# bf_link_tx through a back-end model that finds the slot boundary itself
root=$(cd "$(dirname "$0")/../.." && pwd)
. "$root/tests/lib/sim.sh"

link_cases=$root/tests/cases
sources="rtl/core/bf_pkg.sv $lib_files rtl/bridge/bf_link_tx.sv tests/lib/bf_tb_pkg.sv
  tests/unit/link/link_frames_pkg.sv tests/unit/link/link_backend_model.sv tests/unit/link/link_tb.sv"
frames_case="+core=$link_cases/link_frames/core.txt +frames=$link_cases/link_frames/frames.txt"
slots_case="+words=$link_cases/link_slots/words.hex +frames=$link_cases/link_slots/frames.txt"
overflow_case="+core=$link_cases/link_overflow/core.txt +frames=$link_cases/link_overflow/frames.txt"

# wrong inputs for the back-end model and the frame check
generator=tests/unit/link/gen_link_cases.py
(cd "$root" && python3 $generator corrupt words "$link_cases/link_slots/words.hex" "$work/link_bad_words.hex" &&
  python3 $generator corrupt frames "$link_cases/link_frames/frames.txt" "$work/link_bad_frames.txt" &&
  python3 $generator corrupt lost "$link_cases/link_overflow/core.txt" "$work/link_bad_lost.txt") \
  > "$work/link_corrupt.log" 2>&1 || { note "corrupted link files not written"; count 0 1; }

if verilate link_verilator link_tb -- $sources; then
  tb="$work/link_verilator/link_tb $verilator_args"
  run link_slots_verilator $tb $slots_case
  run link_frames_verilator $tb $frames_case +skip=0
  run link_frames_offset_verilator $tb $frames_case +skip=45 +link_phase=3000
  run link_overflow_verilator $tb $overflow_case +skip=7
  run_bad link_bad_words_verilator "pair 0 CRC" $tb +words="$work/link_bad_words.hex" \
    +frames="$link_cases/link_slots/frames.txt"
  run_bad link_bad_frames_verilator "pair 0 samples" $tb +core="$link_cases/link_frames/core.txt" \
    +frames="$work/link_bad_frames.txt"
  run_bad link_bad_lost_verilator "frame queue overflow flag" $tb +core="$work/link_bad_lost.txt" \
    +frames="$link_cases/link_overflow/frames.txt"
  run link_stops_verilator $tb $frames_case +stops=100
  run_bad link_stops_at_once_verilator "link slots whole" $tb $frames_case +stops=100 +stop_at_once
  run_bad link_stops_before_verilator "link last slot" $tb $frames_case +stops=100 +stop_expect_before
fi

if icarus link_icarus link_tb -- $sources; then
  run link_frames_icarus vvp -n "$work/link_icarus.vvp" $frames_case +skip=29 +link_phase=7000
  run link_overflow_icarus vvp -n "$work/link_icarus.vvp" $overflow_case +skip=13 +link_phase=2000
  run link_stops_icarus vvp -n "$work/link_icarus.vvp" $frames_case +stops=100 +link_phase=7000
fi

finish
