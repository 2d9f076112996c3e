#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${ECP5PRIM_BUILD:-$repo/build/ecp5prim}
mkdir -p "$out"
models=("$repo"/rtl/sim/ecp5/*.sv)
runs_passed=0
runs_failed=0

# a log passes only with a final summary line and no failed check
verdict() {
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  [ -n "$summary" ] || { echo "no summary line"; return 1; }
  echo "$summary"
  [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
}

record() {
  local label=$1 log=$2 result
  if result=$(verdict "$log"); then
    runs_passed=$((runs_passed + 1))
    echo "pass  $label: $result"
  else
    runs_failed=$((runs_failed + 1))
    echo "FAIL  $label: $result (log $log)"
  fi
}

# the verdict must reject a failed check and a missing summary
printf '3 passed, 1 failed\n' > "$out/verdict_failed.log"
printf 'simulation stopped\n' > "$out/verdict_missing.log"
if verdict "$out/verdict_failed.log" > /dev/null || verdict "$out/verdict_missing.log" > /dev/null; then
  echo "FAIL  verdict accepts a bad log"
  runs_failed=$((runs_failed + 1))
fi

for bench in "$here"/tb_*.sv; do
  name=$(basename "$bench" .sv)

  log="$out/$name.icarus.log"
  if iverilog -g2012 -s "$name" -o "$out/$name.vvp" "$bench" "${models[@]}" > "$log" 2>&1; then
    timeout 600 vvp -n "$out/$name.vvp" >> "$log" 2>&1
  fi
  record "$name icarus" "$log"

  log="$out/$name.verilator.log"
  rm -rf "$out/$name.obj"
  if timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$out/$name.obj" -o sim "$bench" "${models[@]}" > "$log" 2>&1; then
    timeout 600 "$out/$name.obj/sim" >> "$log" 2>&1
  fi
  record "$name verilator" "$log"
done

# these benches must fail on a wrong expectation
for name in tb_DP16KD tb_MULT18X18D tb_ODDRX1F tb_DELAYG tb_DELAYF tb_IDDRX2F_window; do
  log="$out/$name.wrong.log"
  timeout 600 vvp -n "$out/$name.vvp" +wrong_expectation > "$log" 2>&1
  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
    runs_passed=$((runs_passed + 1))
    echo "pass  $name fails on a wrong expectation"
  else
    runs_failed=$((runs_failed + 1))
    echo "FAIL  $name passes on a wrong expectation (log $log)"
  fi
done

# settings given on the command line reach the models
for run in "tb_DELAYF +delayf_tap_ps=27.5" "tb_IDDRX2F_window +failing_width=1.5 +failing_jitter=0.01"; do
  name=${run%% *}
  log="$out/$name.plusargs.log"
  timeout 600 vvp -n "$out/$name.vvp" ${run#* } > "$log" 2>&1
  record "$name with ${run#* }" "$log"
done

# the models must stop on a configuration that they do not model
for setting in DP16KD_UNSUPPORTED MULT18X18D_UNSUPPORTED MULT18X18D_OPEN_CE; do
  cell=${setting%%_*}
  log="$out/tb_$cell.$setting.log"
  if iverilog -g2012 -s "tb_$cell" -D"$setting" -o "$out/tb_$cell.$setting.vvp" "$here/tb_$cell.sv" "${models[@]}" > "$log" 2>&1; then
    timeout 600 vvp -n "$out/tb_$cell.$setting.vvp" >> "$log" 2>&1
  fi
  if grep -q "^FATAL: .*$cell model: " "$log" && ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    runs_passed=$((runs_passed + 1))
    echo "pass  $cell model stops on $setting"
  else
    runs_failed=$((runs_failed + 1))
    echo "FAIL  $cell model runs on $setting (log $log)"
  fi
done

log="$out/pinplan_check.log"
"$here/pinplan_check.sh" > "$log" 2>&1
record "pinplan_check" "$log"

echo "$runs_passed passed, $runs_failed failed"
[ "$runs_failed" -eq 0 ]
