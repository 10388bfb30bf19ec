import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

from nphost import bringup  # noqa: E402


class FakePort:
    """Receive delay register, link status and counters of one port, with frames good only
    between two tap counts and a move that takes a few register reads."""

    def __init__(self, port, good=(45, 117), frames=30, link_down=(), move_reads=3,
                 start=81, counter_base=0):
        self.port = port
        self.good = good
        self.frames = frames
        self.link_down = set(link_down)
        self.move_reads = move_reads
        self.target = self.taps = start
        self.moving = 0
        self.counters = {number: counter_base for number in bringup.COUNTERS.values()}
        self.high = 0
        self.writes = []

    def write_register(self, address, data):
        assert address == bringup.REG_RX_DELAY + self.port, hex(address)
        assert 0 <= data <= 127
        self.writes.append(data)
        self.target = data
        self.moving = self.move_reads
        # a move holds the link down once
        self.counters[13] += 1

    def read_register(self, address):
        if address == bringup.REG_RX_DELAY + self.port:
            if self.moving:
                self.moving -= 1
                self.taps += (self.target > self.taps) - (self.target < self.taps)
                if not self.moving:
                    self.taps = self.target
            return bool(self.moving) << 16 | self.taps << 8 | self.target
        if address == bringup.REG_STATUS:
            up = not self.moving and self.taps not in self.link_down
            return int(up) << self.port
        if address == 0x000C:
            return self.high
        base = bringup.PORT_COUNTERS + 32 * self.port
        value = self.counters[address - base] % (1 << 36)
        self.high = value >> 32
        return value & 0xFFFFFFFF

    def read_counter(self, address):
        low = self.read_register(address)
        return self.read_register(0x000C) << 32 | low

    def wait(self, seconds):
        assert seconds > 0
        if self.good[0] <= self.taps <= self.good[1]:
            self.counters[0] += self.frames
        elif self.taps % 2:
            self.counters[2] += self.frames // 2
        else:
            self.counters[7] += 1
            self.counters[5] += 2


class Sweep(unittest.TestCase):
    def test_middle_of_window(self):
        device = FakePort(2)
        chosen, table = bringup.sweep_delay(device, 2, step=8, wait=device.wait)
        self.assertEqual([s.taps for s in table], list(range(0, 128, 8)) + [127])
        self.assertEqual([s.taps for s in table if s.good], list(range(48, 113, 8)))
        self.assertEqual(chosen, 80)
        self.assertEqual(device.writes[-1], 80)
        self.assertEqual((device.taps, device.moving), (80, 0))
        self.assertEqual(table[0].counts["rx_er"], 1)
        self.assertIn("| 80 | up |", bringup.format_table(table))

    def test_widest_of_two_windows(self):
        device = FakePort(0, good=(0, 20))
        first = bringup.sweep_delay(device, 0, step=4, wait=device.wait)[0]
        self.assertEqual(first, 10)
        table = [bringup.Setting(t, True, {}, t in (0, 1, 5, 6, 7, 9)) for t in range(10)]
        self.assertEqual(bringup.widest_window(table), (5, 7))

    def test_counters_across_the_high_word_and_the_wrap(self):
        for base in ((1 << 32) - 5, (1 << 36) - 5):
            self.counts_from(base)

    def counts_from(self, base):
        device = FakePort(1, counter_base=base)
        chosen, table = bringup.sweep_delay(device, 1, step=16, wait=device.wait)
        self.assertEqual(chosen, 80)
        self.assertTrue(all(s.counts["frames"] in (0, 30) for s in table))

    def test_link_down_setting_is_bad(self):
        device = FakePort(3, link_down={64})
        chosen, table = bringup.sweep_delay(device, 3, step=16, wait=device.wait)
        self.assertFalse(next(s for s in table if s.taps == 64).good)
        self.assertEqual(chosen, 96)

    def test_no_window_fails(self):
        device = FakePort(0, good=(200, 300))
        with self.assertRaises(bringup.BringupError):
            bringup.sweep_delay(device, 0, step=32, wait=device.wait)

    def test_move_that_never_ends_fails(self):
        device = FakePort(0, move_reads=10_000)
        with self.assertRaises(bringup.BringupError):
            bringup.sweep_delay(device, 0, step=32, wait=device.wait)

    def test_step_range(self):
        self.assertEqual(bringup.settings(127), [0, 127])
        self.assertEqual(bringup.settings(64), [0, 64, 127])
        for step in (0, 128):
            with self.assertRaises(ValueError):
                bringup.settings(step)


if __name__ == "__main__":
    unittest.main()
