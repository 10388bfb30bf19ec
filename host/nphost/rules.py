import ipaddress
import json
from dataclasses import dataclass, field, fields

ABSENT = 0x0001_0000
RULES = 2048

SLOT_PORT, SLOT_VLAN, SLOT_ETHERTYPE, SLOT_PROTO, SLOT_DSCP = 0, 1, 2, 3, 4
SLOT_SPORT, SLOT_DPORT, SLOT_TCPFLAGS, SLOT_SRC, SLOT_DST = 5, 6, 7, 8, 12

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTO_TCP, PROTO_UDP = 6, 17

ACTIONS = {"bypass": 0, "cpu": 1, "drop": 2, "remark": 3}
# actions that send the packet out of an egress port
PORTED = ("bypass", "remark")
ENGINES = ("flow", "tree", "dest")

# match field: slot and largest value
FIELDS = {
    "in_port": (SLOT_PORT, 3),
    "vlan": (SLOT_VLAN, 0xFFF),
    "ethertype": (SLOT_ETHERTYPE, 0xFFFF),
    "proto": (SLOT_PROTO, 0xFF),
    "dscp": (SLOT_DSCP, 0x3F),
    "sport": (SLOT_SPORT, 0xFFFF),
    "dport": (SLOT_DPORT, 0xFFFF),
    "tcp_flags": (SLOT_TCPFLAGS, 0xFF),
}
KINDS = {"ipv4": ETHERTYPE_IPV4, "ipv6": ETHERTYPE_IPV6}


class RuleError(ValueError):
    pass


def _range(name, value, top):
    if value is None:
        return None
    if isinstance(value, int):
        value = (value, value)
    elif isinstance(value, str):
        low, _, high = value.partition("-")
        value = (int(low, 0), int(high or low, 0))
    lo, hi = (int(part) for part in value)
    if not 0 <= lo <= hi <= top:
        raise RuleError(f"{name} range {lo}..{hi} outside 0..{top}")
    return (lo, hi)


def _prefix(name, value):
    if value is None or isinstance(value, (ipaddress.IPv4Network, ipaddress.IPv6Network)):
        return value
    try:
        return ipaddress.ip_network(value, strict=True)
    except ValueError as error:
        raise RuleError(f"{name}: {error}") from None


def prefix_slots(network) -> list:
    """(slot offset, lo, hi) of an address prefix, IPv4 in the first slot only."""
    if network.version == 4:
        low = int(network.network_address)
        return [(0, low, low | (1 << 32 - network.prefixlen) - 1)]
    low = int(network.network_address)
    high = int(network.broadcast_address)
    out = []
    for word in range(4):
        shift = 96 - 32 * word
        out.append((word, low >> shift & 0xFFFFFFFF, high >> shift & 0xFFFFFFFF))
    return [entry for entry in out if (entry[1], entry[2]) != (0, 0xFFFFFFFF)]


@dataclass
class Rule:
    number: int
    priority: int = 0
    action: str = "cpu"
    port: int = 0
    in_port: tuple | int | None = None
    vlan: tuple | int | None = None
    ethertype: tuple | int | None = None
    proto: tuple | int | None = None
    dscp: tuple | int | None = None
    sport: tuple | int | None = None
    dport: tuple | int | None = None
    tcp_flags: tuple | int | None = None
    src: object = None
    dst: object = None
    kind: str | None = None
    set_dscp: int | None = None

    def __post_init__(self):
        if not 1 <= self.number < RULES:
            raise RuleError(f"rule number {self.number} outside 1..{RULES - 1}")
        where = f"rule {self.number}"
        if not 0 <= self.priority <= 255:
            raise RuleError(f"{where}: priority {self.priority} outside 0..255")
        if self.action not in ACTIONS:
            raise RuleError(f"{where}: action {self.action!r} is not one of {', '.join(ACTIONS)}")
        if not 0 <= self.port <= 3:
            raise RuleError(f"{where}: port {self.port} outside 0..3")
        if self.action == "remark":
            if not isinstance(self.set_dscp, int) or not 0 <= self.set_dscp <= 0x3F:
                raise RuleError(f"{where}: remark needs set_dscp 0..63, not {self.set_dscp!r}")
        elif self.set_dscp is not None:
            raise RuleError(f"{where}: set_dscp given with action {self.action}")
        try:
            for name, (_, top) in FIELDS.items():
                setattr(self, name, _range(name, getattr(self, name), top))
            self.src = _prefix("src", self.src)
            self.dst = _prefix("dst", self.dst)
        except (RuleError, ValueError, TypeError) as error:
            raise RuleError(f"{where}: {error}") from None

        # kind from the addresses and the EtherType
        versions = {network.version for network in (self.src, self.dst) if network is not None}
        if len(versions) > 1:
            raise RuleError(f"{where}: src and dst are of different IP versions")
        if versions:
            implied = "ipv4" if versions == {4} else "ipv6"
            if self.kind not in (None, implied):
                raise RuleError(f"{where}: kind {self.kind} with {implied} addresses")
            self.kind = implied
        if self.kind is not None:
            if self.kind not in KINDS:
                raise RuleError(f"{where}: kind {self.kind!r} is not ipv4 or ipv6")
            ethertype = KINDS[self.kind]
            if self.ethertype not in (None, (ethertype, ethertype)):
                raise RuleError(f"{where}: ethertype {self.ethertype} contradicts kind {self.kind}")

    @property
    def action_code(self) -> int:
        return ACTIONS[self.action]

    def intervals(self) -> dict:
        """The rule as inclusive slot intervals {slot: (lo, hi)}; slots not given match anything."""
        out = {}
        for name, (slot, _) in FIELDS.items():
            value = getattr(self, name)
            if value is not None:
                out[slot] = value
        if self.kind is not None:
            out[SLOT_ETHERTYPE] = (KINDS[self.kind],) * 2
        for base, network in ((SLOT_SRC, self.src), (SLOT_DST, self.dst)):
            if network is not None:
                for offset, lo, hi in prefix_slots(network):
                    out[base + offset] = (lo, hi)
        return out

    def _exact(self, name):
        value = getattr(self, name)
        return value is not None and value[0] == value[1]

    @property
    def engine(self) -> str:
        given = {name for name in FIELDS if getattr(self, name) is not None}
        given.discard("ethertype")
        ipv4 = self.kind == "ipv4"
        host = lambda network: network is not None and network.prefixlen == 32
        if (ipv4 and host(self.src) and host(self.dst) and given == {"sport", "dport", "proto"}
                and self._exact("sport") and self._exact("dport")
                and self.proto in ((PROTO_TCP,) * 2, (PROTO_UDP,) * 2)):
            return "flow"
        # the destination probe skips malformed IPv4, whose slots 8 to 15 read zero, so a
        # rule on 0.0.0.0 stays in the tree to keep malformed packets matching it
        if (ipv4 and self.src is None and host(self.dst) and not given
                and int(self.dst.network_address) != 0):
            return "dest"
        return "tree"

    def flow_key(self):
        return (int(self.src.network_address), int(self.dst.network_address), self.sport[0],
                self.dport[0], self.proto[0])

    def dest_key(self) -> int:
        return int(self.dst.network_address)

    def action_word(self) -> int:
        dscp = self.set_dscp if self.action == "remark" else 0
        return self.action_code | self.port << 2 | self.priority << 4 | dscp << 12 | 1 << 18

    def to_dict(self) -> dict:
        out = {"number": self.number, "priority": self.priority, "action": self.action}
        if self.action in PORTED:
            out["port"] = self.port
        if self.action == "remark":
            out["set_dscp"] = self.set_dscp
        for name in FIELDS:
            value = getattr(self, name)
            if value is not None:
                out[name] = value[0] if value[0] == value[1] else list(value)
        for name in ("src", "dst"):
            value = getattr(self, name)
            if value is not None:
                out[name] = str(value)
        if self.kind is not None and self.src is None and self.dst is None:
            out["kind"] = self.kind
        return out

    @classmethod
    def from_dict(cls, data: dict):
        known = {item.name for item in fields(cls)}
        unknown = set(data) - known
        if unknown:
            raise RuleError(f"rule {data.get('number')}: unknown fields {sorted(unknown)}")
        data = dict(data)
        for name in FIELDS:
            if isinstance(data.get(name), list):
                data[name] = tuple(data[name])
        return cls(**data)

    def to_text(self) -> str:
        words = []
        for key, value in self.to_dict().items():
            if isinstance(value, list):
                value = f"{value[0]}-{value[1]}"
            words.append(f"{key} {value}")
        return " ".join(words)


@dataclass
class RuleSet:
    rules: list = field(default_factory=list)

    def __post_init__(self):
        rules, self.rules, self._by_number = self.rules, [], {}
        for rule in rules:
            self.add(rule)

    def add(self, rule: Rule):
        if rule.number in self._by_number:
            raise RuleError(f"rule number {rule.number} given twice")
        self.rules.append(rule)
        self._by_number[rule.number] = rule

    def remove(self, number: int):
        rule = self._by_number.pop(number)
        self.rules.remove(rule)

    def __getitem__(self, number) -> Rule:
        return self._by_number[number]

    def __contains__(self, number):
        return number in self._by_number

    def __iter__(self):
        return iter(self.rules)

    def __len__(self):
        return len(self.rules)

    def by_engine(self, engine: str) -> list:
        return [rule for rule in self.rules if rule.engine == engine]

    def to_json(self) -> str:
        body = ",\n".join("  " + json.dumps(rule.to_dict()) for rule in self.rules)
        return '{"rules": [\n' + body + "\n]}\n"

    def to_text(self) -> str:
        return "".join(rule.to_text() + "\n" for rule in self.rules)

    @classmethod
    def from_json(cls, text: str):
        data = json.loads(text)
        if isinstance(data, dict):
            data = data.get("rules", [])
        return cls([Rule.from_dict(item) for item in data])

    @classmethod
    def from_text(cls, text: str):
        rules = []
        for line_number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) % 2:
                raise RuleError(f"line {line_number}: expected key value pairs")
            item = {}
            for key, value in zip(words[::2], words[1::2]):
                if key in ("number", "priority", "port", "set_dscp"):
                    value = int(value, 0)
                item[key] = value
            try:
                rules.append(Rule.from_dict(item))
            except (RuleError, TypeError) as error:
                raise RuleError(f"line {line_number}: {error}") from None
        return cls(rules)

    @classmethod
    def loads(cls, text: str):
        stripped = text.lstrip()
        if stripped.startswith(("{", "[")):
            return cls.from_json(text)
        return cls.from_text(text)

    @classmethod
    def load(cls, path):
        with open(path) as handle:
            return cls.loads(handle.read())

    def dump(self, path):
        with open(path, "w") as handle:
            handle.write(self.to_text() if str(path).endswith(".txt") else self.to_json())
