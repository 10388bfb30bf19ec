"""The release driver passes a clean run of stand-in targets and fails every bad one."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "release"
DRIVER = ROOT / "tools" / "release.py"


def git(folder, *args):
    subprocess.run(["git", "-c", "user.name=release test", "-c", "user.email=release@test", *args],
                   cwd=folder, check=True, capture_output=True)


def checkout(tmp_path, edit=None):
    folder = tmp_path / "checkout"
    shutil.copytree(CASES, folder)
    (folder / ".gitignore").write_text("/build\n")
    for name in (".ci/install", "doc/interface_registers.rst"):
        (folder / name).parent.mkdir(exist_ok=True)
        shutil.copy2(ROOT / name, folder / name)
    if edit:
        edit(folder)
    git(folder, "init", "-q")
    git(folder, "add", ".")
    git(folder, "commit", "-q", "-m", "stand-in targets")
    return folder


def release(folder, *args, jobs=3):
    result = subprocess.run([sys.executable, str(DRIVER), "--jobs", str(jobs), *args], cwd=folder,
                            capture_output=True, text=True, timeout=120)
    summary = folder / "build" / "release" / "summary.json"
    record = json.loads(summary.read_text()) if summary.exists() else None
    return result, record


def replace(name, *pairs):
    def edit(folder):
        path = folder / name
        text = path.read_text()
        for old, new in zip(pairs[::2], pairs[1::2]):
            assert old in text, old
            text = text.replace(old, new)
        path.write_text(text)
    return edit


def test_clean_run_passes(tmp_path):
    folder = checkout(tmp_path)
    result, record = release(folder, jobs=12)
    assert result.returncode == 0, result.stdout + result.stderr
    assert record["verdict"] == "pass" and record["tree_clean"] and record["build_empty"]
    assert len(record["commit"]) == 40
    targets = record["targets"]
    assert all(entry["result"] == "pass" for entry in targets.values())
    assert all(entry["start_s"] >= targets["model"]["end_s"] for name, entry in targets.items() if name != "model")
    assert targets["bitstream"]["start_s"] >= targets["pnr"]["end_s"]
    assert targets["pnr"]["figures"]["seeds_meeting_every_clock"] == ["seed1", "seed2", "seed3", "seed4"]
    assert targets["pnr"]["figures"]["tightest_crossing"] == "osc_25m to rgmii1_rxc, 6.54 of 8.00 ns"
    assert targets["synth"]["figures"]["LUT4"] == 27456
    assert targets["sim-coverage"]["figures"]["percent"] == 97.1
    assert targets["sim-equiv"]["figures"]["cycles"] == 14214080
    assert targets["sim-long"]["figures"]["mission"]["delivered"] == 80000
    assert targets["bitstream"]["figures"]["bytes"] == 1285737
    assert targets["bitstream"]["figures"]["usercode"] == "0x4E500102"
    assert targets["bitstream"]["figures"]["options"] == "--compress --freq 38.8 --usercode $((0x4E500102))"
    assert targets["model"]["figures"]["models"]["order_pipeline"]["states"] == 3603964
    assert "EQUIV_CASES=not test_planted_fault_caught and not test_full_ring_wrap" in (folder / targets["sim-equiv"]["log"]).read_text()
    summary = (folder / "build" / "release" / "summary.md").read_text()
    assert "| seed1 | 64.6 / 50 |" in summary
    assert "Result: **pass**" in summary


@pytest.mark.parametrize("edit, target, message", [
    (replace("Makefile", "\tcat $(OUTPUT)/sim-netlist.txt", "\tfalse"), "sim-netlist", "make exited with 2"),
    (replace("output/pnr.txt", "| seed4 | 56.5", "| seed5 | 56.5"), "pnr", "seed4 missing"),
    (replace("output/pnr.txt", "| seed2 | 62.7", "| seed2 | 42.7", "| seed3 | 58.8", "| seed3 | 48.8",
             "| seed4 | 56.5", "| seed4 | 46.5"), "pnr", "no seed other than the committed one"),
    (replace("output/pnr.txt", "| From | To |", "| from | to |"), "pnr", "no crossing table"),
    (replace("output/pnr.txt", "| 6.54 | 8.00 | met |", "| 8.54 | 8.00 | FAIL |"), "pnr",
     "crossing osc_25m to rgmii1_rxc: FAIL"),
    (replace("output/pnr.txt", "| 0 | 32963 | 22558 | 181 |\n| seed2", "| 3 | 32963 | 22558 | 181 |\n| seed2"),
     "pnr", "seed1, the committed seed, does not meet every clock"),
    (replace("output/sim-coverage.txt", "97.1%   3291", "85.0%   2881"), "sim-coverage", "under 90.0%"),
    (replace("output/sim-coverage.txt", "all RTL lines", "every RTL line"), "sim-coverage",
     "no line coverage total"),
    (replace("output/sim-netlist.txt", "83 passed", "82 passed, 1 skipped"), "sim-netlist",
     "1 skipped, which count as failed"),
    (replace("output/sim-equiv.txt", "9 passed, 86 deselected", "no tests ran"), "sim-equiv",
     "no case passed"),
    (replace("output/sim-equiv.txt", "0 not equivalent", "2 not equivalent"), "sim-equiv",
     "2 of 92 recordings not equivalent"),
    (replace("output/sim-fourstate.txt", "212882 checks, 2 failures", "212882 checks, 0 failures"),
     "sim-fourstate", "planted X was not caught"),
    (replace("output/unpack.log", "reading 13294 config frames", "read nothing"), "bitstream",
     "no configuration frames"),
    (replace("output/unpack.log", "0x4e500102", "0x00000000"), "bitstream",
     "USERCODE 0x00000000 is not the id register's 0x4E500102"),
    (replace("output/unpack.log", "set USERCODE", "set CTRL0"), "bitstream", "decoded no USERCODE"),
    (replace("output/mission.json", '"delivered": 80000,\n', ""), "sim-long", "no delivered"),
    (replace("Makefile", "\tcp $(OUTPUT)/mission.json", "\t: $(OUTPUT)/mission.json"), "sim-long",
     "summary.json missing"),
    (replace("output/order_pipeline.pass", "states", "nodes"), "model", "order_pipeline: no state count"),
    (replace("output/stat.txt", "TRELLIS_FF", "TRELLIS_REG"), "synth", "no TRELLIS_FF count"),
    (replace("Makefile", "\ttrue", "\techo '%Warning-UNUSED: x.sv:1:1: unused'"), "lint", "1 warnings"),
])
def test_bad_run_fails(tmp_path, edit, target, message):
    folder = checkout(tmp_path, edit)
    result, record = release(folder)
    assert result.returncode == 1, result.stdout
    entry = record["targets"][target]
    assert entry["result"] == "fail", entry
    assert any(message in problem for problem in entry["problems"]), entry["problems"]
    assert record["verdict"] == "fail"
    assert [name for name, other in record["targets"].items() if other["result"] == "fail"] == [target]


def test_failed_need_leaves_its_targets_unrun(tmp_path):
    folder = checkout(tmp_path, replace("Makefile", "netlist-mapped: synth\n\t", "netlist-mapped: synth\n\tfalse\n\t"))
    result, record = release(folder)
    assert result.returncode == 1
    for name in ("sim-equiv", "sim-netlist", "sim-fourstate"):
        assert record["targets"][name] == {"result": "not run", "reason": "netlist did not pass"}
    assert "Not run: sim-equiv, sim-netlist, sim-fourstate." in record["reason"]


def test_time_out_fails(tmp_path):
    folder = checkout(tmp_path, replace("Makefile", "\ttrue", "\tsleep 60"))
    result, record = release(folder, "--timeout", "2")
    assert result.returncode == 1
    assert record["targets"]["lint"]["problems"][0] == "timed out after 2 s"


def test_dirty_tree_is_refused(tmp_path):
    folder = checkout(tmp_path)
    (folder / "stray.sv").write_text("module stray; endmodule\n")
    result, record = release(folder)
    assert result.returncode == 1 and record is None
    assert "not clean" in result.stderr


def test_dirty_tree_run_is_marked_and_fails(tmp_path):
    folder = checkout(tmp_path)
    (folder / "stray.sv").write_text("module stray; endmodule\n")
    result, record = release(folder, "--allow-dirty")
    assert result.returncode == 1
    assert not record["tree_clean"] and record["changed_files"] == ["?? stray.sv"]
    assert all(entry["result"] == "pass" for entry in record["targets"].values())
    assert "dirty tree" in (folder / "build" / "release" / "summary.md").read_text()


def test_tree_written_by_a_target_fails(tmp_path):
    folder = checkout(tmp_path, replace("Makefile", "\ttrue", "\ttouch written.txt"))
    result, record = release(folder)
    assert result.returncode == 1
    assert "The tree changed during the run." in record["reason"]


def test_full_build_folder_is_refused(tmp_path):
    folder = checkout(tmp_path)
    (folder / "build" / "synth").mkdir(parents=True)
    result, record = release(folder)
    assert result.returncode == 1 and record is None
    assert "not empty" in result.stderr


def test_selection_runs_its_needs_and_is_no_release(tmp_path):
    folder = checkout(tmp_path)
    result, record = release(folder, "--only", "sim-netlist", "lint")
    assert result.returncode == 1
    ran = sorted(name for name, entry in record["targets"].items() if entry["result"] == "pass")
    assert ran == ["lint", "netlist", "sim-netlist", "synth"]
    assert record["targets"]["pnr"] == {"result": "not run", "reason": "not selected"}


@pytest.mark.parametrize("edit, message", [
    (replace(".ci/install", 'fpga_tools="yosys', 'fpga_tools="rumur-missing yosys'),
     "install: missing tools: rumur-missing"),
    (replace(".ci/install", 'modules="pytest:', 'modules="pytest_missing:a:b pytest:'),
     "install: missing python modules for python3: pytest_missing"),
    (lambda folder: (folder / ".ci" / "install").unlink(), "no .ci/install in this checkout"),
])
def test_missing_install_stops_the_release(tmp_path, edit, message):
    folder = checkout(tmp_path, edit)
    result, record = release(folder)
    assert result.returncode == 1 and record is None
    assert message in result.stderr, result.stderr
    assert not (folder / "build").exists()
