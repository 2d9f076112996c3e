#!/bin/sh
# Capture ends of bf_replay_left for each fault order, and once with a wrong
# expected cause, which must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-${BUILD:-$root/build}/rtl-capture/replay_left}
mkdir -p "$work"
cd "$root"
status=0

sources="rtl/bridge/bf_bridge_pkg.sv rtl/bridge/bf_replay_left.sv tests/unit/replay_left/tb_abort.sv"

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$work/tb_abort.vvp" $sources > "$work/build.log" 2>&1; then
  echo "FAIL: build (see $work/build.log)"
  exit 1
fi

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

vvp -n "$work/tb_abort.vvp" > "$work/abort.log" 2>&1
line=$(result "$work/abort.log")
if [ -n "$line" ] && [ "${line#* passed, }" = "0 failed" ] && ! grep -q '^FAIL' "$work/abort.log"; then
  echo "pass: capture ends by fault, $line"
else
  echo "FAIL: capture ends by fault, ${line:-no result line} (see $work/abort.log)"
  status=1
fi

vvp -n "$work/tb_abort.vvp" +bad_expect > "$work/bad_expect.log" 2>&1
line=$(result "$work/bad_expect.log")
if [ -n "$line" ] && grep -q '^FAIL' "$work/bad_expect.log"; then
  echo "pass: wrong expected cause fails as it must, $line"
else
  echo "FAIL: wrong expected cause did not fail (see $work/bad_expect.log)"
  status=1
fi

exit $status
