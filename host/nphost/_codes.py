POLY_H0 = 0x04C11DB7
POLY_H1 = 0x1EDC6F41


def _table(poly):
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = (value << 1 ^ poly if value & 0x80000000 else value << 1) & 0xFFFFFFFF
        table.append(value)
    return table


_TABLES = {POLY_H0: _table(POLY_H0), POLY_H1: _table(POLY_H1)}


def crc(data: bytes, poly: int) -> int:
    table = _TABLES[poly]
    value = 0
    for byte in data:
        value = (value << 8 & 0xFFFFFFFF) ^ table[(value >> 24) ^ byte]
    return value


def h0(data: bytes) -> int:
    return crc(data, POLY_H0)


def h1(data: bytes) -> int:
    return crc(data, POLY_H1)


# data bit j sits at the j-th Hamming position that is not a power of two
_POSITIONS = [position for position in range(1, 72) if position & (position - 1)][:64]


def ecc_check(data: int) -> int:
    syndrome = 0
    parity = 0
    for bit, position in enumerate(_POSITIONS):
        if data >> bit & 1:
            syndrome ^= position
            parity ^= 1
    check = syndrome & 0x7F
    parity ^= bin(check).count("1") & 1
    return check | parity << 7


def ecc_encode(data: int) -> int:
    return data | ecc_check(data) << 64


def ecc_decode(codeword: int):
    """(data, status) with status 0 clean, 1 corrected, 2 uncorrectable."""
    data = codeword & (1 << 64) - 1
    stored = codeword >> 64 & 0xFF
    syndrome = (stored ^ ecc_check(data)) & 0x7F
    parity = bin(codeword & (1 << 72) - 1).count("1") & 1
    if not parity:
        return data, 0 if syndrome == 0 else 2
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, 1
    if syndrome > 71:
        return data, 2
    return data ^ 1 << _POSITIONS.index(syndrome), 1
