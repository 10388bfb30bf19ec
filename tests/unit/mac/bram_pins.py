#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

TOP = """module pins_top(input logic wclk, rclk, we, re, input logic [8:0] waddr, raddr,
                 input logic [{msb}:0] wdata, output logic [{msb}:0] rdata);
  tw_ram_2c #(.WIDTH({width}), .DEPTH(512), .OUTREG({outreg})) ram (.*);
endmodule
"""

# pins whose connection carries the data and address bit order
ORDERED = [f"{p}{i}" for p in ("DIA", "DIB", "DOA", "DOB") for i in range(18)] + \
          [f"{p}{i}" for p in ("ADA", "ADB") for i in range(4, 14)]


def blocks(wrapper, width, outreg, work):
    top = os.path.join(work, f"top_{outreg}.sv")
    out = os.path.join(work, f"pins_{outreg}.json")
    with open(top, "w") as f:
        f.write(TOP.format(msb=width - 1, width=width, outreg=outreg))
    model = os.path.join(HERE, "dp16kd_model.sv")
    subprocess.run(["yosys", "-q", "-p", f"read_slang {model} {wrapper} {top} --top pins_top; "
                    f"synth_ecp5 -top pins_top -json {out}"], check=True)
    module = json.load(open(out))["modules"]["pins_top"]
    names = {}
    for port, info in module["ports"].items():
        for i, bit in enumerate(info["bits"]):
            names[bit] = f"{port}[{i}]"
    found = []
    for cell in module["cells"].values():
        if cell["type"] != "DP16KD":
            continue
        pins = {pin: names.get(bits[0], str(bits[0])) for pin, bits in cell["connections"].items()}
        found.append((pins, cell["parameters"]))
    return sorted(found, key=lambda block: block[0].get("DIA0", ""))


def main():
    parser = argparse.ArgumentParser(description="compare the pins of the hand-placed DP16KD blocks "
                                     "with those yosys infers for the same memory")
    parser.add_argument("--wrapper", default=os.path.join(ROOT, "rtl", "tech", "ecp5", "tw_ram_2c.sv"))
    parser.add_argument("--width", type=int, default=144)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        inferred = blocks(args.wrapper, args.width, 0, work)
        placed = blocks(args.wrapper, args.width, 1, work)

    errors = []
    if not inferred or len(inferred) != len(placed):
        errors.append(f"{len(inferred)} inferred blocks against {len(placed)} placed")
    for n, ((want, _), (got, params)) in enumerate(zip(inferred, placed)):
        for pin in ORDERED:
            if want.get(pin) != got.get(pin):
                errors.append(f"block {n} {pin}: inferred {want.get(pin)}, placed {got.get(pin)}")
        for mode in ("REGMODE_A", "REGMODE_B"):
            if params.get(mode) != "OUTREG":
                errors.append(f"block {n} {mode} is {params.get(mode)}")

    for line in errors[:20]:
        print("ERROR", line)
    if errors:
        print(f"FAIL: {len(errors)} differences")
        return 1
    print(f"PASS: {len(placed)} blocks, {len(ORDERED)} ordered pins each, REGMODE OUTREG")
    return 0


if __name__ == "__main__":
    sys.exit(main())
