#!/bin/sh
# usage: run.sh [seed] [packets]; extra plusargs follow
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lookup
seed=${1:-1}
packets=${2:-2000}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
mkdir -p "$build"
cd "$root"

# each run writes its own case, and runs that start together verilate one at a time
case_dir=$(mktemp -d "$build/case_$seed.XXXXXX")
trap 'rm -rf "$case_dir"' EXIT
python3 tests/unit/lookup/make_case.py --seed "$seed" --packets "$packets" --out "$case_dir"

flock "$build/build.lock" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module lookup_tb -Mdir "$build/obj" \
  rtl/core/np_pkg.sv rtl/core/ecc_secded.sv rtl/tech/behav/tw_ram_sdp.sv rtl/tech/behav/tw_ram_dp.sv \
  rtl/core/tree_walker.sv \
  rtl/core/lookup/lookup_pkg.sv rtl/core/lookup/lookup_fifo.sv rtl/core/lookup/lookup_ring.sv \
  rtl/core/lookup/lookup_issue.sv rtl/core/lookup/lookup_probe.sv rtl/core/lookup/lookup_merge.sv \
  rtl/core/lookup/lookup_writeback.sv rtl/core/lookup/lookup_window.sv rtl/core/lookup/lookup_top.sv \
  tests/unit/lookup/lookup_tb.sv > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; exit 1; }

"$build/obj/Vlookup_tb" +case="$case_dir" +seed="$seed" "$@"
