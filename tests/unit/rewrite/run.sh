#!/bin/sh
# usage: run.sh [--build | --no-build] [seed] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/rewrite
build=$root/build/unitbench/rewrite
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
  verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module rewrite_tb \
    -Mdir "$build/obj" -o rewrite_tb \
    rtl/core/np_pkg.sv rtl/core/egress/egress_rewrite.sv tests/unit/rewrite/rewrite_tb.sv \
    > "$build/verilate.log" 2>&1 || { tail -30 "$build/verilate.log"; exit 1; }
fi
[ $mode = build ] && exit 0

run=$build/seed$seed
mkdir -p "$run"
python3 "$here/rewrite_ref.py" stimulus "$seed" "$run/stimulus.txt"
"$build/obj/rewrite_tb" +seed="$seed" +stimulus="$run/stimulus.txt" +output="$run/output.txt" "$@"
python3 "$here/rewrite_ref.py" check "$seed" "$run/output.txt"
