#!/bin/sh
# runs the USB FIFO bridge testbench against its chip model in Icarus on three seeds
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/board}/usb_bridge
mkdir -p "$out"
iverilog -g2012 -o "$out/tb.vvp" "$root/sim/ecp5_models.sv" "$root/rtl/tech/behav/tw_sync.sv" \
  "$root/rtl/tech/common/tw_async_fifo.sv" "$root/rtl/top/usb_fifo_bridge.sv" \
  "$root/tests/unit/usb_bridge/tb_usb_fifo_bridge.sv"
status=0
for seed in 1 2 3; do
  log="$out/seed_$seed.log"
  vvp -n "$out/tb.vvp" +seed=$seed > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log"; then
    echo "seed $seed: PASS ($(grep '^saturated' "$log"))"
  else
    echo "seed $seed: FAIL (see $log)"
    status=1
  fi
done
exit $status
