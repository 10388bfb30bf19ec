"""The whole image lints, synthesizes for the device and packs with every pin placed."""
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "synth"


def run(*args, timeout=1800):
    return subprocess.run(list(args), cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def test_lint():
    result = run("make", "-s", "lint")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]


def test_synthesis_and_pack():
    result = run("make", "-s", "synth")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    stat = (BUILD / "stat.txt").read_text()
    # the core is a module of its own, so the image's totals are those of the design hierarchy
    total = stat[stat.index("=== design hierarchy ==="):]
    counts = {}
    for number, name in re.findall(r"^\s+(\d+)\s+(\w+)$", total, re.M):
        counts.setdefault(name, int(number))
    assert counts.get("DP16KD", 0) > 100, counts
    assert counts.get("MULT18X18D", 0) == 0, counts

    result = run("make", "-s", "pack")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    log = (BUILD / "pack.log").read_text()
    used = re.search(r"TRELLIS_IO:\s+(\d+)/", log)
    assert used and int(used.group(1)) >= 129, "pins placed: " + (used.group(1) if used else "none")
    assert "ERROR" not in log
