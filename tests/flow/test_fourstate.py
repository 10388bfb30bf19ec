"""A short four-state reset run of the image in Icarus, and the same run with a planted unknown
on a transmit enable. make sim-fourstate runs the longer one."""
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LOG = ROOT / "build" / "fourstate"
RUN_US = 20
PLANT_US = 15

# a changed core costs about nine minutes here (the image's synthesis, then an Icarus compile of
# the core's netlist), so these are defined only when NETLIST_CHECKS is set
ENABLED = bool(os.environ.get("NETLIST_CHECKS"))


def run(*args, timeout=3600):
    return subprocess.run(list(args), cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def fresh_log(run_us, plant_us):
    log = LOG / f"run-{run_us}-{plant_us}.log"
    log.unlink(missing_ok=True)
    return log


def no_unknown_after_reset():
    result = run("make", "-s", "netlist-mapped")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    log = fresh_log(RUN_US, 0)
    result = run("tb/fourstate/run.sh", str(RUN_US))
    log = log.read_text()
    assert result.returncode == 0 and "FOURSTATE PASS" in log, log[-4000:] + result.stderr[-2000:]
    assert "never left reset" not in log


def planted_unknown_is_caught():
    log = fresh_log(RUN_US, PLANT_US)
    result = run("tb/fourstate/run.sh", str(RUN_US), str(PLANT_US))
    log = log.read_text()
    assert result.returncode != 0, log[-4000:]
    assert "FOURSTATE FAIL" in log and "X at" in log and "rgmii2_tx_ctl" in log, log[-4000:]


if ENABLED:
    test_no_unknown_after_reset = no_unknown_after_reset
    test_planted_unknown_is_caught = planted_unknown_is_caught
