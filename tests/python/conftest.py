import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
for package in ("model", "host"):
    path = os.path.join(ROOT, package)
    if path not in sys.path:
        sys.path.insert(0, path)
sys.path.insert(0, os.path.dirname(__file__))
