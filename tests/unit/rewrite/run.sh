#!/bin/sh
# usage: run.sh [--build | --no-build] [seed] [plusargs]
# NETLIST=1 runs the bench on the module as yosys elaborates and maps it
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
bench=$build/${NETLIST:+netlist}rtl
mkdir -p "$bench"
cd "$root"

if [ $mode != run ]; then
  rm -rf "$bench/obj"
  source=rtl/core/egress/egress_rewrite.sv
  if [ -n "$NETLIST" ]; then
    yosys -q -l "$bench/yosys.log" -p "read_slang -D SYNTHESIS rtl/core/np_pkg.sv $source \
      --top egress_rewrite; synth -flatten -top egress_rewrite; write_verilog -noattr $bench/egress_rewrite.v"
    source=$bench/egress_rewrite.v
  fi
  verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module rewrite_tb \
    -Mdir "$bench/obj" -o rewrite_tb \
    rtl/core/np_pkg.sv "$source" tests/unit/rewrite/rewrite_tb.sv \
    > "$bench/verilate.log" 2>&1 || { tail -30 "$bench/verilate.log"; exit 1; }
fi
[ $mode = build ] && exit 0

run=$bench/seed$seed
mkdir -p "$run"
python3 "$here/rewrite_ref.py" stimulus "$seed" "$run/stimulus.txt"
"$bench/obj/rewrite_tb" +seed="$seed" +stimulus="$run/stimulus.txt" +output="$run/output.txt" "$@"
python3 "$here/rewrite_ref.py" check "$seed" "$run/output.txt"
