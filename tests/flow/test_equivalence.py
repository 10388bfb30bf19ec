"""Cycle equivalence of the core on short top-level cases: the recorded core ports are replayed
on the core RTL and on the napier_core module of the image's synthesis, and a read latency one
cycle longer in one wrapper must be caught. make sim-equiv runs every case and the long runs."""
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
# the cases run again here in folders of their own, apart from the same cases of tests/top
RUNS = ROOT / "build" / "equiv" / "runs"
NETLIST = ROOT / "build" / "netlist" / "napier_core_mapped.v"

# picked for their cost: reception, lookup and bypass at line rate on four ports, table updates
# under traffic, and the CPU path with host returns
CASES = ["tests/top/test_top.py::test_line_rate_short",
         "tests/top/test_top.py::test_update_during_traffic",
         "tests/top/test_cpu_path.py::test_r1_two_cpu_packets_one_flow"]


def run(*args, env=None, timeout=3600):
    return subprocess.run(list(args), cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                          env=env)


@pytest.fixture(scope="module")
def synthesis():
    # the image's synthesis runs while the cases record
    process = subprocess.Popen(["make", "-s", "netlist-mapped"], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    yield process
    process.communicate(timeout=3600)


def netlist(synthesis):
    output, _ = synthesis.communicate(timeout=3600)
    output = output or ""
    assert synthesis.returncode == 0, output[-4000:]
    return NETLIST


@pytest.fixture(scope="module")
def recordings(synthesis):
    paths = [RUNS / case.split("::")[1] / "core.rec" for case in CASES]
    for path in paths:
        path.unlink(missing_ok=True)
    env = dict(os.environ, TBTOP_RECORD="1", TBTOP_RUNS=str(RUNS))
    env.pop("TBTOP_OVERLAY", None)
    # a case that fails its own checks still leaves a whole recording, and tests/top reports it
    result = run(sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", *CASES, env=env)
    for path in paths:
        assert path.is_file() and path.stat().st_size > 0, \
            f"no recording {path}\n" + result.stdout[-4000:] + result.stderr[-2000:]
    return paths


def test_longer_read_latency_is_caught(recordings, tmp_path):
    # the behavioural block RAM wrapper with its read data registered once more. It is the first
    # test of the file, so that it runs during the image's synthesis.
    wrapper = (ROOT / "rtl" / "tech" / "behav" / "tw_ram_sdp.sv").read_text()
    read = "    if (re) rdata <= mem[raddr];\n"
    assert read in wrapper, "read statement of tw_ram_sdp.sv not found"
    planted = wrapper.replace("  always_ff @(posedge clk) begin\n" + "    if (we)",
                              f"  logic [WIDTH-1:0] late = '0;\n\n  always_ff @(posedge clk) begin\n"
                              f"    if (we)").replace(read, "    if (re) late <= mem[raddr];\n"
                                                      "    rdata <= late;\n")
    assert "rdata <= late" in planted and "logic [WIDTH-1:0] late" in planted
    (tmp_path / "tw_ram_sdp.sv").write_text(planted)

    result = run(sys.executable, "tb/equiv/equiv.py", "--overlay", str(tmp_path), str(recordings[0]))
    report = result.stdout + result.stderr
    assert result.returncode == 1, report[-4000:]
    assert "EQUIV DIFF cycle" in report and "1 not equivalent" in report, report[-4000:]


def test_image_core_is_equivalent(synthesis, recordings):
    mapped = netlist(synthesis)
    result = run(sys.executable, "tb/equiv/equiv.py", "--mapped", str(mapped), *map(str, recordings))
    report = result.stdout + result.stderr
    assert result.returncode == 0, report[-6000:]
    assert f"{len(recordings)} recordings" in report and ", 0 not equivalent" in report, report[-4000:]


def test_unusable_input_fails(synthesis, recordings, tmp_path):
    mapped = str(netlist(synthesis))

    # a netlist that is not there
    result = run(sys.executable, "tb/equiv/equiv.py", "--mapped", str(tmp_path / "none.v"), str(recordings[0]))
    assert result.returncode != 0 and "none.v" in result.stdout + result.stderr, result.stdout + result.stderr

    # a recording that is not there, one cut inside a record, one with a port renamed, one without
    # its file of backdoor writes and one whose last backdoor write comes after its last record
    data = recordings[0].read_bytes()
    header_end = data.index(b"records\n") + len(b"records\n")
    (tmp_path / "cut.rec").write_bytes(data[:header_end + 4002])
    (tmp_path / "renamed.rec").write_bytes(data[:header_end].replace(b" rst_n ", b" rst_x ", 1) +
                                           data[header_end:])
    (tmp_path / "orphan.rec").write_bytes(data)
    (tmp_path / "late.rec").write_bytes(data)
    for name in ("cut.rec", "renamed.rec"):
        (tmp_path / f"{name}.backdoor").write_text("")
    (tmp_path / "late.rec.backdoor").write_text("999999999999999 2 1 5\n")
    cases = {"none.rec": "cannot open", "cut.rec": "recording ends inside a record",
             "renamed.rec": "input rst_x is rst_n here", "orphan.rec": "orphan.rec.backdoor",
             "late.rec": "backdoor request after the last record"}
    result = run(sys.executable, "tb/equiv/equiv.py", "--mapped", mapped,
                 *(str(tmp_path / name) for name in cases))
    report = result.stdout + result.stderr
    assert result.returncode == 1 and f"{len(cases)} not equivalent" in report, report[-4000:]
    for name, error in cases.items():
        assert error in report, f"{name}: no '{error}'\n" + report[-4000:]
