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


def shell_command(args):
    netlist = Path(args.netlist).read_text()
    rtl = Path(args.rtl).read_text()
    table = json.loads(Path(args.table).read_text())
    found = ports(args.rtl)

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

    # written only when changed and then by a rename, since a testbench build may be reading it
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    target = out / "napier_core.sv"
    text = ("\n".join(includes) + "\n\n" + renamed(netlist, "napier_core_gates", args.netlist) + "\n" +
            renamed(rtl, "napier_core_shadow", args.rtl) + "\n" + "\n".join(lines))
    if not target.exists() or target.read_text() != text:
        partial = out / f"napier_core.sv.{os.getpid()}"
        partial.write_text(text)
        os.replace(partial, target)
    print(f"{target}: netlist as napier_core_gates, {len(table['probes'])} probes from the rtl copy")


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
