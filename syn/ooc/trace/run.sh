#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/trace/ooc}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "\
  read_slang -D SYNTHESIS \
    $root/rtl/core/np_pkg.sv \
    $root/rtl/tech/ecp5/tw_sync.sv \
    $root/rtl/tech/ecp5/tw_ram_2c.sv \
    ${ASYNC_FIFO:-$root/rtl/tech/common/tw_async_fifo.sv} \
    $root/rtl/core/trace/trace_capture.sv \
    $root/rtl/core/trace/trace_readout.sv \
    $root/rtl/mem/trace_fifo.sv \
    $root/rtl/mem/sdram_ctrl.sv \
    $root/rtl/mem/trace_mem.sv \
    $here/trace_ooc.sv \
    --top trace_ooc; \
  synth_ecp5 -top trace_ooc -json $out/trace.json; \
  tee -q -o $out/synth_stat.txt stat"

# one core per seed, three seeds side by side
seeds=${SEEDS:-1 2 3}
for seed in $seeds; do
  rm -f "$out/pnr_$seed.log" "$out/status_$seed"
  (
    set +e
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
      --placer static --seed "$seed" --threads 1 \
      --json "$out/trace.json" --pre-pack "$here/trace.py" \
      --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" \
      >/dev/null 2>&1
    echo $? > "$out/status_$seed"
  ) &
done
wait

# the last figure for each clock in the log is the routed one
status=0
for seed in $seeds; do
  code=$(cat "$out/status_$seed" 2>/dev/null || echo missing)
  for clock in core_clk mem_clk; do
    fmax=$(grep -o "Max frequency for clock *'$clock': [0-9.]* MHz ([A-Z]*" "$out/pnr_$seed.log" | tail -1)
    echo "seed $seed $clock: ${fmax:-no timing result}, exit $code"
    case "$code:$fmax" in 0:*PASS*) ;; *) status=1 ;; esac
  done
done
exit $status
