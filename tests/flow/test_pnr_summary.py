"""The place-and-route summary passes a clean run and fails every bad one."""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "pnr_summary"


def summary(*names):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "pnr_summary.py")] +
                          [str(CASES / name) for name in names],
                          capture_output=True, text=True)


def test_clean_run_passes():
    result = summary("good")
    assert result.returncode == 0, result.stdout
    assert "61.2 / 50" in result.stdout


@pytest.mark.parametrize("name, message", [
    ("slow", "misses 125.00 MHz"),
    ("hold", "3 hold violations"),
    ("unrouted", "routing did not complete"),
    ("missing", "no nextpnr.log"),
])
def test_bad_run_fails(name, message):
    result = summary("good", name)
    assert result.returncode == 1
    assert message in result.stdout
