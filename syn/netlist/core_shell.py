#!/usr/bin/env python3
"""Shell of the core netlist for the top-level testbench: the netlist drives the core ports, and
the nets that the testbench probes inside the core are read from an RTL copy of the core that runs
beside it on the same inputs, under their RTL names, fields included, as plain vectors."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "equiv"))
from core_ports import ports  # noqa: E402
SCALARS = {"logic": 1, "bit": 1, "reg": 1, "byte": 8, "shortint": 16, "int": 32, "integer": 32,
           "longint": 64}


def references(testbench):
    """Dotted names below dut.core, comments left out."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(testbench).read_text(), flags=re.S)
    return sorted(set(re.findall(r"\bdut\.core\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)", text)))


def elaborate(sources):
    command = ["yosys", "-q", "-p", "read_slang -D SYNTHESIS " + " ".join(sources) +
               " --top napier_core --dump-ast --ast-compilation-only"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("read_slang failed:\n" + result.stderr[-4000:])
    return json.loads(result.stdout)


class Types:
    """Widths and fields of packed types, read from slang's printed type names."""

    def __init__(self, ast):
        self.symbols = {}

        def collect(node):
            if isinstance(node, dict):
                if node.get("kind") in ("TypeAlias", "EnumType") and "addr" in node:
                    self.symbols[str(node["addr"])] = node
                for value in node.values():
                    collect(value)
            elif isinstance(node, list):
                for value in node:
                    collect(value)

        collect(ast)

    def read(self, text):
        width, fields, end = self.parse(text, 0)
        if end != len(text):
            sys.exit(f"cannot read the type '{text}'")
        return width, fields

    def parse(self, text, at):
        """Width, {field: (lsb, width, fields)} and end of the type that starts at `at`."""
        reference = re.compile(r"(\d+) [\w:.$]+?((?:\[\d+:\d+\])*)(?=[ ;\]]|$)").match(text, at)
        if reference:
            node = self.symbols.get(reference.group(1))
            if node is None:
                sys.exit(f"type {reference.group(0)} not found in the elaboration")
            if node["kind"] == "EnumType":
                size = re.match(r"(\d+)'", node["members"][0]["value"])
                if not size:
                    sys.exit(f"enum {node['name']} has no sized value")
                width, fields = int(size.group(1)), {}
            else:
                width, fields = self.read(node["target"])

            # a packed array of the type has no fields by name
            if reference.group(2):
                fields = {}
                for high, low in re.findall(r"\[(\d+):(\d+)\]", reference.group(2)):
                    width *= abs(int(high) - int(low)) + 1
            return width, fields, reference.end()

        aggregate = re.compile(r"(struct|union) packed(?: signed)?\{").match(text, at)
        if aggregate:
            members, index = [], aggregate.end()
            while text[index] != "}":
                width, fields, index = self.parse(text, index)
                name = re.compile(r" (\w+);").match(text, index)
                if not name:
                    sys.exit(f"cannot read the member at '{text[index:index + 40]}'")
                members.append((name.group(1), width, fields))
                index = name.end()
            index = re.compile(r"\}[\w:.$]*").match(text, index).end()
            if aggregate.group(1) == "union":
                return (max(width for _, width, _ in members),
                        {name: (0, width, fields) for name, width, fields in members}, index)

            # the first member is the most significant
            total = lsb = sum(width for _, width, _ in members)
            result = {}
            for name, width, fields in members:
                lsb -= width
                result[name] = (lsb, width, fields)
            return total, result, index

        vector = re.compile(r"(\w+)(?: signed| unsigned)?((?:\[\d+:\d+\])*)").match(text, at)
        if vector and vector.group(1) in SCALARS:
            width = SCALARS[vector.group(1)]
            for high, low in re.findall(r"\[(\d+):(\d+)\]", vector.group(2)):
                width *= abs(int(high) - int(low)) + 1
            return width, {}, vector.end()
        sys.exit(f"cannot read the type '{text[at:at + 60]}'")


def resolve(ast, names):
    """Probe table: net name, its width, and per probe the lsb and width within the net."""
    top = next(m for m in ast["members"] if m.get("kind") == "Instance" and m["name"] == "napier_core")
    types = Types(ast)
    ports = {m["name"] for m in top["body"]["members"] if m["kind"] == "Port"}
    nets, probes, unknown = {}, {}, []
    for name in names:
        parts = name.split(".")
        if parts[0] in ports:
            continue
        scope, index = top["body"], 0
        while True:
            member = next((m for m in scope.get("members", []) if m["name"] == parts[index]
                           and m["kind"] in ("Instance", "Net", "Variable")), None)
            if member is None or member["kind"] != "Instance" or index == len(parts) - 1:
                break
            scope, index = member["body"], index + 1
        if member is None or member["kind"] == "Instance":
            unknown.append(name)
            continue
        net = ".".join(parts[:index + 1])
        if "$[" in member["type"]:
            sys.exit(f"probe {name}: {net} is a memory, which the shell cannot copy from the rtl; "
                     "the testbench reaches memories through core_backdoor")
        nets[net], fields = types.read(member["type"])
        width, lsb = nets[net], 0
        for field in parts[index + 1:]:
            if field not in fields:
                sys.exit(f"probe {name}: {field} is not a field of its net {net}")
            offset, width, fields = fields[field]
            lsb += offset
        probes[name] = {"net": net, "lsb": lsb, "width": width}
    if unknown:
        sys.exit("probes that are neither ports nor nets of the core: " + ", ".join(unknown))
    return {"nets": nets, "probes": probes}


def probes_command(args):
    names = sorted({name for testbench in args.tb for name in references(testbench)})
    table = resolve(elaborate(args.sources), names)
    text = json.dumps(table, indent=1, sort_keys=True) + "\n"

    # an unchanged table is left alone and another replaced whole, because parallel runs of make
    # read it
    path = Path(args.table)
    if not path.exists() or path.read_text() != text:
        partial = path.with_name(f"{path.name}.{os.getpid()}")
        partial.write_text(text)
        os.replace(partial, path)
    print(f"{args.table}: {len(table['probes'])} probes on {len(table['nets'])} nets")


def block(tree, depth):
    lines, pad = [], "  " * depth
    for name, node in tree.items():
        if isinstance(node, dict):
            lines += [f"{pad}if (1) begin : {name}"] + block(node, depth + 1) + [f"{pad}end"]
        else:
            lines += [f"{pad}{node[0]} {name};", f"{pad}assign {name} = {node[1]};"]
    return lines


def renamed(text, name, source):
    """The text with its module napier_core renamed."""
    text, count = re.subn(r"^module napier_core\b", f"module {name}", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source} has no module napier_core")
    return text


# memories that core_backdoor reaches, with their word widths; every one is 2,048 words deep
BACKDOOR = {"counters.rule_ram.mem": 36, "counters.byte_ram.mem": 36, "frame_store.data_ram.mem": 128}
CELL = re.compile(r"^  DP16KD #\((.*?)\n  \) \\(\S+)  \((.*?)\n  \);", re.S | re.M)


def memory_cells(netlist):
    """Per backdoor memory, the names of its DP16KD cells in the netlist, lane 9 x k + l of a word
    on DIA l of cell k, and the word address on ADA3 to ADA13 as the cell's row in 9-bit mode."""
    found = {memory: {} for memory in BACKDOOR}
    for parameters, name, pins in CELL.findall(netlist):
        memory, _, place = name.rpartition(".")
        memory, _, row = memory.rpartition(".")
        if memory not in BACKDOOR:
            continue
        width = re.search(r"\.DATA_WIDTH_A\(32'd(\d+)\)", parameters)
        if row != "0" or not width or width.group(1) != "9":
            sys.exit(f"backdoor memory {memory}: cell {name} is not one 2,048 x 9 column")
        connected = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        if any(connected.get(f"ADA{bit}") != "1'h0" for bit in range(3)) or \
                any(connected.get(f"ADA{bit}", "1'h0").startswith("1'h") for bit in range(3, 14)):
            sys.exit(f"backdoor memory {memory}: cell {name} is not addressed on ADA3 to ADA13")
        found[memory][int(place)] = (name, connected)

    cells = {}
    for memory, width in BACKDOOR.items():
        columns = -(-width // 9)
        if sorted(found[memory]) != list(range(columns)):
            sys.exit(f"backdoor memory {memory}: cells {sorted(found[memory])} in the netlist, "
                     f"expected 0 to {columns - 1}")
        nets = set()
        for column, (name, connected) in found[memory].items():
            for lane in range(9):
                bit = 9 * column + lane
                data = re.fullmatch(r"(\S+) \[(\d+)\]", connected.get(f"DIA{lane}", ""))
                if bit < width and (not data or int(data.group(2)) != bit):
                    sys.exit(f"backdoor memory {memory}: word bit {bit} is not on DIA{lane} of {name}")
                if data:
                    nets.add(data.group(1))
        if len(nets) != 1:
            sys.exit(f"backdoor memory {memory}: write data from {sorted(nets)}")
        cells[memory] = [found[memory][column][0] for column in range(columns)]
    return cells


def word(cells, memory, index, gates):
    """A memory word as the concatenation of its cells' rows."""
    return "{" + ", ".join(f"{gates}.\\{cells[memory][column]} .mem[{index}]"
                           for column in reversed(range(len(cells[memory])))) + "}"


def writes(cells, gates, rtl):
    """Case items of the write requests 1 to 3 of tb/top/core_backdoor.sv on the rtl core under
    rtl and, unless gates is None, on the block RAM cells of the netlist under gates."""
    rule, byte, store = BACKDOOR
    lines = ["        4'd1: begin"]
    if gates is not None:
        lines.append("          case (value[6:0])")
        for bit in range(BACKDOOR[store]):
            cell = f"{gates}.\\{cells[store][bit // 9]} .mem[row][{bit % 9}]"
            lines.append(f"            7'd{bit}: {cell} <= !{cell};")
        lines += ["            default: ;", "          endcase"]
    lines += [f"          {rtl}.{store}[row][value[6:0]] <= !{rtl}.{store}[row][value[6:0]];", "        end"]
    for kind, memory in ((2, rule), (3, byte)):
        lines.append(f"        4'd{kind}: begin")
        if gates is not None:
            lines.append(f"          {word(cells, memory, 'row', gates)} <= "
                         f"{9 * len(cells[memory])}'(value[35:0]);")
        lines += [f"          {rtl}.{memory}[row] <= value[35:0];", "        end"]
    return lines


def backdoor(name, reads, items):
    lines = [f"module {name} (",
             "  input  logic        clk,",
             "  input  logic [31:0] count,",
             "  input  logic [3:0]  kind,",
             "  input  logic [15:0] address,",
             "  input  logic [63:0] value",
             ");",
             ""] + reads + [
             "  logic [31:0] seen = '0;",
             "  wire  [10:0] row = address[10:0];",
             "",
             "  always @(posedge clk)",
             "    if (count != seen) begin",
             "      seen <= count;",
             "      case (kind)"] + items + [
             "        default: ;",
             "      endcase",
             "    end",
             "",
             "endmodule",
             ""]
    return "\n".join(lines)


def netlist_backdoor(cells):
    """core_backdoor of the netlist build: the requests served on the netlist's block RAM cells and
    on the rtl copy together, every word that a request reads compared between the two."""
    gates, rtl = "tb_top.dut.core.gates", "tb_top.dut.core.shadow"
    rule, byte, store = BACKDOOR
    stored = 9 * len(cells[store])
    reads = ['  import "DPI-C" function void tb_counter(input int rule, input longint packets, input longint bytes);',
             '  import "DPI-C" function void tb_error(input string what);',
             "",
             "  logic [35:0] packets, bytes;",
             f"  logic [{stored - 1}:0] stored;",
             ""]
    items = ["        4'd0:",
             "          for (int r = 0; r < 2048; r++) begin",
             f"            packets = 36'({word(cells, rule, 'r', gates)});",
             f"            bytes   = 36'({word(cells, byte, 'r', gates)});",
             "            tb_counter(r, longint'(packets), longint'(bytes));",
             f"            if (packets !== {rtl}.{rule}[r] || bytes !== {rtl}.{byte}[r])",
             '              tb_error($sformatf("backdoor: rule %0d counters %0h %0h in the netlist, %0h %0h in the rtl copy",',
             f"                                 r, packets, bytes, {rtl}.{rule}[r], {rtl}.{byte}[r]));",
             "          end"]
    flip = writes(cells, gates, rtl)
    check = [f"          stored = {word(cells, store, 'row', gates)};",
             f"          if (stored[{BACKDOOR[store] - 1}:0] !== {rtl}.{store}[row])",
             '            tb_error($sformatf("backdoor: frame-store row %0d %0h in the netlist, %0h in the rtl copy",',
             f"                               row, stored[{BACKDOOR[store] - 1}:0], {rtl}.{store}[row]));"]
    return backdoor("core_backdoor", reads, items + flip[:1] + check + flip[1:])


def equiv_backdoor(cells):
    """Write requests replayed from a recording on both cores of the equivalence bench, the
    netlist's part only in its mapped build."""
    rtl_only = writes(cells, None, "equiv_top.rtl")
    both = writes(cells, "equiv_top.mapped", "equiv_top.rtl") if cells else rtl_only
    return backdoor("equiv_backdoor", [], ["`ifdef EQUIV_MAPPED"] + both + ["`else"] + rtl_only + ["`endif"])


def replace(path, text):
    """Written only when changed and then by a rename, since a testbench build may be reading it."""
    if not path.exists() or path.read_text() != text:
        partial = path.with_name(f"{path.name}.{os.getpid()}")
        partial.write_text(text)
        os.replace(partial, path)


def shell_command(args):
    netlist = Path(args.netlist).read_text()
    rtl = Path(args.rtl).read_text()
    table = json.loads(Path(args.table).read_text())
    found = ports(args.rtl)
    cells = memory_cells(netlist)

    # the rtl port list, up to the first line that closes it
    header = rtl[rtl.index("module napier_core"):]
    header = header[:header.index("\n);") + 4]

    # probes read the rtl copy, since the netlist keeps no internal net whole
    tree = {}
    for name, probe in sorted(table["probes"].items()):
        *scopes, leaf = name.split(".")
        if scopes and scopes[0] in ("gates", "shadow"):
            sys.exit(f"probe {name}: {scopes[0]} is an instance of the shell")
        node = tree
        for scope in scopes:
            node = node.setdefault(scope, {})
            if not isinstance(node, dict):
                sys.exit(f"probe {name}: {scope} is both a signal and a scope")
        if isinstance(node.get(leaf), dict):
            sys.exit(f"probe {name} is both a signal and a scope")
        width, lsb = probe["width"], probe["lsb"]
        source = f"shadow.{probe['net']}"
        if width != table["nets"][probe["net"]]:
            source += f"[{lsb + width - 1}:{lsb}]"
        node[leaf] = ("logic" if width == 1 else f"logic [{width - 1}:0]", source)

    outputs = [(kind, name) for direction, kind, name in found if direction == "output"]
    connections = ["    .clk"] + [f"    .{name}({'shadow_' if direction == 'output' else ''}{name})"
                                  for direction, _, name in found]
    lines = ([header, "", "  napier_core_gates gates (.*);", ""] +
             [f"  {kind} shadow_{name};" for kind, name in outputs] +
             ["", "  napier_core_shadow shadow (", ",\n".join(connections), "  );", ""] +
             block(tree, 1) + ["", "endmodule", ""])

    # the models are read in place; their digest keys the testbench build to their content
    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip())
    models = [datdir / "ecp5" / "common_sim.vh", datdir / "ecp5" / "ccu2c_sim.vh",
              ROOT / "sim" / "ecp5_ram_models.sv"]
    digest = hashlib.sha256(b"".join(model.read_bytes() for model in models)).hexdigest()
    includes = ([f"// cell models {digest[:16]}", "`define NO_INCLUDES"] +
                [f'`include "{model}"' for model in models] + ["`undef NO_INCLUDES"])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    target = out / "napier_core.sv"
    replace(target, "\n".join(includes) + "\n\n" + renamed(netlist, "napier_core_gates", args.netlist) +
            "\n" + renamed(rtl, "napier_core_shadow", args.rtl) + "\n" + "\n".join(lines))
    print(f"{target}: netlist as napier_core_gates, {len(table['probes'])} probes from the rtl copy")

    replace(out / "core_backdoor.sv", netlist_backdoor(cells))
    print(f"{out / 'core_backdoor.sv'}: " +
          ", ".join(f"{memory} on {len(names)} cells" for memory, names in cells.items()))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probes = commands.add_parser("probes")
    probes.add_argument("--tb", action="append", required=True)
    probes.add_argument("--table", required=True)
    probes.add_argument("sources", nargs="+")

    shell = commands.add_parser("shell")
    shell.add_argument("--rtl", default="rtl/core/napier_core.sv")
    shell.add_argument("--netlist", required=True)
    shell.add_argument("--table", required=True)
    shell.add_argument("--out", required=True)

    args = parser.parse_args()
    (probes_command if args.command == "probes" else shell_command)(args)


if __name__ == "__main__":
    main()
