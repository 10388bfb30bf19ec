"""Directed top-level cases from the second review of the plan."""
import time

from harness import US, Bench
from nphost.compiler import compile as compile_rules
from nphost.compiler import diff
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from test_top import DRIFT, finish

OLD = [7, 9, 11, 13]
NEW = [8, 10, 12, 14]


def rule_sets():
    """Rules 7, 9, 11 and 13 send the frames of ports 0 to 3 for L4 ports 80 to 90 one port
    on. The next set reuses those numbers as drops for ports 200 to 210 and gives the same
    frames rules 8, 10, 12 and 14 towards the port two on."""
    common = [Rule(p + 1, priority=10, action="bypass", port=(p + 2) % 4, in_port=p)
              for p in range(4)]
    old = RuleSet(common + [Rule(OLD[p], priority=20, action="bypass", port=(p + 1) % 4,
                                 in_port=p, dport=(80, 90)) for p in range(4)])
    new = RuleSet(common +
                  [Rule(OLD[p], priority=20, action="drop", in_port=p, dport=(200, 210))
                   for p in range(4)] +
                  [Rule(NEW[p], priority=20, action="bypass", port=(p + 2) % 4, in_port=p,
                        dport=(80, 90)) for p in range(4)])
    return old, new


def test_commit_reuses_rule_numbers(simulator, run_dir):
    """Second review S6: commits that give rule numbers a new action while packets that hit
    the old rules are in flight. Every packet must take the old rule with its old action or
    the new rule with its new one; an old rule number with the drop action is a mix. The
    action words go first in each transaction, so a packet still in the merge when the
    writes start would read a new action word with an old tree result."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=25)
    bench.start()
    old, new = rule_sets()
    images = [compile_rules(old), compile_rules(new)]
    bench.load(images[0])

    generator = Generator(seed=31)
    lines = []
    for port in range(4):
        for number in range(1500):
            lines.append(bench.send(port, generator.frame("ipv4_udp", vlan=None, padding=0,
                                                          ihl=5, dport=80 + number % 11)))
    bench.queue(lines)
    bench.sim.advance(10 * US)
    commits = 40
    for step in range(commits):
        words = sorted(diff(images[step % 2], images[(step + 1) % 2]),
                       key=lambda word: word[0] != 3)
        assert 0 < len(words) <= 256
        bench.commit(words)
        bench.sim.advance(2 * US)
    bench.drain()
    generation = bench.host.read_register(0x0002)
    checker, values = finish(bench, run_dir, [1, 2, 3, 4] + OLD + NEW, started=started)
    seen = [number for _, number in checker.generation_changes]
    assert generation == (seen[0] + commits) % 256, (generation, seen)
    assert len(seen) > commits // 2, checker.generation_changes
