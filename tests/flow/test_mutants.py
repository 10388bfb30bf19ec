"""Every live row of the mutant table is caught by its check on a planted copy of the tree."""
import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import mutants  # noqa: E402

ROWS = mutants.read_table()
RETIRED = ("equivalent", "no-build", "gone")
LIVE = [r for r in ROWS if r["status"] not in RETIRED]
JOBS = int(os.environ.get("MUTANTS_JOBS", "1"))


def pool(row):
    return "rtl" if row["file"].startswith("rtl/") else "flow"


@pytest.fixture(scope="module")
def outcomes():
    results, baselines = mutants.run_rows(LIVE, JOBS)
    return {r["id"]: r for r in results}, baselines


def test_table():
    assert ROWS, "the mutant table is empty"
    assert [r["id"] for r in ROWS] == [f"M{n:03d}" for n in range(1, len(ROWS) + 1)]
    for row in ROWS:
        assert row["status"] in mutants.STATUSES, row
        assert row["check"] in mutants.CHECKS, row
        assert row["operator"] in mutants.OPERATORS, row
        assert row["original"] != row["mutated"], row
        if row["status"] in RETIRED + ("survived",):
            assert row["reason"], f"{row['id']} is {row['status']} without a reason"
    assert sum(pool(r) == "rtl" for r in LIVE) >= 3, "fewer than three live RTL rows"
    assert sum(pool(r) == "flow" for r in LIVE) >= 1, "no live constraint or flow row"

    # a retired row is replaced by a later draw from its own pool
    for index, row in enumerate(ROWS):
        if row["status"] in RETIRED:
            later = [r for r in ROWS[index + 1:] if pool(r) == pool(row)]
            assert later, f"{row['id']} is {row['status']} and no later row was drawn"


def test_retired_rows_listed(capsys):
    with capsys.disabled():
        for row in ROWS:
            if row["status"] in RETIRED:
                print(f"\n{row['id']} {row['file']}:{row['line']} {row['operator']} is {row['status']}: "
                      f"{row['reason']}")


@pytest.mark.parametrize("check", sorted({r["check"] for r in LIVE}))
def test_check_passes_unplanted(outcomes, check):
    baseline = outcomes[1][check]
    assert baseline["passed"], f"{check} fails on an unplanted copy, so its catches count for nothing: " \
                               f"{baseline['detail']}"


@pytest.mark.parametrize("row", LIVE, ids=[r["id"] for r in LIVE])
def test_mutant_caught(outcomes, row):
    outcome = outcomes[0][row["id"]]
    where = f"{row['id']} {row['file']}:{row['line']} {row['operator']}"
    assert outcome["result"] != "gone", f"{where}: the line is gone, mark the row gone and draw again"
    assert outcome["result"] != "no-build", \
        f"{where}: the copy does not build ({outcome['detail']}), mark the row no-build and draw again"
    assert outcome["result"] == "caught", \
        f"{where}: {row['check']} passes with the fault planted, see {outcome['folder']}/check.log"


def test_draw_only_appends(tmp_path):
    table = tmp_path / "table.csv"
    table.write_text(Path(mutants.TABLE).read_text())
    environment = dict(os.environ, MUTANTS_TABLE=str(table))
    for _ in range(2):
        result = subprocess.run([sys.executable, str(ROOT / "tools" / "mutants.py"), "draw", "--seed", "7",
                                 "--rtl", "1", "--flow", "1"], env=environment, capture_output=True,
                                text=True, timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
    rows = list(csv.DictReader(open(table)))
    assert rows[:len(ROWS)] == ROWS
    added = rows[len(ROWS):]
    assert [r["id"] for r in added] == [f"M{n:03d}" for n in range(len(ROWS) + 1, len(ROWS) + 5)]
    assert len({(r["file"], r["original"], r["mutated"]) for r in added}) == 4
    assert all(r["status"] == "drawn" and r["seed"] == "7" for r in added)


def test_draw_since_takes_changed_lines_only(tmp_path):
    table = tmp_path / "table.csv"
    table.write_text(Path(mutants.TABLE).read_text())
    environment = dict(os.environ, MUTANTS_TABLE=str(table))
    command = [sys.executable, str(ROOT / "tools" / "mutants.py"), "draw", "--seed", "3", "--rtl", "1"]

    # nothing is staged against HEAD itself, so there is no line to draw
    result = subprocess.run(command + ["--since", "HEAD"], env=environment, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode != 0 and "no line of the rtl pool" in result.stdout + result.stderr

    changed = {(path, number) for path in mutants.pool_files("rtl")
               for number in mutants.lines_since(path, "HEAD~40")}
    result = subprocess.run(command + ["--since", "HEAD~40"], env=environment, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    added = list(csv.DictReader(open(table)))[len(ROWS):]
    assert len(added) == 1 and (added[0]["file"], int(added[0]["line"])) in changed
