import filecmp
import os
import random
import subprocess
import sys

import pytest

from npmodel import engines
from npmodel.tables import Tables
from nphost import compiler, gen
from nphost.linear import LinearMatcher
from nphost.rules import ABSENT, Rule, RuleSet

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "walker")
MASK32 = 0xFFFFFFFF


def walk_rule(tables, slots):
    result, _ = engines.walk(tables, 0, slots)
    return -1 if result.error else result.rule if result.valid else 0


def members(region, slot, values):
    return {value for value in values if region.lo[slot] <= value <= region.hi[slot]
            and not any(low <= value <= high for low, high in region.gaps.get(slot, ()))}


@pytest.mark.parametrize("seed", range(40))
def test_region_against_brute_force(seed):
    """Lookup unit, Tree capacity: the compiler's regions stay exact after range tests and
    both outcomes of prefix tests, and a rule meets or covers a region as the values say."""
    rng = random.Random(seed)
    slot, values = 3, range(64)
    region = compiler._Region([0] * 16, [63] * 16)
    expected = set(values)
    for _ in range(rng.randint(1, 7)):
        length = rng.choice((0, 27, 28, 29, 30, 31, 32))
        threshold = rng.randrange(64)
        side = rng.random() < 0.4
        passed = {value for value in values if compiler.tree_test(value, threshold, length)}
        if not region.test(slot, length, threshold, side):
            assert not expected & passed if side else not expected - passed
            return
        expected = expected & passed if side else expected - passed
        assert members(region, slot, values) == expected
        assert expected and min(expected) == region.lo[slot] and max(expected) == region.hi[slot]

        # a rule on that slot alone
        low, high = sorted((rng.randrange(64), rng.randrange(64)))
        rule = compiler._TreeRule(Rule(1, proto=(low, high)))
        inside = {value for value in expected if low <= value <= high}
        assert region.meets(rule) == bool(inside)
        assert region.covers(rule) == (inside == expected)
        span = region.span(slot, low, high)
        assert span == ((min(inside), max(inside)) if inside else None)


def test_not_equal_branch_keeps_wider_rules():
    """Interface, Tree node: keys that fail a prefix test still find the wider and the lower
    rules, at the block edges and beside them."""
    ruleset = RuleSet([
        Rule(1, 30, "drop", dst="10.1.0.0/16"),
        Rule(2, 20, "cpu", dst="10.0.0.0/8", dport=(0, 1023)),
        Rule(3, 10, "bypass", dst="10.1.2.0/24", proto=6),
        Rule(4, 5, "cpu", kind="ipv4"),
        Rule(5, 40, "drop", dst="10.1.2.128/25", dport=80),
    ])
    image = compiler.compile(ruleset)
    assert image.stats["tree_prefix_tests"] > 0
    tables = Tables.from_image(image)
    matcher = LinearMatcher(ruleset)
    edges = (0x0A000000, 0x0A00FFFF, 0x0A010000, 0x0A0101FF, 0x0A010200, 0x0A01027F, 0x0A010280,
             0x0A0102FF, 0x0A010300, 0x0A01FFFF, 0x0A020000, 0x0AFFFFFF, 0x0B000000, 0x09FFFFFF)
    checked = 0
    for dst in edges:
        for proto, dport in ((6, 80), (6, 1023), (6, 1024), (17, 80), (1, ABSENT), (6, ABSENT)):
            for ethertype in (0x0800, 0x86DD):
                slots = [0, ABSENT, ethertype, proto, 0, 1234 if dport != ABSENT else ABSENT, dport,
                         ABSENT, 0x0A000001, 0, 0, 0, dst, 0, 0, 0]
                assert walk_rule(tables, slots) == matcher.match(slots), (hex(dst), proto, dport)
                checked += 1
    assert checked == len(edges) * 12


def test_absent_ports_never_match_port_blocks():
    """Interface, Packet key: a port block such as 0 to 1023 or a single port is settled by one
    prefix test, and the absent value 0x0001_0000 never falls in it."""
    ruleset = RuleSet([
        Rule(1, 9, "drop", dport=(0, 1023), proto=6),
        Rule(2, 8, "cpu", sport=53, proto=17),
        Rule(3, 7, "bypass", dport=(0, 0xFFFF)),
        Rule(4, 6, "cpu", tcp_flags=0x02, proto=6, kind="ipv4"),
    ])
    image = compiler.compile(ruleset)
    tables = Tables.from_image(image)
    matcher = LinearMatcher(ruleset)
    for sport in (0, 53, 1023, 1024, 0xFFFF, ABSENT):
        for dport in (0, 53, 1023, 1024, 0xFFFF, ABSENT):
            for proto, flags in ((6, 0x02), (6, 0x12), (17, ABSENT), (1, ABSENT), (ABSENT, ABSENT)):
                slots = [1, ABSENT, 0x0800, proto, 0, sport, dport, flags] + [0] * 8
                assert walk_rule(tables, slots) == matcher.match(slots), (sport, dport, proto)


def path_tests(image, slots):
    """(slot, length, threshold) of every test made on the walk of a key, and the rule."""
    tree = image[compiler.TABLE_TREE]
    base, kinds, leaf, _, _ = compiler.node_fields(tree.get(1, 0))
    row, tests = 4 * base, []
    while True:
        base, child_kinds, leaf, match, rule = compiler.node_fields(tree.get(2 * row + 1, 0))
        if leaf:
            return tests, rule if match else 0
        word0 = tree.get(2 * row, 0)
        position = 0
        thresholds = (word0 & MASK32, word0 >> 32)
        for side, ((slot, length), threshold) in enumerate(zip(kinds, thresholds)):
            tests.append((slot, length, threshold))
            position |= compiler.tree_test(slots[slot], threshold, length) << side
        row, kinds = 4 * base + position, child_kinds


def test_ipv6_host_pair_takes_eight_tests():
    """Interface, Tree node: a /128 source and destination pair is settled by one prefix test a
    word, so its walk takes five node reads with the EtherType test where range tests alone
    need sixteen tests and nine reads."""
    src, dst = 0x2001_0DB8_0001_0002_0003_0004_0005_0006, 0x2001_0DB8_00AA_00BB_00CC_00DD_00EE_00FF
    ruleset = RuleSet([
        Rule(1, 50, "drop", src=_v6(src) + "/128", dst=_v6(dst) + "/128"),
        Rule(2, 10, "cpu", dst="2001:db8::/32"),
    ])
    image = compiler.compile(ruleset)
    words = [src >> 96 - 32 * index & MASK32 for index in range(4)]
    words += [dst >> 96 - 32 * index & MASK32 for index in range(4)]
    slots = [0, ABSENT, 0x86DD, 17, 0, 1, 2, ABSENT] + words
    tests, rule = path_tests(image, slots)
    assert rule == 1
    exact = {(slot, threshold) for slot, length, threshold in tests if slot >= 8 and length >= 32}
    assert exact == {(8 + index, word) for index, word in enumerate(words)}
    assert len(tests) <= 2 * 5
    assert LinearMatcher(ruleset).match(slots) == 1


def _v6(value):
    return ":".join(f"{value >> 112 - 16 * index & 0xFFFF:x}" for index in range(8))


def test_walker_cases_are_current(tmp_path):
    """Lookup unit, Tree capacity: the compiled sets of the walker testbench equal what their
    generator writes with the compiler as it stands."""
    result = subprocess.run([sys.executable, os.path.join(CASES, "generate.py"), "--out",
                             str(tmp_path)], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    for name in ("ipv6-dst", "acl-ipv4", "acl-ipv6", "random"):
        for file in ("rows.hex", "keys.hex", "set.txt"):
            assert filecmp.cmp(os.path.join(CASES, name, file), tmp_path / name / file,
                               shallow=False), (name, file)


HAZARD_RULES = [
    Rule(1, 50, "cpu", dst="2001:db8::/48"),
    Rule(2, 40, "drop", src="0.0.0.0/8"),
    Rule(3, 30, "drop", proto=6, dport=(1024, 65535)),
    Rule(4, 20, "bypass", dst="32.1.0.0/16", proto=17),
    Rule(5, 10, "cpu", dst="2001:db8:0:1::/64", dport=(0, 1023), proto=6),
    Rule(6, 5, "drop", src="::/8"),
]


@pytest.mark.parametrize("widen", [False, True])
def test_kind_and_absent_hazards(widen):
    """Interface, Packet key: address slots do not tell IPv4, IPv6 and other packets apart, and
    absent ports pass a range test from 1024; the image must still give the linear matcher's
    rule for an IPv4 packet to 32.1.13.184 under an IPv6 /48 on 2001:db8::, for ARP under a
    rule on 0.0.0.0/8, and for a non-first fragment under a rule on ports 1024 to 65535."""
    ruleset = RuleSet(HAZARD_RULES)
    weightings = [weighting for weighting in compiler.WEIGHTINGS if weighting[3] == widen]
    image = compiler.compile(ruleset, weightings=weightings)
    tables = Tables.from_image(image)
    matcher = LinearMatcher(ruleset)
    rng = random.Random(3)
    keys = [slots for rule in ruleset for _ in range(20) for slots in gen.hazard_slots(rng, rule)]
    assert [walk_rule(tables, slots) for slots in keys] == [matcher.match(slots) for slots in keys]

    ipv4 = [0, ABSENT, 0x0800, 17, 0, 5, 53, ABSENT, 0x0A000001, 0, 0, 0, 0x20010DB8, 0, 0, 0]
    assert walk_rule(tables, ipv4) == matcher.match(ipv4) == 4
    arp = [0, ABSENT, 0x0806] + [ABSENT] * 5 + [0] * 8
    assert walk_rule(tables, arp) == matcher.match(arp) == 0
    fragment = [0, ABSENT, 0x0800, 6, 0, ABSENT, ABSENT, ABSENT, 0x0B000001, 0, 0, 0, 0x0A000001, 0, 0, 0]
    assert walk_rule(tables, fragment) == matcher.match(fragment) == 0
