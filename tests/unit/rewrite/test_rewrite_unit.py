import os
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))


def run(*args, netlist=False):
    env = dict(os.environ, NETLIST="1") if netlist else None
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), *args],
                            capture_output=True, text=True, timeout=900, env=env)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module", autouse=True)
def bench():
    code, output = run("--build")
    assert code == 0, output


@pytest.mark.parametrize("seed,idle", [("1", "20"), ("2", "0"), ("3", "60")])
def test_rewrite_unit(seed, idle):
    code, output = run("--no-build", seed, f"+idle={idle}")
    assert code == 0 and "PASS" in output and "ERROR" not in output, output
    assert "800 frames, 0 errors" in output, output


def test_rewrite_unit_catches_planted_dscp():
    code, output = run("--no-build", "1", "+plant=1")
    assert code != 0 and "ERROR frame 0 " in output and "byte 15 differs" in output, output


# the module as yosys reads and maps it, which once differed from the simulator's reading
def test_rewrite_netlist():
    code, output = run("--build", netlist=True)
    assert code == 0, output
    code, output = run("--no-build", "4", "+idle=10", netlist=True)
    assert code == 0 and "800 frames, 0 errors" in output, output
