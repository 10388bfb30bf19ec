import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, __file__.rsplit('/', 1)[0])

import zlib

from npmodel import crc, ecc, remark, tables as tb
from npmodel.engines import Result
from npmodel.packet import ABSENT, PF_FRAG, PF_IPV4, PF_IPV6, PF_L4, PF_MALFORMED, PF_TCP, PF_VLAN, parse
from npmodel.slice import COUNTER_MASK, Slice, unpack_tag
from npmodel.order import Arrival, CycleReorder, Message, to_host_rows
from npmodel.tables import ACTION, DEST, FLOW, TREE

rng = random.Random(7)


# ecc against the definition

def reference_encode(data: int) -> int:
    positions = [p for p in range(1, 72) if p & (p - 1)]
    vector = {p: data >> j & 1 for j, p in enumerate(positions)}
    word = data
    for i in range(7):
        bit = 0
        for p, value in vector.items():
            if p >> i & 1:
                bit ^= value
        word |= bit << (64 + i)
    word |= (bin(word).count('1') & 1) << 71
    return word


def check_ecc(words: int = 300) -> None:
    samples = [0, (1 << 64) - 1, 1, 1 << 63] + [rng.getrandbits(64) for _ in range(words)]
    for data in samples:
        word = ecc.encode(data)
        assert word == reference_encode(data), f'encode {data:#x}'
        assert ecc.decode(word) == (data, 'clean')
    for data in samples[:60]:
        word = ecc.encode(data)
        for bit in range(72):
            assert ecc.decode(word ^ 1 << bit) == (data, 'single'), f'single {data:#x} bit {bit}'
            assert ecc.correct(word ^ 1 << bit) == (word, 'single')
        for _ in range(100):
            first, second = rng.sample(range(72), 2)
            assert ecc.decode(word ^ 1 << first ^ 1 << second)[1] == 'double', f'double {first} {second}'
    assert ecc.decode(0x7F << 64)[1] == 'double'
    assert ecc.encode(0) == 0


# crc against a bytewise table

def table_crc(data: bytes, poly: int) -> int:
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = (value << 1 ^ poly if value & 0x80000000 else value << 1) & 0xFFFFFFFF
        table.append(value)
    value = 0
    for byte in data:
        value = (value << 8 & 0xFFFFFFFF) ^ table[(value >> 24) ^ byte]
    return value


def check_crc(count: int = 300) -> None:
    assert crc.h0(int.from_bytes(b'123456789', 'big'), 72) == 0x89A1897F
    for _ in range(count):
        data = rng.randbytes(rng.randint(1, 40))
        value = int.from_bytes(data, 'big')
        assert crc.h0(value, 8 * len(data)) == table_crc(data, crc.H0_POLY)
        assert crc.h1(value, 8 * len(data)) == table_crc(data, crc.H1_POLY)
        nbits = rng.randint(1, 300)
        value = rng.getrandbits(nbits)
        for poly in (crc.H0_POLY, crc.H1_POLY):
            assert crc.crc32(value, nbits, poly) == crc.crc32_bits(value, nbits, poly)


# frames

def mac(dst=0x020000000002, src=0x020000000001) -> bytes:
    return dst.to_bytes(6, 'big') + src.to_bytes(6, 'big')


def ipv4(src, dst, proto=6, sport=1234, dport=80, vlan=None, fragment=0, ihl=5, tos=0, flags=0x12, pad=64):
    header = bytes([0x40 | ihl, tos]) + (4 * ihl + 20).to_bytes(2, 'big') + b'\0\0'
    header += fragment.to_bytes(2, 'big') + bytes([64, proto]) + b'\0\0'
    header += src.to_bytes(4, 'big') + dst.to_bytes(4, 'big') + bytes(4 * max(0, ihl - 5))
    l4 = sport.to_bytes(2, 'big') + dport.to_bytes(2, 'big') + bytes(9) + bytes([flags]) + bytes(6)
    tag = b'' if vlan is None else b'\x81\x00' + vlan.to_bytes(2, 'big')
    frame = mac() + tag + b'\x08\x00' + header + l4
    frame += bytes(max(0, pad - 4 - len(frame)))
    return frame + b'\xAA\xBB\xCC\xDD'


def ipv6(src, dst, next_header=17, sport=53, dport=5353, traffic_class=0xB8):
    header = bytes([0x60 | traffic_class >> 4, (traffic_class & 0xF) << 4, 0, 0, 0, 8, next_header, 64])
    header += src.to_bytes(16, 'big') + dst.to_bytes(16, 'big')
    frame = mac() + b'\x86\xdd' + header + sport.to_bytes(2, 'big') + dport.to_bytes(2, 'big') + bytes(4)
    return frame + bytes(max(0, 60 - len(frame))) + bytes(4)


def check_parse() -> None:
    ctx = parse(ipv4(0x0A000001, 0x0A000002, vlan=0x2064, tos=0xB8), 2)
    assert ctx.slots[:8] == [2, 0x064, 0x0800, 6, 0x2E, 1234, 80, 0x12], ctx.slots
    assert ctx.slots[8:] == [0x0A000001, 0, 0, 0, 0x0A000002, 0, 0, 0]
    assert ctx.flags == 1 << PF_VLAN | 1 << PF_IPV4 | 1 << PF_L4 | 1 << PF_TCP
    assert ctx.length == 64

    ctx = parse(ipv4(1, 2, proto=17, fragment=0x0010), 0)
    assert ctx.flags == 1 << PF_IPV4 | 1 << PF_FRAG
    assert ctx.slots[5:8] == [ABSENT] * 3
    first = parse(ipv4(1, 2, proto=17, fragment=0x2000), 0)
    assert first.flags == 1 << PF_IPV4 | 1 << PF_FRAG | 1 << PF_L4
    assert first.domain == ctx.domain

    ctx = parse(ipv4(1, 2, ihl=4), 1)
    assert ctx.flags == 1 << PF_MALFORMED
    assert ctx.slots[3:8] == [ABSENT] * 5 and ctx.slots[8:] == [0] * 8

    ctx = parse(ipv6(1 << 127 | 5, 7), 3)
    assert ctx.flags == 1 << PF_IPV6 | 1 << PF_L4
    assert ctx.slots[3:8] == [17, 0x2E, 53, 5353, ABSENT]
    assert ctx.slots[8:12] == [0x80000000, 0, 0, 5] and ctx.slots[12:] == [0, 0, 0, 7]

    arp = mac() + b'\x08\x06' + bytes(46) + bytes(4)
    ctx = parse(arp, 1)
    assert ctx.flags == 0 and ctx.slots[2] == 0x0806 and ctx.slots[3] == ABSENT
    assert ctx.domain == crc.h0(0x00 << 256 | 0x020000000002 << 208 | 0x020000000001 << 160 | 0x0806 << 144, 264) & 0xFFF


# a small rule set

def build(slice_: Slice) -> None:
    """Tree on dport >= 443 (a) and proto >= 17 (b): tcp below 443 rule 1 bypass to port 1, tcp from 443
    rule 2 drop, udp below 443 rule 3 cpu, udp from 443 no match."""
    writes = []
    header = tb.node_words(child_base=1, slot_a=6, slot_b=3)
    root = tb.node_words(threshold_a=443, threshold_b=17, child_base=2)
    writes += [(TREE, 0, header[0]), (TREE, 1, header[1]), (TREE, 8, root[0]), (TREE, 9, root[1])]
    for outcome in range(4):
        leaf = tb.node_words(leaf=True, match=outcome != 3, rule=1 + outcome)
        writes += [(TREE, 2 * (8 + outcome), leaf[0]), (TREE, 2 * (8 + outcome) + 1, leaf[1])]
    key = 0x0A000001 << 72 | 0x0A000002 << 40 | 1234 << 24 | 80 << 8 | 6
    row = tb.flow_rows(key)[1]
    flow = tb.flow_words(0x0A000001, 0x0A000002, 1234, 80, 6, rule=10)
    writes += [(FLOW, 2 * row, flow[0]), (FLOW, 2 * row + 1, flow[1])]
    writes += [(DEST, tb.dest_rows(0x0A000002)[0], tb.dest_word(0x0A000002, rule=20))]
    actions = {1: (0, 1, 5), 2: (2, 0, 5), 3: (1, 0, 5), 10: (0, 2, 5), 20: (0, 3, 9)}
    for rule, (action, port, priority) in actions.items():
        writes.append((ACTION, rule, tb.action_word(action, port, priority)))
    slice_.begin(1)
    for table, address, data in writes:
        slice_.write(table, address, data)
    assert slice_.commit(1, len(writes)) == (0, 1)


def check_lookup() -> None:
    model = Slice()
    build(model)
    frame = ipv4(0x0A000001, 0x0A000002)
    ctx, decision, infos = model.classify(frame, 0, 0)
    assert decision.engines == (Result(True, False, 1), Result(True, False, 10), Result(True, False, 20))
    assert (decision.path, decision.port, decision.rule) == ('bypass', 3, 20)
    assert infos['tree'].rows == [0, 4, 8]

    # equal priorities: flow over tree
    model.begin(2)
    model.write(ACTION, 20, tb.action_word(0, 3, 5))
    assert model.commit(2, 1) == (0, 2)
    assert model.classify(frame, 0, 1)[1].rule == 10

    # other flow: tree rule 2 drops
    decision = model.classify(ipv4(0x0A000009, 0x0A000003, dport=443), 0, 0)[1]
    assert (decision.path, decision.rule, decision.engines[1].valid) == ('drop', 2, False)

    # invalid action word of a losing result is an error
    model.begin(3)
    model.write(ACTION, 1, 0)
    model.commit(3, 1)
    decision = model.classify(frame, 0, 0)[1]
    assert decision.path == 'cpu' and decision.error

    # leaf without match and an ipv6 packet: no match
    decision = model.classify(ipv6(1, 2, next_header=17, dport=443), 0, 0)[1]
    assert decision.engines[0] == Result(False, False, 0) and decision.no_match and decision.rule == 0


def check_ecc_injection() -> None:
    model = Slice()
    build(model)
    model.write_register(0x0009, 1 << 5)
    model.write_register(0x0008, 0b111)
    root = tb.node_words(threshold_a=443, threshold_b=17, child_base=2)
    model.begin(5)
    model.write(TREE, 9, root[1])
    model.write(TREE, 8, root[0])
    model.commit(5, 2)
    assert model.read_register(0x0008) == 0 and model.tree_lone == 0
    assert ecc.decode(model.tables.read_word(TREE, 9))[1] == 'single'
    assert ecc.decode(model.tables.read_word(TREE, 8))[1] == 'clean'
    first = model.ingress(ipv4(0x0A000001, 0x0A000002), 0, 0)
    second = model.ingress(ipv4(0x0A000001, 0x0A000002), 0, 100)
    third = model.ingress(ipv4(0x0A000001, 0x0A000002), 0, 200)
    assert [p.decision.engines[0].rule for p in (first, second, third)] == [1, 1, 1]
    # both walkers read one image, so the first walk corrects the row for every later one
    assert model.counter('ecc_single_walker0') == 1 and model.counter('ecc_single_walker1') == 0
    assert model.counter('writebacks_applied') == 1
    assert ecc.decode(model.tables.read_word(TREE, 9))[1] == 'clean'
    assert model.readback(TREE, 9) == (model.tables.read_word(TREE, 9), 0)

    # a tree word without its partner is dropped
    model.begin(9)
    model.write(TREE, 9, 0)
    assert model.commit(9, 1)[0] == 0 and model.tree_lone == 1
    assert ecc.decode(model.tables.read_word(TREE, 9))[1] == 'clean'

    # double error in the root: error flag, CPU path
    model.write_register(0x0009, 3)
    model.write_register(0x0008, 0b111)
    model.begin(6)
    model.write(TREE, 8, root[0])
    model.write(TREE, 9, root[1])
    model.commit(6, 2)
    packet = model.ingress(ipv4(0x0A000001, 0x0A000002), 0, 300)
    assert packet.decision.error and packet.path == 'cpu' and model.counter('ecc_double_walkers') == 1
    packet = model.ingress(ipv4(0x0A000001, 0x0A000002), 0, 400)
    assert packet.decision.error and model.counter('ecc_double_walkers') == 2
    assert model.counter('engine_errors') == 2 and model.rule_counters[20] == 3


def check_transactions() -> None:
    model = Slice()
    assert model.commit(1, 0) == (4, 0)
    model.begin(7)
    model.write(ACTION, 1, 1)
    assert model.commit(8, 1) == (1, 0)
    model.begin(7)
    model.write(ACTION, 1, 1)
    assert model.commit(7, 2) == (2, 0)
    model.begin(9)
    for address in range(257):
        model.write(ACTION, address % 2048, 1)
    assert model.commit(9, 257) == (3, 0)
    model.begin(10)
    model.begin(11)
    model.write(ACTION, 5, 1)
    assert model.commit(11, 1) == (0, 1)
    assert model.counter('transactions_aborted') == 1 and model.counter('commits_refused') == 4
    assert ecc.decode(model.tables.action[5]) == (1, 'clean')


def check_order() -> None:
    model = Slice(cycles_per_byte=None)
    build(model)
    model.begin(2)
    model.write(ACTION, 20, 0)
    model.commit(2, 1)
    cpu_frame = ipv4(0x0A000005, 0x0A000006, proto=17)
    bypass_frame = ipv4(0x0A000005, 0x0A000006, dport=80)
    a = model.ingress(cpu_frame, 0, 0)
    b = model.ingress(bypass_frame, 0, 10)
    c = model.ingress(bypass_frame, 0, 20)
    assert (a.path, b.path, c.path) == ('cpu', 'bypass', 'bypass') and a.domain == b.domain
    assert model.egress[1] == [] and model.order.held(a.domain) == 2
    assert model.host_return(a.tag, 1, a.frame, 100) == 'matched'
    assert [(r.kind, r.seq) for r in model.egress[1]] == [('returned', 0), ('held', 1), ('held', 2)]

    # timeout: the next cpu packet is skipped, its followers leave, the return is late
    model.write_register(0x0004, 1000)
    d = model.ingress(cpu_frame, 0, 200)
    e = model.ingress(bypass_frame, 0, 300)
    model.advance(1200)
    assert [r.seq for r in model.egress[1]][-1] == 2
    model.advance(1201)
    assert [r.seq for r in model.egress[1]][-1] == e.seq and model.counter('timeouts') == 1
    assert model.host_return(d.tag, 2, d.frame, 1500) == 'late'
    assert model.egress[2][-1].kind == 'late' and model.counter('late_returns') == 1
    assert unpack_tag(d.tag)['seq'] == 3

    # hold overflow: 64 cells per domain
    model.write_register(0x0005, 4)
    f = model.ingress(cpu_frame, 0, 2000)
    held = [model.ingress(bypass_frame, 0, 2001 + i) for i in range(6)]
    assert [p.path for p in held] == ['bypass'] * 4 + ['drop'] * 2
    assert model.counter('hold_overflow_drops') == 2
    g = model.ingress(bypass_frame, 0, 2100)
    assert g.path == 'drop'
    assert model.host_discard(f.tag, 2200) == 'matched'
    seqs = [r.seq for r in model.egress[1]]
    assert seqs[-4:] == [p.seq for p in held[:4]]
    assert model.order.held() == 0 and model.order.return_cells == 0
    total = sum(model.counter(name) for name in
                ('bypass', 'cpu', 'rule_drops', 'cpu_queue_drops', 'hold_overflow_drops'))
    assert total == model.counter('packets_read') == len(model.packets)


def order_model(**options) -> tuple[Slice, bytes, bytes]:
    model = Slice(**options)
    build(model)
    model.begin(2)
    model.write(ACTION, 20, 0)
    model.commit(2, 1)
    return model, ipv4(0x0A000005, 0x0A000006, proto=17), ipv4(0x0A000005, 0x0A000006, dport=80)


def check_timeout_per_packet() -> None:
    model, cpu_frame, bypass_frame = order_model(cycles_per_byte=None)
    model.write_register(0x0004, 1000)
    c1 = model.ingress(cpu_frame, 0, 0)
    b2 = model.ingress(bypass_frame, 0, 10)
    c3 = model.ingress(cpu_frame, 0, 500)
    b4 = model.ingress(bypass_frame, 0, 510)
    assert model.host_return(c1.tag, 1, c1.frame, 900) == 'matched'
    assert [r.seq for r in model.egress[1]] == [c1.seq, b2.seq]
    model.advance(1500)
    assert model.counter('timeouts') == 0 and len(model.egress[1]) == 2
    model.advance(1501)
    assert [r.seq for r in model.egress[1]] == [c1.seq, b2.seq, b4.seq] and model.counter('timeouts') == 1
    assert [r['kind'] for r in model.trace].count(1) == 1
    assert model.host_return(c3.tag, 1, c3.frame, 1600) == 'late'
    assert model.egress[1][-1].kind == 'late' and model.counter('late_returns') == 1
    assert model.order.return_cells == 0 and model.order.held() == 0


def check_egress_caps() -> None:
    model, cpu_frame, _ = order_model()
    big = ipv4(0x0A000007, 0x0A000008, dport=80, pad=1518)
    direct = [model.ingress(big, 0, 0) for _ in range(4)]
    assert [p.path for p in direct] == ['bypass'] * 3 + ['drop'] and model.port_counter(1, 'egress_full') == 1

    # held frames released together are charged to the hold budget, not the egress cap
    start = 100_000
    c = model.ingress(ipv4(0x0A000007, 0x0A000008, proto=17), 0, start)
    held = [model.ingress(big, 0, start + 1 + i) for i in range(5)]
    assert [p.path for p in held] == ['bypass'] * 5 and model.order.held() == 120
    model.host_discard(c.tag, start + 50)
    model.advance(start + 60_000)
    assert model.port_counter(1, 'egress_full') == 1 and len(model.egress[1]) == 8
    times = [r.time for r in model.egress[1][3:]]
    assert all(later - earlier >= 1538 * Fraction(2, 5) for earlier, later in zip(times, times[1:]))
    assert model.order.held() == 0 and model.port_counter(1, 'tx_frames') == 8

    model.set_link(1, False)
    lost = model.ingress(big, 0, start + 70_000)
    assert lost.path == 'drop' and model.port_counter(1, 'egress_link_down') == 1


def check_cpu_queue() -> None:
    model, cpu_frame, _ = order_model(auto_fetch=False)
    small = [model.ingress(cpu_frame, 0, i) for i in range(6)]
    rows = to_host_rows(len(cpu_frame))
    assert model.order.to_host_rows == 6 * rows and len(model.host_fetch()) == 6
    assert model.order.to_host_rows == 0
    big = ipv4(0x0A000005, 0x0A000006, proto=17, pad=1500)
    large = [model.ingress(big, 0, 10 + i) for i in range(12)]
    assert [p.path for p in large] == ['cpu'] * 10 + ['drop'] * 2
    assert model.counter('cpu_queue_drops') == 2 and model.order.return_cells == 6 + 240
    for packet in small + large[:10]:
        model.host_discard(packet.tag, 100)
    assert model.order.return_cells == 0 and model.counter('discards_matched') == 16


def check_random_order(count: int = 3000) -> None:
    model, _, _ = order_model()
    model.write_register(0x0004, 2000)
    model.write_register(0x0005, 16)
    model.write_register(0x0006, 40)
    pending = []
    time = 0
    for _ in range(count):
        time += rng.randint(1, 60)
        host = rng.randint(1, 3)
        frame = ipv4(0x0A000010 + host, 0x0A000020, proto=rng.choice([6, 6, 6, 6, 17]),
                     dport=rng.choice([80, 80, 443]), pad=rng.choice([64, 64, 200]))
        packet = model.ingress(frame, rng.randint(0, 3), time)
        if packet.path == 'cpu':
            pending.append((time + rng.choice([100, 500, 1500, 2500]), rng.random() < 0.8, packet))
        pending.sort(key=lambda item: item[0])
        while pending and pending[0][0] <= time:
            due, keep, cpu = pending.pop(0)
            if keep:
                model.host_return(cpu.tag, rng.randint(0, 3), cpu.frame, due)
            else:
                model.host_discard(cpu.tag, due)
    for due, keep, cpu in pending:
        model.host_return(cpu.tag, 0, cpu.frame, due)
    model.advance(time + 10 ** 6)

    last = {}
    records = sorted((record for port in range(4) for record in model.egress[port]), key=lambda r: r.number)
    for record in records:
        if record.kind != 'late':
            assert record.seq > last.get(record.domain, -1), f'order {record.domain} {record.seq}'
            last[record.domain] = record.seq
        if record.kind == 'held':
            assert record.released - record.packet.time <= 2000, f'held {record.packet.index}'
    assert model.order.held() == 0 and model.order.return_cells == 0
    assert len(model.order.free_slots) == 1024
    total = sum(model.counter(name) for name in
                ('bypass', 'cpu', 'rule_drops', 'cpu_queue_drops', 'hold_overflow_drops'))
    assert total == model.counter('packets_read') == count
    sent = sum(model.port_counter(port, 'tx_frames') for port in range(4))
    queued = sum(len(model.egress[port]) for port in range(4))
    assert sent == queued
    answers = sum(model.counter(name) for name in ('returns_matched', 'discards_matched', 'late_returns'))
    assert answers == model.counter('cpu')
    assert model.counter('timeouts') > 0 and model.counter('hold_overflow_drops') > 0


# remark rewrite by hand

def with_fcs(data: bytes) -> bytes:
    return data + zlib.crc32(data).to_bytes(4, 'little')


def header_sum(header: bytes) -> int:
    return remark.ones_sum(*(header[i] << 8 | header[i + 1] for i in range(0, len(header), 2)))


def good_ipv4(**options) -> bytes:
    frame = bytearray(ipv4(0x0A000001, 0x0A000002, **options)[:-4])
    h = 18 if options.get('vlan') is not None else 14
    length = 4 * (frame[h] & 0xF)
    frame[h + 10:h + 12] = (~header_sum(bytes(frame[h:h + length])) & 0xFFFF).to_bytes(2, 'big')
    return with_fcs(bytes(frame))


def check_remark_rewrite() -> None:
    # the one's-complement update, worked example with a zero result
    assert remark.checksum_update(0xDD2F, 0x5555, 0x3285) == 0x0000
    assert remark.checksum_update(0xFFFF, 0x4500, 0x4500) == 0x0000
    assert remark.checksum_update(0x0000, 0x4500, 0x4500) == 0x0000
    assert remark.checksum_update(0x1234, 0x4500, 0x4500) == 0x1234

    # ipv4, untagged and tagged with options: equal to a full recomputation, ECN kept
    for options in ({'tos': 0x29}, {'vlan': 0x0123, 'ihl': 6, 'tos': 0xFE}):
        frame = good_ipv4(**options)
        flags = parse(frame, 0).flags
        h = remark.ip_offset(flags)
        wire = remark.remark_frame(frame, 0x2E, flags)
        assert h == (18 if 'vlan' in options else 14)
        assert wire[h + 1] == 0x2E << 2 | options['tos'] & 3
        assert header_sum(wire[h:h + 4 * (wire[h] & 0xF)]) == 0xFFFF
        assert wire[:h + 1] == frame[:h + 1] and wire[h + 12:-4] == frame[h + 12:-4]
        assert wire[-4:] == zlib.crc32(wire[:-4]).to_bytes(4, 'little')

    # checksum 0xFFFF is rewritten to 0x0000 even with the DSCP unchanged
    frame = bytearray(ipv4(1, 2, tos=0x10)[:-4])
    frame[24:26] = b'\xff\xff'
    wire = remark.remark_frame(with_fcs(bytes(frame)), 0x04, parse(with_fcs(bytes(frame)), 0).flags)
    assert wire[15] == 0x10 and wire[24:26] == b'\x00\x00'

    # ipv6 tagged: version and flow label kept
    frame = bytearray(ipv6(1, 2, traffic_class=0xB9)[:-4])
    frame[15:17] = b'\x95\xa0'
    frame = bytes(frame[:12]) + b'\x81\x00\x00\x07' + bytes(frame[12:])
    frame = with_fcs(frame)
    flags = parse(frame, 0).flags
    wire = remark.remark_frame(frame, 0x15, flags)
    assert flags >> PF_IPV6 & 1 and flags >> PF_VLAN & 1
    assert frame[18:21].hex() == '6b95a0' and wire[18:21].hex() == '6555a0'
    assert wire[-4:] == zlib.crc32(wire[:-4]).to_bytes(4, 'little')

    # non-IP and malformed IPv4 leave unchanged
    arp = with_fcs(mac() + b'\x08\x06' + bytes(46))
    bad = ipv4(1, 2, ihl=4)
    for frame in (arp, bad):
        assert remark.rewrite_kind(parse(frame, 0).flags) is None
        assert remark.remark_frame(frame, 0x3F) == frame

    # a stored frame damaged after the receive check keeps its FCS error
    frame = good_ipv4(tos=0x00)
    flags = parse(frame, 0).flags
    for offset, bit in ((15, 0), (24, 7), (40, 3), (len(frame) - 1, 5)):
        stored = remark.damage(frame, offset, bit)
        wire = remark.remark_frame(frame, 0x2E, flags, flip=(offset, bit))
        syndrome = bytes(a ^ b for a, b in zip(wire[-4:], zlib.crc32(wire[:-4]).to_bytes(4, 'little')))
        plain = bytes(a ^ b for a, b in zip(stored[-4:], zlib.crc32(stored[:-4]).to_bytes(4, 'little')))
        assert syndrome == plain != bytes(4)

    # a stored FCS that was wrong stays wrong by the same amount
    frame = ipv4(1, 2)
    wire = remark.remark_frame(frame, 0x2E)
    assert (int.from_bytes(wire[-4:], 'little') ^ zlib.crc32(wire[:-4])
            == int.from_bytes(frame[-4:], 'little') ^ zlib.crc32(frame[:-4]))

    # returned frames leave as written
    assert remark.egress_frame(frame, None, returned=True) == frame


def remark_model() -> Slice:
    """Tree root leaf: every packet on rule 7, remark to DSCP 46 on port 1; destination
    10.0.0.9 on rule 20, bypass to port 2 at a higher priority."""
    model = Slice(cycles_per_byte=None)
    header = tb.node_words(child_base=1)
    root = tb.node_words(leaf=True, match=True, rule=7)
    writes = [(TREE, 0, header[0]), (TREE, 1, header[1]), (TREE, 8, root[0]), (TREE, 9, root[1]),
              (DEST, tb.dest_rows(0x0A000009)[0], tb.dest_word(0x0A000009, rule=20)),
              (ACTION, 7, tb.action_word(3, 1, 1, dscp=46)), (ACTION, 20, tb.action_word(0, 2, 9))]
    model.begin(1)
    for write in writes:
        model.write(*write)
    assert model.commit(1, len(writes)) == (0, 1)
    return model


def check_remark_slice() -> None:
    model = remark_model()
    frame = good_ipv4()
    arp = with_fcs(mac() + b'\x08\x06' + bytes(60))
    other = ipv4(0x0A000001, 0x0A000009)
    a = model.ingress(frame, 0, 0)
    b = model.ingress(arp, 0, 10)
    c = model.ingress(other, 3, 20)
    assert (a.path, a.decision.port, a.decision.remark, a.decision.dscp) == ('bypass', 1, True, 46)
    assert (b.path, b.decision.remark, c.path, c.decision.remark) == ('bypass', True, 'bypass', False)
    assert [r.frame for r in model.egress[1]] == [remark.remark_frame(frame, 46), arp]
    assert [r.frame for r in model.egress[2]] == [other]
    assert model.counter('remark_unchanged') == 1 and model.read_register(0x0041) == 1
    assert model.counter('bypass') == 3 and model.trace[0]['path'] == 0

    # byte counters and the paired read
    assert model.rule_counter(7) == 2 and model.rule_byte_counter(7) == len(frame) + len(arp)
    assert model.read_register(0x2000 + 20) == len(other)
    model.rule_bytes[7] = (1 << 36) - 3
    model.count_rule(7, 64)
    assert model.rule_byte_counter(7) == 61 and model.rule_counter(7) == 3
    model.rule_bytes[7] = 0x9_1234_5678
    assert model.read_register(0x1007) == 3
    model.rule_bytes[7] = 0
    assert (model.read_register(0x000C), model.read_register(0x000F), model.read_register(0x000C)) \
        == (0, 0x1234_5678, 9)
    assert model.read_register(0x2007) == 0 and model.read_register(0x000F) == 0x1234_5678

    # a CPU return on the remark path is never rewritten
    model.begin(2)
    model.write(ACTION, 20, tb.action_word(1, 0, 9))
    model.commit(2, 1)
    d = model.ingress(other, 3, 30)
    assert d.path == 'cpu' and model.host_return(d.tag, 2, other, 40) == 'matched'
    assert model.egress[2][-1].frame == other

    # statistics reset: everything cleared, increments in the sweep lost
    model.write_register(0x0003, 1 << 9, time=100)
    assert model.read_register(0x000F) == 0 and model.read_register(0x000C) == 0
    assert not any(model.counters.values()) and not any(model.rule_bytes) and not any(model.rule_counters)
    assert not any(any(port) for port in model.port_counters)
    model.ingress(frame, 0, 2147)
    assert model.counter('packets_read') == 0 and model.rule_counter(7) == 0
    model.ingress(frame, 0, 2148)
    assert model.counter('packets_read') == 1 and model.rule_byte_counter(7) == len(frame)
    model.reset_core(3000)
    assert model.rule_byte_counter(7) == 0 and model.read_register(0x0000) == 0x4E500102
    assert COUNTER_MASK == (1 << 36) - 1


def check_remark_cycle_reorder() -> None:
    """A remark arrival is decided, held and released as a bypass arrival."""
    def run(path):
        model = CycleReorder(1000, 128, 192, 64, 0)
        arrivals = [Arrival(10, 5, 0, 'cpu', 1, 0, 64, 0), Arrival(20, 5, 1, path, 1, 0, 64, 1),
                    Arrival(30, 6, 0, path, 2, 0, 64, 2)]
        model.run(arrivals[:1], [], [], [], 15)
        slot, epoch = model.outcomes[0].slot, model.outcomes[0].epoch
        model = CycleReorder(1000, 128, 192, 64, 0)
        model.run(arrivals, [Message(100, False, slot, epoch, 5, 0, 0, 0, 3, 64, True, 9)], [], [], 200)
        return (model.issues, [(o.cycle, o.path, o.reason) for o in model.outcomes],
                [(e.cycle, e.port, e.kind, e.head) for e in model.enqueues], model.counts)
    bypass, remarked = run('bypass'), run('remark')
    assert remarked == bypass and bypass[3]['bypass'] == 2 and len(bypass[2]) == 3


CHECKS = [check_ecc, check_crc, check_parse, check_lookup, check_ecc_injection, check_transactions, check_order,
          check_timeout_per_packet, check_egress_caps, check_cpu_queue,
          check_random_order, check_remark_rewrite, check_remark_slice,
          check_remark_cycle_reorder]


def main() -> int:
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f'pass {check.__name__}')
        except AssertionError:
            failed += 1
            print(f'FAIL {check.__name__}')
            traceback.print_exc()
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
