import copy

from cpu_host import Answer, CpuChecker, CpuHost, counter_addresses
from harness import US, Bench, Checker, read_cycles
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from npmodel.packet import parse
from npmodel.tables import action_word
from order_cases import frame_number, stream
from test_cpu_path import NUMBERS, queue, start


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
    assert any("tx port 1" in f for f in failures(bench, (dispatch, bad_tx, errors, events), values))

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

    # rule counters: a byte counter, a paired byte count and a sampled unused rule read
    # over the host port, and a used and an unused rule in the counter memories
    for address in (0x2001, 0x1000 + 2047, 0x2000 + 1500):
        bad_values = dict(values)
        bad_values[address] += 1
        assert any("counter reads" in f for f in failures(bench, result, bad_values)), address
    saved_pairs, saved_backdoor = dict(bench.pairs), dict(bench.backdoor)
    bench.pairs[1] += 64
    assert any("paired byte count" in f for f in failures(bench, result, values))
    bench.pairs = saved_pairs
    for rule, planted in ((1, (6, 6 * 64 + 1)), (1, (7, 6 * 64)), (900, (0, 64))):
        bench.backdoor[rule] = planted
        assert any("in memory differ" in f for f in failures(bench, result, values)), rule
        bench.backdoor = dict(saved_backdoor)

    # a model whose rule remarks the packets, so their bytes on the wire differ
    wrong = saved.copy()
    wrong.write_word(3, 1, action_word(3, port=1, priority=10, dscp=46))
    bench.snapshots[bench.model.generation] = wrong
    found = failures(bench, result, values)
    bench.snapshots[bench.model.generation] = saved
    assert any("tx port 1" in f for f in found), found[:3]

    # a frame that leaves with a wrong FCS, and a frame-store bit flip that left no trace
    bad_tx = copy.deepcopy(tx)
    start, state, frame = bad_tx[1][3]
    bad_tx[1][3] = (start, "fcs", frame[:-1] + bytes([frame[-1] ^ 0x80]))
    found = failures(bench, (dispatch, bad_tx, ["0 tx port 1 bad FCS, 64 bytes"], events), values)
    assert any("wrong FCS" in f for f in found), found[:3]
    bench.damage[bench.sent[3].index].append((40, 3))
    found = failures(bench, result, values)
    bench.damage.clear()
    assert any("tx port 1" in f for f in found), found[:3]


def planted(bench, result, values, cycles, received=None):
    """Failures of the checker on a copy of the run with the probe lines given."""
    saved = bench.cpu.received
    if received is not None:
        bench.cpu.received = received
    checker = CpuChecker(bench, bench.cpu, *copy.deepcopy(result), cycles=cycles)
    found = checker.run(values).failures
    bench.cpu.received = saved
    return found


def test_exact_checks_see_planted_faults(simulator, run_dir):
    """Faults that the former tolerances let pass: frames of two order domains swapped on one
    port, to-host rows given back one cycle late, an expiry issued one cycle early and a CPU
    packet dropped for room although the queue had it."""
    bench = start(simulator, run_dir, {0x0004: 2000})
    held = stream(1, 100, 0, 0, 6, spacing=300, paths=lambda n: "cpu" if n == 0 else "bypass")
    direct = stream(2, 101, 0, 150, 6, spacing=300)
    lost = stream(3, 102, 1, 40, 3, spacing=300, paths=lambda n: "cpu" if n == 0 else "bypass")
    never = frame_number(lost[0].frame)
    host = CpuHost(bench, lambda r: None if frame_number(r.frame) == never
                   else Answer("return", 20 * US, 0))
    bench.cpu = host
    queue(bench, held + direct + lost)
    host.drain(limit=1000 * US)
    values = bench.read_counters(counter_addresses(NUMBERS))
    result = bench.finish()
    cycles = read_cycles(f"{bench.sim.out}/cycles.txt")

    assert planted(bench, result, values, cycles) == []
    assert values[0x0025] == 1 and values[0x0027] == 1

    # two adjacent frames of different domains swapped on port 0, each domain still in order
    domains = [parse(frame, 0).domain for _, _, frame in result[1][0]]
    swap = next(n for n in range(len(domains) - 1) if domains[n] != domains[n + 1])
    bad = copy.deepcopy(result)
    bad[1][0][swap], bad[1][0][swap + 1] = bad[1][0][swap + 1], bad[1][0][swap]
    assert any("tx port 0" in f for f in planted(bench, bad, values, cycles))

    # the rows of a CPU frame message given back one cycle late
    late = [(c + 1, n, v) if n == "sent" else (c, n, v) for c, n, v in cycles]
    assert any("to-host rows" in f for f in planted(bench, result, values, late))

    # the expiry issued one cycle early
    timeout = next(n for n, (c, name, v) in enumerate(cycles) if name == "iss" and v[0] == 5)
    early = list(cycles)
    early[timeout] = (cycles[timeout][0] - 1, "iss", cycles[timeout][2])
    assert any("reorder issue" in f for f in planted(bench, result, values, early))

    # the unanswered CPU packet dropped for room, and so never at the host
    outcome = next(n for n, (c, name, v) in enumerate(cycles)
                   if name == "out" and v[0] == 1 and v[3] == 102)
    dropped = list(cycles)
    dropped[outcome] = (cycles[outcome][0], "out", [2, 2, 0] + cycles[outcome][2][3:])
    received = [r for r in bench.cpu.received if frame_number(r.frame) != never]
    assert any("outcomes" in f for f in planted(bench, result, values, dropped, received))
