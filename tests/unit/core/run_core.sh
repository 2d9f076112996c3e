#!/bin/sh
# bf_core end to end: replay words in, output samples out
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/lib/sim.sh"

cases=$(ls -d "$root"/tests/cases/core_*/ 2>/dev/null)
[ -n "$cases" ] || { note "no core_* case folders"; count 0 1; finish; }
sources="$tech_files $track_files $backend_files rtl/core/bf_core.sv $bench_files tests/lib/bf_output_checker.sv
  tests/unit/core/bf_core_tb_top.sv"

plan core_cases --gaps 16,23,31,100,1000 --first-number 0x1fffe $cases
plan core_spacing --repeat 9 --first-number 0 --alternate --gaps "$(seq -s, 16 31),16" \
  "$root/tests/cases/core_back_to_back"
plan core_min_window --repeat 9 --first-number 0 --alternate --gaps "$(seq -s, 16 31),16" \
  "$root/tests/cases/core_min_window"
plan core_short "$root/tests/cases/core_short"
plan core_bad --corrupt expected "$root/tests/cases/core_saturate"
plan core_bad_jump "$root/tests/cases/core_jump/corrupt_w_j"
plan core_no_gain "$root/tests/cases/core_gain/no_gain"
plan core_window_models --repeat 9 --first-number 0 --alternate --gaps "$(seq -s, 16 31),16" \
  "$root/tests/cases/core_window_models"
plan core_window_swapped --swap-sets --first-number 0 --alternate "$root/tests/cases/core_window_models"
plan core_deep_top_bit --corrupt w_j "$root/tests/cases/core_deep_focus"

# a corrupted w_j must trip the generator's check at n_j as well as change the samples
run_bad_jump() {
  run_bad "$@"
  if ! grep -qE "source distance [0-9]+ at the jump step, w_j is [0-9]+" "$work/$1.log"; then
    note "$1: no generator error on a corrupted w_j"
    count 0 1
  fi
}

if verilate core_fpga bf_core_tb_top -- $sources; then
  run core_cases_verilator "$work/core_fpga/bf_core_tb_top" $verilator_args +plan="$work/core_cases.plan"
  run core_spacing_verilator "$work/core_fpga/bf_core_tb_top" $verilator_args +plan="$work/core_spacing.plan"
  run core_min_window_verilator "$work/core_fpga/bf_core_tb_top" $verilator_args \
    +plan="$work/core_min_window.plan"
  run_bad core_bad_verilator "emission [0-9]* samples" "$work/core_fpga/bf_core_tb_top" $verilator_args \
    +plan="$work/core_bad.plan"
  run_bad_jump core_bad_jump_verilator "emission [0-9]* samples" "$work/core_fpga/bf_core_tb_top" \
    $verilator_args +plan="$work/core_bad_jump.plan"
  run_bad core_no_gain_verilator "emission [0-9]* samples" "$work/core_fpga/bf_core_tb_top" $verilator_args \
    +plan="$work/core_no_gain.plan"

  # smallest window with the model of every beam changing at each marker
  run core_window_models_verilator "$work/core_fpga/bf_core_tb_top" $verilator_args \
    +plan="$work/core_window_models.plan"
  run_bad core_window_swapped_verilator "emission [0-9]* samples" "$work/core_fpga/bf_core_tb_top" \
    $verilator_args +plan="$work/core_window_swapped.plan"
  run_bad_jump core_deep_top_bit_verilator "emission [0-9]* samples" "$work/core_fpga/bf_core_tb_top" \
    $verilator_args +plan="$work/core_deep_top_bit.plan"
fi

if verilate core_asic bf_core_tb_top -DBF_TECH_ASIC -- $sources; then
  run core_cases_verilator_asic "$work/core_asic/bf_core_tb_top" $verilator_args +plan="$work/core_cases.plan"
fi

if icarus core_icarus bf_core_tb_top -- $sources; then
  run core_short_icarus vvp -n "$work/core_icarus.vvp" +plan="$work/core_short.plan"
fi

finish
