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
def test_host_unit(seed):
    code, output = run("--no-build", seed)
    assert code == 0 and "PASS" in output and "ERROR" not in output, output


def test_host_unit_catches_planted_check_bit():
    code, output = run("--no-build", "1", "+plant=1")
    assert code != 0 and "word 1 is" in output and "FAIL" in output, output


# planted copies of the host port that the alignment checks must reject
PLANTS = {
    "idle run one short": ("IDLE_RUN        = 16'd32776", "IDLE_RUN        = 16'd32775",
                           "32775 idle bytes before the sync reply"),
    "over-long payload read": ("{usb_rx_data, msg_length[7:0]} > LONGEST_PAYLOAD ? S_EXEC",
                               "1'b0 ? S_EXEC", "expected the event for 0x20 of 1532 bytes"),
}


@pytest.mark.parametrize("name", sorted(PLANTS))
def test_host_unit_catches_planted_alignment(name, tmp_path):
    old, new, message = PLANTS[name]
    source = open(os.path.join(HERE, "..", "..", "..", "rtl", "core", "host", "host_port.sv")).read()
    assert source.count(old) == 1
    planted = tmp_path / "host_port.sv"
    planted.write_text(source.replace(old, new))
    env = dict(os.environ, HOST_PORT_SV=str(planted), HOST_BUILD=str(tmp_path / "build"))
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), "1"], capture_output=True,
                            text=True, timeout=900, env=env)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and message in output and "FAIL" in output, output[-3000:]
