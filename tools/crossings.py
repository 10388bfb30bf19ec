#!/usr/bin/env python3
"""Bound every clock crossing of a routed nextpnr-ecp5 run by its longest path.

usage: crossings.py NEXTPNR_LOG

nextpnr reports the longest path between each pair of clocks but does not
constrain it. A crossing is bounded when that path is shorter than one period
of the faster of its two clocks, which keeps the bits of a Gray pointer within
one destination cycle of each other. Paths from or to '<async>' (pins and
asynchronous resets) are listed and not judged. Exit status 1 when a pair
misses its bound or the log has no cross-domain report.
"""
import re
import sys

HEADER = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
TOTAL = re.compile(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")


def clock(name):
    name = re.sub(r"^(posedge|negedge) ", "", name)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    lines = open(argv[0], errors="replace").read().splitlines()
    periods = {}
    for line in lines:
        match = FMAX.search(line)
        if match:
            periods[clock(match.group(1))] = 1000.0 / float(match.group(2))

    pairs, current = [], None
    for line in lines:
        match = HEADER.search(line)
        if match:
            current = (match.group(1), match.group(2))
            continue
        match = TOTAL.search(line)
        if match and current:
            pairs.append((current[0], current[1], float(match.group(1)) + float(match.group(2))))
            current = None
    if not pairs:
        print("FAIL no cross-domain path report in the log")
        return 1

    failed = 0
    print("| From | To | Longest (ns) | Bound (ns) | Result |")
    print("|---|---|---|---|---|")
    for source, sink, delay in pairs:
        a, b = clock(source), clock(sink)
        if "<async>" in (a, b):
            print(f"| {a} | {b} | {delay:.2f} | | not judged |")
            continue
        if a not in periods or b not in periods:
            print(f"| {a} | {b} | {delay:.2f} | | FAIL: no period for a clock |")
            failed += 1
            continue
        bound = min(periods[a], periods[b])
        verdict = "met" if delay < bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"| {a} | {b} | {delay:.2f} | {bound:.2f} | {verdict} |")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
