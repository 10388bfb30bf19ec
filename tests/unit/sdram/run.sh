#!/bin/sh
# builds the trace memory testbench (readout, FIFOs, SDRAM controller, phy and
# a timing-checking SDRAM model) in Verilator and runs it on two core clock
# periods; "run.sh long" runs 72 ms of traffic to cover the 64 ms refresh check
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/trace}/sdram
mkdir -p "$out"
controller=${CONTROLLER_RTL:-$root/rtl/mem/sdram_ctrl.sv}

verilator --binary -j 3 --timing -timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_trace_sdram -Mdir "$out/obj" \
  "$root/rtl/tech/behav/tw_sync.sv" "$root/rtl/tech/common/tw_async_fifo.sv" \
  "$root/rtl/tech/behav/tw_ram_2c.sv" "$root/sim/ecp5_models.sv" \
  "$root/rtl/core/trace/trace_readout.sv" "$root/rtl/mem/trace_fifo.sv" "$controller" \
  "$root/rtl/mem/trace_mem.sv" "$root/rtl/mem/sdram_phy.sv" \
  "$root/tests/unit/sdram/sdram_model.sv" "$root/tests/unit/sdram/tb_trace_sdram.sv" \
  > "$out/build.log" 2>&1 || { echo "build failed (see $out/build.log)"; exit 1; }

if [ "${1:-}" = long ]; then
  runs="20.0:1:+long"
else
  runs=${SDRAM_RUNS:-"20.0:1: 19.93:2:"}
fi

status=0
for run in $runs; do
  period=${run%%:*}
  rest=${run#*:}
  seed=${rest%%:*}
  extra=${rest#*:}
  log="$out/period${period}_seed$seed${extra:+_long}.log"
  "$out/obj/Vtb_trace_sdram" +core_period=$period +seed=$seed $extra > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log"; then
    echo "core period $period ns seed $seed $extra: PASS"
  else
    echo "core period $period ns seed $seed $extra: FAIL (see $log)"
    status=1
  fi
done
exit $status
