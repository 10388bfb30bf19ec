import pytest

from npmodel import packet
from reference import (ABSENT, bare_slots, domain_ipv4, ethernet, ipv4, ipv6, tcp, udp, v4, v4_slots,
                       v6, v6_slots)

VLAN, IPV4, IPV6, L4, TCP, FRAG, MALFORMED = (1 << bit for bit in range(7))
SRC, DST = v4("10.1.0.7"), v4("10.2.0.9")
SRC6, DST6 = v6("2001:db8:1::7"), v6("2001:db8:2:3:4:5:6:9")


def parse(frame, port=0):
    return packet.parse(frame, port)


def check(frame, port, slots, flags):
    ctx = parse(frame, port)
    assert [hex(s) for s in ctx.slots] == [hex(s) for s in slots]
    assert ctx.flags == flags
    assert ctx.port == port
    assert ctx.length == len(frame)
    return ctx


def test_ipv4_tcp_untagged():
    """Interface, Packet key: IPv4 TCP, slots 0 to 15 and flags 1, 3, 4."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(40000, 443, flags=0x12), dscp=46))
    check(frame, 2, v4_slots(2, SRC, DST, 6, 46, 40000, 443, 0x12), IPV4 | L4 | TCP)


def test_ipv4_udp_tagged():
    """Interface, Packet key: 802.1Q VLAN slot [11:0], EtherType after the tag, UDP without flags."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, udp(53, 1053), dscp=10), vlan=0xABC, pcp=5)
    check(frame, 1, v4_slots(1, SRC, DST, 17, 10, 53, 1053, vlan=0xABC), VLAN | IPV4 | L4)


def test_tagged_vlan_zero():
    """Interface, Packet key: a tag with VID 0 is present and gives slot 1 = 0."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, udp(1, 2)), vlan=0)
    check(frame, 0, v4_slots(0, SRC, DST, 17, 0, 1, 2, vlan=0), VLAN | IPV4 | L4)


def test_ipv4_options():
    """Interface, Packet key: IPv4 with options (IHL 8), ports after the options."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(1000, 2000, flags=0x02), ihl=8,
                                  options=bytes([1] * 12)))
    check(frame, 0, v4_slots(0, SRC, DST, 6, 0, 1000, 2000, 0x02), IPV4 | L4 | TCP)


def test_ipv4_options_tagged_ihl15():
    """Interface, Packet key: IHL 15 behind a tag, ports at byte 78 within the 96 parsed."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(7, 8, flags=0xFF), ihl=15), vlan=7)
    check(frame, 3, v4_slots(3, SRC, DST, 6, 0, 7, 8, 0xFF, vlan=7), VLAN | IPV4 | L4 | TCP)


def test_ipv4_other_protocol():
    """Interface, Packet key: ICMP has protocol and DSCP, ports and flags absent."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 1, bytes(16), dscp=63))
    check(frame, 0, v4_slots(0, SRC, DST, 1, 63), IPV4)


def test_ipv4_first_fragment():
    """Interface, Packet key: a first fragment (MF set, offset 0) keeps its ports."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, udp(5000, 6000), mf=1))
    check(frame, 0, v4_slots(0, SRC, DST, 17, 0, 5000, 6000), IPV4 | L4 | FRAG)


def test_ipv4_nonfirst_fragment():
    """Interface, Packet key: a non-first fragment has its ports absent."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, udp(5000, 6000), offset=185))
    check(frame, 0, v4_slots(0, SRC, DST, 17, 0), IPV4 | FRAG)


def test_ipv4_last_fragment_tcp():
    """Interface, Packet key: a last fragment (MF clear, offset non-zero) is a non-first fragment."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(5000, 6000), offset=1))
    ctx = parse(frame)
    assert ctx.slots[5:8] == [ABSENT] * 3
    assert ctx.flags & (L4 | FRAG | IPV4) == FRAG | IPV4


@pytest.mark.parametrize("case", ["version", "ihl", "total", "past_frame"])
def test_ipv4_malformed(case):
    """Interface, Packet key: malformed IPv4 keeps slots 0 to 2, 3 to 7 absent, 8 to 15 zero."""
    if case == "version":
        body = ipv4(SRC, DST, 6, tcp(1, 2), version=6)
    elif case == "ihl":
        body = ipv4(SRC, DST, 6, tcp(1, 2), ihl=4)
    elif case == "total":
        body = ipv4(SRC, DST, 6, tcp(1, 2), total=19)
    else:
        # IHL 15 is 60 bytes, the frame carries 46 after the Ethernet header
        body = ipv4(SRC, DST, 6, b"", ihl=15)[:46]
    frame = ethernet(0x0800, body, vlan=12)
    check(frame, 1, bare_slots(1, 0x0800, vlan=12), VLAN | MALFORMED)


def test_ipv4_total_length_equal_header_is_good():
    """Interface, Packet key: total length equal to 4 x IHL is not malformed."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, udp(1, 2), total=20))
    assert parse(frame).flags & MALFORMED == 0
    assert parse(frame).flags & IPV4


def test_payload_after_96_bytes_ignored():
    """Interface, Packet key: bytes after the 96 parsed bytes never change the key."""
    base = ipv4(SRC, DST, 6, tcp(11, 22))
    short = ethernet(0x0800, base + bytes(100))
    long = ethernet(0x0800, base + bytes(range(100)) + bytes(300))
    a, b = parse(short), parse(long)
    assert a.slots == b.slots and a.flags == b.flags


def test_96_byte_limit_bytes_96_on():
    """Interface, Packet key: frames differing only from byte 96 on give one key."""
    head = ethernet(0x0800, ipv4(SRC, DST, 17, udp(9, 10)) + bytes(100))[:96]
    one = head + bytes(40)
    two = head + bytes([0xFF]) * 40
    a, b = parse(one), parse(two)
    assert a.slots == b.slots == v4_slots(0, SRC, DST, 17, 0, 9, 10)


def test_ipv6_tcp():
    """Interface, Packet key: IPv6 address words, slot 8 holds bits [127:96]."""
    frame = ethernet(0x86DD, ipv6(SRC6, DST6, 6, tcp(33000, 22, flags=0x11), dscp=34))
    check(frame, 1, v6_slots(1, SRC6, DST6, 6, 34, 33000, 22, 0x11), IPV6 | L4 | TCP)


def test_ipv6_udp_tagged():
    """Interface, Packet key: IPv6 UDP behind a tag."""
    frame = ethernet(0x86DD, ipv6(SRC6, DST6, 17, udp(500, 4500)), vlan=4095)
    check(frame, 2, v6_slots(2, SRC6, DST6, 17, 0, 500, 4500, vlan=4095), VLAN | IPV6 | L4)


def test_ipv6_extension_header_not_followed():
    """Interface, Packet key: next header 0 (hop-by-hop) is not followed, ports absent."""
    frame = ethernet(0x86DD, ipv6(SRC6, DST6, 0, bytes([6, 0]) + bytes(6) + tcp(1, 2)))
    check(frame, 0, v6_slots(0, SRC6, DST6, 0, 0), IPV6)


def test_ipv6_bad_version():
    """Interface, Packet key: IPv6 with version not 6 is malformed."""
    frame = ethernet(0x86DD, ipv6(SRC6, DST6, 6, tcp(1, 2), version=4))
    check(frame, 0, bare_slots(0, 0x86DD), MALFORMED)


def test_ipv6_header_past_frame():
    """Interface, Packet key: an IPv6 fixed header past the frame is malformed."""
    frame = ethernet(0x86DD, ipv6(SRC6, DST6, 6)[:30], pad=False)
    check(frame, 0, bare_slots(0, 0x86DD), MALFORMED)


@pytest.mark.parametrize("ethertype", [0x0806, 0x88CC, 0x8847])
def test_non_ip(ethertype):
    """Interface, Packet key: non-IP, slots 3 to 7 absent, addresses zero, no flags."""
    frame = ethernet(ethertype, bytes(range(46)))
    check(frame, 3, bare_slots(3, ethertype), 0)


def test_non_ip_tagged():
    """Interface, Packet key: a tagged non-IP frame sets only the tag flag."""
    frame = ethernet(0x0806, bytes(46), vlan=1)
    check(frame, 0, bare_slots(0, 0x0806, vlan=1), VLAN)


def test_double_tag_is_not_followed():
    """Interface, Packet key: EtherType after at most one tag, outer VID in slot 1."""
    inner = bytes.fromhex("8100 0064 0800".replace(" ", "")) + ipv4(SRC, DST, 6, tcp(1, 2))
    frame = ethernet(0x8100, inner[2:], vlan=200, pad=True)
    ctx = parse(frame)
    assert ctx.slots[1] == 200 and ctx.slots[2] == 0x8100
    assert ctx.slots[3:8] == [ABSENT] * 5 and ctx.slots[8:] == [0] * 8
    assert ctx.flags == VLAN


def test_absent_value():
    """Interface, Packet key: the absent value is 0x0001_0000."""
    assert packet.ABSENT == 0x0001_0000 == ABSENT


def test_fragments_share_domain():
    """Design review S2: every fragment of a datagram is in the first fragment's domain."""
    first = parse(ethernet(0x0800, ipv4(SRC, DST, 17, udp(5000, 6000), mf=1)))
    middle = parse(ethernet(0x0800, ipv4(SRC, DST, 17, bytes(40), mf=1, offset=3)))
    last = parse(ethernet(0x0800, ipv4(SRC, DST, 17, bytes(40), offset=8)))
    other_flow = parse(ethernet(0x0800, ipv4(SRC, DST, 6, tcp(1, 2))))
    assert first.domain == middle.domain == last.domain == other_flow.domain == domain_ipv4(SRC, DST)
    assert middle.slots[5] == ABSENT and last.slots[5] == ABSENT


def test_ipv4_total_length_past_frame_is_not_malformed():
    """Interface, Packet key: a total length larger than the frame is not among the malformed cases."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(3, 4, flags=0x10), total=1400))
    check(frame, 0, v4_slots(0, SRC, DST, 6, 0, 3, 4, 0x10), IPV4 | L4 | TCP)


def test_ipv6_payload_length_ignored():
    """Interface, Packet key: IPv6 is malformed only for its version or a cut fixed header."""
    body = bytearray(ipv6(SRC6, DST6, 17, udp(7, 9)))
    body[4:6] = (9000).to_bytes(2, "big")
    check(ethernet(0x86DD, bytes(body)), 0, v6_slots(0, SRC6, DST6, 17, 0, 7, 9), IPV6 | L4)


def test_ports_in_fcs_are_absent():
    """Ingress unit, Parser: ports are checked against the frame without its FCS."""
    # IHL 15 header ends at byte 74, the frame without FCS is 74 bytes
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, b"", ihl=15, total=80))
    assert len(frame) == 78
    check(frame, 0, v4_slots(0, SRC, DST, 6, 0), IPV4 | TCP)


def test_tcp_flags_past_frame_absent():
    """Ingress unit, Parser: the TCP flags slot needs the flags byte inside the frame."""
    # ports at bytes 74 to 77, flags byte at 87, the frame without FCS is 80 bytes
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(1111, 2222, flags=0x3F)[:6], ihl=15))
    assert len(frame) == 84
    check(frame, 0, v4_slots(0, SRC, DST, 6, 0, 1111, 2222), IPV4 | L4 | TCP)


def test_tcp_flags_last_byte_of_frame():
    """Ingress unit, Parser: a flags byte that is the last byte before the FCS is present."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 6, tcp(1111, 2222, flags=0x3F)[:14], ihl=15))
    check(frame, 0, v4_slots(0, SRC, DST, 6, 0, 1111, 2222, 0x3F), IPV4 | L4 | TCP)


def test_header_ending_in_fcs_is_malformed():
    """Ingress unit, Parser: an IPv4 header that ends inside the FCS runs past the frame."""
    frame = ethernet(0x0800, ipv4(SRC, DST, 17, b"", ihl=15)[:58])
    assert len(frame) == 76
    check(frame, 0, bare_slots(0, 0x0800), MALFORMED)
