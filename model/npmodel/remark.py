import zlib

from .packet import FCS_BYTES, PF_IPV4, PF_IPV6, PF_VLAN, parse

IPV4 = 'ipv4'
IPV6 = 'ipv6'


def rewrite_kind(flags: int) -> str | None:
    """'ipv4', 'ipv6' or None (left unchanged and counted) for a packet's parse flags."""
    if flags >> PF_IPV4 & 1:
        return IPV4
    if flags >> PF_IPV6 & 1:
        return IPV6
    return None


def ip_offset(flags: int) -> int:
    return 18 if flags >> PF_VLAN & 1 else 14


def ones_sum(*words: int) -> int:
    """One's-complement sum of 16-bit words with end-around carry."""
    total = 0
    for word in words:
        total += word & 0xFFFF
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum_update(checksum: int, old: int, new: int) -> int:
    """HC' = ~(~HC + ~m + m') for one changed 16-bit word m -> m'."""
    return ~ones_sum(~checksum, ~old, new) & 0xFFFF


def fcs(data: bytes) -> bytes:
    """The Ethernet FCS of data as its four bytes on the wire."""
    return zlib.crc32(bytes(data)).to_bytes(4, 'little')


def rewrite(data: bytes, flags: int, dscp: int) -> bytes:
    """A frame without its FCS (D) with its DSCP replaced as the parse flags say (D')."""
    kind = rewrite_kind(flags)
    out = bytearray(data)
    h = ip_offset(flags)
    dscp &= 0x3F
    if kind == IPV4:
        old = out[h] << 8 | out[h + 1]
        out[h + 1] = dscp << 2 | out[h + 1] & 0x03
        new = out[h] << 8 | out[h + 1]
        checksum = checksum_update(out[h + 10] << 8 | out[h + 11], old, new)
        out[h + 10:h + 12] = checksum.to_bytes(2, 'big')
    elif kind == IPV6:
        out[h] = out[h] & 0xF0 | dscp >> 2
        out[h + 1] = (dscp & 0x03) << 6 | out[h + 1] & 0x3F
    return bytes(out)


def damage(frame: bytes, offset: int, bit: int) -> bytes:
    """The frame with bit (0 the least significant) of byte offset inverted."""
    out = bytearray(frame)
    out[offset] ^= 1 << bit
    return bytes(out)


def remark_frame(frame: bytes, dscp: int, flags: int | None = None, flip=None) -> bytes:
    """The wire bytes of a remark packet. frame is as received, FCS included, and flags its
    parse flags (parsed from frame when not given). flip = (byte offset, bit) damages the
    stored copy after the parser has read the frame; the rewrite and the FCS correction then
    work on the damaged copy."""
    if flags is None:
        flags = parse(frame, 0).flags
    stored = damage(frame, *flip) if flip is not None else bytes(frame)
    if rewrite_kind(flags) is None:
        return stored
    data, stored_fcs = stored[:-FCS_BYTES], stored[-FCS_BYTES:]
    new = rewrite(data, flags, dscp)
    corrected = bytes(a ^ b ^ c for a, b, c in zip(stored_fcs, fcs(data), fcs(new)))
    return new + corrected


def egress_frame(frame: bytes, decision=None, flags: int | None = None, flip=None,
                 returned: bool = False) -> bytes:
    """The wire bytes of any frame that egress sends: a frame returned by the host as the
    host wrote it, a remark packet rewritten, any other the stored copy."""
    if returned:
        return bytes(frame)
    if decision is not None and getattr(decision, 'remark', False):
        return remark_frame(frame, decision.dscp, flags, flip)
    return damage(frame, *flip) if flip is not None else bytes(frame)


def unchanged(decision, flags: int) -> bool:
    """A remark packet that leaves unchanged and counts in counter 0x0041."""
    return bool(getattr(decision, 'remark', False)) and not decision.error and rewrite_kind(flags) is None


def ipv4_header_ok(data: bytes, flags: int) -> bool:
    """The receiver's check of an IPv4 header: its words sum to 0xFFFF."""
    h = ip_offset(flags)
    length = 4 * (data[h] & 0xF)
    words = [data[h + i] << 8 | data[h + i + 1] for i in range(0, length, 2)]
    return ones_sum(*words) == 0xFFFF
