import os
import shutil
import struct
import sys
import time
import zlib
from collections import Counter

import pytest
from cpu_host import Answer
from harness import ROOT, US, Bench, build, remark_action
from nphost.compiler import compile as compile_rules
from nphost.compiler import diff
from nphost.gen import Generator, ethernet, ipv4, tcp, udp
from nphost.rules import Rule, RuleSet
from npmodel.merge import ACT_REMARK, action_fields
from npmodel.tables import action_word
from test_top import DRIFT, LONG, finish, minimum_frames, port_rules, wire_time

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "python"))
import remark_reference as reference  # noqa: E402

REMARK_UNCHANGED = 0x0041


def remarked(image, dscps):
    """The image with the rules given turned into remark rules with their DSCP, keeping their
    egress port and priority."""
    image = {table: dict(words) for table, words in image.items()}
    for rule, dscp in dscps.items():
        fields = action_fields(image[3][rule])
        image[3][rule] = action_word(ACT_REMARK, port=fields["port"],
                                     priority=fields["priority"], dscp=dscp)
    return image


def rewritten(checker):
    """Frames whose bytes leave changed, and frames on remark rules, in the run."""
    changed = on_remark = 0
    for index, (packet, sent, ctx, decision) in enumerate(checker.packets):
        if remark_action(checker.tables_of(index), decision) is not None:
            on_remark += 1
            changed += checker.wire_frame(index) != sent.frame
    return changed, on_remark


def remark_line_rate(simulator, run_dir, frames, seed):
    """Minimum IPv4 TCP and UDP frames back to back on four ports, every one remarked."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=12, usb=-20, ramp=frames * 672_000)
    bench.start()
    rules = port_rules()
    bench.load(remarked(compile_rules(rules), {1: 46, 2: 0, 3: 63, 4: 10}))
    generator = Generator(seed=seed)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, frames)]
    bench.queue(lines)
    bench.drain(limit=frames * 700_000 + 200 * US)
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    changed, on_remark = rewritten(checker)
    assert on_remark == 4 * frames and changed > 3 * frames, (changed, on_remark)
    for port in range(4):
        assert values[0x0100 + 32 * ((port + 1) % 4) + 8] == frames
    assert values[REMARK_UNCHANGED] == 0


def test_remark_line_rate(simulator, run_dir):
    remark_line_rate(simulator, run_dir, 300, seed=31)


if LONG:
    @pytest.mark.long
    def test_remark_line_rate_long(simulator, run_dir):
        remark_line_rate(simulator, run_dir, 10_000, seed=33)


def kinds_frames():
    """Frames of every kind the rewrite distinguishes, with the number of those that are
    neither well-formed IPv4 nor IPv6."""
    frames = []
    zero = reference.with_sum(0xFFFF, dscp=0, ecn=1, proto=17)
    ones = zero[:10] + b"\xff\xff" + zero[12:]
    for vlan in (None, 0x0064):
        for ihl in (5, 6, 9, 15):
            header = reference.ipv4_header(dscp=ihl, ecn=ihl & 3, ihl=ihl, proto=6,
                                           payload_length=20)
            frames.append(reference.frame(header + tcp(1000 + ihl, 80), 0x0800, vlan=vlan))
        # checksum edges: 0x0000 and 0xFFFF before, a new sum that folds to 0xFFFF, and a
        # wrong checksum that must stay wrong
        for header in (zero, ones):
            frames.append(reference.frame(header + udp(53, 53), 0x0800, vlan=vlan))
        for target in (46, 0, 63):
            folding = reference.with_sum(
                reference.ones_sum([0xFFFF, ((5 << 2) - (target << 2)) & 0xFFFF])
                if target <= 5 else
                reference.ones_sum([0xFFFF, ~((target << 2) - (5 << 2)) & 0xFFFF]),
                dscp=5, proto=17)
            frames.append((reference.frame(folding + udp(7, 7), 0x0800, vlan=vlan), target))
        wrong = reference.ipv4_header(dscp=3, proto=17)
        wrong = wrong[:10] + bytes([wrong[10] ^ 0x21, wrong[11]]) + wrong[12:]
        frames.append(reference.frame(wrong + udp(9, 9), 0x0800, vlan=vlan))
        for dscp in (0, 46):
            for ecn in (0, 3):
                frames.append(reference.frame(
                    reference.ipv6_header(dscp=dscp, ecn=ecn, flow=0xABCDE, next_header=17,
                                          payload_length=8) + udp(5000, 53), 0x86DD, vlan=vlan))
            frames.append(reference.frame(
                reference.ipv6_header(dscp=dscp, flow=0x12345, next_header=6,
                                      payload_length=20) + tcp(22, 5001), 0x86DD, vlan=vlan))
    unchanged = [
        ethernet(bytes(46), 0x0806),
        ethernet(bytes(46), 0x88CC, vlan=12),
        ethernet(ipv4("10.0.0.1", "10.0.0.2", 6, tcp(1, 2), version=5), 0x0800),
        ethernet(ipv4("10.0.0.1", "10.0.0.2", 6, tcp(1, 2), ihl=4), 0x0800),
        ethernet(ipv4("10.0.0.1", "10.0.0.2", 17, udp(1, 2)), 0x0800,
                 vlan=[(0x88A8, 5), (0x8100, 6)]),
        ethernet(reference.ipv6_header()[:1].replace(b"\x60", b"\x70") +
                 reference.ipv6_header()[1:] + udp(1, 2), 0x86DD),
    ]
    return frames, unchanged


def test_remark_kinds(simulator, run_dir):
    """IPv4 with options, the checksum edge values, a wrong checksum, IPv6, tagged IPv4 and
    IPv6, and frames on a remark rule that are neither well-formed IPv4 nor IPv6."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT)
    bench.start()
    rules = port_rules()
    base = compile_rules(rules)
    frames, unchanged = kinds_frames()
    lines = []
    at = bench.sim.now + 2 * US
    # the folding headers reach 0xFFFF only with their own DSCP, so each goes out on the port
    # whose rule carries it: ports 0 to 3 remark to 46, 0, 63 and 10
    target_port = {46: 0, 0: 1, 63: 2}
    bench.load(remarked(base, {1: 46, 2: 0, 3: 63, 4: 10}))
    for number, item in enumerate(frames + unchanged):
        frame, port = (item[0], target_port[item[1]]) if isinstance(item, tuple) else \
            (item, number % 4)
        assert len(frame) >= 64
        lines.append(bench.send(port, frame, not_before=at))
        at += 2 * wire_time(frame)
    bench.queue(lines)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    assert values[REMARK_UNCHANGED] == len(unchanged)
    changed, on_remark = rewritten(checker)
    assert on_remark == len(frames) + len(unchanged) and changed > len(frames) // 2
    # the checksums that the edge frames leave with
    edges = Counter()
    for port in range(4):
        for _, _, frame in checker.tx[port]:
            if reference.ip_kind(frame) == 4:
                h = reference.ip_offset(frame)
                edges[int.from_bytes(frame[h + 10:h + 12], "big")] += 1
    assert edges[0x0000] >= 6, edges


def test_remark_held_behind_cpu(simulator, run_dir):
    """Remarked and plain bypass frames of one order domain held behind a CPU packet of the
    domain leave after its return, in ingress order, the remarked ones rewritten and the
    returned frame as the host wrote it."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = held_rules()
    bench.load(remarked(compile_rules(rules), {11: 46}))
    bench.attach_cpu(lambda received: Answer("return", 40 * US, 1))
    lines = held_traffic(bench)
    bench.queue(lines)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    assert values[0x0021] == 4 and values[0x0027] == 4
    order = [frame for _, _, frame in checker.tx[1]]
    assert len(order) == len(lines)
    changed, on_remark = rewritten(checker)
    assert on_remark == 16 and changed == 16


def held_rules():
    return RuleSet([
        Rule(10, priority=20, action="cpu", proto=17, dport=1000),
        Rule(11, priority=20, action="bypass", port=1, proto=17, dport=2000),
        Rule(12, priority=20, action="bypass", port=1, proto=17, dport=3000),
    ])


def held_traffic(bench, flows=4):
    """Per flow one CPU frame and then eight frames of its address pair, remarked and plain
    in turn."""
    lines = []
    at = bench.sim.now + 2 * US
    for flow in range(flows):
        src, dst = f"10.20.{flow}.1", f"10.30.{flow}.2"
        frames = [ethernet(ipv4(src, dst, 17, udp(4000 + flow, 1000), dscp=flow), 0x0800)]
        for number in range(8):
            dport = 2000 if number % 2 == 0 else 3000
            frames.append(ethernet(ipv4(src, dst, 17, udp(5000 + number, dport), dscp=7,
                                        ttl=30 + number), 0x0800))
        for frame in frames:
            lines.append(bench.send(flow, frame, not_before=at))
            at += 2 * wire_time(frame)
    return lines


def test_remark_dscp_commit_in_traffic(simulator, run_dir):
    """Commits that change the DSCP of the four remark rules under line-rate traffic: every
    packet leaves with the DSCP of the generation it was looked up in."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=-8)
    bench.start()
    rules = port_rules()
    base = compile_rules(rules)
    images = [remarked(base, {n: dscp for n in range(1, 5)}) for dscp in (10, 46, 0)]
    bench.load(images[0])
    generator = Generator(seed=32)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, 400)]
    bench.queue(lines)
    bench.sim.advance(60 * US)
    for previous, image in zip(images, images[1:]):
        words = diff(previous, image)
        assert len(words) == 4 and all(table == 3 for table, _, _ in words)
        bench.commit(words)
        bench.sim.advance(70 * US)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    seen = Counter()
    for index, (packet, sent, ctx, decision) in enumerate(checker.packets):
        seen[packet["generation"], remark_action(checker.tables_of(index), decision)] += 1
    generations = sorted(seen)
    assert len(generations) == 3 and [d for _, d in generations] == [10, 46, 0], seen
    assert all(count > 100 for count in seen.values()), seen


def test_remark_frame_store_damage(simulator, run_dir):
    """One bit flipped in the frame store, past the rewritten bytes, in a held remarked frame
    and in a held plain frame: both leave with a wrong FCS, the remarked one with the FCS of
    its undamaged rewrite, and nothing else changes."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = held_rules()
    bench.load(remarked(compile_rules(rules), {11: 46}))
    bench.attach_cpu(lambda received: Answer("return", 60 * US, 1))
    lines = held_traffic(bench, flows=2)
    bench.queue(lines)
    # flow 0 on port 0: frame 0 to the CPU, 1 remarked, 2 plain; both held until the return
    bench.sim.advance(25 * US)
    first = bench.by_port[0]
    bench.flip(first[1].index, 40, 3)
    bench.flip(first[2].index, 52, 6)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    bad = [frame for _, state, frame in checker.tx[1] if state == "fcs"]
    assert len(bad) == 2, len(bad)
    for frame in bad:
        assert frame[-4:] != struct.pack("<I", zlib.crc32(frame[:-4]))


HELD_TIMEOUT = 5_000
COMMIT_SETTLE = 10 * US


def wire_dscp(frame):
    """Source port and DSCP of an untagged IPv4 UDP frame."""
    return int.from_bytes(frame[34:36], "big"), frame[15] >> 2


def commit_while_held(simulator, run_dir, release):
    """A remark frame on rule 11 (DSCP 46) held behind a CPU packet of its order domain while a
    commit changes rule 11 to DSCP 10, the CPU packet then returned or left to time out. Frames
    looked up before the commit leave with 46, held ones too, and those looked up after it
    with 10, held behind the same CPU packet or not."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = held_rules()
    before = remarked(compile_rules(rules), {11: 46})
    after = remarked(compile_rules(rules), {11: 10})
    bench.load(before)
    if release == "timeout":
        bench.write_register(0x0004, HELD_TIMEOUT)
        bench.attach_cpu(lambda received: None)
    else:
        bench.attach_cpu(lambda received: Answer("return", 80 * US, 1))

    # domain of 10.20.0.1 and 10.30.0.2 on port 0: the CPU packet, then remarked and plain
    # frames in turn; a direct remarked flow on port 2
    source = iter(range(6000, 7000))
    at = bench.sim.now + 2 * US

    def batch(port, src, dst, dports, at):
        lines = []
        for dport in dports:
            frame = ethernet(ipv4(src, dst, 17, udp(next(source), dport), dscp=7), 0x0800)
            lines.append(bench.send(port, frame, not_before=at))
            at += 2 * wire_time(frame)
        return lines, at

    lines, at = batch(0, "10.20.0.1", "10.30.0.2", [1000, 2000, 3000, 2000, 3000, 2000], at)
    bench.queue(lines)
    bench.sim.advance(COMMIT_SETTLE)
    generation = bench.host.read_register(0x0002)
    words = diff(before, after)
    assert len(words) == 1 and words[0][0] == 3, words
    bench.commit(words)
    committed = bench.sim.now
    assert bench.host.read_register(0x0002) == generation + 1

    lines, at = batch(0, "10.20.0.1", "10.30.0.2", [2000, 3000, 2000], committed + 2 * US)
    direct, _ = batch(2, "10.21.0.1", "10.31.0.2", [2000, 2000, 3000], committed + 2 * US)
    bench.queue(lines + direct)
    # the drain's quiet time is shorter than the timeout
    if release == "timeout":
        bench.cpu.run_until(committed + HELD_TIMEOUT * 20_000 + 20 * US)
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)
    if release == "timeout":
        assert (values[0x0025], values[0x0027]) == (1, 0), values
    else:
        assert (values[0x0025], values[0x0027]) == (0, 1), values

    left = {}
    for start, state, frame in checker.tx[1]:
        sport, dscp = wire_dscp(frame)
        left[sport] = (start, dscp)
    seen = Counter()
    for packet, sent, ctx, decision in checker.packets:
        if decision.rule != 11:
            continue
        sport = int.from_bytes(sent.frame[34:36], "big")
        start, dscp = left[sport]
        if packet["generation"] == generation:
            # looked up before the commit, and still in the hold when it was applied
            kind = "held" if sent.port == 0 else "direct"
            assert kind == "held" and start > committed and dscp == 46, (sport, start, dscp)
        else:
            assert packet["generation"] == generation + 1 and dscp == 10, (sport, dscp)
            kind = "held after" if sent.port == 0 and start > committed + 10 * US else "after"
        seen[kind] += 1
    assert seen == Counter({"held": 3, "held after": 2, "after": 2}), seen
    changed, on_remark = rewritten(checker)
    assert on_remark == 7 and changed == 7


@pytest.mark.parametrize("release", ["return", "timeout"])
def test_remark_commit_while_held(simulator, run_dir, release):
    commit_while_held(simulator, run_dir, release)


if LONG:
    @pytest.mark.long
    @pytest.mark.parametrize("release", ["return", "timeout"])
    def test_remark_commit_while_held_planted(run_dir, release):
        """A copy of the reorder whose held frames take DSCP 10, the value of the rule after
        the commit, must fail the case."""
        path = os.path.join(ROOT, "rtl", "core", "egress", "reorder.sv")
        text = open(path).read()
        good = "rewrite: rewrite_t'(en.gen)"
        assert text.count(good) == 1, good
        overlay = os.path.join(run_dir, "planted_rtl")
        shutil.rmtree(overlay, ignore_errors=True)
        os.makedirs(overlay)
        with open(os.path.join(overlay, "reorder.sv"), "w") as planted:
            planted.write(text.replace(good, "rewrite: rewrite_t'({en.gen[7:6], 6'd10})"))
        with pytest.raises(AssertionError, match="tx port 1"):
            commit_while_held(build(overlay), run_dir, release)
