#!/usr/bin/env python3
"""Draw planted faults into the mutant table, and run each row against its check.

The operators, the columns and the rules of the table are described beside
the table.
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.environ.get("MUTANTS_TABLE") or os.path.join(ROOT, "tests", "cases", "mutants", "table.csv")
WORK = os.path.join(ROOT, "build", "mutants")
COLUMNS = ["id", "seed", "file", "line", "operator", "original", "mutated", "check", "status", "reason"]
OPERATORS = ("relation", "if-not", "swap", "const-inc", "const-dec", "drop-term", "nba-not", "nba-zero",
             "reset-delete", "freq-half", "pin-bank", "io-type", "vccio", "device")
STATUSES = ("drawn", "caught", "survived", "equivalent", "no-build", "gone")
IODB = os.environ.get("TRELLIS_IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

RTL_FOLDERS = ["rtl/core", "rtl/mac", "rtl/top", "rtl/mem"]
FLOW_FILES = ["constraints/napier.lpf", "constraints/pins.csv", "constraints/banks.csv",
              "constraints/clocks.csv", "Makefile"]

PYTEST = [sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider"]

# receive delay writes: one port moved under traffic, a target changed mid-move, a core reset
RX_DELAY = ["tests/top/test_rx_delay_dev.py::test_register_moves_one_port",
            "tests/top/test_receive_delay.py::test_delay_write_while_moving",
            "tests/top/test_receive_delay.py::test_delay_core_reset"]
CHECKS = {
    "unit-egress": PYTEST + ["tests/unit/egress/test_egress_unit.py::test_egress_unit[1]"],
    "unit-host": PYTEST + ["tests/unit/host/test_host_unit.py::test_host_unit[1]"],
    "unit-stats": PYTEST + ["tests/unit/stats/test_stats_unit.py::test_stats_unit[1]"],
    "unit-lookup": PYTEST + ["tests/unit/lookup/test_lookup_unit.py::test_lookup_unit[1-plusargs0]"],
    "unit-ingress": PYTEST + ["tests/unit/ingress/test_ingress_unit.py::test_ingress_unit[1--]"],
    "unit-trace": PYTEST + ["tests/unit/trace/test_trace_unit.py::test_trace_capture"],
    "unit-sdram": PYTEST + ["tests/unit/sdram/test_sdram_unit.py::test_trace_sdram"],
    "unit-mac": PYTEST + ["tests/unit/mac/test_mac.py::test_mac_port[100]"],
    "unit-clock_reset": ["sh", "tests/unit/clock_reset/run.sh"],
    "unit-usb_bridge": ["sh", "tests/unit/usb_bridge/run.sh"],
    "unit-walker": ["make", "-s", "-C", "tests/unit/walker", "ecc", "walker"],
    "unit-rewrite": PYTEST + ["tests/unit/rewrite/test_rewrite_unit.py::test_rewrite_unit",
                              "tests/unit/egress/test_egress_unit.py::test_egress_unit[1]"],
    "top-short": PYTEST + ["tests/top/test_top.py::test_mix"],
    "top-rx-delay": PYTEST + RX_DELAY,
    "mac-rx-delay": PYTEST + ["tests/unit/mac/test_mac.py::test_mac_port[100]"] + RX_DELAY,
    "top-remark": PYTEST + ["tests/top/test_remark.py::test_remark_kinds",
                            "tests/top/test_remark.py::test_remark_held_behind_cpu",
                            "tests/top/test_remark.py::test_remark_line_rate"],
    "pinplan": [sys.executable, "tools/pinplan.py", "--check"],
    "constraints": [sys.executable, "tools/check_constraints.py"],
}

# the fastest check that sees each file, first match wins
CHECK_FOR = [
    (r"rtl/core/egress/egress_rewrite\.sv", "unit-rewrite"),
    (r"rtl/core/egress/(fstore|dispatch|egress)\.sv", "unit-egress"),
    (r"rtl/core/lookup/lookup_merge\.sv", "top-remark"),
    (r"rtl/core/host/.*", "unit-host"),
    (r"rtl/core/stats/.*", "unit-stats"),
    (r"rtl/core/lookup/.*", "unit-lookup"),
    (r"rtl/core/ingress/.*", "unit-ingress"),
    (r"rtl/core/tree_walker\.sv|rtl/core/ecc_secded\.sv", "unit-walker"),
    (r"rtl/core/trace/trace_capture\.sv", "unit-trace"),
    (r"rtl/core/trace/trace_readout\.sv|rtl/mem/.*", "unit-sdram"),
    (r"rtl/mac/(mac_rx|rgmii_mac_port)\.sv", "mac-rx-delay"),
    (r"rtl/mac/.*", "unit-mac"),
    (r"rtl/top/(rx_delay|rgmii_io)\.sv", "top-rx-delay"),
    (r"rtl/top/clock_reset\.sv", "unit-clock_reset"),
    (r"rtl/top/usb_fifo_bridge\.sv", "unit-usb_bridge"),
    (r"rtl/.*", "top-short"),
    (r"constraints/(napier\.lpf|pins\.csv|banks\.csv)", "pinplan"),
    (r"constraints/clocks\.csv|Makefile", "constraints"),
]


def check_for(path, operator):
    # a frequency is judged against the specification, wherever it is written
    if operator == "freq-half":
        return "constraints"
    for pattern, check in CHECK_FOR:
        if re.fullmatch(pattern, path):
            return check
    raise SystemExit(f"mutants: no check for {path}")


# rtl lines

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<sized>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+)
  | (?P<fill>'[01xXzZ])
  | (?P<real>\d+\.\d+)
  | (?P<number>\d[\d_]*)
  | (?P<name>[A-Za-z_$][\w$]*(?:::[A-Za-z_]\w*)?)
  | (?P<op><<<|>>>|===|!==|<<=|>>=|==|!=|<=|>=|&&|\|\||<<|>>|->|\+:|-:|\*\*|\+\+|--|\+=|-=|::|[-+*/%<>=!~&|^?:;,.()\[\]{}#@'`])
""", re.X)

DECLARATION = re.compile(r"\s*(input|output|inout|logic|wire|reg|bit|int|integer|localparam|parameter|"
                         r"typedef|genvar|var|[\w:]+_t)\b")
SKIP = re.compile(r"\$\w+|\bassert\b|\bcover\b|\bassume\b|^\s*`|^\s*(import|module|endmodule|package|"
                  r"endpackage|function|endfunction|task|endtask)\b")
FLIP = {"==": "!=", "!=": "==", "===": "!==", "!==": "===", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
ORDERED = {"-", "/", "%", "<<", ">>", "<<<", ">>>", "<", ">", "<=", ">="}
BOUNDARY = {None, "(", ")", ",", ";", "=", "?", ":", "&&", "||", "[", "]", "{", "}", "begin", "else",
            "return", "if", "assign", "!", "~"}


def tokens(code):
    out, position = [], 0
    while position < len(code):
        match = TOKEN.match(code, position)
        if match is None:
            return None
        if match.lastgroup != "space":
            out.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return out


LVALUE = r"[A-Za-z_][\w.]*(?:\s*\[(?:[^\[\]]|\[[^\]]*\])*\])*"
STATEMENT_START = r"(?:^|(?<=\))|(?<=\bbegin)|(?<=\belse)|(?<=:))\s*"


def nonblocking(code):
    """Nonblocking assignments as (lhs start, op start, rhs start, rhs end, statement end).

    An assignment that goes on past the line has no rhs on it, so its last
    three fields are None.
    """
    spans = []
    whole = re.compile(STATEMENT_START + f"(?P<lhs>{LVALUE})\\s*(?P<op><=)\\s*(?P<rhs>[^;]+?)\\s*;")
    for match in whole.finditer(code):
        spans.append((match.start("lhs"), match.start("op"), match.start("rhs"), match.end("rhs"),
                      match.end()))
    if not spans:
        open_ended = re.match(r"\s*(?:[\w']+\s*:\s*)?(?:else\s+)?(?:begin\s+)?" + f"(?P<lhs>{LVALUE})\\s*(?P<op><=)(?!.*;)", code)
        if open_ended:
            spans.append((open_ended.start("lhs"), open_ended.start("op"), None, None, None))
    return spans


def operand_end(items, index, step):
    """Index just past a simple operand (name, literal, name with one index) from index."""
    if not 0 <= index < len(items):
        return None
    kind = items[index][0]
    if step > 0:
        if kind in ("sized", "number", "fill"):
            return index + 1
        if kind != "name":
            return None
        if index + 1 < len(items) and items[index + 1][1] == "[":
            depth, j = 0, index + 1
            while j < len(items):
                depth += {"[": 1, "]": -1}.get(items[j][1], 0)
                if depth == 0:
                    return j + 1
                j += 1
            return None
        return index + 1
    if items[index][1] == "]":
        depth, j = 0, index
        while j >= 0:
            depth += {"]": 1, "[": -1}.get(items[j][1], 0)
            if depth == 0:
                break
            j -= 1
        return j - 1 if j >= 1 and items[j - 1][0] == "name" else None
    return index if kind in ("sized", "number", "fill", "name") else None


def term_extent(items, index, step, operator):
    """Index of the far token of the operand of && or || beside index, walking by step.

    None when the operand is not closed on this line.
    """
    stops = {"&&", "||"} if operator == "&&" else {"||"}
    stops |= {"?", ":", ",", ";", "="}
    opening, closing = (("(", "[", "{"), (")", "]", "}"))[::step]
    depth, j, last = 0, index + step, None
    while 0 <= j < len(items):
        text = items[j][1]
        if text in opening:
            depth += 1
        elif text in closing:
            if depth == 0:
                return last
            depth -= 1
        elif depth == 0 and (text in stops or items[j][0] == "nba"):
            return last
        last = j
        j += step
    return None


def literal_step(text, delta):
    """The literal plus delta, modulo its width when it is sized; None below zero."""
    match = re.fullmatch(r"(\d*)(\s*'[sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        value = int(match.group(4).replace("_", ""), base) + delta
        if match.group(1):
            value %= 1 << int(match.group(1))
        elif value < 0:
            return None
        digits = {2: "{:b}", 8: "{:o}", 10: "{:d}", 16: "{:X}"}[base].format(value)
        if match.group(4).islower():
            digits = digits.lower()
        return match.group(1) + match.group(2) + match.group(3) + digits
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", "")) + delta
        return str(value) if value >= 0 else None
    return None


def rtl_mutations(line, reset_branch):
    """Every (operator, mutated line) that applies to one RTL line."""
    code = line.split("//")[0]
    if not code.strip() or SKIP.search(code) or "/*" in code or "*/" in code:
        return []
    items = tokens(code)
    if items is None:
        return []
    found = []

    def replace(start, end, text):
        return code[:start] + text + code[end:] + line[len(code):]

    # mutable region: after the first = of a declaration, else the whole line
    region_start = 0
    if DECLARATION.match(code):
        equals = [i for i in items if i[1] == "="]
        if not equals:
            return []
        region_start = equals[0][3]
    assignments = nonblocking(code)
    nba_ops = {op for _, op, _, _, _ in assignments}
    items = [("nba", t, s, e) if kind == "op" and s in nba_ops else (kind, t, s, e)
             for kind, t, s, e in items]
    live = [i for i, item in enumerate(items) if item[2] >= region_start]

    # bracket depth for declaration ranges
    bracket, inside = 0, []
    for kind, text, start, end in items:
        if text == "[":
            bracket += 1
        inside.append(bracket > 0)
        if text == "]":
            bracket -= 1

    for i in live:
        kind, text, start, end = items[i]
        if kind == "op" and text in FLIP:
            found.append(("relation", replace(start, end, FLIP[text])))
        cast = kind == "number" and i + 1 < len(items) and items[i + 1][1] == "'"
        if kind in ("sized", "number") and not cast and not (inside[i] and DECLARATION.match(code)):
            for operator, delta in (("const-inc", 1), ("const-dec", -1)):
                changed = literal_step(text, delta)
                if changed is not None:
                    found.append((operator, replace(start, end, changed)))
        if kind == "op" and text in ORDERED:
            left_first = operand_end(items, i - 1, -1)
            right_end = operand_end(items, i + 1, 1)
            if left_first is None or right_end is None:
                continue
            before = items[left_first - 1][1] if left_first > 0 else None
            after = items[right_end][1] if right_end < len(items) else None
            if before not in BOUNDARY or after not in BOUNDARY or items[i - 1][0] == "nba":
                continue
            left = code[items[left_first][2]:items[i - 1][3]]
            right = code[items[i + 1][2]:items[right_end - 1][3]]
            if left != right:
                found.append(("swap", replace(items[left_first][2], items[right_end - 1][3],
                                              f"{right} {text} {left}")))
        if kind == "op" and text in ("&&", "||"):
            last = term_extent(items, i, 1, text)
            if last is not None:
                found.append(("drop-term", replace(start, items[last][3], "")))
            first = term_extent(items, i, -1, text)
            if first is not None and i + 1 < len(items):
                found.append(("drop-term", replace(items[first][2], items[i + 1][2], "")))
        if kind == "name" and text == "if" and i + 1 < len(items) and items[i + 1][1] == "(":
            depth = 0
            for j in range(i + 1, len(items)):
                depth += {"(": 1, ")": -1}.get(items[j][1], 0)
                if depth == 0:
                    inner = code[items[i + 1][3]:items[j][2]]
                    found.append(("if-not", replace(items[i + 1][2], items[j][3], f"(!({inner}))")))
                    break

    for lhs, op, rhs, rhs_end, statement_end in assignments:
        if rhs is None:
            continue
        value = code[rhs:rhs_end]
        if value.strip() != "'0":
            found.append(("nba-zero", replace(rhs, rhs_end, "'0")))
        found.append(("nba-not", replace(rhs, rhs_end, f"~({value})")))
        if reset_branch:
            found.append(("reset-delete", replace(lhs, statement_end, ";")))
    unique = {}
    for operator, text in found:
        if text != line and text not in unique:
            unique[text] = operator
    return [(operator, text) for text, operator in unique.items()]


def in_reset_branch(lines, index):
    """True when the line sits in the then-branch of an if on a reset signal."""
    line = lines[index]
    if re.search(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)", line.split("<=")[0]):
        return True
    indent = len(line) - len(line.lstrip())
    for j in range(index - 1, max(index - 40, -1), -1):
        text = lines[j]
        if not text.strip():
            continue
        level = len(text) - len(text.lstrip())
        if level < indent:
            return bool(re.match(r"\s*if\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)", text))
    return False


def rtl_candidates(path, text):
    lines = text.split("\n")
    candidates, in_block, conditional = {}, False, 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if in_block:
            if "*/" in line:
                in_block = False
            continue
        if stripped.startswith("/*"):
            in_block = "*/" not in stripped
            continue
        if re.match(r"`(ifdef|ifndef)\b", stripped):
            conditional += 1
            continue
        if re.match(r"`endif\b", stripped):
            conditional -= 1
            continue
        if conditional:
            continue
        found = rtl_mutations(line, in_reset_branch(lines, index))
        if found:
            candidates[index + 1] = found
    return candidates


# constraint and flow lines

def free_pins(text_pins):
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import pinplan
    database = pinplan.load_iodb(IODB)
    used = set(re.findall(r'SITE "(\w+)"', text_pins)) | set(re.findall(r",([A-Z]+\d+),", text_pins))
    return {pin: site["bank"] for pin, site in database.items() if pin not in used}


def flow_candidates(path, text, pins_text):
    candidates = {}
    lines = text.split("\n")
    free = None
    for index, line in enumerate(lines):
        found = []
        if path.endswith(".lpf"):
            frequency = re.fullmatch(r'(FREQUENCY (?:PORT|NET) "[^"]+" )([\d.]+)( MHZ;)', line)
            if frequency:
                found.append(("freq-half", frequency.group(1) + f"{float(frequency.group(2)) / 2:g}"
                              + frequency.group(3)))
            site = re.fullmatch(r'(LOCATE COMP "[^"]+" SITE ")(\w+)(";)', line)
            if site:
                free = free or free_pins(pins_text)
                found += [("pin-bank", site.group(1) + pin + site.group(3), bank)
                          for pin, bank in sorted(free.items())]
            for a, b in (("LVCMOS25", "LVCMOS33"), ("LVCMOS33", "LVCMOS25")):
                if f"IO_TYPE={a}" in line:
                    found.append(("io-type", line.replace(f"IO_TYPE={a}", f"IO_TYPE={b}")))
        elif path.endswith("pins.csv") and index > 0 and line:
            fields = line.split(",")
            if len(fields) == 9:
                if fields[7]:
                    found.append(("freq-half", ",".join(fields[:7] + [f"{float(fields[7]) / 2:g}"] + fields[8:])))
                free = free or free_pins(pins_text)
                found += [("pin-bank", ",".join(fields[:5] + [pin] + fields[6:]), bank)
                          for pin, bank in sorted(free.items())]
                swap = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}.get(fields[4])
                if swap:
                    found.append(("io-type", ",".join(fields[:4] + [swap] + fields[5:])))
        elif path.endswith("banks.csv") and index > 0 and line:
            bank, volts = line.split(",")
            swap = {"2.5": "3.3", "3.3": "2.5"}.get(volts)
            if swap:
                found.append(("vccio", f"{bank},{swap}"))
        elif path.endswith("clocks.csv") and index > 0 and line:
            net, mhz = line.split(",")
            found.append(("freq-half", f"{net},{float(mhz) / 2:g}"))
        elif path == "Makefile" and line.startswith("DEVICE"):
            for a, b in (("--85k", "--45k"), ("CABGA554", "CABGA381"), ("--speed 7", "--speed 6")):
                if a in line:
                    found.append(("device", line.replace(a, b)))
        if found:
            candidates[index + 1] = found
    return candidates


def pool_files(pool):
    """Files of a pool as committed to the index, so a draw never lands in work in progress."""
    if pool == "flow":
        return FLOW_FILES
    listed = subprocess.run(["git", "ls-files", "-z", "--"] + RTL_FOLDERS, cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout
    return sorted(p for p in listed.split("\0") if p.endswith(".sv"))


def lines_since(path, revision):
    """Numbers of the lines of a staged file that are new or changed since a revision."""
    diff = subprocess.run(["git", "diff", "--cached", "--unified=0", revision, "--", path], cwd=ROOT,
                          capture_output=True, text=True, check=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.M):
        first, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(first, first + count))
    return numbers


def pool_lines(pool, since=None):
    """Every line of the pool, as staged in the index, with the mutations that apply to it;
    with a revision, only the lines new or changed since it."""
    pins_text = source_text("constraints/pins.csv", revision="")
    lines = []
    for path in pool_files(pool):
        text = source_text(path, revision="")
        candidates = flow_candidates(path, text, pins_text) if pool == "flow" else rtl_candidates(path, text)
        if since is not None:
            changed = lines_since(path, since)
            candidates = {n: found for n, found in candidates.items() if n in changed}
        source = text.split("\n")
        lines += [(path, number, source[number - 1], found) for number, found in sorted(candidates.items())]
    return lines


# table

def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        reader = csv.DictReader(f)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"mutants: {TABLE} header must be {','.join(COLUMNS)}")
        return list(reader)


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def pin_bank(line, path):
    """Bank of the pin a plan or LPF line places, from the I/O database."""
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import pinplan
    database = pinplan.load_iodb(IODB)
    match = re.search(r'SITE "(\w+)"', line) if path.endswith(".lpf") else None
    pin = match.group(1) if match else line.split(",")[5]
    return database[pin]["bank"] if pin in database else None


def draw(seed, counts, since=None):
    rows = read_table()
    taken = {(r["file"], r["original"], r["mutated"]) for r in rows}
    number = max([int(r["id"][1:]) for r in rows] or [0])
    added = []
    for pool, count in counts:
        lines = pool_lines(pool, since)
        if count and not lines:
            raise SystemExit(f"mutants: no line of the {pool} pool to draw from")
        generator = random.Random(f"{pool}:{seed}")
        drawn = 0
        while drawn < count:
            path, line_number, original, found = generator.choice(lines)
            operator = generator.choice(sorted({m[0] for m in found}))
            choices = [m for m in found if m[0] == operator]
            if operator == "pin-bank":
                choices = [m for m in choices if m[2] != pin_bank(original, path)]
            mutated = generator.choice(choices)[1]
            if (path, original, mutated) in taken:
                continue
            taken.add((path, original, mutated))
            number += 1
            drawn += 1
            row = {"id": f"M{number:03d}", "seed": str(seed), "file": path, "line": str(line_number),
                   "operator": operator, "original": original, "mutated": mutated,
                   "check": check_for(path, operator), "status": "drawn", "reason": ""}
            rows.append(row)
            added.append(row)
    write_table(rows)
    return added


# copies and runs

def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, check=True).stdout


def source_text(path, revision=None):
    """A file as the copies see it: from the work tree, or from a git revision."""
    if revision is None:
        revision = os.environ.get("MUTANTS_FROM")
    if revision is not None:
        try:
            return git("show", f"{revision}:{path}").decode()
        except subprocess.CalledProcessError:
            return None
    full = os.path.join(ROOT, path)
    return open(full).read() if os.path.isfile(full) else None


def copy_tree(folder):
    """The work tree's tracked and new files, or a revision overlaid with MUTANTS_WITH."""
    revision = os.environ.get("MUTANTS_FROM")
    os.makedirs(folder)
    if revision:
        archive = git("archive", "--format=tar", revision)
        subprocess.run(["tar", "-x", "-C", folder], input=archive, check=True)
        paths = os.environ.get("MUTANTS_WITH", "").split()
    else:
        listed = git("ls-files", "-z", "--cached", "--others", "--exclude-standard").decode()
        paths = [p for p in listed.split("\0") if p and os.path.isfile(os.path.join(ROOT, p))]
    for path in paths:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def locate(row, text):
    """Line number holding the row's original text: its own line, or the only other one."""
    lines = text.split("\n")
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    hits = [i + 1 for i, line in enumerate(lines) if line == row["original"]]
    return hits[0] if len(hits) == 1 else None


def apply(row, folder):
    """Copy the tree into folder with the row's fault planted; None when its line is gone."""
    text = source_text(row["file"]) or ""
    number = locate(row, text)
    if number is None:
        return None
    if os.path.exists(folder):
        shutil.rmtree(folder)
    copy_tree(folder)
    lines = text.split("\n")
    lines[number - 1] = row["mutated"]
    with open(os.path.join(folder, row["file"]), "w") as f:
        f.write("\n".join(lines))
    # the walker and MAC Makefiles expect their build folders to exist
    for name in ("walker", "mac"):
        os.makedirs(os.path.join(folder, "build", name), exist_ok=True)

    # the top-level simulator is cached by the hash of its sources, so copies share one cache
    cache = os.path.join(WORK, "cache", "tbtop")
    os.makedirs(cache, exist_ok=True)
    os.symlink(cache, os.path.join(folder, "build", "tbtop"))
    return number


def rtl_sources(folder):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "syn/files.mk", "-f", "-", "print"],
                            input="print:\n\t@echo $(RTL_SIM)\n", cwd=folder, capture_output=True, text=True)
    return result.stdout.split()


def builds(row, folder):
    """Whether the mutated copy still builds; (True, '') or (False, reason)."""
    if row["file"].startswith("rtl/"):
        command = ["verilator", "--lint-only", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--top-module", "napier_top"] + rtl_sources(folder)
    elif row["file"] == "Makefile":
        command = ["make", "-n", "pack"]
    else:
        return True, ""
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=300)
    if result.returncode:
        message = [l for l in (result.stderr + result.stdout).splitlines() if "Error" in l or "error" in l]
        return False, (message[0] if message else f"{command[0]} exit {result.returncode}")[:200]
    return True, ""


TOP_LOCK = threading.Lock()


def run_check(check, folder, log):
    command = CHECKS[check]
    started = time.monotonic()
    environment = dict(os.environ)
    for name in ("BUILD_DIR", "CONTROLLER_RTL", "CAPTURE_RTL", "MAC_BUILD", "TBTOP_OVERLAY",
                 "TBTOP_COVERAGE", "TBTOP_LONG"):
        environment.pop(name, None)
    # top-level checks share the simulator cache and its run folders
    lock = TOP_LOCK if any(part.startswith("tests/top/") for part in command) else threading.Lock()
    with lock:
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=600,
                                    env=environment)
            code, output = result.returncode, result.stdout + result.stderr
        except subprocess.TimeoutExpired as e:
            code, output = "time-out", str(e.stdout or "") + str(e.stderr or "")
    with open(log, "w") as f:
        f.write(f"$ {' '.join(command)}\n{output}\nexit {code}\n")
    return code, output, time.monotonic() - started


def run_row(row):
    """Plant the row's fault in a copy and run its check; returns an outcome dictionary."""
    folder = os.path.join(WORK, "work", row["id"])
    outcome = {"id": row["id"], "check": row["check"], "folder": folder}
    number = apply(row, folder)
    if number is None:
        return dict(outcome, result="gone", detail=f"line '{row['original'].strip()}' not found in {row['file']}")
    outcome["line"] = number
    good, reason = builds(row, folder)
    if not good:
        return dict(outcome, result="no-build", detail=reason)
    code, output, seconds = run_check(row["check"], folder, os.path.join(folder, "check.log"))
    outcome["seconds"] = round(seconds, 1)
    tail = [l for l in output.splitlines() if l.strip()][-3:]
    if code == 0:
        return dict(outcome, result="survived", detail=" | ".join(tail)[-300:])
    return dict(outcome, result="caught", detail=(f"exit {code}: " + " | ".join(tail))[-300:])


def run_clean(check):
    """The check on an unplanted copy, which must pass for its catches to count."""
    folder = os.path.join(WORK, "work", f"clean-{check}")
    row = {"file": "Makefile", "line": "1", "check": check}
    row["original"] = row["mutated"] = source_text("Makefile").split("\n")[0]
    apply(row, folder)
    code, output, seconds = run_check(check, folder, os.path.join(folder, "check.log"))
    tail = [l for l in output.splitlines() if l.strip()][-3:]
    return {"check": check, "passed": code == 0, "seconds": round(seconds, 1),
            "detail": f"exit {code}: " + " | ".join(tail)[-300:]}


def run_rows(rows, jobs, clean=True):
    """Outcomes of the rows, and of each of their checks on an unplanted copy."""
    checks = sorted({r["check"] for r in rows}) if clean else []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        baselines = pool.map(run_clean, checks)
        outcomes = pool.map(run_row, rows)
        return list(outcomes), {b["check"]: b for b in baselines}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=0)
    drawing.add_argument("--flow", type=int, default=0)
    drawing.add_argument("--since", metavar="REV",
                         help="draw only from lines new or changed since this revision")
    applying = commands.add_parser("apply")
    applying.add_argument("id")
    applying.add_argument("folder")
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANTS_JOBS", "1")))
    running.add_argument("--record", action="store_true",
                         help="write each outcome into the status column")
    arguments = parser.parse_args()

    if arguments.command == "draw":
        for row in draw(arguments.seed, [("rtl", arguments.rtl), ("flow", arguments.flow)], arguments.since):
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']} ({row['check']})")
            print(f"  - {row['original'].strip()}")
            print(f"  + {row['mutated'].strip()}")
        return 0

    rows = read_table()
    by_id = {r["id"]: r for r in rows}
    if arguments.command == "apply":
        number = apply(by_id[arguments.id], arguments.folder)
        print(f"{arguments.id}: " + (f"planted at line {number}" if number else "line is gone"))
        return 0 if number else 1

    chosen = [by_id[i] for i in arguments.ids] if arguments.ids else \
        [r for r in rows if r["status"] not in ("equivalent", "no-build", "gone")]
    status = 0
    outcomes, baselines = run_rows(chosen, arguments.jobs)
    for check, baseline in baselines.items():
        print(f"clean {check}: {'pass' if baseline['passed'] else 'FAIL'} ({baseline['seconds']} s)"
              + ("" if baseline["passed"] else f" {baseline['detail']}"))
        status |= not baseline["passed"]
    for outcome in outcomes:
        print(f"{outcome['id']} {outcome['check']}: {outcome['result']} "
              f"({outcome.get('seconds', 0)} s) {outcome['detail']}")
        row = by_id[outcome["id"]]
        if arguments.record and baselines[outcome["check"]]["passed"]:
            row["status"] = outcome["result"]
            row["reason"] = "" if outcome["result"] == "caught" else outcome["detail"]
        status |= outcome["result"] != "caught"
    if arguments.record:
        write_table(rows)
    return status


if __name__ == "__main__":
    sys.exit(main())
