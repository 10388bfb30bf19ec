import os
import random
import sys

import pytest

from npmodel import engines
from npmodel.tables import Tables
from nphost import check, compiler, gen
from nphost.linear import LinearMatcher
from nphost.rules import Rule, RuleSet

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import tree_capacity  # noqa: E402

# the least capacity over seeds 1 to 5 as the lookup chapter states it, the median and a
# seed whose capacity is the median
CAPACITY = {"ipv6-dst": (568, 625, 2), "acl-ipv4": (93, 150, 2), "acl-ipv6": (63, 102, 2),
            "random": (52, 58, 2)}


def walk_rule(tables, walker, slots):
    result, _ = engines.walk(tables, walker, slots)
    return -1 if result.error else result.rule if result.valid else 0


def mismatches(ruleset, image, keys, seed=1):
    """Tree walks against the linear matcher on parser-like keys."""
    tables = Tables.from_image(image)
    matcher = LinearMatcher(ruleset)
    rng = random.Random(seed)
    rules = list(ruleset)
    wrong = []
    for index in range(keys):
        slots = gen.random_slots(rng, rules, near=0.9)
        expected = matcher.match(slots)
        got = walk_rule(tables, index & 1, slots)
        if got != expected:
            wrong.append((slots, expected, got))
    return wrong


@pytest.mark.parametrize("seed", tree_capacity.SEEDS)
@pytest.mark.parametrize("name", list(CAPACITY))
def test_stated_capacity_fits_every_seed(name, seed):
    """Lookup unit, Tree capacity: the stated least capacity compiles for seeds 1 to 5."""
    least, _, _ = CAPACITY[name]
    image, error, _ = tree_capacity.attempt(name, seed, least)
    assert error is None, (seed, error)
    assert image.stats["tree_depth"] <= compiler.MAX_DEPTH
    assert image.stats["tree_rows"] <= compiler.TREE_ROWS


@pytest.mark.parametrize("name", list(CAPACITY))
def test_class_at_median_against_linear(name):
    """Lookup unit, Tree capacity: a set at the median capacity walks equal to the linear matcher."""
    _, median, seed = CAPACITY[name]
    ruleset = tree_capacity.make_rules(name, seed, median)
    image = compiler.compile(ruleset)
    assert mismatches(ruleset, image, 3000) == []


def test_packed_groups_against_linear_on_frames():
    """Lookup unit, Tree capacity: packed groups give the linear matcher's rule on parsed frames."""
    ruleset = tree_capacity.make_rules("ipv6-dst", 1, 219)
    image = compiler.compile(ruleset)
    assert image.stats["tree_packed_groups"] > 20
    count, wrong = check.compare(ruleset, image, packets=4000, seed=3)
    assert (count, wrong) == (4000, [])


def test_widened_rules_against_linear_on_frames():
    """Lookup unit, Tree capacity: dropping implied protocol and EtherType edges keeps every
    parsed frame's rule."""
    rules = [rule for name in ("acl-ipv6", "acl-ipv4") for rule in tree_capacity.make_rules(name, 1, 10)]
    ruleset = RuleSet([Rule.from_dict(dict(rule.to_dict(), number=number))
                       for number, rule in enumerate(rules, 1)])
    widened = [weighting for weighting in compiler.WEIGHTINGS if weighting[3]]
    image = compiler.compile(ruleset, weightings=widened)
    assert mismatches(ruleset, image, 3000) == []
    count, wrong = check.compare(ruleset, image, packets=4000, seed=5)
    assert (count, wrong) == (4000, [])


def test_shadowed_rule_dropped_in_region():
    """Lookup unit, Tree capacity: a rule that one better rule hides in a region leaves it."""
    tcp_web = Rule(1, 20, "drop", dst="10.1.0.0/16", proto=6)
    narrow = Rule(2, 10, "cpu", dst="10.0.0.0/8", proto=6, dport=80)
    wide = Rule(3, 5, "bypass", dst="10.0.0.0/8")
    rules = [compiler._TreeRule(rule) for rule in (tcp_web, narrow, wide)]
    region = compiler._Region.full()
    assert compiler._unshadow(rules, region) == rules
    region.narrow(12, 0x0A010000, 0x0A01FFFF)
    assert [rule.number for rule in compiler._unshadow(rules, region)] == [1, 3]

    # the same region reached as a /8 without the rest of 10.0.0.0/8 but 10.1.0.0/16
    region = compiler._Region.full()
    region.narrow(12, 0x0A000000, 0x0AFFFFFF)
    region.exclude(12, 0x0A020000, 0x0AFFFFFF)
    region.exclude(12, 0x0A000000, 0x0A00FFFF)
    assert (region.lo[12], region.hi[12], region.gaps) == (0x0A010000, 0x0A01FFFF, {})
    assert [rule.number for rule in compiler._unshadow(rules, region)] == [1, 3]

    ruleset = RuleSet([tcp_web, narrow, wide])
    assert mismatches(ruleset, compiler.compile(ruleset), 2000) == []


def test_planted_wrong_leaf_is_caught():
    """Lookup unit, Tree capacity: the linear-matcher check reports the leaves of one rule
    carrying another rule number."""
    ruleset = tree_capacity.make_rules("acl-ipv4", 1, 20)
    image = compiler.compile(ruleset)
    tree = image[compiler.TABLE_TREE]
    leaves = [address for address, word in tree.items()
              if address % 2 and compiler.node_fields(word)[2:] == (True, True, 7)]
    assert leaves
    for address in leaves:
        tree[address] ^= 1 << compiler.RULE_SHIFT
    assert mismatches(ruleset, image, 2000)


def test_tree_of_one_covering_rule():
    """Interface, Tree node: a tree rule that covers every key makes the root a leaf."""
    ruleset = RuleSet([Rule(1, 0, "cpu", in_port=(0, 3)), Rule(2, 5, "drop", dst="10.0.0.0/8", dport=53)])
    image = compiler.compile(RuleSet([ruleset[1]]))
    assert image.stats["tree_depth"] == 1
    assert image.word(compiler.TABLE_TREE, 9) == 1 << 29 | 1 << 30 | 1 << 31
    assert mismatches(ruleset, compiler.compile(ruleset), 2000) == []


@pytest.mark.parametrize("case", range(12))
def test_random_mixes_against_linear(case):
    """Lookup unit, Tree capacity: mixes of the classes, built each way the compiler tries,
    give the linear matcher's rule."""
    rng = random.Random(case)
    rules = [rule for name in rng.sample(list(CAPACITY), rng.randint(1, 3))
             for rule in tree_capacity.make_rules(name, rng.randint(1, 10 ** 6), rng.randint(3, 15))]
    rules = [Rule.from_dict(dict(rule.to_dict(), number=number, priority=rng.randrange(256)))
             for number, rule in enumerate(rules, 1)]
    weighting = compiler.WEIGHTINGS[3 * case % len(compiler.WEIGHTINGS)]

    # the longest prefix of the mix that this build fits
    for count in range(len(rules), 0, -1):
        ruleset = RuleSet(rules[:count])
        try:
            image = compiler.compile(ruleset, weightings=[weighting])
            break
        except compiler.CompileError:
            continue
    assert mismatches(ruleset, image, 800, seed=case) == []
