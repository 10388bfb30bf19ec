import json
import time
from bisect import bisect_left
from collections import deque

from . import _codes
from .linear import order_key
from .rules import (ABSENT, ETHERTYPE_IPV4, ETHERTYPE_IPV6, FIELDS, PROTO_TCP, PROTO_UDP,
                    SLOT_DPORT, SLOT_DSCP, SLOT_ETHERTYPE, SLOT_PROTO, SLOT_SPORT,
                    SLOT_TCPFLAGS, RuleSet)

TABLE_TREE, TABLE_FLOW, TABLE_DEST, TABLE_ACTION = 0, 1, 2, 3
TABLE_WORDS = {TABLE_TREE: 4096, TABLE_FLOW: 6144, TABLE_DEST: 6144, TABLE_ACTION: 2048}

TREE_ROWS = 2048
MAX_DEPTH = 12
# tried in turn until one fits: (weight of the largest child, shared edges weighed up,
# address words cut in order, implied edges dropped, weight of the largest child rising
# with depth, cost of a row)
WEIGHTINGS = tuple((4, shared, ordered, False, deepen, row_cost) for row_cost in (0, 1, 3)
                   for deepen in (0, 1, 3) for ordered in (False, True)
                   for shared in (False, True)) + tuple(
    (4, shared, ordered, True, 0, 0) for ordered in (False, True) for shared in (False, True))

# the address word that must be fixed before the next one is cut, in ordered builds
_WORD_BEFORE = {9: 8, 10: 9, 11: 10, 13: 12, 14: 13, 15: 14}
FLOW_HALF = 1536
DEST_HALF = 3072
CUCKOO_LIMIT = 2000

MASK32 = 0xFFFFFFFF

# values the parser can put in each slot: port 0 to 3, EtherType 16 bits, the other
# fields their own width or absent, addresses 32 bits
DOMAIN = ((0, 3), (0, ABSENT), (0, 0xFFFF), (0, ABSENT), (0, ABSENT), (0, ABSENT), (0, ABSENT),
          (0, ABSENT)) + ((0, MASK32),) * 8


class CompileError(Exception):
    # set where the tree is far past its limits, so that no other build is worth trying
    hopeless = False


class Image(dict):
    """Table images {table: {word address: 64-bit data}}; words not listed are zero."""

    def __init__(self, tables=None, stats=None, warnings=None):
        super().__init__({table: dict(words) for table, words in (tables or {}).items()})
        for table in TABLE_WORDS:
            self.setdefault(table, {})
        self.stats = dict(stats or {})
        self.warnings = list(warnings or [])

    def word(self, table, address) -> int:
        return self[table].get(address, 0)

    def words(self):
        """(table, address, data) of every non-zero word, table by table."""
        for table in sorted(self):
            for address in sorted(self[table]):
                yield table, address, self[table][address]

    def to_json(self) -> str:
        tables = {str(table): {str(address): f"0x{data:016X}" for address, data in
                               sorted(words.items())} for table, words in sorted(self.items())}
        return json.dumps({"tables": tables, "stats": self.stats, "warnings": self.warnings},
                          indent=1) + "\n"

    @classmethod
    def from_json(cls, text: str):
        data = json.loads(text)
        tables = {int(table): {int(address): int(value, 16) for address, value in words.items()}
                  for table, words in data["tables"].items()}
        return cls(tables, data.get("stats"), data.get("warnings"))


def diff(old, new) -> list:
    """(table, address, data) writes that turn image old into image new, zeros included.

    A tree row is written whole, word 0 then word 1, because the lookup unit
    takes tree words in row pairs."""
    out = []
    for table in sorted(set(old) | set(new)):
        before, after = old.get(table, {}), new.get(table, {})
        changed = sorted(a for a in set(before) | set(after) if before.get(a, 0) != after.get(a, 0))
        if table == 0:
            changed = sorted({2 * (a // 2) + word for a in changed for word in (0, 1)})
        for address in changed:
            out.append((table, address, after.get(address, 0)))
    return out


# hash rows

def flow_key_bytes(src, dst, sport, dport, proto) -> bytes:
    return (src.to_bytes(4, "big") + dst.to_bytes(4, "big") + sport.to_bytes(2, "big")
            + dport.to_bytes(2, "big") + proto.to_bytes(1, "big"))


def flow_rows(key) -> tuple:
    data = flow_key_bytes(*key)
    return (3 * _codes.h0(data)) >> 23, FLOW_HALF + ((3 * _codes.h1(data)) >> 23)


def dest_rows(address) -> tuple:
    data = address.to_bytes(4, "big")
    return (3 * _codes.h0(data)) >> 22, DEST_HALF + ((3 * _codes.h1(data)) >> 22)


def flow_words(key, rule) -> tuple:
    src, dst, sport, dport, proto = key
    return dst | src << 32, proto | dport << 8 | sport << 24 | 1 << 40 | rule << 41


def dest_word(address, rule) -> int:
    return address | 1 << 32 | rule << 33


def _dedupe(rules, key_of, engine, warnings):
    best = {}
    for rule in sorted(rules, key=order_key):
        key = key_of(rule)
        if key in best:
            warnings.append(f"rule {rule.number} never wins: {engine} rule {best[key].number} "
                            f"has the same key")
        else:
            best[key] = rule
    return best


def _cuckoo(entries, rows_of, size, engine):
    """entries {key: rule}; returns {row: (key, rule)} with every key in one of its two rows."""
    table = {}
    moves = 0
    for key, rule in sorted(entries.items(), key=lambda item: item[1].number):
        choices = rows_of(key)
        free = [row for row in choices if row not in table]
        if free:
            table[free[0]] = (key, rule)
            continue

        # breadth-first search for the shortest chain of moves ending at a free row
        parent = {row: None for row in choices}
        queue = deque(choices)
        found = None
        while queue and found is None and len(parent) < CUCKOO_LIMIT:
            row = queue.popleft()
            occupant = table[row][0]
            for other in rows_of(occupant):
                if other == row or other in parent:
                    continue
                parent[other] = row
                if other not in table:
                    found = other
                    break
                queue.append(other)
        if found is None:
            raise CompileError(f"rule {rule.number}: no room in the {engine} table, both rows "
                               f"{choices[0]} and {choices[1]} are full and no chain of moves "
                               f"within {CUCKOO_LIMIT} rows frees one")
        row = found
        while parent[row] is not None:
            table[row] = table[parent[row]]
            row = parent[row]
            moves += 1
        table[row] = (key, rule)
    assert len(table) <= size
    return table, moves


# decision tree

class _TreeRule:
    __slots__ = ("number", "lo", "hi", "slots", "blocks")

    def __init__(self, rule, widen=False):
        self.number = rule.number
        self.lo = [low for low, _ in DOMAIN]
        self.hi = [high for _, high in DOMAIN]
        for slot, (lo, hi) in rule.intervals().items():
            # a field at its top value also covers the values up to 0xFFFF that the parser
            # never produces, so that only the absent value needs a cut of its own
            if slot in _NARROW and hi == _NARROW[slot]:
                hi = 0xFFFF
            self.lo[slot] = max(lo, DOMAIN[slot][0])
            self.hi[slot] = min(hi, DOMAIN[slot][1])
        if widen:
            self._widen()
        self.slots = tuple(slot for slot in range(16)
                           if (self.lo[slot], self.hi[slot]) != DOMAIN[slot])
        # prefix length of every interval that is one aligned block, so one test settles it
        self.blocks = {}
        for slot in self.slots:
            size = self.hi[slot] - self.lo[slot] + 1
            if size & (size - 1) == 0 and self.lo[slot] % size == 0:
                self.blocks[slot] = 33 - size.bit_length()

    def _widen(self):
        """Drop the protocol and EtherType edges that the rule's other fields already imply.

        The parser gives L4 ports only for TCP and UDP, TCP flags only for TCP, a protocol
        and DSCP only for well-formed IPv4 and IPv6, and non-zero address words 1 to 3 only
        for IPv6. The widened rule matches exactly the same parsed keys and needs fewer
        node tests."""
        def present(slot):
            return self.hi[slot] < ABSENT

        if present(SLOT_TCPFLAGS) and self.lo[SLOT_PROTO] <= PROTO_TCP <= self.hi[SLOT_PROTO]:
            self.lo[SLOT_PROTO], self.hi[SLOT_PROTO] = DOMAIN[SLOT_PROTO]
        elif present(SLOT_SPORT) or present(SLOT_DPORT):
            tcp = self.lo[SLOT_PROTO] <= PROTO_TCP <= self.hi[SLOT_PROTO]
            udp = self.lo[SLOT_PROTO] <= PROTO_UDP <= self.hi[SLOT_PROTO]
            if tcp and udp:
                self.lo[SLOT_PROTO], self.hi[SLOT_PROTO] = DOMAIN[SLOT_PROTO]
            elif tcp:
                self.lo[SLOT_PROTO], self.hi[SLOT_PROTO] = 0, PROTO_UDP - 1
            elif udp:
                self.lo[SLOT_PROTO], self.hi[SLOT_PROTO] = PROTO_TCP + 1, DOMAIN[SLOT_PROTO][1]

        ethertype = (self.lo[SLOT_ETHERTYPE], self.hi[SLOT_ETHERTYPE])
        words = any(self.lo[slot] > 0 for slot in (9, 10, 11, 13, 14, 15))
        if ethertype == (ETHERTYPE_IPV6,) * 2 and words:
            self.lo[SLOT_ETHERTYPE], self.hi[SLOT_ETHERTYPE] = DOMAIN[SLOT_ETHERTYPE]
        elif any(present(slot) for slot in (SLOT_PROTO, SLOT_DSCP, SLOT_SPORT, SLOT_DPORT,
                                             SLOT_TCPFLAGS)):
            if ethertype == (ETHERTYPE_IPV4,) * 2:
                self.lo[SLOT_ETHERTYPE], self.hi[SLOT_ETHERTYPE] = 0, ETHERTYPE_IPV6 - 1
            elif ethertype == (ETHERTYPE_IPV6,) * 2:
                self.lo[SLOT_ETHERTYPE] = ETHERTYPE_IPV4 + 1


_NARROW = {slot: top for slot, top in FIELDS.values() if top < 0xFFFF and slot != 0}


def _block(threshold, length):
    """Values that pass a prefix test, or None where bits below the prefix never match."""
    size = 1 << 32 - min(length, 32)
    if threshold & size - 1:
        return None
    return threshold, threshold + size - 1


class _Region:
    """The keys that reach a node: per slot the values from lo to hi without the gaps.

    A prefix test that fails removes a block from the middle of a slot's values, so a
    region is a product of per-slot interval sets and stays exact. A gap lies strictly
    inside lo and hi, and two gaps always have a value between them."""
    __slots__ = ("lo", "hi", "gaps")

    def __init__(self, lo, hi, gaps=None):
        self.lo, self.hi = lo, hi
        self.gaps = gaps if gaps is not None else {}

    @classmethod
    def full(cls):
        return cls([low for low, _ in DOMAIN], [high for _, high in DOMAIN])

    def copy(self):
        return _Region(list(self.lo), list(self.hi), dict(self.gaps) if self.gaps else {})

    def _settle(self, slot):
        """Move lo and hi out of gaps and keep the gaps strictly inside; False if empty."""
        lo, hi = self.lo[slot], self.hi[slot]
        gaps = self.gaps.get(slot)
        if gaps:
            kept = []
            for low, high in gaps:
                if high < lo or low > hi:
                    continue
                if low <= lo:
                    lo = high + 1
                    continue
                kept.append((low, high))
            while kept and kept[-1][1] >= hi:
                hi = kept.pop()[0] - 1
            if kept:
                self.gaps[slot] = tuple(kept)
            else:
                del self.gaps[slot]
        self.lo[slot], self.hi[slot] = lo, hi
        return lo <= hi

    def narrow(self, slot, low, high):
        self.lo[slot] = max(self.lo[slot], low)
        self.hi[slot] = min(self.hi[slot], high)
        if self.lo[slot] > self.hi[slot]:
            return False
        return self._settle(slot) if slot in self.gaps else True

    def exclude(self, slot, low, high):
        lo, hi = self.lo[slot], self.hi[slot]
        if high < lo or low > hi:
            return True
        if low <= lo:
            return self.narrow(slot, high + 1, hi)
        if high >= hi:
            return self.narrow(slot, lo, low - 1)
        merged = []
        for gap in self.gaps.get(slot, ()):
            if gap[1] + 1 < low or gap[0] > high + 1:
                merged.append(gap)
            else:
                low, high = min(low, gap[0]), max(high, gap[1])
        merged.append((low, high))
        self.gaps[slot] = tuple(sorted(merged))
        return self._settle(slot)

    def test(self, slot, length, threshold, side):
        """Keep the keys for which the test gives side; False if none is left."""
        if length == 0:
            if side:
                return self.narrow(slot, threshold, MASK32)
            return threshold > 0 and self.narrow(slot, 0, threshold - 1)
        block = _block(threshold, length)
        if block is None:
            return not side
        if side:
            return self.narrow(slot, *block)
        return self.exclude(slot, *block)

    def span(self, slot, low, high):
        """Least and greatest value of the slot inside low to high, or None."""
        low, high = max(low, self.lo[slot]), min(high, self.hi[slot])
        if low > high:
            return None
        for gap_low, gap_high in self.gaps.get(slot, ()):
            if gap_low <= low <= gap_high:
                low = gap_high + 1
            if gap_low <= high <= gap_high:
                high = gap_low - 1
        return (low, high) if low <= high else None

    def meets(self, rule):
        lo, hi, gaps = self.lo, self.hi, self.gaps
        for slot in rule.slots:
            if rule.lo[slot] > hi[slot] or rule.hi[slot] < lo[slot]:
                return False
            if slot in gaps and self.span(slot, rule.lo[slot], rule.hi[slot]) is None:
                return False
        return True

    def covers(self, rule):
        lo, hi = self.lo, self.hi
        for slot in rule.slots:
            if rule.lo[slot] > lo[slot] or rule.hi[slot] < hi[slot]:
                return False
        return True

    def gap_key(self):
        return tuple(sorted(self.gaps.items())) if self.gaps else ()


def _prune(rules, region):
    """Rules that meet the region, cut after the first one that covers it."""
    out = []
    for rule in rules:
        if region.meets(rule):
            out.append(rule)
            if region.covers(rule):
                break
    return out


def _shadowed(rule, higher, region):
    """True if one rule of higher covers the part of rule inside the region."""
    spans = {}
    for other in higher:
        for slot in other.slots:
            if slot not in spans:
                spans[slot] = region.span(slot, rule.lo[slot], rule.hi[slot])
            span = spans[slot]
            if span is not None and (other.lo[slot] > span[0] or other.hi[slot] < span[1]):
                break
        else:
            return True
    return False


def _unshadow(rules, region):
    """Drop the rules that a single better rule hides everywhere in the region."""
    out = rules[:1]
    for rule in rules[1:]:
        if not _shadowed(rule, out, region):
            out.append(rule)
    return out


class _Node:
    __slots__ = ("region", "rules", "depth", "leaf", "rule", "thresholds", "child_kinds",
                 "children", "key", "alias")

    def __init__(self, region, rules, depth):
        self.region, self.depth = region, depth
        self.rules = rules
        self.leaf = False
        self.rule = 0
        self.thresholds = (0, 0)
        self.child_kinds = ((0, 0), (0, 0))
        self.children = None
        self.key = None
        self.alias = None


def _make_node(region, candidates, depth):
    node = _Node(region, _unshadow(_prune(candidates, region), region), depth)
    if not node.rules:
        node.leaf = True
    elif region.covers(node.rules[0]):
        node.leaf = True
        node.rule = node.rules[0].number
    return node


def _complexity(rules, region, shared=False):
    """Distinct rule edges inside a region whose top rule does not cover it, else zero.

    With shared set an edge counts the square root of the number of rules that have it,
    because an edge that many rules share is copied into every subtree until it is cut."""
    if not rules or region.covers(rules[0]):
        return 0
    lo, hi = region.lo, region.hi
    edges = {}
    for rule in rules:
        for slot in rule.slots:
            if rule.lo[slot] > lo[slot]:
                edge = (slot, rule.lo[slot])
                edges[edge] = edges.get(edge, 0) + 1
            if rule.hi[slot] < hi[slot]:
                edge = (slot, rule.hi[slot] + 1)
                edges[edge] = edges.get(edge, 0) + 1
    if shared:
        return sum(count ** 0.5 for count in edges.values())
    return len(edges)


def _constant(kind):
    """A threshold that gives the same outcome for every parsed key, or None.

    A range test against 0 always passes and a prefix test with a bit set below the
    prefix never does. A full-length test has no such threshold, except on the header
    slots, whose values never reach 0xFFFFFFFF."""
    slot, length = kind
    if length == 0:
        return 0
    if length < 32:
        return 1
    return MASK32 if slot < 8 else None


def _split_cost(node, kinds, thresholds, balance=4, shared=False, row_cost=0):
    """Complexity of the four children, summed for size and weighted by the largest for
    depth. A threshold of None is a test that gives one outcome for every key."""
    total = worst = 0
    for quadrant in range(4):
        region = node.region
        copied = False
        for index in (0, 1):
            side = quadrant >> index & 1
            threshold = thresholds[index]
            if threshold is None:
                if side:
                    break
                continue
            if not copied:
                region, copied = region.copy(), True
            slot, length = kinds[index]
            if not region.test(slot, length, threshold, side):
                break
        else:
            cost = _complexity(_prune(node.rules, region), region, shared)
            total += cost + row_cost
            worst = max(worst, cost)
    return total + balance * worst


def _range_cuts(node, slot, balance, shared, keep=3):
    """The few most promising range tests of a node on one slot, best first."""
    lo, hi = node.region.lo[slot], node.region.hi[slot]
    edges = set()
    for rule in node.rules:
        if lo < rule.lo[slot] <= hi:
            edges.add(rule.lo[slot])
        if lo <= rule.hi[slot] < hi:
            edges.add(rule.hi[slot] + 1)
    if not edges:
        return []
    edges = sorted(edges)
    candidates = {edges[len(edges) * share // 4] for share in (1, 2, 3)}
    top = node.rules[0]
    candidates |= {edge for edge in (top.lo[slot], top.hi[slot] + 1) if lo < edge <= hi}

    # balanced by rule count
    lows = sorted(rule.lo[slot] for rule in node.rules)
    highs = sorted(rule.hi[slot] for rule in node.rules)
    count = len(node.rules)
    candidates.add(min(edges, key=lambda edge: (max(bisect_left(lows, edge),
                                                    count - bisect_left(highs, edge)), edge)))
    kinds = ((slot, 0), (slot, 0))
    scored = sorted((_split_cost(node, kinds, (cut, None), balance, shared), cut)
                    for cut in candidates)
    return scored[:keep]


def _prefix_cuts(node, slot, balance, shared, keep=3, trial=6):
    """The most promising prefix tests of a node on one slot by length, best first.

    Only the blocks of the node's own rules are tried. A block's edges are then rule
    edges, so two nodes whose clipped rules are equal split alike and can share their
    children."""
    region = node.region
    lo, hi = region.lo[slot], region.hi[slot]
    found = {}
    for rule in node.rules:
        length = rule.blocks.get(slot)
        if length is None:
            continue
        low, high = rule.lo[slot], rule.hi[slot]
        if low <= lo and high >= hi:
            continue
        if region.span(slot, low, high) is None:
            continue
        per = found.setdefault(length, {})
        per[low] = per.get(low, 0) + 1
    out = {}
    for length, starts in found.items():
        picked = sorted(starts, key=lambda start: (-starts[start], start))[:trial]
        top = node.rules[0]
        if top.blocks.get(slot) == length and top.lo[slot] in starts:
            picked.append(top.lo[slot])
        kinds = ((slot, length), (slot, length))
        scored = sorted({(_split_cost(node, kinds, (start, None), balance, shared), start)
                         for start in picked})
        out[length] = scored[:keep]
    return out


def _enclosing_cuts(node, slot, length, balance, shared, keep=3):
    """Prefix tests of the given length on blocks that hold rule edges of the node without
    being a rule's own block.

    A block must lie between the least and the greatest rule edge inside the region, so
    that it splits every region with the same clipped rules alike."""
    region = node.region
    lo, hi = region.lo[slot], region.hi[slot]
    edges = set()
    for rule in node.rules:
        if lo < rule.lo[slot] <= hi:
            edges.add(rule.lo[slot])
        if lo <= rule.hi[slot] < hi:
            edges.add(rule.hi[slot] + 1)
    if len(edges) < 2:
        return []
    edges = sorted(edges)
    first, last = edges[0], edges[-1]
    mask = MASK32 << 32 - min(length, 32) & MASK32
    picks = {edges[len(edges) * share // 4] for share in (0, 1, 2, 3)} | {last - 1}
    top = node.rules[0]
    picks |= {edge for edge in (top.lo[slot], top.hi[slot]) if lo <= edge <= hi}
    starts = set()
    for value in picks:
        start = value & mask
        end = start + (MASK32 >> min(length, 32))
        if first <= start and end < last and region.span(slot, start, end) is not None:
            starts.add(start)
    kinds = ((slot, length), (slot, length))
    scored = sorted((_split_cost(node, kinds, (start, None), balance, shared), start)
                    for start in starts)
    return scored[:keep]


def _options(per, kind_a, kind_b):
    """Threshold pairs worth trying for one node on a given pair of test kinds."""
    if kind_a == kind_b:
        singles = [cut for _, cut in per.get(kind_a, ())]
        out = [(cut, None) for cut in singles[:1]]
        for index, first in enumerate(singles):
            for second in singles[index + 1:]:
                out.append((min(first, second), max(first, second)))
        return out
    singles_a = [cut for _, cut in per.get(kind_a, ())[:2]]
    singles_b = [cut for _, cut in per.get(kind_b, ())[:2]]
    out = [(cut_a, cut_b) for cut_a in singles_a for cut_b in singles_b]
    out += [(cut_a, None) for cut_a in singles_a[:1]] + [(None, cut_b) for cut_b in singles_b[:1]]
    return out


class TreeBuilder:
    def __init__(self, rules, balance=4, shared_edges=False, ordered=False, widen=False,
                 width=12, max_depth=MAX_DEPTH, rows=TREE_ROWS, deepen=0, row_cost=0):
        self.rules = [_TreeRule(rule, widen) for rule in sorted(rules, key=order_key)]
        self.balance = balance
        self.shared_edges = shared_edges
        self.ordered = ordered
        self.deepen = deepen
        self.row_cost = row_cost
        self.width = width
        self.max_depth = max_depth
        # the layout shares and packs groups, so the builder may make more nodes than
        # there are groups and the layout gives the final count
        self.groups = 2 * (rows // 4 - 2)
        self.rows = rows
        self.internal = 0
        self.shared = 0
        self.root = None
        self.memo = {}

    def build(self):
        self.header = None
        if not self.rules:
            return None
        self.root = _make_node(_Region.full(), self.rules, 1)
        # the header plays the parent of the root
        header = _Node(None, None, 0)
        header.children = [self.root]
        self.header = header
        level = [header]
        while level:
            following = []
            for index, parent in enumerate(level):
                try:
                    self._choose(parent)
                    for child in parent.children:
                        if not child.leaf and self._split(child, parent.child_kinds):
                            following.append(child)
                except CompileError as error:
                    # more open nodes than the builder's limit when the limit is reached
                    # means a tree of four times the image's groups or more, which no other
                    # build recovers
                    waiting = len(following) + sum(not child.leaf for other in level[index:]
                                                   for child in other.children or ())
                    error.hopeless = self.internal > self.groups and waiting > self.groups
                    raise
            level = following
        return self.root

    def _choose(self, parent):
        """Pick the two test kinds that every child of parent makes, and each child's
        thresholds."""
        open_children = [child for child in parent.children if not child.leaf]
        if not open_children:
            return
        for child in open_children:
            if child.depth >= self.max_depth:
                raise CompileError(f"tree deeper than {self.max_depth} node reads: rules "
                                   f"{_names(child.rules)} still overlap at depth {child.depth}")
        cuts = [self._cuts(child) for child in open_children]
        kinds = {kind for per in cuts for kind in per if kind[1]}
        for child, per in zip(open_children, cuts):
            for kind in kinds - set(per):
                scored = _enclosing_cuts(child, *kind, self._balance(child), self.shared_edges)
                if scored:
                    per[kind] = scored

        # the kinds with the best single tests summed over the children, a child without
        # one counted as left whole
        whole = [(1 + self._balance(child))
                 * _complexity(child.rules, child.region, self.shared_edges)
                 for child in open_children]
        kinds = {kind for per in cuts for kind in per}
        merit = {kind: sum(per[kind][0][0] if kind in per else cost
                           for per, cost in zip(cuts, whole)) for kind in kinds}
        active = sorted(kinds, key=lambda kind: (merit[kind], kind))[:self.width]
        best = None
        for index, kind_a in enumerate(active):
            for kind_b in active[index:]:
                total, options = 0, []
                for child, per in zip(open_children, cuts):
                    scored = None
                    for option in _options(per, kind_a, kind_b):
                        if any(cut is None and _constant(kind) is None
                               for cut, kind in zip(option, (kind_a, kind_b))):
                            continue
                        cost = (_split_cost(child, (kind_a, kind_b), option, self._balance(child),
                                            self.shared_edges, self.row_cost),
                                (option[0] is None) + (option[1] is None), option)
                        if scored is None or cost[:2] < scored[:2]:
                            scored = cost
                    if scored is None:
                        if _constant(kind_a) is None or _constant(kind_b) is None:
                            break
                        options.append((None, None))
                        total += 1 << 40
                        continue
                    total += scored[0]
                    options.append(scored[2])
                else:
                    if best is None or total < best[0]:
                        best = (total, (kind_a, kind_b), options)
        if best is None:
            raise CompileError(f"no test splits the rules {_names(open_children[0].rules)}")
        _, parent.child_kinds, options = best
        for child, option in zip(open_children, options):
            # a child without a test on the chosen kinds passes through on tests whose
            # outcome is fixed and splits on its own kinds one level down
            child.thresholds = tuple(_constant(kind) if cut is None else cut
                                     for cut, kind in zip(option, parent.child_kinds))

    def _balance(self, node):
        return self.balance * (1 + self.deepen * node.depth / self.max_depth)

    def _cuts(self, node):
        """{(slot, length): [(cost, threshold), ...]} of the tests worth trying at node."""
        out = {}
        for slot in range(16):
            # a prefix constrains an address word only where the words before it are
            # exact, so a cut on it elsewhere copies rules of other prefixes into both sides
            before = _WORD_BEFORE.get(slot)
            if (self.ordered and before is not None
                    and node.region.lo[before] != node.region.hi[before]):
                continue
            scored = _range_cuts(node, slot, self._balance(node), self.shared_edges)
            if scored:
                out[(slot, 0)] = scored
            for length, scored in _prefix_cuts(node, slot, self._balance(node),
                                               self.shared_edges).items():
                out[(slot, length)] = scored
        return out

    def _split(self, node, kinds):
        """Make the children of node; False if an equal node already has them."""
        # the subtree depends on the region only through the rule edges and gaps inside
        # it, so a node whose rules are equal once clipped to its region shares the group
        region = node.region
        key = (kinds, node.thresholds, region.gap_key(),
               tuple(_clipped(rule, region.lo, region.hi) for rule in node.rules))
        if key in self.memo:
            node.alias = self.memo[key]
            node.children = node.alias.children
            self.shared += 1
            return False
        self.memo[key] = node
        self.internal += 1
        if self.internal > self.groups:
            raise CompileError(f"tree needs more than {self.groups} inner nodes "
                               f"before sharing ({self.rows} rows) for {len(self.rules)} "
                               f"tree rules")
        node.children = []
        for quadrant in range(4):
            child_region = region.copy()
            reachable = all(child_region.test(slot, length, threshold, quadrant >> index & 1)
                            for index, ((slot, length), threshold)
                            in enumerate(zip(kinds, node.thresholds)))
            if not reachable:
                child = _Node(child_region, [], node.depth + 1)
                child.leaf = True
            else:
                child = _make_node(child_region, node.rules, node.depth + 1)
            node.children.append(child)
        return True


def _clipped(rule, lo, hi):
    """The rule inside a region, with None for an edge at or beyond the region's own."""
    return (rule.number,) + tuple(
        (slot, rule.lo[slot] if rule.lo[slot] > lo[slot] else None,
         rule.hi[slot] if rule.hi[slot] < hi[slot] else None) for slot in rule.slots)


def _names(rules, limit=6):
    numbers = [rule.number for rule in rules]
    text = ", ".join(str(number) for number in numbers[:limit])
    return text + (f" and {len(numbers) - limit} more" if len(numbers) > limit else "")


# node rows

BASE_MASK = 0x1FF
SLOT_A_SHIFT, SLOT_B_SHIFT = 9, 13
LENGTH_A_SHIFT, LENGTH_B_SHIFT = 17, 23
LEAF_BIT, MATCH_BIT, RULE_SHIFT = 29, 30, 31


def node_word1(base=0, kinds=((0, 0), (0, 0)), leaf=False, match=False, rule=0) -> int:
    (slot_a, length_a), (slot_b, length_b) = kinds
    return (base | slot_a << SLOT_A_SHIFT | slot_b << SLOT_B_SHIFT | length_a << LENGTH_A_SHIFT
            | length_b << LENGTH_B_SHIFT | int(leaf) << LEAF_BIT | int(match) << MATCH_BIT
            | rule << RULE_SHIFT)


def node_fields(word1) -> tuple:
    """(child base, ((slot a, length a), (slot b, length b)), leaf, match, rule) of word 1."""
    kinds = ((word1 >> SLOT_A_SHIFT & 0xF, word1 >> LENGTH_A_SHIFT & 0x3F),
             (word1 >> SLOT_B_SHIFT & 0xF, word1 >> LENGTH_B_SHIFT & 0x3F))
    return (word1 & BASE_MASK, kinds, bool(word1 >> LEAF_BIT & 1), bool(word1 >> MATCH_BIT & 1),
            word1 >> RULE_SHIFT & 0xFFF)


def tree_test(value, threshold, length) -> bool:
    """The outcome of one node test, as the walker computes it."""
    if length == 0:
        return value & MASK32 >= threshold
    mask = MASK32 << 32 - min(length, 32) & MASK32
    return value & mask == threshold


def _leaf_word(rule):
    return node_word1(leaf=True, match=bool(rule), rule=rule)


def _outcomes(slot, kind, threshold):
    """The outcomes of one test over the values the parser can put in its slot."""
    low, high = DOMAIN[slot]
    points = {low, high}
    if kind[1] == 0:
        points |= {threshold - 1, threshold}
    else:
        block = _block(threshold, kind[1])
        if block:
            points |= {block[0] - 1, block[0], block[1], block[1] + 1}
    return {point for point in points if low <= point <= high}


def _reachable(thresholds, kinds_seen):
    """Child positions that some parsed key can reach, for every pair of test kinds that
    the parents of a node give it."""
    out = set()
    for kinds in kinds_seen:
        (slot_a, _), (slot_b, _) = kinds
        tests = list(zip(kinds, thresholds))
        if slot_a == slot_b:
            points = _outcomes(slot_a, *tests[0]) | _outcomes(slot_b, *tests[1])
            for point in points:
                out.add(sum(tree_test(point, threshold, kind[1]) << index
                            for index, (kind, threshold) in enumerate(tests)))
            continue
        sides = [{tree_test(point, threshold, kind[1])
                  for point in _outcomes(kind[0], kind, threshold)}
                 for kind, threshold in tests]
        out |= {int(a) + 2 * int(b) for a in sides[0] for b in sides[1]}
    return out


def _fixed(kinds, low, high, side, outcome):
    """A threshold for test side that gives outcome for every value from low to high of
    its slot, or None."""
    slot, length = kinds[side]
    low, high = low[slot], high[slot]
    if length == 0:
        if outcome:
            return 0
        return high + 1 if high < MASK32 else None
    if length < 32:
        if not outcome:
            return 1
        mask = MASK32 << 32 - length & MASK32
        return low & mask if low & mask == high & mask else None
    if outcome:
        return low if low == high else None
    if high < MASK32:
        return high + 1
    return low - 1 if low > 0 else None


def layout_tree(header, rows=TREE_ROWS):
    """Tree rows {row: (word 0, word 1)}, rows used, depth, the number of groups packed into
    the rows of another and the number of prefix tests in the rows.

    Equal subtrees share rows. A group that reaches only some of its four rows is packed
    into the free rows of another group where a test of fixed outcome can move it there."""
    if header is None:
        return {0: (0, _leaf_word(0))}, 4, 0, 0, 0
    root = header.children[0]

    # canonical subtrees and heights, bottom up
    heights = {}
    nodes = {}

    def signature(node):
        if node.leaf:
            return ("leaf", node.rule)
        if node.key is None:
            if node.alias is not None:
                node.child_kinds = node.alias.child_kinds
            node.key = ("node", node.thresholds, node.child_kinds,
                        tuple(signature(child) for child in node.children))
            nodes.setdefault(node.key, node)
            heights[node.key] = 1 + max(heights.get(child.key, 1) if not child.leaf else 1
                                        for child in node.children)
        return node.key

    top = signature(root)
    header_word = node_word1(1, header.child_kinds)
    if root.leaf:
        return {0: (0, header_word), 4: (0, _leaf_word(root.rule))}, 8, 1, 0, 0

    # test kinds, key bounds and level of every subtree, top down
    order = sorted(nodes, key=lambda key: -heights[key])
    kinds_of = {key: set() for key in nodes}
    lows = {key: None for key in nodes}
    highs = {key: None for key in nodes}
    level = {top: 1}
    kinds_of[top].add(header.child_kinds)
    lows[top] = [low for low, _ in DOMAIN]
    highs[top] = [high for _, high in DOMAIN]
    depth = 1
    reach = {}
    for key in order:
        node = nodes[key]
        reach[key] = _reachable(node.thresholds, kinds_of[key])
        for position in sorted(reach[key]):
            child = node.children[position]
            child_key = signature(child)
            child_level = level[key] + 1
            depth = max(depth, child_level)
            if child.leaf:
                continue
            level[child_key] = max(level.get(child_key, 0), child_level)
            kinds_of[child_key].add(node.child_kinds)
            for kinds in kinds_of[key]:
                region = _Region(list(lows[key]), list(highs[key]))
                if not all(region.test(slot, length, threshold, position >> index & 1)
                           for index, ((slot, length), threshold)
                           in enumerate(zip(kinds, node.thresholds))):
                    continue
                if lows[child_key] is None:
                    lows[child_key], highs[child_key] = region.lo, region.hi
                else:
                    lows[child_key] = [min(pair) for pair in zip(lows[child_key], region.lo)]
                    highs[child_key] = [max(pair) for pair in zip(highs[child_key], region.hi)]
    if depth > MAX_DEPTH:
        raise CompileError(f"tree deeper than {MAX_DEPTH} node reads ({depth}) where "
                           f"subtrees are shared")

    def placements(members, reached):
        """Other ways to lay out a group: (position moves, fixed outcomes, swapped)."""
        out = [({position: position for position in reached}, (None, None), False)]
        single = all(len(kinds_of[key]) == 1 for key in members)
        if not single:
            return out
        same = all(next(iter(kinds_of[key]))[0] == next(iter(kinds_of[key]))[1]
                   for key in members)
        for swap in (False, True) if same else (False,):
            moved = {position: (position >> 1 | (position & 1) << 1) if swap else position
                     for position in reached}
            choices = []
            for side in (0, 1):
                values = {moved[position] >> side & 1 for position in reached}
                options = [None]
                if len(values) == 1:
                    flipped = 1 - values.pop()
                    if all(_fixed(next(iter(kinds_of[key])), lows[key], highs[key], side,
                                  flipped) is not None
                           for key in members):
                        options.append(flipped)
                choices.append(options)
            for fixed_a in choices[0]:
                for fixed_b in choices[1]:
                    if (fixed_a, fixed_b, swap) == (None, None, False):
                        continue
                    target = {}
                    for position, place in moved.items():
                        if fixed_a is not None:
                            place = place & 2 | fixed_a
                        if fixed_b is not None:
                            place = place & 1 | fixed_b << 1
                        target[position] = place
                    out.append((target, (fixed_a, fixed_b), swap))
        return out

    # groups by the subtrees in the rows they reach
    groups = {}
    for key in order:
        node = nodes[key]
        group = tuple(signature(node.children[position]) if position in reach[key] else None
                      for position in range(4))
        groups.setdefault(group, []).append(key)

    # first fit, fullest groups first, trying each placement of a group in turn
    free = [set(), {1, 2, 3}]
    placed = {}
    packed = 0
    for group in sorted(groups, key=lambda group: -sum(item is not None for item in group)):
        members = groups[group]
        reached = [index for index, item in enumerate(group) if item is not None]
        options = placements(members, reached)
        choice = None
        for block in range(2, len(free)):
            for option in options:
                if set(option[0].values()) <= free[block]:
                    choice = (block, option)
                    break
            if choice:
                break
        if choice is None:
            free.append({0, 1, 2, 3})
            choice = (len(free) - 1, options[0])
        else:
            packed += 1
        block, option = choice
        free[block] -= set(option[0].values())
        for key in members:
            placed[key] = (block, option)
    if len(free) > rows // 4:
        error = CompileError(f"tree needs more than {rows} rows")
        error.hopeless = len(free) > rows // 2
        raise error

    def row_words(node):
        if node.leaf:
            return 0, _leaf_word(node.rule)
        key = node.key
        block, (_, fixed, swap) = placed[key]
        thresholds = list(_swapped(node.thresholds, swap))
        for side, outcome in enumerate(fixed):
            if outcome is not None:
                thresholds[side] = _fixed(next(iter(kinds_of[key])), lows[key], highs[key],
                                          side, outcome)
        return thresholds[0] | thresholds[1] << 32, node_word1(block, node.child_kinds)

    out = {0: (0, header_word), 4: row_words(root)}
    prefix_tests = sum(length > 0 for _, length in header.child_kinds)
    for key, (block, (moves, _, _)) in placed.items():
        for position, target in moves.items():
            child = nodes[key].children[position]
            out[4 * block + target] = row_words(child)
            if not child.leaf:
                prefix_tests += sum(length > 0 for _, length in nodes[key].child_kinds)
    for block in range(2, len(free)):
        for position in free[block]:
            out[4 * block + position] = (0, _leaf_word(0))
    return out, 4 * len(free), depth, packed, prefix_tests


def _swapped(thresholds, swap):
    return (thresholds[1], thresholds[0]) if swap else tuple(thresholds)


def compile(ruleset, balance=None, max_depth=MAX_DEPTH, weightings=WEIGHTINGS,
            rows=TREE_ROWS) -> Image:
    started = time.perf_counter()
    if not isinstance(ruleset, RuleSet):
        ruleset = RuleSet(list(ruleset))
    warnings = []
    tables = {table: {} for table in TABLE_WORDS}

    # actions
    for rule in ruleset:
        tables[TABLE_ACTION][rule.number] = rule.action_word()

    # flow table
    flows = _dedupe(ruleset.by_engine("flow"), lambda rule: rule.flow_key(), "flow", warnings)
    placed, flow_moves = _cuckoo(flows, flow_rows, 2 * FLOW_HALF, "flow")
    for row, (key, rule) in placed.items():
        word0, word1 = flow_words(key, rule.number)
        tables[TABLE_FLOW][2 * row] = word0
        tables[TABLE_FLOW][2 * row + 1] = word1

    # destination table
    dests = _dedupe(ruleset.by_engine("dest"), lambda rule: rule.dest_key(), "dest", warnings)
    placed, dest_moves = _cuckoo(dests, dest_rows, 2 * DEST_HALF, "destination")
    for row, (address, rule) in placed.items():
        tables[TABLE_DEST][row] = dest_word(address, rule.number)

    # tree
    tree_rules = ruleset.by_engine("tree")
    attempts = [(balance, False, False, False, 0, 0)] if balance is not None else weightings
    failure = layout = None
    for index, (attempt_balance, shared, ordered, widen, deepen, row_cost) in enumerate(attempts):
        builder = TreeBuilder(tree_rules, attempt_balance, shared, ordered, widen,
                              max_depth=max_depth, rows=rows, deepen=deepen, row_cost=row_cost)
        try:
            builder.build()
            layout = layout_tree(builder.header if tree_rules else None, rows)
            break
        except CompileError as error:
            failure = failure or error
            # only a lean build far past the image ends the search, because the builds
            # weighted for depth or rows can fit a set on which it fails
            if error.hopeless and not deepen and not row_cost:
                break
    if layout is None:
        raise CompileError(f"tree does not fit: {failure}")
    rows, used, depth, packed, prefix_tests = layout
    for row, (word0, word1) in rows.items():
        if word0:
            tables[TABLE_TREE][2 * row] = word0
        if word1:
            tables[TABLE_TREE][2 * row + 1] = word1

    stats = {"rules": len(ruleset), "flow_rules": len(flows), "dest_rules": len(dests),
             "tree_rules": len(tree_rules), "tree_rows": used, "tree_depth": depth,
             "tree_inner_nodes": builder.internal, "tree_packed_groups": packed,
             "tree_prefix_tests": prefix_tests,
             "tree_attempt": index if tree_rules else 0,
             "flow_moves": flow_moves, "dest_moves": dest_moves,
             "seconds": round(time.perf_counter() - started, 3)}
    return Image(tables, stats, warnings)
