import ipaddress
import json
import os
import random
import time

import pytest

from harness import CORE_PS, US, Bench, Checker, classify
from npmodel.tables import Tables
from nphost import compiler, plan
from nphost.compiler import diff
from nphost.device import REG_HOLD_CYCLES
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet

DRIFT = [(80, -60), (-90, 40), (30, 100), (-100, -20)]
FRAME_PS = 672_000
LONG = bool(os.environ.get("TBTOP_LONG"))


def pick_address(rng, network):
    base = int(ipaddress.ip_network(network).network_address)
    return base + rng.randrange(65536)


def acl_rule(rng, number):
    low = rng.randrange(60000)
    kind = rng.randrange(3)
    if kind == 0:
        return Rule(number, priority=rng.randrange(5, 40), action="drop", proto=17,
                    dport=(low, low + rng.randrange(500, 3000)))
    if kind == 1:
        return Rule(number, priority=rng.randrange(5, 40), action="bypass", port=rng.randrange(4),
                    src=f"10.{rng.randrange(4)}.{rng.randrange(256)}.0/24")
    return Rule(number, priority=rng.randrange(5, 40), action="drop", proto=6,
                sport=(low, low + rng.randrange(500, 3000)), in_port=rng.randrange(4))


def flow_key(rng):
    return (pick_address(rng, "10.0.0.0/14"), pick_address(rng, "10.8.0.0/14"),
            rng.randrange(1024, 65536), rng.choice((53, 80, 443, rng.randrange(1024))),
            rng.choice((6, 17)))


def flow_rule(rng, number, key=None):
    src, dst, sport, dport, proto = key or flow_key(rng)
    return Rule(number, priority=rng.randrange(50, 200), action=rng.choice(("bypass", "drop")),
                port=rng.randrange(4), src=f"{ipaddress.IPv4Address(src)}/32",
                dst=f"{ipaddress.IPv4Address(dst)}/32", proto=proto, sport=sport, dport=dport)


def dest_rule(rng, number):
    dst = ipaddress.IPv4Address(pick_address(rng, "10.16.0.0/14"))
    return Rule(number, priority=rng.randrange(45, 200), action=rng.choice(("bypass", "drop")),
                port=rng.randrange(4), dst=f"{dst}/32")


def rule_sets(seed, flows=150, dests=80, acls=5, displaced=80, extra_flows=0):
    """An old set of ACL tree rules, flow rules and destination rules, and a new one made
    from it by change(). A per-port rule of the lowest priority sends whatever else arrives
    back out of its port."""
    rng = random.Random(seed)
    old = RuleSet([Rule(p + 1, priority=1, action="bypass", port=p, in_port=p) for p in range(4)])
    number = 100
    for make, count in ((acl_rule, acls), (flow_rule, flows), (dest_rule, dests)):
        for _ in range(count):
            old.add(make(rng, number))
            number += 1
    return old, change(rng, old, acls, displaced, extra_flows)


def change(rng, old, acls=5, displaced=80, extra_flows=0):
    """Every ACL tree rule replaced, so the tree is rebuilt. Hash rules removed, added under
    free numbers and given other actions, and new flow keys that share the first row of a
    kept key under a lower rule number, which pushes that key to its second row."""
    new = RuleSet(list(old))
    for rule in old:
        if rule.engine == "tree" and rule.number > 4:
            new.remove(rule.number)
    flow_numbers = [rule.number for rule in old if rule.engine == "flow"]
    dest_numbers = [rule.number for rule in old if rule.engine == "dest"]
    for number in rng.sample(flow_numbers, 40) + rng.sample(dest_numbers, 20):
        new.remove(number)
    for number in rng.sample([rule.number for rule in new if rule.engine != "tree"], 25):
        fields = new[number].to_dict()
        fields.update(action=rng.choice(("bypass", "drop")), port=rng.randrange(4))
        new.remove(number)
        new.add(Rule.from_dict(fields))

    # the compiler places keys in rule number order
    low = [number for number in range(5, 100) if number not in new][:displaced]
    rows = {compiler.flow_rows(rule.flow_key())[0] for rule in new
            if rule.engine == "flow" and rule.number >= 100}
    targets = set(rng.sample(sorted(rows), len(low)))
    for number in low:
        while True:
            key = flow_key(rng)
            row = compiler.flow_rows(key)[0]
            if row in targets:
                targets.remove(row)
                new.add(flow_rule(rng, number, key))
                break

    free = [number for number in range(100, 2048) if number not in new]
    rng.shuffle(free)
    for make, count in ((acl_rule, acls), (flow_rule, 10 + extra_flows), (dest_rule, 30)):
        for _ in range(count):
            new.add(make(rng, free.pop()))
    return new


def frames(seed, rules, count):
    """Minimum-size IPv4 frames: a third on flow rules, a fifth on destination rules, the
    rest random in the ACL address space."""
    rng = random.Random(seed)
    generator = Generator(seed)
    flows = [rule for rule in rules if rule.engine == "flow"]
    dests = [rule for rule in rules if rule.engine == "dest"]
    out = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.35:
            src, dst, sport, dport, proto = rng.choice(flows).flow_key()
            kind = "ipv4_tcp" if proto == 6 else "ipv4_udp"
            out.append(generator.frame(kind, vlan=None, padding=0, ihl=5, src=src, dst=dst,
                                       sport=sport, dport=dport))
        elif pick < 0.55:
            out.append(generator.frame(rng.choice(("ipv4_tcp", "ipv4_udp")), vlan=None,
                                       padding=0, ihl=5, dst=rng.choice(dests).dest_key(),
                                       src=pick_address(rng, "10.0.0.0/14")))
        else:
            out.append(generator.frame(rng.choice(("ipv4_tcp", "ipv4_udp")), vlan=None,
                                       padding=0, ihl=5, src=pick_address(rng, "10.0.0.0/14"),
                                       dst=pick_address(rng, "10.8.0.0/13")))
    return out


def moved_entries(old_image, new_image):
    """Flow and destination keys whose row differs between the two images."""
    def rows(image):
        keys = {}
        for address, word in image[1].items():
            if address % 2 and word >> 40 & 1:
                keys[("flow", image[1].get(address - 1, 0), word & (1 << 40) - 1)] = address // 2
        for row, word in image[2].items():
            if word >> 32 & 1:
                keys[("dest", word & 0xFFFFFFFF)] = row
        return keys
    before, after = rows(old_image), rows(new_image)
    return sum(1 for key, row in after.items() if key in before and before[key] != row)


def send(bench, transactions, write_words=None):
    """Each transaction through the host port, mirrored in the model."""
    write_words = write_words or bench.host.write_words
    statuses = []
    for writes, hold in transactions:
        status = write_words(writes, hold=hold)
        bench.model.begin(status.transaction)
        for table, address, data in writes:
            bench.model.write(table, address, data)
        model_status, _ = bench.model.commit(status.transaction, len(writes) | hold << 15)
        assert model_status == status.status == 0, (model_status, status)
        assert status.generation == bench.model.generation, (status, bench.model.generation)
        statuses.append(status)
    return statuses


def run_changes(simulator, run_dir, rulesets, method, frames_per_port, seed, spacing=1):
    """Loads the first rule set, starts traffic on four ports (line rate, or one frame in
    every spacing frame times), makes each later set in turn with method(bench, device
    image, new image) -> (statuses, switch index, device image after), and checks every
    packet against the image its generation belongs to."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=15, usb=-40)
    bench.start()
    images = [compiler.compile(rules) for rules in rulesets]
    bench.load(images[0])
    first_generation = bench.model.generation

    lines = []
    every_rule = [rule for rules in rulesets for rule in rules]
    for port in range(4):
        at = bench.sim.now
        for frame in frames(seed + port, every_rule, frames_per_port):
            lines.append(bench.send(port, frame, not_before=at))
            at += spacing * FRAME_PS
    bench.queue(lines)
    bench.sim.advance(20 * US)
    began = bench.sim.now
    device, switches, count = images[0], [], 0
    for image in images[1:]:
        statuses, switch_index, device = method(bench, device, image)
        switches.append(statuses[switch_index].generation)
        count += len(statuses)
    ended = bench.sim.now

    # the checker classifies each packet with the tables of the generation it reports
    tables = [Tables.from_image(image) for image in images]

    def image_of(generation):
        age = (generation - first_generation) & 0xFF
        return sum(age >= (switch - first_generation) & 0xFF for switch in switches)

    bench.snapshots.clear()
    for offset in range(count + 1):
        generation = (first_generation + offset) & 0xFF
        bench.snapshots[generation] = tables[image_of(generation)]
    bench.drain(limit=frames_per_port * FRAME_PS + 400 * US)

    numbers = {rule.number for rule in every_rule}
    hold_cycles = bench.host.read_register(REG_HOLD_CYCLES)
    values = bench.read_counters(Checker.counter_addresses(numbers))
    checker = Checker(bench, *bench.finish())
    check = checker.run(values)

    # packets whose frame the images before and after a switch treat differently, on each
    # side of it
    telling = [{"before": 0, "after": 0} for _ in switches]
    for packet, sent, _, _ in checker.packets:
        seen = image_of(packet["generation"])
        for number in range(len(switches)):
            decisions = [classify(tables[index], sent.frame, sent.port, 0)[1]
                         for index in (number, number + 1)]
            if len({(d.path, d.port, d.rule) for d in decisions}) > 1:
                telling[number]["before" if seen <= number else "after"] += 1
    times = [packet["time"] for packet in checker.dispatch]
    gap = max((b - a for a, b in zip(times, times[1:]) if began <= a <= ended), default=0)
    summary = dict(check.counts, failures=len(check.failures),
                   first_failures=check.failures[:20], wall_s=round(time.monotonic() - started, 1),
                   simulated_us=bench.sim.now / US, update_us=(ended - began) / US,
                   transactions=count, switch_generations=switches,
                   first_generation=first_generation, telling=telling,
                   longest_dispatch_gap_us=gap / US, hold_us=hold_cycles * CORE_PS / US,
                   receive_overflows=[values.get(0x0100 + 32 * port + 6) for port in range(4)],
                   generation_changes=checker.generation_changes[:60])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    return checker, check, summary


def planned(hold=True):
    def method(bench, device, image):
        result = plan.plan(device, image, hold=hold)
        return send(bench, result.transactions()), result.switch_index(), result.image
    return method


def plain(bench, device, image):
    writes = diff(device, image)
    batches = [(writes[start:start + 256], False) for start in range(0, len(writes), 256)]
    return send(bench, batches), len(batches) - 1, image


def interrupted(bench, device, image):
    """A held switch whose next transaction is cut by a host-port reset, then finished by
    Host.load_image from what the device holds."""
    result = plan.plan(device, image)
    transactions = result.transactions()
    first_held = result.switch_index() - result.held()
    statuses = send(bench, transactions[:first_held + 1])
    applied = plan.copy_image(device)
    for writes, _ in transactions[:first_held + 1]:
        for table, address, data in writes:
            applied[table][address] = data

    # part of the next transaction, then the reset discards it
    number = bench.host.begin()
    bench.model.begin(number)
    for table, address, data in transactions[first_held + 1][0][:20]:
        bench.host.table_write(table, address, data)
        bench.model.write(table, address, data)
    bench.sim.advance(5 * US)
    bench.host.write_register(0x0003, 1 << 8)
    bench.model.reset_host()
    bench.sim.advance(20 * US)
    assert bench.host.holding

    # the library's own path, mirrored in the model transaction by transaction
    write_words = bench.host.write_words

    def mirrored(words, check=True, hold=False):
        return send(bench, [(list(words), hold)], write_words)[0]

    bench.host.write_words = mirrored
    bench.host.image = compiler.Image(applied)
    try:
        statuses += bench.host.load_image(image)
    finally:
        bench.host.write_words = write_words
    assert not bench.host.holding
    return statuses, len(statuses) - 1, bench.host.image


def test_atomic_update(simulator, run_dir):
    """A change of over 1,000 words (tree rebuilt, hash entries moved) under line-rate traffic
    on four ports: every packet sees the old image or the new one, as its generation says.
    Eight ACL rules keep the change above 1,000 words with the tree compiler's packing."""
    old, new = rule_sets(2, acls=8)
    old_image, new_image = compiler.compile(old), compiler.compile(new)
    result = plan.plan(old_image, new_image, hold=False)
    assert len(diff(old_image, new_image)) > 1000 and result.words > 1000
    assert len(result.switch) <= 256 and result.held() == 0 and result.relocated
    assert moved_entries(old_image, new_image) >= 70
    checker, check, summary = run_changes(simulator, run_dir, [old, new], planned(False), 1000,
                                          seed=50)
    assert not check.failures, checker.fail_summary()
    assert summary["telling"][0]["before"] > 0 and summary["telling"][0]["after"] > 0, summary
    assert summary["switch_generations"][0] in {g for _, g in checker.generation_changes}
    assert summary["hold_us"] == 0, summary


def test_atomic_update_held(simulator, run_dir):
    """A change whose switch needs two transactions holds lookups closed between them; the
    packets still see the old image or the new one, and none is lost."""
    old, new = rule_sets(2, extra_flows=200)
    old_image, new_image = compiler.compile(old), compiler.compile(new)
    result = plan.plan(old_image, new_image)
    assert result.held() == 1 and len(result.switch) > 256
    checker, check, summary = run_changes(simulator, run_dir, [old, new], planned(True), 1200,
                                          seed=60)
    assert not check.failures, checker.fail_summary()
    assert summary["telling"][0]["before"] > 0 and summary["telling"][0]["after"] > 0, summary
    assert summary["receive_overflows"] == [0, 0, 0, 0], summary
    # lookups stop for the hold, which the dispatch stream shows as its longest gap
    assert 0 < summary["hold_us"] <= summary["longest_dispatch_gap_us"], summary


def test_atomic_update_catches_plain_batches(simulator, run_dir):
    """The same change sent as the plain image diff in batches of 256 words, without the
    staged order and the final switch: the checker reports packets that saw a mix."""
    old, new = rule_sets(2)
    checker, check, summary = run_changes(simulator, run_dir, [old, new], plain, 600, seed=50)
    mixed = [failure for failure in check.failures if "got/model" in failure]
    assert mixed, summary


if LONG:
    @pytest.mark.long
    def test_atomic_updates_long(simulator, run_dir):
        """Five changes in a row, each planned from the tree rows the one before left, one of
        them held, under 3 ms of line-rate traffic."""
        rng = random.Random(11)
        chain = list(rule_sets(11, displaced=20))
        for step in range(4):
            chain.append(change(rng, chain[-1], displaced=20, extra_flows=200 if step == 1 else 0))
        checker, check, summary = run_changes(simulator, run_dir, chain, planned(True), 4500,
                                              seed=70)
        assert not check.failures, checker.fail_summary()
        assert all(side["before"] and side["after"] for side in summary["telling"]), summary

    @pytest.mark.long
    def test_atomic_update_interrupted(simulator, run_dir):
        """A host-port reset inside a held switch leaves lookups stopped, and Host.load_image
        finishes the change under the same hold: packets see the old image or the new one.
        Traffic runs at a third of line rate, since the hold outlasts what the receive
        bridges hold at line rate."""
        old, new = rule_sets(2, extra_flows=200)
        checker, check, summary = run_changes(simulator, run_dir, [old, new], interrupted,
                                              500, seed=80, spacing=3)
        assert not check.failures, checker.fail_summary()
        assert summary["telling"][0]["before"] > 0 and summary["telling"][0]["after"] > 0, summary
        assert summary["hold_us"] > 60, summary
