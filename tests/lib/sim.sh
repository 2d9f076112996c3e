# Build and run functions for the core testbenches, sourced by the run
# scripts after they have set root to the repository root.

BUILD=${BUILD:-$root/build}
work=$BUILD/verif-core
mkdir -p "$work"
case $work in /*) ;; *) work=$(cd "$work" && pwd) ;; esac

sim_timeout=${SIM_TIMEOUT:-600}
jobs=$(nproc 2>/dev/null || echo 4)
total_passed=0
total_failed=0

# rtl file lists
tech_files="rtl/core/bf_pkg.sv rtl/tech/bf_clock_gate.sv rtl/tech/bf_clock_divider.sv rtl/tech/bf_sram_1024x18.sv"
track_files="rtl/core/bf_tracker.sv rtl/core/bf_tx_term.sv rtl/core/bf_loader.sv rtl/core/bf_delay_line.sv
  rtl/core/bf_track_array.sv"
backend_files="rtl/gen/bf_tables.sv rtl/core/bf_decimator.sv rtl/core/bf_comb.sv rtl/core/bf_apodizer.sv rtl/core/bf_comp_filter.sv
  rtl/core/bf_out_format.sv rtl/core/bf_backend.sv"
lib_files="rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/lib/bf_async_fifo.sv"
bench_files="tests/lib/bf_tb_pkg.sv tests/lib/bf_replay_driver.sv tests/lib/bf_x_stages.sv"

note() { printf '%s\n' "$*"; }

count() {
  total_passed=$((total_passed + $1))
  total_failed=$((total_failed + $2))
}

# verilate NAME TOP [options] -- FILES
verilate() {
  name=$1 top=$2
  shift 2
  options=
  while [ $# -gt 0 ] && [ "$1" != -- ]; do options="$options $1"; shift; done
  shift
  mkdir -p "$work/$name"
  if (cd "$root" && verilator --binary --timing -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -j "$jobs" --top-module "$top" -Mdir "$work/$name" -o "$top" $options "$@") \
      > "$work/$name.build.log" 2>&1; then
    return 0
  fi
  note "$name: verilator build failed, see $work/$name.build.log"
  tail -n 5 "$work/$name.build.log"
  count 0 1
  return 1
}

# icarus NAME TOP [options] -- FILES
icarus() {
  name=$1 top=$2
  shift 2
  options=
  while [ $# -gt 0 ] && [ "$1" != -- ]; do options="$options $1"; shift; done
  shift
  if (cd "$root" && iverilog -g2012 -s "$top" -o "$work/$name.vvp" $options "$@") \
      > "$work/$name.build.log" 2>&1; then
    return 0
  fi
  note "$name: icarus build failed, see $work/$name.build.log"
  tail -n 5 "$work/$name.build.log"
  count 0 1
  return 1
}

# The testbench prints its own result line. Any error or fatal message that
# the RTL raises, a missing result line and a time-out count as one more
# failure each, so a run only passes when it finishes clean.
assertion_pattern='^(ERROR|FATAL): |%(Error|Fatal)'

evaluate() {
  log=$1 status=$2
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -n "$line" ]; then
    run_passed=${line%% passed*}
    run_failed=${line#*, }
    run_failed=${run_failed%% failed}
  else
    run_passed=0
    run_failed=1
    note "  no result line (exit status $status), see $log"
    tail -n 5 "$log" | sed 's/^/  /'
  fi
  assertions=$(grep -cE "$assertion_pattern" "$log")
  if [ "$assertions" -gt 0 ]; then
    run_failed=$((run_failed + 1))
    note "  $assertions error messages from the simulation, the first ones:"
    grep -E "$assertion_pattern" "$log" | head -n 5 | sed 's/^/  /'
  fi
  if [ "$status" -eq 124 ]; then
    run_failed=$((run_failed + 1))
    note "  timed out after $sim_timeout s"
  fi
}

simulate() {
  log=$1
  shift
  start=$(date +%s)
  (cd "$root" && timeout "$sim_timeout" "$@") > "$log" 2>&1
  status=$?
  elapsed=$(($(date +%s) - start))
}

# run LABEL COMMAND...: a run that must pass
run() {
  label=$1
  shift
  simulate "$work/$label.log" "$@"
  evaluate "$work/$label.log" "$status"
  grep -E '^(FAIL|MISMATCH)' "$work/$label.log" | head -n 6 | sed 's/^/  /'
  note "$label: $run_passed passed, $run_failed failed (${elapsed} s)"
  count "$run_passed" "$run_failed"
}

# run_bad LABEL CHECK COMMAND...: a run on a wrong expected file, which
# must fail in the named check
run_bad() {
  label=$1 check=$2
  shift 2
  simulate "$work/$label.log" "$@"
  evaluate "$work/$label.log" "$status"
  if grep -qE "^FAIL .*$check" "$work/$label.log"; then
    note "$label: fails in '$check' as it must (${elapsed} s)"
    count 1 0
  else
    note "$label: no failure in '$check' on a wrong expected file"
    count 0 1
  fi
}

# run_assert LABEL COMMAND...: a run on a broken input, on which the RTL
# must report an error message
run_assert() {
  label=$1
  shift
  simulate "$work/$label.log" "$@"
  evaluate "$work/$label.log" "$status"
  if [ "$assertions" -gt 0 ]; then
    note "$label: RTL error messages counted as they must be (${elapsed} s)"
    count 1 0
  else
    note "$label: no RTL error message on a broken input"
    count 0 1
  fi
}

# plan NAME [case_plan options]: write $work/NAME.plan
plan() {
  name=$1
  shift
  if (cd "$root" && python3 tests/lib/case_plan.py --output "$work/$name.plan" "$@") \
      > "$work/$name.plan.log" 2>&1; then
    return 0
  fi
  note "$name: plan not written, see $work/$name.plan.log"
  tail -n 3 "$work/$name.plan.log"
  count 0 1
  return 1
}

verilator_args="+verilator+error+limit+100000 +verilator+seed+1"

finish() {
  note "$total_passed passed, $total_failed failed"
  [ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
  exit $?
}
