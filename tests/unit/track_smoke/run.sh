#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD:-$root/build}/rtl-track/smoke
full=0
[ "${1:-}" = --full ] && full=1
mkdir -p "$work"
cd "$root"
status=0

pass() { echo "pass: $1"; }
fail() { echo "FAIL: $1"; status=1; }

# committed cases against a fresh run of their generator
rm -rf "$work/cases"
if python3 tests/unit/track_smoke/gen_tracker_cases.py --output "$work/cases" > "$work/cases.log" 2>&1; then
  if diff -r -x README "$work/cases" tests/cases/track_smoke > "$work/cases.diff"; then
    pass "tracker cases equal their generator"
  else
    fail "tests/cases/track_smoke differs from gen_tracker_cases.py (see $work/cases.diff, make cases rewrites it)"
  fi
else
  fail "tracker cases not generated (see $work/cases.log)"
fi
python3 tests/unit/track_smoke/gen_tracker_cases.py --output "$work/bad_cases" --bad > /dev/null 2>&1 ||
  fail "bad tracker cases not generated"

# single tracker, both held-bit rules
tracker="rtl/tech/bf_clock_gate.sv rtl/core/bf_pkg.sv rtl/core/bf_tracker.sv tests/unit/track_smoke/tb_tracker.sv"
for rule in ZERO REPEAT; do
  define=
  [ $rule = REPEAT ] && define=-DHELD_REPEAT
  if iverilog -g2012 $define -s tb_tracker -o "$work/tracker_$rule.vvp" $tracker > "$work/tracker_$rule.build.log" 2>&1
  then
    vvp -n "$work/tracker_$rule.vvp" > "$work/tracker_$rule.log" 2>&1
    if grep -q '^PASS tb_tracker' "$work/tracker_$rule.log"; then pass "tb_tracker $rule"
    else fail "tb_tracker $rule (see $work/tracker_$rule.log)"; fi
    vvp -n "$work/tracker_$rule.vvp" +cases="$work/bad_cases" > "$work/tracker_${rule}_bad.log" 2>&1
    if grep -q '^FAIL tb_tracker' "$work/tracker_${rule}_bad.log"; then pass "tb_tracker $rule fails on a flipped output"
    else fail "tb_tracker $rule did not fail on a flipped output"; fi
  else
    fail "compile tb_tracker $rule (see $work/tracker_$rule.build.log)"
  fi
done

# wrappers, FPGA and ASIC variants
tech="rtl/tech/bf_clock_gate.sv rtl/tech/bf_clock_divider.sv rtl/tech/bf_sram_1024x18.sv tests/unit/track_smoke/tb_tech.sv"
for variant in fpga asic; do
  define=
  [ $variant = asic ] && define=-DBF_TECH_ASIC
  if iverilog -g2012 $define -s tb_tech -o "$work/tech_$variant.vvp" $tech > "$work/tech_$variant.build.log" 2>&1; then
    vvp -n "$work/tech_$variant.vvp" > "$work/tech_$variant.log" 2>&1
    if grep -q '^PASS tb_tech' "$work/tech_$variant.log"; then pass "tb_tech $variant"
    else fail "tb_tech $variant (see $work/tech_$variant.log)"; fi
    vvp -n "$work/tech_$variant.vvp" +bad > "$work/tech_${variant}_bad.log" 2>&1
    if grep -q '^FAIL tb_tech' "$work/tech_${variant}_bad.log"; then pass "tb_tech $variant fails on an early divided edge"
    else fail "tb_tech $variant did not fail on an early divided edge"; fi
  else
    fail "compile tb_tech $variant (see $work/tech_$variant.build.log)"
  fi
done

# track array on every core case
if [ $full = 1 ]; then
  for sim in "--sim verilator" "--sim verilator --asic" "--sim iverilog --asic"; do
    name=$(echo "array $sim" | tr -d '-' | tr ' ' '_')
    if python3 tests/unit/track_smoke/run_array.py $sim --build "$work/array" > "$work/$name.log" 2>&1; then
      pass "$(tail -n 1 "$work/$name.log")"
    else
      fail "track array $sim (see $work/$name.log)"
    fi
  done
  python3 tests/unit/track_smoke/run_array.py --sim verilator --build "$work/array" --bad core_short \
    > "$work/array_bad.log" 2>&1
  if grep -q '^FAIL core_short' "$work/array_bad.log"; then pass "track array fails on a flipped output"
  else fail "track array did not fail on a flipped output (see $work/array_bad.log)"; fi
fi

[ $status = 0 ] && echo "track_smoke: all passed" || echo "track_smoke: FAILED"
exit $status
