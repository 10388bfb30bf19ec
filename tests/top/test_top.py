import json
import os
import random
import time
from collections import Counter

import pytest

from cpu_host import Answer, Received
from cpu_host import Sent as AnswerSent
from harness import BYTE_PS, US, Bench, Checker, fcs
from nphost.compiler import compile as compile_rules
from nphost.compiler import diff
from nphost.framing import CpuTag
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet

CASES = os.path.join(os.path.dirname(__file__), "..", "cases", "top")
DRIFT = [(80, -60), (-90, 40), (30, 100), (-100, -20)]
LONG = bool(os.environ.get("TBTOP_LONG"))


def wire_time(frame):
    return (len(frame) + 8 + 12) * BYTE_PS


def port_rules(shift=1):
    """Tree rules that send every frame of port p to port p + shift."""
    return RuleSet([Rule(p + 1, priority=10, action="bypass", port=(p + shift) % 4, in_port=p)
                    for p in range(4)])


def minimum_frames(generator, count):
    frames = []
    for number in range(count):
        kind = "ipv4_udp" if number % 3 else "ipv4_tcp"
        frames.append(generator.frame(kind, vlan=None, padding=0, ihl=5))
    return frames


def answer_all(received):
    """Host software for the cases that are not about the CPU path: two CPU frames in three
    are returned on the port after their ingress port and the third is discarded, 10 to 30 us
    after it reached the host."""
    tag = received.tag
    delay = (10 + 5 * (tag.sequence % 5)) * US
    if tag.sequence % 3 == 2:
        return Answer("discard", delay)
    return Answer("return", delay, (tag.port + 1) % 4)


def finish(bench, run_dir, rule_numbers, tolerance=None, started=None, lossy=None,
           tx_lossy=None):
    values = bench.read_counters(Checker.counter_addresses(rule_numbers))
    simulated = bench.sim.now
    result = bench.finish()
    checker = Checker(bench, *result)
    checker.lossy = dict(lossy or {})
    checker.tx_lossy = dict(tx_lossy or {})
    check = checker.run(values, tolerance)
    summary = dict(check.counts)
    summary.update(failures=len(check.failures), simulated_us=simulated / US,
                   wall_s=round(time.monotonic() - started, 1) if started else None,
                   sent=len(bench.sent), generation_changes=checker.generation_changes[:20],
                   lost={port: len(frames) for port, frames in checker.lost.items()},
                   cells=bench.cells,
                   cpu_answers=dict(Counter(a.kind for a in bench.cpu.sent)) if bench.cpu else None,
                   counters={f"0x{a:04X}": v for a, v in sorted(values.items()) if v},
                   first_failures=check.failures[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    assert not check.failures, checker.fail_summary()
    return checker, values


def test_minimal(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = RuleSet([Rule(1, priority=10, action="bypass", port=1, in_port=0)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=1)
    bench.queue([bench.send(0, frame) for frame in minimum_frames(generator, 8)])
    bench.drain()
    checker, values = finish(bench, run_dir, [1], started=started)
    assert values[0x0100 + 32 + 8] == 8


def line_rate(simulator, run_dir, frames_per_port, seed):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=15, usb=-40, ramp=frames_per_port * 672_000)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=seed)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, frames_per_port)]
    bench.queue(lines)
    bench.drain(limit=frames_per_port * 700_000 + 200 * US)
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    for port in range(4):
        assert values[0x0100 + 32 * port] == frames_per_port
        assert values[0x0100 + 32 * ((port + 1) % 4) + 8] == frames_per_port
    return checker


def test_line_rate_short(simulator, run_dir):
    line_rate(simulator, run_dir, 300, seed=2)


def test_line_rate_aligned(simulator, run_dir):
    """Four ports on one clock phase, so four frames end together every 672 ns."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    for port in range(4):
        bench.sim.command(f"phase {port} 2000")
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=14)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, 1500)]
    bench.queue(lines)
    bench.drain(limit=1500 * 700_000 + 200 * US)
    finish(bench, run_dir, [r.number for r in rules], started=started)


if LONG:
    @pytest.mark.long
    def test_line_rate_long(simulator, run_dir):
        line_rate(simulator, run_dir, 10_000, seed=3)


def mixed_frames(generator, rules, count, rng):
    kinds = ("ipv4_tcp", "ipv4_udp", "ipv4_other", "ipv4_fragment", "ipv4_nonfirst",
             "ipv6_tcp", "ipv6_udp", "ipv6_other", "non_ip", "double_vlan")
    numbers = [rule.number for rule in rules]
    frames = []
    while len(frames) < count:
        if rng.random() < 0.6:
            frame = generator.frame_for_rule(rules[rng.choice(numbers)])
        else:
            frame = generator.frame(rng.choice(kinds))
        if 64 <= len(frame) <= 1522:
            frames.append(frame)
    return frames


def test_mix(simulator, run_dir):
    started = time.monotonic()
    rng = random.Random(4)
    rules = RuleSet.load(os.path.join(CASES, "mix_rules.txt"))
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-20, usb=30)
    bench.sim.command("usbgap 0.05 0.05")
    bench.start()
    bench.load(compile_rules(rules))
    bench.attach_cpu(answer_all)
    generator = Generator(seed=4)
    lines = []
    for port in range(4):
        at = bench.sim.now + 2 * US
        for frame in mixed_frames(generator, rules, 120, rng):
            lines.append(bench.send(port, frame, not_before=at))
            at += 4 * wire_time(frame)
    bench.queue(lines)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    paths = {decision.path for _, decision, _ in checker.expected}
    kinds = {(decision.error, decision.no_match) for _, decision, _ in checker.expected}
    assert paths == {"bypass", "cpu", "drop"}, paths
    assert (False, True) in kinds
    answers = Counter(answer.kind for answer in bench.cpu.sent)
    assert values[0x0021] == len(bench.cpu.received) == sum(answers.values()) > 0
    assert answers["return"] > 0 and answers["discard"] > 0, answers


def test_bad_frames(simulator, run_dir):
    started = time.monotonic()
    rng = random.Random(5)
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=5)
    lines = []
    for port in range(4):
        for number, frame in enumerate(minimum_frames(generator, 60)):
            kind = number % 6
            if kind == 1:
                frame = frame[:-4] + bytes(b ^ 0x5A for b in frame[-4:])
            elif kind == 2:
                body = frame[:rng.randrange(20, 60)]
                frame = body + fcs(body)
            elif kind == 3 and number % 4 == 3:
                lines.append(bench.send(port, frame, error_at=rng.randrange(10, 60)))
                continue
            elif kind == 4 and number % 12 == 4:
                body = frame[:-4] + bytes(1600 - len(frame))
                frame = body + fcs(body)
            lines.append(bench.send(port, frame))
    bench.queue(lines)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    for port in range(4):
        assert values[0x0100 + 32 * port + 2] > 0
        assert values[0x0100 + 32 * port + 3] > 0


def test_update_during_traffic(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=40)
    bench.start()
    base = port_rules(0)
    bench.load(compile_rules(base))
    images = [compile_rules(base)]
    crossed = port_rules(2)
    images.append(compile_rules(crossed))
    dropping = port_rules(0)
    for port in (0, 1):
        dropping.remove(port + 1)
        dropping.add(Rule(port + 1, priority=10, action="drop", in_port=port))
    dropping.add(Rule(100, priority=30, action="drop", dst="10.9.0.1/32"))
    images.append(compile_rules(dropping))
    images.append(compile_rules(base))

    generator = Generator(seed=6)
    lines = []
    for port in range(4):
        for number, frame in enumerate(minimum_frames(generator, 400)):
            if number % 5 == 0:
                frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5, dst="10.9.0.1")
            lines.append(bench.send(port, frame))
    bench.queue(lines)
    bench.sim.advance(20 * US)
    for previous, image in zip(images, images[1:]):
        words = diff(previous, image)
        assert len(words) <= 256
        bench.commit(words)
        bench.sim.advance(40 * US)
    bench.drain()
    numbers = {r.number for r in crossed} | {r.number for r in dropping}
    checker, values = finish(bench, run_dir, numbers, started=started)
    changes = [index for index, _ in checker.generation_changes if index > 0]
    assert len(changes) == 3, checker.generation_changes


@pytest.mark.parametrize("domain", [7, 8], ids=["usb", "host_port"])
def test_reset_in_transaction(simulator, run_dir, domain):
    """A USB or host-port reset discards the staged words of an open transaction (design
    review R8)."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    base = port_rules(0)
    image = compile_rules(base)
    bench.load(image)

    generator = Generator(seed=7)
    lines = []
    for port in range(4):
        at = bench.sim.now + 2 * US
        for number, frame in enumerate(minimum_frames(generator, 150)):
            if number % 10 == 0:
                frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5, dst="10.7.0.12")
            lines.append(bench.send(port, frame, not_before=at))
            at += 2 * wire_time(frame)
    bench.queue(lines)

    # transaction one is left open with 20 of its words staged
    orphan = port_rules(0)
    for rule in list(orphan):
        orphan.remove(rule.number)
        orphan.add(Rule(rule.number, priority=10, action="drop", in_port=rule.in_port))
    for number in range(200, 216):
        orphan.add(Rule(number, priority=40, action="drop", dst=f"10.7.0.{number - 190}/32"))
    orphan_words = [w for w in diff(image, compile_rules(orphan)) if w[0] != 0][:20]
    assert len(orphan_words) == 20
    first = bench.host.begin()
    bench.model.begin(first)
    for table, address, data in orphan_words:
        bench.host.table_write(table, address, data)
        bench.model.write(table, address, data)
    bench.sim.advance(10 * US)
    bench.host.write_register(0x0003, 1 << domain)
    bench.model.reset_host()
    bench.sim.advance(20 * US)
    assert not bench.sim.pending

    # transaction two alone must reach the tables
    second = port_rules(2)
    status = bench.commit(diff(image, compile_rules(second)))
    assert status.status == 0
    for table, address, data in orphan_words:
        stored = bench.host.read_table(table, address)
        want, _ = bench.model.readback(table, address)
        assert stored.codeword == want, f"table {table} word {address}"

    bench.drain()
    checker, values = finish(bench, run_dir, {r.number for r in orphan} | {r.number for r in second},
                             started=started)
    assert values[0x002E] == 1
    assert len(checker.generation_changes) == 2, checker.generation_changes


def ecc_rules():
    rules = port_rules()
    rules.add(Rule(20, priority=20, action="bypass", port=3, proto=17, dport=(0, 1023)))
    rules.add(Rule(21, priority=15, action="drop", proto=6, dport=(5000, 6000)))
    return rules


def inject(bench, pattern):
    bench.write_register(0x0009, pattern & 0xFFFFFFFF)
    bench.write_register(0x000A, pattern >> 32 & 0xFFFFFFFF)
    bench.write_register(0x000B, pattern >> 64 & 0xFF)
    bench.write_register(0x0008, 1)


def root_rewrite(image):
    """A transaction whose first word is the root node's word 0, then its word 1."""
    header = image[0].get(1, 0)
    root = 4 * (header & 0x1FF)
    return [(0, 2 * root, image[0].get(2 * root, 0)), (0, 2 * root + 1, image[0].get(2 * root + 1, 0))]


def test_ecc_single(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT)
    bench.start()
    rules = ecc_rules()
    image = compile_rules(rules)
    bench.load(image)
    inject(bench, 1 << 5)
    bench.commit(root_rewrite(image))

    generator = Generator(seed=8)
    lines = []
    for port in range(4):
        lines += [bench.send(port, f) for f in minimum_frames(generator, 150)]
    bench.queue(lines)
    bench.drain()
    packets = 4 * 150
    tolerance = {"ecc_single_walker0": (1, packets), "ecc_single_walker1": (1, packets),
                 "writebacks_applied": (1, 8), "writebacks_lost": (0, packets)}
    checker, values = finish(bench, run_dir, [r.number for r in rules], tolerance, started)


def test_ecc_double(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = RuleSet([
        Rule(310, priority=12, action="drop", proto=17, dport=(4000, 4999)),
        Rule(1020, priority=4, action="bypass", port=2, src="10.1.0.7/32", dst="10.2.0.9/32",
             proto=17, sport=40000, dport=4242),
    ])
    image = compile_rules(rules)
    bench.load(image)
    bench.attach_cpu(answer_all)
    inject(bench, 0b11 << 7)
    bench.commit(root_rewrite(image))

    generator = Generator(seed=9)
    frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5, src="10.1.0.7",
                            dst="10.2.0.9", sport=40000, dport=4242)
    lines = [bench.send(port, frame, not_before=bench.sim.now + n * 2 * US)
             for port in range(4) for n in range(10)]
    bench.queue(lines)
    bench.drain()

    # a commit that rewrites the node clears the error, and rule 310 wins again
    bench.commit(root_rewrite(image))
    lines = [bench.send(port, frame) for port in range(4) for _ in range(5)]
    bench.queue(lines)
    bench.drain()
    tolerance = {"ecc_double_walkers": (40, 40)}
    checker, values = finish(bench, run_dir, [310, 1020], tolerance, started)
    errors = [d for _, d, _ in checker.expected if d.error]
    assert len(errors) == 40 and values[0x2B] == 40 and values[0x21] == 40
    received = bench.cpu.received
    assert [(r.tag.error, r.tag.no_match, r.rule) for r in received] == [(1, 0, 0)] * 40
    assert all(d.path == "drop" and d.rule == 310 for _, d, _ in checker.expected[40:])


def test_link_and_clock_loss(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-30)
    bench.start()
    rules = RuleSet([Rule(p + 1, priority=10, action="bypass", port=p % 2, in_port=p)
                     for p in range(4)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=10)
    lines = []
    for port in range(4):
        at = bench.sim.now + 2 * US
        for frame in minimum_frames(generator, 150):
            lines.append(bench.send(port, frame, not_before=at))
            at += 2 * wire_time(frame) + 3 * BYTE_PS
    bench.queue(lines)

    # port 2 loses its link and port 3 its receive clock, each in mid-frame, while the
    # other two carry on
    bench.sim.advance(30 * US)
    bench.sim.command("cut 2 link")
    bench.sim.command("cut 3 clock")
    bench.sim.advance(20 * US)
    bench.sim.command("link 2 1")
    bench.sim.advance(5 * US)
    bench.sim.command("clock 3 1")
    bench.expected_link_loss = [0, 0, 1, 1]
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    assert values[0x0100 + 32 * 0] == 150 and values[0x0100 + 32 * 1] == 150
    assert values[0x0100 + 32 * 2 + 5] == 1 and values[0x0100 + 32 * 3 + 5] == 1


def test_ecc_single_threshold(simulator, run_dir):
    """A single error in threshold b of the root, which both walkers read."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = ecc_rules()
    image = compile_rules(rules)
    bench.load(image)
    inject(bench, 1 << 40)
    bench.commit(root_rewrite(image))

    generator = Generator(seed=11)
    lines = []
    for port in range(4):
        lines += [bench.send(port, f) for f in minimum_frames(generator, 40)]
    bench.queue(lines)
    bench.drain()
    tolerance = {"ecc_single_walker0": (1, 160), "ecc_single_walker1": (1, 160),
                 "writebacks_applied": (1, 4), "writebacks_lost": (0, 160)}
    finish(bench, run_dir, [r.number for r in rules], tolerance, started)


def test_empty_transaction(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    before = bench.host.read_register(0x0002)
    status = bench.commit([])
    after = bench.host.read_register(0x0002)
    generator = Generator(seed=13)
    bench.queue([bench.send(port, f) for port in range(4) for f in minimum_frames(generator, 5)])
    bench.drain()
    finish(bench, run_dir, [r.number for r in rules], started=started)
    assert status.generation == after == before + 1 == bench.model.generation


def test_receive_reset_in_traffic(simulator, run_dir):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=10)
    bench.start()

    # nothing is sent to port 2, whose link reads down while its receive domain is reset
    rules = RuleSet([Rule(1, priority=10, action="bypass", port=1, in_port=0),
                     Rule(2, priority=10, action="bypass", port=0, in_port=1),
                     Rule(3, priority=10, action="bypass", port=3, in_port=2),
                     Rule(4, priority=10, action="drop", in_port=3)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=15)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, 200)]
    bench.queue(lines)

    # the receive domain of port 2 alone is reset while every port runs at line rate
    bench.sim.advance(40 * US)
    bench.host.write_register(0x0003, 1 << 2)
    bench.expected_link_loss = [0, 0, 1, 0]
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started,
                             lossy={2: 1})
    lost = len(checker.lost[2])
    assert 1 <= lost <= 3, lost
    for port in (0, 1, 3):
        assert values[0x0100 + 32 * port] == 200


def test_receive_reset_long_frames(simulator, run_dir):
    """Resets of one receive domain while the core may be reading a long frame from it."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = RuleSet([Rule(1, priority=10, action="bypass", port=1, in_port=0),
                     Rule(3, priority=10, action="bypass", port=3, in_port=2)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=16)
    lines = [bench.send(0, f) for f in minimum_frames(generator, 300)]
    for number in range(24):
        lines.append(bench.send(2, generator.frame("ipv4_udp", vlan=None, ihl=5,
                                                   padding=1200 + 13 * number)))
    bench.queue(lines)
    for offset in (23, 41, 37, 29, 43):
        bench.sim.advance(offset * US + 1_700_000)
        bench.host.write_register(0x0003, 1 << 2)
    bench.expected_link_loss = [0, 0, 5, 0]
    bench.drain()
    checker, values = finish(bench, run_dir, [1, 3], started=started, lossy={2: 5})
    assert values[0x0100] == 300 and 1 <= len(checker.lost[2]) <= 10


def test_transmit_reset_in_traffic(simulator, run_dir):
    """A reset of the transmit domain flushes the egress queues and cuts the frame on the wire,
    and the frames that leave are whole and in order."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-10)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=17)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, 200)]
    bench.queue(lines)
    bench.sim.advance(45 * US + 300_000)
    bench.host.write_register(0x0003, 1 << 4)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started,
                             tx_lossy={0: 1, 1: 1, 2: 1, 3: 1})
    dropped = sum(values[0x0100 + 32 * port + 12] for port in range(4))
    assert dropped > 0 and sum(checker.tx_cut.values()) > 0


@pytest.mark.parametrize("gap", [
    0, 20], ids=["line_rate", "load_80"])
def test_core_reset_in_traffic(simulator, run_dir, gap):
    """A host reset of the core domain in traffic: frames in the core and the bridges may
    be lost, the tables stay, and every packet after it is checked from a fresh start."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=5)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=18)
    lines = []
    for port in range(4):
        at = bench.sim.now
        for frame in minimum_frames(generator, 400):
            lines.append(bench.send(port, frame, not_before=at))
            at += wire_time(frame) + gap * BYTE_PS
    bench.queue(lines)
    bench.sim.advance(60 * US + 170_000)
    bench.core_reset()
    assert bench.host.read_register(0x0000) == 0x4E500102
    assert bench.host.read_register(0x0002) == 0
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started,
                             lossy={port: 4 for port in range(4)},
                             tx_lossy={port: 1 for port in range(4)})
    after = sum(1 for epoch in checker.epoch_of if epoch == 1)
    assert after > 4 * 150 and values[0x003C] == after


def test_egress_overload(simulator, run_dir):
    """Two ports at line rate into one: the excess is dropped at the egress queue and counted,
    exactly where the replay finds the queue at its cap, and what leaves is whole and in the
    replay's order."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT)
    bench.start()
    rules = RuleSet([Rule(1, priority=10, action="bypass", port=2, in_port=0),
                     Rule(2, priority=10, action="bypass", port=2, in_port=1),
                     Rule(3, priority=10, action="bypass", port=0, in_port=2),
                     Rule(4, priority=10, action="bypass", port=1, in_port=3)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=19)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, 250)]
    bench.queue(lines)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    full = values[0x0100 + 32 * 2 + 10]
    assert full > 100 and values[0x0100 + 32 * 2 + 8] + full == 500
    assert values[0x0020] == 1000


def test_registers_and_messages(simulator, run_dir):
    """Registers, refused commits, aborts, readback and malformed host messages, against the
    model where it defines the outcome."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    host, model = bench.host, bench.model
    rules = RuleSet.load(os.path.join(CASES, "mix_rules.txt"))
    image = compile_rules(rules)
    bench.load(image)

    # control registers, with the clamping of the interface
    assert host.read_register(0x0000) == 0x4E500102
    assert host.read_register(0x0001) & 0x1FF == 0x1FF
    assert host.read_register(0x0002) == model.generation
    for address, value in ((0x0004, 0), (0x0004, 2_000_000), (0x0004, 12345),
                           (0x0005, 300), (0x0005, 77), (0x0006, 500), (0x0006, 150),
                           (0x0007, 100), (0x0007, 64), (0x0009, 0xDEADBEEF),
                           (0x000A, 0x01234567), (0x000B, 0x1A5), (0x0008, 6)):
        bench.write_register(address, value)
        assert host.read_register(address) == model.read_register(address), hex(address)
    bench.write_register(0x0008, 0)
    assert host.read_register(0x00F0) == 0

    # refused commits and aborts
    def refused(words, number=None, count=None, expect=None):
        transaction = host.begin()
        model.begin(transaction)
        for table, address, data in words:
            host.table_write(table, address, data)
            model.write(table, address, data)
        number = transaction if number is None else number
        count = len(words) if count is None else count
        status = host.commit(number, count, check=False)
        model_status, _ = model.commit(number, count)
        assert status.status == model_status == expect, (status, model_status)

    action = [(3, 30, image[3][30] ^ 0x4)]
    refused(action, number=999, expect=1)
    refused(action, count=2, expect=2)
    refused([(3, 40 + n % 8, 0) for n in range(257)], count=257, expect=3)
    status = host.commit(4242, 0, check=False)
    assert status.status == model.commit(4242, 0)[0] == 4
    transaction = host.begin()
    model.begin(transaction)
    host.table_write(*action[0])
    model.write(*action[0])
    host.abort(transaction)
    model.abort(transaction)
    status = host.commit(transaction, 1, check=False)
    assert status.status == model.commit(transaction, 1)[0] == 4
    assert host.read_register(0x0002) == model.generation

    # readback of every table against the model
    for table, address in ((0, 8), (0, 9), (1, sorted(image[1])[0]), (2, sorted(image[2])[0]),
                           (3, 30), (3, 0)):
        reply = host.read_table(table, address)
        codeword, state = model.readback(table, address)
        assert (reply.codeword, reply.status) == (codeword, state), (table, address)

    # malformed and unsupported messages are discarded with an event, and a discard whose tag
    # matches no outstanding packet is taken as a late return
    cpu = bench.attach_cpu(answer_all)
    before = len(host.events)
    host.link.send(bytes([0x55, 2, 0, 1, 2]))
    host.link.send(bytes([0x01, 3, 0, 1, 2, 3]))
    stray = CpuTag(slot=5)
    host.discard_frame(stray)
    cpu.sent.append(AnswerSent(bench.sim.now, "discard", stray, 0, b"",
                               Received(bench.sim.now, stray, 0, b"")))
    host.read_register(0x0000)
    events = list(host.events)[before:]
    assert [e.code for e in events] == [1, 1], events
    model.count("host_messages_discarded", 2)

    generator = Generator(seed=20)
    bench.queue([bench.send(p, generator.frame_for_rule(rules[30])) for p in range(4)])
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    assert values[0x0026] == 1 and values[0x0028] == 0


def mixed_sizes(simulator, run_dir, count, seed):
    """Frames of every size from 64 to 1,522 bytes back to back on all four ports, each port
    sent whole to the next one."""
    started = time.monotonic()
    rng = random.Random(seed)
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-5)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=seed)
    lines = []
    for port in range(4):
        for number in range(count):
            size = rng.choice((64, 65, 79, 80, 127, 128, 129, 191, 192, 193, 255, 256, 257,
                               511, 512, 513, 1023, 1024, 1025, 1500, 1518, 1521, 1522,
                               rng.randrange(64, 1523)))
            kind = rng.choice(("ipv4_tcp", "ipv4_udp", "ipv6_tcp", "ipv6_udp", "non_ip"))
            frame = generator.frame(kind, vlan=rng.choice((None, 5, 300)), padding=0)
            body = frame[:-4] + bytes(rng.getrandbits(8) for _ in range(max(0, size - len(frame))))
            body = body[:max(size - 4, 60)]
            lines.append(bench.send(port, body + fcs(body)))
    bench.queue(lines)
    bench.drain(limit=count * 14 * US)
    finish(bench, run_dir, [r.number for r in rules], started=started)


def test_mixed_sizes_line_rate(simulator, run_dir):
    mixed_sizes(simulator, run_dir, 120, seed=21)


if LONG:
    @pytest.mark.long
    def test_mixed_sizes_long(simulator, run_dir):
        mixed_sizes(simulator, run_dir, 2000, seed=22)


def test_update_storm(simulator, run_dir):
    """Twenty transactions of flow, destination and action changes while all four ports carry
    traffic and the USB chip stalls now and then."""
    started = time.monotonic()
    rng = random.Random(23)
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=25, usb=-60)
    bench.sim.command("usbgap 0.2 0.2")
    bench.start()
    rules = RuleSet.load(os.path.join(CASES, "mix_rules.txt"))
    image = compile_rules(rules)
    bench.load(image)

    def policy(received):
        # most CPU frames are discarded, so the returns leave the commits room on the bridge
        answer = answer_all(received)
        return answer if received.tag.sequence % 6 == 0 else Answer("discard", answer.delay)

    bench.attach_cpu(policy)

    generator = Generator(seed=23)
    lines = []
    for port in range(4):
        at = bench.sim.now + 2 * US
        for frame in mixed_frames(generator, rules, 400, rng):
            lines.append(bench.send(port, frame, not_before=at))
            at += int(2.5 * wire_time(frame))
    bench.queue(lines)

    numbers = [r.number for r in rules]
    for step in range(20):
        changed = RuleSet(list(rules))
        for number in rng.sample(numbers, 4):
            rule = changed[number]
            changed.remove(number)
            fields = rule.to_dict()
            fields.update(action=rng.choice(("bypass", "drop", "cpu")), port=rng.randrange(4))
            # a tree rule keeps its priority, which shapes the tree
            if rule.engine != "tree":
                fields.update(priority=rng.randrange(1, 30))
            changed.add(Rule.from_dict(fields))
        if step % 2:
            changed.add(Rule(300 + step, priority=25, action="drop",
                             dst=f"10.2.0.{rng.randrange(9, 12)}/32"))
        next_image = compile_rules(changed)
        bench.commit(diff(image, next_image))
        image, rules = next_image, changed
        bench.sim.advance(rng.randrange(5, 25) * US)
    bench.drain()
    numbers = set(numbers) | {300 + step for step in range(20)}
    # over half the packets go to the CPU, far past the bridge's share, so the to-host queue
    # fills and the replay takes its rows back as the host port sends each message
    checker, values = finish(bench, run_dir, numbers, started=started)
    assert len(checker.generation_changes) >= 15, checker.generation_changes


def test_ecc_tables(simulator, run_dir):
    """Single errors stored in a flow row, a destination word and an action word, and a double
    error in the action word of a rule that wins."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = RuleSet.load(os.path.join(CASES, "mix_rules.txt"))
    image = compile_rules(rules)
    bench.load(image)
    bench.attach_cpu(answer_all)

    flow_address = next(a - 1 for a, d in image[1].items() if a % 2 and d >> 41 & 0xFFF == 2)
    dest_address = next(a for a, d in image[2].items() if d >> 33 & 0xFFF == 10)
    for table, address, pattern in ((1, flow_address, 1 << 3), (2, dest_address, 1 << 33),
                                    (3, 10, 1 << 66)):
        inject(bench, pattern)
        bench.commit([(table, address, image[table][address])])

    generator = Generator(seed=24)
    lines = []
    for port in range(4):
        at = bench.sim.now + 2 * US
        for number in range(40):
            if number % 2:
                frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5, src="10.1.0.8",
                                        dst="10.2.0.9", sport=5353, dport=53)
            else:
                frame = generator.frame_for_rule(rules[(1, 11, 13, 30)[number % 4 // 1 % 4]])
            lines.append(bench.send(port, frame, not_before=at))
            at += 3 * wire_time(frame)
    bench.queue(lines)
    bench.drain()

    # a double error in the action word of rule 13
    inject(bench, 0b101 << 20)
    bench.commit([(3, 13, image[3][13])])
    frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5, dst="192.168.5.5")
    bench.queue([bench.send(port, frame) for port in range(4)])
    bench.drain()
    packets = 4 * 41
    tolerance = {"ecc_single_flow": (1, packets), "ecc_single_dest": (1, packets),
                 "ecc_single_action": (1, packets), "ecc_double_action": (4, 4),
                 "writebacks_applied": (3, 12), "writebacks_lost": (0, packets)}
    checker, values = finish(bench, run_dir, [r.number for r in rules], tolerance, started)
    assert values[0x002B] == 4
