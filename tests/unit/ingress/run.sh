#!/bin/sh
# usage: run.sh [seed] [frame length] [distinct frames]; extra plusargs follow
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ingress
seed=${1:-1}
length=${2:-}
flows=${3:-}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
name=$seed${length:+_$length}${flows:+_f$flows}
mkdir -p "$build"
cd "$root"

python3 tests/unit/ingress/make_frames.py --seed "$seed" ${length:+--length "$length"} \
  ${flows:+--flows "$flows"} --output "$build/frames_$name.txt"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ingress_tb -Mdir "$build/obj" \
  rtl/core/np_pkg.sv rtl/core/ingress/ingress_pkg.sv rtl/tech/behav/tw_ram_sdp.sv \
  rtl/core/ingress/ingress_rx_arbiter.sv rtl/core/ingress/ingress_parser.sv \
  rtl/core/ingress/ingress_domain_hash.sv rtl/core/ingress/ingress_tagger.sv \
  rtl/core/ingress/ingress_top.sv tests/unit/ingress/ingress_tb.sv > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; exit 1; }

"$build/obj/Vingress_tb" +frames="$build/frames_$name.txt" +seed="$seed" "$@"
