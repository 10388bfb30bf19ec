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
def test_stats_unit(seed):
    code, output = run("--no-build", seed)
    assert code == 0 and "PASS" in output and "ERROR" not in output, output


def test_stats_unit_catches_planted_count():
    code, output = run("--no-build", "1", "+plant=1")
    assert code != 0 and "counter 0x0023" in output and "FAIL" in output, output


# planted copies of the statistics unit that the bench must reject
PLANTS = {
    "byte forward dropped": ("(w_forward ? last_bytes : b_rdata)", "b_rdata",
                             "byte counter 9 is"),
    "main sums kept through a clear": ("if (halt) pending[i] <= '0;", "",
                                       "after a clear: counter 0x"),
    "rule merge kept through a clear": ("if (halt) begin\n        q_valid <= 1'b0;\n      end else if",
                                        "if (1'b0) begin\n        q_valid <= 1'b0;\n      end else if",
                                        "after a clear: rule counter"),
    "pair latched by byte reads": ("else if (packets_d) pair <= b_rdata;",
                                  "else if (bytes_d) pair <= b_rdata;",
                                  "was never the state"),
}


@pytest.mark.parametrize("name", sorted(PLANTS))
def test_stats_unit_catches_planted_fault(name, tmp_path):
    old, new, message = PLANTS[name]
    source = open(os.path.join(HERE, "..", "..", "..", "rtl", "core", "stats", "stats.sv")).read()
    assert source.count(old) == 1
    planted = tmp_path / "stats.sv"
    planted.write_text(source.replace(old, new))
    env = dict(os.environ, STATS_SV=str(planted), STATS_BUILD=str(tmp_path / "build"))
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), "1"], capture_output=True,
                            text=True, timeout=900, env=env)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and message in output and "FAIL" in output, output[-3000:]
