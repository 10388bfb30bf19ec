import os
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
RTL = os.path.join(ROOT, "rtl", "core", "trace", "trace_capture.sv")


def run(env=None):
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh")], capture_output=True,
                            text=True, timeout=900, env={**os.environ, **(env or {})})
    return result.returncode, result.stdout + result.stderr


def test_trace_capture():
    code, output = run()
    assert code == 0 and output.count("PASS") == 3 and "FAIL" not in output, output


def test_trace_capture_catches_lost_gap_count():
    # a gap record written while records are being dropped forgets those drops
    build = os.path.join(ROOT, "build", "trace", "planted", "gap")
    os.makedirs(build, exist_ok=True)
    with open(RTL) as source:
        text = source.read()
    bad = text.replace("(push && have_gap) ? 32'(lost_now)", "(push && have_gap) ? 32'd0")
    assert bad != text
    planted = os.path.join(build, "trace_capture.sv")
    with open(planted, "w") as target:
        target.write(bad)
    code, output = run({"BUILD_DIR": build, "CAPTURE_RTL": planted})
    assert code != 0 and "FAIL" in output, output
    with open(os.path.join(build, "capture", "seed1.log")) as log:
        assert "records are unreported" in log.read()
