#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-${BUILD:-$root/build}/formal}
status=0

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL: $tool not found"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

mkdir -p "$work"
cd "$root/tests/formal"

run() {
  start=$(date +%s)
  sby -f -d "$work/$1" trigger_hold.sby "$1" > "$work/$1.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n '1s/ .*//p' "$work/$1/status" 2>/dev/null)
}

for task in prove prove_pdr cover; do
  run "$task"
  if [ "$result" = PASS ]; then
    echo "pass: $task, ${seconds} s"
  else
    echo "FAIL: $task, ${result:-no status} (see $work/$task.log)"
    status=1
  fi
done

# the old hold wiring must fail each property with a trace
for case in old_hold_start:position_at_start old_hold_held:position_held; do
  task=${case%%:*}
  assertion=${case#*:}
  run "$task"
  if [ "$result" = FAIL ] && [ -s "$work/$task/engine_0/trace.vcd" ] \
      && grep -q "failed assertion formal_trigger_hold\.$assertion " "$work/$task/logfile.txt"; then
    echo "pass: $task fails on $assertion as it must, ${seconds} s"
  else
    echo "FAIL: $task did not fail on $assertion, ${result:-no status} (see $work/$task.log)"
    status=1
  fi
done

exit $status
