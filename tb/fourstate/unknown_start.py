#!/usr/bin/env python3
"""usage: unknown_start.py NETLIST OUT

Writes the module fourstate_unknown_start, which makes every flip-flop of the core netlist unknown
1 ps after time zero."""
import re
import sys
from pathlib import Path

SCOPE = "tb_fourstate.dut.core"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist = Path(sys.argv[1]).read_text()
    names = re.findall(r"^\s*TRELLIS_FF #\(.*?^\s*\) (\\\S+ |\S+) \($", netlist, re.S | re.M)
    cells = len(re.findall(r"^\s*TRELLIS_FF #\(", netlist, re.M))
    if not names or len(names) != cells:
        sys.exit(f"{sys.argv[1]}: {len(names)} flip-flop names read of {cells} TRELLIS_FF cells")

    # yosys's model starts each flip-flop at its reset value, as the device's configuration
    # does, which would hide a flip-flop that no reset reaches
    lines = ["`timescale 1ns/1ps", "", "module fourstate_unknown_start;", "", "  initial begin",
             "    #0.001;"]
    lines += [f"    {SCOPE}.{name.rstrip()} .Q = 1'bx;" if name.startswith("\\") else
              f"    {SCOPE}.{name}.Q = 1'bx;" for name in names]
    lines += [f'    $display("FOURSTATE {len(names)} flip-flops of the core start unknown");',
              "  end", "", "endmodule", ""]
    Path(sys.argv[2]).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
