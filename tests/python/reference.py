import ipaddress
import struct
import zlib

ABSENT = 0x0001_0000

# secded by the definition
POSITIONS = [p for p in range(1, 72) if p & (p - 1)]


def secded_encode(data):
    check = 0
    for i in range(7):
        bit = 0
        for j in range(64):
            if POSITIONS[j] >> i & 1:
                bit ^= data >> j & 1
        check |= bit << i
    parity = bin(data).count("1") + bin(check).count("1")
    check |= (parity & 1) << 7
    return data | check << 64


def flip(word, *bits):
    for bit in bits:
        word ^= 1 << bit
    return word


# crc, most significant bit first, init 0, no reflection, no final xor
H0 = 0x04C11DB7
H1 = 0x1EDC6F41


def crc_bits(value, nbits, poly):
    crc = 0
    for i in reversed(range(nbits)):
        top = (crc >> 31 & 1) ^ (value >> i & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if top:
            crc ^= poly
    return crc


def crc_bytes(data, poly):
    return crc_bits(int.from_bytes(data, "big"), 8 * len(data), poly)


def flow_key(src, dst, sport, dport, proto):
    return src << 72 | dst << 40 | sport << 24 | dport << 8 | proto


def flow_rows(key):
    return (3 * crc_bits(key, 104, H0)) >> 23, 1536 + ((3 * crc_bits(key, 104, H1)) >> 23)


def dest_rows(address):
    return (3 * crc_bits(address, 32, H0)) >> 22, 3072 + ((3 * crc_bits(address, 32, H1)) >> 22)


def domain_ipv4(src, dst):
    key = 0x01 << 256 | src << 224 | dst << 192
    return crc_bits(key, 264, H0) & 0xFFF


def domain_ipv6(src, dst):
    key = 0x02 << 256 | src << 128 | dst
    return crc_bits(key, 264, H0) & 0xFFF


def domain_other(dst_mac, src_mac, ethertype):
    key = dst_mac << 208 | src_mac << 160 | ethertype << 144
    return crc_bits(key, 264, H0) & 0xFFF


# table words from the bit positions of the interface
def node_word0(threshold_a, threshold_b):
    return threshold_a | threshold_b << 32


def node_word1(base=0, slot_a=0, slot_b=0, leaf=0, match=0, rule=0, length_a=0, length_b=0):
    return (base | slot_a << 9 | slot_b << 13 | length_a << 17 | length_b << 23 | leaf << 29
            | match << 30 | rule << 31)


def flow_word0(src, dst):
    return dst | src << 32


def flow_word1(sport, dport, proto, rule, valid=1):
    return proto | dport << 8 | sport << 24 | valid << 40 | rule << 41


def dest_entry(dst, rule, valid=1):
    return dst | valid << 32 | rule << 33


def action(code, port=0, priority=0, dscp=0, valid=1):
    return code | port << 2 | priority << 4 | dscp << 12 | valid << 18


BYPASS, CPU, DROP = 0, 1, 2


# frames
MAC_DST = bytes.fromhex("020000000001")
MAC_SRC = bytes.fromhex("020000000002")


def v4(text):
    return int(ipaddress.IPv4Address(text))


def v6(text):
    return int(ipaddress.IPv6Address(text))


def ethernet(ethertype, payload, vlan=None, pcp=0, dst=MAC_DST, src=MAC_SRC, pad=True):
    frame = dst + src
    if vlan is not None:
        frame += struct.pack(">HH", 0x8100, pcp << 13 | vlan)
    frame += struct.pack(">H", ethertype) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + struct.pack("<I", zlib.crc32(frame))


def ipv4(src, dst, proto, payload=b"", dscp=0, ihl=5, version=4, total=None, mf=0, offset=0,
         options=None):
    options = options if options is not None else bytes(4 * ihl - 20 if ihl > 5 else 0)
    total = 4 * ihl + len(payload) if total is None else total
    header = struct.pack(">BBHHHBBHII", version << 4 | ihl, dscp << 2, total, 0x1234,
                         mf << 13 | offset, 64, proto, 0, src, dst)
    return header + options + payload


def ipv6(src, dst, next_header, payload=b"", dscp=0, version=6):
    word = version << 28 | dscp << 22
    return (struct.pack(">IHBB", word, len(payload), next_header, 64) + src.to_bytes(16, "big")
            + dst.to_bytes(16, "big") + payload)


def tcp(sport, dport, flags=0x18):
    return struct.pack(">HHIIBBHHH", sport, dport, 1, 0, 5 << 4, flags, 1024, 0, 0)


def udp(sport, dport, payload=b"\0" * 8):
    return struct.pack(">HHHH", sport, dport, 8 + len(payload), 0) + payload


def v4_slots(port, src, dst, proto, dscp, sport=ABSENT, dport=ABSENT, flags=ABSENT, vlan=ABSENT):
    return [port, vlan, 0x0800, proto, dscp, sport, dport, flags, src, 0, 0, 0, dst, 0, 0, 0]


def v6_slots(port, src, dst, proto, dscp, sport=ABSENT, dport=ABSENT, flags=ABSENT, vlan=ABSENT):
    words = lambda a: [a >> 96 & 0xFFFFFFFF, a >> 64 & 0xFFFFFFFF, a >> 32 & 0xFFFFFFFF, a & 0xFFFFFFFF]
    return [port, vlan, 0x86DD, proto, dscp, sport, dport, flags] + words(src) + words(dst)


def bare_slots(port, ethertype, vlan=ABSENT):
    return [port, vlan, ethertype] + [ABSENT] * 5 + [0] * 8
