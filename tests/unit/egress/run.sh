#!/bin/sh
# usage: run.sh [--build | --no-build] [seed] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unitbench/egress
mode=all
case "$1" in
  --build) mode=build; shift ;;
  --no-build) mode=run; shift ;;
esac
seed=${1:-1}
[ $# -gt 0 ] && shift
mkdir -p "$build"
cd "$root"

if [ $mode != run ]; then
  rm -rf "$build/obj"

  verilator --binary --timing -O2 -j 3 --output-split 0 -Wno-fatal -Wno-lint -Wno-style --top-module egress_tb \
    -Mdir "$build/obj" -o egress_tb \
    rtl/core/np_pkg.sv rtl/core/egress/dispatch_pkg.sv rtl/tech/behav/tw_ram_sdp.sv \
    rtl/core/egress/sa_fifo.sv rtl/core/egress/reorder.sv rtl/core/egress/fstore.sv \
    rtl/core/egress/dispatch.sv rtl/core/egress/egress.sv rtl/core/egress/egress_rewrite.sv \
    tests/unit/egress/egress_tb.sv > "$build/verilate.log" 2>&1 \
    || { tail -30 "$build/verilate.log"; exit 1; }
fi
[ $mode = build ] && exit 0

"$build/obj/egress_tb" +seed="$seed" "$@"
