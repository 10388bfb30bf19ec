"""The smallest top-level case on the napier_core module of the image's synthesis, and the probe
table by which the testbench reads nets inside the core from an RTL copy beside the netlist. make
sim-netlist runs every short case on it."""
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build" / "netlist"

# a changed core costs about fifteen minutes here (the image's synthesis, then a Verilator build of
# the image with the core's netlist), so these are defined only when NETLIST_CHECKS is set
ENABLED = bool(os.environ.get("NETLIST_CHECKS"))


def run(*args, env=None, timeout=3600):
    return subprocess.run(list(args), cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                          env=env)


def core_sources():
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "syn/files.mk", "-f", "-", "print"], cwd=ROOT,
        input="print:\n\t@echo $(RTL_PKG) $(TECH_SIM) $(RTL_CORE)\n",
        capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.split()


def probes(testbench, folder):
    return run(sys.executable, "syn/netlist/core_shell.py", "probes", "--tb", str(testbench),
               "--table", str(folder / "probes.json"), *core_sources(), timeout=300)


def test_every_probe_resolves(tmp_path):
    result = probes(ROOT / "tb" / "top" / "tb_top.sv", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    table = json.loads((tmp_path / "probes.json").read_text())

    # a field of a nested struct and one of a struct local to the reorder
    domain = table["probes"]["outcome.arrival.domain"]
    assert domain["net"] == "outcome" and domain["width"] == 12, domain
    assert table["probes"]["dispatcher.order.op.kind"]["net"] == "dispatcher.order.op"
    assert "dispatcher.order.arr" in table["nets"] and "rx_avail" not in table["nets"], table["nets"]


def test_unknown_probe_is_refused(tmp_path):
    testbench = tmp_path / "tb_top.sv"
    text = (ROOT / "tb" / "top" / "tb_top.sv").read_text()
    testbench.write_text(text.replace("dut.core.egress_bus.done_take", "dut.core.egress_bus.done_taken", 1))
    result = probes(testbench, tmp_path)
    assert result.returncode != 0 and "egress_bus.done_taken" in result.stdout + result.stderr, \
        result.stdout + result.stderr


def test_memory_probe_is_refused(tmp_path):
    # memories are reached through core_backdoor, whose netlist version the shell writes
    testbench = tmp_path / "tb_top.sv"
    text = (ROOT / "tb" / "top" / "tb_top.sv").read_text()
    probe = "dut.core.egress_bus.done_take"
    assert probe in text
    testbench.write_text(text.replace(probe, "dut.core.counters.rule_ram.mem[0][0]", 1))
    result = probes(testbench, tmp_path)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and "counters.rule_ram.mem is a memory" in output, output


def netlist_is_mapped():
    result = run("make", "-s", "netlist-mapped")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    report = (NETLIST / "check_mapped.txt").read_text()
    assert "DP16KD" in report and "TRELLIS_FF" in report and "LUT4" in report, report


def check_refuses_cells_without_model(tmp_path):
    shutil.copy(NETLIST / "napier_core_mapped.v", tmp_path)
    stat = (NETLIST / "stat_mapped.txt").read_text().replace("DP16KD", "DP16KD\n       2   MULT18X18D", 1)
    (tmp_path / "stat_mapped.txt").write_text(stat)
    result = run(sys.executable, "syn/netlist/check_netlist.py", str(tmp_path))
    assert result.returncode == 1 and "MULT18X18D have no simulation model" in result.stdout, result.stdout


def shell_refuses_netlist_without_core(tmp_path):
    netlist = (NETLIST / "napier_core_mapped.v").read_text().replace("module napier_core(", "module napier_top(", 1)
    (tmp_path / "napier_core_mapped.v").write_text(netlist)
    result = run(sys.executable, "syn/netlist/core_shell.py", "shell",
                 "--netlist", str(tmp_path / "napier_core_mapped.v"),
                 "--table", str(NETLIST / "probes.json"), "--out", str(tmp_path / "overlay"))
    assert result.returncode != 0 and "has no module napier_core" in result.stderr, result.stderr


def shell_refuses_netlist_without_backdoor_cell(tmp_path):
    netlist = (NETLIST / "napier_core_mapped.v").read_text()
    cell = "\\counters.byte_ram.mem.0.3 "
    assert cell in netlist
    (tmp_path / "napier_core_mapped.v").write_text(netlist.replace(cell, "\\counters.byte_ram.mem.0.4 "))
    result = run(sys.executable, "syn/netlist/core_shell.py", "shell",
                 "--netlist", str(tmp_path / "napier_core_mapped.v"),
                 "--table", str(NETLIST / "probes.json"), "--out", str(tmp_path / "overlay"))
    assert result.returncode != 0 and "counters.byte_ram.mem: cells [0, 1, 2, 4]" in result.stderr, \
        result.stderr


def minimal_on_netlist(tmp_path):
    env = dict(os.environ, TBTOP_OVERLAY=str(NETLIST / "overlay"), TBTOP_RUNS=str(tmp_path))
    result = run(sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                 "tests/top/test_top.py::test_minimal", env=env)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "1 passed" in result.stdout, output[-6000:]


if ENABLED:
    test_netlist_is_mapped = netlist_is_mapped
    test_check_refuses_cells_without_model = check_refuses_cells_without_model
    test_shell_refuses_netlist_without_core = shell_refuses_netlist_without_core
    test_shell_refuses_netlist_without_backdoor_cell = shell_refuses_netlist_without_backdoor_cell
    test_minimal_on_netlist = minimal_on_netlist
