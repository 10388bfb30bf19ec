#!/bin/sh
# runs the clock and reset testbench with the PLL model in Icarus and Verilator
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/board}/clock_reset
mkdir -p "$out"
sources="$root/sim/ecp5_models.sv $root/rtl/tech/behav/tw_sync.sv $root/rtl/tech/behav/tw_clk_div.sv
  $root/rtl/top/clock_reset.sv $root/tests/unit/clock_reset/tb_clock_reset.sv"
status=0

iverilog -g2012 -o "$out/tb.vvp" $sources
vvp -n "$out/tb.vvp" > "$out/icarus.log" 2>&1 || true
if grep -q '^PASS$' "$out/icarus.log"; then echo "icarus: PASS"; else echo "icarus: FAIL (see $out/icarus.log)"; status=1; fi

verilator --binary --timing -Wno-fatal --top-module tb_clock_reset -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1
"$out/verilator/Vtb_clock_reset" > "$out/verilator.log" 2>&1 || true
if grep -q '^PASS$' "$out/verilator.log"; then echo "verilator: PASS"; else echo "verilator: FAIL (see $out/verilator.log)"; status=1; fi
exit $status
