#!/usr/bin/env python3
"""Refuse a synchronizer whose first stage is fed through logic in a synthesized ECP5 netlist.

usage: sync_inputs.py NETLIST_JSON

A synchronizer is an instance of tw_sync or mac_sync, found by the scope cells that yosys keeps
when it flattens. The D input of each first-stage flop may come only from a flip-flop (TRELLIS_FF
or an I/O register), a constant, a PLL's lock or clock output, a clock buffer or a pin, because
each of these changes once per event and without glitches, whereas a gate over several flops can
pulse when two of its inputs change together and the far clock can capture the pulse. Exit status
1 when any input is fed through logic, a driver is of a kind not listed here, or the netlist holds
no synchronizer.
"""
import json
import sys

# first-stage register of each synchronizer module
STAGES = {"tw_sync": "stage", "mac_sync": "meta"}

FLOPS = {("TRELLIS_FF", "Q")}
IO_REGISTERS = {("IDDRX1F", "Q0"), ("IDDRX1F", "Q1"), ("IFS1P3DX", "Q"), ("IFS1P3BX", "Q"),
                ("IFS1P3IX", "Q"), ("IFS1P3JX", "Q")}
CLOCKS = {("EHXPLLL", "LOCK"), ("EHXPLLL", "CLKOP"), ("EHXPLLL", "CLKOS"), ("EHXPLLL", "CLKOS2"),
          ("EHXPLLL", "CLKOS3"), ("EHXPLLL", "CLKINTFB"), ("DCCA", "CLKO"), ("OSCG", "OSC")}
PINS = {("TRELLIS_IO", "O"), ("BB", "O"), ("IB", "O")}
LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD",
         "MULT18X18D", "ALU54B"}

# delay cells pass a pin on unchanged, so the trace goes on through them
BUFFERS = {("DELAYF", "Z"): "A", ("DELAYG", "Z"): "A"}


class Module:
    def __init__(self, body):
        self.body = body
        self.cells = body.get("cells", {})
        self.ports = body.get("ports", {})
        self.drivers = {}
        for port, item in self.ports.items():
            if item["direction"] in ("input", "inout"):
                for index, bit in enumerate(item["bits"]):
                    self.drivers[bit] = ("port", port, index)
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"].get(port, [])):
                        self.drivers[bit] = ("cell", cell_name, port, index)
        self.names = {}
        for net_name, net in body.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                named = "hdlname" in net.get("attributes", {})
                self.names.setdefault(bit, []).append((net_name, index, len(net["bits"]), named))

    def net(self, hdlname):
        for net_name, net in self.body.get("netnames", {}).items():
            if net.get("attributes", {}).get("hdlname", net_name.replace(".", " ")) == hdlname:
                return net
        return None

    def label(self, bit):
        # a name from the source first, the shortest path among them, else a name yosys made up
        if isinstance(bit, str):
            return f"constant {bit}"
        best = None
        for net_name, index, width, named in self.names.get(bit, []):
            if "$" in net_name:
                continue
            text = net_name if width == 1 else f"{net_name}[{index}]"
            rank = (not named, net_name.count("."), len(text))
            if best is None or rank < best[0]:
                best = (rank, text)
        return best[1] if best else f"net {bit}"

    def fan_in(self, cell):
        # what a gate is over, one level back
        found = {}
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"].get(port, []):
                driver = self.drivers.get(bit)
                if isinstance(bit, str) or driver is None:
                    continue
                if driver[0] == "port":
                    text = f"port {driver[1]}"
                else:
                    inner = self.cells[driver[1]]
                    text = f"{inner['type']} {source(inner) or driver[1]}"
                found[text] = found.get(text, 0) + 1
        return ", ".join(text if count == 1 else f"{count} x {text}" for text, count in found.items())


def source(cell):
    # the design's own line, not that of a yosys techmap file
    for item in cell.get("attributes", {}).get("src", "").split("|"):
        if item and "/share/yosys/" not in item:
            return item
    return ""


def submodule(modules, kind):
    return kind in modules and not modules[kind].body.get("attributes", {}).get("blackbox")


def classify(modules, stack, bit):
    """Return (allowed, kind, name, detail) for the driver of bit, following hierarchy and buffers."""
    for _ in range(1000):
        module, prefix = stack[-1]
        if isinstance(bit, str):
            return True, "constant", bit, ""
        driver = module.drivers.get(bit)
        if driver is None:
            return False, "undriven net", prefix + module.label(bit), ""

        if driver[0] == "port":
            _, port, index = driver
            if len(stack) == 1:
                return True, "pin", port, ""
            parent, parent_prefix = stack[-2]
            instance = prefix[len(parent_prefix):-1]
            bits = parent.cells[instance]["connections"].get(port)
            if bits is None or index >= len(bits):
                return False, "unconnected port", f"{prefix}{port}", ""
            stack = stack[:-1]
            bit = bits[index]
            continue

        _, cell_name, port, index = driver
        cell = module.cells[cell_name]
        kind = cell["type"]
        where = prefix + cell_name
        if (kind, port) in FLOPS:
            return True, "flip-flop", prefix + module.label(bit), source(cell)
        if (kind, port) in IO_REGISTERS:
            return True, f"I/O register {kind}", where, source(cell)
        if (kind, port) in CLOCKS:
            return True, f"{kind} {port}", where, ""
        if (kind, port) in PINS:
            return True, f"pin {kind}", where, ""
        if (kind, port) in BUFFERS:
            bit = cell["connections"][BUFFERS[(kind, port)]][0]
            continue
        if kind in LOGIC:
            return False, kind, f"{where} driving {prefix}{module.label(bit)}", \
                f"a gate over {module.fan_in(cell)}"
        if submodule(modules, kind):
            inner = modules[kind]
            bits = inner.ports.get(port, {}).get("bits", [])
            if index >= len(bits):
                return False, "unknown port", f"{where} {port}", f"not a port of {kind}"
            stack = stack + [(inner, where + ".")]
            bit = bits[index]
            continue
        return False, "unclassified cell", f"{where} {port}", f"of type {kind}"
    return False, "endless trace", prefix + module.label(bit), ""


def describe(result):
    _, kind, name, detail = result
    return f"{kind} {name}" + (f" ({detail})" if detail else "")


def compact(results):
    # bits of one bus as one range
    runs = []
    for _, kind, name, _ in results:
        base, _, index = name.rpartition("[")
        if base and index[:-1].isdigit():
            number = int(index[:-1])
            if runs and runs[-1][:2] == [kind, base] and runs[-1][3] == number - 1:
                runs[-1][3] = number
                continue
            runs.append([kind, base, number, number])
        else:
            runs.append([kind, name, None, None])
    parts = []
    for kind, base, low, high in runs:
        if low is None:
            parts.append(base)
        else:
            parts.append(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]")
    kinds = sorted({run[0] for run in runs})
    if len(kinds) == 1:
        return f"{kinds[0]} {', '.join(parts)}"
    return ", ".join(f"{run[0]} {part}" for run, part in zip(runs, parts))


def synchronizers(modules, module, prefix, stack):
    for cell_name, cell in module.cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            base = cell.get("attributes", {}).get("module", "").split("$")[0]
            if base in STAGES:
                yield stack, cell_name, base
        elif submodule(modules, kind):
            inner = modules[kind]
            yield from synchronizers(modules, inner, f"{prefix}{cell_name}.",
                                     stack + [(inner, f"{prefix}{cell_name}.")])


def registers(modules, module, prefix):
    for net_name, net in module.body.get("netnames", {}).items():
        if "async_reg" in net.get("attributes", {}):
            yield prefix + net_name, net
    for cell_name, cell in module.cells.items():
        kind = cell["type"]
        if submodule(modules, kind):
            yield from registers(modules, modules[kind], f"{prefix}{cell_name}.")


def first_stage(module, instance, base):
    """Return the first-stage TRELLIS_FF cells of a synchronizer instance, or None."""
    scope = module.cells[instance]["attributes"].get("hdlname", instance.replace(".", " "))
    stage = module.net(f"{scope} {STAGES[base]}")
    output = module.net(f"{scope} q")
    if stage is None or output is None:
        return None
    flops = []
    for bit in stage["bits"][:len(output["bits"])]:
        driver = module.drivers.get(bit)
        if driver is None or driver[0] != "cell":
            return None
        cell = module.cells[driver[1]]
        if cell["type"] != "TRELLIS_FF" or driver[2] != "Q":
            return None
        flops.append(cell)
    return flops


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    try:
        with open(argv[0]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {argv[0]}: {error}")
        return 1

    modules = {name: Module(body) for name, body in netlist.get("modules", {}).items()}
    tops = [m for m in modules.values() if m.body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"FAIL {len(tops)} top modules in {argv[0]}")
        return 1

    checked = failed = 0
    covered = set()
    for stack, instance, base in synchronizers(modules, tops[0], "", [(tops[0], "")]):
        module, prefix = stack[-1]
        name = f"{prefix}{instance}"
        covered.add(name)
        checked += 1
        flops = first_stage(module, instance, base)
        if not flops:
            print(f"FAIL  {name} ({base}): first stage not found as TRELLIS_FF cells")
            failed += 1
            continue

        results = [classify(modules, list(stack), cell["connections"]["DI"][0]) for cell in flops]
        bad = [(i, r) for i, r in enumerate(results) if not r[0]]
        if len(results) == 1:
            drivers = describe(results[0])
        elif bad:
            drivers = "; ".join(f"d[{i}] {describe(r)}" for i, r in bad)
        else:
            drivers = compact(results)
        print(f"{'FAIL' if bad else 'ok  '}  {name} ({base}): {drivers}")
        failed += bool(bad)

    # a synchronizer register outside the known wrappers would go unchecked
    for path, register in registers(modules, tops[0], ""):
        owner = path.rpartition(".")[0]
        if owner not in covered:
            print(f"FAIL  {path}: async_reg register outside {' and '.join(STAGES)}, not checked")
            failed += 1

    if checked == 0:
        print(f"FAIL  no synchronizer ({' or '.join(STAGES)}) in {argv[0]}")
        return 1
    print(f"{checked} synchronizers checked, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
