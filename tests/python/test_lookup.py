import pytest

from npmodel import engines, merge, packet
from npmodel.engines import Result
from npmodel.slice import Slice
from npmodel.tables import Tables
from reference import (ABSENT, BYPASS, CPU, DROP, action, dest_entry, dest_rows, ethernet, flip,
                       flow_key, flow_rows, flow_word0, flow_word1, ipv4, ipv6, node_word0, node_word1,
                       secded_encode, tcp, udp, v4, v6)

TREE, FLOW, DEST, ACTION = 0, 1, 2, 3
MASK32 = 0xFFFF_FFFF
SRC, DST = v4("10.1.0.7"), v4("192.168.7.9")


def put_row(tables, row, word0, word1, errors0=(), errors1=()):
    tables.write_codeword(TREE, 2 * row, flip(secded_encode(word0), *errors0))
    tables.write_codeword(TREE, 2 * row + 1, flip(secded_encode(word1), *errors1))


def leaf(rule=None):
    return node_word1(leaf=1, match=rule is not None, rule=rule or 0)


def sample_tree(errors=None):
    """Header on dport and protocol, root splits four ways, one inner node on dst and port."""
    errors = errors or {}
    tables = Tables()
    put_row(tables, 0, 0, node_word1(base=1, slot_a=6, slot_b=3), **errors.get(0, {}))
    put_row(tables, 4, node_word0(1024, 17), node_word1(base=2, slot_a=12, slot_b=0), **errors.get(4, {}))
    put_row(tables, 8, 0, leaf(100), **errors.get(8, {}))
    put_row(tables, 9, 0, leaf(), **errors.get(9, {}))
    put_row(tables, 10, node_word0(v4("192.168.0.0"), 2), node_word1(base=3, slot_a=0, slot_b=0),
            **errors.get(10, {}))
    put_row(tables, 11, 0, leaf(300), **errors.get(11, {}))
    for outcome in range(4):
        put_row(tables, 12 + outcome, 0, leaf(200 + outcome), **errors.get(12 + outcome, {}))
    return tables


def slots(port=0, proto=6, dport=80, dst=SRC):
    key = [port, ABSENT, 0x0800, proto, 0, 1234, dport, 0x10, SRC, 0, 0, 0, dst, 0, 0, 0]
    return key


WALKS = [
    (slots(dport=80, proto=6), (True, False, 100), [0, 4, 8]),
    (slots(dport=5000, proto=6), (False, False, 0), [0, 4, 9]),
    (slots(dport=53, proto=17, dst=v4("192.168.1.1"), port=3), (True, False, 203), [0, 4, 10, 15]),
    (slots(dport=53, proto=17, dst=v4("10.0.0.1"), port=0), (True, False, 200), [0, 4, 10, 12]),
    (slots(dport=53, proto=17, dst=v4("192.168.0.0"), port=1), (True, False, 201), [0, 4, 10, 13]),
    (slots(dport=1023, proto=16, dst=0, port=2), (True, False, 100), [0, 4, 8]),
    (slots(dport=1024, proto=ABSENT), (True, False, 300), [0, 4, 11]),
    ([0, ABSENT, 0x0806] + [ABSENT] * 5 + [0] * 8, (True, False, 300), [0, 4, 11]),
]


def outcome(result):
    return (bool(result.valid), bool(result.error), result.rule if result.valid else 0)


@pytest.mark.parametrize("walker", [0, 1])
@pytest.mark.parametrize("key,expected,rows", WALKS)
def test_tree_walk(walker, key, expected, rows):
    """Interface, Tree node: step a = key[slot a] >= threshold a, next row 4 x base + 2b + a."""
    result, info = engines.walk(sample_tree(), walker, key)
    assert outcome(result) == expected
    assert list(info.rows) == rows


def test_empty_tree():
    """Interface, Tree node: a header with its leaf bit set is an empty tree, no match."""
    tables = Tables()
    put_row(tables, 0, 0, node_word1(leaf=1))
    put_row(tables, 4, 0, leaf(9))
    result, _ = engines.walk(tables, 0, slots())
    assert outcome(result) == (False, False, 0)


def test_header_other_fields_ignored():
    """Interface, Tree node: only the header's child base, slots and leaf bit are used."""
    tables = sample_tree()
    put_row(tables, 0, node_word0(0xFFFFFFFF, 0xFFFFFFFF), node_word1(base=1, slot_a=6, slot_b=3, match=1,
                                                                        rule=999))
    for key, expected, rows in WALKS:
        assert outcome(engines.walk(tables, 0, key)[0]) == expected
    put_row(tables, 0, 0, node_word1(base=1, slot_a=6, slot_b=3, leaf=1, match=1, rule=999))
    assert outcome(engines.walk(tables, 0, slots())[0]) == (False, False, 0)


def test_zero_table_is_error():
    """Interface, Tree node: a zero table gives error results until the first commit."""
    result, _ = engines.walk(Tables(), 0, slots())
    assert result.error and not result.valid


def chain(levels):
    tables = Tables()
    put_row(tables, 0, 0, node_word1(base=1, slot_a=0, slot_b=0))
    for level in range(1, levels):
        for row in range(4 * level, 4 * level + 4):
            put_row(tables, row, 0, node_word1(base=level + 1))
    for row in range(4 * levels, 4 * levels + 4):
        put_row(tables, row, 0, leaf(77))
    return tables


def test_twelve_levels_reach_leaf():
    """Specification, Rates: trees up to twelve levels, the 12th node read is a leaf."""
    result, info = engines.walk(chain(12), 0, slots())
    assert outcome(result) == (True, False, 77)
    assert len(info.rows) == 13


def test_thirteen_levels_is_error():
    """Interface, Tree node: 12 node reads without a leaf end with the error bit."""
    result, _ = engines.walk(chain(13), 0, slots())
    assert result.error and not result.valid


def test_loop_is_error():
    """Interface, Tree node: a node pointing at its own group never reaches a leaf, error."""
    tables = Tables()
    put_row(tables, 0, 0, node_word1(base=1))
    for row in range(4, 8):
        put_row(tables, row, 0, node_word1(base=1))
    result, info = engines.walk(tables, 1, slots())
    assert result.error and not result.valid
    assert len(info.rows) <= 13


@pytest.mark.parametrize("row,word,bit", [(0, 1, 0), (4, 0, 5), (4, 1, 8), (4, 1, 70), (8, 1, 17),
                                          (8, 0, 71), (8, 1, 66)])
def test_tree_single_error_same_result(row, word, bit):
    """Specification, Memories and ECC: a single error in a node read is corrected, same result."""
    tables = sample_tree({row: {f"errors{word}": (bit,)}})
    result, _ = engines.walk(tables, 0, slots(dport=80, proto=6))
    assert outcome(result) == (True, False, 100)


@pytest.mark.parametrize("row,word,bits", [(0, 1, (0, 1)), (4, 0, (3, 40)), (4, 1, (8, 64)),
                                           (8, 1, (17, 18)), (8, 0, (2, 3))])
def test_tree_double_error_is_error(row, word, bits):
    """Interface, Tree node: a double ECC error in any node read sets the error bit."""
    tables = sample_tree({row: {f"errors{word}": bits}})
    result, _ = engines.walk(tables, 0, slots(dport=80, proto=6))
    assert result.error and not result.valid


def test_tree_double_error_off_path_ignored():
    """Interface, Tree node: a double error in a node not read leaves the walk alone."""
    tables = sample_tree({11: {"errors1": (1, 2)}})
    result, _ = engines.walk(tables, 0, slots(dport=80, proto=6))
    assert outcome(result) == (True, False, 100)


def test_both_walkers_read_one_image():
    """Interface, Tree node: both walkers read the same rows, so an error in a row reaches both."""
    tables = sample_tree()
    put_row(tables, 4, node_word0(1024, 17), node_word1(base=2, slot_a=12, slot_b=0), errors1=(20, 30))
    assert engines.walk(tables, 0, slots())[0].error
    assert engines.walk(tables, 1, slots())[0].error
    put_row(tables, 4, node_word0(1024, 17), node_word1(base=2, slot_a=12, slot_b=0), errors1=(20,))
    for walker in (0, 1):
        result, info = engines.walk(tables, walker, slots())
        assert outcome(result) == (True, False, 100)
        assert info.walker == walker and [row for row, _ in info.singles] == [4]


def spec_test(value, threshold, length):
    """The node test as the interface words it, bit by bit."""
    if length == 0:
        return value >= threshold
    kept = min(length, 32)
    bits = f"{value:032b}"[:kept] + "0" * (32 - kept)
    return int(bits, 2) == threshold


def one_level_tree(length_a, threshold_a, length_b=0, threshold_b=0, slot_a=12, slot_b=6, base=0x1FF):
    """Header with the given test kinds, a root with the given thresholds and four leaves,
    rule 10 + position, in the last row group."""
    tables = Tables()
    put_row(tables, 0, 0, node_word1(base=1, slot_a=slot_a, slot_b=slot_b, length_a=length_a,
                                     length_b=length_b))
    put_row(tables, 4, node_word0(threshold_a, threshold_b), node_word1(base=base))
    for position in range(4):
        put_row(tables, 4 * base + position, 0, leaf(10 + position))
    return tables


PREFIX_CASES = [
    # length, threshold, values
    (1, 0x8000_0000, (0x8000_0000, 0xFFFF_FFFF, 0x7FFF_FFFF, 0)),
    (8, 0x0A00_0000, (0x0A00_0000, 0x0AFF_FFFF, 0x0B00_0000, 0x09FF_FFFF)),
    (24, 0xC0A8_0700, (0xC0A8_0700, 0xC0A8_07FF, 0xC0A8_0800, 0xC0A8_06FF)),
    (31, 0x2001_0DB8, (0x2001_0DB8, 0x2001_0DB9, 0x2001_0DBA, 0x2001_0DB7)),
    (32, 0x2001_0DB8, (0x2001_0DB8, 0x2001_0DB9, 0x2001_0DB7)),
    (33, 0x2001_0DB8, (0x2001_0DB8, 0x2001_0DB9, 0x2001_0DB7)),
    (63, 0x0000_0050, (0x50, 0x51, 0x4F, 0x1_0000)),
    (16, 0x0000_0000, (0x0, 0xFFFF, 0x1_0000)),
]


@pytest.mark.parametrize("walker", [0, 1])
@pytest.mark.parametrize("length,threshold,values", PREFIX_CASES, ids=[str(case[0]) for case in PREFIX_CASES])
def test_prefix_test(walker, length, threshold, values):
    """Interface, Tree node: a test of length 1 to 63 keeps the first min(L, 32) bits of the slot
    and gives 1 when they equal the threshold; a range test of length 0 beside it."""
    tables = one_level_tree(length, threshold, 0, 443)
    for value in values:
        for port in (80, 443, 444):
            key = slots(dport=port, dst=value)
            a, b = spec_test(value, threshold, length), spec_test(port, 443, 0)
            result, info = engines.walk(tables, walker, key)
            assert outcome(result) == (True, False, 10 + 2 * b + a), (hex(value), port)
            assert info.rows[-1] == 4 * 0x1FF + 2 * b + a


STRAY_CASES = [(1, 0x8000_0001), (1, 0x4000_0000), (8, 0x0A00_0001), (16, 0x0001_8000), (24, 0xC0A8_0780),
               (31, 0x2001_0DB9)]


@pytest.mark.parametrize("length,threshold", STRAY_CASES)
def test_prefix_threshold_with_stray_bits_never_matches(length, threshold):
    """Interface, Tree node: a threshold with a bit set below the prefix never gives 1, not even
    for a key equal to the threshold."""
    tables = one_level_tree(length, threshold, length, threshold, slot_b=12)
    kept = MASK32 << 32 - length & MASK32
    for value in (threshold, threshold & kept, threshold | ~kept & MASK32, 0, MASK32):
        assert not spec_test(value, threshold, length)
        result, _ = engines.walk(tables, 0, slots(dst=value))
        assert outcome(result) == (True, False, 10)
        assert engines.tree_test(value, threshold, length) is False


def test_range_test_is_unsigned_at_the_edges():
    """Interface, Tree node: a test of length 0 is key[slot] >= threshold, unsigned."""
    tables = one_level_tree(0, 0x8000_0000, 0, 0xFFFF_FFFF, slot_b=12)
    for value, position in ((0x7FFF_FFFF, 0), (0x8000_0000, 1), (0xFFFF_FFFE, 1), (0xFFFF_FFFF, 3), (0, 0)):
        assert outcome(engines.walk(tables, 1, slots(dst=value))[0]) == (True, False, 10 + position)


def test_prefix_on_the_absent_value():
    """Interface, Packet key: a prefix of length 16 with threshold 0 holds for every present 16-bit
    field and fails for the absent value 0x0001_0000."""
    tables = one_level_tree(16, 0, 16, 0x1_0000, slot_a=6, slot_b=6)
    assert outcome(engines.walk(tables, 0, slots(dport=0xFFFF))[0]) == (True, False, 11)
    assert outcome(engines.walk(tables, 0, slots(dport=0))[0]) == (True, False, 11)
    assert outcome(engines.walk(tables, 0, slots(dport=ABSENT))[0]) == (True, False, 12)


# hash probes
def tcp_frame(src=SRC, dst=DST, sport=40000, dport=443, **kw):
    return ethernet(0x0800, ipv4(src, dst, 6, tcp(sport, dport), **kw))


def ctx_of(frame):
    return packet.parse(frame, 0)


def put_flow(tables, row, src=SRC, dst=DST, sport=40000, dport=443, proto=6, rule=1020, valid=1,
             errors0=(), errors1=()):
    tables.write_codeword(FLOW, 2 * row, flip(secded_encode(flow_word0(src, dst)), *errors0))
    tables.write_codeword(FLOW, 2 * row + 1,
                          flip(secded_encode(flow_word1(sport, dport, proto, rule, valid)), *errors1))


ROWS = flow_rows(flow_key(SRC, DST, 40000, 443, 6))


@pytest.mark.parametrize("choice", [0, 1])
def test_flow_probe_match(choice):
    """Interface, Flow entry: a valid entry with the packet's key in either choice matches."""
    tables = Tables()
    put_flow(tables, ROWS[choice])
    assert outcome(engines.flow_probe(tables, ctx_of(tcp_frame()))) == (True, False, 1020)


def test_flow_probe_udp():
    """Interface, Flow entry: UDP keys are probed with protocol 17."""
    key = flow_key(SRC, DST, 53, 5353, 17)
    tables = Tables()
    put_flow(tables, flow_rows(key)[0], sport=53, dport=5353, proto=17, rule=9)
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, udp(53, 5353)), vlan=3)
    assert outcome(engines.flow_probe(tables, ctx_of(frame))) == (True, False, 9)


@pytest.mark.parametrize("change", ["sport", "dport", "src", "dst", "invalid", "other_row"])
def test_flow_probe_miss(change):
    """Interface, Flow entry: only a valid entry whose whole key equals the packet's matches."""
    tables = Tables()
    fields = dict(sport=40000, dport=443, src=SRC, dst=DST)
    row = ROWS[0]
    if change == "invalid":
        put_flow(tables, row, valid=0)
    elif change == "other_row":
        put_flow(tables, (ROWS[0] + 1) % 1536)
    else:
        fields[change] ^= 1
        put_flow(tables, row, **fields)
    assert outcome(engines.flow_probe(tables, ctx_of(tcp_frame()))) == (False, False, 0)


def test_flow_choice_zero_wins():
    """Interface, Flow entry: if both choices match, choice 0 wins."""
    tables = Tables()
    put_flow(tables, ROWS[0], rule=11)
    put_flow(tables, ROWS[1], rule=12)
    assert outcome(engines.flow_probe(tables, ctx_of(tcp_frame()))) == (True, False, 11)


@pytest.mark.parametrize("word,bit", [(0, 0), (0, 63), (1, 40), (1, 45), (1, 71), (0, 64)])
def test_flow_single_error_corrected(word, bit):
    """Interface, Flow entry: the probe corrects single errors before the compare."""
    tables = Tables()
    put_flow(tables, ROWS[1], **{f"errors{word}": (bit,)})
    assert outcome(engines.flow_probe(tables, ctx_of(tcp_frame()))) == (True, False, 1020)


@pytest.mark.parametrize("word,bits", [(0, (0, 1)), (1, (40, 41)), (1, (3, 70))])
def test_flow_double_error(word, bits):
    """Interface, Lookup result and merge: a double error in a probe is an engine error."""
    tables = Tables()
    put_flow(tables, ROWS[0], **{f"errors{word}": bits})
    result = engines.flow_probe(tables, ctx_of(tcp_frame()))
    assert result.error and not result.valid


@pytest.mark.parametrize("frame", [
    ethernet(0x86DD, ipv6(v6("2001:db8::1"), v6("2001:db8::2"), 6, tcp(40000, 443))),
    ethernet(0x0800, ipv4(SRC, DST, 6, tcp(40000, 443), offset=10)),
    ethernet(0x0800, ipv4(SRC, DST, 1, bytes(20))),
    ethernet(0x0800, ipv4(SRC, DST, 6, tcp(40000, 443), ihl=3)),
    ethernet(0x0806, bytes(46)),
], ids=["ipv6", "nonfirst", "icmp", "malformed", "arp"])
def test_flow_not_probed(frame):
    """Interface, Flow entry: probed only for IPv4 with L4 ports present, TCP or UDP."""
    tables = Tables()
    put_flow(tables, ROWS[0])
    assert engines.flow_probe(tables, ctx_of(frame)) is None


DROWS = dest_rows(DST)


@pytest.mark.parametrize("choice", [0, 1])
@pytest.mark.parametrize("frame", [
    tcp_frame(), tcp_frame(offset=100), ethernet(0x0800, ipv4(SRC, DST, 1, bytes(20))),
    ethernet(0x0800, ipv4(SRC, DST, 17, udp(1, 2), mf=1), vlan=9),
], ids=["tcp", "nonfirst", "icmp", "first_fragment"])
def test_dest_probe_match(choice, frame):
    """Interface, Destination entry: probed for every well-formed IPv4 packet, fragments included."""
    tables = Tables()
    tables.write_word(DEST, DROWS[choice], dest_entry(DST, 310))
    assert outcome(engines.dest_probe(tables, ctx_of(frame))) == (True, False, 310)


def test_dest_probe_miss_and_errors():
    """Interface, Destination entry: invalid entry, other address, single and double errors."""
    frame = tcp_frame()
    tables = Tables()
    tables.write_word(DEST, DROWS[0], dest_entry(DST, 310, valid=0))
    assert outcome(engines.dest_probe(tables, ctx_of(frame))) == (False, False, 0)
    tables.write_word(DEST, DROWS[0], dest_entry(DST ^ 0x100, 310))
    assert outcome(engines.dest_probe(tables, ctx_of(frame))) == (False, False, 0)
    tables.write_codeword(DEST, DROWS[0], flip(secded_encode(dest_entry(DST, 310)), 33))
    assert outcome(engines.dest_probe(tables, ctx_of(frame))) == (True, False, 310)
    tables.write_codeword(DEST, DROWS[0], flip(secded_encode(dest_entry(DST, 310)), 33, 34))
    result = engines.dest_probe(tables, ctx_of(frame))
    assert result.error and not result.valid


@pytest.mark.parametrize("frame", [
    ethernet(0x86DD, ipv6(v6("2001:db8::1"), v6("2001:db8::2"), 6, tcp(1, 2))),
    ethernet(0x0800, ipv4(SRC, DST, 6, tcp(1, 2), version=5)),
    ethernet(0x0806, bytes(46)),
], ids=["ipv6", "malformed", "arp"])
def test_dest_not_probed(frame):
    """Interface, Destination entry: not probed for IPv6, malformed IPv4 or non-IP."""
    tables = Tables()
    tables.write_word(DEST, DROWS[0], dest_entry(DST, 310))
    assert engines.dest_probe(tables, ctx_of(frame)) is None


# merge
def action_tables(**words):
    tables = Tables()
    for rule, word in words.items():
        tables.write_word(ACTION, int(rule[1:]), word)
    return tables


def hit(rule):
    return Result(valid=True, error=False, rule=rule)


MISS = Result(valid=False, error=False, rule=0)
ERROR = Result(valid=False, error=True, rule=0)
CTX = packet.parse(tcp_frame(), 1)


def decide(tables, tree=None, flow=None, dest=None):
    d = merge.merge(tables, CTX, tree, flow, dest)
    return d


def test_no_result_goes_to_cpu_rule_zero():
    """Interface, Lookup result and merge: no valid result goes to the CPU with rule 0."""
    for engines_ in [(None, None, None), (MISS, None, None), (MISS, MISS, MISS)]:
        d = decide(action_tables(), *engines_)
        assert (d.path, d.rule, d.no_match, d.error) == ("cpu", 0, True, False)


def test_single_result_paths():
    """Interface, Action word: bypass to its port, CPU and drop."""
    tables = action_tables(r10=action(BYPASS, port=3, priority=1), r11=action(CPU, priority=1),
                           r12=action(DROP, priority=1))
    d = decide(tables, tree=hit(10))
    assert (d.path, d.port, d.rule, d.error, d.no_match) == ("bypass", 3, 10, False, False)
    d = decide(tables, flow=hit(11))
    assert (d.path, d.rule, d.error, d.no_match) == ("cpu", 11, False, False)
    d = decide(tables, dest=hit(12))
    assert (d.path, d.rule) == ("drop", 12)


def test_priority_wins():
    """Interface, Lookup result and merge: the highest priority wins across engines."""
    tables = action_tables(r1=action(DROP, priority=5), r2=action(BYPASS, port=1, priority=9),
                           r3=action(CPU, priority=200))
    assert decide(tables, hit(1), hit(2), hit(3)).rule == 3
    assert decide(tables, hit(3), hit(1), hit(2)).rule == 3
    assert decide(tables, hit(1), hit(2), MISS).rule == 2
    assert decide(tables, hit(2), hit(1), MISS).rule == 2


def test_ties():
    """Interface, Lookup result and merge: ties go to flow, then tree, then destination."""
    tables = action_tables(r1=action(DROP, priority=7), r2=action(BYPASS, priority=7, port=2),
                           r3=action(CPU, priority=7))
    assert decide(tables, tree=hit(1), flow=hit(2), dest=hit(3)).rule == 2
    assert decide(tables, tree=hit(1), flow=MISS, dest=hit(3)).rule == 1
    assert decide(tables, tree=hit(3), flow=None, dest=hit(1)).rule == 3
    assert decide(tables, tree=MISS, flow=hit(3), dest=hit(1)).rule == 3
    tables = action_tables(r1=action(DROP, priority=0), r2=action(BYPASS, priority=0))
    assert decide(tables, tree=hit(2), dest=hit(1)).rule == 2


@pytest.mark.parametrize("where", [0, 1, 2])
def test_error_bit_forces_cpu(where):
    """Interface, Lookup result and merge: any error bit sends the packet to the CPU, error flag."""
    tables = action_tables(r1=action(DROP, priority=255), r2=action(BYPASS, priority=250))
    results = [hit(1), hit(2), hit(1)]
    results[where] = ERROR
    d = decide(tables, *results)
    assert (d.path, d.error) == ("cpu", True)


def test_invalid_action_word_is_error():
    """Interface, Lookup result and merge: a hit on a rule whose action word is not valid is an error."""
    tables = action_tables(r5=action(BYPASS, priority=3, valid=0), r6=action(DROP, priority=1))
    d = decide(tables, tree=hit(5))
    assert (d.path, d.error) == ("cpu", True)
    d = decide(tables, tree=MISS, dest=hit(6))
    assert (d.path, d.error) == ("drop", False)


def test_action_word_ecc():
    """Interface, Lookup result and merge: a single error in an action word is corrected,
    a double error is an error."""
    tables = Tables()
    tables.write_codeword(ACTION, 40, flip(secded_encode(action(BYPASS, port=2, priority=4)), 3))
    d = decide(tables, flow=hit(40))
    assert (d.path, d.port, d.rule, d.error) == ("bypass", 2, 40, False)
    tables.write_codeword(ACTION, 40, flip(secded_encode(action(BYPASS, port=2, priority=4)), 3, 9))
    d = decide(tables, flow=hit(40))
    assert (d.path, d.error) == ("cpu", True)


def r6_tables(error_bits=()):
    tables = Tables()
    frame_dport = 443
    put_row(tables, 0, 0, node_word1(base=1, slot_a=6, slot_b=3))
    put_row(tables, 4, node_word0(1024, 17), node_word1(base=2), errors1=error_bits)
    put_row(tables, 8, 0, leaf(310))
    for row in (9, 10, 11):
        put_row(tables, row, 0, leaf())
    put_flow(tables, ROWS[0], rule=1020, dport=frame_dport)
    tables.write_word(ACTION, 310, action(DROP, priority=12))
    tables.write_word(ACTION, 1020, action(BYPASS, port=1, priority=4))
    return tables


@pytest.mark.parametrize("walker", [0, 1])
def test_r6_without_error_drops(walker):
    """Design review R6: tree rule 310 (priority 12, drop) beats flow rule 1,020 (priority 4)."""
    _, d, _ = Slice(r6_tables()).classify(tcp_frame(), 0, walker)
    assert (d.path, d.rule, d.error) == ("drop", 310, False)


@pytest.mark.parametrize("walker", [0, 1])
def test_r6_double_error_goes_to_cpu(walker):
    """Design review R6: a double error on the tree path sends the packet to the CPU with the
    error flag, although flow rule 1,020 (bypass) matched."""
    _, d, _ = Slice(r6_tables(error_bits=(12, 13))).classify(tcp_frame(), 0, walker)
    assert (d.path, d.error) == ("cpu", True)
    tree, flow, _ = d.engines
    assert tree.error and outcome(flow) == (True, False, 1020)


def test_r6_single_error_same_result():
    """Specification, Memories and ECC: a single error on the R6 path gives the same drop."""
    _, d, _ = Slice(r6_tables(error_bits=(12,))).classify(tcp_frame(), 0, 0)
    assert (d.path, d.rule, d.error) == ("drop", 310, False)


def test_error_decision_rule_and_port_zero():
    """Lookup unit, Merge: an engine error gives CPU, error, rule 0, port 0."""
    tables = action_tables(r1=action(BYPASS, port=3, priority=9))
    d = decide(tables, ERROR, hit(1), None)
    assert (d.path, d.error, d.rule, d.port, d.no_match) == ("cpu", True, 0, 0, False)


def test_port_zero_unless_bypass():
    """Lookup unit, Merge: disp_port is the action word's port for a bypass and 0 otherwise."""
    tables = action_tables(r1=action(CPU, port=3, priority=1), r2=action(DROP, port=2, priority=1))
    assert (decide(tables, tree=hit(1)).port, decide(tables, tree=hit(2)).port) == (0, 0)


def test_remark_action_is_bypass():
    """Interface, Action word: a remark takes the bypass path to its port with the word's DSCP,
    and competes by priority like any other action."""
    tables = action_tables(r4=action(3, port=2, priority=201, dscp=46), r5=action(BYPASS, priority=200))
    d = decide(tables, tree=hit(4), flow=hit(5))
    assert (d.path, d.port, d.error, d.rule, d.remark, d.dscp) == ("bypass", 2, False, 4, True, 46)
    d = decide(action_tables(r4=action(3, priority=1, dscp=46), r5=action(BYPASS, priority=200)),
               tree=hit(4), flow=hit(5))
    assert (d.path, d.rule, d.remark, d.dscp) == ("bypass", 5, False, 0)


def test_valid_rule_zero_is_error():
    """Lookup unit, Merge: a valid result on rule 0 is an error."""
    d = decide(action_tables(), tree=hit(0))
    assert (d.path, d.error, d.rule) == ("cpu", True, 0)


def test_double_error_in_other_row_is_error():
    """Lookup unit, Hash probes: error if either candidate row had a double error."""
    tables = Tables()
    put_flow(tables, ROWS[0])
    tables.write_codeword(FLOW, 2 * ROWS[1], flip(0, 5, 6))
    result = engines.flow_probe(tables, ctx_of(tcp_frame()))
    assert result.error and not result.valid
    tables = Tables()
    tables.write_word(DEST, DROWS[1], dest_entry(DST, 310))
    tables.write_codeword(DEST, DROWS[0], flip(0, 1, 2))
    result = engines.dest_probe(tables, ctx_of(tcp_frame()))
    assert result.error and not result.valid
