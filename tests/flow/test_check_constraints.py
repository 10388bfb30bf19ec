"""The constraints check passes the committed tree and fails each broken copy."""
import csv
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "check_constraints.py"
FILES = ["doc/spec.rst", "doc/spec/clocks.rst", "constraints/napier.lpf",
         "constraints/clocks.csv", "constraints/pins.csv", "Makefile"]
CASES = list(csv.DictReader(open(ROOT / "tests" / "cases" / "check_constraints" / "bad_inputs.csv")))


def check(root):
    return subprocess.run([sys.executable, str(TOOL), "--root", str(root)],
                          capture_output=True, text=True, timeout=120)


def copy_tree(target):
    for name in FILES:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target / name)


def test_committed_tree_passes():
    result = check(ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "11 clocks" in result.stdout and "LFE5U-85F-7 CABGA554" in result.stdout


@pytest.mark.parametrize("case", CASES, ids=[c["name"] for c in CASES])
def test_bad_input_fails(tmp_path, case):
    copy_tree(tmp_path)
    path = tmp_path / case["file"]
    text = path.read_text()
    assert text.count(case["original"]) == 1, case["original"]
    path.write_text(text.replace(case["original"], case["replacement"]))
    result = check(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert case["expected"] in result.stdout, result.stdout


def test_missing_file_fails(tmp_path):
    copy_tree(tmp_path)
    (tmp_path / "doc" / "spec" / "clocks.rst").unlink()
    result = check(tmp_path)
    assert result.returncode == 1 and "cannot read" in result.stdout, result.stdout
