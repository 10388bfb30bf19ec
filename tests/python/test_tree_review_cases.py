"""Cases from the review of the tree node format (design review, T4 and T5): address rules
of one IP version never match the other or non-IP frames, and a port range never matches a
packet whose ports are absent. Each set is compiled with every build attempt of the
compiler, so that one that drops implied tests is checked too."""
import ipaddress

import pytest

from npmodel import engines
from npmodel.tables import Tables
from nphost import compiler
from nphost.linear import LinearMatcher
from nphost.rules import ABSENT, Rule, RuleSet

IPV4_TO_2001_DB8 = int(ipaddress.IPv4Address("32.1.13.184"))


def ipv4(dst, src=0x0A000001, dport=80, ports=True):
    slots = [0] * 16
    slots[1], slots[2], slots[3], slots[4] = ABSENT, 0x0800, 6, 0
    slots[5], slots[6], slots[7] = (1000, dport, 0x10) if ports else (ABSENT,) * 3
    slots[8], slots[12] = src, dst
    return slots


def ipv6(dst, src):
    slots = [0] * 16
    slots[1], slots[2], slots[3], slots[4] = ABSENT, 0x86DD, 6, 0
    slots[5], slots[6], slots[7] = 1000, 80, 0x10
    for word in range(4):
        slots[8 + word] = src >> (96 - 32 * word) & 0xFFFFFFFF
        slots[12 + word] = dst >> (96 - 32 * word) & 0xFFFFFFFF
    return slots


def arp():
    slots = [0] * 16
    slots[1], slots[2] = ABSENT, 0x0806
    slots[3:8] = [ABSENT] * 5
    return slots


V6_HOST = int(ipaddress.IPv6Address("a00::1"))

CASES = {
    "ipv6 /32 against ipv4": ([Rule(10, dst="2001:db8::/32", priority=5, action="drop")],
                              [ipv4(IPV4_TO_2001_DB8)]),
    "ipv6 /48 against ipv4": ([Rule(10, dst="2001:db8::/48", priority=5, action="drop")],
                              [ipv4(IPV4_TO_2001_DB8)]),
    "ipv4 0/8 against arp": ([Rule(10, src="0.0.0.0/8", priority=5, action="drop")], [arp()]),
    "ipv4 10/8 against ipv6": ([Rule(10, src="10.0.0.0/8", priority=5, action="drop")],
                               [ipv6(1, V6_HOST)]),
    "port range against a fragment": (
        [Rule(10, proto=6, dport=(1024, 65535), priority=5, action="drop"),
         Rule(11, proto=6, dport=(0, 1023), priority=4, action="cpu")],
        [ipv4(IPV4_TO_2001_DB8, ports=False), ipv4(IPV4_TO_2001_DB8, dport=2000),
         ipv4(IPV4_TO_2001_DB8, dport=80)]),
}


@pytest.mark.parametrize("name", CASES)
@pytest.mark.parametrize("weighting", range(len(compiler.WEIGHTINGS)))
def test_review_case(name, weighting):
    rules, keys = CASES[name]
    ruleset = RuleSet(rules)
    image = compiler.compile(ruleset, weightings=[compiler.WEIGHTINGS[weighting]])
    tables, linear = Tables.from_image(image), LinearMatcher(ruleset)
    for slots in keys:
        result, _ = engines.walk(tables, 0, slots)
        assert not result.error
        assert (result.rule if result.valid else 0) == linear.match(slots)
