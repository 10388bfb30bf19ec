"""The crossing check passes a bounded run and fails a slow or missing report."""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "crossings"


def check(name):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "crossings.py"), str(CASES / name)],
                          capture_output=True, text=True)


def test_bounded_run_passes():
    result = check("good.log")
    assert result.returncode == 0, result.stdout
    assert "| core_clk | tx_clk | 2.22 | 8.00 | met |" in result.stdout


@pytest.mark.parametrize("name, message", [("slow.log", "FAIL"), ("missing.log", "no cross-domain")])
def test_bad_run_fails(name, message):
    result = check(name)
    assert result.returncode == 1 and message in result.stdout, result.stdout
