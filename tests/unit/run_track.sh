#!/bin/sh
# bf_track_array against the model's tracker outputs (stages/x_<k>.hex)
root=$(cd "$(dirname "$0")/../.." && pwd)
. "$root/tests/lib/sim.sh"

cases=$(ls -d "$root"/tests/cases/core_*/ 2>/dev/null)
[ -n "$cases" ] || { note "no core_* case folders"; count 0 1; finish; }
sources="$tech_files $track_files $bench_files tests/unit/core/track_array_tb.sv"

# every case in turn, buffers as case.json names them, gaps of several lengths
plan track_cases --gaps 16,23,31,100,1000 --first-number 0x1fffe $cases
# back to back at every spacing from window bits + 16 to window bits + 31
plan track_spacing --repeat 9 --first-number 0 --alternate --gaps "$(seq -s, 16 31),16" \
  "$root/tests/cases/core_back_to_back"
plan track_window_models --repeat 9 --first-number 0 --alternate --gaps "$(seq -s, 16 31),16" \
  "$root/tests/cases/core_window_models"
plan track_short "$root/tests/cases/core_short"
plan track_bad --corrupt x "$root/tests/cases/core_short"
plan track_lag_broken --corrupt set "$root/tests/cases/core_short"
plan track_early_start --corrupt start "$root/tests/cases/core_jump"

if verilate track_fpga track_array_tb -- $sources; then
  run track_cases_verilator "$work/track_fpga/track_array_tb" $verilator_args +plan="$work/track_cases.plan"
  run track_spacing_verilator "$work/track_fpga/track_array_tb" $verilator_args +plan="$work/track_spacing.plan"
  run track_window_models_verilator "$work/track_fpga/track_array_tb" $verilator_args \
    +plan="$work/track_window_models.plan"
  run_bad track_bad_verilator "tracker outputs" "$work/track_fpga/track_array_tb" $verilator_args \
    +plan="$work/track_bad.plan"
  run_assert track_lag_broken_verilator "$work/track_fpga/track_array_tb" $verilator_args \
    +plan="$work/track_lag_broken.plan"
  run_assert track_early_start_verilator "$work/track_fpga/track_array_tb" $verilator_args \
    +plan="$work/track_early_start.plan"
  if ! grep -q "within n_j - 15 to n_j + 12" "$work/track_early_start_verilator.log"; then
    note "track_early_start_verilator: no RTL error message on a start beside the jump"
    count 0 1
  fi
fi

if verilate track_asic_verilator track_array_tb -DBF_TECH_ASIC -- $sources; then
  run track_cases_verilator_asic "$work/track_asic_verilator/track_array_tb" $verilator_args \
    +plan="$work/track_cases.plan"
  run track_spacing_verilator_asic "$work/track_asic_verilator/track_array_tb" $verilator_args \
    +plan="$work/track_spacing.plan"
fi

if icarus track_asic track_array_tb -DBF_TECH_ASIC -- $sources; then
  run track_short_icarus_asic vvp -n "$work/track_asic.vvp" +plan="$work/track_short.plan"
fi

finish
