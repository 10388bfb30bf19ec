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
    ("slow", "MISS"),
    ("hold", "3 hold violations"),
    ("unrouted", "routing did not complete"),
    ("missing", "no nextpnr.log"),
])
def test_bad_run_fails(name, message):
    result = summary("good", name)
    assert result.returncode == 1
    assert message in result.stdout


def test_one_other_seed_is_enough():
    result = summary("good", "slow", "hold", "good2")
    assert result.returncode == 0, result.stdout
    assert "misses 125.00 MHz" in result.stdout
    assert "2 of 4 seeds meet" in result.stdout


@pytest.mark.parametrize("names, message", [
    (("slow", "good", "good2", "hold"), "the committed seed does not meet"),
    (("good", "slow", "hold", "slow"), "no seed other than the committed one"),
    (("good", "good2", "slow", "unrouted"), "routing did not complete"),
])
def test_rule_of_the_seeds(names, message):
    result = summary(*names)
    assert result.returncode == 1
    assert message in result.stdout
