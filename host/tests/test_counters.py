import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from nphost import counters  # noqa: E402

# one rule's bytes under four ports of 1,522-byte frames, 81,064 frames a second each
WORST_BYTES_PER_SECOND = 4 * 81_064 * 1522


class FakeDevice:
    """The counter registers of the interface at 36 bits: a counter read latches its
    high bits, a rule packet read latches the paired byte count, bit 9 of 0x0003 clears.
    A traffic hook runs before every register access."""

    def __init__(self):
        self.counters = {}
        self.high = 0
        self.pair = 0
        self.traffic = None
        self.accesses = 0

    def add(self, address, amount):
        self.counters[address] = (self.counters.get(address, 0) + amount) % counters.WRAP

    def packet(self, rule, length):
        self.add(counters.RULE_PACKETS + rule, 1)
        self.add(counters.RULE_BYTES + rule, length)

    def read_register(self, address):
        self.accesses += 1
        if self.traffic:
            self.traffic(self)
        if address == counters.REG_COUNTER_HIGH:
            return self.high
        if address == counters.REG_PAIRED_BYTES:
            value = self.pair
        elif 0x0020 <= address <= 0x0041 or 0x0100 <= address < 0x0180 or \
                0x1000 <= address < 0x2800:
            value = self.counters.get(address, 0)
            if address < counters.RULE_BYTES and address >= counters.RULE_PACKETS:
                self.pair = self.counters.get(address + 0x1000, 0)
        else:
            return 0
        self.high = value >> 32
        return value & 0xFFFFFFFF

    def write_register(self, address, data):
        self.accesses += 1
        if address == counters.REG_DOMAIN_RESET and data >> 9 & 1:
            self.counters.clear()
            self.high = 0
            self.pair = 0


class Clock:
    def __init__(self):
        self.now = 0.0

    def __call__(self):
        return self.now


class RulePairs(unittest.TestCase):
    def run_traffic(self, read):
        """Packets of rule 7 arrive between every two register accesses; returns how many
        pairs were not a state the rule went through."""
        rng = random.Random(5)
        device = FakeDevice()
        history = {0: 0}

        def traffic(dev):
            if rng.random() < 0.7:
                dev.packet(7, rng.choice([64, 65, 1522, rng.randint(64, 1522)]))
                history[dev.counters[counters.RULE_PACKETS + 7]] = \
                    dev.counters[counters.RULE_BYTES + 7]

        device.traffic = traffic
        torn = 0
        for _ in range(500):
            packets, octets = read(device)
            torn += history.get(packets) != octets
        return torn

    def test_four_reads_give_one_moment(self):
        self.assertEqual(self.run_traffic(lambda device: counters.read_rule(device, 7)), 0)

    def test_separate_reads_are_caught_torn(self):
        def separate(device):
            return (counters.read_counter(device, counters.RULE_PACKETS + 7),
                    counters.read_counter(device, counters.RULE_BYTES + 7))
        self.assertGreater(self.run_traffic(separate), 400)

    def test_four_register_accesses(self):
        device = FakeDevice()
        device.packet(3, 100)
        self.assertEqual(counters.read_rule(device, 3), (1, 100))
        self.assertEqual(device.accesses, 4)

    def test_high_bits_of_both_counts(self):
        device = FakeDevice()
        device.counters[counters.RULE_PACKETS + 2047] = 0x3_0000_0005
        device.counters[counters.RULE_BYTES + 2047] = 0xA_1234_5678
        self.assertEqual(counters.read_rule(device, 2047), (0x3_0000_0005, 0xA_1234_5678))

    def test_rule_outside_the_table(self):
        with self.assertRaises(ValueError):
            counters.read_rule(FakeDevice(), 2048)


class RunningTotals(unittest.TestCase):
    def worst_case(self, period, reads):
        """Rule 0's byte counter at the worst-case rate from 1,000 below the wrap, read every
        period seconds; returns the totals object and the true count."""
        device = FakeDevice()
        clock = Clock()
        start = counters.WRAP - 1000
        device.counters[counters.RULE_BYTES] = start
        totals = counters.Totals(device, clock)
        self.assertEqual(totals.read(counters.RULE_BYTES), start)
        for _ in range(reads):
            clock.now += period
            device.add(counters.RULE_BYTES, int(period * WORST_BYTES_PER_SECOND))
            try:
                totals.read(counters.RULE_BYTES)
            except counters.LateRead:
                pass
        return totals, start + reads * int(period * WORST_BYTES_PER_SECOND)

    def test_totals_across_wraps(self):
        totals, true = self.worst_case(counters.READ_INTERVAL, 40)
        self.assertGreater(true, 39 * counters.WRAP)
        self.assertEqual(totals.totals[counters.RULE_BYTES], true)

    def test_read_interval_is_below_the_shortest_wrap(self):
        self.assertLess(counters.READ_INTERVAL, counters.WRAP / WORST_BYTES_PER_SECOND)

    def test_late_read_raises_and_loses_a_wrap(self):
        device = FakeDevice()
        clock = Clock()
        totals = counters.Totals(device, clock)
        totals.read(0x0121)
        clock.now = 140.0
        device.add(0x0121, counters.WRAP + 10)
        with self.assertRaises(counters.LateRead):
            totals.read(0x0121)
        self.assertEqual(totals.totals[0x0121], 10)
        totals, true = self.worst_case(2 * counters.READ_INTERVAL, 3)
        self.assertNotEqual(totals.totals[counters.RULE_BYTES], true)

    def test_pair_totals_and_poll(self):
        device = FakeDevice()
        clock = Clock()
        totals = counters.Totals(device, clock)
        true_packets = true_bytes = 0
        for step in range(60):
            clock.now += 100.0
            for _ in range(50):
                device.packet(5, 1522)
            device.add(counters.RULE_BYTES + 5, counters.WRAP // 3)
            device.add(0x0020, 7)
            true_packets += 50
            true_bytes += 50 * 1522 + counters.WRAP // 3
            values = totals.poll([counters.RULE_PACKETS + 5, 0x0020])
        self.assertEqual(values, {counters.RULE_PACKETS + 5: true_packets, 0x0020: 420})
        self.assertEqual(totals.totals[counters.RULE_BYTES + 5], true_bytes)
        self.assertEqual(totals.read_rule(5), (true_packets, true_bytes))

    def test_totals_are_64_bits(self):
        device = FakeDevice()
        totals = counters.Totals(device, Clock())
        totals.totals[0x0020] = (1 << 64) - 2
        device.add(0x0020, 5)
        self.assertEqual(totals.read(0x0020), 3)

    def test_clear(self):
        device = FakeDevice()
        totals = counters.Totals(device, Clock())
        device.packet(1, 64)
        device.add(0x0150, 9)
        totals.read_rule(1)
        totals.read(0x0150)
        totals.clear()
        self.assertEqual(device.counters, {})
        self.assertEqual(totals.totals, {})
        device.add(0x0150, 4)
        self.assertEqual(totals.read(0x0150), 4)
        self.assertEqual(counters.read_rule(device, 1), (0, 0))


if __name__ == "__main__":
    unittest.main()
