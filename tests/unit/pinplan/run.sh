#!/bin/sh
# the pin plan must pass as committed and fail on each broken copy in tests/cases/pinplan
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/board}/pinplan
mkdir -p "$out"
status=0

python3 "$root/tools/pinplan.py" --check || status=1

tail -n +2 "$root/tests/cases/pinplan/bad_plans.csv" | while IFS=, read -r name signal column value expected; do
  python3 - "$root/constraints/pins.csv" "$out/$name.csv" "$signal" "$column" "$value" <<'PY'
import csv, sys
source, target, signal, column, value = sys.argv[1:]
rows = list(csv.DictReader(open(source)))
hits = [r for r in rows if r["signal"] == signal]
if len(hits) != 1:
    sys.exit(f"case signal {signal} not in the plan")
hits[0][column] = value
with open(target, "w", newline="") as f:
    writer = csv.DictWriter(f, fieldnames=list(rows[0].keys()), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
PY
  if python3 "$root/tools/pinplan.py" --pins "$out/$name.csv" --lpf "$out/$name.lpf" --rst "$out/$name.rst" \
       > "$out/$name.log" 2>&1; then
    echo "$name: FAIL (accepted)"
    echo 1 > "$out/failed"
  elif grep -q -- "$expected" "$out/$name.log"; then
    echo "$name: rejected as expected"
  else
    echo "$name: FAIL (rejected for another reason, see $out/$name.log)"
    echo 1 > "$out/failed"
  fi
done
if [ -f "$out/failed" ]; then rm -f "$out/failed"; status=1; fi
exit $status
