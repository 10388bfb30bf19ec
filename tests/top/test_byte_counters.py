import os
import random
import shutil
from collections import Counter
import time

import pytest

from harness import COUNTER_MASK, ROOT, US, Bench, Checker, build, fcs
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from test_top import DRIFT, LONG, finish, minimum_frames, port_rules

ALL = RuleSet([Rule(7, priority=10, action="drop")])
STATISTICS_RESET = 1 << 9


def sized_frames(generator, rng, count):
    frames = []
    for _ in range(count):
        size = rng.choice((64, 65, 127, 128, 256, 511, 1023, 1500, 1518, 1522,
                           rng.randrange(64, 1523)))
        frame = generator.frame(rng.choice(("ipv4_tcp", "ipv4_udp", "ipv6_udp", "non_ip")),
                                vlan=rng.choice((None, 9)), padding=0)
        body = frame[:-4] + bytes(rng.getrandbits(8) for _ in range(max(0, size - len(frame))))
        body = body[:size - 4]
        frames.append(body + fcs(body))
    return frames


def counted(checker, rule):
    """Lengths of the packets that rule counts, in dispatch order."""
    return [len(sent.frame) for (sent, decision, _), epoch in zip(checker.expected,
                                                                   checker.epoch_of)
            if not decision.error and decision.rule == rule and epoch == len(checker.bench.epochs) - 1]


def test_one_rule_minimum_frames(simulator, run_dir):
    """Minimum frames of one rule back to back from all four ports: 5.95 Mpps into one
    counter pair."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, ramp=300 * 672_000)
    bench.start()
    bench.load(compile_rules(ALL))
    generator = Generator(seed=41)
    lines = [bench.send(port, frame) for port in range(4)
             for frame in minimum_frames(generator, 300)]
    bench.queue(lines)
    bench.drain(limit=300 * 700_000 + 200 * US)
    checker, values = finish(bench, run_dir, [7], started=started)
    assert values[0x1007] == 1200 and values[0x2007] == 1200 * 64 == bench.pairs[7]


def one_rule_mixed_lengths(simulator, run_dir, count, seed):
    """Frames of 64 to 1,522 bytes on one rule from four ports at line rate."""
    started = time.monotonic()
    rng = random.Random(seed)
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT)
    bench.start()
    bench.load(compile_rules(ALL))
    generator = Generator(seed=seed)
    lines = [bench.send(port, frame) for port in range(4)
             for frame in sized_frames(generator, rng, count)]
    bench.queue(lines)
    bench.drain(limit=count * 14 * US)
    checker, values = finish(bench, run_dir, [7], started=started)
    lengths = counted(checker, 7)
    assert len(lengths) == 4 * count and values[0x2007] == sum(lengths) > 4 * count * 500


def test_one_rule_mixed_lengths(simulator, run_dir):
    one_rule_mixed_lengths(simulator, run_dir, 50, seed=42)


if LONG:
    @pytest.mark.long
    def test_one_rule_mixed_lengths_long(simulator, run_dir):
        one_rule_mixed_lengths(simulator, run_dir, 2000, seed=48)


def test_paired_reads_in_traffic(simulator, run_dir):
    """Paired reads of one rule while four ports send it frames of mixed lengths: each pair is
    the count and byte sum of the same first k packets, and a byte counter read alone is the
    sum at some packet boundary."""
    started = time.monotonic()
    rng = random.Random(43)
    bench = Bench(simulator, run_dir)
    bench.start()
    bench.load(compile_rules(ALL))
    generator = Generator(seed=43)
    lines = [bench.send(port, frame) for port in range(4)
             for frame in sized_frames(generator, rng, 60)]
    bench.queue(lines)
    pairs, alone = [], []
    for number in range(60):
        bench.sim.advance(rng.randrange(1, 4) * US)
        pairs.append(bench.read_pair(7))
        if number % 3 == 0:
            alone.append(bench.read_counters([0x2007])[0x2007])
    bench.drain()
    checker, values = finish(bench, run_dir, [7], started=started)
    lengths = counted(checker, 7)
    prefix = [0]
    for length in lengths:
        prefix.append(prefix[-1] + length)
    inconsistent = [(packets, octets) for packets, octets in pairs
                    if packets > len(lengths) or prefix[packets] != octets]
    assert not inconsistent, inconsistent[:4]
    assert [p for p, _ in pairs] == sorted(p for p, _ in pairs)
    assert len({p for p, _ in pairs if 0 < p < len(lengths)}) >= 10, pairs
    boundaries = set(prefix)
    assert all(value in boundaries for value in alone), alone


def test_counter_wrap(simulator, run_dir):
    """Both counters of a rule preloaded through the testbench backdoor just below 2^36 wrap
    to small values, and the high register follows. At line rate the byte counter needs 139 s
    to wrap, which no simulation reaches."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    packets_base, bytes_base = (1 << 36) - 5, (1 << 36) - 64 * 3 - 10
    for rule in (1, 2):
        bench.preload("packets", rule, packets_base)
        bench.preload("bytes", rule, bytes_base)
        bench.counter_base.update({0x1000 + rule: packets_base, 0x2000 + rule: bytes_base})
    before = bench.read_counters([0x1001, 0x2001])
    assert before == {0x1001: packets_base, 0x2001: bytes_base}
    assert bench.pairs[1] == bytes_base
    generator = Generator(seed=44)
    bench.queue([bench.send(port, frame) for port in (0, 1)
                 for frame in minimum_frames(generator, 12)])
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    assert values[0x1001] == (packets_base + 12) & COUNTER_MASK == 7
    assert values[0x2001] == (bytes_base + 12 * 64) & COUNTER_MASK == 64 * 9 - 10
    assert bench.backdoor[2] == (7, 64 * 9 - 10)


def test_statistics_reset(simulator, run_dir):
    """Bit 9 of the domain reset register clears every counter, the counter high register and
    the paired byte count, and leaves the tables, the generation and the sequence numbers;
    the counts read before it and after it add up to the model's."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    numbers = [r.number for r in rules]
    rng = random.Random(45)
    generator = Generator(seed=45)
    bench.queue([bench.send(port, frame) for port in range(4)
                 for frame in sized_frames(generator, rng, 20)])
    bench.drain()
    before = bench.read_counters(Checker.counter_addresses(numbers))
    backdoor = bench.read_backdoor()
    assert before[0x1001] == 20 and before[0x2001] > 20 * 64
    generation = bench.host.read_register(0x0002)
    hold_cycles = bench.host.read_register(0x000E)

    # rule 2000 preloaded past 2^32, so the high register and the paired byte count hold
    # something to clear
    bench.preload("packets", 2000, 0x3_0000_0011)
    bench.preload("bytes", 2000, 0xA_1234_5678)
    assert bench.read_pair(2000) == (0x3_0000_0011, 0xA_1234_5678)
    assert bench.host.read_register(0x000C) == 0xA
    bench.host.write_register(0x0003, STATISTICS_RESET)
    bench.sim.advance(60 * US)
    assert [bench.host.read_register(a) for a in (0x000C, 0x000F, 0x000C)] == [0, 0, 0]

    # a counter read issued in the sweep waits for its end: rule 2000 is cleared late in it
    bench.preload("packets", 2000, 0x3_0000_0011)
    bench.host.write_register(0x0003, STATISTICS_RESET)
    assert bench.host.read_register(0x1000 + 2000) == 0
    after = bench.read_counters(Checker.counter_addresses(numbers + [2000]))
    assert not any(after.values()), {hex(a): v for a, v in after.items() if v}
    assert not any(p or b for p, b in bench.read_backdoor().values())
    assert bench.host.read_register(0x0002) == generation
    assert bench.host.read_register(0x000E) == hold_cycles
    assert bench.host.read_register(0x0001) & 0x1FF == 0x1FF

    for address, value in before.items():
        bench.counter_base[address] = -value & COUNTER_MASK
    for rule, (packets, octets) in backdoor.items():
        bench.counter_base.setdefault(0x1000 + rule, -packets & COUNTER_MASK)
        bench.counter_base.setdefault(0x2000 + rule, -octets & COUNTER_MASK)
    bench.queue([bench.send(port, frame) for port in range(4)
                 for frame in sized_frames(generator, rng, 20)])
    bench.drain()
    finish(bench, run_dir, numbers, started=started)


def test_statistics_reset_in_traffic(simulator, run_dir):
    """A statistics reset while four ports send one rule frames at line rate: no frame is
    lost, and the rule's counters then hold exactly a final run of the packets, those after
    the sweep, with their byte sum."""
    started = time.monotonic()
    rng = random.Random(46)
    bench = Bench(simulator, run_dir)
    bench.start()
    bench.load(compile_rules(ALL))
    generator = Generator(seed=46)
    lines = [bench.send(port, frame) for port in range(4)
             for frame in sized_frames(generator, rng, 30) + minimum_frames(generator, 150)]
    bench.queue(lines)
    bench.sim.advance(40 * US)
    written = bench.sim.now
    bench.host.write_register(0x0003, STATISTICS_RESET)
    bench.drain()
    values = bench.read_counters(Checker.counter_addresses([7]))
    result = bench.finish()
    checker = Checker(bench, *result)
    check = checker.run(None)
    assert not check.failures, checker.fail_summary()
    lengths = counted(checker, 7)
    times = [packet["time"] for packet, sent, ctx, decision in checker.packets]
    packets = values[0x1007]
    # the write reaches the core within 5 us, and the sweep takes 2,048 core cycles
    after_write = sum(t > written for t in times)
    after_sweep = sum(t > written + 5 * US + 2048 * 20_000 for t in times)
    assert after_sweep <= packets <= after_write, (after_sweep, packets, after_write)
    assert values[0x2007] == bench.pairs[7] == sum(lengths[len(lengths) - packets:])
    assert after_sweep <= values[0x003C] <= after_write + 8
    assert bench.backdoor[7] == (packets, values[0x2007])
    assert len(lengths) == len(lines)
    with open(os.path.join(run_dir, "window.txt"), "w") as file:
        file.write(f"{after_sweep} {packets} {after_write} {time.monotonic() - started:.1f}\n")


def test_core_reset_clears_counters(simulator, run_dir):
    """A core domain reset clears every rule counter pair, the high register and the paired
    byte count; the next epoch counts from zero."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    numbers = [r.number for r in rules]
    generator = Generator(seed=47)
    bench.queue([bench.send(port, frame) for port in range(4)
                 for frame in minimum_frames(generator, 20)])
    bench.drain()
    bench.preload("bytes", 1, 0x5_0000_0000)
    assert bench.read_pair(1) == (20, 0x5_0000_0000)
    bench.core_reset()
    assert [bench.host.read_register(a) for a in (0x000C, 0x000F, 0x000C)] == [0, 0, 0]
    after = bench.read_counters(Checker.counter_addresses(numbers))
    assert not any(after.values()), {hex(a): v for a, v in after.items() if v}
    assert not any(p or b for p, b in bench.read_backdoor().values())
    bench.queue([bench.send(port, frame) for port in range(4)
                 for frame in minimum_frames(generator, 10)])
    bench.drain()
    checker, values = finish(bench, run_dir, numbers, started=started)
    assert values[0x1001] == 10 and values[0x2001] == 640


# the reset is written this many ns after port 0's frame starts on the wire; its last byte
# reaches the core from about 12 cycles before the core reads the frame's last row to 55
# after it, which spans every count the frame makes (receive, dispatch and transmit)
CLEAR_DELAYS = range(150, 1650, 100)
CLEAR_DELAYS_LONG = range(150, 1650, 10)
FRAME_COUNTERS = [0x0020, 0x003C, 0x1001, 0x2001] + \
    [0x0100 + c for c in range(15)] + [0x0120 + c for c in range(15)]


def clear_offsets(run_dir, count):
    """Cycles from the core reading the last row of each frame of port 0 to the last byte of
    each statistics reset at the core's USB port."""
    from harness import read_cycles
    from nphost.framing import RegisterWrite
    cycles = read_cycles(os.path.join(run_dir, "cycles.txt"))
    ends = [cycle for cycle, name, values in cycles if name == "rxend" and values[0] == 0]
    usb = [(cycle, values[0]) for cycle, name, values in cycles if name == "usbi"]
    stream = bytes(value for _, value in usb)
    message = RegisterWrite(0x0003, STATISTICS_RESET).encode()
    lasts, at = [], stream.find(message)
    while at >= 0:
        lasts.append(usb[at + len(message) - 1][0])
        at = stream.find(message, at + 1)
    assert len(ends) >= count and len(lasts) == count, (len(ends), len(lasts))
    return [last - end for last, end in zip(lasts, ends)]


def clear_once(bench, generator, delay):
    """One frame on port 0 and a statistics reset written delay ns after its start: the
    counters that the frame touches and every rule counter in memory that do not read 0."""
    at = bench.sim.now + 5 * US
    bench.queue([bench.send(0, frame, not_before=at) for frame in minimum_frames(generator, 1)])
    bench.sim.run(at + delay * 1000)
    bench.host.write_register(0x0003, STATISTICS_RESET)
    # the reads wait for the end of the sweep
    values = bench.read_counters(FRAME_COUNTERS)
    memory = bench.read_backdoor()
    survived = {f"0x{address:04X}": value for address, value in values.items() if value}
    survived.update({f"rule {rule}": pair for rule, pair in memory.items() if any(pair)})
    return survived


def clear_at_frame_end(simulator, run_dir, delays, every=None):
    """A statistics reset written at cycle offsets around the end of one frame on port 0 with
    the other ports idle: after each sweep every counter that the frame touches reads 0, and so
    does every rule counter in memory. Then four ports of traffic: every counter counts exactly
    those frames, and port counter 0 of the four ports adds up to 0x003C. With every, the
    offsets that the steps skipped are tried again between their neighbours."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=48)
    survivors = []
    delays = list(delays)
    for delay in delays:
        survived = clear_once(bench, generator, delay)
        if survived:
            survivors.append((delay, survived))
    for attempt in range(60 if every else 0):
        offsets = clear_offsets(run_dir, len(delays))
        missing = sorted(set(every) - set(offsets))
        if not missing:
            break
        below = max((d for d, o in zip(delays, offsets) if o < missing[0]), default=delays[0])
        above = min((d for d, o in zip(delays, offsets) if o > missing[0]), default=delays[-1])
        below, above = min(below, above), max(below, above)
        delays.append(below + 1 + 3 * attempt % max(1, above - below - 1))
        survived = clear_once(bench, generator, delays[-1])
        if survived:
            survivors.append((delays[-1], survived))
    offsets = clear_offsets(run_dir, len(delays))
    assert not survivors, [(offsets[delays.index(d)], d, s) for d, s in survivors]
    assert min(offsets) <= -10 and max(offsets) >= 50, offsets
    swept = bench.sim.now

    generator = Generator(seed=49)
    bench.queue([bench.send(port, frame) for port in range(4)
                 for frame in minimum_frames(generator, 20)])
    bench.drain()
    values = bench.read_counters(Checker.counter_addresses([r.number for r in rules]))
    result = bench.finish()
    checker = Checker(bench, *result)
    check = checker.run(None)
    assert not check.failures, checker.fail_summary()

    # the counts of the frames after the last sweep, from the model's decisions
    want = Counter()
    for packet, sent, ctx, decision in checker.packets:
        if packet["time"] < swept:
            continue
        length = len(sent.frame)
        want[0x0100 + 32 * sent.port] += 1
        want[0x0100 + 32 * sent.port + 1] += length
        want[0x003C] += 1
        want[0x1000 + decision.rule] += 1
        want[0x2000 + decision.rule] += length
        assert decision.path == "bypass"
        want[0x0020] += 1
        want[0x0100 + 32 * decision.port + 8] += 1
        want[0x0100 + 32 * decision.port + 9] += length
    assert want[0x003C] == 80
    differ = {f"0x{address:04X}": (value, want[address]) for address, value in values.items()
              if value != want[address]}
    assert not differ, differ
    assert sum(values[0x0100 + 32 * port] for port in range(4)) == values[0x003C]
    memory = {rule: pair for rule, pair in bench.backdoor.items() if any(pair)}
    assert memory == {r.number: (want[0x1000 + r.number], want[0x2000 + r.number])
                      for r in rules}, memory
    with open(os.path.join(run_dir, "offsets.txt"), "w") as file:
        file.write(" ".join(str(offset) for offset in sorted(set(offsets))) + "\n")
    return time.monotonic() - started


def test_statistics_reset_at_frame_end(simulator, run_dir):
    clear_at_frame_end(simulator, run_dir, CLEAR_DELAYS)


if LONG:
    @pytest.mark.long
    def test_statistics_reset_at_frame_end_every_cycle(simulator, run_dir):
        """As above with the reset moved 10 ns at a time, so that every cycle offset from 12
        before the frame's last row to 55 after it is written at least once."""
        clear_at_frame_end(simulator, run_dir, CLEAR_DELAYS_LONG, every=range(-12, 56))
        offsets = open(os.path.join(run_dir, "offsets.txt")).read().split()
        assert set(range(-12, 56)) <= {int(offset) for offset in offsets}, offsets

    @pytest.mark.long
    def test_statistics_reset_at_frame_end_planted(run_dir):
        """A copy of the counter unit that keeps the increments pending in the sweep and adds
        them after it must fail the case."""
        path = os.path.join(ROOT, "rtl", "core", "stats", "stats.sv")
        text = open(path).read()
        good = "if (halt) pending[i] <= '0;"
        assert text.count(good) == 1, good
        overlay = os.path.join(run_dir, "planted_rtl")
        shutil.rmtree(overlay, ignore_errors=True)
        os.makedirs(overlay)
        with open(os.path.join(overlay, "stats.sv"), "w") as planted:
            planted.write(text.replace(good, ""))
        with pytest.raises(AssertionError, match="0x0100"):
            clear_at_frame_end(build(overlay), run_dir, CLEAR_DELAYS)
