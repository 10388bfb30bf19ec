import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from nphost import check, compiler, device, framing, gen, linear, rules, trace  # noqa: E402
from nphost.framing import CpuTag  # noqa: E402


class Framing(unittest.TestCase):
    MESSAGES = [
        framing.RegisterWrite(0x0004, 50000), framing.RegisterRead(0x1000, 7),
        framing.Begin(3), framing.TableWrite(1, 6143, 0x0123456789ABCDEF),
        framing.Commit(3, 256), framing.Abort(9), framing.TableReadback(0, 2047, 255),
        framing.CpuReturn(0x03FF_FFFF_FFFF_FFFF, 2, bytes(range(64))),
        framing.CpuDiscard(0x0200_0000_0000_0001), framing.TraceRead(0xFFFFF, 2047),
        framing.RegisterData(1, 0x4E500100), framing.CommitStatus(3, 2, 17),
        framing.TableData(4, 0xFFFF_0000_FFFF_0000, 0xA5, 1),
        framing.CpuFrame(5, 2047, bytes(60)), framing.TraceData(12, bytes(64)),
        framing.Event(1, 0xDEADBEEF)]

    def test_round_trip_and_layout(self):
        for message in self.MESSAGES:
            data = message.encode()
            self.assertEqual(data[0], message.TYPE)
            self.assertEqual(int.from_bytes(data[1:3], "little"), len(data) - 3)
            self.assertEqual(framing.decode(data), message)
        self.assertEqual(framing.TableWrite(1, 0x0102, 0x1122334455667788).encode(),
                         bytes.fromhex("110b00" "01" "0201" "8877665544332211"))
        self.assertEqual(framing.TableData(4, 1, 0xA5, 2).encode(),
                         bytes.fromhex("940b00" "04" "0100000000000000" "a5" "02"))

    def test_stream_in_chunks(self):
        rng = random.Random(1)
        stream = b"".join(message.encode() for message in self.MESSAGES)
        decoder = framing.Decoder()
        out = []
        position = 0
        while position < len(stream):
            size = rng.randint(1, 9)
            out += decoder.feed(stream[position:position + size])
            position += size
        self.assertEqual(out, self.MESSAGES)
        self.assertEqual(decoder.pending(), 0)

    def test_discards(self):
        decoder = framing.Decoder("to_device")
        out = decoder.feed(bytes([0x55, 2, 0, 1, 2]) + bytes([0x01, 5, 0]) + bytes(5)
                           + framing.Begin(1).encode() + framing.Event(1, 2).encode())
        kinds = [type(message).__name__ for message in out]
        self.assertEqual(kinds, ["Discarded", "Discarded", "Begin", "Discarded"])
        with self.assertRaises(framing.FramingError):
            framing.Decoder(strict=True).feed(bytes([0xB0, 5, 0]) + bytes(5))

    def test_cpu_tag(self):
        tag = CpuTag(slot=0x3FF, epoch=0x81, domain=0xABC, sequence=0xFEDC, generation=0x5A,
                     port=3, error=1, no_match=0)
        value = tag.pack()
        self.assertEqual(value & 0x3FF, 0x3FF)
        self.assertEqual(value >> 10 & 0xFF, 0x81)
        self.assertEqual(value >> 18 & 0xFFF, 0xABC)
        self.assertEqual(value >> 30 & 0xFFFF, 0xFEDC)
        self.assertEqual(value >> 46 & 0xFF, 0x5A)
        self.assertEqual(value >> 54 & 3, 3)
        self.assertEqual(value >> 56 & 3, 1)
        self.assertEqual(CpuTag.unpack(tag.to_bytes()), tag)
        with self.assertRaises(framing.FramingError):
            CpuTag.unpack(1 << 60)

    def test_trace_record(self):
        record = trace.TraceRecord(timestamp=0x89ABCDEF, kind=3, port=2, path=1, rule=0x7FF,
                                   generation=0xC3, domain=0xFFF, sequence=0x1234, length=1522,
                                   slot=1023, flags=0x5B, engine_valid=5, engine_error=2,
                                   drop_reason=9, trigger=1, tree_rule=1, flow_rule=2,
                                   dest_rule=0xFFF, gap_count=0xFFFFFFFF)
        value = record.pack()
        self.assertEqual(value >> 88 & 0x7FF, 1522)
        self.assertEqual(value >> 127 & 1, 1)
        self.assertEqual(value >> 164, 0xFFFFFFFF)
        data = record.to_bytes()
        self.assertEqual(data[0], 0xEF)
        back = trace.TraceRecord.from_bytes(data)
        self.assertEqual(back, record)
        message = framing.TraceData((1 << 20) - 1, data + trace.TraceRecord(kind=0).to_bytes())
        records = trace.decode([message])
        self.assertEqual([item.index for item in records], [(1 << 20) - 1, 0])
        self.assertEqual(trace.lost(records), 0xFFFFFFFF)
        self.assertEqual(len(trace.triggers(records)), 1)


class Rules(unittest.TestCase):
    def test_engines(self):
        flow = rules.Rule(1, 5, "bypass", 1, src="10.0.0.1/32", dst="10.0.0.2/32", sport=1,
                          dport=80, proto=6)
        dest = rules.Rule(2, 5, "drop", dst="10.0.0.2/32")
        self.assertEqual(flow.engine, "flow")
        self.assertEqual(dest.engine, "dest")
        self.assertEqual(rules.Rule(3, dst="0.0.0.0/32").engine, "tree")
        self.assertEqual(rules.Rule(4, src="10.0.0.1/32", dst="10.0.0.2/32", sport=1, dport=80,
                                    proto=1).engine, "tree")
        self.assertEqual(rules.Rule(5, dst="10.0.0.2/32", vlan=3).engine, "tree")
        self.assertEqual(rules.Rule(6, dst="2001:db8::1/128").engine, "tree")
        self.assertEqual(flow.action_word(), 0 | 1 << 2 | 5 << 4 | 1 << 18)

    def test_errors(self):
        for bad in (dict(number=0), dict(number=1, priority=256), dict(number=1, action="pass"),
                    dict(number=1, sport=(5, 4)), dict(number=1, src="10.0.0.1/8"),
                    dict(number=1, src="10.0.0.0/8", dst="2001:db8::/32"),
                    dict(number=1, kind="ipv6", ethertype=0x0800)):
            with self.assertRaises(rules.RuleError):
                rules.Rule(**bad)

    def test_formats(self):
        ruleset = gen.random_ruleset(3, 20, 20, 20)
        for text in (ruleset.to_json(), ruleset.to_text()):
            again = rules.RuleSet.loads(text)
            self.assertEqual([rule.to_dict() for rule in again],
                             [rule.to_dict() for rule in ruleset])

    def test_linear_semantics(self):
        ruleset = rules.RuleSet([
            rules.Rule(7, 10, "drop", sport=(0, 65535)),
            rules.Rule(3, 10, "cpu", dst="10.0.0.2/32"),
            rules.Rule(5, 10, "bypass", dst="10.0.0.0/8"),
            rules.Rule(9, 10, "bypass", src="10.0.0.1/32", dst="10.0.0.2/32", sport=1, dport=2,
                       proto=6)])
        matcher = linear.LinearMatcher(ruleset)
        absent = rules.ABSENT
        key = [0, absent, 0x0800, 17, 0, absent, absent, absent, 0x0A000001, 0, 0, 0,
               0x0A000002, 0, 0, 0]
        self.assertEqual(matcher.match(key), 5)
        key[3], key[5], key[6] = 6, 1, 2
        self.assertEqual(matcher.match(key), 9)
        key[6] = 3
        self.assertEqual(matcher.match(key), 5)
        key[2] = 0x86DD
        self.assertEqual(matcher.match(key), 7)


class Compiler(unittest.TestCase):
    def test_empty(self):
        image = compiler.compile(rules.RuleSet())
        self.assertEqual(image[0], {1: 1 << 29})

    def test_image_equals_linear(self):
        ruleset = gen.random_ruleset(5, 300, 300, 12)
        image = compiler.compile(ruleset)
        count, mismatches = check.compare(ruleset, image, 3000, 5)
        self.assertEqual(count, 3000)
        self.assertEqual(mismatches, [])

    def test_check_catches_a_wrong_image(self):
        ruleset = gen.random_ruleset(5, 50, 50, 12)
        image = compiler.compile(ruleset)
        leaves = [address for address, data in image[0].items()
                  if address & 1 and data >> 30 & 1]
        for address in leaves:
            image[0][address] ^= 1 << 31
        count, mismatches = check.compare(ruleset, image, 3000, 5)
        self.assertTrue(mismatches)

    def test_cuckoo_full(self):
        ruleset = gen.random_ruleset(2, 2000, 0, 0)
        with self.assertRaises(compiler.CompileError) as caught:
            compiler.compile(ruleset)
        self.assertIn("rule", str(caught.exception))

    def test_same_key_shadowed(self):
        ruleset = rules.RuleSet([rules.Rule(1, 1, dst="10.0.0.2/32"),
                                 rules.Rule(2, 9, dst="10.0.0.2/32")])
        image = compiler.compile(ruleset)
        self.assertEqual(len(image[2]), 1)
        self.assertIn("rule 1 never wins", image.warnings[0])


class FakeDevice:
    """Answers register reads, readbacks and commits as the host port would."""

    def __init__(self):
        self.decoder = framing.Decoder("to_device", strict=True)
        self.registers = {0: 0x4E500100, 0x0C: 0}
        self.out = b""
        self.staged = None
        self.tables = {}
        self.generation = 0

    def send(self, data):
        for message in self.decoder.feed(data):
            if isinstance(message, framing.RegisterRead):
                self.out += framing.RegisterData(message.tag,
                                                 self.registers.get(message.address, 0)).encode()
            elif isinstance(message, framing.Begin):
                self.staged = (message.transaction, [])
            elif isinstance(message, framing.TableWrite):
                self.staged[1].append(message)
            elif isinstance(message, framing.Commit):
                status = 0 if self.staged and self.staged[0] == message.transaction else 4
                if not status and len(self.staged[1]) != message.count & 0x7FFF:
                    status = 2
                if not status:
                    for write in self.staged[1]:
                        self.tables[write.table, write.address] = write.data
                    if not message.count >> 15:
                        self.generation = (self.generation + 1) & 0xFF
                self.staged = None
                self.out += framing.CommitStatus(message.transaction, status,
                                                 self.generation).encode()
            elif isinstance(message, framing.TableReadback):
                data = self.tables.get((message.table, message.address), 0)
                self.out += framing.TableData(message.tag, data, 0, 0).encode()

    def recv(self, timeout):
        data, self.out = self.out[:3], self.out[3:]
        return data


class Device(unittest.TestCase):
    def test_host(self):
        link = FakeDevice()
        host = device.Host(link, timeout=1)
        self.assertEqual(host.read_register(0), 0x4E500100)
        image = compiler.compile(gen.random_ruleset(1, 200, 200, 0))
        statuses = host.load_image(image)
        self.assertEqual(len(statuses), len(host.plan.transactions()))
        self.assertEqual(statuses[-1].generation,
                         sum(not held for _, held in host.plan.transactions()))
        self.assertEqual(host.read_table(3, 5).data, image[3][5])
        transaction = host.begin()
        host.table_write(3, 1, 0)
        with self.assertRaises(device.CommitError) as caught:
            host.commit(transaction, 2)
        self.assertEqual(caught.exception.status.status, 2)


if __name__ == "__main__":
    unittest.main()
