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

# workers that start together build once, one at a time, and a build whose
# sources are unchanged is kept, so no worker removes a binary another runs
sources="rtl/core/np_pkg.sv rtl/core/ecc_secded.sv rtl/tech/behav/tw_ram_sdp.sv
  rtl/core/host/update_engine.sv $host_port tests/unit/host/host_tb.sv"
if [ $mode != run ]; then
  exec 9>"$build/build.lock"
  flock 9
  stamp=$(cat $sources | sha256sum | cut -c1-16)
  if [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ] || [ ! -x "$build/obj/host_tb" ]; then
    rm -rf "$build/obj" "$build/stamp"
    verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module host_tb \
      -Mdir "$build/obj" -o host_tb $sources > "$build/verilate.log" 2>&1 \
      || { tail -30 "$build/verilate.log"; exit 1; }
    echo "$stamp" > "$build/stamp"
  fi
  flock -u 9
fi
[ $mode = build ] && exit 0

"$build/obj/host_tb" +seed="$seed" "$@"
