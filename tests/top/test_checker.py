import copy

from harness import Bench, Checker
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from npmodel.tables import action_word


def failures(bench, result, values):
    checker = Checker(bench, *copy.deepcopy(result))
    return checker.run(values).failures


def test_checker_sees_planted_faults(simulator, run_dir):
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = RuleSet([Rule(1, priority=10, action="bypass", port=1, in_port=0)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=12)
    frames = [generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5) for _ in range(6)]
    bench.queue([bench.send(0, frame) for frame in frames])
    bench.drain()
    values = bench.read_counters(Checker.counter_addresses([1]))
    result = bench.finish()
    dispatch, tx, errors, events = result

    assert failures(bench, result, values) == []

    # a flipped bit in one transmitted frame
    bad_tx = copy.deepcopy(tx)
    start, state, frame = bad_tx[1][2]
    bad_tx[1][2] = (start, state, frame[:20] + bytes([frame[20] ^ 1]) + frame[21:])
    assert any("differs" in f for f in failures(bench, (dispatch, bad_tx, errors, events), values))

    # two frames of one port swapped
    bad_tx = copy.deepcopy(tx)
    bad_tx[1][0], bad_tx[1][1] = bad_tx[1][1], bad_tx[1][0]
    assert failures(bench, (dispatch, bad_tx, errors, events), values)

    # a lost packet
    assert failures(bench, (dispatch[1:], tx, errors, events), values)

    # a counter one off
    bad_values = dict(values)
    bad_values[0x0020] += 1
    assert any("bypass" in f for f in failures(bench, result, bad_values))

    # a model whose rule sends the packets elsewhere
    saved = bench.snapshots[bench.model.generation]
    wrong = saved.copy()
    wrong.write_word(3, 1, action_word(0, port=2, priority=10))
    bench.snapshots[bench.model.generation] = wrong
    found = failures(bench, result, values)
    bench.snapshots[bench.model.generation] = saved
    assert any("'port': (1, 2)" in f for f in found), found[:3]

    # a testbench error line
    assert failures(bench, (dispatch, tx, ["0 tx port 1 bad FCS"], events), values)
