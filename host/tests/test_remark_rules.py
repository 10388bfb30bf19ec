import os
import sys
import unittest
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from nphost import check, compiler, gen, plan, rules  # noqa: E402
from nphost.compiler import TABLE_ACTION  # noqa: E402


def remark_set(dscp=46):
    return rules.RuleSet([
        rules.Rule(1, 9, "remark", 2, set_dscp=dscp, dst="10.0.0.2/32"),
        rules.Rule(2, 5, "bypass", 1, kind="ipv6"),
        rules.Rule(3, 7, "remark", 3, set_dscp=0, proto=17, kind="ipv4", dport=(0, 1023)),
    ])


def header_sum(header):
    total = sum(header[i] << 8 | header[i + 1] for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


class Remark(unittest.TestCase):
    def test_rule_checks(self):
        with self.assertRaises(rules.RuleError):
            rules.Rule(1, 0, "remark", 0)
        with self.assertRaises(rules.RuleError):
            rules.Rule(1, 0, "remark", 0, set_dscp=64)
        with self.assertRaises(rules.RuleError):
            rules.Rule(1, 0, "bypass", 0, set_dscp=3)

    def test_action_word(self):
        rule = rules.Rule(5, 200, "remark", 3, set_dscp=0x2B)
        self.assertEqual(rule.action_word(), 3 | 3 << 2 | 200 << 4 | 0x2B << 12 | 1 << 18)
        self.assertEqual(rules.Rule(6, 1, "bypass", 2).action_word(), 0 | 2 << 2 | 1 << 4 | 1 << 18)

    def test_formats(self):
        ruleset = remark_set()
        self.assertEqual(rules.RuleSet.loads(ruleset.to_text()).to_json(), ruleset.to_json())
        self.assertEqual(rules.RuleSet.loads(ruleset.to_json()).to_json(), ruleset.to_json())
        self.assertIn("action remark port 2 set_dscp 46", ruleset.to_text())

    def test_compiled_decision(self):
        image = compiler.compile(remark_set())
        self.assertEqual(image[TABLE_ACTION][1] >> 12 & 0x3F, 46)
        lookup = check.ImageLookup(image)
        model = check.import_model()
        frame = gen.ip_frame(4, dst="10.0.0.2", dscp=3)
        decision = lookup.decide(model.packet.parse(frame, 0))
        self.assertEqual((decision.path, decision.port, decision.rule, decision.remark, decision.dscp),
                         ("bypass", 2, 1, True, 46))
        count, mismatches = check.compare(remark_set(), image, packets=500)
        self.assertEqual(mismatches, [])

    def test_dscp_change_is_planned(self):
        old = compiler.compile(remark_set(46))
        new = compiler.compile(remark_set(10))
        result = plan.plan(old, new)
        self.assertIn((TABLE_ACTION, 1, new[TABLE_ACTION][1]), result.switch)

    def test_random_sets_keep_their_seed(self):
        plain = gen.random_ruleset(4, 20, 10, 5)
        self.assertTrue(all(rule.action != "remark" for rule in plain))
        mixed = gen.random_ruleset(4, 20, 10, 5, actions=("remark", "bypass"))
        self.assertTrue(any(rule.action == "remark" and rule.set_dscp is not None for rule in mixed))


class Frames(unittest.TestCase):
    def test_ipv4_options_tag_and_checksum(self):
        frame = gen.ip_frame(4, vlan=0x0123, options=b"\x01\x01\x01", dscp=12, ecn=2)
        self.assertEqual(frame[12:14], b"\x81\x00")
        header = frame[18:18 + 24]
        self.assertEqual((header[0], header[1]), (0x46, 12 << 2 | 2))
        self.assertEqual(header_sum(header), 0xFFFF)
        self.assertEqual(frame[-4:], zlib.crc32(frame[:-4]).to_bytes(4, "little"))

    def test_chosen_checksums(self):
        for target in (0x0000, 0x0001, 0x7FFF, 0xFFFE):
            frame = gen.ip_frame(4, correct_checksum=target, dscp=5)
            self.assertEqual(frame[24] << 8 | frame[25], target)
            self.assertEqual(header_sum(frame[14:34]), 0xFFFF)
        frame = gen.ip_frame(4, header_checksum=0xFFFF)
        self.assertEqual(frame[24:26], b"\xff\xff")
        self.assertNotEqual(header_sum(frame[14:34]), 0xFFFF)
        with self.assertRaises(ValueError):
            gen.ip_frame(4, correct_checksum=0xFFFF)

    def test_ipv6_fields(self):
        frame = gen.ip_frame(6, dscp=0x2A, ecn=1, flow_label=0xABCDE, vlan=7)
        self.assertEqual(frame[18:22].hex(), "6a9abcde")

    def test_fcs_helpers(self):
        frame = gen.ip_frame(4)
        self.assertEqual(gen.with_fcs(frame[:-4]), frame)
        self.assertEqual(gen.flip_bit(frame, 20, 3)[20], frame[20] ^ 8)


if __name__ == "__main__":
    unittest.main()
