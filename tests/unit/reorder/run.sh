#!/bin/sh
# usage: run.sh NAME HOLD_SLOTS RETURN_CELLS [REORDER_SOURCE]
# builds build/unitbench/reorder/NAME/obj/reorder_tb
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unitbench/reorder/$1
mkdir -p "$build"
cd "$root"
rm -rf "$build/obj"
source=${4:-rtl/core/egress/reorder.sv}
verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module reorder_tb \
  -GHOLD_SLOTS="$2" -GRETURN_CELLS="$3" -Mdir "$build/obj" -o reorder_tb \
  rtl/core/np_pkg.sv rtl/core/egress/dispatch_pkg.sv rtl/tech/behav/tw_ram_sdp.sv \
  rtl/core/egress/sa_fifo.sv "$source" \
  tests/unit/reorder/reorder_tb.sv > "$build/verilate.log" 2>&1 \
  || { tail -30 "$build/verilate.log"; exit 1; }
