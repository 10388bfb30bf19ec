import struct
import zlib

TPID = 0x8100


def ones_sum(words) -> int:
    total = 0
    for word in words:
        total += word
        total = (total & 0xFFFF) + (total >> 16)
    return total


def header_words(header: bytes) -> list[int]:
    return [int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2)]


def ip_offset(frame: bytes) -> int:
    return 18 if len(frame) >= 22 and frame[12:14] == TPID.to_bytes(2, "big") else 14


def ip_kind(frame: bytes):
    """4 or 6 for a well-formed IPv4 or IPv6 packet as the packet key section defines it,
    else None. The frame carries its FCS, and only its first 96 bytes are parsed."""
    end = min(len(frame) - 4, 96)
    h = ip_offset(frame)
    if h > end:
        return None
    ethertype = int.from_bytes(frame[h - 2:h], "big")
    if ethertype == 0x0800 and h < end:
        version, ihl = frame[h] >> 4, frame[h] & 15
        if version != 4 or ihl < 5 or h + 4 * ihl > end:
            return None
        return 4 if int.from_bytes(frame[h + 2:h + 4], "big") >= 4 * ihl else None
    if ethertype == 0x86DD and h + 40 <= end and frame[h] >> 4 == 6:
        return 6
    return None


def checksum_holds(header: bytes) -> bool:
    return ones_sum(header_words(header)) == 0xFFFF


def recomputed(header: bytes) -> int:
    words = header_words(header[:10] + b"\0\0" + header[12:])
    return ~ones_sum(words) & 0xFFFF


def rewrite(frame: bytes, dscp: int) -> bytes:
    """The frame (with its FCS) as it must leave on a remark rule with the given DSCP."""
    kind = ip_kind(frame)
    if kind is None:
        return bytes(frame)
    h = ip_offset(frame)
    body = bytearray(frame[:-4])
    if kind == 4:
        ihl = body[h] & 15
        old = bytes(body[h:h + 4 * ihl])
        body[h + 1] = dscp << 2 | body[h + 1] & 3
        new = bytes(body[h:h + 4 * ihl])
        if checksum_holds(old):
            checksum = recomputed(new)
        else:
            # a wrong one keeps its error: the receiver's sum is the same before and after
            checksum = incremental(int.from_bytes(old[10:12], "big"),
                                   int.from_bytes(old[0:2], "big"),
                                   int.from_bytes(new[0:2], "big"))
        struct.pack_into("!H", body, h + 10, checksum)
    else:
        body[h] = body[h] & 0xF0 | dscp >> 2
        body[h + 1] = (dscp & 3) << 6 | body[h + 1] & 0x3F
    stored = int.from_bytes(frame[-4:], "little")
    corrected = stored ^ zlib.crc32(bytes(frame[:-4])) ^ zlib.crc32(bytes(body))
    return bytes(body) + corrected.to_bytes(4, "little")


def incremental(checksum: int, old: int, new: int) -> int:
    """HC' = ~(~HC + ~m + m') with end-around carry."""
    return ~ones_sum([~checksum & 0xFFFF, ~old & 0xFFFF, new]) & 0xFFFF


def ipv4_header(dscp=0, ecn=0, ihl=5, identification=0x1234, ttl=64, proto=17, src=0x0A000001,
                dst=0x0A000002, length=None, flags=0, checksum=None, payload_length=8,
                options=None) -> bytes:
    options = bytes(options if options is not None else
                    (i * 37 + 11) & 0xFF for i in range(4 * ihl - 20))
    total = 4 * ihl + payload_length if length is None else length
    header = struct.pack("!BBHHHBBHII", 0x40 | ihl, dscp << 2 | ecn, total, identification,
                         flags, ttl, proto, 0, src, dst) + options
    value = recomputed(header) if checksum is None else checksum
    return header[:10] + struct.pack("!H", value) + header[12:]


def with_sum(target: int, **fields) -> bytes:
    """An IPv4 header whose words other than the checksum sum to target, reached through the
    identification field."""
    header = ipv4_header(identification=0, **fields)
    rest = ones_sum(header_words(header[:10] + b"\0\0" + header[12:]))
    # the identification adds to the sum, so it is the difference in one's complement
    identification = ones_sum([target, ~rest & 0xFFFF])
    if identification == 0xFFFF:
        identification = 0
    header = ipv4_header(identification=identification, **fields)
    assert ones_sum(header_words(header[:10] + b"\0\0" + header[12:])) == target
    return header


def frame(payload: bytes, ethertype: int, vlan=None, minimum=64, dst=b"\x02\0\0\0\0\x0b",
          src=b"\x02\0\0\0\0\x0a") -> bytes:
    tag = b"" if vlan is None else struct.pack("!HH", TPID, vlan)
    body = dst + src + tag + struct.pack("!H", ethertype) + payload
    body += bytes(max(0, minimum - 4 - len(body)))
    return body + struct.pack("<I", zlib.crc32(body))


def ipv6_header(dscp=0, ecn=0, flow=0, next_header=17, payload_length=8,
                src=b"\x20\x01\x0d\xb8" + bytes(11) + b"\x01",
                dst=b"\x20\x01\x0d\xb8" + bytes(11) + b"\x02") -> bytes:
    first = 6 << 28 | (dscp << 2 | ecn) << 20 | flow
    return struct.pack("!IHBB", first, payload_length, next_header, 64) + src + dst
