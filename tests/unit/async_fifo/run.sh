#!/bin/sh
# runs the dual-clock FIFO testbench in Icarus on four clock pairs and in Verilator on one
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/board}/async_fifo
mkdir -p "$out"
sources="$root/rtl/tech/behav/tw_sync.sv $root/rtl/tech/common/tw_async_fifo.sv $root/tests/unit/async_fifo/tb_async_fifo.sv"

iverilog -g2012 -o "$out/tb.vvp" $sources
status=0
for pair in "8 20 1" "20 8 2" "16.667 20 3" "10 10.3 4"; do
  set -- $pair
  log="$out/icarus_$3.log"
  vvp -n "$out/tb.vvp" +wr_period=$1 +rd_period=$2 +seed=$3 > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log"; then
    echo "icarus wr $1 ns rd $2 ns seed $3: PASS"
  else
    echo "icarus wr $1 ns rd $2 ns seed $3: FAIL (see $log)"
    status=1
  fi
done

verilator --binary --timing -Wno-fatal --top-module tb_async_fifo -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1
log="$out/verilator.log"
"$out/verilator/Vtb_async_fifo" +wr_period=16.667 +rd_period=20 +seed=5 > "$log" 2>&1 || true
if grep -q '^PASS$' "$log"; then
  echo "verilator wr 16.667 ns rd 20 ns seed 5: PASS"
else
  echo "verilator wr 16.667 ns rd 20 ns seed 5: FAIL (see $log)"
  status=1
fi
exit $status
