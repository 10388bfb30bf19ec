"""Every synchronizer of the image takes its first stage straight from a flip-flop, and the check
refuses a hold made by a gate over two state flops."""
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "sync_inputs.py"
CASE = ROOT / "tests" / "cases" / "sync_inputs" / "hold_crossing.sv"
SOURCES = [ROOT / "rtl" / "tech" / "ecp5" / "tw_sync.sv", ROOT / "rtl" / "mac" / "mac_sync.sv",
           ROOT / "rtl" / "tech" / "common" / "tw_async_fifo.sv", CASE]


def run(*args, timeout=1800):
    return subprocess.run([str(a) for a in args], cwd=ROOT, capture_output=True, text=True,
                          timeout=timeout)


def check(netlist):
    return run(sys.executable, TOOL, netlist, timeout=300)


def synthesize(folder, *defines):
    netlist = folder / "hold_crossing.json"
    files = " ".join(str(f) for f in SOURCES)
    result = run("yosys", "-q", "-p",
                 f"read_slang -D SYNTHESIS {' '.join(defines)} --keep-hierarchy {files} --top hold_crossing; "
                 f"synth_ecp5 -top hold_crossing -json {netlist}", timeout=300)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return netlist


@pytest.fixture(scope="module")
def registered(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("registered"))


@pytest.fixture(scope="module")
def gated(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("gated"), "-D GATED_HOLD")


def test_image_synchronizers_take_flops():
    # make keeps the image's synthesis when its inputs are unchanged, so this shares the one of
    # the image test
    result = run("make", "-s", "synth")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    result = check(ROOT / "build" / "synth" / "napier.json")
    lines = result.stdout.splitlines()
    assert result.returncode == 0, "\n".join(l for l in lines if not l.startswith("ok")) + result.stderr
    for name in ["port[0].mac.sync_hold", "port[3].mac.sync_hold", "usb.to_core.sync_wr_gray",
                 "trace_memory.records.sync_wr", "port[0].mac.rx_bridge.sync_read",
                 "core.management.mdio_sampler", "clocks.lock_sync"]:
        assert any(line.startswith(f"ok    {name} (") for line in lines), name
    assert lines[-1].endswith(" synchronizers checked, 0 failed"), lines[-1]


def test_registered_hold_passes(registered):
    result = check(registered)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ok    sync_hold (tw_sync): flip-flop moving" in result.stdout
    assert "ok    sync_toggle (mac_sync): flip-flop toggle" in result.stdout
    assert "ok    frames.sync_wr_gray (tw_sync): flip-flop frames.wr_gray" in result.stdout
    assert result.stdout.splitlines()[-1] == "8 synchronizers checked, 0 failed"


def test_gated_hold_is_refused(gated):
    result = check(gated)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  sync_hold (tw_sync): LUT4" in result.stdout
    assert "driving moving (a gate over 2 x TRELLIS_FF" in result.stdout
    assert result.stdout.splitlines()[-1] == "8 synchronizers checked, 1 failed"


def edited(source, folder, edit):
    netlist = json.loads(source.read_text())
    edit(netlist["modules"]["hold_crossing"])
    path = folder / "edited.json"
    path.write_text(json.dumps(netlist))
    return path


def driver_of_hold(module):
    stage = module["netnames"]["sync_hold.stage"]["bits"][0]
    first = next(c for c in module["cells"].values() if c["connections"].get("Q") == [stage])
    source = first["connections"]["DI"][0]
    return next(c for c in module["cells"].values()
                if source in sum((bits for port, bits in c["connections"].items()
                                  if c["port_directions"].get(port) == "output"), []))


def test_unknown_driver_is_refused(registered, tmp_path):
    def rename(module):
        driver_of_hold(module)["type"] = "TRELLIS_SLICE"
    result = check(edited(registered, tmp_path, rename))
    assert result.returncode == 1, result.stdout
    assert "FAIL  sync_hold (tw_sync): unclassified cell" in result.stdout
    assert "of type TRELLIS_SLICE" in result.stdout


def test_netlist_without_synchronizer_is_refused(registered, tmp_path):
    def strip(module):
        for name in [n for n, c in module["cells"].items() if c["type"] == "$scopeinfo"]:
            del module["cells"][name]
    result = check(edited(registered, tmp_path, strip))
    assert result.returncode == 1, result.stdout
    assert "no synchronizer" in result.stdout
    # the registers of the synchronizers are still marked, and go unchecked without their scope
    assert "FAIL  sync_hold.stage: async_reg register outside" in result.stdout


def test_missing_first_stage_is_refused(registered, tmp_path):
    def drop(module):
        del module["netnames"]["sync_hold.stage"]
    result = check(edited(registered, tmp_path, drop))
    assert result.returncode == 1, result.stdout
    assert "FAIL  sync_hold (tw_sync): first stage not found" in result.stdout


def test_unreadable_netlist_is_refused(tmp_path):
    result = check(tmp_path / "absent.json")
    assert result.returncode == 1 and "FAIL cannot read" in result.stdout, result.stdout
