#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND...
The stamp build/stamps/NAME holds a SHA-256 over the command and the inputs.
"""
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for name in sorted(inputs):
        h.update(name.encode() + b"\0")
        with open(name, "rb") as f:
            h.update(f.read())
    return h.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit("usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND...")
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for item in options:
        if item in ("--in", "--out"):
            target = inputs if item == "--in" else outputs
        elif target is None:
            sys.exit(f"stage.py: stray argument {item}")
        else:
            target.append(item)
    missing = [f for f in inputs if not os.path.isfile(f)]
    if missing:
        sys.exit(f"stage.py: {name}: missing input {missing[0]}")

    stamp = os.path.join("build", "stamps", name)
    want = digest(command, inputs)
    fresh = all(os.path.exists(f) for f in outputs)
    if fresh and os.path.exists(stamp) and open(stamp).read().strip() == want:
        print(f"stage {name}: inputs unchanged, kept")
        return 0

    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    lost = [f for f in outputs if not os.path.exists(f)]
    if lost:
        print(f"stage {name}: command did not write {lost[0]}", file=sys.stderr)
        return 1
    with open(stamp, "w") as f:
        f.write(want + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
