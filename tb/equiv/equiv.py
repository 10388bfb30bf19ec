#!/usr/bin/env python3
"""Replays recordings of the core ports on napier_core with the behavioural wrappers and, with
--mapped, on the core's netlist from the image's synthesis, and compares every output bit in
every cycle."""
import argparse
import concurrent.futures
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tb" / "equiv"
sys.path.insert(0, str(ROOT / "syn" / "netlist"))
from core_shell import equiv_backdoor, memory_cells  # noqa: E402


def rtl_sources():
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "syn/files.mk", "-f", "-", "print"],
                            input="print:\n\t@echo $(RTL_PKG) $(TECH_SIM) $(RTL_CORE)\n", cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.split()


def cell_models():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    models = [Path(datdir) / "ecp5" / name for name in ("common_sim.vh", "ccu2c_sim.vh")]
    for model in models:
        if not model.is_file():
            sys.exit(f"missing yosys cell model {model}")
    return [str(model) for model in models] + [str(ROOT / "sim" / "ecp5_ram_models.sv")]


def build(mapped=None, overlay=None, defines=(), optimize=False, jobs=3):
    """Verilator build of the replay bench (or the cached one); returns the binary."""
    sources = rtl_sources()
    if overlay:
        replaced = []
        for source in sources:
            candidate = Path(overlay) / Path(source).name
            replaced.append(str(candidate) if candidate.is_file() else source)
            if candidate.is_file():
                print(f"overlay: {candidate} replaces {source}", file=sys.stderr)
        sources = replaced
    extra = cell_models() if mapped else []

    options = ["--cc", "--exe", "--build", "--top-module", "equiv_top",
               "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]
    # unoptimized code builds the netlist two minutes faster and runs it several times slower,
    # which pays for short recordings only
    if mapped and not optimize:
        options += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    else:
        options += ["-CFLAGS", "-O2"]
    # NO_INCLUDES keeps yosys's I/O and flip-flop wrappers out, which the core does not use
    options += ["-DEQUIV_MAPPED", "-DNO_INCLUDES"] if mapped else []
    options += [f"-D{define}" for define in defines]

    # the testbench's memory writes, on the netlist's block RAM cells too in a mapped build
    text = Path(mapped).read_text() if mapped else None
    backdoor = equiv_backdoor(memory_cells(text) if mapped else None)

    key = hashlib.sha256()
    key.update(backdoor.encode())
    key.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    key.update(" ".join(options).encode())
    for path in sources + extra + [mapped] + [HERE / "core_ports.py", HERE / "equiv_main.cpp"]:
        if path:
            key.update((ROOT / path).read_bytes())
    folder = ROOT / "build" / "equiv" / f"obj-{key.hexdigest()[:16]}"
    binary = folder / "Vequiv_top"
    if binary.exists():
        return binary, 0.0

    start = time.monotonic()
    folder.mkdir(parents=True, exist_ok=True)
    core = next(s for s in sources if Path(s).name == "napier_core.sv")
    subprocess.run([sys.executable, str(HERE / "core_ports.py"), "--rtl", core,
                    "--top", str(folder / "equiv_top.sv"), "--names", str(folder / "equiv_names.h")],
                   cwd=ROOT, check=True)

    # the netlist's module takes another name so that both cores fit in one model
    netlist = []
    if mapped:
        if not re.search(r"^module napier_core\s*\(", text, re.M):
            sys.exit(f"{mapped}: no module napier_core")
        text = re.sub(r"^module napier_core(\s*\()", r"module napier_core_mapped\1", text, count=1, flags=re.M)
        (folder / "napier_core_mapped.v").write_text(text)
        netlist = [str(folder / "napier_core_mapped.v")]
    (folder / "equiv_backdoor.sv").write_text(backdoor)
    netlist.append(str(folder / "equiv_backdoor.sv"))

    command = ["verilator", "-j", str(jobs)] + options + ["-CFLAGS", f"-std=c++17 -I{folder}",
                                                          "-Mdir", str(folder), "-o", "Vequiv_top"]
    command += sources + extra + netlist + [str(folder / "equiv_top.sv"), str(HERE / "equiv_main.cpp")]
    with open(folder / "verilate.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not binary.exists():
        sys.exit("equivalence bench build failed:\n" + (folder / "verilate.log").read_text()[-4000:])
    return binary, time.monotonic() - start


def replay(binary, recording, every=False):
    """Runs one recording; returns (status, cycles, lines of the report)."""
    command = [str(binary)] + (["--all"] if every else []) + [str(recording)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("EQUIV", "EBR"))]
    passed = re.search(r"^EQUIV PASS (\d+) cycles", result.stdout, re.M)
    failed = re.search(r"^EQUIV FAIL first cycle (\d+), \d+ differing cycles of (\d+)", result.stdout, re.M)
    if result.returncode == 0 and passed:
        return "pass", int(passed.group(1)), lines
    if result.returncode == 1 and failed:
        return "fail", int(failed.group(2)), lines
    return "error", 0, lines + [f"exit {result.returncode}", result.stderr[-2000:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("recordings", nargs="+")
    parser.add_argument("--mapped", help="netlist of napier_core from the image's synthesis")
    parser.add_argument("--overlay", help="folder of files that replace RTL files of the same name")
    parser.add_argument("--define", action="append", default=[], help="macro for the build")
    parser.add_argument("--all", action="store_true", help="count every differing cycle")
    parser.add_argument("--optimize", action="store_true", help="optimized build for long replays")
    parser.add_argument("--jobs", type=int, default=3, help="replays side by side, and build jobs")
    args = parser.parse_args()

    start = time.monotonic()
    mapped = str(Path(args.mapped).resolve()) if args.mapped else None
    if mapped and not Path(mapped).is_file():
        sys.exit(f"no netlist {args.mapped}")
    overlay = str(Path(args.overlay).resolve()) if args.overlay else None
    binary, build_time = build(mapped, overlay, args.define, args.optimize, args.jobs)
    print(f"bench {binary} ({'built in %.0f s' % build_time if build_time else 'cached'})")

    def timed(recording):
        began = time.monotonic()
        return replay(binary, recording, args.all) + (time.monotonic() - began,)

    total, failures = 0, 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for recording, (status, cycles, lines, wall) in zip(args.recordings, pool.map(timed, args.recordings)):
            total += cycles
            failures += status != "pass"
            print(f"{Path(recording).parent.name}: {status}, {cycles} cycles, {wall:.1f} s")
            for line in lines:
                if not line.startswith(("EQUIV PASS", "EQUIV HEADER")):
                    print("   ", line)
    print(f"{len(args.recordings)} recordings, {total} cycles compared, {failures} not equivalent, "
          f"{time.monotonic() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
