import ipaddress
import random
import struct
from dataclasses import dataclass

from nphost.gen import checksum, ethernet
from nphost.rules import Rule

BYTE_PS = 8000
# preamble, SFD and the least inter-frame gap
WIRE_OVERHEAD = 20
KINDS = [(version, tagged, proto) for version in (4, 6) for tagged in (False, True)
         for proto in (6, 17)]
SRC4 = ipaddress.ip_network("10.64.0.0/12")
DST4 = ipaddress.ip_network("10.80.0.0/12")
SRC6 = ipaddress.ip_network("2001:db8:a000::/40")


def port_network(port):
    """IPv6 destinations of a port's flows, so that one tree rule can take them all."""
    return ipaddress.ip_network(f"2001:db8:b00{port}::/64")


@dataclass
class Flow:
    number: int
    port: int
    seed: int
    version: int
    vlan: int | None
    proto: int
    src: int
    dst: int
    sport: int
    dport: int
    dscp: int
    ecn: int

    @property
    def kind(self):
        return (f"ipv{self.version} {'tcp' if self.proto == 6 else 'udp'}"
                + (" 802.1q" if self.vlan is not None else ""))

    @property
    def engine(self):
        return "flow" if self.version == 4 else "tree"

    def frame(self, count: int) -> bytes:
        """The flow's frame number count at the least size its headers allow (64 bytes up to
        82 for IPv6 TCP with a tag), every one different through count."""
        count &= 0xFFFFFFFF
        if self.proto == 6:
            l4 = struct.pack("!HHIIBBHHH", self.sport, self.dport, count, 0, 5 << 4, 0x18, 1024,
                             0, 0)
        elif self.version == 4:
            l4 = struct.pack("!HHHHI", self.sport, self.dport, 12, 0, count)
        else:
            # the high bits of the count in the UDP checksum, the low 20 in the flow label
            l4 = struct.pack("!HHHH", self.sport, self.dport, 8, count >> 20 & 0xFFFF)
        tos = self.dscp << 2 | self.ecn
        if self.version == 4:
            header = struct.pack("!BBHHHBBH4s4s", 0x45, tos, 20 + len(l4), count & 0xFFFF, 0, 64,
                                 self.proto, 0, self.src.to_bytes(4, "big"),
                                 self.dst.to_bytes(4, "big"))
            header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
            return ethernet(header + l4, 0x0800, vlan=self.vlan)
        first = 6 << 28 | tos << 20 | count & 0xFFFFF
        header = struct.pack("!IHBB16s16s", first, len(l4), self.proto, 64,
                             self.src.to_bytes(16, "big"), self.dst.to_bytes(16, "big"))
        return ethernet(header + l4, 0x86DD, vlan=self.vlan)

    def rule(self, number, action, port, priority=20, set_dscp=None, narrow=False):
        """IPv4 flows by their five-tuple in the flow table, IPv6 flows by their destination
        in the tree, narrowed to the protocol and destination port on request."""
        extra = {} if set_dscp is None else dict(set_dscp=set_dscp)
        if self.version == 4:
            return Rule(number, priority=priority, action=action, port=port,
                        src=f"{ipaddress.IPv4Address(self.src)}/32",
                        dst=f"{ipaddress.IPv4Address(self.dst)}/32", proto=self.proto,
                        sport=self.sport, dport=self.dport, **extra)
        if narrow:
            extra.update(proto=self.proto, dport=self.dport)
        return Rule(number, priority=priority, action=action, port=port,
                    dst=f"{ipaddress.IPv6Address(self.dst)}/128", **extra)


def host(rng, network):
    return int(network.network_address) | rng.getrandbits(network.max_prefixlen
                                                          - network.prefixlen)


def port_flows(port, seed, count, first):
    """count flows for one port drawn from seed, every kind among the first eight and the rest
    drawn at random, numbered from first."""
    rng = random.Random(seed)
    kinds = KINDS + [rng.choice(KINDS) for _ in range(count - len(KINDS))]
    rng.shuffle(kinds)
    flows = []
    for offset, (version, tagged, proto) in enumerate(kinds):
        src = host(rng, SRC4 if version == 4 else SRC6)
        dst = host(rng, DST4 if version == 4 else port_network(port))
        flows.append(Flow(first + offset, port, seed, version,
                          rng.getrandbits(12) | rng.getrandbits(3) << 13 if tagged else None,
                          proto, src, dst, rng.randrange(1024, 65536),
                          rng.choice((53, 80, 443, 4789, rng.randrange(1, 65536))),
                          rng.getrandbits(6), rng.getrandbits(2)))
    return flows


def port_schedule(flows, frames, seed):
    """The flows of a port in a random order that repeats, so every flow sends the same share
    of the port's frames."""
    order = list(flows)
    random.Random(seed ^ 0x5EED).shuffle(order)
    return [order[number % len(order)] for number in range(frames)]


def wire_ps(frame: bytes) -> int:
    return (len(frame) + WIRE_OVERHEAD) * BYTE_PS
