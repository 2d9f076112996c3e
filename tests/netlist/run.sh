#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
BUILD=${BUILD:-$root/build}
work=$BUILD/netlist
mkdir -p "$work"
case $work in /*) ;; *) work=$(cd "$work" && pwd) ;; esac
cd "$root"

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# synthesis
cells=$(yosys-config --datdir)/ecp5
# the core files of the project list, in its order
rtl=$(grep -E '^rtl/(core|gen|lib|tech)/' rtl/files.f)
rm -f "$work/netlist.v"
start=$(date +%s)
yosys -q -l "$work/synth.log" -p "read_slang -v $cells/cells_bb.v --top bf_core $(echo $rtl);
  synth_ecp5 -nowidelut -top bf_core; tee -q -o $work/stat.txt stat; write_verilog -noattr $work/netlist.v" \
  > "$work/synth.out" 2>&1
status=$?
echo "synthesis: $(($(date +%s) - start)) s"
[ "$status" -eq 0 ] && [ -s "$work/netlist.v" ]
result $? "synthesis of bf_core (log $work/synth.log)"
[ "$status" -eq 0 ] || finish
grep -E '^ +[0-9]+ +[A-Z][A-Z0-9_]+$' "$work/stat.txt"

# Yosys has behaviour for every cell in common_sim.vh and ccu2c_sim.vh but
# only a stub for DP16KD, so cells_sim.v itself is not read. NO_INCLUDES
# leaves out the techmap wrappers of cells_ff.vh and cells_io.vh.
models="$cells/common_sim.vh $cells/ccu2c_sim.vh rtl/sim/ecp5/DP16KD.sv rtl/sim/ecp5/MULT18X18D.sv"

# simulation build, four-state so that an unknown output fails
start=$(date +%s)
rm -f "$work/netlist.vvp"
timeout 3600 iverilog -g2012 -DNO_INCLUDES -s tb_netlist -o "$work/netlist.vvp" $models rtl/core/bf_pkg.sv \
  "$work/netlist.v" tests/netlist/tb_netlist.sv > "$work/build.log" 2>&1
result $? "icarus build of the netlist (log $work/build.log)"
echo "simulation build: $(($(date +%s) - start)) s"

# case arguments of emission 0
case_arguments() {
  python3 -c '
import json, sys
folder = sys.argv[1]
case = json.load(open(folder + "/case.json"))
emission = case["emissions"][0]
print("+window=%d +number=%d +set_index=%d +buffer=%d +parity=%d +emission=%s/emission_0.hex +set=%s/set_%d.hex" % (
    case["window"], emission["number"], emission["set_index"], emission["buffer"], emission["parity"],
    folder, folder, emission["set_index"]))
' "$1"
}

# netlist against the model, a plane-wave case and the advance gain case with sources
for case_dir in tests/cases/core_short tests/cases/core_gain; do
  name=$(basename "$case_dir")
  arguments=$(case_arguments "$case_dir")
  result $? "case arguments from $case_dir/case.json"
  start=$(date +%s)
  timeout 3600 vvp -n "$work/netlist.vvp" $arguments +expected=$case_dir/expected_0.hex > "$work/sim_$name.log" 2>&1
  grep -E '^(FAIL|MISMATCH)' "$work/sim_$name.log" | head -n 8
  grep -qE '^[0-9]+ passed, 0 failed$' "$work/sim_$name.log"
  result $? "netlist matches $case_dir: $(grep -E '^[0-9]+ passed' "$work/sim_$name.log")"
  echo "simulation of $name: $(($(date +%s) - start)) s"
done

# a copy of the expected samples with one bit flipped in sample 100
case_dir=tests/cases/core_short
arguments=$(case_arguments "$case_dir")
python3 - "$case_dir/expected_0.hex" "$work/expected_wrong.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[100] = f"{int(lines[100], 16) ^ 0x10:016x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

# the same run on a wrong expected file must fail in the samples
timeout 3600 vvp -n "$work/netlist.vvp" $arguments +expected="$work/expected_wrong.hex" > "$work/sim_wrong.log" 2>&1
grep -qE '^FAIL [0-9]+ samples of out_samples' "$work/sim_wrong.log"
result $? "netlist run fails on a wrong expected file"

finish
