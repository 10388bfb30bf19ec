#!/bin/sh
# builds the trace capture testbench in Verilator and runs it on three seeds
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/trace}/capture
mkdir -p "$out"
capture=${CAPTURE_RTL:-$root/rtl/core/trace/trace_capture.sv}

verilator --binary --timing -timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_trace_capture -Mdir "$out/obj" \
  "$root/rtl/core/np_pkg.sv" "$capture" "$root/tests/unit/trace/tb_trace_capture.sv" \
  > "$out/build.log" 2>&1 || { echo "build failed (see $out/build.log)"; exit 1; }

status=0
for seed in 1 2 3; do
  log="$out/seed$seed.log"
  "$out/obj/Vtb_trace_capture" +seed=$seed > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log"; then
    echo "seed $seed: PASS"
  else
    echo "seed $seed: FAIL (see $log)"
    status=1
  fi
done
exit $status
