"""The placement picture's legend is read back from the committed picture."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "placement_png.py"


def legend(path):
    return subprocess.run([sys.executable, str(TOOL), "--legend", str(path)], capture_output=True, text=True,
                          timeout=120)


def test_committed_picture_has_every_colour():
    result = legend(ROOT / "runs" / "placement.png")
    assert result.returncode == 0, result.stderr
    rows = [line.split(" | ") for line in result.stdout.splitlines()[2:]]
    assert len(rows) == 14 and all(int(row[2]) > 0 for row in rows), result.stdout
    red = next(row for row in rows if row[0] == "| red")
    lilac = next(row for row in rows if row[0] == "| lilac")
    assert int(red[3].split()[0]) < 20 and int(lilac[3].split()[-1]) > 110, result.stdout


def test_foreign_file_fails(tmp_path):
    (tmp_path / "picture.png").write_bytes(b"GIF89a")
    result = legend(tmp_path / "picture.png")
    assert result.returncode != 0 and "is not a PNG" in result.stderr
