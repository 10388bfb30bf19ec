import random

import pytest

from npmodel import crc, packet, tables
from reference import (H0, H1, crc_bits, crc_bytes, dest_rows, domain_ipv4, domain_ipv6,
                       domain_other, ethernet, flow_key, flow_rows, ipv4, ipv6, tcp, udp, v4, v6)

rng = random.Random(32)


def test_reference_crc_against_catalogue():
    """Interface, Hash functions: h0 is CRC-32/CKSUM without its final inversion."""
    # the catalogue check value of CRC-32/CKSUM over "123456789" is 0x765E7680
    assert crc_bytes(b"123456789", H0) == 0x765E7680 ^ 0xFFFFFFFF


@pytest.mark.parametrize("nbits", [8, 32, 104, 264])
def test_h0_h1_on_keys(nbits):
    """Interface, Hash functions: h0 and h1, most significant bit first, init zero."""
    for _ in range(50):
        key = rng.getrandbits(nbits)
        assert crc.h0(key, nbits) == crc_bits(key, nbits, H0)
        assert crc.h1(key, nbits) == crc_bits(key, nbits, H1)


def test_h1_hand_value():
    """Interface, Hash functions: a one-bit key gives the polynomial itself."""
    assert crc.h1(1, 1) == H1
    assert crc.h0(1, 1) == H0
    assert crc.h1(0, 104) == 0


def test_bucket_row():
    """Interface, Hash functions: row (3 x h) >> (32 - k) over N = 3 x 2^k rows."""
    assert crc.bucket_row(0xFFFFFFFF, 9) == 1535
    assert crc.bucket_row(0xFFFFFFFF, 10) == 3071
    assert crc.bucket_row(0x55555556, 9) == 512
    for _ in range(200):
        h = rng.getrandbits(32)
        assert crc.bucket_row(h, 9) == (3 * h) >> 23
        assert crc.bucket_row(h, 10) == (3 * h) >> 22


def test_flow_rows():
    """Interface, Flow entry: choice 0 row (3 x h0) >> 23, choice 1 row 1,536 + (3 x h1) >> 23."""
    for _ in range(200):
        key = flow_key(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
                       rng.getrandbits(16), rng.choice((6, 17)))
        rows = flow_rows(key)
        assert tuple(tables.flow_rows(key)) == rows
        assert 0 <= rows[0] < 1536 <= rows[1] < 3072


def test_dest_rows():
    """Interface, Destination entry: choice 0 row (3 x h0) >> 22, choice 1 3,072 + (3 x h1) >> 22."""
    for _ in range(200):
        address = rng.getrandbits(32)
        rows = dest_rows(address)
        assert tuple(tables.dest_rows(address)) == rows
        assert 0 <= rows[0] < 3072 <= rows[1] < 6144


def test_domain_ipv4():
    """Interface, Order domain: kind 0x01, source and destination address, low 12 bits of h0."""
    src, dst = v4("10.1.2.3"), v4("192.168.7.9")
    ctx = packet.parse(ethernet(0x0800, ipv4(src, dst, 6, tcp(1234, 80))), 1)
    assert ctx.domain == domain_ipv4(src, dst)
    assert crc.domain_key(ctx) == 0x01 << 256 | src << 224 | dst << 192


def test_domain_ipv6():
    """Interface, Order domain: kind 0x02, 128-bit source and destination."""
    src, dst = v6("2001:db8::1"), v6("2001:db8:5::77")
    ctx = packet.parse(ethernet(0x86DD, ipv6(src, dst, 17, udp(53, 5353))), 0)
    assert ctx.domain == domain_ipv6(src, dst)


def test_domain_other():
    """Interface, Order domain: kind 0x00, destination MAC, source MAC, EtherType."""
    frame = ethernet(0x88CC, bytes(46))
    ctx = packet.parse(frame, 2)
    assert ctx.domain == domain_other(0x020000000001, 0x020000000002, 0x88CC)


def test_domain_malformed_ip_uses_macs():
    """Interface, Order domain: a malformed IPv4 packet is "any other" (kind 0x00)."""
    frame = ethernet(0x0800, ipv4(v4("10.0.0.1"), v4("10.0.0.2"), 6, tcp(1, 2), ihl=4))
    ctx = packet.parse(frame, 0)
    assert ctx.domain == domain_other(0x020000000001, 0x020000000002, 0x0800)


def test_domain_tagged_other():
    """Interface, Order domain: EtherType after the 802.1Q tag."""
    frame = ethernet(0x0806, bytes(28), vlan=100)
    assert packet.parse(frame, 3).domain == domain_other(0x020000000001, 0x020000000002, 0x0806)


def test_domain_hand_value():
    """Interface, Order domain: a hand-built key, CRC worked by the bitwise reference."""
    # all-zero addresses leave the kind byte followed by 256 zero bits
    value = crc_bits(0x01 << 256, 264, H0) & 0xFFF
    ctx = packet.parse(ethernet(0x0800, ipv4(0, 0, 17, udp(1, 1))), 0)
    assert ctx.domain == value
