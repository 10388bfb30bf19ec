import ipaddress
import random
import struct
import zlib

from .rules import ABSENT, FIELDS, Rule, RuleSet

ETHERTYPE_VLAN = 0x8100
KINDS = ("ipv4_tcp", "ipv4_udp", "ipv4_other", "ipv4_fragment", "ipv4_nonfirst",
         "ipv4_malformed", "ipv6_tcp", "ipv6_udp", "ipv6_other", "ipv6_malformed", "non_ip",
         "double_vlan")
ACTIONS = ("bypass", "cpu", "drop")


# frame builders

def checksum(data: bytes) -> int:
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(payload: bytes, ethertype: int, dst=b"\x02\0\0\0\0\x01", src=b"\x02\0\0\0\0\x02",
             vlan=None, minimum=64) -> bytes:
    """Frame with FCS, padded to minimum bytes; vlan is a TCI or a list of (TPID, TCI)."""
    header = bytes(dst) + bytes(src)
    tags = [] if vlan is None else [(ETHERTYPE_VLAN, vlan)] if isinstance(vlan, int) else vlan
    for tpid, tci in tags:
        header += struct.pack("!HH", tpid, tci)
    body = header + struct.pack("!H", ethertype) + payload
    body += bytes(max(0, minimum - 4 - len(body)))
    return body + struct.pack("<I", zlib.crc32(body))


def tcp(sport, dport, flags=0x10, payload=b"") -> bytes:
    return struct.pack("!HHIIBBHHH", sport, dport, 1, 0, 5 << 4, flags, 8192, 0, 0) + payload


def udp(sport, dport, payload=b"") -> bytes:
    return struct.pack("!HHHH", sport, dport, 8 + len(payload), 0) + payload


def ipv4(src, dst, proto, payload=b"", dscp=0, more_fragments=False, offset=0, ihl=5,
         version=4, total_length=None, ttl=64, ecn=0, options=None, ident=0x1234,
         header_checksum=None) -> bytes:
    """IPv4 header and payload. options (bytes, zero-padded to whole words) sets ihl; the
    header checksum is computed unless header_checksum gives the field's value."""
    if options is None:
        options = bytes(max(0, 4 * ihl - 20))
    else:
        options = bytes(options) + bytes(-len(options) % 4)
        ihl = 5 + len(options) // 4
    length = 4 * max(ihl, 5) + len(payload) if total_length is None else total_length
    flags = (0x2000 if more_fragments else 0) | offset
    header = struct.pack("!BBHHHBBH4s4s", version << 4 | ihl & 0xF, dscp << 2 | ecn & 3,
                         length & 0xFFFF, ident & 0xFFFF, flags, ttl, proto, 0, _v4(src),
                         _v4(dst)) + options
    value = checksum(header) if header_checksum is None else header_checksum & 0xFFFF
    header = header[:10] + struct.pack("!H", value) + header[12:]
    return header + payload


def ipv4_with_checksum(target, src, dst, proto, payload=b"", **fields) -> bytes:
    """An IPv4 header whose correct checksum is target, reached through the identification
    field. 0xFFFF is never a correct checksum of a header with a non-zero word."""
    if target & 0xFFFF == 0xFFFF:
        raise ValueError("no correct IPv4 header checksum is 0xFFFF")
    fields.pop("ident", None)
    fields.pop("header_checksum", None)
    header = ipv4(src, dst, proto, payload, ident=0, header_checksum=0, **fields)
    rest = ~checksum(header[:4 * (header[0] & 0xF)]) & 0xFFFF
    ident = _ones_sum(~target & 0xFFFF, ~rest & 0xFFFF)
    out = ipv4(src, dst, proto, payload, ident=ident, **fields)
    assert out[10] << 8 | out[11] == target & 0xFFFF
    return out


def _ones_sum(*words) -> int:
    total = sum(words)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv6(src, dst, next_header, payload=b"", dscp=0, version=6, hop_limit=64, ecn=0,
         flow_label=0) -> bytes:
    first = version << 28 | dscp << 22 | (ecn & 3) << 20 | flow_label & 0xFFFFF
    return struct.pack("!IHBB16s16s", first, len(payload), next_header, hop_limit, _v6(src),
                       _v6(dst)) + payload


def with_fcs(data: bytes) -> bytes:
    """A frame given without its FCS, with its FCS appended."""
    return bytes(data) + struct.pack("<I", zlib.crc32(bytes(data)))


def flip_bit(frame: bytes, offset: int, bit: int) -> bytes:
    """The frame with bit (0 the least significant) of byte offset inverted."""
    out = bytearray(frame)
    out[offset] ^= 1 << bit
    return bytes(out)


def ip_frame(version=4, src=None, dst=None, proto=17, sport=1024, dport=80, dscp=0, ecn=0,
             vlan=None, options=None, header_checksum=None, correct_checksum=None,
             flow_label=0, payload=b"", minimum=64) -> bytes:
    """A UDP or TCP frame over IPv4 or IPv6 with the header fields that a remark touches:
    DSCP and ECN, an 802.1Q tag (vlan, a TCI), IPv4 options, the IPv6 flow label, an IPv4
    checksum field forced to header_checksum, or a correct one equal to correct_checksum."""
    l4 = tcp(sport, dport, payload=payload) if proto == 6 else \
        udp(sport, dport, payload) if proto == 17 else bytes(payload)
    if version == 4:
        src = src or "10.0.0.1"
        dst = dst or "10.0.0.2"
        fields = dict(dscp=dscp, ecn=ecn, options=options)
        if correct_checksum is not None:
            packet = ipv4_with_checksum(correct_checksum, src, dst, proto, l4, **fields)
        else:
            packet = ipv4(src, dst, proto, l4, header_checksum=header_checksum, **fields)
        return ethernet(packet, 0x0800, vlan=vlan, minimum=minimum)
    src = src or "2001:db8::1"
    dst = dst or "2001:db8::2"
    packet = ipv6(src, dst, proto, l4, dscp=dscp, ecn=ecn, flow_label=flow_label)
    return ethernet(packet, 0x86DD, vlan=vlan, minimum=minimum)


def _v4(address) -> bytes:
    return ipaddress.IPv4Address(address).packed


def _v6(address) -> bytes:
    return ipaddress.IPv6Address(address).packed


class Generator:
    """Random frames of every kind the parser distinguishes, malformed ones included."""

    def __init__(self, seed=0, v4_pool=None, v6_pool=None):
        self.random = random.Random(seed)
        self.v4_pool = list(v4_pool or [])
        self.v6_pool = list(v6_pool or [])

    def _address(self, version, pool):
        rng = self.random
        if pool and rng.random() < 0.8:
            network = rng.choice(pool)
            host = rng.getrandbits(network.max_prefixlen - network.prefixlen)
            return int(network.network_address) | host
        return rng.getrandbits(32 if version == 4 else 128)

    def _port(self):
        rng = self.random
        return rng.choice((rng.choice((22, 53, 80, 443, 1024, 8080, 65535, 0)),
                           rng.getrandbits(16), rng.randrange(1024, 65536)))

    def vlan(self):
        rng = self.random
        return rng.choice((None, None, rng.getrandbits(12) | rng.getrandbits(4) << 12))

    def frame(self, kind=None, vlan="random", padding=None, **fields) -> bytes:
        rng = self.random
        kind = kind or rng.choice(KINDS)
        vlan = self.vlan() if vlan == "random" else vlan
        padding = rng.choice((0, 0, 0, 8, 40, 200)) if padding is None else padding
        extra = bytes(rng.getrandbits(8) for _ in range(padding))
        src4 = fields.get("src", None)
        dst4 = fields.get("dst", None)
        dscp = fields.get("dscp", rng.getrandbits(6))
        sport = fields.get("sport", self._port())
        dport = fields.get("dport", self._port())
        flags = fields.get("tcp_flags", rng.getrandbits(8))
        if kind.startswith("ipv4") or kind == "double_vlan":
            src = self._address(4, self.v4_pool) if src4 is None else src4
            dst = self._address(4, self.v4_pool) if dst4 is None else dst4
        else:
            src = self._address(6, self.v6_pool) if src4 is None else src4
            dst = self._address(6, self.v6_pool) if dst4 is None else dst4

        if kind in ("ipv4_tcp", "ipv4_udp", "ipv4_fragment", "ipv4_nonfirst"):
            proto = fields.get("proto", 6 if kind == "ipv4_tcp" else 17 if kind == "ipv4_udp"
                               else rng.choice((6, 17)))
            l4 = tcp(sport, dport, flags) if proto == 6 else udp(sport, dport)
            ihl = fields.get("ihl", rng.choice((5, 5, 5, 6, 15)))
            more = kind == "ipv4_fragment"
            offset = rng.randrange(1, 0x2000) if kind == "ipv4_nonfirst" else 0
            if kind == "ipv4_nonfirst":
                more = rng.random() < 0.5
            packet = ipv4(src, dst, proto, l4 + extra, dscp, more, offset, ihl)
            return ethernet(packet, 0x0800, vlan=vlan)
        if kind == "ipv4_other":
            proto = fields.get("proto", rng.choice((1, 2, 47, 50, rng.getrandbits(8))))
            packet = ipv4(src, dst, proto, bytes(8) + extra, dscp, ihl=rng.choice((5, 7)))
            return ethernet(packet, 0x0800, vlan=vlan)
        if kind == "ipv4_malformed":
            fault = rng.choice(("version", "ihl", "length", "short"))
            proto = rng.choice((6, 17))
            l4 = tcp(sport, dport, flags)
            if fault == "version":
                packet = ipv4(src, dst, proto, l4, dscp, version=rng.choice((0, 5, 6, 15)))
            elif fault == "ihl":
                packet = ipv4(src, dst, proto, l4, dscp, ihl=rng.randrange(0, 5))
            elif fault == "length":
                ihl = rng.choice((5, 6, 15))
                packet = ipv4(src, dst, proto, l4, dscp, ihl=ihl,
                              total_length=rng.randrange(0, 4 * ihl))
            else:
                # a header that runs past the end of the frame
                packet = ipv4(src, dst, proto, b"", dscp, ihl=15)[:rng.randrange(0, 40)]
                frame = ethernet(packet, 0x0800, vlan=vlan, minimum=0)
                return frame
            return ethernet(packet, 0x0800, vlan=vlan)
        if kind in ("ipv6_tcp", "ipv6_udp", "ipv6_other"):
            if kind == "ipv6_other":
                next_header = fields.get("proto", rng.choice((0, 43, 44, 58, 59,
                                                              rng.getrandbits(8))))
                payload = bytes(16)
            else:
                next_header = fields.get("proto", 6 if kind == "ipv6_tcp" else 17)
                payload = tcp(sport, dport, flags) if next_header == 6 else udp(sport, dport)
            return ethernet(ipv6(src, dst, next_header, payload + extra, dscp), 0x86DD, vlan=vlan)
        if kind == "ipv6_malformed":
            if rng.random() < 0.5:
                packet = ipv6(src, dst, 6, tcp(sport, dport, flags), dscp,
                              version=rng.choice((0, 4, 7)))
                return ethernet(packet, 0x86DD, vlan=vlan)
            packet = ipv6(src, dst, 17, b"", dscp)[:rng.randrange(0, 40)]
            return ethernet(packet, 0x86DD, vlan=vlan, minimum=0)
        if kind == "non_ip":
            ethertype = fields.get("ethertype", rng.choice((0x0806, 0x88CC, 0x8847, 0x88F7,
                                                            rng.getrandbits(16))))
            return ethernet(bytes(28) + extra, ethertype, vlan=vlan)
        if kind == "double_vlan":
            outer = rng.choice((ETHERTYPE_VLAN, 0x88A8))
            tags = [(outer, rng.getrandbits(16)), (ETHERTYPE_VLAN, rng.getrandbits(16))]
            packet = ipv4(src, dst, 6, tcp(sport, dport, flags))
            return ethernet(packet, 0x0800, vlan=tags)
        raise ValueError(f"unknown frame kind {kind!r}")

    def frame_for_rule(self, rule: Rule) -> bytes:
        """A frame whose key lies inside the rule or just past one of its edges."""
        rng = self.random
        fields = {}
        intervals = rule.intervals()
        for name, (slot, top) in FIELDS.items():
            if slot in intervals and name not in ("in_port", "ethertype", "vlan"):
                fields[name] = _near(rng, *intervals[slot], top)
        for name in ("src", "dst"):
            network = getattr(rule, name)
            if network is not None:
                low = int(network.network_address)
                high = int(network.broadcast_address)
                top = (1 << network.max_prefixlen) - 1
                fields[name] = _near(rng, low, high, top)
        vlan = None
        if rule.vlan is not None:
            vlan = _near(rng, *rule.vlan, 0xFFF) | rng.getrandbits(4) << 12
        elif rng.random() < 0.3:
            vlan = self.vlan()
        proto = fields.get("proto")
        if rule.kind == "ipv6":
            kind = {6: "ipv6_tcp", 17: "ipv6_udp"}.get(proto, "ipv6_other" if proto is not None
                                                        else rng.choice(("ipv6_tcp", "ipv6_udp")))
        elif rule.kind == "ipv4":
            kind = {6: "ipv4_tcp", 17: "ipv4_udp"}.get(proto, "ipv4_other" if proto is not None
                                                        else rng.choice(("ipv4_tcp", "ipv4_udp")))
            if rng.random() < 0.05:
                kind = rng.choice(("ipv4_fragment", "ipv4_nonfirst", "ipv4_malformed"))
        elif rule.ethertype is not None:
            fields["ethertype"] = _near(rng, *rule.ethertype, 0xFFFF)
            kind = "non_ip"
        else:
            kind = None
        if kind in ("ipv4_other", "ipv6_other") and proto in (6, 17):
            kind = kind[:5] + ("tcp" if proto == 6 else "udp")
        return self.frame(kind, vlan=vlan, **fields)


def _near(rng, low, high, top):
    choice = rng.random()
    if choice < 0.15:
        return max(0, low - 1)
    if choice < 0.3:
        return min(top, high + 1)
    if choice < 0.45:
        return low
    if choice < 0.6:
        return high
    return rng.randint(low, high)


# rule sets

def random_ruleset(seed=0, flows=1000, dests=700, trees=150, ipv6=0.2, first=1,
                   actions=ACTIONS) -> RuleSet:
    """Random rule set: exact 5-tuple flow rules, /32 destination rules and ACL-like tree
    rules with prefixes and ranges over mixed slots, numbered from first upward, each with
    an action drawn from actions."""
    rng = random.Random(seed)
    v4_pool = [ipaddress.ip_network(f"10.{rng.randrange(256)}.0.0/16") for _ in range(8)]
    v4_pool += [ipaddress.ip_network(f"192.168.{rng.randrange(256)}.0/24") for _ in range(8)]
    v6_pool = [ipaddress.ip_network(f"2001:db8:{rng.getrandbits(16):x}::/48") for _ in range(6)]
    rules = []
    number = first
    seen_flow, seen_dest = set(), set()

    def host(pool):
        network = rng.choice(pool)
        return network.network_address + rng.getrandbits(network.max_prefixlen
                                                         - network.prefixlen)

    for _ in range(flows):
        while True:
            key = (host(v4_pool), host(v4_pool), rng.getrandbits(16), rng.choice((80, 443, 53,
                   rng.getrandbits(16))), rng.choice((6, 17)))
            if key not in seen_flow:
                seen_flow.add(key)
                break
        rules.append(Rule(number, rng.randrange(256), **_action(rng, actions),
                          src=f"{key[0]}/32", dst=f"{key[1]}/32",
                          sport=key[2], dport=key[3], proto=key[4]))
        number += 1
    for _ in range(dests):
        while True:
            address = host(v4_pool)
            if address not in seen_dest and int(address):
                seen_dest.add(address)
                break
        rules.append(Rule(number, rng.randrange(256), **_action(rng, actions),
                          dst=f"{address}/32"))
        number += 1
    for _ in range(trees):
        rules.append(_tree_rule(rng, number, v4_pool, v6_pool, ipv6, actions))
        number += 1
    generator = Generator(seed, v4_pool, v6_pool)
    ruleset = RuleSet(rules)
    ruleset.generator = generator
    return ruleset


def _action(rng, actions):
    """The action, port and remark DSCP of one rule. Without remark the draws are those of
    earlier versions, so a seed gives the same rule set."""
    action = rng.choice(actions)
    port = rng.randrange(4)
    return dict(action=action, port=port, set_dscp=rng.getrandbits(6) if action == "remark" else None)


def _tree_rule(rng, number, v4_pool, v6_pool, ipv6_share, actions=None):
    """An ACL-like rule of one of a few shapes, with one to three fields given."""
    version = 6 if rng.random() < ipv6_share else 4
    pool = v6_pool if version == 6 else v4_pool
    shape = rng.choice(("dst", "dst", "dst_service", "dst_service", "src", "service",
                        "pair", "other"))
    fields = {}

    def prefix():
        network = rng.choice(pool)
        if version == 6:
            length = rng.choice((48, 56, 64))
        else:
            length = rng.randint(network.prefixlen, min(network.prefixlen + 12, 32))
        address = int(network.network_address) | rng.getrandbits(network.max_prefixlen
                                                                 - network.prefixlen)
        return ipaddress.ip_network((address, length), strict=False)

    def service():
        fields["proto"] = rng.choice((6, 17, 6, 1, 47))
        if fields["proto"] in (6, 17) and rng.random() < 0.7:
            fields["dport"] = rng.choice((80, 443, 53, 22, (0, 1023), (1024, 65535),
                                          (8000, 8099)))

    if shape in ("dst", "dst_service", "pair"):
        fields["dst"] = prefix()
    if shape in ("src", "pair"):
        fields["src"] = prefix()
    if shape in ("dst_service", "service"):
        service()
        if shape == "service":
            fields["kind"] = f"ipv{version}"
    if shape == "other":
        choice = rng.random()
        if choice < 0.3:
            fields["ethertype"] = rng.choice((0x0806, 0x88CC, (0x8847, 0x8848)))
        elif choice < 0.5:
            fields["in_port"] = rng.choice((0, 1, 2, 3, (2, 3)))
        elif choice < 0.7:
            fields["vlan"] = rng.choice((rng.getrandbits(12), _ordered(rng, 12)))
        elif choice < 0.85:
            fields.update(kind=f"ipv{version}", dscp=rng.choice((46, (32, 63))))
        else:
            fields.update(kind="ipv4", proto=6, tcp_flags=rng.choice((0x02, (0x10, 0x1F))))
    rule = Rule(number, rng.randrange(256), **_action(rng, actions or ACTIONS), **fields)
    if rule.engine != "tree":
        rule.proto = (0, 255)
    return rule


def _ordered(rng, bits):
    low, high = sorted((rng.getrandbits(bits), rng.getrandbits(bits)))
    return (low, high)


# keys without frames, for checks that skip the parser

def random_slots(rng, rules=None, near=0.7) -> list:
    """A key vector the parser could produce, often placed inside or next to a rule."""
    rule = rng.choice(rules) if rules and rng.random() < near else None
    intervals = rule.intervals() if rule else {}
    kind = rule.kind if rule and rule.kind else rng.choice(("ipv4", "ipv6", "bad", "other"))
    if rule and rule.kind is None and 2 in intervals:
        kind = "other"
    slots = [rng.randrange(4), rng.choice((ABSENT, rng.getrandbits(12))), 0] + [ABSENT] * 5 + [0] * 8
    if kind in ("ipv4", "ipv6"):
        slots[2] = 0x0800 if kind == "ipv4" else 0x86DD
        if rng.random() < 0.05:
            kind = "bad"
    if kind == "other":
        slots[2] = rng.choice((0x0806, rng.getrandbits(16)))
        if 2 in intervals:
            slots[2] = _near(rng, *intervals[2], 0xFFFF)
    if kind == "bad":
        slots[2] = rng.choice((0x0800, 0x86DD))
    if kind in ("ipv4", "ipv6"):
        slots[3] = rng.choice((6, 17, rng.getrandbits(8)))
        slots[4] = rng.getrandbits(6)
        if slots[3] in (6, 17) and rng.random() < 0.9:
            slots[5], slots[6] = rng.getrandbits(16), rng.getrandbits(16)
            if slots[3] == 6:
                slots[7] = rng.getrandbits(8)
        words = 1 if kind == "ipv4" else 4
        for base in (8, 12):
            for word in range(words):
                slots[base + word] = rng.getrandbits(32)
    if rule and kind in ("ipv4", "ipv6"):
        if 3 in intervals:
            slots[3] = _near(rng, *intervals[3], 0xFF)
        elif any(slot in intervals for slot in (5, 6, 7)):
            slots[3] = 6 if 7 in intervals or rng.random() < 0.5 else 17
        if slots[3] in (6, 17) and rng.random() < 0.95:
            slots[5], slots[6] = rng.getrandbits(16), rng.getrandbits(16)
        else:
            slots[5] = slots[6] = ABSENT
        slots[7] = rng.getrandbits(8) if slots[3] == 6 and slots[5] != ABSENT else ABSENT
        for slot, (low, high) in intervals.items():
            if slot in (2, 3) or slots[slot] == ABSENT:
                continue
            if kind == "ipv4" and slot in (9, 10, 11, 13, 14, 15):
                continue
            slots[slot] = _near(rng, low, high, _TOP.get(slot, 0xFFFFFFFF))
    elif rule:
        for slot in (0, 1):
            if slot in intervals:
                slots[slot] = _near(rng, *intervals[slot], _TOP[slot])
    return slots


_TOP = {0: 3, 1: 0xFFF, 3: 0xFF, 4: 0x3F, 5: 0xFFFF, 6: 0xFFFF, 7: 0xFF}


def hazard_slots(rng, rule) -> list:
    """Keys that share a rule's address words or protocol but not its kind: an IPv4 packet
    whose address slots hold word 0 of the rule's addresses, the same without ports (a
    non-first fragment), a non-IP packet, malformed IPv4 and IPv6, and IPv6 without ports."""
    intervals = rule.intervals()
    words = [rng.randint(*intervals[slot]) if slot in intervals else rng.getrandbits(32)
             for slot in range(8, 16)]
    proto = intervals.get(3, (6, 6))[0]
    ipv4 = [0, ABSENT, 0x0800, proto, 0, 40000, 80, 0x10, words[0], 0, 0, 0, words[4], 0, 0, 0]
    out = [ipv4, ipv4[:5] + [ABSENT] * 3 + ipv4[8:], [1, ABSENT, 0x0806] + [ABSENT] * 5 + [0] * 8]
    for ethertype in (0x0800, 0x86DD):
        out.append([2, ABSENT, ethertype] + [ABSENT] * 5 + [0] * 8)
    out.append([3, ABSENT, 0x86DD, proto, 0, ABSENT, ABSENT, ABSENT] + words)
    return out
