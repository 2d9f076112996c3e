#!/bin/sh
# bf_trace with its HyperRAM grant held off until the record FIFO is full.
# The run with the grant open from the start must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-${BUILD:-$root/build}/rtl-host/trace_fifo}
mkdir -p "$work"
cd "$root"
status=0

sources="rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/host/bf_host_fifo.sv rtl/host/bf_trace.sv
  tests/unit/trace_fifo/tb_trace_fifo.sv"

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$work/tb_trace_fifo.vvp" $sources > "$work/build.log" 2>&1; then
  echo "FAIL: build (see $work/build.log)"
  exit 1
fi

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

vvp -n "$work/tb_trace_fifo.vvp" > "$work/full.log" 2>&1
line=$(result "$work/full.log")
if [ -n "$line" ] && [ "${line#* passed, }" = "0 failed" ] && ! grep -q '^FAIL' "$work/full.log"; then
  echo "pass: trace FIFO full, $line"
else
  echo "FAIL: trace FIFO full, ${line:-no result line} (see $work/full.log)"
  status=1
fi

vvp -n "$work/tb_trace_fifo.vvp" +open_grant > "$work/open_grant.log" 2>&1
line=$(result "$work/open_grant.log")
if [ -n "$line" ] && grep -q '^FAIL' "$work/open_grant.log"; then
  echo "pass: grant open from the start fails as it must, $line"
else
  echo "FAIL: grant open from the start did not fail (see $work/open_grant.log)"
  status=1
fi

exit $status
