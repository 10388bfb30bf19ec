import os
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))


def run(*args):
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), *args],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module", autouse=True)
def bench():
    code, output = run("--build")
    assert code == 0, output


@pytest.mark.parametrize("seed", ["1", "2", "3"])
def test_egress_unit(seed):
    code, output = run("--no-build", seed)
    assert code == 0 and "PASS" in output and "ERROR" not in output, output
    assert "sent 2000 2000 2000 2000" in output, output


def test_egress_unit_catches_planted_outcome():
    code, output = run("--no-build", "1", "+plant=1")
    assert code != 0 and "frame 100 " in output and "expected link down" in output, output
