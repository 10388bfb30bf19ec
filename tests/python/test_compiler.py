import ipaddress
import os
import random
import time

import pytest

from npmodel import engines, merge, packet
from npmodel.tables import Tables
from nphost import compiler
from nphost.linear import LinearMatcher
from nphost.rules import RuleSet
from reference import dest_rows, ethernet, flow_key, flow_rows, ipv4, ipv6, tcp, udp, v4, v6
from traffic import OwnMatcher, Pools, frame_for, make_ruleset

CASES = os.path.join(os.path.dirname(__file__), "..", "cases", "python")


def lookup(tables, frame, port, walker):
    ctx = packet.parse(frame, port)
    tree, _ = engines.walk(tables, walker, ctx.slots)
    decision = merge.merge(tables, ctx, tree, engines.flow_probe(tables, ctx), engines.dest_probe(tables, ctx))
    return ctx, decision


def compare(ruleset, image, frames):
    """Image lookups through the model against both matchers; returns the mismatches."""
    tables = Tables.from_image(image)
    linear, own = LinearMatcher(ruleset), OwnMatcher(ruleset)
    wrong = []
    for index, (frame, port) in enumerate(frames):
        ctx, decision = lookup(tables, frame, port, index & 1)
        expected = linear.match(ctx.slots)
        got = -1 if decision.error else decision.rule
        path = "cpu" if expected == 0 else ruleset[expected].action
        bypass_port = ruleset[expected].port if path == "bypass" else decision.port
        if (got, decision.path, decision.port) != (expected, path, bypass_port) \
                or own.match(ctx.slots) != expected:
            wrong.append((frame.hex(), port, expected, got, own.match(ctx.slots)))
    return wrong


SMALL = [
    ("flow beats tree on a tie", ethernet(0x0800, ipv4(v4("10.1.0.7"), v4("10.2.0.9"), 6, tcp(40000, 443))), 0, 1),
    ("tree over destination", ethernet(0x0800, ipv4(v4("10.1.0.7"), v4("10.2.0.9"), 6, tcp(40001, 443))), 0, 4),
    ("tree port range", ethernet(0x0800, ipv4(v4("10.1.0.7"), v4("10.2.0.9"), 17, udp(5000, 53))), 0, 3),
    ("destination", ethernet(0x0800, ipv4(v4("10.1.0.7"), v4("10.2.0.9"), 17, udp(5000, 5353))), 0, 2),
    ("arp", ethernet(0x0806, bytes(28)), 1, 5),
    ("vlan and port", ethernet(0x0806, bytes(28), vlan=150), 2, 6),
    ("vlan, other port", ethernet(0x0806, bytes(28), vlan=150), 1, 5),
    ("ipv6 prefix", ethernet(0x86DD, ipv6(v6("2001:db8:9::5"), v6("2001:db8:1:2::1"), 17, udp(9, 53))), 0, 7),
    ("ipv6 no match", ethernet(0x86DD, ipv6(v6("2001:db8:9::5"), v6("2001:db8:1:2::1"), 6, tcp(9, 53))), 0, 0),
    ("other no match", ethernet(0x88CC, bytes(46)), 3, 0),
    ("non-first fragment", ethernet(0x0800, ipv4(v4("10.1.0.7"), v4("10.2.0.9"), 6, tcp(40000, 443), offset=9)), 0, 2),
    ("malformed", ethernet(0x0800, ipv4(v4("10.1.0.7"), v4("10.2.0.9"), 6, tcp(40000, 443), ihl=4)), 0, 8),
]


@pytest.fixture(scope="module")
def small():
    ruleset = RuleSet.load(os.path.join(CASES, "small_rules.txt"))
    return ruleset, compiler.compile(ruleset)


@pytest.mark.parametrize("name,frame,port,rule", SMALL, ids=[case[0] for case in SMALL])
def test_small_rule_set_by_hand(small, name, frame, port, rule):
    """Interface, Lookup result and merge: a hand-made rule set, winners worked by hand."""
    ruleset, image = small
    tables = Tables.from_image(image)
    for walker in (0, 1):
        _, decision = lookup(tables, frame, port, walker)
        assert (decision.rule, decision.error) == (rule, False)
    assert LinearMatcher(ruleset).match(packet.parse(frame, port).slots) == rule


def test_small_rule_set_engines(small):
    """Interface, Table images: exact 5-tuple and /32 destination rules go to the hash tables."""
    ruleset, _ = small
    assert [rule.engine for rule in ruleset] == ["flow", "dest"] + ["tree"] * 6


def test_small_rule_set_random_frames(small):
    """Interface, Lookup result and merge: image lookups equal the linear matcher."""
    ruleset, image = small
    rng = random.Random(11)
    pools = Pools(rng)
    pools.v4_nets.append(ipaddress.ip_network("10.2.0.0/24"))
    rules = list(ruleset)
    frames = [frame_for(rng, pools, rng.choice(rules) if rng.random() < 0.8 else None) for _ in range(4000)]
    assert compare(ruleset, image, frames) == []


def check_image(ruleset, image):
    """Interface, Table images: entries in one of their key's two rows, once, zero bits clear."""
    words = {table: dict(image.get(table, {})) for table in range(4)}
    assert all(address < size for table, size in ((0, 4096), (1, 6144), (2, 6144), (3, 2048))
               for address in words[table])
    keys = {}
    for address, word1 in words[1].items():
        if address % 2 == 0:
            continue
        assert word1 >> 53 == 0
        row = address // 2
        if not word1 >> 40 & 1:
            continue
        word0 = words[1].get(address - 1, 0)
        key = flow_key(word0 >> 32, word0 & 0xFFFFFFFF, word1 >> 24 & 0xFFFF, word1 >> 8 & 0xFFFF, word1 & 0xFF)
        assert row in flow_rows(key)
        assert key not in keys
        keys[key] = word1 >> 41 & 0xFFF
    addresses = {}
    for row, word in words[2].items():
        assert word >> 45 == 0
        if word >> 32 & 1:
            assert row in dest_rows(word & 0xFFFFFFFF)
            assert word & 0xFFFFFFFF not in addresses
            addresses[word & 0xFFFFFFFF] = word >> 33 & 0xFFF
    for rule in ruleset:
        if rule.engine == "flow":
            assert keys.get(flow_key(*rule.flow_key())) == rule.number
        elif rule.engine == "dest":
            assert addresses.get(rule.dest_key()) == rule.number
        assert words[3].get(rule.number) == (rule.action_code | rule.port << 2 | rule.priority << 4 | 1 << 18)
    assert set(words[3]) == {rule.number for rule in ruleset}
    for address, word in words[0].items():
        if address % 2:
            assert word >> 43 == 0


def fit_trees(seed, flows, dests, trees):
    """The compiled image with as many tree rules as the compiler fits, counting down."""
    refusals = []
    while trees >= 0:
        ruleset, pools = make_ruleset(seed, flows, dests, trees)
        try:
            return ruleset, pools, compiler.compile(ruleset), refusals
        except compiler.CompileError as error:
            refusals.append((trees, str(error)))
            trees -= 2
    raise AssertionError("no rule set compiled")


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_full_size_against_linear(seed):
    """Interface, Table images and Lookup result and merge: about 2,000 rules, 20,000 frames."""
    start = time.time()
    ruleset, pools, image, refusals = fit_trees(seed, 1200, 780, 16)
    assert len(ruleset) >= 1980
    assert image.stats["tree_depth"] <= 12
    check_image(ruleset, image)
    rng = random.Random(100 + seed)
    rules = list(ruleset)
    frames = [frame_for(rng, pools, rng.choice(rules) if rng.random() < 0.7 else None)
              for _ in range(20000)]
    wrong = compare(ruleset, image, frames)
    print(f"seed {seed}: {len(ruleset)} rules, {image.stats}, refused {refusals}, "
          f"{time.time() - start:.1f} s")
    assert wrong == [], wrong[:5]


def test_rule_numbers_up_to_2047():
    """Interface, Action word: rule numbers 1 to 2,047 and the action table of 2,048 words."""
    ruleset, pools = make_ruleset(4, 1300, 740, 0, first=8)
    assert max(rule.number for rule in ruleset) == 2047
    image = compiler.compile(ruleset)
    rng = random.Random(4)
    rules = list(ruleset)
    frames = [frame_for(rng, pools, rng.choice(rules)) for _ in range(3000)]
    assert compare(ruleset, image, frames) == []


@pytest.mark.parametrize("seed,trees", [(2, 18), (3, 22)])
def test_tree_only_deep(seed, trees):
    """Interface, Tree node: tree-only rule sets of twelve-level trees against the linear matcher."""
    ruleset, pools, image, _ = fit_trees(seed, 0, 0, trees)
    # these seeds give twelve-level trees with the compiler as it stands
    assert image.stats["tree_depth"] == 12
    rng = random.Random(seed)
    rules = list(ruleset)
    frames = [frame_for(rng, pools, rng.choice(rules) if rng.random() < 0.8 else None) for _ in range(8000)]
    print(f"seed {seed}: {len(ruleset)} tree rules, {image.stats}")
    assert compare(ruleset, image, frames) == []


def test_refused_tree_gives_compile_error():
    """Host library README, Compiler: a tree past rows 8 to 2,047 or 12 reads fails with CompileError."""
    ruleset, _ = make_ruleset(1, 0, 0, 800)
    # four builds instead of the forty, which take minutes to refuse a set this far past
    with pytest.raises(compiler.CompileError):
        compiler.compile(ruleset, weightings=compiler.WEIGHTINGS[:4])


def test_refused_flow_table_gives_compile_error():
    """Host library README, Compiler: a key that cannot be placed fails with CompileError."""
    ruleset, _ = make_ruleset(2, 2047, 0, 0)
    with pytest.raises(compiler.CompileError, match="rule"):
        compiler.compile(ruleset)
