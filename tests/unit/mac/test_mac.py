import os
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BINARY = os.path.join(ROOT, "build", "mac", "sim", "Vtb_mac")
RESET = os.path.join(ROOT, "build", "mac", "sim", "tb_mac_reset.vvp")


@pytest.fixture(scope="module")
def binary():
    subprocess.run(["make", "-C", HERE, BINARY], check=True, capture_output=True)
    return BINARY


@pytest.fixture(scope="module")
def reset_image():
    subprocess.run(["make", "-C", HERE, RESET], check=True, capture_output=True)
    return RESET


def run(binary, *args):
    result = subprocess.run([binary, *args], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("ppm", [100, -100])
def test_mac_port(binary, ppm):
    code, output = run(binary, f"+ppm={ppm}")
    assert code == 0 and "PASS" in output and "ERROR" not in output, output


def test_mac_port_catches_corrupt_frame(binary):
    code, output = run(binary, "+ppm=100", "+plant")
    assert code != 0 and "receive frame" in output and "missing or corrupt" in output, output


def test_mac_port_known_after_reset(reset_image):
    code, output = run("vvp", "-n", reset_image)
    assert code == 0 and "PASS" in output, output


def test_mac_port_reset_check_catches_unknown(reset_image):
    code, output = run("vvp", "-n", reset_image, "+plant")
    assert code != 0 and "unknown control output" in output, output
