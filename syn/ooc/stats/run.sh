#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/stats/ooc}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "\
  read_slang -D SYNTHESIS \
    $root/rtl/core/np_pkg.sv \
    $root/rtl/tech/ecp5/tw_ram_sdp.sv \
    $root/rtl/core/stats/stats.sv \
    $here/stats_ooc.sv \
    --top stats_ooc; \
  synth_ecp5 -nowidelut -top stats_ooc -json $out/stats.json; \
  tee -q -o $out/synth_stat.txt stat"

# one core per seed, three seeds side by side
seeds=${SEEDS:-1 2 3}
for seed in $seeds; do
  rm -f "$out/pnr_$seed.log" "$out/status_$seed"
  (
    set +e
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
      --placer static --seed "$seed" --threads 1 \
      --json "$out/stats.json" --pre-pack "$here/stats.py" \
      --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" \
      >/dev/null 2>&1
    echo $? > "$out/status_$seed"
  ) &
done
wait

# the last figure in the log is the routed one
status=0
for seed in $seeds; do
  code=$(cat "$out/status_$seed" 2>/dev/null || echo missing)
  fmax=$(grep -o "Max frequency for clock *'clk': [0-9.]* MHz ([A-Z]*" "$out/pnr_$seed.log" | tail -1)
  echo "seed $seed: ${fmax:-no timing result}, exit $code"
  case "$code:$fmax" in 0:*PASS*) ;; *) status=1 ;; esac
done
exit $status
