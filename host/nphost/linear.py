from .rules import ENGINES

ENGINE_RANK = {engine: rank for rank, engine in enumerate(ENGINES)}


def order_key(rule):
    return (-rule.priority, ENGINE_RANK[rule.engine], rule.number)


class LinearMatcher:
    """Brute-force reference: rules are tried best first and the first that matches wins."""

    def __init__(self, ruleset):
        self.table = []
        for rule in sorted(ruleset, key=order_key):
            # address slots first, since they reject most packets
            checks = sorted(rule.intervals().items(), key=lambda item: -item[0])
            self.table.append((rule.number, tuple((slot, lo, hi) for slot, (lo, hi) in checks)))

    def match(self, slots) -> int:
        for number, checks in self.table:
            for slot, lo, hi in checks:
                if not lo <= slots[slot] <= hi:
                    break
            else:
                return number
        return 0

    def matches(self, slots) -> list:
        """Every matching rule number, best first."""
        out = []
        for number, checks in self.table:
            if all(lo <= slots[slot] <= hi for slot, lo, hi in checks):
                out.append(number)
        return out


def slots_of(packet):
    return packet.slots if hasattr(packet, "slots") else packet


def match(ruleset, packet) -> int:
    return LinearMatcher(ruleset).match(slots_of(packet))
