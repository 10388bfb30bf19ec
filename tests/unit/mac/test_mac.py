import os
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("MAC_BUILD", os.path.join(ROOT, "build", "mac", "sim"))
BINARY = os.path.join(BUILD, "Vtb_mac")
RESET = os.path.join(BUILD, "tb_mac_reset.vvp")
RAM = {kind: os.path.join(BUILD, f"ram_{kind}.vvp") for kind in ("behav", "ecp5")}

# workers that start together build one tree, one at a time
os.makedirs(BUILD, exist_ok=True)
MAKE = ["flock", os.path.join(BUILD, "build.lock"), "make", "-C", HERE, f"BUILD={BUILD}"]


@pytest.fixture(scope="module")
def binary():
    subprocess.run(MAKE + [BINARY], check=True, capture_output=True)
    return BINARY


@pytest.fixture(scope="module")
def reset_image():
    subprocess.run(MAKE + [RESET], check=True, capture_output=True)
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


@pytest.mark.parametrize("kind", ["behav", "ecp5"])
def test_ram_output_register(kind):
    subprocess.run(MAKE + [RAM[kind]], check=True, capture_output=True)
    code, output = run("vvp", "-n", RAM[kind])
    assert code == 0 and "PASS" in output, output
    code, output = run("vvp", "-n", RAM[kind], "+plant")
    assert code != 0 and "ERROR row 37" in output, output


def test_ram_block_pins(tmp_path):
    code, output = run("python3", os.path.join(HERE, "bram_pins.py"))
    assert code == 0 and "PASS" in output, output

    # the check must see two read data bits swapped
    wrapper = os.path.join(ROOT, "rtl", "tech", "ecp5", "tw_ram_2c.sv")
    text = open(wrapper).read()
    swapped = text.replace(".DOA0(dout[0]), .DOA1(dout[1])", ".DOA0(dout[1]), .DOA1(dout[0])")
    assert swapped != text
    planted = tmp_path / "tw_ram_2c.sv"
    planted.write_text(swapped)
    code, output = run("python3", os.path.join(HERE, "bram_pins.py"), "--wrapper", str(planted))
    assert code != 0 and "DOA0" in output, output


def test_mac_port_good_events_catch_flushed_frames(tmp_path):
    # good frame events sent at commit, as before, count the frames that a
    # receive flush drops
    source = os.path.join(ROOT, "rtl", "mac")
    planted = tmp_path / "rtl"
    planted.mkdir()
    for name in os.listdir(source):
        text = open(os.path.join(source, name)).read()
        if name == "mac_rx_bridge.sv":
            report = "(active || end_code == EVENT_CUT) && !good;"
            taken = "taken      <= pop && rx_eop;"
            assert report in text and taken in text
            text = text.replace(report, "(active || end_code == EVENT_CUT);")
            text = text.replace(taken, "taken      <= 1'b0;")
        (planted / name).write_text(text)
    tech = [os.path.join(ROOT, "rtl", "tech", "behav", name) for name in ("tw_ram_2c.sv", "tw_sync.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ps/1fs", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "--top-module", "tb_mac", "--Mdir", str(tmp_path / "obj"),
                    "-o", "Vtb_mac", "-CFLAGS", "-O0", *tech, *sorted(map(str, planted.iterdir())),
                    os.path.join(HERE, "tb_mac.sv")], check=True, capture_output=True)
    code, output = run(str(tmp_path / "obj" / "Vtb_mac"), "+ppm=100")
    assert code != 0 and "receive reset:" in output and "good frame events for" in output, output


def planted_binary(tmp_path, name, old, new):
    source = os.path.join(ROOT, "rtl", "mac")
    planted = tmp_path / "rtl"
    planted.mkdir()
    for file in os.listdir(source):
        text = open(os.path.join(source, file)).read()
        if file == name:
            assert text.count(old) == 1
            text = text.replace(old, new)
        (planted / file).write_text(text)
    tech = [os.path.join(ROOT, "rtl", "tech", "behav", file) for file in ("tw_ram_2c.sv", "tw_sync.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ps/1fs", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "--top-module", "tb_mac", "--Mdir", str(tmp_path / "obj"),
                    "-o", "Vtb_mac", "-CFLAGS", "-O0", *tech, *sorted(map(str, planted.iterdir())),
                    os.path.join(HERE, "tb_mac.sv")], check=True, capture_output=True)
    return str(tmp_path / "obj" / "Vtb_mac")


def test_mac_port_catches_unchecked_speed(tmp_path):
    # the link bit alone, as before, lets a 100 Mb/s PHY keep the link up
    binary = planted_binary(tmp_path, "mac_rx.sv", "wire status_ok = data[0] && data[2:1] == 2'b10 && data[3];",
                            "wire status_ok = data[0];")
    code, output = run(binary, "+ppm=100")
    assert code != 0 and "rx_link_up high with the PHY at 100 Mb/s" in output, output


def test_mac_port_catches_hold_not_kept(tmp_path):
    # the hold read only at the frame end, as before, lets a frame that the hold left before
    # its end through
    binary = planted_binary(tmp_path, "mac_rx.sv", "if (hold) held <= 1'b1;", ";")
    code, output = run(binary, "+ppm=100")
    assert code != 0 and "receive hold, one frame: 0 events of code 4, expected 1" in output, output


def test_mac_port_catches_link_up_in_hold(tmp_path):
    # status bytes between the frames of a hold bring the link up again, so a hold over
    # three frames counts three losses of link
    binary = planted_binary(tmp_path, "mac_rx.sv", "if (hold) begin", "if (hold && !status) begin")
    code, output = run(binary, "+ppm=100")
    assert code != 0 and "receive hold, three frames: 3 losses of link for one hold" in output, output
