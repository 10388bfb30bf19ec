#!/usr/bin/env python3
"""Check the pin plan against the Trellis I/O database and write the LPF and
the pin table of the interface document from it."""

import argparse
import csv
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
IO_TYPE_VOLTS = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
DIRECTIONS = {"in": "input", "out": "output", "inout": "bidirectional"}
ROLES = ("io", "clock", "pll")
PIN_COLUMNS = ["group", "signal", "direction", "bank", "io_type", "pin", "role", "mhz", "attributes"]


class PlanError(Exception):
    pass


def read_csv(path, columns):
    try:
        with open(path, newline="") as f:
            reader = csv.DictReader(f)
            if reader.fieldnames != columns:
                raise PlanError(f"{path}: header must be {','.join(columns)}")
            rows = []
            for line, row in enumerate(reader, start=2):
                if None in row or any(row[c] is None for c in columns):
                    raise PlanError(f"{path}:{line}: expected {len(columns)} fields")
                row["line"] = f"{path}:{line}"
                rows.append(row)
            return rows
    except OSError as e:
        raise PlanError(f"cannot read {path}: {e.strerror}")


def load_iodb(path):
    try:
        with open(path) as f:
            db = json.load(f)
    except (OSError, ValueError) as e:
        raise PlanError(f"cannot read the I/O database {path}: {e}")
    if PACKAGE not in db.get("packages", {}):
        raise PlanError(f"{path} has no package {PACKAGE}")
    sites = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for pin, loc in db["packages"][PACKAGE].items():
        meta = sites.get((loc["row"], loc["col"], loc["pio"]))
        if meta is None:
            continue
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", ""),
                     "row": loc["row"], "col": loc["col"], "pio": loc["pio"]}
    return pins


def port_bits(top_path):
    """Every bit of every port of the top level, as LPF names."""
    try:
        text = open(top_path).read()
    except OSError as e:
        raise PlanError(f"cannot read {top_path}: {e.strerror}")
    text = re.sub(r"//.*", "", text)
    header = re.search(r"module\s+\w+\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        raise PlanError(f"{top_path}: no module header found")
    bits = {}
    for decl in header.group(2).split(","):
        m = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?"
                         r"(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", decl)
        if m is None:
            raise PlanError(f"{top_path}: cannot parse port declaration '{decl.strip()}'")
        kind, high, low, name = m.groups()
        direction = {"input": "in", "output": "out", "inout": "inout"}[kind]
        if high is None:
            bits[name] = direction
        else:
            for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{i}]"] = direction
    return bits


def check(pins, banks, clocks, db, top_bits):
    errors = []
    vccio = {}
    for b in banks:
        try:
            vccio[int(b["bank"])] = float(b["vccio"])
        except ValueError:
            errors.append(f"{b['line']}: bad bank or voltage")

    seen_signal, seen_pin = {}, {}
    for p in pins:
        where, name, pin = p["line"], p["signal"], p["pin"]
        if not re.fullmatch(r"\w+(\[\d+\])?", name):
            errors.append(f"{where}: bad signal name '{name}'")
        if name in seen_signal:
            errors.append(f"{where}: signal {name} already placed at {seen_signal[name]}")
        seen_signal[name] = where
        if pin in seen_pin:
            errors.append(f"{where}: pin {pin} already used by {seen_pin[pin]}")
        seen_pin[pin] = name
        if p["direction"] not in DIRECTIONS:
            errors.append(f"{where}: direction must be one of {', '.join(DIRECTIONS)}")
        if p["role"] not in ROLES:
            errors.append(f"{where}: role must be one of {', '.join(ROLES)}")
        if p["io_type"] not in IO_TYPE_VOLTS:
            errors.append(f"{where}: unknown I/O standard {p['io_type']}")
        site = db.get(pin)
        if site is None:
            errors.append(f"{where}: {pin} is not a user I/O of {PACKAGE}")
            continue
        try:
            bank = int(p["bank"])
        except ValueError:
            errors.append(f"{where}: bad bank '{p['bank']}'")
            continue
        if site["bank"] != bank:
            errors.append(f"{where}: {pin} is in bank {site['bank']}, the plan says bank {bank}")
        if site["bank"] not in vccio:
            errors.append(f"{where}: bank {site['bank']} of {pin} has no VCCIO in the bank plan")
        elif p["io_type"] in IO_TYPE_VOLTS and IO_TYPE_VOLTS[p["io_type"]] != vccio[site["bank"]]:
            errors.append(f"{where}: {p['io_type']} in bank {site['bank']} at {vccio[site['bank']]} V")
        function = site["function"]
        if p["role"] == "clock":
            if not function.startswith("PCLKT"):
                errors.append(f"{where}: clock input {name} on {pin} ({function or 'no special function'}),"
                              " not the true pin of a PCLK pair")
        elif p["role"] == "pll":
            if not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
                errors.append(f"{where}: PLL input {name} on {pin} ({function or 'no special function'}),"
                              " not a true PLL input pin")
        if p["role"] in ("clock", "pll"):
            if p["direction"] != "in":
                errors.append(f"{where}: clock pin {name} must be an input")
            try:
                float(p["mhz"])
            except ValueError:
                errors.append(f"{where}: clock pin {name} needs its frequency in MHz")
        elif p["mhz"]:
            errors.append(f"{where}: frequency given for {name}, which is not a clock pin")
        for attribute in p["attributes"].split():
            if not re.fullmatch(r"(PULLMODE|DRIVE|SLEWRATE|HYSTERESIS|TERMINATION)=\w+", attribute):
                errors.append(f"{where}: unsupported I/O attribute '{attribute}'")

    for c in clocks:
        try:
            float(c["mhz"])
        except ValueError:
            errors.append(f"{c['line']}: bad frequency")

    if top_bits is not None:
        for name, direction in top_bits.items():
            if name not in seen_signal:
                errors.append(f"top-level port {name} has no pin")
        for p in pins:
            if p["signal"] in top_bits and top_bits[p["signal"]] != p["direction"]:
                errors.append(f"{p['line']}: {p['signal']} is {top_bits[p['signal']]} in the top level")
            elif p["signal"] not in top_bits:
                errors.append(f"{p['line']}: {p['signal']} is not a port of the top level")
    return errors


def lpf_text(pins, clocks, sources):
    out = [f"# generated by tools/pinplan.py from {', '.join(sources)}, do not edit", "",
           "# clocks"]
    for p in pins:
        if p["role"] in ("clock", "pll"):
            out.append(f'FREQUENCY PORT "{p["signal"]}" {p["mhz"]} MHZ;')
    for c in clocks:
        out.append(f'FREQUENCY NET "{c["net"]}" {c["mhz"]} MHZ;')
    group = None
    for p in pins:
        if p["group"] != group:
            group = p["group"]
            out += ["", f"# {group}"]
        attributes = " ".join([f"IO_TYPE={p['io_type']}"] + p["attributes"].split())
        out.append(f'LOCATE COMP "{p["signal"]}" SITE "{p["pin"]}";')
        out.append(f'IOBUF PORT "{p["signal"]}" {attributes};')
    return "\n".join(out) + "\n"


def rst_text(pins, sources):
    header = ["Signal", "Direction", "Bank", "I/O standard", "Pin"]
    rows = [[p["signal"], DIRECTIONS[p["direction"]], p["bank"], p["io_type"], p["pin"]] for p in pins]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    out = [f".. generated by tools/pinplan.py from {', '.join(sources)}, do not edit", "",
           rule, line(header), rule]
    out += [line(r) for r in rows]
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--pins", default=os.path.join(root, "constraints/pins.csv"))
    parser.add_argument("--banks", default=os.path.join(root, "constraints/banks.csv"))
    parser.add_argument("--clocks", default=os.path.join(root, "constraints/clocks.csv"))
    parser.add_argument("--top", default=os.path.join(root, "rtl/top/napier_top.sv"),
                        help="top level whose ports must match the plan, 'none' to skip")
    parser.add_argument("--lpf", default=os.path.join(root, "constraints/napier.lpf"))
    parser.add_argument("--rst", default=os.path.join(root, "doc/interface_pins.rst"))
    parser.add_argument("--check", action="store_true",
                        help="check only, and fail if the written files differ from what would be written")
    args = parser.parse_args()

    try:
        db = load_iodb(args.iodb)
        pins = read_csv(args.pins, PIN_COLUMNS)
        banks = read_csv(args.banks, ["bank", "vccio"])
        clocks = read_csv(args.clocks, ["net", "mhz"])
        top_bits = None if args.top == "none" else port_bits(args.top)
        errors = check(pins, banks, clocks, db, top_bits)
    except PlanError as e:
        errors = [str(e)]
    if errors:
        for e in errors:
            print(f"pinplan: error: {e}", file=sys.stderr)
        print(f"pinplan: {len(errors)} error(s), nothing written", file=sys.stderr)
        return 1

    sources = [os.path.relpath(p, root) for p in (args.pins, args.banks, args.clocks)]
    outputs = {args.lpf: lpf_text(pins, clocks, sources), args.rst: rst_text(pins, [sources[0]])}
    stale = []
    for path, text in outputs.items():
        if args.check:
            try:
                current = open(path).read()
            except OSError:
                current = None
            if current != text:
                stale.append(path)
        else:
            with open(path, "w") as f:
                f.write(text)
    if stale:
        for path in stale:
            print(f"pinplan: error: {path} is not what the pin plan generates", file=sys.stderr)
        return 1

    by_bank = {}
    for p in pins:
        by_bank[int(p["bank"])] = by_bank.get(int(p["bank"]), 0) + 1
    summary = ", ".join(f"bank {b} {n}" for b, n in sorted(by_bank.items()))
    print(f"pinplan: {len(pins)} pins checked ({summary}), "
          f"{sum(p['role'] == 'clock' for p in pins)} clock inputs on PCLK pins, "
          f"{sum(p['role'] == 'pll' for p in pins)} on a PLL input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
