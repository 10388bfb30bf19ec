#!/usr/bin/env python3
"""Check the pin plan against the Trellis I/O database and write the LPF and
the pin tables of the interface document from it."""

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
SETTING_COLUMNS = ["class", "signals", "drive", "slew", "pull", "board", "reason"]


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


def load_enums(iodb_path):
    """Values that the bitstream database gives each PIO setting, read from the tile data
    beside the device folder of the I/O database."""
    tiledata = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(iodb_path))), "tiledata")
    values = {"DRIVE": set(), "SLEWRATE": set(), "PULLMODE": set()}
    try:
        tiles = sorted(os.listdir(tiledata))
    except OSError as e:
        raise PlanError(f"cannot read the tile database {tiledata}: {e.strerror}")
    for tile in tiles:
        if not tile.startswith(("PIC", "PIO")):
            continue
        name, current = os.path.join(tiledata, tile, "bits.db"), None
        try:
            lines = open(name).read().splitlines()
        except OSError:
            continue
        for line in lines:
            match = re.match(r"\.config_enum PIO[A-D]\.(\w+)", line)
            if match:
                current = match.group(1) if match.group(1) in values else None
            elif not line.strip() or line.startswith("."):
                current = None
            elif current:
                values[current].add(line.split()[0])
    if not all(values.values()):
        raise PlanError(f"{tiledata} gives no values for " +
                        ", ".join(k for k, v in values.items() if not v))
    return values


def settings_of(pins, classes, enums):
    """The setting class of every pin, and the errors of the classes."""
    errors, of = [], {}
    for c in classes:
        where = c["line"]
        try:
            c["pattern"] = re.compile(c["signals"])
        except re.error as e:
            errors.append(f"{where}: bad signal pattern: {e}")
            c["pattern"] = re.compile(r"(?!)")
        if c["drive"] and c["drive"] not in enums["DRIVE"]:
            errors.append(f"{where}: drive {c['drive']} is not one of {', '.join(sorted(enums['DRIVE'], key=int))}")
        if c["slew"] and c["slew"] not in enums["SLEWRATE"]:
            errors.append(f"{where}: slew {c['slew']} is not one of {', '.join(sorted(enums['SLEWRATE']))}")
        if c["pull"] not in enums["PULLMODE"]:
            errors.append(f"{where}: pull '{c['pull']}' is not one of {', '.join(sorted(enums['PULLMODE']))}")
        if not c["reason"].strip() or not c["board"].strip():
            errors.append(f"{where}: class {c['class']} gives no reason or board connection")
    for p in pins:
        hits = [c for c in classes if c["pattern"].fullmatch(p["signal"])]
        if len(hits) != 1:
            errors.append(f"{p['line']}: {p['signal']} matches {len(hits)} setting classes, not one")
            continue
        c, where, name = hits[0], p["line"], p["signal"]
        of[name] = c
        drives = p["direction"] in ("out", "inout")
        if drives and not c["slew"]:
            errors.append(f"{where}: output {name} has no slew ({c['class']})")
        if not drives and (c["slew"] or c["drive"]):
            errors.append(f"{where}: input {name} has a drive or slew ({c['class']})")
        if drives and p["io_type"] == "LVCMOS33" and not c["drive"]:
            errors.append(f"{where}: 3.3 V output {name} has no drive ({c['class']})")
        if c["drive"] and p["io_type"] != "LVCMOS33":
            # nextpnr writes the drive of 3.3 V pins only and warns about any other
            errors.append(f"{where}: drive set on {p['io_type']} pin {name}, which nextpnr cannot set")
        if p["attributes"].strip():
            errors.append(f"{where}: {name} carries attributes, which belong in the setting classes")
    return of, errors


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


def setting_words(p, c):
    words = [f"DRIVE={c['drive']}"] if c["drive"] else []
    words += [f"SLEWRATE={c['slew']}"] if c["slew"] else []
    return words + [f"PULLMODE={c['pull']}"]


def lpf_text(pins, clocks, settings, sources):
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
        out.append(f'LOCATE COMP "{p["signal"]}" SITE "{p["pin"]}";')
        out.append(f'IOBUF PORT "{p["signal"]}" IO_TYPE={p["io_type"]};')
        out.append(f'IOBUF PORT "{p["signal"]}" {" ".join(setting_words(p, settings[p["signal"]]))};')
    return "\n".join(out) + "\n"


def table(header, rows):
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def wrapped(text, width):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}".strip()
    return lines + [line] if line else [""]


def grid(header, rows, widths):
    """A grid table whose cells wrap at the given widths."""
    rule = "+" + "+".join("-" * (w + 2) for w in widths) + "+"

    def block(cells, bar="-"):
        parts = [wrapped(c, w) for c, w in zip(cells, widths)]
        out = []
        for i in range(max(len(x) for x in parts)):
            out.append("| " + " | ".join((x[i] if i < len(x) else "").ljust(w)
                                         for x, w in zip(parts, widths)) + " |")
        return out + ["+" + "+".join(bar * (w + 2) for w in widths) + "+"]

    out = [rule] + block(header, "=")
    for r in rows:
        out += block(r)
    return out


def rst_text(pins, banks, classes, settings, db, sources):
    dash = "-"
    rows = []
    for p in pins:
        c = settings[p["signal"]]
        drives = p["direction"] in ("out", "inout")
        drive = c["drive"] + " mA" if c["drive"] else ("not set" if drives else dash)
        rows.append([p["signal"], DIRECTIONS[p["direction"]], p["bank"], p["io_type"], p["pin"],
                     drive, c["slew"].lower() or dash, c["pull"].lower()])
    out = [f".. generated by tools/pinplan.py from {', '.join(sources)}, do not edit", "",
           "Pin plan", "~~~~~~~~", ""]
    out += table(["Signal", "Direction", "Bank", "I/O standard", "Pin", "Drive", "Slew", "Pull"], rows)

    out += ["", "I/O settings", "~~~~~~~~~~~~", ""]
    rows = []
    for c in classes:
        members = [p for p in pins if settings.get(p["signal"]) is c]
        standard = "/".join(sorted({p["io_type"] for p in members}))
        drives = any(p["direction"] in ("out", "inout") for p in members)
        drive = c["drive"] + " mA" if c["drive"] else ("not set" if drives else dash)
        rows.append([f"{c['class']} ({len(members)})", standard, drive, c["slew"].lower() or dash,
                     c["pull"].lower(), c["reason"]])
    out += grid(["Class (pins)", "Standard", "Drive", "Slew", "Pull", "Reason"], rows, [22, 8, 7, 4, 4, 46])

    out += ["", "Board connections", "~~~~~~~~~~~~~~~~~", ""]
    out += grid(["Class", "Connection"], [[c["class"], c["board"]] for c in classes], [22, 62])

    out += ["", "Banks", "~~~~~", ""]
    used = {p["pin"] for p in pins}
    vccio = {int(b["bank"]): b["vccio"] for b in banks}
    rows = []
    for bank in sorted({site["bank"] for site in db.values()}):
        balls = sorted((pin for pin, site in db.items() if site["bank"] == bank),
                       key=lambda x: (re.sub(r"\d", "", x).rjust(2), int(re.sub(r"\D", "", x))))
        taken = [b for b in balls if b in used]
        free = [b for b in balls if b not in used]
        rows.append([str(bank), f"{vccio[bank]} V" if bank in vccio else "no signal",
                     f"{len(taken)} of {len(balls)}", " ".join(free) if taken else "all"])
    out += grid(["Bank", "VCCIO", "Pins used", "Unused balls"], rows, [4, 9, 9, 60])
    return "\n".join(out) + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--pins", default=os.path.join(root, "constraints/pins.csv"))
    parser.add_argument("--banks", default=os.path.join(root, "constraints/banks.csv"))
    parser.add_argument("--clocks", default=os.path.join(root, "constraints/clocks.csv"))
    parser.add_argument("--settings", default=os.path.join(root, "constraints/io_settings.csv"))
    parser.add_argument("--top", default=os.path.join(root, "rtl/top/napier_top.sv"),
                        help="top level whose ports must match the plan, 'none' to skip")
    parser.add_argument("--lpf", default=os.path.join(root, "constraints/napier.lpf"))
    parser.add_argument("--rst", default=os.path.join(root, "doc/interface_pin_tables.rst"))
    parser.add_argument("--check", action="store_true",
                        help="check only, and fail if the written files differ from what would be written")
    args = parser.parse_args()

    try:
        db = load_iodb(args.iodb)
        pins = read_csv(args.pins, PIN_COLUMNS)
        banks = read_csv(args.banks, ["bank", "vccio"])
        clocks = read_csv(args.clocks, ["net", "mhz"])
        classes = read_csv(args.settings, SETTING_COLUMNS)
        enums = load_enums(args.iodb)
        top_bits = None if args.top == "none" else port_bits(args.top)
        errors = check(pins, banks, clocks, db, top_bits)
        settings, setting_errors = settings_of(pins, classes, enums)
        errors += setting_errors
    except PlanError as e:
        errors = [str(e)]
    if errors:
        for e in errors:
            print(f"pinplan: error: {e}", file=sys.stderr)
        print(f"pinplan: {len(errors)} error(s), nothing written", file=sys.stderr)
        return 1

    sources = [os.path.relpath(p, root) for p in (args.pins, args.settings, args.banks, args.clocks)]
    outputs = {args.lpf: lpf_text(pins, clocks, settings, sources),
               args.rst: rst_text(pins, banks, classes, settings, db, sources[:3])}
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
