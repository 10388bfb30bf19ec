"""Unit testbenches that run from a script or a Makefile rather than pytest."""
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

SCRIPTS = ["async_fifo", "clock_reset", "pinplan", "usb_bridge"]


@pytest.mark.parametrize("unit", SCRIPTS)
def test_unit_script(unit):
    result = subprocess.run(["sh", str(ROOT / "tests" / "unit" / unit / "run.sh")],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("target", ["lint", "ram", "ecc", "walker", "planted", "compiled",
                                    "compiled-planted"])
def test_walker_bench(target):
    result = subprocess.run(["make", "-s", "-C", str(ROOT / "tests" / "unit" / "walker"), target],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
