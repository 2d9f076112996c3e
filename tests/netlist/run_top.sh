#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
BUILD=${BUILD:-$root/build}
case $BUILD in /*) ;; *) BUILD=$root/$BUILD ;; esac
work=$BUILD/netlist-top
threads=${NETLIST_THREADS:-2}
mkdir -p "$work"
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

# netlist of the full-design synthesis
netlist=$BUILD/synth/bf_top_netlist.v
[ -s "$netlist" ]
result $? "netlist $netlist"
[ -s "$netlist" ] || finish
echo "netlist written $(date -r "$netlist" '+%F %T')"
[ -f "$BUILD/synth/stat.txt" ] && grep -E '^ +[0-9]+ +[A-Z$][A-Z0-9_$]+$' "$BUILD/synth/stat.txt"

# Generic cells come from the Yosys library of the installed version. The
# tristate port drivers stay Yosys internal cells ($_TBUF_), so that one
# module is taken from simcells.v.
datdir=$(yosys-config --datdir)
cells=$work/cells
rm -rf "$cells"
mkdir -p "$cells"
cp "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" "$cells/" &&
  sed -n '/^module \\\$_TBUF_ /,/^endmodule/p' "$datdir/simcells.v" > "$cells/tbuf.v" &&
  grep -q endmodule "$cells/tbuf.v"
result $? "cell models from $datdir"

# every cell type of the netlist needs a model
types=$(grep -oE '^  (\\\$_[A-Z_]+_|[A-Z][A-Z0-9_]*) ' "$netlist" | sort -u | tr -d ' \\')
missing=
for type in $types; do
  case $type in
    LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|'$_TBUF_') ;;
    *) [ -f "rtl/sim/ecp5/$type.sv" ] || missing="$missing $type" ;;
  esac
done
[ -n "$types" ] && [ -z "$missing" ]
result $? "a model for every cell type ($(echo $types | wc -w) types${missing:+, missing:$missing})"
[ "$failed" -eq 0 ] || finish

# two-state build
start=$(date +%s)
timeout 7200 verilator --binary --timing -O3 --threads "$threads" -j 4 --output-groups 0 --autoflush \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN --timescale 1ns/1ps -DNO_INCLUDES \
  --top-module tb_netlist_top -Mdir "$work/obj" -o tb_netlist_top \
  "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$cells/tbuf.v" rtl/sim/ecp5/*.sv "$netlist" \
  tests/top/bf_top_tb_pkg.sv tests/top/bf_tb_front_end.sv tests/top/bf_tb_back_end.sv \
  tests/top/bf_tb_usb_host.sv tests/top/bf_tb_hyperram.sv tests/netlist/tb_netlist_top.sv \
  > "$work/build.log" 2>&1
status=$?
echo "verilator build: $(($(date +%s) - start)) s"
result $status "verilator build of the netlist (log $work/build.log)"
if [ "$status" -ne 0 ]; then
  grep -m 5 -E '%Error' "$work/build.log"
  finish
fi

# The run and the run on a wrong sample go side by side. The wrong one must
# fail in the sample comparison of emission 0.
pattern='^(FAIL|ERROR|FATAL)|%(Error|Fatal)'
start=$(date +%s)
timeout 7200 "$work/obj/tb_netlist_top" +seed=1 > "$work/short.log" 2>&1 &
good=$!
timeout 7200 "$work/obj/tb_netlist_top" +seed=1 +wrong_sample > "$work/short_wrong.log" 2>&1 &
wrong=$!
wait $good
good_status=$?
echo "simulation: $(($(date +%s) - start)) s"
wait $wrong
wrong_status=$?

grep -E "$pattern" "$work/short.log" | head -n 8
grep -E '^netlist: trained at' "$work/short.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/short.log" | tail -n 1)
[ "$good_status" -eq 0 ] && echo "$line" | grep -qE '^[1-9][0-9]* passed, 0 failed$' &&
  ! grep -qE "$pattern" "$work/short.log" &&
  [ "$(grep -cE '^PASS link emission [0-2]: played on 4 beams' "$work/short.log")" -eq 3 ]
result $? "netlist short test, three emissions matched at the link: ${line:-no result line}"

[ "$wrong_status" -ne 124 ] && grep -qE '^FAIL link pair 0: frame 0 sample 3 is' "$work/short_wrong.log"
result $? "netlist short test fails on a wrong expected sample"

finish
