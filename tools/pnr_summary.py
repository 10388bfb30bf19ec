#!/usr/bin/env python3
"""Summarise nextpnr-ecp5 runs, one folder a seed, the committed seed first.

Each folder holds nextpnr.log. Printed: utilisation, each clock's Fmax
against its constraint and hold violations as a Markdown table, a MISS line
for every missed clock or hold violation, and a FAIL line for a run that was
not reported in full. Exit status 0 only when every run is reported in full,
the committed seed meets every clock with no hold violation, and so does at
least one other seed.
"""
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
HOLD = re.compile(r"(\d+) Hold/min time violations")
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "TRELLIS_IO", "EHXPLLL", "MULT18X18D")


def clock_name(net):
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def read_run(folder):
    log = Path(folder) / "nextpnr.log"
    if not log.is_file():
        return None, [f"{folder}: no nextpnr.log"]
    text = log.read_text(errors="replace").splitlines()
    problems = []

    # the last utilisation block is the placed design
    util = {}
    for line in text:
        match = UTIL.match(line)
        if match:
            util[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if cell not in util:
            problems.append(f"{folder}: no utilisation line for {cell}")

    # the final timing report follows routing, so keep the last value per clock
    clocks = {}
    for line in text:
        match = FMAX.search(line)
        if match:
            clocks[clock_name(match.group(1))] = (float(match.group(2)), match.group(3),
                                                  float(match.group(4)))
    if not clocks:
        problems.append(f"{folder}: no Fmax lines, so timing was not analysed")
    if not any(line.startswith("Info: Routing complete") for line in text):
        problems.append(f"{folder}: routing did not complete")

    hold = 0
    for line in text:
        match = HOLD.search(line)
        if match:
            hold = max(hold, int(match.group(1)))
    # nextpnr ends a run that misses a clock or hold with error lines that repeat the verdict
    errors = [line for line in text if line.startswith("ERROR") and not FMAX.search(line)
              and not line.startswith("ERROR: Hold/min time violation")]
    misses = []
    for name, (achieved, verdict, wanted) in clocks.items():
        if verdict != "PASS":
            misses.append(f"{folder}: clock {name} at {achieved:.2f} MHz misses {wanted:.2f} MHz")
    if hold:
        misses.append(f"{folder}: {hold} hold violations")
    for line in errors:
        problems.append(f"{folder}: {line.strip()}")
    return {"util": util, "clocks": clocks, "hold": hold, "misses": misses}, problems


def main(folders):
    if not folders:
        sys.exit("usage: pnr_summary.py SEED_FOLDER...")
    runs, problems = {}, []
    for folder in folders:
        run, found = read_run(folder)
        problems += found
        if run:
            runs[folder] = run

    names = sorted({name for run in runs.values() for name in run["clocks"]})
    print("| seed | " + " | ".join(names) + " | hold | LUT4 | FF | EBR |")
    print("|---" * (len(names) + 5) + "|")
    for folder, run in runs.items():
        cells = []
        for name in names:
            value = run["clocks"].get(name)
            cells.append(f"{value[0]:.1f} / {value[2]:.0f}" if value else "none")
        util = run["util"]
        print(f"| {Path(folder).name} | " + " | ".join(cells) +
              f" | {run['hold']} | {util.get('TRELLIS_COMB', (0, 0))[0]} | "
              f"{util.get('TRELLIS_FF', (0, 0))[0]} | {util.get('DP16KD', (0, 0))[0]} |")
    for run in runs.values():
        for line in run["misses"]:
            print(f"MISS {line}")

    met = [folder for folder in folders if folder in runs and not runs[folder]["misses"]]
    committed = folders[0]
    if committed not in met:
        problems.append(f"{committed}: the committed seed does not meet every clock with no hold violation")
    if len(folders) > 1 and not set(met) - {committed}:
        problems.append("no seed other than the committed one meets every clock with no hold violation")
    print(f"{len(met)} of {len(folders)} seeds meet every clock with no hold violation")
    for line in problems:
        print(f"FAIL {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
