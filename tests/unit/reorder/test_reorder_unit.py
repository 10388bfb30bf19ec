import glob
import os

import pytest

import reorder_check as rc

CASE_FILES = sorted(glob.glob(os.path.join(rc.CASES, "*.yaml")))
RTL = os.path.join(rc.ROOT, "rtl", "core", "egress", "reorder.sv")
TIMEOUT = 3000


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda p: os.path.basename(p)[:-5])
def test_order_case(benches, path):
    case = rc.load_case(path)
    lines, names = rc.stimulus(case)
    records = rc.run(benches(*rc.variant(case.get("config", {}))), lines,
                     os.path.join(rc.BUILD, "cases", case["name"]))
    failures = rc.check_case(case, records, names)
    assert not failures, "\n".join(failures)


# The RTL reads the memories a cycle before the modify stage, so an operation
# three cycles behind another of its domain takes the write at its read. The
# models have no such stage, and this case is the testbench's own.
THREE_APART = {
    "name": "same-domain-three-cycles-apart",
    "config": {"timeout_cycles": 50000},
    "events": [
        {"at": 0, "ingress": {"packet": "A0", "flow": 1, "domain": 6, "cells": 1, "port": 0}},
        {"at": 4, "ingress": {"packet": "A1", "flow": 1, "domain": 6, "cells": 1, "port": 0}},
        {"at": 40, "dispatch": {"packet": "A0", "path": "cpu"}},
        {"at": 43, "dispatch": {"packet": "A1", "path": "bypass"}},
        {"at": 3000, "return": {"packet": "A0"}},
    ],
    "expect": {"egress": {0: ["A0", "A1"]}, "counters": {}},
}


def test_three_cycles_apart(benches):
    lines, names = rc.stimulus(THREE_APART)
    records = rc.run(benches(1024, 256), lines, os.path.join(rc.BUILD, "cases", THREE_APART["name"]))
    failures = rc.check_case(THREE_APART, records, names)
    assert not failures, "\n".join(failures)


# random traffic over six domains: full size, small tables and limits, default tables
# with small limits
# with the outcomes each run must reach
COMMON = {"timeout", "late_return", "returned", "hold_overflow", "policy_drop"}
RANDOM = [(1024, 256, None, 1, COMMON | {"host_discard", "late_discard"}),
          (8, 8, (8, 12, 6), 2, COMMON | {"host_discard", "cpu_queue_drop", "egress_drop"}),
          (1024, 256, (8, 12, 6), 3, COMMON | {"host_discard", "late_discard"}),
          (4, 4, (128, 192, 64), 4, COMMON | {"cpu_queue_drop", "late_return_drop"})]


@pytest.mark.parametrize("slots,cells,limits,seed,reached", RANDOM)
def test_random(benches, slots, cells, limits, seed, reached):
    lines = [f"timeout {TIMEOUT}"]
    if limits:
        lines.append("limits {} {} {}".format(*limits))
    records = rc.run(benches(slots, cells), lines,
                     os.path.join(rc.BUILD, "random", f"s{slots}r{cells}-{seed}"),
                     ["+random=3000", f"+seed={seed}"])
    kinds = {words[0] for _, kind, words in records if kind == "count"}
    failures = rc.check_random(records, TIMEOUT)
    assert not failures, "\n".join(failures)
    assert reached <= kinds, reached - kinds


# each forward removed in turn, with the case that needs it
PLANTS = [
    ("stage-2", "s1_fwd_domain  <= s1_valid && s1_op.domain == l_op.domain;",
     "s1_fwd_domain  <= 1'b0;", "same-domain-back-to-back"),
    ("latch", "assign l_domain_write = s2_valid && s2_domain_index == l_op.domain;",
     "assign l_domain_write = 1'b0;", "same-domain-two-cycles-apart"),
]


def planted_bench(name, line, replacement):
    build = os.path.join(rc.BUILD, "planted-" + name)
    os.makedirs(build, exist_ok=True)
    text = open(RTL).read()
    assert text.count(line) == 1, line
    planted = os.path.join(build, "reorder.sv")
    with open(planted, "w") as target:
        target.write(text.replace(line, replacement))
    return rc.build(1024, 256, planted, "planted-" + name), build


def run_catching(binary, case, out_dir):
    lines, names = rc.stimulus(case)
    try:
        records = rc.run(binary, lines, out_dir)
        return rc.check_case(case, records, names)
    except RuntimeError as error:
        return [str(error)]


@pytest.mark.parametrize("name,line,replacement,case_name", PLANTS, ids=[p[0] for p in PLANTS])
def test_catches_planted_forward(name, line, replacement, case_name):
    binary, build = planted_bench(name, line, replacement)
    case = rc.load_case(os.path.join(rc.CASES, case_name + ".yaml"))
    assert run_catching(binary, case, os.path.join(build, "case")), \
        "the planted fault was not caught"


# a held frame that loses its rewrite in the hold entry
def test_held_rewrite_planted():
    binary, build = planted_bench("held-rewrite", "gen: s1_arr.rewrite,", "gen: '0,")
    failures = run_catching(binary, THREE_APART, os.path.join(build, "case"))
    assert any("packet 1 reached egress with another rewrite" in f for f in failures), failures
