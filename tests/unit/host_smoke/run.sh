#!/bin/sh
# Host smoke tests: lint and read_slang of rtl/host, then bf_host in Icarus
# with the USB host and HyperRAM models of this folder. The testbench also
# runs with a corrupted HyperRAM word, with the wrong outcome expected for a
# withdrawn host write, and with the withdrawal forced off, and must fail on each.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-${BUILD:-$root/build}/rtl-host/smoke}
mkdir -p "$work"
cd "$root"
status=0

pass() { echo "pass: $1"; }
fail() { echo "FAIL: $1"; status=1; }

lib="rtl/core/bf_pkg.sv rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/lib/bf_async_fifo.sv"
host="rtl/host/bf_host_fifo.sv rtl/host/bf_regs.sv rtl/host/bf_reg_bridge.sv rtl/host/bf_usb_port.sv
  rtl/host/bf_hram_ctrl.sv rtl/host/bf_hram_arbiter.sv rtl/host/bf_hram_host.sv rtl/host/bf_fetch.sv
  rtl/host/bf_trace.sv rtl/host/bf_host.sv"
host=$(echo $host)
shells=tests/unit/host_smoke/ecp5_cells_bb.sv
models="rtl/sim/ecp5/DELAYF.sv rtl/sim/ecp5/DELAYG.sv rtl/sim/ecp5/ODDRX1F.sv tests/unit/host_smoke/hram_model.sv"

# lint
if verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM --top-module bf_host $lib $shells $host \
    > "$work/lint.log" 2>&1; then pass "verilator lint"
else fail "verilator lint (see $work/lint.log)"; fi

if yosys -q -p "read_slang $lib $shells $host --top bf_host --blackboxed-module DELAYF --blackboxed-module ODDRX1F" \
    > "$work/read_slang.log" 2>&1; then pass "yosys read_slang"
else fail "yosys read_slang (see $work/read_slang.log)"; fi

# smoke test
if iverilog -g2012 -o "$work/tb_host.vvp" -s tb_host $lib $models $host tests/unit/host_smoke/tb_host.sv \
    > "$work/compile.log" 2>&1; then
  vvp -n "$work/tb_host.vvp" > "$work/tb_host.log" 2>&1
  if grep -q '^PASS' "$work/tb_host.log"; then pass "tb_host"
  else fail "tb_host (see $work/tb_host.log)"; fi

  # a run on a wrong expectation says nothing once tb_host fails, and a fault that stalls the bench
  # would wait out its 20 ms time-out in every run
  if grep -q '^PASS' "$work/tb_host.log"; then
    vvp -n "$work/tb_host.vvp" +bad_memory > "$work/tb_host_bad.log" 2>&1
    if grep -q '^FAIL' "$work/tb_host_bad.log"; then pass "tb_host fails on a corrupted HyperRAM word as it must"
    else fail "tb_host did not fail on a corrupted HyperRAM word"; fi

    # the withdrawn write, against the outcome of a write that went ahead of the fetch
    vvp -n "$work/tb_host.vvp" +expect_write_ahead > "$work/tb_host_write_ahead.log" 2>&1
    if grep -q '^FAIL' "$work/tb_host_write_ahead.log" \
        && grep -q 'withdrawn write: 32 words of bank 1 differ' "$work/tb_host_write_ahead.log"; then
      pass "tb_host fails when it expects the waiting write ahead of the fetch, as it must"
    else fail "tb_host did not fail when it expected the waiting write ahead of the fetch"; fi

    vvp -n "$work/tb_host.vvp" +no_withdraw > "$work/tb_host_no_withdraw.log" 2>&1
    if grep -q '^FAIL' "$work/tb_host_no_withdraw.log" \
        && grep -q 'granted while set 7 is fetched' "$work/tb_host_no_withdraw.log"; then
      pass "tb_host fails with the withdrawal forced off, as it must"
    else fail "tb_host did not fail with the withdrawal forced off"; fi
  else
    fail "runs on a wrong expectation not run, because tb_host failed"
  fi
else
  fail "compile tb_host (see $work/compile.log)"
fi

[ $status = 0 ] && echo "host_smoke: all passed" || echo "host_smoke: FAILED"
exit $status
