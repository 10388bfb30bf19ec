#!/bin/sh
# usage: run.sh [seed ...]; one nextpnr run per seed, side by side
set -e
cd "$(dirname "$0")/../../.."
mkdir -p build/ingress/ooc

yosys -q -l build/ingress/ooc/yosys.log syn/ooc/ingress/ingress.ys

for seed in ${@:-1}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 \
    --seed "$seed" --json build/ingress/ooc/ingress.json \
    --report build/ingress/ooc/report_$seed.json -l build/ingress/ooc/nextpnr_$seed.log > /dev/null 2>&1 &
done
wait

for seed in ${@:-1}; do
  grep "Max frequency" build/ingress/ooc/nextpnr_$seed.log | tail -1 | sed "s/^/seed $seed: /"
done
