H0_POLY = 0x04C11DB7
H1_POLY = 0x1EDC6F41

KIND_OTHER = 0x00
KIND_IPV4 = 0x01
KIND_IPV6 = 0x02
DOMAIN_KEY_BITS = 264


def crc32_bits(bits: int, nbits: int, poly: int, crc: int = 0) -> int:
    """CRC-32 one bit at a time, as defined."""
    for i in range(nbits - 1, -1, -1):
        feedback = (crc >> 31 ^ bits >> i) & 1
        crc = crc << 1 & 0xFFFFFFFF
        if feedback:
            crc ^= poly
    return crc


_tables: dict[int, list[int]] = {}


def _byte_table(poly: int) -> list[int]:
    table = _tables.get(poly)
    if table is None:
        table = _tables[poly] = [crc32_bits(byte, 8, poly) for byte in range(256)]
    return table


def crc32(bits: int, nbits: int, poly: int) -> int:
    """CRC-32 of an nbits-long bit string, most significant bit first, init 0, no reflection or final xor."""
    bits &= (1 << nbits) - 1
    head = nbits % 8
    crc = crc32_bits(bits >> (nbits - head), head, poly) if head else 0
    table = _byte_table(poly)
    for shift in range(nbits - head - 8, -1, -8):
        crc = (crc << 8 & 0xFFFFFFFF) ^ table[(crc >> 24) ^ (bits >> shift & 0xFF)]
    return crc


def h0(bits: int, nbits: int) -> int:
    return crc32(bits, nbits, H0_POLY)


def h1(bits: int, nbits: int) -> int:
    return crc32(bits, nbits, H1_POLY)


def bucket_row(hash_value: int, k: int) -> int:
    """Row within a half of 3 x 2^k rows."""
    return 3 * hash_value >> (32 - k)


def domain_key(ctx) -> int:
    """The 264-bit order-domain key of a packet context."""
    from .packet import PF_IPV4, PF_IPV6, SLOT_ETHERTYPE, SLOT_SRC, SLOT_DST
    slots = ctx.slots
    if ctx.flags >> PF_IPV4 & 1:
        fields = slots[SLOT_SRC] << 224 | slots[SLOT_DST] << 192
        kind = KIND_IPV4
    elif ctx.flags >> PF_IPV6 & 1:
        fields = 0
        for i in range(4):
            fields = fields << 32 | slots[SLOT_SRC + i]
        for i in range(4):
            fields = fields << 32 | slots[SLOT_DST + i]
        kind = KIND_IPV6
    else:
        ethertype = slots[SLOT_ETHERTYPE] & 0xFFFF
        fields = ctx.dst_mac << 208 | ctx.src_mac << 160 | ethertype << 144
        kind = KIND_OTHER
    return kind << 256 | fields


def domain_of(ctx) -> int:
    """Order domain: low 12 bits of h0 over the domain key."""
    return h0(domain_key(ctx), DOMAIN_KEY_BITS) & 0xFFF
