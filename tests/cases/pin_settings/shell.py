"""A shell with the image's ports, for placing every pin of the plan without the design."""
import csv
import re


def shell_verilog(pins_csv):
    ports = {}
    for row in csv.DictReader(open(pins_csv)):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", row["signal"])
        name, index = match.group(1), match.group(2)
        width, direction = ports.get(name, (0, row["direction"]))
        ports[name] = (max(width, int(index) + 1) if index is not None else 0, direction)

    declarations, body = [], []
    inputs = [n for n, (_, d) in ports.items() if d in ("in", "inout")]
    for name, (width, direction) in ports.items():
        kind = {"in": "input", "out": "output", "inout": "inout"}[direction]
        declarations.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{name}")
    # every input reaches a register, every output and bidirectional pin is driven from one
    body.append("  reg [63:0] state;")
    body.append(f"  always @(posedge osc_25m) state <= {{state[62:0], ^{{{', '.join(inputs)}}}}};")
    for name, (width, direction) in ports.items():
        bits = max(width, 1)
        if direction == "out":
            body.append(f"  assign {name} = state[{bits - 1}:0];")
        elif direction == "inout":
            body.append(f"  assign {name} = state[63] ? {bits}'bz : state[{bits - 1}:0];")
    return "module shell (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n"
