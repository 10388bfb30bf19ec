from npmodel import tables
from nphost import compiler
from nphost.rules import Rule, RuleSet
from reference import (action, dest_entry, dest_rows, flow_key, flow_rows, flow_word0, flow_word1,
                       node_word0, node_word1, v4)

SRC, DST = v4("10.1.0.7"), v4("10.2.0.9")
NODE0 = 0x0000_01BB_0A00_0001
NODE1 = 0x2D1_F030_D825
FLOW0 = 0x0A01_0007_0A02_0009
FLOW1 = 0x7_F99C_4001_BB06
DEST = 0x26D_C0A8_0709
ACTION = 0x6_E0CE


def test_reference_packers_against_hand_words():
    """Interface, Table images: hand-worked words for the field positions."""
    assert node_word0(0x0A000001, 0x1BB) == NODE0
    assert node_word1(base=0x25, slot_a=12, slot_b=6, leaf=1, match=1, rule=0x5A3, length_a=24,
                      length_b=32) == NODE1
    assert flow_word0(SRC, DST) == FLOW0
    assert flow_word1(40000, 443, 6, 1020) == FLOW1
    assert dest_entry(v4("192.168.7.9"), 310) == DEST
    assert action(2, port=3, priority=12, dscp=0x2E) == ACTION


def test_tree_node_words():
    """Interface, Tree node: thresholds in word 0; child base, slots, lengths, leaf, match and
    rule in word 1."""
    words = tables.node_words(threshold_a=0x0A000001, threshold_b=0x1BB, child_base=0x25, slot_a=12,
                              slot_b=6, leaf=True, match=True, rule=0x5A3, length_a=24, length_b=32)
    assert tuple(words) == (NODE0, NODE1)
    kinds = ((12, 24), (6, 32))
    assert compiler.node_word1(0x25, kinds, leaf=True, match=True, rule=0x5A3) == NODE1
    assert compiler.node_fields(NODE1) == (0x25, kinds, True, True, 0x5A3)
    assert tables.node_words(child_base=0x1FF, rule=0xFFF)[1] == 0x1FF | 0xFFF << 31


def test_flow_entry_words():
    """Interface, Flow entry: destination [31:0], source [63:32]; protocol, ports, valid, rule."""
    assert tuple(tables.flow_words(SRC, DST, 40000, 443, 6, 1020)) == (FLOW0, FLOW1)
    assert tuple(compiler.flow_words((SRC, DST, 40000, 443, 6), 1020)) == (FLOW0, FLOW1)


def test_compiler_rows():
    """Interface, Hash functions: the compiler's rows of flow and destination keys."""
    import random
    rng = random.Random(5)
    for _ in range(200):
        key = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16),
               rng.choice((6, 17)))
        assert tuple(compiler.flow_rows(key)) == flow_rows(flow_key(*key))
        address = rng.getrandbits(32)
        assert tuple(compiler.dest_rows(address)) == dest_rows(address)


def test_destination_entry_word():
    """Interface, Destination entry: address [31:0], valid [32], rule [44:33]."""
    assert tables.dest_word(v4("192.168.7.9"), 310) == DEST
    assert compiler.dest_word(v4("192.168.7.9"), 310) == DEST


def test_action_word():
    """Interface, Action word: action [1:0], port [3:2], priority [11:4], DSCP [17:12], valid [18]."""
    assert tables.action_word(2, port=3, priority=12, dscp=0x2E) == ACTION
    rule = Rule(number=310, priority=12, action="drop", port=3, dst="192.168.7.9/32")
    assert rule.action_word() == action(2, port=3, priority=12)


def test_compiled_small_image():
    """Interface, Table images: a compiled flow, destination and tree rule at their addresses."""
    rules = RuleSet([
        Rule(number=1020, priority=4, action="bypass", port=2, src="10.1.0.7/32", dst="10.2.0.9/32",
             proto=6, sport=40000, dport=443),
        Rule(number=310, priority=12, action="drop", dst="192.168.7.9/32"),
        Rule(number=5, priority=1, action="cpu", ethertype=0x88CC),
    ])
    image = compiler.compile(rules)
    words = {table: dict(image.get(table, {})) for table in range(4)}

    assert words[3] == {1020: action(0, port=2, priority=4), 310: action(2, priority=12),
                        5: action(1, priority=1)}

    placed = [row for row in flow_rows(flow_key(SRC, DST, 40000, 443, 6))
              if words[1].get(2 * row) == FLOW0 and words[1].get(2 * row + 1) == FLOW1]
    assert len(placed) == 1
    assert len(words[1]) == 2

    placed = [row for row in dest_rows(v4("192.168.7.9")) if words[2].get(row) == DEST]
    assert len(placed) == 1
    assert len(words[2]) == 1

    # header row 0 word 1 is not a leaf, root at row 4
    header = words[0].get(1, 0)
    assert header >> 29 & 1 == 0
    assert header & 0x1FF == 1
    assert all(word >> 43 == 0 for address, word in words[0].items() if address % 2)
