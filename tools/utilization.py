#!/usr/bin/env python3
"""Per-unit utilization of the image from a synthesis that keeps the unit hierarchy.

usage: utilization.py --keep
       utilization.py STAT --image IMAGE_STAT --netlist IMAGE_JSON [--commit REV] [--rst OUT] [--memories OUT]

--keep prints the yosys commands that keep every unit and memory wrapper of
the tables below as a module. STAT is the yosys stat text of the reporting
synthesis made with them, which gives the LUTs and flip-flops of each unit.
Block RAMs are counted in the image's own netlist, whose block RAM cells keep
the path of their memory in their names. Exit status 1 when a unit or memory
of the tables has no module in STAT or no block RAM in the netlist, a module
or block RAM belongs to no unit, or an input cannot be read.
"""
import json
import argparse
import fnmatch
import re
import sys

# units of the requirements' unit table: name, count, LUTs each and block RAMs in
# all as estimated there, and the instances under napier_top that make them up.
# A glob matches one instance path; brackets of the path are matched with ?.
UNITS = [
    ("RGMII MAC with speed bridge", 4, 2000, 16, ["port?*?.mac", "port?*?.pins"]),
    ("Parser and packet context", 1, 4500, 4, ["core.ingress", "core.lookup.ring"]),
    ("Tree walker", 2, 3500, 16, ["core.lookup.walker?*?.tree_walker", "core.lookup.nodes"]),
    ("Hash probe", 2, 3000, 48, ["core.lookup.flow_probe", "core.lookup.dest_probe"]),
    ("Result merge, dispatch queues, packet buffer", 1, 5000, 16,
     ["core.lookup", "core.dispatcher", "core.cpu", "core.egress_bus",
      "core.frame_store"]),
    ("Ingress tagger and egress reorder", 1, 6000, 24, ["core.ingress.tagger", "core.dispatcher.order"]),
    ("Trace capture with SDRAM controller", 1, 4500, 8,
     ["core.trace", "core.readout", "trace_memory", "sdram_pins"]),
    ("Host port, register bus, table-update engine", 1, 4000, 8,
     ["core.host", "core.management", "usb", "usb_rx_slice", "usb_tx_slice"]),
    ("Rule and port statistics", 1, 3000, 8, ["core.counters"]),
]

# logic that the requirements' table does not list
OTHERS = [
    ("Clocks and resets", ["clocks"]),
    ("Top level and core glue", ["", "core"]),
]

# memory wrappers, as rows of the specification's memory table: memory, unit,
# organization, instances
MEMORIES = [
    ("receive bridge FIFOs", "MAC", "512 x 144 per port", ["port?*?.mac.rx_bridge.ram"]),
    ("transmit bridge FIFOs", "MAC", "512 x 72 per port", ["port?*?.mac.tx_bridge.ram"]),
    ("context ring, issue and merge copies", "lookup", "2 x 512 x 144",
     ["core.lookup.ring.ring_issue", "core.lookup.ring.ring_merge"]),
    ("action table", "lookup", "2,048 x 72", ["core.lookup.merge.action_ram"]),
    ("tree nodes, one image on both ports", "lookup", "2,048 x 144", ["core.lookup.nodes"]),
    ("flow table", "lookup", "3,072 x 144", ["core.lookup.flow_probe.choice?*?.word?*?.table_ram"]),
    ("destination table", "lookup", "6,144 x 72", ["core.lookup.dest_probe.choice?*?.word?*?.table_ram"]),
    ("packet buffer: rows, links and free list", "dispatch", "2,048 rows of 128 bits",
     ["core.cpu.buffer.rows", "core.cpu.buffer.link_egress", "core.cpu.buffer.link_walk",
      "core.cpu.buffer.free_list.ram"]),
    ("frame store: cells, links and free list", "dispatch", "cells of four 128-bit rows",
     ["core.frame_store.data_ram", "core.frame_store.link_egress", "core.frame_store.link_free",
      "core.frame_store.free_list"]),
    ("egress descriptor queues", "egress", "one queue a port", ["core.egress_bus.desc_ram"]),
    ("sequence table", "ingress", "one word a domain", ["core.ingress.tagger.sequence_table"]),
    ("reorder: domain state, hold entries, links, free list, timeout FIFO", "dispatch",
     "4,096 domains, 1,024 hold slots",
     ["core.dispatcher.order.domain_ram", "core.dispatcher.order.entry_ram",
      "core.dispatcher.order.link_ram", "core.dispatcher.order.free_list.ram",
      "core.dispatcher.order.timeout_fifo.ram"]),
    ("trace record FIFO", "trace", "512 x 288", ["trace_memory.records.records"]),
    ("update staging", "host port", "staged table words", ["core.host.engine.staging"]),
    ("rule packet counters", "stats", "2,048 x 36", ["core.counters.rule_ram"]),
    ("port and global counters", "stats", "512 x 36", ["core.counters.main_ram"]),
]

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "MULT18X18D")


class ReportError(Exception):
    pass


def keep_commands():
    """yosys commands that keep every listed instance as a module."""
    globs = sorted({g for _, _, _, _, gs in UNITS for g in gs} | {g for _, gs in OTHERS for g in gs}
                   | {g for _, _, _, gs in MEMORIES for g in gs})
    names = [f"*$napier_top.{g}" for g in globs if g]
    return f"setattr -mod -set keep_hierarchy 1 {' '.join(names)}"


def read_stat(path):
    """Local cell counts of every module of a yosys stat text, as {instance path: {cell: n}}."""
    try:
        text = open(path).read()
    except OSError as e:
        raise ReportError(f"cannot read {path}: {e.strerror}")
    if "=== design hierarchy ===" in text:
        text = text[:text.index("=== design hierarchy ===")]
    modules = {}
    for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
        if name == "napier_top":
            path = ""
        elif "$napier_top." in name:
            path = name.split("$napier_top.", 1)[1]
        else:
            raise ReportError(f"{path}: module {name} is not named after an instance of napier_top")
        counts = {cell: 0 for cell in CELLS}
        for number, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", body, re.M):
            if cell in counts:
                counts[cell] = int(number)
        modules[path] = counts
    if "" not in modules:
        raise ReportError(f"{path}: no module napier_top")
    return modules


def hierarchy_total(path):
    """Totals of the design hierarchy section of a yosys stat text, as {cell: n}."""
    try:
        text = open(path).read()
    except OSError as e:
        raise ReportError(f"cannot read {path}: {e.strerror}")
    if "=== design hierarchy ===" not in text:
        raise ReportError(f"{path}: no design hierarchy section")
    total = {cell: 0 for cell in CELLS}
    for number, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", text[text.index("=== design hierarchy ==="):], re.M):
        if cell in total and total[cell] == 0:
            total[cell] = int(number)
    return total


def image_blocks(path):
    """Instance path of every block RAM cell of the image's netlist."""
    try:
        with open(path) as f:
            design = json.load(f)
    except (OSError, ValueError) as e:
        raise ReportError(f"cannot read {path}: {e}")
    blocks = []
    for name, module in design.get("modules", {}).items():
        prefix = "" if name == "napier_top" else name.split("$napier_top.", 1)[-1] + "."
        if name != "napier_top" and "$napier_top." not in name:
            continue
        blocks += [prefix + cell for cell, c in module["cells"].items() if c["type"] in ("DP16KD", "PDPW16KD")]
    if not blocks:
        raise ReportError(f"{path}: no block RAM cells")
    return blocks


def luts(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"]


def rams(counts):
    return counts["DP16KD"] + counts["PDPW16KD"]


def assign(modules):
    """Sum the modules into the units and others, each module into exactly one."""
    groups = [(name, globs) for name, _, _, _, globs in UNITS] + OTHERS
    sums = {name: {cell: 0 for cell in CELLS} for name, _ in groups}
    errors = []
    for name, globs in groups:
        for glob in globs:
            if not any(fnmatch.fnmatchcase(path, glob) for path in modules):
                errors.append(f"no module for '{glob or 'napier_top'}' of unit {name}")
    for path, counts in modules.items():
        owners = [name for name, globs in groups if any(fnmatch.fnmatchcase(path, g) for g in globs)]
        if len(owners) == 0 and not any(fnmatch.fnmatchcase(path, g) for _, _, _, gs in MEMORIES for g in gs):
            errors.append(f"module of instance {path} belongs to no unit")
        if len(owners) > 1:
            errors.append(f"module of instance {path} matches units {', '.join(owners)}")
        if len(owners) == 1:
            for cell in CELLS:
                sums[owners[0]][cell] += counts[cell]
    return sums, errors


def parent_unit(path):
    """The unit of the nearest enclosing unit module of an instance path."""
    groups = [(name, globs) for name, _, _, _, globs in UNITS] + OTHERS
    parts = path.split(".")
    for depth in range(len(parts) - 1, -1, -1):
        prefix = ".".join(parts[:depth])
        for name, globs in groups:
            if any(fnmatch.fnmatchcase(prefix, g) for g in globs):
                return name
    return None


def owner_of(path, globs):
    """The longest prefix of a cell path that a glob of the list matches, or None."""
    parts = path.split(".")
    for depth in range(len(parts), 0, -1):
        prefix = ".".join(parts[:depth])
        if any(fnmatch.fnmatchcase(prefix, g) for g in globs):
            return prefix
    return None


def report(modules, blocks):
    sums, errors = assign(modules)
    groups = [globs for _, _, _, _, globs in UNITS] + [globs for _, globs in OTHERS]
    for memory, _, _, globs in MEMORIES:
        for glob in globs:
            if not any(fnmatch.fnmatchcase(p, glob) for p in modules):
                errors.append(f"no module for memory '{glob}' ({memory})")
    for path in [p for p in modules if not any(fnmatch.fnmatchcase(p, g) for gs in groups for g in gs)]:
        owner = parent_unit(path)
        if owner is None:
            errors.append(f"memory {path} lies in no unit")
        else:
            for cell in CELLS:
                sums[owner][cell] += modules[path][cell]

    # block RAMs of the image, by memory and by unit
    unit_blocks = {name: 0 for name in sums}
    memory_blocks = {memory: 0 for memory, _, _, _ in MEMORIES}
    outside = 0
    for path in blocks:
        memory = next((m for m, _, _, globs in MEMORIES if owner_of(path, globs)), None)
        if memory is None:
            outside += 1
        else:
            memory_blocks[memory] += 1
        owner = parent_unit(path)
        if owner is None:
            errors.append(f"block RAM {path} of the image lies in no unit")
        else:
            unit_blocks[owner] += 1
    for memory, count in memory_blocks.items():
        if count == 0:
            errors.append(f"the image has no block RAM for memory '{memory}'")
    memory_rows = [(m, u, o, memory_blocks[m]) for m, u, o, _ in MEMORIES]
    return sums, unit_blocks, memory_rows, outside, errors


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def number(n):
    return f"{n:,}"


def unit_rows(sums, unit_blocks):
    rows = []
    for name, count, each, ram_estimate, _ in UNITS:
        s = sums[name]
        rows.append([name, str(count), number(each * count), number(luts(s)), number(s["TRELLIS_FF"]),
                     str(ram_estimate), str(unit_blocks[name])])
    for name, _ in OTHERS:
        s = sums[name]
        rows.append([name, "", "", number(luts(s)), number(s["TRELLIS_FF"]), "", str(unit_blocks[name])])
    total = {cell: sum(s[cell] for s in sums.values()) for cell in CELLS}
    rows.append(["Total", "", number(sum(c * e for _, c, e, _, _ in UNITS)), number(luts(total)),
                 number(total["TRELLIS_FF"]), str(sum(r for _, _, _, r, _ in UNITS)),
                 str(sum(unit_blocks.values()))])
    return rows, total


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("stat", nargs="?")
    parser.add_argument("--keep", action="store_true", help="print the yosys commands that keep the units")
    parser.add_argument("--image", help="stat text of the image's synthesis, for its totals")
    parser.add_argument("--netlist", help="the image's synthesized netlist, for its block RAMs")
    parser.add_argument("--commit", default="unknown", help="commit of the RTL, for the documents")
    parser.add_argument("--rst", help="write the unit table here")
    parser.add_argument("--memories", help="write the memory table here")
    args = parser.parse_args(argv)
    if args.keep:
        print(keep_commands())
        return 0
    if args.stat is None or args.image is None or args.netlist is None:
        parser.error("the reporting stat, the image's stat and the image's netlist are needed")

    try:
        modules = read_stat(args.stat)
        sums, unit_blocks, memory_rows, outside, errors = report(modules, image_blocks(args.netlist))
        image = hierarchy_total(args.image)
    except ReportError as e:
        print(f"utilization: error: {e}")
        return 1
    if errors:
        for error in errors:
            print(f"utilization: error: {error}")
        return 1

    rows, total = unit_rows(sums, unit_blocks)
    header = ["Unit", "Count", "LUTs, estimate", "LUTs", "Flip-flops", "Block RAM, estimate", "Block RAM"]
    if sum(unit_blocks.values()) != rams(image):
        print(f"utilization: error: {sum(unit_blocks.values())} block RAMs in the netlist, "
              f"{rams(image)} in the image's stat")
        return 1
    print("\n".join(table(header, rows)))
    memory_table = table(["Memory", "Unit", "Organization", "EBR"],
                         [list(r[:3]) + [str(r[3])] for r in memory_rows]
                         + [["outside the memory wrappers", "", "", str(outside)],
                            ["Total", "", "", str(sum(r[3] for r in memory_rows) + outside)]])
    print()
    print("\n".join(memory_table))
    print()
    print(f"image: {number(luts(image))} LUTs ({number(image['LUT4'])} LUT4, {number(image['CCU2C'])} CCU2C), "
          f"{number(image['TRELLIS_FF'])} flip-flops, {rams(image)} block RAMs; "
          f"report: {number(luts(total))} LUTs, {number(total['TRELLIS_FF'])} flip-flops, "
          f"{rams(total)} block RAMs")

    source = f"tools/utilization.py from the reporting synthesis (make utilization) of commit {args.commit}"
    if args.rst:
        out = [f".. generated by {source}, do not edit", ""] + table(header, rows)
        out += ["", f"The image's own synthesis gives {number(luts(image))} LUTs and "
                f"{number(image['TRELLIS_FF'])} flip-flops, the reporting synthesis {number(luts(total))} and "
                f"{number(total['TRELLIS_FF'])}, and {rams(total)} block RAMs against the image's {rams(image)}."]
        with open(args.rst, "w") as f:
            f.write("\n".join(out) + "\n")
    if args.memories:
        with open(args.memories, "w") as f:
            f.write("\n".join([f".. generated by {source}, do not edit", ""] + memory_table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
