"""Rule counter pairs and 64-bit running totals of the device's 36-bit counters."""
import time

COUNTER_BITS = 36
WRAP = 1 << COUNTER_BITS
TOTAL_MASK = (1 << 64) - 1

REG_DOMAIN_RESET = 0x0003
REG_COUNTER_HIGH = 0x000C
REG_PAIRED_BYTES = 0x000F
STATISTICS_CLEAR = 1 << 9
RULE_PACKETS = 0x1000
RULE_BYTES = 0x2000
RULES = 2048

# The byte counter of one rule under four ports of 1,522-byte frames wraps in
# 139.2 s, the shortest wrap of any counter (Specification, Statistics).
READ_INTERVAL = 139.0


class LateRead(Exception):
    """A counter was read later than READ_INTERVAL after its previous read, so a whole
    wrap may be missing from its total."""


def _check_rule(rule):
    if not 0 <= rule < RULES:
        raise ValueError(f"rule {rule} outside 0 to {RULES - 1}")


def read_counter(device, address):
    """One 36-bit counter: the read latches bits [35:32] into the counter high register."""
    low = device.read_register(address)
    return (device.read_register(REG_COUNTER_HIGH) & 0xF) << 32 | low


def read_rule(device, rule):
    """Packet and byte count of a rule from one moment, by the four reads of the interface
    (Registers, Rule counters)."""
    _check_rule(rule)
    packets = read_counter(device, RULE_PACKETS + rule)
    return packets, read_counter(device, REG_PAIRED_BYTES)


def clear(device):
    """Statistics reset: every counter, counter high and the paired byte count to zero."""
    device.write_register(REG_DOMAIN_RESET, STATISTICS_CLEAR)


class Totals:
    """64-bit totals of counters, each grown by the difference to its previous read modulo
    2^36. A counter read more than READ_INTERVAL seconds after its previous read raises
    LateRead once its total is updated, because a wrap may have been lost in between."""

    def __init__(self, device, clock=time.monotonic, interval=READ_INTERVAL):
        self.device = device
        self.clock = clock
        self.interval = interval
        self.totals = {}
        self.last = {}
        self.read_at = {}

    def _update(self, address, value, now):
        late = address in self.read_at and now - self.read_at[address] > self.interval
        step = (value - self.last.get(address, 0)) % WRAP
        self.totals[address] = (self.totals.get(address, 0) + step) & TOTAL_MASK
        self.last[address] = value
        self.read_at[address] = now
        return late

    def _raise_late(self, addresses):
        if addresses:
            names = ", ".join(f"0x{address:04X}" for address in addresses)
            raise LateRead(f"{names} read more than {self.interval} s after the previous read")

    def read(self, address):
        """Read one counter and return its total."""
        value = read_counter(self.device, address)
        self._raise_late([address] if self._update(address, value, self.clock()) else [])
        return self.totals[address]

    def read_rule(self, rule):
        """Read a rule's consistent pair and return its packet and byte totals."""
        packets, octets = read_rule(self.device, rule)
        now = self.clock()
        late = [address for address, value in ((RULE_PACKETS + rule, packets),
                                               (RULE_BYTES + rule, octets))
                if self._update(address, value, now)]
        self._raise_late(late)
        return self.totals[RULE_PACKETS + rule], self.totals[RULE_BYTES + rule]

    def poll(self, addresses):
        """Read every counter given, rule packet counters as pairs, and return the totals."""
        late = []
        for address in addresses:
            try:
                if RULE_PACKETS <= address < RULE_PACKETS + RULES:
                    self.read_rule(address - RULE_PACKETS)
                else:
                    self.read(address)
            except LateRead:
                late.append(address)
        self._raise_late(late)
        return {address: self.totals[address] for address in addresses}

    def restart(self):
        """Forget every total and previous value, after a statistics or core reset."""
        self.totals.clear()
        self.last.clear()
        self.read_at.clear()

    def clear(self):
        """Statistics reset of the device, and the totals with it."""
        clear(self.device)
        self.restart()
