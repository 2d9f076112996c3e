#!/usr/bin/env bash
# usage: run.sh [centre]
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/capture_sweep
mode=${1:-rule}
mkdir -p "$out"
start=$(date +%s)

rtl="rtl/core/bf_pkg.sv rtl/bridge/bf_bridge_pkg.sv rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv
  rtl/bridge/bf_clock_monitor.sv rtl/bridge/bf_capture_side.sv rtl/bridge/bf_right_fifo.sv
  rtl/bridge/bf_lane_align.sv rtl/host/bf_regs.sv"
models="rtl/sim/ecp5/DELAYF.sv rtl/sim/ecp5/IDDRX2F.sv rtl/sim/ecp5/ECLKSYNCB.sv rtl/sim/ecp5/CLKDIVF.sv"
bench=tests/unit/capture_sweep/tb_capture_sweep.sv

case $mode in
  rule)
    training=rtl/bridge/bf_training.sv
    ;;
  centre)
    # the run-centre rule of release 2.0, which must fail
    out=$out/centre
    mkdir -p "$out"
    if ! git show 8a078ad:rtl/bridge/bf_training.sv > "$out/release.sv"; then
      echo "FAIL capture sweep: bf_training.sv of commit 8a078ad is not in this checkout"
      exit 1
    fi
    sed 's/^module bf_training #(/module bf_training_centre #(/' "$out/release.sv" > "$out/bf_training_centre.sv"
    if ! grep -q '^module bf_training_centre #(' "$out/bf_training_centre.sv"; then
      echo "FAIL capture sweep: the module line of bf_training.sv was not found"
      exit 1
    fi
    training="$out/bf_training_centre.sv tests/unit/capture_sweep/centre_rule.sv"
    ;;
  *)
    echo "usage: $0 [centre]"
    exit 2
    ;;
esac

# shellcheck disable=SC2086
if ! verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_capture_sweep \
    -Mdir "$out/obj" -o sim $rtl $training $models $bench > "$out/build.log" 2>&1; then
  echo "FAIL capture sweep: the bench does not build, see $out/build.log"
  grep -m 5 -E 'rror' "$out/build.log"
  exit 1
fi

# the centre rule fails on its first training already
if [ "$mode" = centre ]; then
  log=$out/centre.log
  timeout 600 "$out/obj/sim" +first=0 +last=0 +long_bits=2000 > "$log" 2>&1
  centred=$(grep -c '(the run centre)$' "$log")
  if grep -q '^FAIL tb_capture_sweep' "$log" && [ "$centred" -gt 0 ]; then
    echo "ok   the run-centre rule fails: $centred of 33 streams take the run centre where the rule moves the point"
    exit 0
  fi
  echo "FAIL the run-centre rule is not caught, see $log"
  exit 1
fi

# four runs of twelve trainings each
status=0
for first in 0 12 24 36; do
  last=$((first + 11))
  timeout 1200 "$out/obj/sim" +first=$first +last=$last +seed=$((first + 1)) > "$out/trainings_$first.log" 2>&1 &
done
wait

for first in 0 12 24 36; do
  log=$out/trainings_$first.log
  last=$((first + 11))
  if grep -q "^PASS tb_capture_sweep trainings $first to $last$" "$log" && ! grep -q '^FAIL' "$log"; then
    echo "pass trainings $first to $last: $(grep -m 1 'streams checked' "$log")"
  else
    echo "FAIL trainings $first to $last: $(grep -c '^FAIL' "$log") failed checks, see $log"
    grep -m 5 '^FAIL' "$log"
    status=1
  fi
done

# worst distance of each setting over all runs
cat "$out"/trainings_*.log | awk '
  /^worst distance/ {
    key = $3 ", width " $5 " ps, tap " $8 " ps"
    if (!(key in chosen) || $10 < chosen[key]) chosen[key] = $10
    if (!(key in centre) || $16 < centre[key]) centre[key] = $16
  }
  END {
    for (key in chosen) printf "worst distance %s: %d ps at the chosen tap, %d ps at the run centre\n", key, chosen[key], centre[key]
  }' | sort
excess=$(cat "$out"/trainings_*.log | awk '/^estimated margins at most/ { if (n == 0 || $5 > most) most = $5; n++ }
  END { if (n) print most }')
[ -n "$excess" ] && echo "estimated margins at most $excess taps above the model"

echo "capture sweep: $(( $(date +%s) - start )) s"
exit $status
