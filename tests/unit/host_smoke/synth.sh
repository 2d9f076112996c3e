#!/bin/sh
# Out-of-context synthesis of bf_host for its LUT, flip-flop and block RAM figures.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/rtl-host/synth}
mkdir -p "$work"
cd "$root"

lib="rtl/core/bf_pkg.sv rtl/lib/bf_sync.sv rtl/lib/bf_reset_sync.sv rtl/lib/bf_async_fifo.sv"
host="rtl/host/bf_host_fifo.sv rtl/host/bf_regs.sv rtl/host/bf_reg_bridge.sv rtl/host/bf_usb_port.sv
  rtl/host/bf_hram_ctrl.sv rtl/host/bf_hram_arbiter.sv rtl/host/bf_hram_host.sv rtl/host/bf_fetch.sv
  rtl/host/bf_trace.sv rtl/host/bf_host.sv"
host=$(echo $host)

yosys -l "$work/yosys.log" -p "
  read_slang $lib tests/unit/host_smoke/ecp5_cells_bb.sv $host --top bf_host --blackboxed-module DELAYF --blackboxed-module DELAYG --blackboxed-module ODDRX1F
  synth_ecp5 -nowidelut -top bf_host
  tee -o $work/stat.txt stat
" > /dev/null

grep -E 'LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|ODDRX1F|DELAYF' "$work/stat.txt"
