#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
passed=0
failed=0

expect() {
  local want=$1 name=$2 output
  shift 2
  if output=$("$@" 2>&1); then got=0; else got=1; fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    printf '%s\n' "$output" | tail -n 20
  fi
}

# constraints check on the committed files and on bad inputs
expect 0 constraints-good python3 tools/check_constraints.py
expect 1 constraints-missing-pin python3 tools/check_constraints.py --lpf tests/cases/tools/missing_pin.lpf
expect 1 constraints-wrong-standard python3 tools/check_constraints.py --lpf tests/cases/tools/wrong_standard.lpf
expect 1 constraints-slow-clock python3 tools/check_constraints.py --lpf tests/cases/tools/slow_clock.lpf
expect 1 constraints-slow-core python3 tools/check_constraints.py --lpf tests/cases/tools/slow_core.lpf
expect 1 constraints-unparsed python3 tools/check_constraints.py --lpf tests/cases/tools/unparsed.lpf
expect 1 constraints-missing-file python3 tools/check_constraints.py --lpf tests/cases/tools/absent.lpf

# planted-bug table: an empty table is a failure
expect 1 mutants-empty-table python3 tools/mutate.py --table tests/cases/tools/empty_table.csv run --work /tmp/mutants-empty

# planted-bug rows are found by their text: a moved line keeps its row, a gone or copied line fails
expect 0 mutants-moved-line python3 tests/unit/tools/mutate_cases.py moved
expect 0 mutants-gone-line python3 tests/unit/tools/mutate_cases.py gone
expect 0 mutants-copied-line python3 tests/unit/tools/mutate_cases.py copied

# planted-bug draws from the bridge and host folders, the draw log, and the verdict of each row
expect 0 mutants-draw-under python3 tests/unit/tools/mutate_cases.py draw_under
expect 0 mutants-draw-exclude python3 tests/unit/tools/mutate_cases.py draw_exclude
expect 0 mutants-draw-uncommitted python3 tests/unit/tools/mutate_cases.py draw_uncommitted
expect 0 mutants-draw-numbers python3 tests/unit/tools/mutate_cases.py draw_numbers
expect 0 mutants-verdicts python3 tests/unit/tools/mutate_cases.py verdicts
expect 0 mutants-mapping python3 tests/unit/tools/mutate_cases.py mapping

# coverage table on made-up runs, and its failure on a failed test, a missing .dat
# and a file without data
expect 0 coverage-good python3 tests/unit/tools/coverage_cases.py good
expect 0 coverage-partial python3 tests/unit/tools/coverage_cases.py partial
expect 0 coverage-failing-test python3 tests/unit/tools/coverage_cases.py failing_test
expect 0 coverage-missing-dat python3 tests/unit/tools/coverage_cases.py missing_dat
expect 0 coverage-no-data python3 tests/unit/tools/coverage_cases.py no_data

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
