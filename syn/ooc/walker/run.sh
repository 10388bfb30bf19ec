#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/walker/ooc}
mkdir -p "$out"

# both walkers on the two ports of one node memory, which must map to 16 blocks
# in the 2048 x 9 mode so that no read multiplexer enters the walk loop
synth_options=${SYNTH_OPTIONS:--nowidelut}
yosys -q -l "$out/synth.log" -p "\
  read_slang -D SYNTHESIS \
    $root/rtl/core/np_pkg.sv \
    $root/rtl/core/ecc_secded.sv \
    $root/rtl/tech/ecp5/tw_ram_dp.sv \
    $root/rtl/core/tree_walker.sv \
    $here/walker_ooc.sv \
    --top walker_ooc; \
  synth_ecp5 $synth_options -top walker_ooc -json $out/walker.json; \
  select -assert-count 16 t:DP16KD r:DATA_WIDTH_A=9 r:DATA_WIDTH_B=9 %i %i; \
  tee -q -o $out/synth_stat.txt stat"

# one core per seed, three seeds side by side
placer=${PLACER:-static}
seeds=${SEEDS:-1 2 3}
constraints=${CONSTRAINTS:-$here/walker.py}
for seed in $seeds; do
  rm -f "$out/pnr_$seed.log" "$out/status_$seed"
  (
    code=0
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
      --placer "$placer" --seed "$seed" --threads 1 \
      --json "$out/walker.json" --pre-pack "$constraints" \
      --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" \
      >/dev/null 2>&1 || code=$?
    echo $code > "$out/status_$seed"
  ) &
done
wait

# the last figure in the log is the routed one
status=0
for seed in $seeds; do
  fmax=$(grep -o "Max frequency for clock '[^']*': [0-9.]* MHz ([A-Z]*" "$out/pnr_$seed.log" | tail -1)
  code=$(cat "$out/status_$seed" 2>/dev/null || echo missing)
  echo "seed $seed: ${fmax:-no timing result}, exit $code"
  case "$code:$fmax" in 0:*PASS*) ;; *) status=1 ;; esac
done
exit $status
