from dataclasses import dataclass, field

from . import ecc
from .packet import PF_IPV4, PF_L4, SLOT_DST
from .tables import DEST, FLOW, TREE, WORD_MASK, Tables, dest_rows, flow_rows, row_word

MAX_DEPTH = 12


@dataclass
class Result:
    """One engine's answer."""
    valid: bool = False
    error: bool = False
    rule: int = 0


@dataclass
class LookupInfo:
    """What an engine read: rows, corrected rows for write-back, ECC word counts."""
    table: int
    walker: int = 0
    rows: list[int] = field(default_factory=list)
    singles: list[tuple[int, int]] = field(default_factory=list)
    single_words: int = 0
    double_words: int = 0

    @property
    def nodes(self) -> list[int]:
        return self.rows


def _read_row(row_value: int, words: int, row: int, info: LookupInfo) -> tuple[list[int], bool]:
    """Decode the codewords of a row and note errors; return (data words, uncorrectable)."""
    data = []
    corrected = 0
    singles = 0
    doubles = 0
    for word in range(words):
        codeword = row_word(row_value, word)
        value, status = ecc.decode(codeword)
        data.append(value)
        if status == 'single':
            singles += 1
            fixed = ecc.encode(value) << 72 * word
            corrected |= fixed
            # a probe writes back one codeword, so each corrected word is a row of its own
            if info.table != TREE:
                info.singles.append((row, row_value & ~(WORD_MASK << 72 * word) | fixed))
        else:
            corrected |= codeword << 72 * word
            doubles += status == 'double'
    info.rows.append(row)

    # the walker counts a node once, and a double error hides a single one beside it
    if info.table == TREE:
        singles = int(singles > 0 and not doubles)
        doubles = int(doubles > 0)
        if singles:
            info.singles.append((row, corrected))
    info.single_words += singles
    info.double_words += doubles
    return data, doubles > 0


def _node(word1: int) -> tuple[int, int, int, int, int, bool, bool, int]:
    return (word1 & 0x1FF, word1 >> 9 & 0xF, word1 >> 13 & 0xF, word1 >> 17 & 0x3F,
            word1 >> 23 & 0x3F, bool(word1 >> 29 & 1), bool(word1 >> 30 & 1), word1 >> 31 & 0xFFF)


def tree_test(value: int, threshold: int, length: int) -> bool:
    """One node test: a range test for length 0, else the first min(length, 32) bits of the
    slot, the others cleared, equal to the threshold."""
    value &= 0xFFFFFFFF
    threshold &= 0xFFFFFFFF
    if length == 0:
        return value >= threshold
    mask = 0xFFFFFFFF << 32 - min(length, 32) & 0xFFFFFFFF
    return value & mask == threshold


def walk(tables: Tables, walker: int, key_slots) -> tuple[Result, LookupInfo]:
    """Walk the tree for a key (16 slots or a Context); walker only labels the counts."""
    slots = getattr(key_slots, 'slots', key_slots)
    rows = tables.tree
    info = LookupInfo(table=TREE, walker=walker)

    # header
    (_, word1), double = _read_row(rows[0], 2, 0, info)
    if double:
        return Result(error=True), info
    base, slot_a, slot_b, length_a, length_b, leaf, _, _ = _node(word1)
    if leaf:
        return Result(), info
    row = 4 * base

    for _ in range(MAX_DEPTH):
        (word0, word1), double = _read_row(rows[row], 2, row, info)
        if double:
            return Result(error=True), info
        base, next_a, next_b, next_length_a, next_length_b, leaf, match, rule = _node(word1)
        if leaf:
            return (Result(valid=True, rule=rule) if match else Result()), info
        a = tree_test(slots[slot_a], word0, length_a)
        b = tree_test(slots[slot_b], word0 >> 32, length_b)
        row = 4 * base + 2 * b + a
        slot_a, slot_b, length_a, length_b = next_a, next_b, next_length_a, next_length_b

    return Result(error=True), info


def flow_probe(tables: Tables, ctx, info: LookupInfo | None = None) -> Result | None:
    """Probe the flow table; None when the packet is not probed."""
    if not (ctx.flag(PF_IPV4) and ctx.flag(PF_L4)):
        return None
    info = info if info is not None else LookupInfo(table=FLOW)
    key = ctx.flow_key()
    word0_key = key >> 40
    word1_key = key & ((1 << 40) - 1)
    result = Result()
    error = False
    for row in flow_rows(key):
        (word0, word1), double = _read_row(tables.flow[row], 2, row, info)
        error |= double
        hit = not double and word1 >> 40 & 1 and word0 == word0_key and word1 & ((1 << 40) - 1) == word1_key
        if hit and not result.valid:
            result = Result(valid=True, rule=word1 >> 41 & 0xFFF)
    return Result(error=True) if error else result


def dest_probe(tables: Tables, ctx, info: LookupInfo | None = None) -> Result | None:
    """Probe the destination table; None when the packet is not probed."""
    if not ctx.flag(PF_IPV4):
        return None
    info = info if info is not None else LookupInfo(table=DEST)
    address = ctx.slots[SLOT_DST] & 0xFFFFFFFF
    result = Result()
    error = False
    for row in dest_rows(address):
        (word,), double = _read_row(tables.dest[row], 1, row, info)
        error |= double
        hit = not double and word >> 32 & 1 and word & 0xFFFFFFFF == address
        if hit and not result.valid:
            result = Result(valid=True, rule=word >> 33 & 0xFFF)
    return Result(error=True) if error else result
