import json

from . import crc, ecc

TREE = 0
FLOW = 1
DEST = 2
ACTION = 3

TABLE_NAMES = {'tree': TREE, 'flow': FLOW, 'dest': DEST, 'destination': DEST, 'action': ACTION}
TABLE_WORDS = {TREE: 4096, FLOW: 6144, DEST: 6144, ACTION: 2048}

TREE_ROWS = 2048
FLOW_HALF = 1536
DEST_HALF = 3072
RULES = 2048
WORD_MASK = (1 << 72) - 1


def row_word(row: int, word: int) -> int:
    """Codeword `word` (0 or 1) of a 144-bit row."""
    return row >> 72 * word & WORD_MASK


class Tables:
    """The four table images as stored codewords."""

    def __init__(self):
        self.tree = [0] * TREE_ROWS
        self.flow = [0] * (2 * FLOW_HALF)
        self.dest = [0] * (2 * DEST_HALF)
        self.action = [0] * RULES

    def copy(self) -> 'Tables':
        other = Tables()
        other.tree = list(self.tree)
        other.flow = list(self.flow)
        other.dest = list(self.dest)
        other.action = list(self.action)
        return other

    @staticmethod
    def check_address(table: int, word_addr: int) -> None:
        if table not in TABLE_WORDS:
            raise ValueError(f'no table {table}')
        if not 0 <= word_addr < TABLE_WORDS[table]:
            raise ValueError(f'word address {word_addr} outside table {table}')

    def write_codeword(self, table: int, word_addr: int, codeword: int) -> None:
        """Store a codeword as given."""
        self.check_address(table, word_addr)
        codeword &= WORD_MASK
        if table == TREE:
            row, word = divmod(word_addr, 2)
            shift = 72 * word
            self.tree[row] = self.tree[row] & ~(WORD_MASK << shift) | codeword << shift
        elif table == FLOW:
            row, word = divmod(word_addr, 2)
            shift = 72 * word
            self.flow[row] = self.flow[row] & ~(WORD_MASK << shift) | codeword << shift
        elif table == DEST:
            self.dest[word_addr] = codeword
        else:
            self.action[word_addr] = codeword

    def write_word(self, table: int, word_addr: int, data64: int, flip: int = 0) -> None:
        """Store a data word with its check bits, XOR flip."""
        self.write_codeword(table, word_addr, ecc.encode(data64) ^ flip)

    def read_word(self, table: int, word_addr: int) -> int:
        """The codeword as stored."""
        self.check_address(table, word_addr)
        if table == TREE:
            row, word = divmod(word_addr, 2)
            return row_word(self.tree[row], word)
        if table == FLOW:
            row, word = divmod(word_addr, 2)
            return row_word(self.flow[row], word)
        if table == DEST:
            return self.dest[word_addr]
        return self.action[word_addr]

    def load_image(self, image) -> None:
        """Write an image: {table: {address: data}} or {table: [[address, data], ...]}, tables by
        number or name, optionally under "tables" (the host compiler's JSON)."""
        if 'tables' in image:
            image = image['tables']
        for name, words in image.items():
            if str(name).isdigit():
                table = int(name)
            elif name in TABLE_NAMES:
                table = TABLE_NAMES[name]
            else:
                raise ValueError(f'no table {name!r}')
            pairs = words.items() if isinstance(words, dict) else words
            for address, data in pairs:
                self.write_word(table, _number(address), _number(data))

    @classmethod
    def from_image(cls, image) -> 'Tables':
        tables = cls()
        tables.load_image(image)
        return tables

    @classmethod
    def from_json(cls, path: str) -> 'Tables':
        with open(path) as handle:
            return cls.from_image(json.load(handle))


def _number(value) -> int:
    return int(value, 0) if isinstance(value, str) else int(value)


def flow_rows(key104: int) -> tuple[int, int]:
    """Candidate flow-table rows of a 104-bit flow key."""
    return (crc.bucket_row(crc.h0(key104, 104), 9),
            FLOW_HALF + crc.bucket_row(crc.h1(key104, 104), 9))


def dest_rows(addr: int) -> tuple[int, int]:
    """Candidate destination-table rows of an IPv4 address."""
    return (crc.bucket_row(crc.h0(addr, 32), 10),
            DEST_HALF + crc.bucket_row(crc.h1(addr, 32), 10))


# field packing for images

def node_words(threshold_a=0, threshold_b=0, child_base=0, slot_a=0, slot_b=0,
               leaf=False, match=False, rule=0, length_a=0, length_b=0) -> tuple[int, int]:
    word0 = (threshold_a & 0xFFFFFFFF) | (threshold_b & 0xFFFFFFFF) << 32
    word1 = (child_base & 0x1FF | (slot_a & 0xF) << 9 | (slot_b & 0xF) << 13
             | (length_a & 0x3F) << 17 | (length_b & 0x3F) << 23
             | int(leaf) << 29 | int(match) << 30 | (rule & 0xFFF) << 31)
    return word0, word1


def flow_words(src, dst, sport, dport, proto, rule, valid=True) -> tuple[int, int]:
    word0 = dst & 0xFFFFFFFF | (src & 0xFFFFFFFF) << 32
    word1 = (proto & 0xFF | (dport & 0xFFFF) << 8 | (sport & 0xFFFF) << 24
             | int(valid) << 40 | (rule & 0xFFF) << 41)
    return word0, word1


def dest_word(dst, rule, valid=True) -> int:
    return dst & 0xFFFFFFFF | int(valid) << 32 | (rule & 0xFFF) << 33


def action_word(action, port=0, priority=0, dscp=0, valid=True) -> int:
    return (action & 3 | (port & 3) << 2 | (priority & 0xFF) << 4 | (dscp & 0x3F) << 12
            | int(valid) << 18)


Tables.flow_rows = staticmethod(flow_rows)
Tables.dest_rows = staticmethod(dest_rows)
