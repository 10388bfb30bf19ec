"""The per-unit report reads a complete stat text and fails on one that lacks a unit."""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "utilization"))
from inputs import INSTANCES, image_stat, memories, netlist, stat_text  # noqa: E402

TOOL = ROOT / "tools" / "utilization.py"


def run(folder, instances=INSTANCES, blocks=None, stat=None):
    (folder / "stat.txt").write_text(stat if stat is not None else stat_text(instances))
    (folder / "napier.json").write_text(netlist(instances))
    (folder / "image.txt").write_text(image_stat(len(memories(instances)) if blocks is None else blocks))
    return subprocess.run([sys.executable, str(TOOL), str(folder / "stat.txt"), "--image", str(folder / "image.txt"),
                           "--netlist", str(folder / "napier.json"), "--rst", str(folder / "units.rst"),
                           "--memories", str(folder / "memories.rst")],
                          capture_output=True, text=True, timeout=120)


def test_complete_report_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Hash probe" in (tmp_path / "units.rst").read_text()
    assert "destination table" in (tmp_path / "memories.rst").read_text()


@pytest.mark.parametrize("missing, message", [
    ("core.counters", "no module for 'core.counters' of unit Rule and port statistics"),
    ("core.lookup.dest_probe", "no module for 'core.lookup.dest_probe' of unit Hash probe"),
    ("core.lookup.nodes", "no module for 'core.lookup.nodes'"),
])
def test_missing_unit_fails(tmp_path, missing, message):
    result = run(tmp_path, [p for p in INSTANCES if p != missing])
    assert result.returncode == 1 and message in result.stdout, result.stdout


def test_stray_module_fails(tmp_path):
    result = run(tmp_path, INSTANCES + ["spare_logic"])
    assert result.returncode == 1 and "instance spare_logic belongs to no unit" in result.stdout, result.stdout


def test_block_count_mismatch_fails(tmp_path):
    result = run(tmp_path, blocks=999)
    assert result.returncode == 1 and "999 in the image's stat" in result.stdout, result.stdout


def test_unreadable_stat_fails(tmp_path):
    result = run(tmp_path, stat="")
    assert result.returncode == 1 and "no module napier_top" in result.stdout, result.stdout
