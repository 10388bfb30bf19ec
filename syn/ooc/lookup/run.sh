#!/bin/sh
# out-of-context synthesis and place and route of the lookup unit
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/lookup/ooc}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "\
  read_slang -D SYNTHESIS \
    $root/rtl/core/np_pkg.sv \
    $root/rtl/core/ecc_secded.sv \
    $root/rtl/tech/ecp5/tw_ram_sdp.sv \
    $root/rtl/tech/ecp5/tw_ram_dp.sv \
    $root/rtl/core/tree_walker.sv \
    $root/rtl/core/lookup/lookup_pkg.sv \
    $root/rtl/core/lookup/lookup_fifo.sv \
    $root/rtl/core/lookup/lookup_ring.sv \
    $root/rtl/core/lookup/lookup_issue.sv \
    $root/rtl/core/lookup/lookup_probe.sv \
    $root/rtl/core/lookup/lookup_merge.sv \
    $root/rtl/core/lookup/lookup_writeback.sv \
    $root/rtl/core/lookup/lookup_window.sv \
    $root/rtl/core/lookup/lookup_top.sv \
    --top lookup_top; \
  synth_ecp5 -nowidelut -top lookup_top -json $out/lookup.json; \
  select -assert-count 16 t:DP16KD r:DATA_WIDTH_A=9 r:DATA_WIDTH_B=9 c:nodes.mem.* %i %i %i; \
  tee -q -o $out/synth_stat.txt stat"

# one core per seed, three seeds side by side
seeds=${SEEDS:-1 2 3}
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --placer static --seed "$seed" --threads 1 \
    --json "$out/lookup.json" --pre-pack "$here/lookup.py" \
    --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" \
    >/dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  fmax=$(grep -o "Max frequency for clock '[^']*': [0-9.]* MHz ([A-Z]*" "$out/pnr_$seed.log" | tail -1)
  echo "seed $seed: ${fmax:-no timing result}"
  case "$fmax" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
