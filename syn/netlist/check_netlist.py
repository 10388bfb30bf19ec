#!/usr/bin/env python3
"""Fails unless the core netlist holds only ECP5 cells that have a simulation model, in one module
without behavioural code, and every unit of the core has flip-flops in it."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

UNITS = ("ingress", "lookup", "dispatcher", "egress_bus", "cpu", "frame_store", "host",
         "counters", "trace")

# yosys's ECP5 models (common_sim.vh, ccu2c_sim.vh) and sim/ecp5_ram_models.sv
MODELLED = {"LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4",
            "TRELLIS_RAM16X2", "DPR16X4C", "INV", "VLO", "VHI", "DP16KD", "PDPW16KD"}
MEMORIES = ("DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "TRELLIS_RAM16X2", "DPR16X4C")
TOTALS = {"wires", "ports", "cells", "memories", "processes"}

# scope records of flattened instances, which write_verilog leaves out
SCOPES = "$scopeinfo"


def unit_of(net):
    return net.strip().lstrip("\\").split(".")[0].split("[")[0].split(" ")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/netlist")
    args = parser.parse_args()

    folder = Path(args.folder)
    stat = (folder / "stat_mapped.txt").read_text()
    netlist = (folder / "napier_core_mapped.v").read_text()
    failures = []

    # cell types left after synthesis
    if "=== napier_core ===" not in stat:
        sys.exit("netlist check: no section for napier_core in the statistics")
    section = stat[stat.index("=== napier_core ==="):]
    cells = {name: int(count.replace(",", ""))
             for count, name in re.findall(r"^\s+([\d,]+)\s+(\S+)\s*$", section, re.M)
             if name not in TOTALS and name != SCOPES}
    if not cells:
        failures.append("no cell counts in the statistics")
    for name, count in sorted(cells.items()):
        if name not in MODELLED:
            failures.append(f"{count} cells of type {name} have no simulation model")

    # one module, no behavioural code
    modules = re.findall(r"^module (\S+?)\s*\(", netlist, re.M)
    if modules != ["napier_core"]:
        failures.append(f"modules in the netlist: {modules}")
    if re.search(r"\balways\b|\bfunction\b|\bcase\b|\binitial\b", netlist):
        failures.append("behavioural code left in the netlist")

    # flip-flops and memories of each unit
    registers = Counter(unit_of(q) for q in re.findall(
        r"TRELLIS_FF #\(.*?\)\s*\S+\s*\(.*?\.Q\(([^)]*)\)", netlist, re.S))
    memories = Counter(unit_of(name) for name in re.findall(
        r"^\s*(?:%s) #\(.*?\)\s*(\S+)\s*\(" % "|".join(MEMORIES), netlist, re.S | re.M))
    if sum(registers.values()) != cells.get("TRELLIS_FF", 0):
        failures.append(f"{sum(registers.values())} flip-flops found in the netlist, "
                        f"{cells.get('TRELLIS_FF', 0)} in the statistics")

    lines = [f"{'unit':12} {'flip-flops':>10} {'memories':>8}"]
    for unit in UNITS:
        lines.append(f"{unit:12} {registers[unit]:>10} {memories[unit]:>8}")
        if registers[unit] == 0:
            failures.append(f"unit {unit} has no flip-flops in the netlist")
    lines.append(f"{'elsewhere':12} {sum(c for u, c in registers.items() if u not in UNITS):>10} "
                 f"{sum(c for u, c in memories.items() if u not in UNITS):>8}")
    lines.append("")
    lines += [f"{count:>9} {name}" for name, count in sorted(cells.items())]
    report = "\n".join(lines)
    (folder / "check_mapped.txt").write_text(report + "\n" + "\n".join(failures) + "\n")
    print(report)
    for failure in failures:
        print("netlist check:", failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
