"""The smallest top-level case on the gate-level netlist of the core. make sim-netlist runs every
short case on it."""
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build" / "netlist"

# a changed core costs about seven minutes here (synthesis, then a Verilator build of the
# netlist), so these are defined only when NETLIST_CHECKS is set
ENABLED = bool(os.environ.get("NETLIST_CHECKS"))


def run(*args, env=None, timeout=3600):
    return subprocess.run(list(args), cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                          env=env)


def netlist_is_gate_level():
    result = run("make", "-s", "netlist")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    report = (NETLIST / "check.txt").read_text()
    assert "$mem_v2" in report and "$_DFF" in report, report


def check_refuses_word_level_cells(tmp_path):
    shutil.copy(NETLIST / "napier_core_netlist.v", tmp_path)
    stat = (NETLIST / "stat.txt").read_text().replace("$mem_v2", "$mem_v2\n       12 $add", 1)
    (tmp_path / "stat.txt").write_text(stat)
    result = run(sys.executable, "syn/netlist/check_netlist.py", str(tmp_path))
    assert result.returncode == 1 and "$add are not gate level" in result.stdout, result.stdout


def minimal_on_netlist():
    env = dict(os.environ, TBTOP_OVERLAY=str(NETLIST / "overlay"))
    result = run(sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                 "tests/top/test_top.py::test_minimal", env=env)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "1 passed" in result.stdout, output[-6000:]


if ENABLED:
    test_netlist_is_gate_level = netlist_is_gate_level
    test_check_refuses_word_level_cells = check_refuses_word_level_cells
    test_minimal_on_netlist = minimal_on_netlist
