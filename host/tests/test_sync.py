import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

from nphost import device, framing  # noqa: E402

# longest payloads and idle runs as the interface gives them (Host port, Alignment)
LONGEST = {"to_device": 1531, "to_host": 32772}
RUN = {"to_device": 1534, "to_host": 32776}

TO_HOST = [framing.RegisterData(1, 0x4E500100), framing.CommitStatus(3, 0, 17),
           framing.TableData(4, 0xFFFF_0000_FFFF_0000, 0xA5, 1),
           framing.CpuFrame(5, 40, bytes(range(64))),
           framing.TraceData(12, bytes(range(64))), framing.Event(1, 0x000503),
           framing.SyncReply(0xCAFE0001)]
TO_DEVICE = [framing.RegisterWrite(0x0004, 50000), framing.RegisterRead(0x1000, 7),
             framing.Begin(3), framing.TableWrite(1, 6143, 0x0123456789ABCDEF),
             framing.Commit(3, 1), framing.TableReadback(0, 2047, 255),
             framing.CpuReturn(0x0200_0000_0000_0001, 2, bytes(range(64))),
             framing.CpuDiscard(0x0200_0000_0000_0001), framing.TraceRead(0, 1024),
             framing.Sync(0x12345678)]
MESSAGES = {"to_host": TO_HOST, "to_device": TO_DEVICE}
SYNC = {"to_host": framing.SyncReply, "to_device": framing.Sync}


def header(kind, length):
    return bytes([kind]) + length.to_bytes(2, "little")


def decode(direction, data, chunk=None):
    decoder = framing.Decoder(direction)
    if chunk is None:
        return decoder.feed(data), decoder
    out = []
    for start in range(0, len(data), chunk):
        out += decoder.feed(data[start:start + chunk])
    return out, decoder


class Constants(unittest.TestCase):
    def test_interface_values(self):
        self.assertEqual(framing.IDLE, 0x00)
        self.assertEqual(framing.LONGEST_TO_DEVICE, LONGEST["to_device"])
        self.assertEqual(framing.LONGEST_TO_HOST, LONGEST["to_host"])
        self.assertEqual(framing.IDLE_RUN_TO_DEVICE, RUN["to_device"])
        self.assertEqual(framing.IDLE_RUN_TO_HOST, RUN["to_host"])

    def test_sync_layout(self):
        self.assertEqual(framing.Sync(0x12345678).encode(), bytes.fromhex("03040078563412"))
        self.assertEqual(framing.SyncReply(0x12345678).encode(), bytes.fromhex("83040078563412"))
        self.assertEqual(framing.decode(bytes.fromhex("830400efbeadde")),
                         framing.SyncReply(0xDEADBEEF))

    def test_longest_payloads(self):
        longest_return = framing.CpuReturn(1, 0, bytes(1522)).encode()
        self.assertEqual(len(longest_return) - 3, LONGEST["to_device"])
        longest_trace = framing.TraceData(0, bytes(32 * 1024)).encode()
        self.assertEqual(len(longest_trace) - 3, LONGEST["to_host"])
        for direction, message in (("to_device", longest_return), ("to_host", longest_trace)):
            out, decoder = decode(direction, message)
            self.assertEqual(out, [framing.decode(message)], direction)
            self.assertEqual(decoder.discarded, 0)


class IdleBytes(unittest.TestCase):
    def stream(self, direction, seed):
        rng = random.Random(seed)
        data, idle = bytearray(), 0
        for message in MESSAGES[direction] * 3:
            run = rng.choice([0, 0, 1, 2, 7, 300])
            data += bytes(run) + message.encode()
            idle += run
        data += bytes(5)
        return bytes(data), idle + 5

    def test_ignored_between_messages(self):
        for direction in MESSAGES:
            for seed in range(4):
                data, idle = self.stream(direction, seed)
                for chunk in (None, 1, 5, 64):
                    out, decoder = decode(direction, data, chunk)
                    self.assertEqual(out, MESSAGES[direction] * 3, (direction, seed, chunk))
                    self.assertEqual(decoder.idle, idle)
                    self.assertEqual(decoder.discarded, 0)
                    self.assertEqual(decoder.pending(), 0)

    def test_zero_payload_bytes_are_data(self):
        message = framing.RegisterData(0, 0)
        out, decoder = decode("to_host", message.encode() + bytes(3))
        self.assertEqual(out, [message])
        self.assertEqual(decoder.idle, 3)

    def test_zero_length_is_not_idle(self):
        # a type byte followed by two zero bytes is a header of length zero
        out, decoder = decode("to_host", header(0x81, 0) + TO_HOST[0].encode())
        self.assertEqual(len(out), 2)
        self.assertIsInstance(out[0], framing.Discarded)
        self.assertEqual((out[0].type, out[0].length, out[0].header_only), (0x81, 0, False))
        self.assertEqual(out[1], TO_HOST[0])
        self.assertEqual(decoder.idle, 0)


class Discards(unittest.TestCase):
    def check_payload_dropped(self, direction, kind, length):
        after = MESSAGES[direction][0]
        payload = bytes((n * 7 + 1) & 0xFF for n in range(length))
        out, decoder = decode(direction, header(kind, length) + payload + after.encode())
        self.assertEqual(len(out), 2, (direction, kind, length))
        dropped = out[0]
        self.assertIsInstance(dropped, framing.Discarded)
        self.assertEqual((dropped.type, dropped.length, dropped.header_only),
                         (kind, length, False))
        self.assertEqual(dropped.payload, payload)
        self.assertEqual(out[1], after)
        self.assertEqual(decoder.discarded, 1)

    def check_header_dropped(self, direction, kind, length):
        # the bytes after the header are read as messages
        after = MESSAGES[direction]
        out, decoder = decode(direction, header(kind, length) + b"".join(m.encode() for m in after))
        self.assertIsInstance(out[0], framing.Discarded)
        self.assertEqual((out[0].type, out[0].length, out[0].header_only, out[0].payload),
                         (kind, length, True, b""))
        self.assertEqual(out[1:], after)
        self.assertEqual(decoder.discarded, 1)
        self.assertEqual(decoder.pending(), 0)

    def test_unknown_type(self):
        for direction, longest in LONGEST.items():
            for length in (0, 1, 5, longest - 1, longest):
                self.check_payload_dropped(direction, 0x55, length)
            for length in (longest + 1, longest + 2, 0xFFFF):
                self.check_header_dropped(direction, 0x55, length)

    def test_other_direction_is_unknown(self):
        self.check_payload_dropped("to_host", framing.RegisterWrite.TYPE, 6)
        self.check_payload_dropped("to_device", framing.RegisterData.TYPE, 5)
        self.check_payload_dropped("to_device", framing.SyncReply.TYPE, 4)
        self.check_payload_dropped("to_host", framing.Sync.TYPE, 4)

    def test_impossible_length(self):
        for length in (0, 4, 6, 100, LONGEST["to_host"]):
            self.check_payload_dropped("to_host", framing.RegisterData.TYPE, length)
        for length in (0, 3, 5, 36 + 1, LONGEST["to_host"] - 1):
            self.check_payload_dropped("to_host", framing.TraceData.TYPE, length)
        for length in (0, 3, 5, 1000):
            self.check_payload_dropped("to_host", framing.SyncReply.TYPE, length)
            self.check_payload_dropped("to_device", framing.Sync.TYPE, length)
        for length in (0, 10, 1533, LONGEST["to_host"]):
            self.check_payload_dropped("to_host", framing.CpuFrame.TYPE, length)
        for kind, length in ((framing.Event.TYPE, 4), (framing.Event.TYPE, 6),
                             (framing.CommitStatus.TYPE, 5), (framing.TableData.TYPE, 10)):
            self.check_payload_dropped("to_host", kind, length)
        # a return carries a frame of 1 to 1,522 bytes
        self.check_payload_dropped("to_device", framing.CpuReturn.TYPE, 9)
        self.check_payload_dropped("to_device", framing.RegisterWrite.TYPE, LONGEST["to_device"])

    def test_impossible_length_over_the_longest(self):
        self.check_header_dropped("to_host", framing.TraceData.TYPE, 4 + 32 * 1025)
        self.check_header_dropped("to_host", framing.CpuFrame.TYPE, 0xFFFF)
        self.check_header_dropped("to_host", framing.RegisterData.TYPE, LONGEST["to_host"] + 1)
        self.check_header_dropped("to_device", framing.CpuReturn.TYPE, LONGEST["to_device"] + 1)
        self.check_header_dropped("to_device", framing.TableWrite.TYPE, 0x8000)

    def test_byte_by_byte(self):
        data = header(0x55, 40_000) + header(0x66, 7) + bytes(7) + TO_HOST[1].encode()
        whole, _ = decode("to_host", data)
        split, decoder = decode("to_host", data, 1)
        self.assertEqual(whole, split)
        self.assertEqual([type(m).__name__ for m in split],
                         ["Discarded", "Discarded", "CommitStatus"])
        self.assertEqual(decoder.pending(), 0)


class Resync(unittest.TestCase):
    def realign(self, direction, garbage, run):
        tag = 0x5A000000 | len(garbage)
        reply = SYNC[direction](tag)
        out, decoder = decode(direction, garbage + bytes(run) + reply.encode())
        return out, decoder, reply

    def test_after_random_garbage(self):
        rng = random.Random(7)
        for direction in LONGEST:
            for number in range(150):
                garbage = rng.randbytes(rng.choice([1, 2, 3, 50, 700, 3000]))
                out, decoder, reply = self.realign(direction, garbage, RUN[direction])
                self.assertEqual(out[-1], reply, (direction, number, garbage[:8].hex()))
                self.assertEqual(decoder.pending(), 0)

    def test_after_payload_of_the_longest_message(self):
        # the garbage ends in a header that announces the longest payload the decoder keeps
        rng = random.Random(8)
        for direction, longest in LONGEST.items():
            for kind in (0x55, framing.TraceData.TYPE, framing.CpuReturn.TYPE):
                for tail in (header(kind, longest), header(kind, longest)[:2],
                             header(kind, longest)[:1]):
                    garbage = rng.randbytes(100) + tail
                    out, decoder, reply = self.realign(direction, garbage, RUN[direction])
                    self.assertEqual(out[-1], reply, (direction, kind, tail.hex()))
                    self.assertEqual(decoder.pending(), 0)

    def test_short_run_misses_the_reply(self):
        # planted bad input: a run too short for the longest payload swallows the reply
        for direction, longest in LONGEST.items():
            garbage = header(0x55, longest)
            out, decoder, reply = self.realign(direction, garbage, longest - 1)
            self.assertNotIn(reply, out, direction)
            out, decoder, reply = self.realign(direction, garbage, longest)
            self.assertEqual(out[-1], reply, direction)

    def test_resync_in_chunks(self):
        rng = random.Random(9)
        garbage = rng.randbytes(2000) + header(0xB0, 20_000)
        data = (garbage + bytes(RUN["to_host"]) + framing.SyncReply(77).encode()
                + TO_HOST[0].encode())
        for chunk in (1, 3, 1000):
            out, decoder = decode("to_host", data, chunk)
            self.assertEqual(out[-2:], [framing.SyncReply(77), TO_HOST[0]], chunk)
            self.assertEqual(decoder.pending(), 0)


class ScriptedLink:
    """Reads what the host sends as the device does and answers every sync message with
    answer(tag), delivered in chunks of the given size."""

    def __init__(self, answer, chunk=4096):
        self.answer = answer
        self.chunk = chunk
        self.decoder = framing.Decoder("to_device")
        self.sent = bytearray()
        self.out = bytearray()

    def send(self, data):
        self.sent += data
        for message in self.decoder.feed(data):
            if isinstance(message, framing.Sync):
                self.out += self.answer(message.tag)

    def recv(self, timeout):
        data = bytes(self.out[:self.chunk])
        del self.out[:self.chunk]
        return data


def echo(tag):
    return framing.SyncReply(tag).encode()


class HostSync(unittest.TestCase):
    def test_idle_run_before_sync(self):
        link = ScriptedLink(echo)
        host = device.Host(link, timeout=1)
        self.assertEqual(host.sync(tag=0x01020304), 0x01020304)
        self.assertEqual(link.sent[-7:], framing.Sync(0x01020304).encode())
        self.assertGreaterEqual(len(link.sent) - 7, RUN["to_device"])
        self.assertEqual(link.sent[:-7], bytes(len(link.sent) - 7))
        self.assertEqual(host.sync_replies, [0x01020304])

    def test_fresh_tags(self):
        host = device.Host(ScriptedLink(echo), timeout=1)
        first, second = host.sync(), host.sync()
        self.assertEqual(second, (first + 1) & 0xFFFFFFFF)
        self.assertEqual(host.sync_replies, [first, second])

    def test_reads_past_garbage_and_other_tags(self):
        rng = random.Random(10)

        def answer(tag):
            return (rng.randbytes(5000) + header(0x55, 30_000) + bytes(RUN["to_host"])
                    + framing.SyncReply(tag ^ 1).encode() + framing.SyncReply(tag).encode()
                    + framing.RegisterData(3, 5).encode())

        host = device.Host(ScriptedLink(answer, chunk=999), timeout=1)
        tag = host.sync()
        self.assertEqual(host.sync_replies[-2:], [tag ^ 1, tag])
        for _ in range(10):
            host.poll()
        self.assertEqual(host.replies[3], framing.RegisterData(3, 5))

    def test_wrong_tag_times_out(self):
        host = device.Host(ScriptedLink(lambda tag: echo(tag + 1)), timeout=0.2)
        with self.assertRaises(device.DeviceError):
            host.sync(tag=41)
        self.assertEqual(host.sync_replies, [42])


if __name__ == "__main__":
    unittest.main()
