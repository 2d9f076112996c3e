#!/bin/sh
set -u

# --short keeps bf_backend to core_short in Icarus, for CI
short=0
if [ "${1:-}" = --short ]; then
  short=1
  shift
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=${1:-$root/tests/cases}
work=${2:-${BUILD:-$root/build}/rtl-back/smoke}
mkdir -p "$work"
cd "$root"
status=0

pass() { echo "pass: $1"; }
fail() { echo "FAIL: $1"; status=1; }

expect_pass() {
  check=$1; shift
  if "$@" > "$work/$check.log" 2>&1 && grep -q '^PASS' "$work/$check.log"; then pass "$check"
  else fail "$check (see $work/$check.log)"; fi
}

expect_fail() {
  check=$1; shift
  "$@" > "$work/$check.log" 2>&1
  if grep -q '^FAIL' "$work/$check.log"; then pass "$check fails as it must"
  else fail "$check did not fail on its corrupted input"; fi
}

core="rtl/core/bf_pkg.sv rtl/gen/bf_tables.sv rtl/tech/bf_clock_gate.sv rtl/tech/bf_clock_divider.sv
  rtl/core/bf_decimator.sv rtl/core/bf_comb.sv rtl/core/bf_apodizer.sv rtl/core/bf_comp_filter.sv
  rtl/core/bf_out_format.sv rtl/core/bf_backend.sv"
lib="rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/lib/bf_async_fifo.sv"
link="rtl/core/bf_pkg.sv $lib rtl/bridge/bf_link_tx.sv"

# library cells
iverilog -g2012 -o "$work/tb_lib.vvp" $lib tests/unit/back_smoke/tb_lib.sv || fail "compile tb_lib"
expect_pass lib vvp -n "$work/tb_lib.vvp"
expect_pass lib_slow_read vvp -n "$work/tb_lib.vvp" +slow_read
expect_fail lib_bad_order vvp -n "$work/tb_lib.vvp" +bad_order

# bf_backend, both technology variants and Verilator
iverilog -g2012 -o "$work/tb_backend.vvp" $core tests/unit/back_smoke/tb_backend.sv \
  || fail "compile tb_backend"
if [ $short = 0 ]; then
  iverilog -g2012 -DBF_TECH_ASIC -o "$work/tb_backend_asic.vvp" $core \
    tests/unit/back_smoke/tb_backend.sv || fail "compile tb_backend (ASIC)"
  verilator --binary --timing -Wno-fatal -Werror-USERFATAL -Wno-UNUSEDPARAM -j 8 --top-module tb_backend \
    -Mdir "$work/verilator_backend" -o tb_backend $core tests/unit/back_smoke/tb_backend.sv \
    > "$work/verilator_backend.log" 2>&1 || fail "verilate tb_backend"
fi

found=0
for folder in "$cases"/core_*; do
  [ -f "$folder/case.json" ] || continue
  name=$(basename "$folder")
  [ $short = 1 ] && [ "$name" != core_short ] && continue
  found=1
  repeats=2
  [ "$name" = core_short ] && repeats=9
  if python3 tests/unit/back_smoke/make_stimulus.py "$folder" "$work/$name" --repeats $repeats \
      > "$work/$name.make.log" 2>&1; then
    expect_pass "$name" vvp -n "$work/tb_backend.vvp" +dir="$work/$name"
    if [ $short = 0 ]; then
      expect_pass "${name}_asic" vvp -n "$work/tb_backend_asic.vvp" +dir="$work/$name"
      expect_pass "${name}_verilator" "$work/verilator_backend/tb_backend" +dir="$work/$name"
    fi
  else
    fail "$name stimulus (see $work/$name.make.log)"
  fi
done
[ $found = 1 ] || fail "no core_* case with stage files in $cases"

if [ -f "$cases/core_short/case.json" ]; then
  python3 tests/unit/back_smoke/make_stimulus.py "$cases/core_short" "$work/core_short_bad" \
    --repeats 2 --corrupt > /dev/null 2>&1
  expect_fail backend_corrupt vvp -n "$work/tb_backend.vvp" +dir="$work/core_short_bad"
fi

# bf_link_tx
python3 tests/unit/back_smoke/link_case.py write "$work/link" || fail "link stimulus"
iverilog -g2012 -o "$work/tb_link.vvp" $link tests/unit/back_smoke/tb_link_tx.sv \
  || fail "compile tb_link_tx"
if vvp -n "$work/tb_link.vvp" +dir="$work/link" > "$work/link_sim.log" 2>&1 \
    && grep -q '^DONE' "$work/link_sim.log" && ! grep -qi 'error' "$work/link_sim.log"; then
  expect_pass link python3 tests/unit/back_smoke/link_case.py check "$work/link"
  expect_fail link_corrupt python3 tests/unit/back_smoke/link_case.py check "$work/link" --corrupt
else
  fail "link simulation (see $work/link_sim.log)"
fi

[ $status = 0 ] && echo "back_smoke: all passed" || echo "back_smoke: FAILED"
exit $status
