import random
from collections import Counter
from fractions import Fraction

import pytest

from cpu_host import CORE_PS, Answer, CpuChecker
from harness import US, Bench, Checker
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
import order_cases
from test_remark import remarked
from test_top import DRIFT

TX_RESET = 1 << 4
BYPASS = 0x0020
TX_FRAMES, EGRESS_FULL, EGRESS_LINK_DOWN, EGRESS_TX_RESET = 8, 10, 11, 12
REASON_LINK_DOWN, REASON_TX_RESET = 5, 7


def port_counter(values, port, number):
    return values[0x0100 + 32 * port + number]


def probe_drops(cycles, reason):
    """Cycles of the reorder's drops and of egress's drops for reason (a transmit reset or a
    lost link) by port, from the cycle probe."""
    arrivals = {}
    reorder = [[] for _ in range(4)]
    egress = [[] for _ in range(4)]
    for cycle, name, values in cycles:
        if name == "arr":
            domain, seq, _, port = values[:4]
            arrivals[domain, seq] = port
        elif name == "out":
            # an outcome line has no port, so it takes the port of its arrival
            _, why, _, domain, seq = values
            assert (domain, seq) in arrivals, f"cycle {cycle}: outcome of {domain}/{seq} unmatched"
            port = arrivals.pop((domain, seq))
            if why == reason:
                reorder[port].append(cycle)
        elif name == "done":
            port, _, _, flushed, link_down = values[:5]
            if flushed and link_down == (reason == REASON_LINK_DOWN):
                egress[port].append(cycle)
    return reorder, egress


def check_drops(cycles, values, reason, counter):
    """Some cycle holds a reorder drop and an egress drop of one port, and each port's counter
    equals the drops that the probe saw there."""
    reorder, egress = probe_drops(cycles, reason)
    met = [sorted(set(reorder[port]) & set(egress[port])) for port in range(4)]
    assert any(met), f"no cycle with a reorder drop and an egress drop of one port: " \
                     f"reorder {[len(r) for r in reorder]}, egress {[len(e) for e in egress]}"
    seen = [len(reorder[port]) + len(egress[port]) for port in range(4)]
    counted = [port_counter(values, port, counter) for port in range(4)]
    assert counted == seen, f"counter {counter} {counted}, probe drops {seen}, " \
                            f"cycles with both {[len(m) for m in met]}"
    return met


def sized_frames(generator, rng, count):
    """IPv4 TCP and UDP frames of 64 to 364 bytes."""
    frames = []
    for _ in range(count):
        kind = rng.choice(("ipv4_udp", "ipv4_tcp"))
        size = rng.randrange(64, 365)
        header = 46 if kind == "ipv4_udp" else 58
        frame = generator.frame(kind, vlan=None, padding=max(0, size - header), ihl=5)
        assert len(frame) == max(64, size), (kind, size, len(frame))
        frames.append(frame)
    return frames


def fan_in():
    """Ports 0 and 1 send to port 2 and ports 2 and 3 to port 0, so that both egress queues
    stay busy and each transmit reset finds frames to flush on them."""
    return RuleSet([Rule(1, priority=10, action="bypass", port=2, in_port=0),
                    Rule(2, priority=10, action="bypass", port=2, in_port=1),
                    Rule(3, priority=10, action="bypass", port=0, in_port=2),
                    Rule(4, priority=10, action="bypass", port=0, in_port=3)])


def transmit_resets(simulator, run_dir, rules, frames, resets, seed):
    """Remarked frames at line rate on four ports while the transmit domain is reset again
    and again, so that the reorder drops a direct frame for the reset in the cycle in which
    egress flushes another frame of the same port."""
    rng = random.Random(seed)
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-10, usb=-20)
    bench.start()
    bench.load(remarked(compile_rules(rules), {1: 46, 2: 0, 3: 63, 4: 10}))
    generator = Generator(seed=seed)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in sized_frames(generator, rng, frames)]
    bench.queue(lines)

    bench.sim.advance(30 * US)
    for _ in range(resets):
        bench.sim.advance(rng.randrange(12_000_000, 15_000_000))
        bench.host.write_register(0x0003, TX_RESET)
    bench.drain()
    values = bench.read_counters(Checker.counter_addresses([r.number for r in rules]))
    checker = Checker(bench, *bench.finish())
    checker.tx_lossy = {port: resets for port in range(4)}
    check = checker.run(values)

    # every bypass dispatch ends once at its egress port: sent, or dropped full, without link
    # or for the transmit reset
    bypassed = Counter(packet["out_port"] for packet in checker.dispatch if packet["path"] == 0)
    ended = Counter({port: sum(port_counter(values, port, number) for number in
                               (TX_FRAMES, EGRESS_FULL, EGRESS_LINK_DOWN, EGRESS_TX_RESET))
                     for port in range(4)})
    assert values[BYPASS] == sum(bypassed.values()) == len(checker.dispatch)
    assert sum(ended.values()) == values[BYPASS] and ended == bypassed, \
        f"bypass {values[BYPASS]}, ended at egress {dict(ended)}, dispatched {dict(bypassed)}"
    assert not check.failures, checker.fail_summary()
    check_drops(checker.cycles, values, REASON_TX_RESET, EGRESS_TX_RESET)
    return values


@pytest.mark.parametrize("seed", [82, 85])
def test_transmit_reset_drops(simulator, run_dir, seed):
    values = transmit_resets(simulator, run_dir, fan_in(), frames=500, resets=60, seed=seed)
    for port in (0, 2):
        assert port_counter(values, port, EGRESS_FULL) > 0
        assert port_counter(values, port, EGRESS_TX_RESET) > 60


LOST = 3
HELD, DIRECT = 110, 80
RETURN_US, DIRECT_US, DOWN_US, UP_US = 80, 60, 50, 140


def link_loss(simulator, run_dir, seed):
    """Port 3 loses its link while a flow of port 0 to it is held behind a CPU packet. The host
    returns the CPU packet while the link is down, so egress drops the released frames one
    after another while the reorder drops direct frames of ports 1 and 2 to the same port."""
    rng = random.Random(seed)
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-10, usb=-20)
    bench.start()
    rules = order_cases.path_rules()
    bench.load(compile_rules(rules))
    host = bench.attach_cpu(lambda received: Answer("return", RETURN_US * US, LOST))

    def flow(port, number, start, count, first="bypass"):
        arrivals = []
        for n in range(count):
            dscp = order_cases.path_dscp(first if n == 0 else "bypass", LOST)
            data = order_cases.frame(number << 20 | n, 200 + number, number, 64, dscp)
            arrivals.append((start + n * order_cases.LINE_RATE_CYCLES, port, data))
        return arrivals

    # one flow a port, each in an order domain of its own
    arrivals = flow(0, 0, 0, HELD, first="cpu")
    for port in (1, 2):
        start = DIRECT_US * US // CORE_PS + Fraction(rng.randrange(8 * 34), 8)
        arrivals += flow(port, port, start, DIRECT)
    begin = bench.sim.now + 5 * US
    bench.queue([bench.send(port, data, not_before=begin + int(at * CORE_PS))
                 for at, port, data in sorted(arrivals, key=lambda arrival: arrival[0])])

    bench.sim.run(begin + (DOWN_US + rng.randrange(-3, 4)) * US)
    bench.sim.command(f"link {LOST} 0")
    bench.sim.run(begin + UP_US * US)
    bench.sim.command(f"link {LOST} 1")
    bench.expected_link_loss = [0, 0, 0, 1]
    bench.drain()
    values = bench.read_counters(Checker.counter_addresses([rule.number for rule in rules]))
    checker = CpuChecker(bench, host, *bench.finish())
    check = checker.run(values)
    assert not check.failures, checker.fail_summary()
    check_drops(checker.cycles, values, REASON_LINK_DOWN, EGRESS_LINK_DOWN)
    return values


def test_link_loss_drops(simulator, run_dir):
    values = link_loss(simulator, run_dir, seed=4)
    assert port_counter(values, LOST, TX_FRAMES) == 0
    assert port_counter(values, LOST, EGRESS_LINK_DOWN) == HELD + 2 * DIRECT
