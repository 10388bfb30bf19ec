#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/stats/ooc}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the core's sources, elaborated as in the image, so the unit keeps the core's counter map
files=$(printf 'print:\n\t@echo $(RTL_PKG) $(TECH_ECP5) $(RTL_CORE)\n' |
  make -s --no-print-directory -C "$root" -f syn/files.mk -f - print)
unit='stats$napier_core.counters'

cd "$root"
yosys -q -l "$out/synth.log" -p "\
  read_slang -D SYNTHESIS --keep-hierarchy $files --top napier_core; \
  hierarchy -top $unit; \
  synth_ecp5 -nowidelut -top $unit -json $out/stats.json; \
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
