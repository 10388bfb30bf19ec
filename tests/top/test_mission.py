import itertools
import json
import os
import time
from collections import Counter, defaultdict

import pytest

from cpu_host import Answer, CpuChecker
from harness import CORE_PS, US, Bench, Checker
from mission_traffic import port_flows, port_network, port_schedule, wire_ps
from nphost import plan
from nphost.compiler import TABLE_TREE, diff
from nphost.compiler import compile as compile_rules
from nphost.framing import TO_DEVICE, TO_HOST
from nphost.rules import Rule, RuleSet
from npmodel.order import (DESC_DIRECT, DESC_HELD, DESC_RETURNED, DROP_CPU_QUEUE,
                           DROP_EGRESS_FULL, DROP_HOLD_OVERFLOW, DROP_RULE)
from npmodel.trace import KIND_GAP, RUN, STOP
from trace_check import (compare, expected_capture, read_dump, read_part, sdram_report,
                         simulator_args)

LONG = bool(os.environ.get("TBTOP_LONG"))
DRIFT = [(80, -60), (-90, 40), (30, 100), (-100, -20)]
SEEDS = (31, 32, 33, 34)
FLOWS_PER_PORT = 50
# flows of a port that move between the CPU and bypass, and those that are remarked
SWITCHED = tuple(range(0, FLOWS_PER_PORT, 5))
REMARKED = (1, 6, 11, 16)
PORT_RULE = 1
FLOW_RULE = 100
NARROW_RULE = 1100
FILLER_RULE = 400
FILLERS = 16
TIMEOUT_REGISTER = 0x0004
TIMEOUT_CYCLES = 12_500
USB_CLOCK_PS = 1e12 / 60e6
TRACE_CONTROL, TRACE_RULE, TRACE_POST, TRACE_STATUS, TRACE_INDEX, TRACE_RING = range(0x10, 0x16)
TRACE_LOST = 0x003B
REMARK_UNCHANGED = 0x0041
USB_HOLD_EVENT = 46
REFRESH_PS = 7500 * 1000
DROP_NAMES = {DROP_RULE: "rule", DROP_CPU_QUEUE: "cpu_queue", DROP_HOLD_OVERFLOW: "hold_overflow",
              DROP_EGRESS_FULL: "egress_full"}
READOUT = 256
MESSAGE_GROUPS = {0xA0: "cpu frames", 0x20: "cpu returns", 0x21: "cpu returns",
                  0x10: "updates", 0x11: "updates", 0x12: "updates", 0x13: "updates",
                  0x90: "updates", 0x01: "registers", 0x02: "registers", 0x81: "registers",
                  0x14: "registers", 0x94: "registers", 0x30: "trace", 0xB0: "trace"}


def mission_flows():
    flows = []
    for port, seed in enumerate(SEEDS):
        flows += port_flows(port, seed, FLOWS_PER_PORT, port * FLOWS_PER_PORT)
    assert len({(f.src, f.dst, f.sport, f.dport, f.proto) for f in flows if f.version == 4}
               | {f.dst for f in flows if f.version == 6}) == len(flows)
    return flows


def remark_dscp(flow):
    return (flow.dscp + 23) % 64


def mission_rules(flows, cpu_flows, narrow, first_filler):
    """Every IPv4 flow by its five-tuple in the flow table. The IPv6 flows of a port share one
    tree rule on its /64, and those that are switched or remarked have a tree rule of their
    own, on the destination alone or, narrowed, with the protocol and destination port under
    other rule numbers, so that a change of shape rebuilds the tree. Sixteen drop rules for
    UDP flows that are never sent share the flow table, numbered from first_filler on."""
    rules = [Rule(PORT_RULE + p, priority=10, action="bypass", port=(p + 1) % 4,
                  dst=str(port_network(p))) for p in range(4)]
    for number in range(first_filler, first_filler + FILLERS):
        rules.append(Rule(FILLER_RULE + number, priority=20, action="drop",
                          src=f"10.9.{number // 200}.{number % 200 + 1}/32", dst="10.2.0.9/32",
                          proto=17, sport=1000 + number, dport=53))
    for flow in flows:
        local = flow.number % FLOWS_PER_PORT
        out = (flow.port + 1) % 4
        if flow.version == 6 and local not in SWITCHED + REMARKED:
            continue
        number = (NARROW_RULE if narrow and flow.version == 6 else FLOW_RULE) + flow.number
        if flow.number in cpu_flows:
            rules.append(flow.rule(number, "cpu", out, narrow=narrow))
        elif local in REMARKED:
            rules.append(flow.rule(number, "remark", out, set_dscp=remark_dscp(flow),
                                   narrow=narrow))
        else:
            rules.append(flow.rule(number, "bypass", out, narrow=narrow))
    return RuleSet(rules)


def traffic(bench, flows, frames_per_port, begin):
    """Minimum frames back to back on every port, each port's flows in a repeating order
    drawn from its seed. Returns the flow of every frame sent and the end of the traffic."""
    lines, flow_of, end = [], {}, begin
    for port, seed in enumerate(SEEDS):
        at = begin
        counts = Counter()
        mine = [flow for flow in flows if flow.port == port]
        for flow in port_schedule(mine, frames_per_port, seed):
            data = flow.frame(counts[flow.number])
            counts[flow.number] += 1
            line = bench.send(port, data, not_before=at)
            flow_of[len(bench.sent) - 1] = flow
            lines.append(line)
            at += wire_ps(data)
        end = max(end, at)
    bench.queue(lines)
    return flow_of, end


def answer_policy(late_every, discard_every):
    """Most CPU frames go back to their flow's egress port 30 to 90 us after they arrive,
    longer than a flow's 34 to 40 us between frames, so returns overtake one another and later
    frames of the flow are held. One in late_every is kept past the timeout and returned late,
    and one in discard_every is discarded."""
    count = itertools.count()

    def answer(received):
        number = next(count)
        delay = (30 + 10 * (received.tag.sequence % 7)) * US
        port = (received.tag.port + 1) % 4
        if late_every and number % late_every == 3:
            return Answer("return", TIMEOUT_CYCLES * CORE_PS + (40 + 10 * (number % 5)) * US, port)
        if discard_every and number % discard_every == 11:
            return Answer("discard", delay)
        return Answer("return", delay, port)
    return answer


def switch_plan(count, cpu_per_port):
    """Rule changes in turn over the ports: the port's moving CPU flow goes back to bypass,
    then another switched flow goes to the CPU, so a port has at most cpu_per_port CPU flows
    at a time."""
    cpu = {port: port * FLOWS_PER_PORT + SWITCHED[0] for port in range(4)}
    fixed = {port * FLOWS_PER_PORT + SWITCHED[k] for port in range(4)
             for k in range(1, cpu_per_port)}
    initial = set(cpu.values()) | fixed
    moves, position = [], {port: 0 for port in range(4)}
    for step in range(count):
        port = step // 2 % 4
        if step % 2 == 0:
            moves.append((cpu[port], "bypass"))
        else:
            position[port] = (position[port] + 3) % len(SWITCHED)
            while SWITCHED[position[port]] in [SWITCHED[k] for k in range(1, cpu_per_port)]:
                position[port] = (position[port] + 1) % len(SWITCHED)
            cpu[port] = port * FLOWS_PER_PORT + SWITCHED[position[port]]
            moves.append((cpu[port], "cpu"))
    return initial, moves


def schedule(begin, end, interval, rebuilds, hold_period, hold_cycles):
    """(time, kind) of the updates and USB holds while the ports run. A rebuild takes the place
    of the plain commit nearest to each of the given fractions of the traffic, and the USB
    chip holds its FIFO full toward the host, then empty toward the device, then both, in
    turn once a hold period."""
    commits = [begin + step * interval for step in range(1, int((end - begin) // interval))]
    events = [(at, "commit") for at in commits]
    for fraction in rebuilds:
        nearest = min(range(len(events)), key=lambda n: abs(events[n][0] - begin
                                                              - fraction * (end - begin)))
        events[nearest] = (events[nearest][0], "rebuild")
    if hold_cycles:
        kinds = itertools.cycle(("full", "empty", "both"))
        at = begin + hold_period // 3
        while at < end:
            events.append((at, next(kinds)))
            at += hold_period
    return sorted(events)


def bridge_bytes(cycles, first, last):
    """Bytes of whole messages in each direction of the USB port by message group, counted
    where the last byte falls inside the window of core cycles."""
    counts = {"to device": Counter(), "to host": Counter()}
    for name, direction, types in (("usbi", "to device", TO_DEVICE), ("usbo", "to host", TO_HOST)):
        current = []
        for cycle, kind, values in cycles:
            if kind == "usbr":
                current = []
                continue
            if kind != name:
                continue
            current.append(values[0])
            if len(current) >= 3 and len(current) == 3 + (current[1] | current[2] << 8):
                if first <= cycle <= last:
                    group = MESSAGE_GROUPS.get(current[0], "other")
                    if current[0] not in types:
                        group = "unknown"
                    counts[direction][group] += len(current)
                current = []
    return counts


def longest_pause(cycles, name, first, last):
    """Longest run of core cycles inside [first, last] without a byte of the given USB
    direction."""
    times = [cycle for cycle, kind, _ in cycles if kind == name and first <= cycle <= last]
    return max((b - a for a, b in zip(times, times[1:])), default=0)


def sustained(times, window, first, last):
    """Fewest commits in any window of the given length that lies inside [first, last]."""
    inside = sorted(t for t in times if first <= t <= last)
    if last - first < window:
        return len(inside)
    fewest = None
    for start in [first] + inside:
        if start + window > last:
            break
        count = sum(1 for t in inside if start < t <= start + window)
        fewest = count if fewest is None else min(fewest, count)
    return fewest or 0


class Tables:
    """The image on the device and the compiled tree it stands for. A plain commit keeps the
    device's tree rows while the compiled tree is unchanged, since a rebuild leaves them
    relocated. The cleanup of a rebuild waits in cleanups, one transaction after each later
    plain commit, because it writes only rows and action words that no lookup of the new
    tables reaches."""

    def __init__(self, bench, rules):
        self.bench = bench
        self.compiled = compile_rules(rules)
        self.device = self.compiled
        self.cleanups = []
        self.done = []
        bench.load(self.device)

    def send(self, writes):
        status = self.bench.commit(writes)
        self.done.append(self.bench.sim.now)
        return len(writes), status

    def commit(self, rules):
        target = compile_rules(rules)
        placed = plan.copy_image(target)
        if target[TABLE_TREE] == self.compiled[TABLE_TREE]:
            placed[TABLE_TREE] = dict(self.device[TABLE_TREE])
        words = diff(self.device, placed)
        if len(words) > 256:
            raise AssertionError(f"a plain commit of {len(words)} words")
        statuses = [self.send(words)]
        self.compiled, self.device = target, placed
        if self.cleanups:
            statuses.append(self.send(self.cleanups.pop(0)))
        return statuses

    def rebuild(self, rules):
        """Staged rows and the switch now, the cleanup later. Returns the statuses, the tree
        words staged or switched and the generation that starts the new tables."""
        if self.cleanups:
            raise AssertionError("a rebuild before the cleanup of the last one")
        target = compile_rules(rules)
        result = plan.plan(self.device, target, hold=False)
        transactions = [writes for writes, _ in result.transactions()]
        switch = result.switch_index()
        statuses = [self.send(writes) for writes in transactions[:switch + 1]]
        self.cleanups = transactions[switch + 1:]
        self.compiled, self.device = target, result.image
        tree = sum(1 for table, _, _ in result.staged + result.switch if table == TABLE_TREE)
        return statuses, tree, statuses[-1][1].generation


def mission(simulator, run_dir, frames_per_port, interval, refresh_window=None, cpu_per_port=1,
            late_every=16, discard_every=16, rebuilds=(0.3, 0.6, 0.85), hold_period=1000 * US,
            hold_cycles=2400, usb_gap=0.01, paired=True):
    started = time.monotonic()
    records = 4 * frames_per_port + 4096
    bench = Bench(simulator, run_dir, args=simulator_args(run_dir, refresh_window=refresh_window,
                                                          dump_records=records))
    length = frames_per_port * wire_ps(bytes(82))
    bench.drift(DRIFT, osc=15, usb=-40, ramp=length + 400 * US)
    bench.start()
    bench.write_register(TIMEOUT_REGISTER, TIMEOUT_CYCLES)

    flows = mission_flows()
    cpu_flows, moves = switch_plan(int(length // interval) + 1, cpu_per_port)
    narrow = False
    rules = mission_rules(flows, cpu_flows, narrow, 0)
    numbers = {rule.number for rule in rules}
    tables = Tables(bench, rules)

    # trace every packet into the whole ring
    bench.host.write_register(TRACE_RULE, 0)
    bench.host.write_register(TRACE_POST, 0)
    bench.host.write_register(TRACE_RING, 20)
    bench.host.write_register(TRACE_CONTROL, RUN)
    trace_status = bench.host.read_register(TRACE_STATUS)
    registers = dict(control=RUN, rule=0, post=0, ring=20)

    host = bench.attach_cpu(answer_policy(late_every, discard_every))
    begin = bench.sim.now + 5 * US
    flow_of, end = traffic(bench, flows, frames_per_port, begin)
    if usb_gap:
        bench.sim.command(f"usbgap {usb_gap} {usb_gap}")

    # a plain commit moves one flow between CPU and bypass and replaces the oldest filler rule;
    # a rebuild changes the shape of the IPv6 rules as well, which the tree takes in staged
    # rows and one switch. Both go over the same host port as the CPU frames.
    changes, holds, pairs, step = [], [], [], 0
    events = schedule(begin, end, interval, rebuilds, hold_period, hold_cycles)
    planned = len(events) + 6 * len(rebuilds) + bench.model.generation
    if planned > 250:
        raise AssertionError(f"about {planned} commits, more than the 8-bit generation allows")
    for at, kind in events:
        host.run_until(at)
        if kind in ("full", "empty", "both"):
            empty = hold_cycles if kind in ("empty", "both") else 0
            full = hold_cycles if kind in ("full", "both") else 0
            bench.sim.command(f"usbhold {empty} {full}")
            holds.append(dict(kind=kind, at=bench.sim.now))
            continue
        flow, action = moves[step]
        cpu_flows = cpu_flows - {flow} if action == "bypass" else cpu_flows | {flow}
        tree_words, switched_to = 0, None
        if kind == "rebuild":
            narrow = not narrow
        rules = mission_rules(flows, cpu_flows, narrow, step + 1)
        numbers |= {rule.number for rule in rules}
        sent_at = bench.sim.now
        if kind == "rebuild":
            statuses, tree_words, switched_to = tables.rebuild(rules)
        else:
            statuses = tables.commit(rules)
            # one rule's packet and byte counts from one moment, a different rule each time
            counted = sorted(rule.number for rule in rules if rule.number < FILLER_RULE
                             or rule.number >= NARROW_RULE)
            rule = counted[step * 7 % len(counted)]
            if paired:
                pairs.append((rule, *bench.read_pair(rule)))
            else:
                pairs.append((rule, *(bench.read_counters([base + rule])[base + rule]
                                      for base in (0x1000, 0x2000))))
        changes.append(dict(kind=kind, flow=flow, action=action, sent=sent_at, done=bench.sim.now,
                            transactions=len(statuses), words=sum(n for n, _ in statuses),
                            tree_words=tree_words, switch_generation=switched_to,
                            generations=[status.generation for _, status in statuses]))
        step += 1
    while tables.cleanups:
        tables.send(tables.cleanups.pop(0))
    bench.drain(limit=length + TIMEOUT_CYCLES * CORE_PS + 1000 * US)

    # stop, a short host readout of both ends of the capture, counters
    bench.host.write_register(TRACE_CONTROL, STOP)
    status = bench.host.read_register(TRACE_STATUS)
    index = bench.host.read_register(TRACE_INDEX)
    part = min(READOUT, index)
    oldest = read_part(bench.host, 0, part)
    newest = read_part(bench.host, index - part, part)
    numbers |= {FILLER_RULE + n for n in range(step + FILLERS)}
    values = bench.read_counters(Checker.counter_addresses(numbers))
    simulated = bench.sim.now
    result = bench.finish()
    simulation_wall = time.monotonic() - started

    checker = CpuChecker(bench, host, *result)
    check = checker.run(values)
    failures = list(check.failures)

    # trace records in the SDRAM model against the trace model
    capture = expected_capture(checker, checker.events, registers, received=host.received)
    want = capture.readout()
    failures += compare(read_dump(run_dir, 0, len(want)), want)
    failures += compare(oldest, want[:part]) + compare(newest, want[len(want) - part:])
    if (status, index) != (capture.status, capture.index):
        failures.append(f"trace status 0x{status:x} index {index}, model 0x{capture.status:x} "
                        f"index {capture.index}")
    kinds = Counter(record["kind"] for record in capture.written)
    if trace_status & 0b1111 != 0b0001:
        failures.append(f"trace status 0x{trace_status:x} after the start")
    if capture.lost or kinds[KIND_GAP] or values[TRACE_LOST]:
        failures.append(f"trace lost {values[TRACE_LOST]} records, model {capture.lost}, "
                        f"{kinds[KIND_GAP]} gap records")
    faults = sum(1 for record in checker.replay.trace if record.get("kind", 0) in (1, 2))
    if kinds[0] != len(checker.packets) or capture.index != len(checker.packets) + faults:
        failures.append(f"{capture.index} records written ({kinds[0]} packet records) for "
                        f"{len(checker.packets)} packets and {faults} faults")
    sdram = sdram_report(run_dir)
    if sdram["errors"] or sdram["checked_refreshes"] < simulated // REFRESH_PS - 30:
        failures.append(f"SDRAM model: {sdram}")

    # paths, kinds, remarks, losses and flows that changed path while sending
    replay = checker.replay
    paths = Counter(outcome.path if outcome else "none" for outcome in checker.replayed)
    history = defaultdict(list)
    kinds_seen, remarked, shapes = Counter(), Counter(), Counter()
    for (packet, sent, ctx, decision), outcome in zip(checker.packets, checker.replayed):
        flow = flow_of[sent.index]
        path = outcome.path if outcome else "none"
        kinds_seen[flow.kind] += 1
        if path == "bypass" and flow.number % FLOWS_PER_PORT in REMARKED:
            remarked[flow.kind] += 1
        if flow.version == 6 and decision.rule >= FLOW_RULE:
            shapes["narrow" if decision.rule >= NARROW_RULE else "destination"] += 1
        if not history[flow.number] or history[flow.number][-1] != path:
            history[flow.number].append(path)
    switched = sorted(flow for flow, seen in history.items() if len(seen) >= 3)
    cpu_share = paths["cpu"] / max(1, len(checker.packets))
    if not 0.01 <= cpu_share <= 0.02:
        failures.append(f"CPU share {cpu_share:.4f}")
    if not switched:
        failures.append("no flow changed between bypass and the CPU while it sent")
    if len(kinds_seen) != 8:
        failures.append(f"packets of {len(kinds_seen)} of the 8 kinds: {dict(kinds_seen)}")
    if not (any(k.startswith("ipv4") for k in remarked)
            and any(k.startswith("ipv6") for k in remarked)):
        failures.append(f"remarked packets {dict(remarked)}")
    delivered = sum(len(checker.tx[port]) for port in range(4))
    reasons = Counter(DROP_NAMES.get(outcome.reason, outcome.reason)
                      for outcome in checker.replayed if outcome and outcome.path == "drop")
    predicted = dict(reasons, returned_frame_drops=replay.counter("returned_frame_drops"),
                     discards=replay.counter("discards_matched"))
    if delivered + sum(predicted.values()) != 4 * frames_per_port:
        failures.append(f"{delivered} frames delivered and {predicted} predicted drops for "
                        f"{4 * frames_per_port} frames sent")

    # each rule pair read while the ports ran against the packets of its rule in dispatch
    # order; the checker compares every counter at the end
    sums = defaultdict(lambda: [0])
    for packet, sent, ctx, decision in checker.packets:
        if not decision.error:
            sums[decision.rule].append(sums[decision.rule][-1] + len(sent.frame))
    torn = [(rule, packets, octets_read) for rule, packets, octets_read in pairs
            if packets >= len(sums[rule]) or sums[rule][packets] != octets_read]
    if torn or len(pairs) < 4:
        failures.append(f"{len(torn)} of {len(pairs)} rule pairs read in traffic are not the "
                        f"counts of one moment: {torn[:5]}")

    # timeouts, late returns and discards of the CPU path
    order = {name: replay.counter(name) for name in ("timeouts", "late_returns",
                                                     "discards_matched", "returns_matched")}
    if not (order["timeouts"] and order["late_returns"]):
        failures.append(f"CPU path without a timeout and a late return: {order}")
    if not order["discards_matched"]:
        failures.append(f"CPU path without a discard: {order}")

    # the update rate, and the rebuilds seen by the packets on both sides
    window = min(1000 * US, (end - begin) // 2)
    fewest = sustained(tables.done, window, begin, end)
    if fewest * 1e12 / window < 3000:
        failures.append(f"{fewest} commits in the sparsest {window / US:.0f} us of traffic")
    latency = [change["done"] - change["sent"] for change in changes] or [0]
    generations = {generation for _, generation in checker.generation_changes}
    rebuilt = [change for change in changes if change["kind"] == "rebuild"]
    seen = [change for change in rebuilt if change["tree_words"]
            and change["switch_generation"] in generations]
    if len(seen) != len(rebuilds):
        failures.append(f"{len(rebuilds)} rebuilds planned, {len(rebuilt)} made, {len(seen)} "
                        f"with tree words and their generation seen by a packet")
    if not (shapes["narrow"] and shapes["destination"]):
        failures.append(f"packets on the IPv6 rules of one shape only: {dict(shapes)}")

    # frames held behind a CPU packet of their flow, and returns that overtook an earlier one
    queued = Counter(values[1] for cycle, name, values in checker.cycles if name == "enq")
    if not queued[DESC_HELD]:
        failures.append("no frame was held behind a CPU packet of its flow")
    latest, overtaking = {}, 0
    for reply in host.sent:
        tag = reply.tag
        overtaking += latest.get(tag.domain, -1) > tag.sequence
        latest[tag.domain] = max(latest.get(tag.domain, -1), tag.sequence)

    # the bridge while the ports carry traffic, and the chip's holds
    received = [cycle for cycle, name, _ in checker.cycles if name in ("rx", "rxend")]
    first, last = received[0], received[-1]
    bridge = bridge_bytes(checker.cycles, first, last)
    seconds = (last - first) * 20e-9
    if not (bridge["to host"]["cpu frames"] and bridge["to device"]["cpu returns"]
            and bridge["to device"]["updates"] and bridge["to host"]["updates"]):
        failures.append(f"bridge carried {bridge} while the ports ran")
    rates = {direction: sum(groups.values()) / seconds / 1e6
             for direction, groups in bridge.items()}
    commanded = [event for event in checker.events if event[1] == USB_HOLD_EVENT]
    # the bridge's FIFO toward the host takes bytes from the core through a TXE# hold, so only
    # the hold of RXF# shows at the core's port as a pause
    pauses = {name: longest_pause(checker.cycles, name, first, last) * CORE_PS / US
              for name in ("usbi", "usbo")}
    hold_us = hold_cycles * USB_CLOCK_PS / US
    if len(commanded) != len(holds):
        failures.append(f"{len(holds)} USB holds commanded, {len(commanded)} seen by the chip")
    if holds and pauses["usbi"] < hold_us:
        failures.append(f"longest pause of the bytes from the host {pauses['usbi']:.2f} us, "
                        f"holds of {hold_us:.1f} us")

    summary = dict(
        check.counts, failures=len(failures), frames=4 * frames_per_port, seeds=SEEDS,
        packets=len(checker.packets), paths=dict(paths), kinds=dict(kinds_seen),
        remarked=dict(remarked), remark_unchanged=values.get(REMARK_UNCHANGED),
        delivered=delivered, predicted=predicted,
        cpu_share=round(cpu_share, 5), cpu_frames=len(host.received), answers=len(host.sent),
        answer_kinds=dict(Counter(reply.kind for reply in host.sent)), order=order,
        timeout_us=TIMEOUT_CYCLES * CORE_PS / US,
        queued=dict(direct=queued[DESC_DIRECT], held=queued[DESC_HELD],
                    returned=queued[DESC_RETURNED]),
        overtaking_returns=overtaking,
        flows_switched=len(switched), switches=sum(len(seen) - 1 for seen in history.values()),
        commits=len(tables.done),
        updates=len(changes), rebuilds=[{key: change[key] for key in
                                         ("sent", "done", "transactions", "words", "tree_words",
                                          "generations", "switch_generation")}
                  for change in rebuilt],
        ipv6_rule_packets=dict(shapes),
        commit_words=sum(change["words"] for change in changes),
        pairs_read=len(pairs), pairs_moving=sum(1 for rule, packets, _ in pairs
                                                if 0 < packets < len(sums[rule]) - 1),
        rule_bytes=sum(sums[rule][-1] for rule in sums),
        commits_a_second=round(sum(1 for done in tables.done if begin <= done <= end)
                               / ((end - begin) / 1e12)),
        fewest_in_window=fewest, window_us=window / US,
        commit_latency_us=(min(latency) / US, max(latency) / US),
        generations=len(checker.generation_changes),
        usb_holds=dict(Counter(hold["kind"] for hold in holds)), usb_hold_us=round(hold_us, 2),
        usb_gap=usb_gap, usb_longest_pause_us={k: round(v, 2) for k, v in pauses.items()},
        bridge={direction: dict(groups) for direction, groups in bridge.items()},
        bridge_us=round(seconds * 1e6, 1),
        bridge_mb_s={direction: round(rate, 2) for direction, rate in rates.items()},
        bridge_share_of_60_mb_s=round(sum(rates.values()) / 60, 4),
        trace=dict(status=status, index=index, written=len(capture.written), lost=capture.lost,
                   gaps=kinds[KIND_GAP], faults=faults, host_read=2 * part,
                   ready_changes=sum(1 for event in checker.events if event[1] == 20)),
        sdram=sdram,
        counters={f"0x{a:04X}": v for a, v in sorted(values.items()) if v and a < 0x1000},
        traffic_us=(begin / US, end / US), simulated_us=simulated / US,
        simulation_wall_s=round(simulation_wall, 1), wall_s=round(time.monotonic() - started, 1),
        first_failures=failures[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    assert not failures, "\n".join(failures[:15])
    return summary


SHORT = dict(frames_per_port=1000, interval=20 * US, rebuilds=(0.2,), hold_period=150 * US,
             hold_cycles=600)


def test_mission_short(simulator, run_dir):
    """Four ports at line rate with drifting clocks and mixed minimum frames, 1 to 2% of
    packets to the CPU and back, late or discarded, flows moved between CPU and bypass by a
    commit every 25 us, one tree rebuilt, the USB chip held full and empty, every packet
    traced."""
    mission(simulator, run_dir, **SHORT)


if LONG:
    @pytest.mark.long
    def test_mission(simulator, run_dir):
        mission(simulator, run_dir, 20_000, 100 * US)


# bad inputs that the mission checks must catch: a commit every 400 us, the SDRAM controller
# held in refresh for 120 us of traffic, two CPU flows a port, no late return, no rebuild, and
# rule counters read as two counters instead of a pair
PLANTED = [
    ("slow_updates", dict(interval=400 * US, rebuilds=()), r"commits in the sparsest"),
    ("trace_stall", dict(refresh_window=(480 * US, 600 * US)), r"trace lost"),
    ("cpu_share", dict(cpu_per_port=2), r"CPU share"),
    ("no_late_return", dict(late_every=0), r"without a timeout and a late return"),
    ("no_rebuild", dict(rebuilds=()), r"IPv6 rules of one shape only"),
    ("unpaired_reads", dict(paired=False), r"not the counts of one moment"),
]

if LONG:
    @pytest.mark.long
    @pytest.mark.parametrize("knobs, message", [row[1:] for row in PLANTED],
                             ids=[row[0] for row in PLANTED])
    def test_mission_planted(simulator, run_dir, knobs, message):
        knobs = dict(SHORT, **knobs)
        with pytest.raises(AssertionError, match=message):
            mission(simulator, run_dir, **knobs)
