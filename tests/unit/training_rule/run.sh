#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/training-rule
mkdir -p "$out"
status=0

rtl="rtl/lib/bf_sync.sv rtl/bridge/bf_bridge_pkg.sv rtl/bridge/bf_training.sv"
flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_training_rule"

# name, package file
build() {
  verilator $flags -Mdir "$out/$1" -o tb $(echo "$rtl" | sed "s#rtl/bridge/bf_bridge_pkg.sv#$2#") \
    tests/unit/training_rule/tb_training_rule.sv > "$out/$1.build.log" 2>&1 ||
    { echo "FAIL $1: does not build, see $out/$1.build.log"; status=1; }
}

# name, seed: 0 when every stream matches the model
run() {
  PYTHONPATH=. python3 tests/unit/training_rule/rule_cases.py write --seed "$2" --maps "$out/maps_$2.hex" &&
    timeout 600 "$out/$1/tb" +maps="$out/maps_$2.hex" +results="$out/$1_$2.txt" > "$out/$1_$2.log" 2>&1 &&
    grep -q "^done" "$out/$1_$2.log" &&
    PYTHONPATH=. python3 tests/unit/training_rule/rule_cases.py check --seed "$2" --maps "$out/maps_$2.hex" \
      --results "$out/$1_$2.txt" >> "$out/$1_$2.log"
}

# a copy of the package whose lane cap is one tap short must be caught
sed 's/EYE_TAPS_MIN_LANE = 105;/EYE_TAPS_MIN_LANE = 104;/' rtl/bridge/bf_bridge_pkg.sv > "$out/bf_bridge_pkg_short_cap.sv"
if cmp -s rtl/bridge/bf_bridge_pkg.sv "$out/bf_bridge_pkg_short_cap.sv"; then
  echo "FAIL short_cap: EYE_TAPS_MIN_LANE = 105 not found in the package"
  status=1
fi

build rule rtl/bridge/bf_bridge_pkg.sv
build short_cap "$out/bf_bridge_pkg_short_cap.sv"

for seed in 1 2 3; do
  if run rule $seed; then echo "ok   $(tail -1 "$out/rule_$seed.log")"
  else echo "FAIL seed $seed, see $out/rule_$seed.log"; status=1; fi
done

if run short_cap 1; then echo "FAIL short_cap: the short cap was not caught, see $out/short_cap_1.log"; status=1
elif grep -q "differ from the model" "$out/short_cap_1.log"; then echo "ok   short_cap fails as it must: $(tail -1 "$out/short_cap_1.log")"
else echo "FAIL short_cap did not reach the check, see $out/short_cap_1.log"; status=1; fi

exit $status
