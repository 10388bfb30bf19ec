import pytest

from npmodel.slice import Slice
from nphost.framing import CpuTag
from reference import (BYPASS, CPU, action, dest_entry, dest_rows, domain_ipv4, ethernet, flow_key,
                       flow_rows, flow_word0, flow_word1, ipv4, tcp, v4)

TREE, FLOW, DEST, ACTION = 0, 1, 2, 3
TIMEOUT, DOMAIN_LIMIT, TOTAL_LIMIT = 0x0004, 0x0005, 0x0006
BYPASSED, CPU_SENT, RULE_DROPS, CPU_QUEUE_DROPS, HOLD_OVERFLOWS = 0x0020, 0x0021, 0x0022, 0x0023, 0x0024
TIMEOUTS, LATE, MATCHED, DISCARDS = 0x0025, 0x0026, 0x0027, 0x0028
NO_MATCH, ENGINE_ERRORS, PACKETS_READ = 0x002A, 0x002B, 0x003C

SRC, DST, OTHER = v4("10.1.0.7"), v4("10.2.0.9"), v4("10.3.0.1")
CPU_SPORT = 1000


def header_leaf():
    return [(TREE, 0, 0), (TREE, 1, 1 << 29)]


def slice_with_rules():
    """Flow rule 1 sends sport 1000 to the CPU, destination rules 2 and 3 bypass to port 1."""
    model = Slice(cycles_per_byte=None)
    row = flow_rows(flow_key(SRC, DST, CPU_SPORT, 80, 6))[0]
    words = header_leaf() + [
        (FLOW, 2 * row, flow_word0(SRC, DST)), (FLOW, 2 * row + 1, flow_word1(CPU_SPORT, 80, 6, 1)),
        (DEST, dest_rows(DST)[0], dest_entry(DST, 2)), (DEST, dest_rows(OTHER)[0], dest_entry(OTHER, 3)),
        (ACTION, 1, action(CPU, priority=10)), (ACTION, 2, action(BYPASS, port=1, priority=5)),
        (ACTION, 3, action(BYPASS, port=1, priority=5)),
    ]
    model.begin(1)
    for word in words:
        model.write(*word)
    assert model.commit(1, len(words))[0] == 0
    return model


def frame(sport, dst=DST, pad=0):
    return ethernet(0x0800, ipv4(SRC, dst, 6, tcp(sport, 80) + bytes(pad)))


def egress_ids(model, port=1):
    return [record.frame for record in model.egress[port]]


def test_bypass_flow_in_order():
    """Specification, Data path: a bypass flow leaves its port in arrival order."""
    model = slice_with_rules()
    frames = [frame(2000 + i) for i in range(5)]
    for i, data in enumerate(frames):
        assert model.ingress(data, 0, 100 * i).path == "bypass"
    model.advance(10_000)
    assert egress_ids(model) == frames
    assert model.read_register(BYPASSED) == 5


def test_cpu_packet_holds_later_bypass():
    """Specification, Data path: within a flow, egress order equals ingress order across both paths."""
    model = slice_with_rules()
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    assert first.path == "cpu"
    second = model.ingress(frame(2001), 0, 100)
    third = model.ingress(frame(2002), 0, 200)
    unrelated = model.ingress(frame(2003, dst=OTHER), 0, 300)
    model.advance(500)
    assert egress_ids(model) == [frame(2003, dst=OTHER)]
    fetched = model.host_fetch()
    assert len(fetched) == 1 and fetched[0].rule == 1
    assert model.host_return(first.tag, 1, frame(CPU_SPORT), 1000) == "matched"
    model.advance(2000)
    assert egress_ids(model) == [frame(2003, dst=OTHER), frame(CPU_SPORT), frame(2001), frame(2002)]
    assert [r.kind for r in model.egress[1]] == ["direct", "returned", "held", "held"]
    assert model.read_register(MATCHED) == 1 and model.read_register(CPU_SENT) == 1
    assert second.seq == first.seq + 1 and third.seq == first.seq + 2


def test_cpu_tag_fields():
    """Interface, CPU tag: domain, sequence, generation, ingress port and flags of a CPU packet."""
    model = slice_with_rules()
    first = model.ingress(frame(CPU_SPORT), 2, 0)
    tag = CpuTag.unpack(first.tag)
    assert tag.domain == domain_ipv4(SRC, DST)
    assert tag.sequence == first.seq
    assert tag.generation == 1 and tag.port == 2
    assert (tag.error, tag.no_match) == (0, 0)
    unmatched = model.ingress(ethernet(0x0806, bytes(46)), 3, 10)
    tag = CpuTag.unpack(unmatched.tag)
    assert unmatched.path == "cpu" and (tag.error, tag.no_match, tag.port) == (0, 1, 3)
    assert model.host_fetch()[-1].rule == 0
    assert model.read_register(NO_MATCH) == 1


def test_error_packet_tag():
    """Interface, Lookup result and merge: a double error sends the packet to the CPU, tag error bit."""
    model = slice_with_rules()
    model.write_register(0x0009, 0x3)
    model.write_register(0x0008, 1)
    model.begin(2)
    model.write(DEST, dest_rows(DST)[0], dest_entry(DST, 2))
    assert tuple(model.commit(2, 1)) == (0, 2)
    packet = model.ingress(frame(2001), 0, 0)
    tag = CpuTag.unpack(packet.tag)
    assert packet.path == "cpu" and tag.error == 1 and tag.generation == 2
    assert model.read_register(ENGINE_ERRORS) == 1


def test_discard_releases_held():
    """Interface, CPU tag: a discard matched to its slot releases the packets held behind it."""
    model = slice_with_rules()
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    model.ingress(frame(2001), 0, 100)
    assert model.host_discard(first.tag, 500) == "matched"
    model.advance(1000)
    assert egress_ids(model) == [frame(2001)]
    assert model.read_register(DISCARDS) == 1


def test_timeout_releases_and_late_return():
    """Specification, Frame store and Interface, CPU tag: a timeout releases the held packets,
    and the return after it is a late return forwarded at once and counted."""
    model = slice_with_rules()
    model.write_register(TIMEOUT, 1000)
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    model.ingress(frame(2001), 0, 10)
    model.advance(900)
    assert egress_ids(model) == []
    model.advance(2000)
    assert egress_ids(model) == [frame(2001)]
    assert model.egress[1][0].time <= 1001
    assert model.read_register(TIMEOUTS) == 1
    assert any(record.get("kind") == 1 for record in model.trace)
    assert model.host_return(first.tag, 3, frame(CPU_SPORT), 3000) == "late"
    model.advance(4000)
    assert egress_ids(model) == [frame(2001)]
    assert egress_ids(model, 3) == [frame(CPU_SPORT)]
    assert model.read_register(LATE) == 1 and model.read_register(MATCHED) == 0


def test_return_within_timeout():
    """Interface, CPU tag: a return while the slot is outstanding is matched, no timeout."""
    model = slice_with_rules()
    model.write_register(TIMEOUT, 1000)
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    assert model.host_return(first.tag, 1, frame(CPU_SPORT), 999) == "matched"
    model.advance(5000)
    assert model.read_register(TIMEOUTS) == 0


def test_return_in_timeout_cycle_is_late():
    """Interface, Collisions: a return in the cycle of its slot's timeout is a late return."""
    model = slice_with_rules()
    model.write_register(TIMEOUT, 100)
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    cycle = 0
    while model.read_register(TIMEOUTS) == 0:
        cycle += 1
        model.advance(cycle)
        assert cycle < 200
    assert cycle in (100, 101)
    assert model.host_return(first.tag, 1, frame(CPU_SPORT), cycle) == "late"


def test_domain_hold_limit():
    """Specification, Frame store: a packet that would pass the domain hold limit is a counted
    hold-overflow drop, and the delivered order is kept."""
    model = slice_with_rules()
    model.write_register(DOMAIN_LIMIT, 3)
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    held = [model.ingress(frame(2001, pad=40), 0, 10), model.ingress(frame(2002), 0, 20)]
    assert [len(p.frame) for p in held] == [98, 64]
    late = model.ingress(frame(2003), 0, 30)
    assert late.path == "drop" and late.drop_reason == 3
    assert model.read_register(HOLD_OVERFLOWS) == 1
    other = model.ingress(frame(2004, dst=OTHER), 0, 40)
    assert other.path == "bypass"
    model.host_return(first.tag, 1, frame(CPU_SPORT), 100)
    model.advance(1000)
    assert egress_ids(model) == [frame(2004, dst=OTHER), frame(CPU_SPORT), frame(2001, pad=40), frame(2002)]


def test_total_hold_limit():
    """Specification, Frame store: the total hold limit counts cells of every domain."""
    model = slice_with_rules()
    model.write_register(TOTAL_LIMIT, 2)
    model.ingress(frame(CPU_SPORT), 0, 0)
    held = model.ingress(frame(2001, pad=7), 0, 10)
    assert len(held.frame) == 65 and held.path == "bypass"
    assert model.ingress(frame(2002), 0, 20).drop_reason == 3
    assert model.read_register(HOLD_OVERFLOWS) == 1


def test_every_packet_one_path():
    """Specification: every packet takes exactly one path, bypass, CPU or drop."""
    model = slice_with_rules()
    model.write_register(DOMAIN_LIMIT, 1)
    paths = []
    frames = [frame(CPU_SPORT), frame(2001), frame(2002), frame(2003, dst=OTHER), ethernet(0x0806, bytes(46))]
    for i, data in enumerate(frames * 3):
        paths.append(model.ingress(data, i % 4, 10 * i).path)
    assert all(path in ("bypass", "cpu", "drop") for path in paths)
    read = model.read_register(PACKETS_READ)
    assert read == len(paths)
    assert (model.read_register(BYPASSED) + model.read_register(CPU_SENT) + model.read_register(RULE_DROPS)
            + model.read_register(CPU_QUEUE_DROPS) + model.read_register(HOLD_OVERFLOWS)) == read



def test_rule_counters_and_trace():
    """Interface, Registers and Trace record: rule counters and the packet trace record."""
    model = slice_with_rules()
    for i in range(5):
        model.ingress(frame(2000 + i), 2, 10 * i)
    model.ingress(ethernet(0x0806, bytes(46)), 1, 100)
    assert model.read_register(0x1002) == 5
    assert model.read_register(0x1000) == 1
    record = [r for r in model.trace if r.get("kind", 0) == 0][0]
    assert record["port"] == 2 and record["path"] == 0 and record["rule"] == 2
    assert record["generation"] == 1 and record["domain"] == domain_ipv4(SRC, DST)
    assert record["length"] == 64 and record["flags"] == 0b11010
    assert record["engine_valid"] == 0b100 and record["dest_rule"] == 2


@pytest.mark.parametrize("field", ["epoch", "domain", "sequence", "slot"])
def test_return_with_other_tag_is_late(field):
    """Interface, CPU tag: a return is matched only with the same slot, epoch, domain and sequence."""
    model = slice_with_rules()
    first = model.ingress(frame(CPU_SPORT), 0, 0)
    model.ingress(frame(2001), 0, 10)
    tag = CpuTag.unpack(first.tag)
    setattr(tag, field, getattr(tag, field) ^ 1)
    assert model.host_return(tag.pack(), 2, frame(CPU_SPORT, pad=1), 100) == "late"
    assert model.read_register(LATE) == 1
    model.advance(200)
    assert egress_ids(model, 1) == [] and egress_ids(model, 2) == [frame(CPU_SPORT, pad=1)]
    assert model.host_return(first.tag, 1, frame(CPU_SPORT), 300) == "matched"
    model.advance(400)
    assert egress_ids(model, 1) == [frame(CPU_SPORT), frame(2001)]


def test_slot_epoch_on_reuse():
    """Interface, CPU tag: the slot epoch is incremented at every reuse of the slot, and a
    return with the tag of the earlier use is late."""
    model = slice_with_rules()
    tags = {}
    stale = None
    for i in range(1100):
        packet = model.ingress(frame(CPU_SPORT), 0, 10 * i)
        tag = CpuTag.unpack(packet.tag)
        stale = tags.get(tag.slot)
        if stale is not None:
            assert tag.epoch == (CpuTag.unpack(stale).epoch + 1) % 256
        tags[tag.slot] = packet.tag
        if i < 1099:
            assert model.host_return(packet.tag, 1, frame(CPU_SPORT), 10 * i + 5) == "matched"
    assert stale is not None and len(tags) < 1100
    assert model.host_return(stale, 1, frame(CPU_SPORT), 20_000) == "late"
    assert model.host_return(packet.tag, 1, frame(CPU_SPORT), 20_001) == "matched"


def test_return_and_new_arrival_same_cycle():
    """Interface, Collisions: a return and a new dispatch into its domain in one cycle keep order."""
    for return_first in (True, False):
        model = slice_with_rules()
        first = model.ingress(frame(CPU_SPORT), 0, 0)
        model.ingress(frame(2001), 0, 10)
        if return_first:
            model.host_return(first.tag, 1, frame(CPU_SPORT), 100)
            model.ingress(frame(2002), 0, 100)
        else:
            model.ingress(frame(2002), 0, 100)
            model.host_return(first.tag, 1, frame(CPU_SPORT), 100)
        model.advance(1000)
        assert egress_ids(model) == [frame(CPU_SPORT), frame(2001), frame(2002)]
