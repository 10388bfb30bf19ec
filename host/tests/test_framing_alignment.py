import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

from nphost import device, framing  # noqa: E402
from nphost.framing import (CpuFrame, CpuReturn, Discarded, Event, RegisterRead,  # noqa: E402
                            RegisterWrite, Sync, SyncReply, TableWrite, TraceData)


def header(kind, length):
    return bytes([kind]) + length.to_bytes(2, "little")


class IdleBytes(unittest.TestCase):

    def test_idle_bytes_between_messages(self):
        stream = (bytes(5) + RegisterRead(0x0000, 1).encode() + bytes(1)
                  + RegisterWrite(0x0004, 0).encode() + bytes(3))
        decoder = framing.Decoder("to_device")
        self.assertEqual(decoder.feed(stream), [RegisterRead(0x0000, 1), RegisterWrite(0x0004, 0)])
        self.assertEqual((decoder.idle, decoder.discarded, decoder.pending()), (9, 0, 0))

    def test_zero_bytes_inside_a_message_are_data(self):
        decoder = framing.Decoder("to_device")
        got = []
        for byte in RegisterWrite(0x0000, 0).encode():
            got += decoder.feed(bytes([byte]))
        self.assertEqual(got, [RegisterWrite(0x0000, 0)])
        self.assertEqual(decoder.idle, 0)


class Discards(unittest.TestCase):

    def test_longest_payloads(self):
        self.assertEqual(framing.LONGEST_TO_DEVICE, 1531)
        self.assertEqual(framing.LONGEST_TO_HOST, 32772)
        self.assertTrue(CpuReturn.length_ok(1531))
        self.assertFalse(CpuReturn.length_ok(1532))
        self.assertFalse(CpuReturn.length_ok(9))
        self.assertTrue(TraceData.length_ok(32772))
        self.assertFalse(TraceData.length_ok(32804))
        self.assertFalse(CpuFrame.length_ok(10))

    def check_discard(self, direction, kind, length, header_only):
        follow = RegisterRead(0, 7) if direction == "to_device" else Event(1, 2)
        payload = bytes(random.Random(length).randrange(1, 256) for _ in range(min(length, 40000)))
        decoder = framing.Decoder(direction)
        got = decoder.feed(header(kind, length) + (b"" if header_only else payload)
                           + follow.encode())
        self.assertEqual(len(got), 2, got)
        self.assertIsInstance(got[0], Discarded)
        self.assertEqual((got[0].type, got[0].length, got[0].header_only),
                         (kind, length, header_only))
        self.assertEqual(got[1], follow)
        self.assertEqual(decoder.discarded, 1)

    def test_discarded_with_payload(self):
        self.check_discard("to_device", 0x55, 1531, False)
        self.check_discard("to_device", 0x20, 9, False)
        self.check_discard("to_device", 0x01, 7, False)
        self.check_discard("to_device", 0x03, 5, False)
        self.check_discard("to_host", 0xA0, 1533, False)
        self.check_discard("to_host", 0x55, 32772, False)

    def test_header_only_over_the_longest_payload(self):
        self.check_discard("to_device", 0x55, 1532, True)
        self.check_discard("to_device", 0x20, 1532, True)
        self.check_discard("to_device", 0x01, 0xFFFF, True)
        self.check_discard("to_host", 0xB0, 32773, True)
        self.check_discard("to_host", 0x55, 0xFFFF, True)

    def test_strict_decoder_raises(self):
        with self.assertRaises(framing.FramingError):
            framing.Decoder("to_device", strict=True).feed(header(0x55, 2000))


class Resync(unittest.TestCase):
    """The idle runs of the sync exchange against the worst header a reader can be left with:
    the longest legal payload of its direction still to read."""

    def run_after(self, direction, left_over, idles, final):
        decoder = framing.Decoder(direction)
        got = decoder.feed(left_over + bytes(idles) + final.encode())
        return bool(got) and got[-1] == final

    def test_device_side_run(self):
        worst = header(CpuReturn.TYPE, framing.LONGEST_TO_DEVICE)
        self.assertTrue(self.run_after("to_device", worst, framing.IDLE_RUN_TO_DEVICE, Sync(5)))
        self.assertFalse(self.run_after("to_device", worst, framing.LONGEST_TO_DEVICE - 1, Sync(5)))

    def test_host_side_run(self):
        worst = header(TraceData.TYPE, framing.LONGEST_TO_HOST)
        self.assertTrue(self.run_after("to_host", worst, framing.IDLE_RUN_TO_HOST, SyncReply(6)))
        self.assertFalse(self.run_after("to_host", worst, framing.LONGEST_TO_HOST - 1, SyncReply(6)))

    def test_any_lost_byte_to_the_device(self):
        rng = random.Random(3)
        messages = [CpuReturn(rng.getrandbits(58), 1, bytes(rng.randrange(256) for _ in range(1522))),
                    TableWrite(1, 17, rng.getrandbits(64)), RegisterWrite(0x0011, 0xABC),
                    CpuReturn(rng.getrandbits(58), 2, bytes(rng.randrange(256) for _ in range(100)))]
        stream = b"".join(message.encode() for message in messages)
        tail = bytes(framing.IDLE_RUN_TO_DEVICE) + Sync(0xA5A5A5A5).encode()
        for position in range(len(stream)):
            got = framing.Decoder("to_device").feed(stream[:position] + stream[position + 1:] + tail)
            self.assertEqual(got[-1], Sync(0xA5A5A5A5), f"byte {position} lost")

    def test_any_lost_byte_to_the_host(self):
        rng = random.Random(4)
        records = bytes(rng.randrange(256) for _ in range(32 * framing.RECORDS_PER_MESSAGE))
        messages = [Event(1, 0x0600_0155), TraceData(7, records),
                    CpuFrame(rng.getrandbits(58), 9, bytes(rng.randrange(256) for _ in range(1522)))]
        stream = b"".join(message.encode() for message in messages)
        tail = bytes(framing.IDLE_RUN_TO_HOST) + SyncReply(0x5A5A5A5A).encode()
        positions = list(range(0, 64)) + list(range(32700, 32840)) + list(range(len(stream) - 64, len(stream)))
        positions += rng.sample(range(len(stream)), 300)
        for position in positions:
            got = framing.Decoder("to_host").feed(stream[:position] + stream[position + 1:] + tail)
            self.assertEqual(got[-1], SyncReply(0x5A5A5A5A), f"byte {position} lost")


class EchoDevice:
    """Reads the host's stream by the device rules and answers a sync with the idle run, a
    reply with another tag and then its own, after a partial message left in the stream."""

    def __init__(self):
        self.decoder = framing.Decoder("to_device")
        self.out = bytearray(header(0x55, 10) + bytes([1, 2, 3]))

    def send(self, data):
        for message in self.decoder.feed(data):
            if isinstance(message, Sync):
                self.out += bytes(framing.IDLE_RUN_TO_HOST) + SyncReply(message.tag ^ 1).encode()
                self.out += SyncReply(message.tag).encode() + Event(1, 3).encode()

    def recv(self, timeout):
        data, self.out = bytes(self.out[:5000]), self.out[5000:]
        return data


class HostSync(unittest.TestCase):

    def test_sync_waits_for_its_own_tag(self):
        link = EchoDevice()
        host = device.Host(link, timeout=5.0)
        first = host.sync()
        self.assertEqual(host.sync_replies[-1], first)
        self.assertEqual(link.decoder.idle, framing.IDLE_RUN_TO_DEVICE)
        second = host.sync(tag=0x1234)
        self.assertEqual(second, 0x1234)
        self.assertNotEqual(first, second)

    def test_sync_without_reply_times_out(self):
        class Silent:
            def send(self, data):
                pass

            def recv(self, timeout):
                return b""

        with self.assertRaises(device.DeviceError):
            device.Host(Silent(), timeout=0.2).sync()


if __name__ == "__main__":
    unittest.main()
