import os
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))


def run(*args):
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), *args],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("seed, length, flows", [
    ("1", "", ""),
    ("2", "", ""),
    ("3", "64", ""),
    ("4", "64", "2"),
])
def test_ingress_unit(seed, length, flows):
    code, output = run(seed, length, flows)
    assert code == 0 and "PASS" in output and "ERROR" not in output, output
    assert " 0 idle cycles" in output, output


def test_ingress_unit_catches_wrong_slot():
    code, output = run("1", "", "", "+fault=10")
    assert code != 0 and "slot 4" in output and "FAIL" in output, output
