#!/usr/bin/env python3
"""Run the full-size targets of a release side by side and write one summary.

usage: release.py [--jobs CORES] [--only TARGET...] [--timeout SECONDS] [--allow-dirty]
"""
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait
from dataclasses import dataclass
from datetime import datetime, timezone
from pathlib import Path

BUILD = Path("build")
OUT = BUILD / "release"
SEEDS = ("seed1", "seed2", "seed3", "seed4")
COVERAGE_TARGET = 90.0
REGISTERS = Path("doc/interface_registers.rst")
TOOLS = (["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["ecppack", "--version"],
         ["verilator", "--version"], ["iverilog", "-V"], ["rumur", "--version"])


def fresh(path, since, problems):
    path = Path(path)
    if not path.is_file():
        problems.append(f"{path} missing")
        return None
    if path.stat().st_mtime < since - 1:
        problems.append(f"{path} was not written by this run")
        return None
    return path.read_text(errors="replace")


def number(value):
    return f"{value:,}" if isinstance(value, int) else str(value)


# pytest summary lines

PYTEST = re.compile(r"^=*\s*(no tests ran|(?:\d+ \w+(?:, )?)+) in ([\d.]+)s", re.M)


def pytest_runs(text):
    runs = []
    for match in PYTEST.finditer(text):
        counts = {key: int(count) for count, key in re.findall(r"(\d+) (\w+)", match.group(1))}
        counts["errors"] = counts.pop("error", 0) + counts.pop("errors", 0)
        runs.append(counts)
    return runs


def check_cases(counts, label, problems):
    for key in ("failed", "errors"):
        if counts.get(key):
            problems.append(f"{label}: {counts[key]} {key}")
    if counts.get("skipped"):
        problems.append(f"{label}: {counts['skipped']} skipped, which count as failed")
    if not counts.get("passed"):
        problems.append(f"{label}: no case passed")
    return f"{counts.get('passed', 0)} passed"


def cases(text, expected, problems):
    runs = pytest_runs(text)
    if len(runs) != expected:
        problems.append(f"{len(runs)} pytest summary lines, {expected} expected")
        return [], []
    return runs, [check_cases(run, f"pytest run {index + 1}", problems) for index, run in enumerate(runs)]


# cell counts of yosys's stat

CELL = re.compile(r"^\s*(\d+)\s+(\S+)\s*$")


def cell_counts(text):
    counts = {}
    for line in text.splitlines():
        match = CELL.match(line)
        if match:
            counts.setdefault(match.group(2), int(match.group(1)))
    return counts


# one parser a target: (log text, start time) -> (figures, problems)

def parse_lint(text, since):
    warnings = len(re.findall(r"^%Warning", text, re.M))
    errors = len(re.findall(r"^%Error", text, re.M))
    problems = [f"{warnings} warnings and {errors} errors"] if warnings or errors else []
    return {"warnings": warnings, "errors": errors, "summary": f"{warnings} warnings"}, problems


def parse_synth(text, since):
    problems = []
    stat = fresh(BUILD / "synth" / "stat.txt", since, problems)
    if stat is None:
        return {}, problems
    # the core is a module of its own, so the image's totals are those of the design hierarchy
    if "=== design hierarchy ===" in stat:
        stat = stat[stat.index("=== design hierarchy ==="):]
    counts = cell_counts(stat)
    figures = {cell: counts[cell] for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "CCU2C", "TRELLIS_DPR16X4")
               if cell in counts}
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD"):
        if cell not in counts:
            problems.append(f"stat.txt gives no {cell} count")
    figures["summary"] = ", ".join(f"{number(figures[cell])} {cell}" for cell in ("LUT4", "TRELLIS_FF", "DP16KD")
                                   if cell in figures)
    return figures, problems


def table(text, header):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(header):
            names = [cell.strip() for cell in line.strip().strip("|").split("|")]
            rows = []
            for row in lines[index + 2:]:
                if not row.startswith("|"):
                    break
                rows.append([cell.strip() for cell in row.strip().strip("|").split("|")])
            return names, rows
    return None, []


def parse_pnr(text, since):
    problems = [line[5:] for line in text.splitlines() if line.startswith("FAIL ")]
    names, rows = table(text, "| seed |")
    seeds = {}
    if names is None:
        problems.append("no place-and-route summary table")
    else:
        clocks = names[1:-4]
        for row in rows:
            if len(row) != len(names):
                problems.append(f"summary row of {len(row)} cells: {' | '.join(row)}")
                continue
            values = {}
            for clock, cell in zip(clocks, row[1:-4]):
                match = re.fullmatch(r"([\d.]+) / ([\d.]+)", cell)
                if not match:
                    problems.append(f"{row[0]}: no Fmax for {clock}")
                    continue
                values[clock] = [float(match.group(1)), float(match.group(2))]
            hold, lut4, ff, ebr = (int(cell) for cell in row[-4:])
            met = len(values) == len(clocks) and all(a >= b for a, b in values.values()) and hold == 0
            seeds[row[0]] = {"clocks": values, "hold": hold, "LUT4": lut4, "TRELLIS_FF": ff, "DP16KD": ebr,
                             "every_clock_met": met}
        for seed in SEEDS:
            if seed not in seeds:
                problems.append(f"{seed} missing from the summary table")
        # the committed seed and at least one other must meet every clock, all four reported
        if not seeds.get(SEEDS[0], {}).get("every_clock_met"):
            problems.append(f"{SEEDS[0]}, the committed seed, does not meet every clock with no hold violation")
        if not any(seeds.get(seed, {}).get("every_clock_met") for seed in SEEDS[1:]):
            problems.append("no seed other than the committed one meets every clock with no hold violation")

    names, rows = table(text, "| From | To |")
    crossings = {"met": 0, "failed": 0, "not judged": 0}
    tightest = None
    if names is None:
        problems.append("no crossing table")
    for row in rows:
        if row[-1] == "met":
            crossings["met"] += 1
            ratio = float(row[2]) / float(row[3])
            if tightest is None or ratio > tightest[0]:
                tightest = (ratio, f"{row[0]} to {row[1]}, {row[2]} of {row[3]} ns")
        elif row[-1] == "not judged":
            crossings["not judged"] += 1
        else:
            crossings["failed"] += 1
            problems.append(f"crossing {row[0]} to {row[1]}: {row[-1]}")
    if names is not None and not crossings["met"]:
        problems.append("no crossing judged")

    meeting = [seed for seed in SEEDS if seeds.get(seed, {}).get("every_clock_met")]
    figures = {"seeds": seeds, "seeds_meeting_every_clock": meeting, "crossings": crossings,
               "tightest_crossing": tightest[1] if tightest else None}
    figures["summary"] = (f"{len(meeting)} of {len(SEEDS)} seeds meet every clock with no hold violation; "
                          f"crossings {crossings['met']} met, {crossings['failed']} failed"
                          + (f", tightest {tightest[1]}" if tightest else ""))
    return figures, problems


def parse_bitstream(text, since):
    problems = []
    bit = BUILD / "bitstream" / "napier.bit"
    unpack = fresh(BUILD / "bitstream" / "unpack.log", since, problems)
    size = None
    if fresh(bit, since, problems) is not None:
        size = bit.stat().st_size
    frames = re.search(r"reading (\d+) config frames", unpack or "")
    if unpack is not None and not frames:
        problems.append("ecpunpack read no configuration frames")
    # make echoes the command with its continuation lines
    options = re.search(r"ecppack (.*?)--input", text, re.S)
    if not options:
        problems.append("no ecppack command in the log")
    options = " ".join(options.group(1).replace("\\\n", " ").split()) if options else None

    # the USERCODE as ecpunpack decodes it from the packed file, against the id register
    usercode = re.search(r"set USERCODE to (0x[0-9a-fA-F]{8})", unpack or "")
    if unpack is not None and not usercode:
        problems.append("ecpunpack decoded no USERCODE")
    usercode = usercode.group(1).upper().replace("0X", "0x") if usercode else None
    try:
        image_id = register_reset(REGISTERS, "Control and status", "0x0000")
    except ValueError as error:
        image_id = None
        problems.append(str(error))
    if usercode and image_id and int(usercode, 16) != int(image_id, 16):
        problems.append(f"USERCODE {usercode} is not the id register's {image_id}")

    figures = {"bytes": size, "frames": int(frames.group(1)) if frames else None,
               "options": options, "usercode": usercode, "id": image_id}
    figures["summary"] = (f"{number(size)} bytes ({figures['options']}), "
                          f"{number(figures['frames'])} frames decoded again, USERCODE {usercode}")
    return figures, problems


def register_reset(path, section, address):
    from spec_tables import section_rows
    rows = section_rows(str(path), section, ValueError)
    header = rows[0]
    for row in rows[1:]:
        if row[header.index("Address")] == address:
            return row[header.index("Reset")]
    raise ValueError(f"{path}: no register at {address} in {section}")


def parse_sim_long(text, since):
    problems = []
    runs, passed = cases(text, 1, problems)
    figures = {"cases": runs[0] if runs else None}
    summary = fresh(BUILD / "tbtop" / "runs" / "test_mission" / "summary.json", since, problems)
    mission = {}
    if summary is not None:
        data = json.loads(summary)
        for key in ("frames", "delivered", "packets", "checks", "failures", "cpu_frames", "commits"):
            if key not in data:
                problems.append(f"mission summary has no {key}")
        mission = {key: data.get(key) for key in ("frames", "delivered", "packets", "checks", "failures",
                                                  "cpu_frames", "commits", "commits_a_second")}
        mission["trace_written"] = data.get("trace", {}).get("written")
        mission["trace_lost"] = data.get("trace", {}).get("lost")
        if data.get("failures"):
            problems.append(f"mission run: {data['failures']} failures")
    figures["mission"] = mission
    figures["summary"] = (f"{', '.join(passed)}; mission {number(mission.get('delivered'))} of "
                          f"{number(mission.get('frames'))} frames delivered, {number(mission.get('checks'))} "
                          f"checks, {number(mission.get('cpu_frames'))} CPU frames, "
                          f"{number(mission.get('commits'))} commits, {number(mission.get('trace_written'))} "
                          f"trace records, {number(mission.get('trace_lost'))} lost")
    return figures, problems


def parse_sim_coverage(text, since):
    problems = []
    runs, passed = cases(text, 1, problems)
    match = re.search(r"^\s*([\d.]+)%\s+(\d+) of\s+(\d+)\s+all RTL lines with coverage points", text, re.M)
    figures = {"cases": runs[0] if runs else None}
    if not match:
        problems.append("no line coverage total")
        figures["summary"] = ", ".join(passed)
        return figures, problems
    percent, hit, total = float(match.group(1)), int(match.group(2)), int(match.group(3))
    if percent < COVERAGE_TARGET:
        problems.append(f"line coverage {percent}% is under {COVERAGE_TARGET}%")
    figures.update(percent=percent, lines_hit=hit, lines=total)
    figures["summary"] = f"{', '.join(passed)}; {percent}% of lines ({number(hit)} of {number(total)})"
    return figures, problems


def parse_sim_netlist(text, since):
    problems = []
    runs, passed = cases(text, 1, problems)
    return {"cases": runs[0] if runs else None, "summary": ", ".join(passed)}, problems


def parse_sim_equiv(text, since):
    problems = []
    runs, passed = cases(text, 2, problems)
    match = re.search(r"^(\d+) recordings, (\d+) cycles compared, (\d+) not equivalent, (\d+) s$", text, re.M)
    figures = {"short_cases": runs[0] if runs else None, "long_cases": runs[1] if runs else None}
    if not match:
        problems.append("no equivalence total")
        figures["summary"] = ", ".join(passed)
        return figures, problems
    recordings, cycles, differ = (int(group) for group in match.groups()[:3])
    if differ:
        problems.append(f"{differ} of {recordings} recordings not equivalent")
    figures.update(recordings=recordings, cycles=cycles, not_equivalent=differ, replay_s=int(match.group(4)))
    figures["summary"] = (f"{' and '.join(passed)}; {recordings} recordings, {number(cycles)} cycles, "
                          f"{differ} not equivalent; the full ring wrap and the planted trace "
                          f"copies not recorded")
    return figures, problems


def parse_sim_fourstate(text, since):
    problems = []
    runs = [tuple(int(group) for group in match) for match in
            re.findall(r"^FOURSTATE (\d+) checks, (\d+) failures, (\d+) us$", text, re.M)]
    if len(runs) != 2:
        problems.append(f"{len(runs)} four-state totals, 2 expected (clean and planted)")
        return {"summary": "no totals"}, problems
    (checks, failures, length), (_, planted, _) = runs
    if failures:
        problems.append(f"clean run: {failures} unknown values")
    if not checks:
        problems.append("clean run: no checks")
    if not planted:
        problems.append("the planted X was not caught")
    figures = {"checks": checks, "failures": failures, "run_us": length, "planted_failures": planted,
               "summary": f"{number(checks)} checks over {length} us, {failures} failures; "
                          f"planted X caught ({planted} failures)"}
    return figures, problems


def parse_model(text, since):
    problems, models = [], {}
    passes = sorted((BUILD / "formal").glob("*.pass"))
    if not passes:
        problems.append("no model result in build/formal")
    for path in passes:
        name = path.stem
        result = fresh(path, since, problems)
        timing = fresh(path.with_suffix(".time"), since, problems)
        states = re.search(r"(\d+) states, (\d+) rules fired", result or "")
        seconds = re.search(r"([\d.]+) s, (\d+) KB", timing or "")
        if result is not None and not states:
            problems.append(f"{name}: no state count")
        if timing is not None and not seconds:
            problems.append(f"{name}: no run time")
        models[name] = {"states": int(states.group(1)) if states else None,
                        "rules_fired": int(states.group(2)) if states else None,
                        "seconds": float(seconds.group(1)) if seconds else None,
                        "memory_kb": int(seconds.group(2)) if seconds else None}
    summary = "; ".join(f"{name} {number(model['states'])} states in {model['seconds']} s"
                        for name, model in models.items())
    return {"models": models, "summary": summary}, problems


def parse_netlist(text, since):
    problems = []
    mapped = fresh(BUILD / "netlist" / "stat_mapped.txt", since, problems)
    figures = {}
    if mapped is not None:
        counts = cell_counts(mapped)
        for cell in ("LUT4", "TRELLIS_FF", "DP16KD"):
            if cell in counts:
                figures[f"mapped_{cell}"] = counts[cell]
            else:
                problems.append(f"stat_mapped.txt gives no {cell} count")
    figures["summary"] = (f"the image's core {number(figures.get('mapped_LUT4'))} LUT4, "
                          f"{number(figures.get('mapped_TRELLIS_FF'))} FF, "
                          f"{number(figures.get('mapped_DP16KD'))} DP16KD")
    return figures, problems


@dataclass
class Target:
    name: str
    make: list
    cores: int
    parse: object
    needs: tuple = ()
    after: tuple = ()
    alone: bool = False


# The plan is in the order in which targets start when cores are short. The model runs first
# and alone, because the message model takes 240 to 280 s against its 300 s limit and slows
# down on a loaded machine. The core's netlist is cut from the image's synthesis, and the
# three simulations on it run with it assumed up to date (make -o), since each would
# otherwise rewrite the probe and overlay files that the others are reading.
# sim-equiv leaves out test_planted_fault_caught, which sim-long runs, since the equivalence
# bench records no simulator built from a planted copy. It also leaves out the full ring wrap
# (about 9 million cycles), whose replay on the mapped netlist alone would take two hours or
# more; sim-long runs it, and the summary names it as not replayed.
EQUIV_EXCLUDED = "EQUIV_CASES=not test_planted_fault_caught and not test_full_ring_wrap"

PLAN = [
    Target("model", ["model"], 3, parse_model, alone=True),
    Target("synth", ["synth"], 1, parse_synth),
    Target("netlist", ["netlist-mapped"], 1, parse_netlist, needs=("synth",)),
    Target("sim-equiv", ["-o", "netlist-mapped", "sim-equiv", EQUIV_EXCLUDED],
           3, parse_sim_equiv, needs=("netlist",)),
    Target("pnr", ["-j4", "pnr"], 4, parse_pnr, needs=("synth",)),
    Target("sim-long", ["sim-long"], 1, parse_sim_long),
    Target("sim-netlist", ["-o", "netlist-mapped", "sim-netlist"], 1, parse_sim_netlist, needs=("netlist",)),
    Target("sim-coverage", ["sim-coverage"], 1, parse_sim_coverage),
    Target("sim-fourstate", ["-o", "netlist-mapped", "sim-fourstate"], 1, parse_sim_fourstate, needs=("netlist",)),
    Target("lint", ["lint"], 1, parse_lint),
    Target("bitstream", ["bitstream"], 1, parse_bitstream, after=("pnr",)),
]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True)


def installed():
    """Stop before anything starts unless the install step finds every tool and module."""
    script = Path(".ci") / "install"
    if not script.is_file():
        sys.exit(f"release.py: no {script} in this checkout, so the tools and python modules "
                 f"of the release cannot be checked")
    result = subprocess.run(["bash", str(script), "--check"], capture_output=True, text=True)
    if result.returncode:
        sys.exit("release.py: the release cannot start:\n" + (result.stdout + result.stderr).strip())


def tool_versions():
    versions = {}
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=30)
            lines = (result.stdout + result.stderr).strip().splitlines()
            versions[command[0]] = lines[0] if lines else "no version printed"
        except (OSError, subprocess.TimeoutExpired) as error:
            versions[command[0]] = f"not run: {error}"
    return versions


def run_target(target, timeout, running):
    log = OUT / f"{target.name}.log"
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["make", *target.make]
    started = time.time()
    with open(log, "w") as output:
        output.write("$ " + " ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        running[target.name] = process
        try:
            code = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            code = process.wait()
            timed_out = True
        finally:
            running.pop(target.name, None)
    ended = time.time()
    text = log.read_text(errors="replace")
    problems = []
    if timed_out:
        problems.append(f"timed out after {timeout} s")
    elif code:
        problems.append(f"make exited with {code}")
    try:
        figures, found = target.parse(text, started)
        problems += found
    except Exception as error:  # a report in an unexpected form is a failure, never a pass
        figures = {"summary": ""}
        problems.append(f"log or report not understood: {type(error).__name__}: {error}")
    return {"result": "fail" if problems else "pass", "exit": code, "wall_s": round(ended - started),
            "start": started, "end": ended, "log": str(log), "figures": figures, "problems": problems}


def duration(seconds):
    if seconds is None:
        return ""
    seconds = int(seconds)
    if seconds < 120:
        return f"{seconds} s"
    hours, minutes = divmod(seconds // 60, 60)
    return f"{hours} h {minutes} min" if hours else f"{minutes} min"


def write_summary(record):
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "summary.json").write_text(json.dumps(record, indent=1) + "\n")

    lines = ["# Release run", ""]
    tree = "clean tree" if record["tree_clean"] else "dirty tree, so not a release"
    build = "build folder empty at the start" if record["build_empty"] else "build folder not empty at the start"
    lines.append(f"Commit {record['commit']}, {tree}, {build}. Started {record['started']} with "
                 f"{record['jobs']} cores for the targets, {duration(record.get('wall_s'))} of wall time.")
    lines.append("")
    lines.append(f"Result: **{record['verdict']}**. {record['reason']}")
    lines += ["", "| Target | Result | Wall | Figures |", "|---|---|---|---|"]
    for name, entry in record["targets"].items():
        figures = entry.get("figures", {}).get("summary", entry.get("reason", ""))
        lines.append(f"| {name} | {entry['result']} | {duration(entry.get('wall_s'))} | {figures} |")

    seeds = record["targets"].get("pnr", {}).get("figures", {}).get("seeds")
    if seeds:
        clocks = sorted({clock for seed in seeds.values() for clock in seed["clocks"]})
        lines += ["", "Fmax after routing in MHz, constraint after the slash:", "",
                  "| Seed | " + " | ".join(clocks) + " | Hold | LUT4 | FF | EBR |",
                  "|---" * (len(clocks) + 5) + "|"]
        for name, seed in seeds.items():
            cells = [f"{seed['clocks'][clock][0]:.1f} / {seed['clocks'][clock][1]:.0f}"
                     if clock in seed["clocks"] else "none" for clock in clocks]
            lines.append(f"| {name} | " + " | ".join(cells) +
                         f" | {seed['hold']} | {seed['LUT4']} | {seed['TRELLIS_FF']} | {seed['DP16KD']} |")

    problems = [(name, problem) for name, entry in record["targets"].items()
                for problem in entry.get("problems", [])]
    if problems:
        lines += ["", "## Problems", ""]
        lines += [f"- {name}: {problem}" for name, problem in problems]

    lines += ["", "## Tools", "", "| Tool | Version |", "|---|---|"]
    lines += [f"| {tool} | {version} |" for tool, version in record["tools"].items()]
    (OUT / "summary.md").write_text("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=12, help="cores shared by the targets")
    parser.add_argument("--only", nargs="+", metavar="TARGET", help="run these and what they need")
    parser.add_argument("--timeout", type=int, default=10 * 3600, help="seconds a target may take")
    parser.add_argument("--allow-dirty", action="store_true",
                        help="run on a dirty tree; the summary marks it and the run fails")
    args = parser.parse_args(argv)

    plan = {target.name: target for target in PLAN}
    selected = set(plan)
    if args.only:
        unknown = [name for name in args.only if name not in plan]
        if unknown:
            sys.exit(f"release.py: unknown target {unknown[0]}; targets: {', '.join(plan)}")
        selected = set()
        pending = list(args.only)
        while pending:
            name = pending.pop()
            if name not in selected:
                selected.add(name)
                pending += plan[name].needs

    installed()

    # clean checkout and empty build folder
    commit = git("rev-parse", "HEAD")
    status = git("status", "--porcelain")
    if commit.returncode or status.returncode:
        sys.exit("release.py: not a git checkout: " + (commit.stderr or status.stderr).strip())
    changed = status.stdout.splitlines()
    if changed and not args.allow_dirty:
        sys.exit(f"release.py: the tree is not clean ({len(changed)} changed or untracked files, "
                 f"first: {changed[0].strip()})")
    build_empty = not BUILD.exists() or not any(BUILD.iterdir())
    if not build_empty:
        sys.exit(f"release.py: {BUILD}/ is not empty; a release starts from an empty build folder")

    OUT.mkdir(parents=True)
    record = {"commit": commit.stdout.strip(), "tree_clean": not changed, "changed_files": changed,
              "build_empty": build_empty, "started": datetime.now(timezone.utc).isoformat(timespec="seconds"),
              "jobs": args.jobs, "selected": [name for name in plan if name in selected],
              "tools": tool_versions(), "targets": {}, "verdict": "running", "reason": ""}
    for name in plan:
        record["targets"][name] = {"result": "waiting" if name in selected else "not run",
                                   "reason": "" if name in selected else "not selected"}
    write_summary(record)

    # start every target whose needs have passed while its cores fit; a target wider than
    # the budget starts when nothing else runs
    started = time.time()
    waiting = [name for name in plan if name in selected]
    running, futures, widths, busy = {}, {}, {}, 0
    with ThreadPoolExecutor(len(plan)) as pool:
        try:
            while waiting or futures:
                for name in list(waiting):
                    target = plan[name]
                    states = [record["targets"][need]["result"] for need in target.needs]
                    if any(state in ("fail", "not run") for state in states):
                        failed = [need for need in target.needs
                                  if record["targets"][need]["result"] in ("fail", "not run")]
                        record["targets"][name] = {"result": "not run",
                                                   "reason": f"{', '.join(failed)} did not pass"}
                        waiting.remove(name)
                        print(f"release: {name} not run, {', '.join(failed)} did not pass", flush=True)
                        continue
                    blocked = [other for other in target.needs + target.after
                               if record["targets"][other]["result"] in ("waiting", "running")]
                    width = args.jobs if target.alone else target.cores
                    if blocked or (busy and busy + width > args.jobs):
                        continue
                    waiting.remove(name)
                    busy += width
                    widths[name] = width
                    record["targets"][name] = {"result": "running"}
                    print(f"release: start {name} ({target.cores} cores{', alone' if target.alone else ''}, "
                          f"make {' '.join(target.make)})", flush=True)
                    futures[pool.submit(run_target, target, args.timeout, running)] = name
                if not futures:
                    for name in waiting:
                        record["targets"][name] = {"result": "not run", "reason": "circular order in the plan"}
                    break
                done, _ = wait(futures, return_when=FIRST_COMPLETED)
                for future in done:
                    name = futures.pop(future)
                    busy -= widths[name]
                    entry = future.result()
                    entry["start_s"] = round(entry.pop("start") - started, 2)
                    entry["end_s"] = round(entry.pop("end") - started, 2)
                    record["targets"][name] = entry
                    print(f"release: {name} {entry['result']} in {duration(entry['wall_s'])}"
                          + "".join(f"\n    {problem}" for problem in entry["problems"]), flush=True)
                record["wall_s"] = round(time.time() - started)
                write_summary(record)
        except KeyboardInterrupt:
            for process in list(running.values()):
                os.killpg(process.pid, signal.SIGKILL)
            record["verdict"], record["reason"] = "fail", "interrupted"
            write_summary(record)
            raise

    # verdict, with the tree checked again since a target may have written into it
    record["wall_s"] = round(time.time() - started)
    failed = [name for name, entry in record["targets"].items() if entry["result"] == "fail"]
    missing = [name for name, entry in record["targets"].items() if entry["result"] == "not run"]
    reasons = []
    if failed:
        reasons.append(f"Failed: {', '.join(failed)}.")
    if missing:
        reasons.append(f"Not run: {', '.join(missing)}.")
    if changed:
        reasons.append(f"The tree had {len(changed)} changed or untracked files.")
    after = git("status", "--porcelain").stdout
    if git("rev-parse", "HEAD").stdout.strip() != record["commit"] or after != status.stdout:
        reasons.append("The tree changed during the run.")
        record["tree_clean"] = False
        record["changed_after"] = after.splitlines()
    record["verdict"] = "fail" if reasons else "pass"
    record["reason"] = " ".join(reasons) or "Every target passed."
    write_summary(record)
    print(f"release: {record['verdict']}. {record['reason']} Summary in {OUT / 'summary.md'}")
    return 0 if record["verdict"] == "pass" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
