import pytest

from npmodel.slice import Slice
from reference import dest_entry, flip, secded_encode, v4

TREE, FLOW, DEST, ACTION = 0, 1, 2, 3
GENERATION, INJECT, PATTERN0, PATTERN1, PATTERN2 = 0x0002, 0x0008, 0x0009, 0x000A, 0x000B
APPLIED, REFUSED, ABORTED, DISCARDED = 0x002C, 0x002D, 0x002E, 0x002F
WORDS = [(DEST, 17, 0x1111_2222_3333_4444), (ACTION, 5, 0x4_0048), (FLOW, 6143, 0xFFFF_FFFF_FFFF_FFFF)]


def stage(model, number, words):
    model.begin(number)
    for table, address, data in words:
        assert model.write(table, address, data) is not False


def readback(model, table, address):
    return tuple(model.readback(table, address))


def stored(model, address):
    return model.tables.read_word(TREE, address)


def test_commit_applies_words():
    """Specification, Rule updates: a matching commit writes every staged word with its check bits."""
    model = Slice()
    stage(model, 1, WORDS)
    assert tuple(model.commit(1, 3)) == (0, 1)
    for table, address, data in WORDS:
        assert readback(model, table, address) == (secded_encode(data), 0)
    assert model.read_register(GENERATION) == 1
    assert model.read_register(APPLIED) == 1


def unchanged(model):
    return all(readback(model, table, address) == (0, 0) for table, address, _ in WORDS)


def test_number_mismatch():
    """Specification, Rule updates: a commit with another number is refused (status 1), staging discarded."""
    model = Slice()
    stage(model, 0x1234, WORDS)
    assert model.commit(0x1235, 3)[0] == 1
    assert unchanged(model) and model.read_register(GENERATION) == 0
    assert model.commit(0x1234, 3)[0] == 4
    assert unchanged(model)
    assert model.read_register(REFUSED) == 2


def test_count_mismatch():
    """Specification, Rule updates: a commit with another word count is refused (status 2)."""
    model = Slice()
    stage(model, 7, WORDS)
    assert model.commit(7, 2)[0] == 2
    assert unchanged(model) and model.read_register(GENERATION) == 0
    assert model.commit(7, 3)[0] == 4


def test_staging_overflow():
    """Specification, Rule updates: more than 256 writes is a staging overflow (status 3)."""
    model = Slice()
    stage(model, 9, [(DEST, address, address + 1) for address in range(257)])
    assert model.commit(9, 257)[0] == 3
    assert readback(model, DEST, 0) == (0, 0) and readback(model, DEST, 256) == (0, 0)
    assert model.read_register(GENERATION) == 0


def test_256_words_fit():
    """Interface, Transactions: a transaction carries up to 256 table writes."""
    model = Slice()
    stage(model, 9, [(DEST, address, address + 1) for address in range(256)])
    assert tuple(model.commit(9, 256)) == (0, 1)
    assert readback(model, DEST, 255) == (secded_encode(256), 0)


def test_commit_without_transaction():
    """Specification, Rule updates: a commit without an open transaction is refused (status 4)."""
    model = Slice()
    assert model.commit(1, 0)[0] == 4


def test_abort():
    """Specification, Rule updates: an abort discards the staging and is counted."""
    model = Slice()
    stage(model, 3, WORDS)
    model.abort(3)
    assert model.commit(3, 3)[0] == 4
    assert unchanged(model)
    assert model.read_register(ABORTED) == 1


def test_begin_while_open():
    """Interface, Transactions: a begin while a transaction is open discards the open one, counted."""
    model = Slice()
    stage(model, 1, WORDS[:2])
    stage(model, 2, WORDS[2:])
    assert tuple(model.commit(2, 1)) == (0, 1)
    assert readback(model, DEST, 17) == (0, 0) and readback(model, ACTION, 5) == (0, 0)
    assert readback(model, FLOW, 6143) == (secded_encode(WORDS[2][2]), 0)
    assert model.read_register(ABORTED) == 1


def test_later_write_wins():
    """Interface, Collisions: of two writes of one transaction to one word the later wins."""
    model = Slice()
    stage(model, 4, [(DEST, 8, 0xAAAA), (DEST, 8, 0x5555)])
    assert model.commit(4, 2)[0] == 0
    assert readback(model, DEST, 8) == (secded_encode(0x5555), 0)


def test_generation_counts_applied_commits_and_wraps():
    """Interface, Registers: generation [7:0] is incremented by every applied commit."""
    model = Slice()
    for number in range(1, 301):
        stage(model, number, [(ACTION, 1, number)])
        if number % 3 == 0:
            assert model.commit(number, 2)[0] == 2
        else:
            status, generation = model.commit(number, 1)
            assert status == 0
    applied = 200
    assert model.read_register(GENERATION) == applied % 256
    assert generation == applied % 256


def test_tree_words_reach_one_image():
    """Interface, Table images: tree words of every row up to 2,047 are stored once for both
    walkers."""
    model = Slice()
    stage(model, 1, [(TREE, 6, 0x1234), (TREE, 7, 0xABCDEF), (TREE, 4094, 0x55), (TREE, 4095, 0x66)])
    assert model.commit(1, 4)[0] == 0
    assert stored(model, 6) == secded_encode(0x1234)
    assert stored(model, 7) == secded_encode(0xABCDEF)
    assert model.tables.tree[2047] == secded_encode(0x66) << 72 | secded_encode(0x55)
    assert model.write(TREE, 4096, 0) is False


def test_tree_readback():
    """Interface, Table images: a readback of table 0 returns the codeword as stored, with its
    status."""
    model = Slice()
    stage(model, 1, [(TREE, 6, 0x1234), (TREE, 7, 0xABCDEF)])
    model.commit(1, 2)
    assert readback(model, TREE, 7) == (secded_encode(0xABCDEF), 0)
    assert readback(model, TREE, 6) == (secded_encode(0x1234), 0)
    model.write_register(PATTERN0, 0x3)
    model.write_register(INJECT, 1)
    stage(model, 2, [(TREE, 6, 0x55), (TREE, 7, 0x66)])
    model.commit(2, 2)
    assert readback(model, TREE, 6) == (flip(secded_encode(0x55), 0, 1), 2)
    assert readback(model, TREE, 7) == (secded_encode(0x66), 0)


def test_all_ones_is_a_codeword():
    """Interface, Error-correcting code: data of all ones encodes to the all-ones word."""
    from npmodel import ecc
    ones = (1 << 72) - 1
    assert secded_encode((1 << 64) - 1) == ones
    assert ecc.decode(ones) == ((1 << 64) - 1, "clean")


@pytest.mark.parametrize("writes", [
    [(TREE, 7, 0xABCDEF)],
    [(TREE, 6, 0x1234), (DEST, 1, 5), (TREE, 7, 0xABCDEF)],
    [(TREE, 6, 0x1234), (TREE, 9, 0xABCDEF)],
], ids=["alone", "split", "other_row"])
def test_lone_tree_word_dropped(writes):
    """Lookup unit, Commit window: a tree word whose partner is not the next write is dropped."""
    model = Slice()
    stage(model, 1, writes)
    assert model.commit(1, len(writes))[0] == 0
    for address in (6, 7, 8, 9):
        assert stored(model, address) == 0
    if len(writes) == 3:
        assert readback(model, DEST, 1) == (secded_encode(5), 0)


def test_tree_pair_either_order():
    """Lookup unit, Commit window: the two words of a row may come in either order."""
    model = Slice()
    stage(model, 1, [(TREE, 9, 0xABCDEF), (TREE, 8, 0x1234)])
    model.commit(1, 2)
    assert stored(model, 8) == secded_encode(0x1234) and stored(model, 9) == secded_encode(0xABCDEF)


@pytest.mark.parametrize("pattern,status", [((1 << 40,), 1), ((1 << 3 | 1 << 50,), 2),
                                            ((0, 0, 0x80), 1), ((0, 1 << 31, 0x01), 2)])
def test_inject(pattern, status):
    """Interface, Registers: the next word applied by a commit is stored XOR the inject pattern."""
    low = pattern[0]
    values = (low & 0xFFFFFFFF, low >> 32 if len(pattern) == 1 else pattern[1],
              0 if len(pattern) == 1 else pattern[2])
    model = Slice()
    model.write_register(PATTERN0, values[0])
    model.write_register(PATTERN1, values[1])
    model.write_register(PATTERN2, values[2])
    model.write_register(INJECT, 1)
    stage(model, 1, [(DEST, 100, dest_entry(v4("10.0.0.1"), 5)), (DEST, 101, 0x77)])
    assert model.commit(1, 2)[0] == 0
    flipped = secded_encode(dest_entry(v4("10.0.0.1"), 5)) ^ (values[0] | values[1] << 32 | values[2] << 64)
    assert readback(model, DEST, 100) == (flipped, status)
    assert readback(model, DEST, 101) == (secded_encode(0x77), 0)
    assert model.read_register(INJECT) & 1 == 0

    stage(model, 2, [(DEST, 102, 0x99)])
    model.commit(2, 1)
    assert readback(model, DEST, 102) == (secded_encode(0x99), 0)


def test_inject_control_has_arm_bit_only():
    """Interface, Registers: inject control holds [0] alone, and an armed inject flips the first
    applied tree word in the one image."""
    model = Slice()
    model.write_register(PATTERN0, 0x3)
    model.write_register(INJECT, 0b111)
    assert model.read_register(INJECT) == 1
    stage(model, 1, [(TREE, 8, 0x1234), (TREE, 9, 0x5678)])
    model.commit(1, 2)
    assert stored(model, 8) == flip(secded_encode(0x1234), 0, 1)
    assert stored(model, 9) == secded_encode(0x5678)
    assert model.read_register(INJECT) == 0


def test_host_reset_discards_staging():
    """Design review R8: a host-side reset in mid-transaction leaves nothing for the next commit."""
    model = Slice()
    stage(model, 1, [(DEST, address, 0x100 + address) for address in range(20)])
    model.reset_host()
    assert model.commit(1, 20)[0] in (1, 4)
    stage(model, 2, [(DEST, 30, 0xABC)])
    assert tuple(model.commit(2, 1)) == (0, 1)
    assert all(readback(model, DEST, address) == (0, 0) for address in range(20))
    assert readback(model, DEST, 30) == (secded_encode(0xABC), 0)


def test_register_reset_values():
    """Interface, Registers: reset values of the control registers."""
    model = Slice()
    expected = {0x0000: 0x4E500102, 0x0002: 0, 0x0004: 50_000, 0x0005: 128, 0x0006: 192, 0x0007: 64,
                0x0008: 0, 0x0009: 0, 0x000A: 0, 0x000B: 0, 0x000C: 0, 0x000F: 0, 0x0015: 0, 0x00FF: 0}
    assert {address: model.read_register(address) for address in expected} == expected


def test_timeout_clamped():
    """Interface, Registers: timeout writes above 275,000 are clamped to 275,000."""
    model = Slice()
    model.write_register(0x0004, 2_000_000)
    assert model.read_register(0x0004) == 275_000
    model.write_register(0x0004, 12_345)
    assert model.read_register(0x0004) == 12_345


def test_unused_address_ignores_writes():
    """Interface, Registers: unused addresses read as zero and ignore writes."""
    model = Slice()
    model.write_register(0x0015, 0x1234)
    assert model.read_register(0x0015) == 0


def test_inject_into_tree_reaches_walk():
    """Specification, Memories and ECC: an injected double error in the tree header is an engine
    error for every packet, on both walkers."""
    from reference import ethernet
    model = Slice()
    model.write_register(PATTERN0, 0x3)
    model.write_register(INJECT, 1)
    stage(model, 1, [(TREE, 0, 0), (TREE, 1, 1 << 29)])
    model.commit(1, 2)
    for walker in (0, 1):
        _, decision, _ = model.classify(ethernet(0x0806, bytes(46)), 0, walker)
        assert (decision.path, decision.error) == ("cpu", True)
    stage(model, 2, [(TREE, 0, 0), (TREE, 1, 1 << 29)])
    model.commit(2, 2)
    for walker in (0, 1):
        _, decision, _ = model.classify(ethernet(0x0806, bytes(46)), 0, walker)
        assert (decision.path, decision.error, decision.no_match) == ("cpu", False, True)
