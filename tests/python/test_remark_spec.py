import random
import struct
import zlib

import pytest

import remark_reference as ref
from nphost.gen import KINDS, Generator

DSCPS = (0, 1, 10, 31, 32, 46, 63)


def model_rewrite(frame: bytes, dscp: int, port: int = 0) -> bytes:
    from npmodel.remark import remark_frame
    from npmodel.packet import parse
    return remark_frame(frame, dscp, parse(frame, port).flags)


def ipv4_frame(header: bytes, vlan=None, payload_length=8) -> bytes:
    return ref.frame(header + bytes((7 * i + 3) & 0xFF for i in range(payload_length)), 0x0800,
                     vlan=vlan)


def changed(before: bytes, after: bytes) -> set:
    return {i for i, (a, b) in enumerate(zip(before, after)) if a != b}


def checksum_of(frame: bytes) -> int:
    h = ref.ip_offset(frame)
    return int.from_bytes(frame[h + 10:h + 12], "big")


def header_of(frame: bytes) -> bytes:
    h = ref.ip_offset(frame)
    return frame[h:h + 4 * (frame[h] & 15)]


# edge headers: the words other than the checksum sum to 0xFFFF, so the right checksum is
# 0x0000 and 0xFFFF passes the receiver's check as well
def edge_headers():
    zero = ref.with_sum(0xFFFF, dscp=0, ecn=1)
    assert checksum_of(ipv4_frame(zero)) == 0 and ref.checksum_holds(zero)
    ones = zero[:10] + b"\xff\xff" + zero[12:]
    assert ref.checksum_holds(ones)
    return zero, ones


def folding_header(dscp_new, **fields):
    """A header whose sum after the remark to dscp_new folds to 0xFFFF, so the new checksum
    is 0x0000."""
    old_dscp = fields.pop("dscp", 5)
    ecn = fields.get("ecn", 0)
    shift = (old_dscp << 2 | ecn) - (dscp_new << 2 | ecn)
    header = ref.with_sum(ref.ones_sum([0xFFFF, shift & 0xFFFF]) if shift >= 0
                          else ref.ones_sum([0xFFFF, ~(-shift) & 0xFFFF]), dscp=old_dscp, **fields)
    after = bytearray(header)
    after[1] = dscp_new << 2 | ecn
    assert ref.ones_sum(ref.header_words(bytes(after[:10]) + b"\0\0" + bytes(after[12:]))) == 0xFFFF
    return header


def test_reference_checksum_edges():
    """The reference itself on the edge values, worked by hand from the interface's formula."""
    zero, ones = edge_headers()
    m = int.from_bytes(zero[:2], "big")
    assert ref.incremental(0x0000, m, m) == 0x0000
    assert ref.incremental(0xFFFF, m, m) == 0x0000
    assert ref.incremental(0x0000, m, m + 4) == ~4 & 0xFFFF
    header = folding_header(46)
    frame = ref.rewrite(ipv4_frame(header), 46)
    assert checksum_of(frame) == 0x0000 and ref.checksum_holds(header_of(frame))


@pytest.mark.parametrize("vlan", [None, 0x0123], ids=["untagged", "tagged"])
@pytest.mark.parametrize("ihl", [5, 6, 10, 15])
def test_ipv4_against_reference(vlan, ihl):
    rng = random.Random(ihl)
    for dscp_old in DSCPS:
        for ecn in range(4):
            header = ref.ipv4_header(dscp=dscp_old, ecn=ecn, ihl=ihl,
                                     identification=rng.getrandbits(16), ttl=rng.getrandbits(8),
                                     src=rng.getrandbits(32), dst=rng.getrandbits(32))
            frame = ipv4_frame(header, vlan)
            h = ref.ip_offset(frame)
            for dscp in DSCPS:
                got = model_rewrite(frame, dscp)
                assert got == ref.rewrite(frame, dscp)
                assert got[h + 1] == dscp << 2 | ecn
                assert ref.checksum_holds(header_of(got))
                assert checksum_of(got) == ref.recomputed(header_of(got))
                assert got[-4:] == zlib.crc32(got[:-4]).to_bytes(4, "little")
                assert changed(frame[:-4], got[:-4]) <= {h + 1, h + 10, h + 11}


@pytest.mark.parametrize("vlan", [None, 7], ids=["untagged", "tagged"])
def test_ipv4_checksum_edges(vlan):
    zero, ones = edge_headers()
    for header, name in ((zero, "0x0000"), (ones, "0xFFFF")):
        frame = ipv4_frame(header, vlan)
        for dscp in (0, 1, 46, 63):
            got = model_rewrite(frame, dscp)
            assert got == ref.rewrite(frame, dscp), (name, dscp)
            assert ref.checksum_holds(header_of(got)), (name, dscp)
    # the update is made even when the DSCP stays, so 0xFFFF leaves as 0x0000
    got = model_rewrite(ipv4_frame(ones, vlan), 0)
    assert checksum_of(got) == 0x0000
    assert model_rewrite(ipv4_frame(zero, vlan), 0) == ipv4_frame(zero, vlan)
    for dscp in (0, 1, 46, 63):
        frame = ipv4_frame(folding_header(dscp, ecn=2), vlan)
        got = model_rewrite(frame, dscp)
        assert checksum_of(got) == 0x0000 and got == ref.rewrite(frame, dscp)


def test_ipv4_wrong_checksum_stays_wrong():
    rng = random.Random(3)
    for number in range(200):
        header = ref.ipv4_header(dscp=rng.getrandbits(6), ecn=rng.getrandbits(2),
                                 ihl=rng.choice((5, 5, 8, 15)), identification=rng.getrandbits(16))
        wrong = header[:10] + struct.pack("!H", rng.getrandbits(16)) + header[12:]
        if ref.checksum_holds(wrong):
            continue
        frame = ipv4_frame(wrong, vlan=rng.choice((None, 9)))
        dscp = rng.getrandbits(6)
        got = model_rewrite(frame, dscp)
        assert got == ref.rewrite(frame, dscp)
        before = ref.ones_sum(ref.header_words(header_of(frame)))
        after = ref.ones_sum(ref.header_words(header_of(got)))
        assert after == before != 0xFFFF


@pytest.mark.parametrize("vlan", [None, 0x0FFF], ids=["untagged", "tagged"])
def test_ipv6_bytes(vlan):
    rng = random.Random(6)
    for dscp_old in DSCPS:
        for ecn in range(4):
            flow = rng.getrandbits(20)
            frame = ref.frame(ref.ipv6_header(dscp=dscp_old, ecn=ecn, flow=flow) + bytes(8),
                              0x86DD, vlan=vlan)
            h = ref.ip_offset(frame)
            for dscp in DSCPS:
                got = model_rewrite(frame, dscp)
                assert got == ref.rewrite(frame, dscp)
                assert got[h] >> 4 == 6 and got[h] & 15 == dscp >> 2
                assert got[h + 1] >> 6 == dscp & 3
                assert got[h + 1] >> 4 & 3 == ecn
                assert int.from_bytes(got[h + 1:h + 4], "big") & 0xFFFFF == flow
                assert changed(frame[:-4], got[:-4]) <= {h, h + 1}
                assert got[-4:] == zlib.crc32(got[:-4]).to_bytes(4, "little")


def test_not_rewritten():
    """Frames that are neither well-formed IPv4 nor IPv6 leave as they came."""
    header = ref.ipv4_header(dscp=3)
    frames = [
        ref.frame(bytes(46), 0x0806),
        ref.frame(header, 0x86DD),
        ref.frame(bytes([0x45]) + header[1:], 0x88A8),
        ref.frame(struct.pack("!HH", 0x8100, 5) + struct.pack("!H", 0x0800) + header, 0x8100),
        ref.frame(bytes([0x55]) + header[1:], 0x0800),
        ref.frame(bytes([0x44]) + header[1:], 0x0800),
        ref.frame(header[:2] + struct.pack("!H", 19) + header[4:], 0x0800),
        ref.frame(ref.ipv6_header()[:1].replace(b"\x60", b"\x40") + ref.ipv6_header()[1:], 0x86DD),
    ]
    for frame in frames:
        assert ref.ip_kind(frame) is None
        assert model_rewrite(frame, 46) == frame


def test_frame_store_damage_keeps_wrong_fcs():
    """A bit changed after the receive check, outside the rewritten bytes, leaves the frame
    with the FCS of the undamaged rewrite, so the receiver sees the damage."""
    header = ref.ipv4_header(dscp=8, ecn=1)
    frame = ipv4_frame(header, payload_length=20)
    for byte in (0, 20, 40, 59):
        damaged = bytearray(frame)
        damaged[byte] ^= 0x10
        got = model_rewrite(bytes(damaged), 46)
        intact = model_rewrite(frame, 46)
        assert got[-4:] == intact[-4:]
        assert got[-4:] != zlib.crc32(got[:-4]).to_bytes(4, "little")
        assert got == ref.rewrite(bytes(damaged), 46)


@pytest.mark.parametrize("seed", range(4))
def test_generated_frames(seed):
    generator = Generator(seed=seed)
    rng = random.Random(seed)
    for number in range(600):
        frame = generator.frame(rng.choice(KINDS))
        dscp = rng.getrandbits(6)
        assert model_rewrite(frame, dscp, port=number % 4) == ref.rewrite(frame, dscp), \
            (number, frame.hex())


# faulty rewrites, each of which the cases above must reject

def rfc1141(frame, dscp):
    out = bytearray(ref.rewrite(frame, dscp))
    if ref.ip_kind(frame) == 4:
        h = ref.ip_offset(frame)
        old, new = int.from_bytes(frame[h:h + 2], "big"), int.from_bytes(out[h:h + 2], "big")
        value = ref.ones_sum([int.from_bytes(frame[h + 10:h + 12], "big"), old, ~new & 0xFFFF])
        out[h + 10:h + 12] = value.to_bytes(2, "big")
        out[-4:] = zlib.crc32(bytes(out[:-4])).to_bytes(4, "little")
    return bytes(out)


def recompute_always(frame, dscp):
    out = bytearray(ref.rewrite(frame, dscp))
    if ref.ip_kind(frame) == 4:
        h = ref.ip_offset(frame)
        out[h + 10:h + 12] = ref.recomputed(header_of(bytes(out))).to_bytes(2, "big")
        out[-4:] = zlib.crc32(bytes(out[:-4])).to_bytes(4, "little")
    return bytes(out)


def fcs_from_scratch(frame, dscp):
    out = ref.rewrite(frame, dscp)
    return out[:-4] + zlib.crc32(out[:-4]).to_bytes(4, "little")


def ecn_cleared(frame, dscp):
    out = bytearray(ref.rewrite(frame, dscp))
    h = ref.ip_offset(frame)
    kind = ref.ip_kind(frame)
    if kind == 4 and out[h + 1] & 3:
        out[h + 1] &= 0xFC
    elif kind == 6:
        out[h + 1] &= 0xCF
    return bytes(out)


def untagged_offset(frame, dscp):
    if ref.ip_offset(frame) == 18:
        return frame
    return ref.rewrite(frame, dscp)


@pytest.mark.parametrize("faulty", [rfc1141, recompute_always, fcs_from_scratch, ecn_cleared,
                                    untagged_offset])
def test_faulty_rewrites_are_caught(monkeypatch, faulty):
    import sys
    this = sys.modules[__name__]
    monkeypatch.setattr(this, "model_rewrite", lambda frame, dscp, port=0: faulty(frame, dscp))
    cases = [lambda: test_ipv4_against_reference(7, 5), lambda: test_ipv4_checksum_edges(None),
             test_ipv4_wrong_checksum_stays_wrong, lambda: test_ipv6_bytes(7),
             test_frame_store_damage_keeps_wrong_fcs]
    caught = 0
    for case in cases:
        try:
            case()
        except AssertionError:
            caught += 1
    assert caught, f"{faulty.__name__} passed every case"
