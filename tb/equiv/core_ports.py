#!/usr/bin/env python3
"""Port list of napier_core, read from its RTL, written out as the recorder's bind statement for
the top-level testbench and as the replay top of the equivalence bench."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def ports(path):
    """(direction, type, name) of every port of napier_core except its clock, in RTL order."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    start = re.search(r"\bmodule\s+napier_core\b[^(]*?(?:#\s*\(.*?\)\s*)?\(", text, re.S)
    if not start:
        sys.exit(f"{path}: no module napier_core")
    depth, index = 1, start.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    body = text[start.end():index - 1]

    # split at the commas outside brackets
    items, depth, current = [], 0, ""
    for char in body:
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(char, 0)
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)

    found, direction, kind = [], None, None
    for item in (" ".join(item.split()) for item in items):
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(.*?)\s*\b([A-Za-z_]\w*)", item)
        if not match:
            sys.exit(f"{path}: cannot read the port '{item}'")
        if match.group(1):
            direction, kind = match.group(1), match.group(2) or "logic"
        elif match.group(2):
            kind = match.group(2)
        if direction is None:
            sys.exit(f"{path}: port '{item}' has no direction")
        if direction == "inout":
            sys.exit(f"{path}: inout port {match.group(3)} cannot be replayed")
        found.append((direction, kind, match.group(3)))

    if not found or found[0][2] != "clk":
        sys.exit(f"{path}: the first port of napier_core must be clk")
    return found[1:]


def concat(names, prefix=""):
    return "{" + ", ".join(prefix + name for name in names) + "}"


def widths(names):
    return "{" + ", ".join(f"16'($bits({name}))" for name in names) + "}"


def bind(found):
    inputs = [name for direction, _, name in found if direction == "input"]
    outputs = [name for direction, _, name in found if direction == "output"]
    names = " ".join(inputs) + " | " + " ".join(outputs)
    return f"""bind napier_core core_recorder #(
  .INPUT_BITS($bits({concat(inputs)})),
  .OUTPUT_BITS($bits({concat(outputs)})),
  .PORT_COUNT({len(found)}),
  .NAMES("{names}"),
  .WIDTHS({widths(inputs + outputs)})
) recorder (
  .clk(clk),
  .inputs({concat(inputs)}),
  .outputs({concat(outputs)})
);
"""


def replay_top(found):
    inputs = [name for direction, _, name in found if direction == "input"]
    outputs = [name for direction, _, name in found if direction == "output"]
    lines = ["module equiv_top (clk, inputs, rtl_outputs, mapped_outputs, port_widths, backdoor_count,",
             "                   backdoor_kind, backdoor_address, backdoor_value);", "",
             "  import np_pkg::*;", ""]
    for _, kind, name in found:
        if name in inputs:
            lines.append(f"  {kind} in_{name};")
        else:
            lines.append(f"  {kind} rtl_{name}, mapped_{name};")

    lines += ["",
              f"  localparam int INPUT_BITS = $bits({concat(inputs, 'in_')});",
              f"  localparam int OUTPUT_BITS = $bits({concat(outputs, 'rtl_')});",
              "",
              "  input  logic                    clk;",
              "  input  logic [INPUT_BITS-1:0]  inputs;",
              "  output logic [OUTPUT_BITS-1:0] rtl_outputs, mapped_outputs;",
              f"  output logic [{16 * len(found) - 1}:0]        port_widths;",
              "  input  logic [31:0]            backdoor_count;",
              "  input  logic [3:0]             backdoor_kind;",
              "  input  logic [15:0]            backdoor_address;",
              "  input  logic [63:0]            backdoor_value;",
              "",
              f"  assign {concat(inputs, 'in_')} = inputs;",
              f"  assign rtl_outputs = {concat(outputs, 'rtl_')};",
              "  assign port_widths = {" + ", ".join(
                  f"16'($bits({'in_' if name in inputs else 'rtl_'}{name}))" for name in inputs + outputs)
              + "};",
              ""]

    def instance(module, side):
        connections = ["    .clk(clk)"]
        for _, _, name in found:
            connections.append(f"    .{name}({'in' if name in inputs else side}_{name})")
        return [f"  {module} {side} ("] + [",\n".join(connections)] + ["  );"]

    lines += instance("napier_core", "rtl")
    lines += ["", "  equiv_backdoor backdoor (", "    .clk(clk),", "    .count(backdoor_count),",
              "    .kind(backdoor_kind),", "    .address(backdoor_address),", "    .value(backdoor_value)",
              "  );"]
    lines += ["", "`ifdef EQUIV_MAPPED", ""]
    lines += instance("napier_core_mapped", "mapped")
    lines += ["", f"  assign mapped_outputs = {concat(outputs, 'mapped_')};", "", "`else", "",
              "  assign mapped_outputs = rtl_outputs;", "", "`endif", "", "endmodule", ""]
    return "\n".join(lines)


def names_header(found):
    inputs = [name for direction, _, name in found if direction == "input"]
    outputs = [name for direction, _, name in found if direction == "output"]
    quoted = lambda names: ", ".join(f'"{name}"' for name in names)
    return (f"static const char* const input_names[] = {{{quoted(inputs)}}};\n"
            f"static const char* const output_names[] = {{{quoted(outputs)}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "core" / "napier_core.sv"))
    parser.add_argument("--bind", help="bind statement of the recorder")
    parser.add_argument("--top", help="replay top of the equivalence bench")
    parser.add_argument("--names", help="C++ table of the port names")
    args = parser.parse_args()

    found = ports(args.rtl)
    if args.bind:
        Path(args.bind).write_text(bind(found))
    if args.top:
        Path(args.top).write_text(replay_top(found))
    if args.names:
        Path(args.names).write_text(names_header(found))
    inputs = sum(1 for direction, _, _ in found if direction == "input")
    print(f"napier_core: {inputs} inputs, {len(found) - inputs} outputs besides clk", file=sys.stderr)


if __name__ == "__main__":
    main()
