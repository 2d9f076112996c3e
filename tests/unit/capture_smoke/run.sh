#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/rtl-capture}/smoke
mkdir -p "$out"

rtl="rtl/core/bf_pkg.sv rtl/bridge/bf_bridge_pkg.sv
  rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/lib/bf_async_fifo.sv
  rtl/bridge/bf_event_fifo.sv rtl/bridge/bf_replay_buffers.sv rtl/bridge/bf_replay_left.sv
  rtl/bridge/bf_replay_core.sv rtl/bridge/bf_trigger_rx.sv rtl/bridge/bf_clock_monitor.sv
  rtl/bridge/bf_capture_side.sv rtl/bridge/bf_right_fifo.sv rtl/bridge/bf_lane_align.sv
  rtl/bridge/bf_training.sv rtl/host/bf_regs.sv"
models="rtl/sim/ecp5/DELAYF.sv rtl/sim/ecp5/IDDRX2F.sv rtl/sim/ecp5/ECLKSYNCB.sv rtl/sim/ecp5/CLKDIVF.sv"
status=0
jobs_limit=${CAPTURE_JOBS:-$(nproc)}

# the planted-bug runner picks the benches of a file's area, all three by default
benches=${CAPTURE_BENCHES:-tb_monitor tb_replay tb_capture}
for bench in $benches; do
  case $bench in
    tb_monitor|tb_replay|tb_capture) ;;
    *) echo "FAIL unknown bench $bench in CAPTURE_BENCHES"; exit 1 ;;
  esac
done

# a variant such as tb_monitor_no_count goes with its bench
selected() {
  for chosen in $benches; do
    case $1 in "$chosen" | "$chosen"_*) return 0 ;; esac
  done
  return 1
}

build() {
  selected "$1" || return 0
  iverilog -g2012 -o "$out/$1.vvp" $rtl $models "tests/unit/capture_smoke/$1.sv" 2> "$out/$1.build.log" ||
    { echo "FAIL $1: does not build"; cat "$out/$1.build.log"; status=1; }
}

logname() {
  echo "$out/$1$(echo "$2" | tr ' +=.' '____').log"
}

# name, plusargs: run in the background
# at most CAPTURE_JOBS at once, so that a run's time limit counts its own work and not the queue
start() {
  selected "$1" || return 0
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do sleep 1; done
  timeout 2400 vvp -n "$out/$1.vvp" $2 > "$(logname "$1" "$2")" 2>&1 &
}

# name, plusargs, expected word (PASS or FAIL)
judge() {
  selected "$1" || return 0
  log=$(logname "$1" "$2")
  other=PASS
  [ "$3" = PASS ] && other=FAIL
  if grep -q "^$3 $1" "$log" && ! grep -q "^$other $1" "$log"; then
    echo "ok   $1 $2 ($3 as expected)"
  else
    echo "FAIL $1 $2 (expected $3), see $log"
    status=1
  fi
}

# name, plusargs, message that a failing run must show
because() {
  selected "$1" || return 0
  log=$(logname "$1" "$2")
  if grep -q "$3" "$log"; then
    echo "ok   $1 $2 (failed on: $3)"
  else
    echo "FAIL $1 $2 (did not fail on: $3), see $log"
    status=1
  fi
}

build tb_monitor
build tb_replay
build tb_capture

# the monitor with its word count check tied off, on which the runt cases must fail
sed 's/count_bad <= count_armed\[2\] && count_decoded != count_expected;/count_bad <= 1'"'"'b0;/' \
  rtl/bridge/bf_clock_monitor.sv > "$out/bf_clock_monitor_no_count.sv"
if cmp -s rtl/bridge/bf_clock_monitor.sv "$out/bf_clock_monitor_no_count.sv"; then
  echo "FAIL tb_monitor_no_count: the count check was not found in bf_clock_monitor.sv"
  status=1
fi
sed 's/tb_monitor\b/tb_monitor_no_count/g' tests/unit/capture_smoke/tb_monitor.sv > "$out/tb_monitor_no_count.sv"
iverilog -g2012 -o "$out/tb_monitor_no_count.vvp" $(echo "$rtl" | sed "s#rtl/bridge/bf_clock_monitor.sv#$out/bf_clock_monitor_no_count.sv#") \
  $models "$out/tb_monitor_no_count.sv" 2> "$out/tb_monitor_no_count.build.log" ||
  { echo "FAIL tb_monitor_no_count: does not build"; cat "$out/tb_monitor_no_count.build.log"; status=1; }

# cases from the protocol model, and faults of the capture path
replay_cases="tc_m1 tc_m2 tc_m3 tc_m3_abort tc_m3_reset tc_m4 second_reset late_fetch"
capture_cases="fifo_overflow left_edge check_length train_during_training train_during_capture"

# runts at five phases of the forwarded clock against the fast clock
runt_phases="1500 2500 3500 4500 5500"

# the right clock at four phases brings the FIFO up at each of its latencies
start tb_monitor ""
start tb_monitor "+no_glitch"
for phase in $runt_phases; do
  start tb_monitor "+runt +phase_ps=$phase"
done
start tb_monitor "+runt +phase_ps=2500 +loose_rules"
for phase in $runt_phases; do
  start tb_monitor_no_count "+runt +phase_ps=$phase"
done
start tb_replay ""
start tb_replay "+bad_expect"
for case in $replay_cases; do
  start tb_replay "+case=$case"
done
start tb_replay "+case=tc_m1 +no_grant_clear"
start tb_replay "+case=tc_m2 +no_grant_clear"
start tb_replay "+case=tc_m3 +no_fetch_guard"
for offset in 3.1 8.6 13.3 17.9; do
  start tb_capture "+right_offset=$offset"
done
start tb_capture "+corrupt"
start tb_capture "+bad_lane_expect"
start tb_capture "+force_limit_clear"
for case in $capture_cases; do
  start tb_capture "+case=$case"
done
start tb_capture "+case=fifo_overflow +no_stall"
start tb_capture "+case=train_during_training +drop_request"
start tb_capture "+case=train_during_capture +drop_request"
wait

judge tb_monitor "" PASS
judge tb_monitor "+no_glitch" FAIL
for phase in $runt_phases; do
  judge tb_monitor "+runt +phase_ps=$phase" PASS
done
judge tb_monitor "+runt +phase_ps=2500 +loose_rules" FAIL
for phase in $runt_phases; do
  judge tb_monitor_no_count "+runt +phase_ps=$phase" FAIL
done
judge tb_replay "" PASS
judge tb_replay "+bad_expect" FAIL
for case in $replay_cases; do
  judge tb_replay "+case=$case" PASS
done
judge tb_replay "+case=tc_m1 +no_grant_clear" FAIL
judge tb_replay "+case=tc_m2 +no_grant_clear" FAIL
judge tb_replay "+case=tc_m3 +no_fetch_guard" FAIL
for offset in 3.1 8.6 13.3 17.9; do
  judge tb_capture "+right_offset=$offset" PASS
done
judge tb_capture "+corrupt" FAIL
judge tb_capture "+bad_lane_expect" FAIL
judge tb_capture "+force_limit_clear" FAIL
for case in $capture_cases; do
  judge tb_capture "+case=$case" PASS
done
judge tb_capture "+case=fifo_overflow +no_stall" FAIL
judge tb_capture "+case=train_during_training +drop_request" FAIL
because tb_capture "+case=train_during_training +drop_request" "^FAIL training after the kept request did not happen"
judge tb_capture "+case=train_during_capture +drop_request" FAIL
because tb_capture "+case=train_during_capture +drop_request" "^FAIL training after the capture did not happen"

exit $status
