#!/usr/bin/env python3
"""Compare the clock constraints and the device of the flow with the specification.

The LPF, the clock plan (clocks.csv, and the clock pins of pins.csv) and the
Makefile's DEVICE setting are each checked against the clock table of the
specification (Clocks and resets, Clocks), its clock constraints, and the
device named in its opening section. A clock may be constrained above its
frequency only where the specification says so. Every pin of the plan must
have its site, I/O standard and pull in the LPF, a pin that drives its slew,
and a 3.3 V pin that drives its drive.
"""

import argparse
import csv
import io
import os
import re
import sys

from spec_tables import section_rows


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as e:
        raise CheckError(f"cannot read {path}: {e.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: bad frequency '{text}'")


def spec_clocks(path):
    """Rows of the clock table as {clock: (mhz, first word of the source)}."""
    rows = section_rows(path, "Clocks", CheckError)
    header, body = rows[0], rows[1:]
    if header[:3] != ["Clock", "Frequency", "Source"]:
        raise CheckError(f"{path}: clock table header is {header}")
    clocks = {}
    for clock, frequency, source, *_ in body:
        match = re.fullmatch(r"([\d.]+) MHz", frequency)
        if match is None:
            raise CheckError(f"{path}: clock {clock} has frequency '{frequency}'")
        if clock in clocks:
            raise CheckError(f"{path}: clock {clock} listed twice")
        clocks[clock] = (float(match.group(1)), source.split()[0].rstrip(","))
    if not clocks:
        raise CheckError(f"{path}: clock table is empty")
    return clocks


def spec_exceptions(path, clocks):
    """Clocks that the specification constrains above their frequency, as {clock: mhz}."""
    rows = section_rows(path, "Clock constraints", CheckError)
    if rows[0][:3] != ["Clock", "Constrained at", "Reason"]:
        raise CheckError(f"{path}: clock constraint table header is {rows[0]}")
    exceptions = {}
    for clock, constrained, reason, *_ in rows[1:]:
        match = re.fullmatch(r"([\d.]+) MHz", constrained)
        if match is None:
            raise CheckError(f"{path}: clock {clock} is constrained at '{constrained}'")
        if clock not in clocks:
            raise CheckError(f"{path}: constraint for {clock}, which is not in the clock table")
        if float(match.group(1)) < clocks[clock][0]:
            raise CheckError(f"{path}: {clock} constrained at {match.group(1)} MHz, below its "
                             f"{clocks[clock][0]:g} MHz")
        if not reason.strip():
            raise CheckError(f"{path}: constraint for {clock} gives no reason")
        exceptions[clock] = float(match.group(1))
    return exceptions


def spec_device(path):
    text = read(path)
    device = re.search(r"\bLFE5U-(\d+)F-(\d)\b", text)
    package = re.search(r"\b(CABGA\d+|CSFBGA\d+)\b", text)
    if device is None or package is None:
        raise CheckError(f"{path}: no device and package named")
    return {"size": device.group(1), "speed": device.group(2), "package": package.group(1)}


def lpf_frequencies(path):
    frequencies = {}
    for line_number, line in enumerate(read(path).splitlines(), start=1):
        statement = line.split("#")[0].strip()
        if not statement.upper().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;',
                             statement, re.I)
        if match is None:
            raise CheckError(f"{path}:{line_number}: cannot parse '{statement}'")
        name = match.group(2)
        if name in frequencies:
            raise CheckError(f"{path}:{line_number}: second FREQUENCY for {name}")
        frequencies[name] = (float(match.group(3)), f"{path}:{line_number}")
    return frequencies


def plan_frequencies(clocks_path, pins_path):
    frequencies = {}
    for path, name_column in ((clocks_path, "net"), (pins_path, "signal")):
        for line_number, row in enumerate(csv.DictReader(io.StringIO(read(path))), start=2):
            where = f"{path}:{line_number}"
            if row.get(name_column) is None or row.get("mhz") is None:
                raise CheckError(f"{where}: no {name_column} or mhz field")
            if path == pins_path and row.get("role") not in ("clock", "pll"):
                continue
            frequencies[row[name_column]] = (number(row["mhz"], where), where)
    return frequencies


def lpf_buffers(path):
    """Site and buffer settings of every port of the LPF, as {port: {key: value}}."""
    ports = {}
    for line_number, line in enumerate(read(path).splitlines(), start=1):
        statement = line.split("#")[0].strip()
        locate = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', statement, re.I)
        if locate:
            ports.setdefault(locate.group(1), {})["SITE"] = locate.group(2)
            continue
        buffer = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*?)\s*;', statement, re.I)
        if buffer:
            for word in buffer.group(2).split():
                key, _, value = word.partition("=")
                if not value:
                    raise CheckError(f"{path}:{line_number}: cannot parse '{word}'")
                settings = ports.setdefault(buffer.group(1), {})
                if key.upper() in settings:
                    raise CheckError(f"{path}:{line_number}: second {key} for {buffer.group(1)}")
                settings[key.upper()] = value
    return ports


def buffer_errors(pins_path, lpf_path):
    """Every pin of the plan placed with its standard, pull, and slew and drive where it drives."""
    buffers = lpf_buffers(lpf_path)
    errors, planned = [], set()
    for line_number, row in enumerate(csv.DictReader(io.StringIO(read(pins_path))), start=2):
        name = row.get("signal")
        planned.add(name)
        settings = buffers.get(name, {})
        drives = row.get("direction") in ("out", "inout")
        wanted = ["SITE", "IO_TYPE", "PULLMODE"] + (["SLEWRATE"] if drives else [])
        wanted += ["DRIVE"] if drives and settings.get("IO_TYPE") == "LVCMOS33" else []
        missing = [key for key in wanted if key not in settings]
        if missing:
            errors.append(f"{lpf_path}: {name} has no {', '.join(missing)}")
        if settings.get("SITE") not in (None, row.get("pin")):
            errors.append(f"{lpf_path}: {name} at {settings['SITE']}, the plan places it at {row.get('pin')}")
        if "TERMINATION" in settings:
            errors.append(f"{lpf_path}: {name} sets TERMINATION, which nextpnr refuses on 2.5 and 3.3 V banks")
    for name in buffers:
        if name not in planned:
            errors.append(f"{lpf_path}: {name} is not a pin of the plan")
    return errors


def makefile_device(path):
    match = re.search(r"^DEVICE\s*:?=\s*(.*)$", read(path), re.M)
    if match is None:
        raise CheckError(f"{path}: no DEVICE setting")
    flags = match.group(1)
    size = re.search(r"--(\d+)k\b", flags)
    package = re.search(r"--package\s+(\S+)", flags)
    speed = re.search(r"--speed\s+(\d)", flags)
    if size is None or package is None or speed is None:
        raise CheckError(f"{path}: DEVICE '{flags}' lacks the size, package or speed")
    return {"size": size.group(1), "speed": speed.group(1), "package": package.group(1)}


def compare(clocks, constrained, what):
    """Every clock of the table constrained once at its frequency, nothing else constrained."""
    errors = []
    claimed = set()
    for clock, (mhz, source) in clocks.items():
        names = [n for n in dict.fromkeys((clock, source)) if n in constrained]
        if not names:
            errors.append(f"{what} has no frequency for clock {clock} ({mhz:g} MHz)")
            continue
        if len(names) > 1:
            errors.append(f"{what} constrains clock {clock} twice ({', '.join(names)})")
        for name in names:
            claimed.add(name)
            value, where = constrained[name]
            if abs(value - mhz) > 1e-6:
                errors.append(f"{where}: {name} at {value:g} MHz, the specification gives "
                              f"{clock} {mhz:g} MHz")
    for name, (value, where) in constrained.items():
        if name not in claimed:
            errors.append(f"{where}: {name} at {value:g} MHz is not a clock of the specification")
    return errors


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=root, help="tree whose files are checked")
    arguments = parser.parse_args()
    tree = arguments.root
    paths = {name: os.path.join(tree, path) for name, path in (
        ("clocks_rst", "doc/spec/clocks.rst"), ("spec", "doc/spec.rst"),
        ("lpf", "constraints/napier.lpf"), ("clocks", "constraints/clocks.csv"),
        ("pins", "constraints/pins.csv"), ("makefile", "Makefile"))}

    errors = []
    try:
        clocks = spec_clocks(paths["clocks_rst"])
        for clock, mhz in spec_exceptions(paths["clocks_rst"], clocks).items():
            clocks[clock] = (mhz, clocks[clock][1])
        errors += compare(clocks, lpf_frequencies(paths["lpf"]), "the LPF")
        errors += compare(clocks, plan_frequencies(paths["clocks"], paths["pins"]), "the clock plan")
        errors += buffer_errors(paths["pins"], paths["lpf"])
        wanted = spec_device(paths["spec"])
        flow = makefile_device(paths["makefile"])
        for key in ("size", "package", "speed"):
            if flow[key] != wanted[key]:
                errors.append(f"{paths['makefile']}: DEVICE {key} is {flow[key]}, "
                              f"the specification names {wanted[key]}")
    except CheckError as e:
        errors.append(str(e))

    if errors:
        for error in errors:
            print(f"check_constraints: error: {error}")
        print(f"check_constraints: {len(errors)} error(s)")
        return 1
    print(f"check_constraints: {len(clocks)} clocks of the specification constrained as it states, "
          f"every pin with its standard, pull, slew and drive, "
          f"device LFE5U-{flow['size']}F-{flow['speed']} {flow['package']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
