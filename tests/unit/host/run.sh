#!/bin/sh
# usage: run.sh [--build | --no-build] [seed] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${HOST_BUILD:-$root/build/unitbench/host}
host_port=${HOST_PORT_SV:-rtl/core/host/host_port.sv}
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

  verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module host_tb \
    -Mdir "$build/obj" -o host_tb \
    rtl/core/np_pkg.sv rtl/core/ecc_secded.sv rtl/tech/behav/tw_ram_sdp.sv \
    rtl/core/host/update_engine.sv "$host_port" \
    tests/unit/host/host_tb.sv > "$build/verilate.log" 2>&1 \
    || { tail -30 "$build/verilate.log"; exit 1; }
fi
[ $mode = build ] && exit 0

"$build/obj/host_tb" +seed="$seed" "$@"
