import ipaddress
import random

from nphost.rules import Rule, RuleSet
from reference import ethernet, ipv4, ipv6, tcp, udp

FIELD_SLOTS = {"in_port": 0, "vlan": 1, "ethertype": 2, "proto": 3, "dscp": 4, "sport": 5, "dport": 6,
               "tcp_flags": 7}
ENGINE_RANK = {"flow": 2, "tree": 1, "dest": 0}


class Pools:
    def __init__(self, rng):
        self.rng = rng
        self.v4_nets = [ipaddress.ip_network(f"10.{rng.randrange(256)}.{rng.randrange(256)}.0/24")
                        for _ in range(6)]
        self.v6_nets = [ipaddress.ip_network(f"2001:db8:{rng.getrandbits(16):x}::/64") for _ in range(3)]

    def v4(self):
        net = self.rng.choice(self.v4_nets)
        return int(net.network_address) + self.rng.randrange(256)

    def v6(self):
        net = self.rng.choice(self.v6_nets)
        return int(net.network_address) + self.rng.getrandbits(16)

    def port(self):
        return self.rng.choice((self.rng.randrange(1024), self.rng.randrange(1024, 65536), 80, 443, 53))


def make_ruleset(seed, flows, dests, trees, first=1):
    rng = random.Random(seed)
    pools = Pools(rng)
    rules, number, seen = [], first, set()

    def common():
        return dict(priority=rng.choice((rng.randrange(4), rng.randrange(256))), action=rng.choice(("bypass", "cpu", "drop")),
                    port=rng.randrange(4))

    while len(rules) < flows:
        key = (pools.v4(), pools.v4(), pools.port(), pools.port(), rng.choice((6, 17)))
        if key in seen:
            continue
        seen.add(key)
        src, dst, sport, dport, proto = key
        rules.append(Rule(number=number, src=f"{ipaddress.IPv4Address(src)}/32",
                          dst=f"{ipaddress.IPv4Address(dst)}/32", sport=sport, dport=dport, proto=proto,
                          **common()))
        number += 1
    while len(rules) < flows + dests:
        dst = pools.v4()
        if dst in seen:
            continue
        seen.add(dst)
        rules.append(Rule(number=number, dst=f"{ipaddress.IPv4Address(dst)}/32", **common()))
        number += 1
    for _ in range(trees):
        rules.append(tree_rule(rng, pools, number, common()))
        number += 1
    return RuleSet(rules), pools


def span(rng, top, width):
    low = rng.randrange(top + 1)
    return (low, min(top, low + rng.randrange(width)))


def tree_rule(rng, pools, number, fields):
    shape = rng.random()
    if shape < 0.15:
        fields["ethertype"] = rng.choice((0x0806, 0x88CC))
        if rng.random() < 0.5:
            fields["in_port"] = span(rng, 3, 2)
        return Rule(number=number, **fields)
    if shape < 0.35:
        net = rng.choice(pools.v6_nets)
        fields["dst" if rng.random() < 0.6 else "src"] = str(net)
        if rng.random() < 0.6:
            fields["proto"] = rng.choice((6, 17, 58))
        if rng.random() < 0.4:
            fields["dport"] = span(rng, 0xFFFF, 2000)
        return Rule(number=number, **fields)
    net = rng.choice(pools.v4_nets)
    length = rng.choice((8, 16, 20, 24, 28))
    prefix = ipaddress.ip_network(f"{net.network_address}/{length}", strict=False)
    fields["dst" if rng.random() < 0.6 else "src"] = str(prefix)
    extra = rng.sample(["proto", "dport", "sport", "vlan", "dscp", "tcp_flags", "in_port"], rng.randrange(0, 3))
    for name in extra:
        if name == "proto":
            fields[name] = rng.choice((6, 17, 1))
        elif name in ("dport", "sport"):
            fields[name] = span(rng, 0xFFFF, 3000) if rng.random() < 0.7 else pools.port()
        elif name == "vlan":
            fields[name] = span(rng, 0xFFF, 100)
        elif name == "dscp":
            fields[name] = span(rng, 0x3F, 16)
        elif name == "tcp_flags":
            fields[name] = span(rng, 0xFF, 64)
        else:
            fields[name] = span(rng, 3, 2)
    return Rule(number=number, **fields)


KINDS = ("v4_tcp", "v4_udp", "v4_icmp", "v4_first", "v4_nonfirst", "v4_options", "v4_malformed",
         "v6_tcp", "v6_udp", "v6_other", "v6_malformed", "other")


def inside(rng, value, top):
    if value is None:
        return None
    low, high = value
    return rng.choice((low, high, rng.randint(low, high), max(0, low - 1), min(top, high + 1)))


def address_in(rng, network, fallback):
    if network is None:
        return fallback
    base = int(network.network_address)
    return base + rng.randrange(min(network.num_addresses, 1 << 20))


def frame_for(rng, pools, rule=None):
    """A frame, aimed inside or at the edge of rule when one is given. Returns (frame, port)."""
    fields = {}
    kind = rng.choice(KINDS)
    if rule is not None:
        for name, slot in FIELD_SLOTS.items():
            top = {0: 3, 1: 0xFFF, 2: 0xFFFF, 3: 0xFF, 4: 0x3F, 7: 0xFF}.get(slot, 0xFFFF)
            fields[name] = inside(rng, getattr(rule, name), top)
        if rule.kind == "ipv6":
            kind = rng.choice(("v6_tcp", "v6_udp", "v6_other", "v6_tcp", "v6_malformed"))
        elif rule.kind == "ipv4":
            kind = rng.choice(("v4_tcp", "v4_udp", "v4_icmp", "v4_first", "v4_nonfirst", "v4_options",
                               "v4_tcp", "v4_udp", "v4_malformed"))
            if fields.get("proto") in (6, 17) and rng.random() < 0.8:
                kind = {6: "v4_tcp", 17: "v4_udp"}[fields["proto"]]
        elif fields.get("ethertype") is not None:
            kind = "other"
    port = fields.get("in_port")
    port = rng.randrange(4) if port is None else port
    vlan = fields.get("vlan")
    if vlan is None and rng.random() < 0.3:
        vlan = rng.randrange(4096)
    sport = fields.get("sport") if fields.get("sport") is not None else pools.port()
    dport = fields.get("dport") if fields.get("dport") is not None else pools.port()
    dscp = fields.get("dscp") if fields.get("dscp") is not None else rng.randrange(64)
    flags = fields.get("tcp_flags") if fields.get("tcp_flags") is not None else rng.randrange(256)
    proto = fields.get("proto")
    padding = bytes(rng.choice((0, 0, 6, 30, 120)))

    if kind.startswith("v4"):
        src = address_in(rng, rule.src if rule is not None else None, pools.v4())
        dst = address_in(rng, rule.dst if rule is not None else None, pools.v4())
        if kind in ("v4_tcp", "v4_first", "v4_options", "v4_nonfirst", "v4_malformed"):
            number = 6 if proto is None or kind != "v4_nonfirst" else proto
            body = tcp(sport, dport, flags)
        elif kind == "v4_udp":
            number, body = 17, udp(sport, dport)
        else:
            number, body = (proto if proto is not None and proto not in (6, 17) else 1), bytes(24)
        if kind == "v4_first":
            packet = ipv4(src, dst, number, body + padding, dscp=dscp, mf=1)
        elif kind == "v4_nonfirst":
            packet = ipv4(src, dst, number, body + padding, dscp=dscp, offset=rng.randrange(1, 8192))
        elif kind == "v4_options":
            packet = ipv4(src, dst, number, body + padding, dscp=dscp, ihl=rng.randrange(6, 16))
        elif kind == "v4_malformed":
            how = rng.randrange(3)
            packet = ipv4(src, dst, number, body, dscp=dscp, ihl=rng.randrange(5) if how == 0 else 5,
                          version=rng.choice((0, 5, 6)) if how == 1 else 4, total=19 if how == 2 else None)
        else:
            packet = ipv4(src, dst, number, body + padding, dscp=dscp)
        return ethernet(0x0800, packet, vlan=vlan), port
    if kind.startswith("v6"):
        src = address_in(rng, rule.src if rule is not None else None, pools.v6())
        dst = address_in(rng, rule.dst if rule is not None else None, pools.v6())
        if kind == "v6_tcp":
            packet = ipv6(src, dst, 6, tcp(sport, dport, flags) + padding, dscp=dscp)
        elif kind == "v6_udp":
            packet = ipv6(src, dst, 17, udp(sport, dport) + padding, dscp=dscp)
        elif kind == "v6_other":
            packet = ipv6(src, dst, proto if proto not in (None, 6, 17) else 58, bytes(16), dscp=dscp)
        else:
            packet = ipv6(src, dst, 6, tcp(sport, dport), version=rng.choice((4, 7)))
        return ethernet(0x86DD, packet, vlan=vlan), port
    ethertype = fields.get("ethertype")
    ethertype = ethertype if ethertype is not None else rng.choice((0x0806, 0x88CC, 0x8847))
    return ethernet(ethertype, bytes(rng.getrandbits(8) for _ in range(46)), vlan=vlan), port


class OwnMatcher:
    """Rule semantics of the rule format, written apart from nphost.linear."""

    def __init__(self, ruleset):
        self.by_host, self.others = {}, []
        for rule in ruleset:
            if rule.dst is not None and rule.dst.version == 4 and rule.dst.prefixlen == 32:
                self.by_host.setdefault(int(rule.dst.network_address), []).append(rule)
            else:
                self.others.append(rule)

    @staticmethod
    def hits(rule, slots):
        for name, slot in FIELD_SLOTS.items():
            value = getattr(rule, name)
            if value is not None and not value[0] <= slots[slot] <= value[1]:
                return False
        if rule.kind is not None and slots[2] != {"ipv4": 0x0800, "ipv6": 0x86DD}[rule.kind]:
            return False
        for base, network in ((8, rule.src), (12, rule.dst)):
            if network is None:
                continue
            if network.version == 4:
                address = slots[base]
            else:
                address = slots[base] << 96 | slots[base + 1] << 64 | slots[base + 2] << 32 | slots[base + 3]
            if not int(network.network_address) <= address <= int(network.broadcast_address):
                return False
        return True

    def match(self, slots):
        best = None
        for rule in self.by_host.get(slots[12], []) + self.others:
            if self.hits(rule, slots):
                score = (rule.priority, ENGINE_RANK[rule.engine], -rule.number)
                if best is None or score > best[0]:
                    best = (score, rule.number)
        return 0 if best is None else best[1]
