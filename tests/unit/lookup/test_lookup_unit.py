import os
import re
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))


def run(*args):
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), *args],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("seed, plusargs", [
    ("1", []),
    ("2", ["+stall=0", "+gaps=0"]),
    ("3", ["+rate=1", "+stall=0"]),
    ("4", ["+lone=1"]),
])
def test_lookup_unit(seed, plusargs):
    code, output = run(seed, "2000", *plusargs)
    assert code == 0 and "PASS" in output and "ERROR" not in output, output


def test_lookup_unit_catches_wrong_rule():
    code, output = run("1", "2000", "+corrupt=100")
    assert code != 0 and "packet 100" in output and "FAIL" in output, output


def test_lookup_unit_catches_wrong_rewrite():
    code, output = run("1", "2000", "+corrupt_remark=1")
    packet = re.search(r"corrupting the expected DSCP of packet (\d+)", output)
    assert code != 0 and packet and f"packet {packet.group(1)} gen" in output and "FAIL" in output, output
