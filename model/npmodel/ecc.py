DATA_BITS = 64
WORD_BITS = 72
DATA_MASK = (1 << DATA_BITS) - 1

# hamming position of each data bit: the non-powers of two from 3 to 71
POSITIONS = [p for p in range(1, WORD_BITS) if p & (p - 1)]
INDEX_OF_POSITION = {p: j for j, p in enumerate(POSITIONS)}

# data bits covered by check bits c0 to c6
CHECK_MASKS = [sum(1 << j for j, p in enumerate(POSITIONS) if p >> i & 1) for i in range(7)]


def _parity(value: int) -> int:
    return value.bit_count() & 1


def _checks_by_mask(data: int) -> int:
    checks = 0
    for i, mask in enumerate(CHECK_MASKS):
        checks |= _parity(data & mask) << i
    return checks


# c0 to c6 contributed by each data byte
_BYTE_CHECKS = [[_checks_by_mask(value << 8 * byte) for value in range(256)] for byte in range(8)]


def _checks(data: int) -> int:
    table = _BYTE_CHECKS
    return (table[0][data & 0xFF] ^ table[1][data >> 8 & 0xFF] ^ table[2][data >> 16 & 0xFF]
            ^ table[3][data >> 24 & 0xFF] ^ table[4][data >> 32 & 0xFF] ^ table[5][data >> 40 & 0xFF]
            ^ table[6][data >> 48 & 0xFF] ^ table[7][data >> 56])


def encode(data: int) -> int:
    """Return the 72-bit codeword of a 64-bit data word."""
    data &= DATA_MASK
    checks = _checks(data)
    checks |= (_parity(data) ^ _parity(checks)) << 7
    return data | checks << DATA_BITS


def syndrome(word: int) -> tuple[int, int]:
    """Return (s, p): the 7-bit syndrome and the parity of all 72 bits."""
    data = word & DATA_MASK
    stored = word >> DATA_BITS & 0x7F
    return stored ^ _checks(data), _parity(word & ((1 << WORD_BITS) - 1))


def decode(word: int) -> tuple[int, str]:
    """Return (data, status), status 'clean', 'single' (data corrected) or 'double'."""
    data = word & DATA_MASK
    s, p = syndrome(word)
    if not p:
        return data, 'clean' if s == 0 else 'double'
    if s == 0 or s & (s - 1) == 0:
        return data, 'single'
    if s < WORD_BITS:
        return data ^ 1 << INDEX_OF_POSITION[s], 'single'
    return data, 'double'


def correct(word: int) -> tuple[int, str]:
    """Return (codeword, status) with a single error corrected in the codeword."""
    data, status = decode(word)
    if status == 'single':
        return encode(data), status
    return word, status
