#!/bin/sh
# usage: run.sh [--build | --no-build] [seed] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${STATS_BUILD:-$root/build/unitbench/stats}
stats=${STATS_SV:-rtl/core/stats/stats.sv}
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

  verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module stats_tb \
    -Mdir "$build/obj" -o stats_tb \
    rtl/core/np_pkg.sv rtl/tech/behav/tw_ram_sdp.sv "$stats" \
    tests/unit/stats/stats_tb.sv > "$build/verilate.log" 2>&1 \
    || { tail -30 "$build/verilate.log"; exit 1; }
fi
[ $mode = build ] && exit 0

"$build/obj/stats_tb" +seed="$seed" "$@"
