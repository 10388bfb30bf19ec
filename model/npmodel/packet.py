from dataclasses import dataclass

from . import crc

SLOTS = 16
ABSENT = 0x0001_0000
PARSED_BYTES = 96
FCS_BYTES = 4

SLOT_PORT = 0
SLOT_VLAN = 1
SLOT_ETHERTYPE = 2
SLOT_PROTO = 3
SLOT_DSCP = 4
SLOT_SPORT = 5
SLOT_DPORT = 6
SLOT_TCPFLAGS = 7
SLOT_SRC = 8
SLOT_DST = 12

PF_VLAN = 0
PF_IPV4 = 1
PF_IPV6 = 2
PF_L4 = 3
PF_TCP = 4
PF_FRAG = 5
PF_MALFORMED = 6

TPID_8021Q = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTO_TCP = 6
PROTO_UDP = 17


@dataclass
class Context:
    """Packet context: ingress port, length with FCS, parse flags, key slots, order domain."""
    port: int
    length: int
    flags: int
    slots: list[int]
    domain: int = 0
    dst_mac: int = 0
    src_mac: int = 0

    def flag(self, bit: int) -> bool:
        return bool(self.flags >> bit & 1)

    def key(self) -> int:
        """The 512-bit key, slot i in bits [32i+31:32i]."""
        value = 0
        for i, slot in enumerate(self.slots):
            value |= (slot & 0xFFFFFFFF) << 32 * i
        return value

    def flow_key(self) -> int:
        """The 104-bit IPv4 5-tuple: source, destination, ports, protocol."""
        s = self.slots
        return (s[SLOT_SRC] << 72 | s[SLOT_DST] << 40 | (s[SLOT_SPORT] & 0xFFFF) << 24
                | (s[SLOT_DPORT] & 0xFFFF) << 8 | s[SLOT_PROTO] & 0xFF)


def _field(data: bytes, offset: int, size: int) -> int:
    return int.from_bytes(data[offset:offset + size], 'big')


def parse(frame: bytes, port: int) -> Context:
    """Build the packet context of a frame given with its FCS."""
    frame = bytes(frame)
    end = min(max(len(frame) - FCS_BYTES, 0), PARSED_BYTES)
    data = frame[:end]
    slots = [ABSENT] * 8 + [0] * 8
    slots[SLOT_PORT] = port & 3
    flags = 0

    dst_mac = _field(data, 0, 6) if end >= 6 else 0
    src_mac = _field(data, 6, 6) if end >= 12 else 0

    # outer tag and ethertype
    l3 = 14
    ethertype = None
    if end >= 14:
        ethertype = _field(data, 12, 2)
        if ethertype == TPID_8021Q:
            if end >= 18:
                flags |= 1 << PF_VLAN
                slots[SLOT_VLAN] = _field(data, 14, 2) & 0xFFF
                ethertype = _field(data, 16, 2)
                l3 = 18
            else:
                ethertype = None
    if ethertype is not None:
        slots[SLOT_ETHERTYPE] = ethertype

    l4 = None
    proto = None
    fragment_offset = 0
    if ethertype == ETHERTYPE_IPV4:
        ok = l3 < end
        if ok:
            version = data[l3] >> 4
            ihl = data[l3] & 0xF
            header_end = l3 + 4 * ihl
            ok = version == 4 and ihl >= 5 and header_end <= end
        if ok:
            total_length = _field(data, l3 + 2, 2)
            ok = total_length >= 4 * ihl
        if ok:
            flags |= 1 << PF_IPV4
            proto = data[l3 + 9]
            slots[SLOT_PROTO] = proto
            slots[SLOT_DSCP] = data[l3 + 1] >> 2
            fragment = _field(data, l3 + 6, 2)
            fragment_offset = fragment & 0x1FFF
            if fragment & 0x2000 or fragment_offset:
                flags |= 1 << PF_FRAG
            slots[SLOT_SRC] = _field(data, l3 + 12, 4)
            slots[SLOT_DST] = _field(data, l3 + 16, 4)
            l4 = header_end
        else:
            flags |= 1 << PF_MALFORMED
    elif ethertype == ETHERTYPE_IPV6:
        ok = l3 + 40 <= end and data[l3] >> 4 == 6
        if ok:
            flags |= 1 << PF_IPV6
            proto = data[l3 + 6]
            slots[SLOT_PROTO] = proto
            traffic_class = (data[l3] & 0xF) << 4 | data[l3 + 1] >> 4
            slots[SLOT_DSCP] = traffic_class >> 2
            for i in range(4):
                slots[SLOT_SRC + i] = _field(data, l3 + 8 + 4 * i, 4)
                slots[SLOT_DST + i] = _field(data, l3 + 24 + 4 * i, 4)
            l4 = l3 + 40
        else:
            flags |= 1 << PF_MALFORMED

    # transport
    if proto == PROTO_TCP:
        flags |= 1 << PF_TCP
    if l4 is not None and proto in (PROTO_TCP, PROTO_UDP) and fragment_offset == 0 and l4 + 4 <= end:
        flags |= 1 << PF_L4
        slots[SLOT_SPORT] = _field(data, l4, 2)
        slots[SLOT_DPORT] = _field(data, l4 + 2, 2)
        # the flags byte can lie past a short frame even when the ports do not
        if proto == PROTO_TCP and l4 + 13 < end:
            slots[SLOT_TCPFLAGS] = data[l4 + 13]

    ctx = Context(port=port & 3, length=len(frame), flags=flags, slots=slots,
                  dst_mac=dst_mac, src_mac=src_mac)
    ctx.domain = crc.domain_of(ctx)
    return ctx
