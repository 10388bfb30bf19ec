#!/usr/bin/env python3
import argparse
import ipaddress
import os
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
# appended, so that PYTHONPATH can point at another copy of the host library
for package in ("host", "model"):
    path = os.path.join(ROOT, package)
    if path not in sys.path:
        sys.path.append(path)

from nphost import compiler, gen  # noqa: E402
from nphost.linear import LinearMatcher  # noqa: E402
from nphost.rules import Rule, RuleSet  # noqa: E402

SEEDS = (1, 2, 3, 4, 5)
LIMIT = 2047
ACTIONS = ("bypass", "cpu", "drop")


# rule-set classes

def _action(rng):
    return dict(action=rng.choice(ACTIONS), port=rng.randrange(4))


def _v6_prefix(rng, sites, lengths):
    site = rng.choice(sites)
    length = rng.choices(*zip(*lengths))[0]
    address = int(site.network_address) | rng.getrandbits(128 - site.prefixlen)
    return ipaddress.IPv6Network((address, length), strict=False)


def _v4_prefix(rng, sites, lengths):
    site = rng.choice(sites)
    length = rng.choices(*zip(*lengths))[0]
    if length < site.prefixlen:
        return ipaddress.IPv4Network((int(site.network_address), length), strict=False)
    address = int(site.network_address) | rng.getrandbits(32 - site.prefixlen)
    return ipaddress.IPv4Network((address, length), strict=False)


def ipv6_destinations(seed):
    """IPv6 destination prefixes with the priority set to the prefix length, so the
    longest prefix wins as in a route table."""
    rng = random.Random(seed)
    allocations = []
    lengths = ((32, 15), (36, 3), (40, 5), (44, 5), (48, 52), (56, 10), (64, 10))
    seen = set()
    number = 1
    while True:
        # most prefixes fall in an allocation that is already in the table
        if not allocations or rng.random() < 0.2:
            top = 0x2000 | rng.getrandbits(12)
            allocations.append(ipaddress.IPv6Network((top << 112 | rng.getrandbits(16) << 96, 32)))
        prefix = _v6_prefix(rng, allocations, lengths)
        if prefix in seen:
            continue
        seen.add(prefix)
        yield Rule(number, prefix.prefixlen, dst=prefix, **_action(rng))
        number += 1


def _acl(seed, version):
    """First-match ACL rules on source and destination prefixes, protocol and port ranges,
    all of one priority so that the rule number gives the order."""
    rng = random.Random(seed)
    if version == 4:
        tops = (10 << 24, 172 << 24 | 16 << 16, 192 << 24 | 168 << 16)
        sites = [ipaddress.IPv4Network((rng.choice(tops + (rng.getrandbits(8) << 24,))
                                        | rng.getrandbits(8) << 16, 16), strict=False)
                 for _ in range(12)]
        src_lengths = ((8, 4), (16, 16), (24, 40), (28, 10), (32, 30))
        dst_lengths = ((16, 10), (24, 40), (28, 15), (32, 35))
        prefix = _v4_prefix
        protocols = ((6, 60), (17, 25), (1, 5), (None, 10))
    else:
        sites = [ipaddress.IPv6Network((0x2001_0DB8 << 96 | rng.getrandbits(16) << 80, 48))
                 for _ in range(8)]
        src_lengths = ((48, 20), (56, 20), (64, 40), (128, 20))
        dst_lengths = ((48, 10), (56, 15), (64, 45), (128, 30))
        prefix = _v6_prefix
        protocols = ((6, 60), (17, 25), (58, 5), (None, 10))
    services = (22, 25, 53, 80, 110, 123, 143, 161, 443, 993, 3306, 5060, 8080)
    ranges = ((0, 1023), (1024, 65535), (6000, 6063), (8000, 8099), (49152, 65535))
    number = 1
    seen = set()
    while True:
        fields = {}
        if rng.random() < 0.5:
            fields["src"] = prefix(rng, sites, src_lengths)
        if rng.random() < 0.85:
            fields["dst"] = prefix(rng, sites, dst_lengths)
        if not fields:
            fields["kind"] = f"ipv{version}"
        proto = rng.choices(*zip(*protocols))[0]
        if proto is not None:
            fields["proto"] = proto
        if proto in (6, 17):
            pick = rng.random()
            if pick < 0.55:
                fields["dport"] = rng.choice(services)
            elif pick < 0.75:
                fields["dport"] = rng.choice(ranges)
            pick = rng.random()
            if pick < 0.1:
                fields["sport"] = (1024, 65535)
            elif pick < 0.15:
                fields["sport"] = rng.choice(services)
        rule = Rule(number, 100, **fields, **_action(rng))
        key = tuple(sorted(rule.intervals().items()))
        if rule.engine != "tree" or key in seen:
            continue
        seen.add(key)
        yield rule
        number += 1


def acl_ipv4(seed):
    return _acl(seed, 4)


def acl_ipv6(seed):
    return _acl(seed, 6)


def random_fields(seed):
    """The random tree rules of nphost generate (one to three fields of mixed kinds and
    random priorities), on which the first capacity figure was taken."""
    ruleset = gen.random_ruleset(seed, 0, 0, LIMIT, ipv6=0.2)
    yield from ruleset


CLASSES = {
    "ipv6-dst": ipv6_destinations,
    "acl-ipv4": acl_ipv4,
    "acl-ipv6": acl_ipv6,
    "random": random_fields,
}


def make_rules(name, seed, count) -> RuleSet:
    stream = CLASSES[name](seed)
    return RuleSet([next(stream) for _ in range(count)])


# capacity search

def attempt(name, seed, count, rows=compiler.TREE_ROWS):
    ruleset = make_rules(name, seed, count)
    started = time.perf_counter()
    try:
        image = compiler.compile(ruleset, rows=rows)
    except compiler.CompileError as error:
        return None, str(error), time.perf_counter() - started
    return image, None, time.perf_counter() - started


def ladder(limit=LIMIT):
    """Rule counts about 10% apart, from 4 up to limit."""
    counts, step = [], 0
    while True:
        count = round(4 * 1.1 ** step)
        step += 1
        if count > limit:
            return counts
        if not counts or count > counts[-1]:
            counts.append(count)


def capacity(name, seed, limit=LIMIT, rows=compiler.TREE_ROWS):
    """The last count of the ladder before the first one that does not fit, with every
    count tried."""
    tried = {}
    good = 0
    for count in ladder(limit):
        image, error, seconds = attempt(name, seed, count, rows)
        tried[count] = (image.stats if image else None, error, round(seconds, 2))
        if image is None:
            break
        good = count
    return good, tried


def row_use(image):
    """Rows of a tree image by what reaches them: (inner, match leaves, no-match leaves,
    rows inside the used extent that no parsed key reaches)."""
    tree = image[compiler.TABLE_TREE]

    def row(index):
        return tree.get(2 * index, 0), tree.get(2 * index + 1, 0)

    base, kinds, leaf, _, _ = compiler.node_fields(row(0)[1])
    if leaf:
        return 0, 0, 0, 0
    reached = {}
    pending = [(4 * base, kinds, compiler._Region.full())]
    while pending:
        index, kinds, region = pending.pop()
        word0, word1 = row(index)
        base, child_kinds, leaf, match, _ = compiler.node_fields(word1)
        reached[index] = "leaf" if not leaf else "match" if match else "none"
        if leaf:
            continue
        thresholds = (word0 & compiler.MASK32, word0 >> 32)
        for position in range(4):
            child = region.copy()
            if all(child.test(slot, length, threshold, position >> side & 1)
                   for side, ((slot, length), threshold) in enumerate(zip(kinds, thresholds))):
                pending.append((4 * base + position, child_kinds, child))
    kinds = list(reached.values())
    extent = 4 * (max(reached) // 4 + 1)
    # the header and the root share the first two groups with three rows unused each
    return (kinds.count("leaf"), kinds.count("match"), kinds.count("none"),
            extent - 8 - len(kinds) + 1)


def check(name, seed, count, keys, key_seed=1, rows=compiler.TREE_ROWS):
    """Compile the set of count rules and compare the image with the linear matcher on
    random keys; returns (stats, mismatches)."""
    from nphost.check import ImageLookup
    ruleset = make_rules(name, seed, count)
    image = compiler.compile(ruleset, rows=rows)
    lookup = ImageLookup(image)
    model = lookup.model
    matcher = LinearMatcher(ruleset)
    rng = random.Random(key_seed)
    rules = list(ruleset)
    wrong = []
    for _ in range(keys):
        slots = gen.random_slots(rng, rules, near=0.9)
        result, _ = model.engines.walk(lookup.tables, 0, slots)
        got = -1 if result.error else (result.rule if result.valid else 0)
        expected = matcher.match(slots)
        if got != expected:
            wrong.append((slots, expected, got))
    return image.stats, wrong


def _run(job):
    name, seed, rows = job
    count, tried = capacity(name, seed, rows=rows)
    return name, seed, count, tried


def _reason(error):
    text = error.replace("tree does not fit: ", "")
    return text.split(" for ")[0].split(": rules")[0].split(" (")[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description="tree capacity of the rule compiler by rule-set class")
    parser.add_argument("--classes", nargs="+", default=list(CLASSES), choices=list(CLASSES))
    parser.add_argument("--seeds", nargs="+", type=int, default=list(SEEDS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--keys", type=int, default=20000,
                        help="random keys checked against the linear matcher at each class's "
                             "capacity")
    parser.add_argument("--rows", type=int, default=compiler.TREE_ROWS,
                        help="tree rows the compiler may use, a multiple of 4 up to 2,048")
    args = parser.parse_args(argv)

    jobs = [(name, seed, args.rows) for name in args.classes for seed in args.seeds]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(_run, jobs))

    print("| Class | Seed | Capacity | Rows | Depth | Inner | Match | No match | Unreached "
          "| Compile | First count refused |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    for name, seed, count, tried in results:
        failed = max(tried)
        refusal = (f"{failed}, {_reason(tried[failed][1])}, {tried[failed][2]} s"
                   if tried[failed][1] else "none")
        if not count:
            print(f"| {name} | {seed} | 0 | | | | | | | | {refusal} |")
            continue
        image, _, _ = attempt(name, seed, count, args.rows)
        stats, seconds = image.stats, tried[count][2]
        use = " | ".join(str(value) for value in row_use(image))
        print(f"| {name} | {seed} | {count} | {stats['tree_rows']} | {stats['tree_depth']} | "
              f"{use} | {seconds} s | {refusal} |")

    failures = 0
    print()
    print("| Class | Capacity, least of the seeds | Median | Keys checked | Mismatches |")
    print("|---|---|---|---|---|")
    for name in args.classes:
        counts = sorted((count, seed) for each, seed, count, _ in results if each == name)
        least, seed = counts[0]
        median = counts[len(counts) // 2][0]
        wrong = []
        checked = 0
        if args.keys:
            # the least seed, or the next one up when the least fits nothing
            count, seed = next(((count, seed) for count, seed in counts if count), (0, 0))
            if count:
                _, wrong = check(name, seed, count, args.keys, rows=args.rows)
                checked = args.keys
        failures += len(wrong)
        for slots, expected, got in wrong[:5]:
            print(f"mismatch {name} seed {seed}: slots {[hex(v) for v in slots]} linear {expected} "
                  f"image {got}", file=sys.stderr)
        print(f"| {name} | {least} | {median} | {checked} | {len(wrong)} |")
        if args.keys and not checked:
            failures += 1
            print(f"{name}: no set fits, nothing checked", file=sys.stderr)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
