#!/usr/bin/env bash
# usage: tests/top/run.sh <test|group|all> [...]
# Groups are those of the lists in tests/top (bfm, top, ci, full and others).
# "all" runs every test except the full-length one. Each bench is built
# first, then up to TOP_JOBS tests run at once (half the processors by
# default), and their results are printed in list order.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
BUILD=${BUILD:-$root/build}
case $BUILD in /*) ;; *) BUILD=$root/$BUILD ;; esac
work=$BUILD/verif-top

# COVERAGE=1 builds with line coverage into its own folder, because the build
# cache does not look at the options
coverage=${COVERAGE:-0}
coverage_flags=
if [ "$coverage" = 1 ]; then
  work=$BUILD/verif-top-coverage
  coverage_flags=--coverage-line
  mkdir -p "$work/coverage"
fi
mkdir -p "$work"
jobs=$(nproc 2>/dev/null || echo 4)
parallel=${TOP_JOBS:-$((jobs / 2))}
[ "$parallel" -ge 1 ] 2>/dev/null || parallel=1
lists=$(ls tests/top/*.list)
total_passed=0
total_failed=0
failed_builds=

note() { printf '%s\n' "$*"; }

if [ $# -eq 0 ]; then
  note "usage: $0 <test|group|all> ..."
  exit 2
fi

# rtl file lists
oddr=rtl/sim/ecp5/ODDRX1F.sv
[ -f "$oddr" ] || oddr=tests/unit/host_smoke/ODDRX1F.sv
cells=$(ls rtl/sim/ecp5/*.sv | grep -v ODDRX1F.sv | tr '\n' ' ')
cells="$cells $oddr"
lib="rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/lib/bf_async_fifo.sv"
host="rtl/host/bf_host_fifo.sv rtl/host/bf_regs.sv rtl/host/bf_reg_bridge.sv rtl/host/bf_usb_port.sv
  rtl/host/bf_hram_ctrl.sv rtl/host/bf_hram_arbiter.sv rtl/host/bf_hram_host.sv rtl/host/bf_fetch.sv
  rtl/host/bf_trace.sv rtl/host/bf_host.sv"
bench="tests/top/bf_top_tb_pkg.sv"
bfm="tests/top/bf_tb_front_end.sv tests/top/bf_tb_back_end.sv tests/top/bf_tb_usb_host.sv tests/top/bf_tb_hyperram.sv"

# rtl/files.f gives the order that the packages need
top_files() {
  if [ -f rtl/files.f ]; then
    grep -v '^#' rtl/files.f | tr '\n' ' '
  else
    echo "rtl/core/bf_pkg.sv rtl/bridge/bf_bridge_pkg.sv rtl/gen/bf_tables.sv"
    ls rtl/lib/*.sv rtl/tech/*.sv rtl/core/*.sv rtl/bridge/*.sv rtl/host/*.sv rtl/top/*.sv 2>/dev/null \
      | grep -v -e rtl/core/bf_pkg.sv -e rtl/bridge/bf_bridge_pkg.sv
  fi
  echo "$cells"
}

bench_top() {
  case $1 in
    hyperram) echo tb_hyperram_check ;;
    host) echo tb_host_check ;;
    link) echo tb_link_check ;;
    front) echo tb_front_end_check ;;
    top) echo tb_top ;;
  esac
}

bench_files() {
  case $1 in
    hyperram) echo "$bench tests/top/bf_tb_hyperram.sv tests/top/tb_hyperram_check.sv rtl/lib/bf_sync.sv
      rtl/host/bf_hram_ctrl.sv rtl/sim/ecp5/DELAYF.sv $oddr" ;;
    host) echo "rtl/core/bf_pkg.sv $lib $host rtl/sim/ecp5/DELAYF.sv rtl/sim/ecp5/DELAYG.sv $oddr $bench tests/top/bf_tb_hyperram.sv
      tests/top/bf_tb_usb_host.sv tests/top/tb_host_check.sv" ;;
    link) echo "$bench tests/top/bf_tb_back_end.sv tests/top/tb_link_check.sv" ;;
    front) echo "$bench tests/top/bf_tb_front_end.sv tests/top/tb_front_end_check.sv" ;;
    top) echo "$(top_files) $bench $bfm tests/top/tb_top.sv" ;;
  esac
}

# build once per bench and simulator; a failed build fails every test on it
build() {
  bench_name=$1 simulator=$2
  target=$work/$bench_name.$simulator
  # shellcheck disable=SC2046
  if [ -f "$target.ok" ] && [ -z "$(find $(bench_files "$bench_name") tests/top/*.svh -newer "$target.ok" 2>/dev/null)" ]; then
    return 0
  fi
  case " $failed_builds " in *" $target "*) return 1 ;; esac
  rm -f "$target.ok"
  if [ "$bench_name" = top ] && [ ! -f rtl/top/bf_top.sv ]; then
    note "  rtl/top/bf_top.sv does not exist"
    failed_builds="$failed_builds $target"
    return 1
  fi
  top=$(bench_top "$bench_name")

  # an unconnected port of an rtl instance fails the top-level build
  if [ "$bench_name" = top ]; then
    # shellcheck disable=SC2046
    verilator --lint-only --timing -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Wwarn-PINMISSING --top-module bf_top \
      $(top_files) > "$target.pins.log" 2>&1
    if grep -q PINMISSING "$target.pins.log"; then
      note "  bf_top: instances with unconnected ports, see $target.pins.log"
      grep -A1 PINMISSING "$target.pins.log" | grep -o "rtl/[^ ]*: Instance has missing pin: '[^']*'" | sed 's/^/  /'
      failed_builds="$failed_builds $target"
      return 1
    fi
  fi

  # shellcheck disable=SC2046
  if [ "$simulator" = verilator ]; then
    # The test sequencer (the initial block that reads +test, with every test
    # task inlined into it) is one function of a few hundred thousand lines,
    # which gcc takes ten minutes or more to optimize. Its file is compiled
    # without optimization, and without the precompiled header, whose options
    # must match. The rest is compiled as usual.
    rm -f "$target.obj/"*.cpp
    verilator --cc --exe --main --timing -O3 -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
      $coverage_flags -Itests/top --top-module "$top" -Mdir "$target.obj" -o "$top" $(bench_files "$bench_name") \
      > "$target.build.log" 2>&1 \
      && grep -l 'test=%s' "$target.obj/"*.cpp 2>/dev/null \
        | grep -v __Slow | sed "s|.*/\\(.*\\)\\.cpp$|\\1.o: OPT_FAST = -O0\\n\\1.o: VK_PCH_I_FAST = -include V${top}__pch.h|" \
        > "$target.obj/sequencer.mk" \
      && make -C "$target.obj" -f "V$top.mk" -f sequencer.mk -j "$jobs" "$top" >> "$target.build.log" 2>&1
  else
    iverilog -g2012 -I tests/top -s "$top" -o "$target.vvp" $(bench_files "$bench_name") > "$target.build.log" 2>&1
  fi
  status=$?
  if [ $status -ne 0 ]; then
    note "  $bench_name: $simulator build failed, see $target.build.log"
    grep -m 5 -E 'rror' "$target.build.log" | sed 's/^/  /'
    failed_builds="$failed_builds $target"
    return 1
  fi
  touch "$target.ok"
}

# inputs made at run time, made again when the model, a generator or a
# committed case that they come from is newer
made_after() {
  output=$1
  shift
  [ -f "$output" ] && [ -z "$(find model tests/top -name '*.py' -newer "$output" 2>/dev/null)" ] \
    && { [ $# -eq 0 ] || [ -z "$(find "$@" -newer "$output" 2>/dev/null)" ]; }
}

prepare() {
  case $1 in
    link)
      made_after "$work/link_bad.hex" tests/cases/core_back_to_back && return 0
      python3 tests/top/make_link_stream.py tests/cases/core_back_to_back "$work/link.hex" > "$work/link.gen.log" 2>&1 \
        && python3 tests/top/make_link_stream.py tests/cases/core_back_to_back "$work/link_bad.hex" \
             --corrupt-slot 40 >> "$work/link.gen.log" 2>&1
      ;;
    top)
      made_after "$work/short_window/expected_0.hex" tests/cases/core_short && return 0
      python3 tests/top/make_steering.py "$work/steering" > "$work/steering.gen.log" 2>&1 \
        && python3 tests/top/make_short_window.py tests/cases/core_short "$work/short_window" >> "$work/steering.gen.log" 2>&1
      ;;
    full)
      made_after "$work/full/core_full/case.json" && return 0
      python3 -m model.gen_cases --output "$work/full/committed" --full "$work/full" > "$work/full.gen.log" 2>&1
      ;;
    full_rate)
      made_after "$work/full/full_rate/case.json" && return 0
      python3 tests/top/make_full_rate.py "$work/full/full_rate" > "$work/full_rate.gen.log" 2>&1
      ;;
    sources)
      made_after "$work/sources/window_min/case.json" && return 0
      python3 tests/top/make_sources.py "$work/sources" > "$work/sources.gen.log" 2>&1
      ;;
  esac
}

# the simulator's command line for one test
command_for() {
  bench_name=$1 simulator=$2
  shift 2
  extra=
  stream=$work/link.hex
  for argument in "$@"; do
    case $argument in
      +stream=bad) stream=$work/link_bad.hex ;;
      *) extra="$extra $argument" ;;
    esac
  done
  case $bench_name in
    link)
      extra="+stream=$stream $extra +case=tests/cases/core_back_to_back +words=$(wc -l < "$stream")"
      extra="$extra +window=128 +first_set=7 +second_set=300"
      ;;
    front) extra="$extra +case=tests/cases/core_short" ;;
    top)
      extra="$extra +cases=tests/cases +full_cases=$work/full +steering=$work/steering +short_window=$work/short_window"
      extra="$extra +sources=$work/sources"
      ;;
  esac
  if [ "$simulator" = verilator ]; then
    echo "$work/$bench_name.verilator.obj/$(bench_top "$bench_name") $extra"
  else
    echo "vvp -n $work/$bench_name.icarus.vvp $extra"
  fi
}

# a run passes only with its result line, no failure and no error message
failure_pattern='^(FAIL|ERROR|FATAL)|%(Error|Fatal)|^VVP ERROR'

# inputs of the selected tests
declare -A prepared built

# inputs that a test needs beyond those of its bench
test_inputs() {
  case $1 in
    full) echo full ;;
    full_rate*) echo full_rate ;;
    focus_*|models*|window_min*|bank_reuse*) echo sources ;;
  esac
}

make_inputs() {
  test_name=$1 test_bench=$2
  for input in "$test_bench" $(test_inputs "$test_name"); do
    if [ -z "${prepared[$input]:-}" ]; then
      if prepare "$input"; then prepared[$input]=ok; else prepared[$input]=failed; fi
    fi
  done
}

# every bench that the selected tests need, all at once
build_all() {
  for key in "$@"; do
    (build "${key%.*}" "${key#*.}" > "$work/$key.notes" 2>&1) &
  done
  wait
  for key in "$@"; do
    cat "$work/$key.notes"
    if [ -f "$work/$key.ok" ]; then built[$key]=ok; else built[$key]=failed; fi
  done
}

# one test; its lines go to standard output and its result to the file $1
run_test() {
  result_file=$1 test_name=$2 test_bench=$3 test_simulator=$4 expect=$5
  shift 6
  log=$work/$test_name.log
  limit=900
  [ "$test_bench" = top ] && limit=3600
  case $test_name in full|full_rate*|trace_full*) limit=14400 ;; esac
  for input in "$test_bench" $(test_inputs "$test_name"); do
    if [ "${prepared[$input]:-}" != ok ]; then
      note "FAIL $test_name: inputs not made, see $work"
      echo fail > "$result_file"
      return
    fi
  done
  if [ "${built[$test_bench.$test_simulator]:-}" != ok ]; then
    note "FAIL $test_name: not built"
    echo fail > "$result_file"
    return
  fi
  coverage_file=
  if [ "$coverage" = 1 ] && [ "$test_simulator" = verilator ]; then
    rm -f "$work/coverage/$test_name.dat"
    coverage_file=+verilator+coverage+file+$work/coverage/$test_name.dat
  fi
  start=$(date +%s)
  # shellcheck disable=SC2046
  timeout "$limit" $(command_for "$test_bench" "$test_simulator" "$@") $coverage_file < /dev/null > "$log" 2>&1
  status=$?
  elapsed=$(($(date +%s) - start))
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  failures=$(grep -cE "$failure_pattern" "$log")
  if [ -n "$line" ] && [ "$failures" -eq 0 ] && [ "$status" -eq 0 ] && [ "${line%% passed*}" -gt 0 ]; then
    result=pass
  else
    result=fail
  fi
  [ "$status" -eq 124 ] && note "  $test_name: timed out after $limit s"
  if [ "$expect" = pass ] && [ $result = pass ]; then
    note "PASS $test_name: $line (${elapsed} s)"
    echo pass > "$result_file"
  elif [ "$expect" = fail ] && [ $result = fail ] && [ "$status" -ne 124 ] && [ -n "$line" ]; then
    note "PASS $test_name: fails on its bad input as it must, $line (${elapsed} s)"
    echo pass > "$result_file"
  else
    if [ "$expect" = fail ]; then
      note "FAIL $test_name: did not fail on its bad input (${elapsed} s), see $log"
    else
      note "FAIL $test_name: ${line:-no result line} (${elapsed} s), see $log"
      grep -E "$failure_pattern" "$log" | head -n 8 | sed 's/^/  /'
    fi
    echo fail > "$result_file"
  fi
}

selected() {
  name=$1 groups=$2
  for wanted in $targets; do
    [ "$wanted" = "$name" ] && return 0
    [ "$wanted" = all ] && [ "$name" != full ] && return 0
    case ",$groups," in *",$wanted,"*) return 0 ;; esac
  done
  return 1
}

targets="$*"
found=0
results=$(mktemp -d "$work/results.XXXXXX")
# shellcheck disable=SC2086
cat $lists > "$results/tests.all"
rows=()
while read -r name bench_name simulator expect groups arguments; do
  case $name in ''|\#*) continue ;; esac
  selected "$name" "$groups" || continue
  found=1
  rows+=("$name $bench_name $simulator $expect $groups $arguments")
  make_inputs "$name" "$bench_name"
  if [ "${prepared[$bench_name]}" = ok ]; then
    case " ${benches:-} " in *" $bench_name.$simulator "*) ;; *) benches="${benches:-} $bench_name.$simulator" ;; esac
  fi
done < "$results/tests.all"
# shellcheck disable=SC2086
build_all ${benches:-}

# Results wait until every test above them in the list has been printed, so
# the output does not depend on which test ends first.
printed=0

print_ready() {
  while [ $printed -lt ${#rows[@]} ] && [ -f "$results/$printed.done" ]; do
    cat "$results/$printed.out"
    if [ "$(cat "$results/$printed.result" 2>/dev/null)" = pass ]; then
      total_passed=$((total_passed + 1))
    else
      total_failed=$((total_failed + 1))
    fi
    printed=$((printed + 1))
  done
}

finished() { find "$results" -name '*.done' | wc -l; }

for index in "${!rows[@]}"; do
  while [ $((index - $(finished))) -ge "$parallel" ]; do
    sleep 1
    print_ready
  done
  # shellcheck disable=SC2086
  (
    run_test "$results/$index.result" ${rows[$index]}
    touch "$results/$index.done"
  ) > "$results/$index.out" 2>&1 < /dev/null &
  print_ready
done
while [ $printed -lt ${#rows[@]} ]; do
  sleep 1
  print_ready
done
wait
rm -rf "$results"

if [ $found -eq 0 ]; then
  note "no test or group named $targets in $lists"
  total_failed=$((total_failed + 1))
fi
note "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
