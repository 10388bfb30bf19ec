#!/usr/bin/env python3
"""Fails unless the core netlist holds only yosys gate cells and memories, and every unit of the
core has registers in it."""
import re
import sys
from collections import Counter
from pathlib import Path

UNITS = ("ingress", "lookup", "dispatcher", "egress_bus", "cpu", "frame_store", "host",
         "counters", "trace", "readout")
ALLOWED = re.compile(r"^\$_[A-Z0-9_]+_$|^\$mem_v2$|^\$scopeinfo$")


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/netlist")
    stat = (folder / "stat.txt").read_text()
    netlist = (folder / "napier_core_netlist.v").read_text()
    failures = []

    # cell types left after synthesis
    section = stat[stat.index("=== napier_core ==="):]
    cells = {name: int(count.replace(",", ""))
             for count, name in re.findall(r"^\s+([\d,]+)\s+(\$\S+)\s*$", section, re.M)}
    if not cells:
        failures.append("no cell counts in stat.txt")
    for name, count in sorted(cells.items()):
        if not ALLOWED.match(name):
            failures.append(f"{count} cells of type {name} are not gate level")

    # no behavioural code but flip-flops and memory ports
    modules = re.findall(r"^module (\S+?)\s*\(", netlist, re.M)
    if modules != ["napier_core"]:
        failures.append(f"modules in the netlist: {modules}")
    if re.search(r"always\s*@\*|always_comb|\bfunction\b|\bcase\b", netlist):
        failures.append("combinational process left in the netlist")

    # registers and memories of each unit
    registers = Counter()
    memories = Counter()
    for name, depth in re.findall(r"^\s*reg\s+(?:\[\d+:\d+\]\s+)?\\?(\S+)\s*(\[\d+:\d+\])?\s*[;=]",
                                  netlist, re.M):
        unit = name.split(".")[0]
        (memories if depth else registers)[unit] += 1
    lines = [f"{'unit':12} {'registers':>9} {'memories':>8}"]
    for unit in UNITS:
        lines.append(f"{unit:12} {registers[unit]:>9} {memories[unit]:>8}")
        if registers[unit] == 0:
            failures.append(f"unit {unit} has no registers in the netlist")
    lines.append("")
    lines += [f"{count:>9} {name}" for name, count in sorted(cells.items())]
    report = "\n".join(lines)
    (folder / "check.txt").write_text(report + "\n" + "\n".join(failures) + "\n")
    print(report)
    for failure in failures:
        print("netlist check:", failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
