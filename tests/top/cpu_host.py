import heapq
import os
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass
from fractions import Fraction

from harness import US, Check, Checker, classify, engine_bits
from nphost.framing import CpuTag
from npmodel.packet import parse
from npmodel.slice import GLOBAL_COUNTERS, PORT_COUNTERS

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "python"))

CORE_PS = 20_000
# a return reaches the reorder after its message has crossed the bridge
RETURN_LATENCY = 3 * US
# counters the model does not keep, or keeps only in part
UNCHECKED = {"ecc_single_walker0", "ecc_single_walker1", "ecc_single_flow", "ecc_single_dest",
             "ecc_single_action", "ecc_double_walkers", "ecc_double_flow", "ecc_double_dest",
             "ecc_double_action", "writebacks_applied", "writebacks_lost", "trace_lost"}
ORDER_COUNTERS = ("cpu", "cpu_queue_drops", "hold_overflow_drops", "timeouts", "late_returns",
                  "returns_matched", "discards_matched", "returned_frame_drops")


@dataclass
class Answer:
    kind: str              # 'return' or 'discard'
    delay: int             # ps after the CPU frame reached the host
    port: int = 0
    frame: bytes | None = None
    tag: CpuTag | None = None


@dataclass
class Received:
    time: int
    tag: CpuTag
    rule: int
    frame: bytes


@dataclass
class Sent:
    time: int
    kind: str
    tag: CpuTag
    port: int
    frame: bytes
    received: Received


class CpuHost:
    """Software standing in for the CPU cluster: takes CPU frames from the host port as the
    simulation runs and answers each one after the delay that policy(received) gives."""

    def __init__(self, bench, policy, step=1 * US):
        self.bench = bench
        self.policy = policy
        self.step = step
        self.received = []
        self.sent = []
        self.due = []
        self.count = 0

    def _collect(self):
        data = self.bench.sim.take()
        if data:
            self.bench.host.feed(data)
        frames = self.bench.host.cpu_frames
        while frames:
            message = frames.popleft()
            received = Received(self.bench.sim.now, CpuTag.unpack(message.tag), message.rule,
                                bytes(message.frame))
            self.received.append(received)
            answer = self.policy(received)
            if answer is not None:
                self.count += 1
                heapq.heappush(self.due, (received.time + answer.delay, self.count, answer, received))

    def _answer(self):
        host = self.bench.host
        while self.due and self.due[0][0] <= self.bench.sim.now:
            _, _, answer, received = heapq.heappop(self.due)
            tag = answer.tag or received.tag
            frame = received.frame if answer.frame is None else answer.frame
            if answer.kind == "return":
                host.return_frame(tag, answer.port, frame)
            else:
                host.discard_frame(tag)
            self.sent.append(Sent(self.bench.sim.now, answer.kind, tag, answer.port, frame, received))

    def run_until(self, until):
        sim = self.bench.sim
        while sim.now < until:
            target = min(until, sim.now + self.step)
            if self.due:
                target = min(target, max(self.due[0][0], sim.now + 1))
            sim.run(target)
            self._collect()
            self._answer()

    def drain(self, limit=20_000 * US, settle=50 * US):
        """Run until every frame has left its PHY, every answer is sent and egress is quiet."""
        sim = self.bench.sim
        deadline = sim.now + limit
        last, quiet_since = None, sim.now
        while sim.now < deadline:
            self.run_until(sim.now + 5 * US)
            queued, sent = sim.status()
            state = (tuple(queued), tuple(sent), len(self.received), len(self.sent))
            if state != last:
                last, quiet_since = state, sim.now
            if not any(queued) and not self.due and sim.now - quiet_since >= settle:
                self.bench.cells = sim.cells
                return
        raise AssertionError(f"traffic did not drain within {limit / US:.0f} us: {last}")


def core_time(ps):
    return Fraction(ps, CORE_PS)


class CpuChecker:
    """Checks a run with the CPU path against a replay of the model with the run's own dispatch
    and answer times: paths, CPU tags and frames, per-port egress order, bit-exact frames and
    counters."""

    def __init__(self, bench, cpu_host, dispatch, tx, errors, events):
        self.bench = bench
        self.cpu = cpu_host
        self.dispatch = dispatch
        self.tx = tx
        self.errors = errors
        self.events = events
        self.check = Check("cpu path")
        self.packets = []
        self.replay = None

    def fail_summary(self, limit=15):
        lines = self.check.failures[:limit]
        more = len(self.check.failures) - len(lines)
        return "\n".join(lines + ([f"... {more} more"] if more > 0 else []))

    def _decisions(self):
        """Every dispatched packet against the model's lookup, as Checker does."""
        check, bench = self.check, self.bench
        for error in self.errors:
            check.expect(False, f"testbench: {error}")
        for sent in bench.sent:
            check.expect(bool(sent.outcome) and sent.outcome != "cut",
                         f"frame {sent.index} on port {sent.port}: {sent.outcome or 'never sent'}")
        taken = defaultdict(int)
        sequence = defaultdict(int)
        snapshots = bench.epochs[-1][1]
        for index, packet in enumerate(self.dispatch):
            port = packet["port"]
            queue = bench.by_port[port]
            if not check.expect(taken[port] < len(queue), f"packet {index}: extra on port {port}"):
                continue
            sent = queue[taken[port]]
            taken[port] += 1
            tables = snapshots.get(packet["generation"])
            if not check.expect(tables is not None,
                                f"packet {index}: unknown generation {packet['generation']}"):
                continue
            ctx, decision, _ = classify(tables, sent.frame, port, index & 1)
            seq = sequence[ctx.domain]
            sequence[ctx.domain] = (seq + 1) & 0xFFFF
            path = bench.PATHS.get(packet["path"], "?")
            got = dict(length=packet["length"], domain=packet["domain"], seq=packet["seq"],
                       flags=packet["flags"], path=path, rule=packet["rule"],
                       error=packet["error"], no_match=packet["no_match"],
                       port=packet["out_port"] if path == "bypass" else 0,
                       tree=Checker._engine(packet["engines"], 0),
                       flow=Checker._engine(packet["engines"], 1),
                       dest=Checker._engine(packet["engines"], 2))
            want = dict(length=len(sent.frame), domain=ctx.domain, seq=seq, flags=ctx.flags,
                        path=decision.path, rule=decision.rule, error=int(decision.error),
                        no_match=int(decision.no_match),
                        port=decision.port if decision.path == "bypass" else 0,
                        tree=engine_bits(decision.engines[0]),
                        flow=engine_bits(decision.engines[1]),
                        dest=engine_bits(decision.engines[2]))
            differ = {k: (got[k], want[k]) for k in want if got[k] != want[k]}
            check.expect(not differ, f"packet {index} (port {port}, frame {sent.index}): "
                                     f"got/model {differ}")
            self.packets.append((packet, sent, decision))
        for port, queue in bench.by_port.items():
            check.expect(taken[port] == len(queue),
                         f"port {port}: {len(queue)} frames sent, {taken[port]} dispatched")

    def _replay(self, follow_cpu_drops=False):
        """The model fed with the run's dispatch times and the host's answers.

        With follow_cpu_drops the model takes the image's choice wherever a CPU packet met the
        to-host queue, whose occupancy depends on the bridge timing that the model does not
        keep: a packet that reached the host is accepted with the queue emptied before it, and
        one that did not is dropped with the queue taken as full."""
        bench = self.bench
        model = bench.model
        model.cycles_per_byte = Fraction(2, 5)
        model.auto_fetch = False
        events = [(core_time(p["time"]), 0, n) for n, (p, _, _) in enumerate(self.packets)]
        events += [(core_time(s.time + RETURN_LATENCY), 1, n) for n, s in enumerate(self.cpu.sent)]
        # to-host cells are freed as the host reads each frame
        events += [(core_time(r.time), 2, n) for n, r in enumerate(self.cpu.received)]
        events.sort()
        by_key = {}
        self.model_packets = []
        for time, kind, number in events:
            if kind == 2:
                if model.to_host:
                    message = model.to_host.pop(0)
                    model.order.host_fetched(len(message.frame))
                continue
            if kind == 0:
                packet, sent, decision = self.packets[number]
                forced = None
                if follow_cpu_drops and decision.path == "cpu":
                    if sent.frame in self.cpu_frames:
                        while model.to_host:
                            model.order.host_fetched(len(model.to_host.pop(0).frame))
                    else:
                        forced = model.order.to_host_cells
                        model.order.to_host_cells = 1 << 20
                result = model.ingress(sent.frame, sent.port, time)
                if forced is not None:
                    model.order.to_host_cells = forced
                by_key[result.ctx.domain, result.seq] = result
                self.model_packets.append(result)
            else:
                answer = self.cpu.sent[number]
                original = answer.received.tag
                target = by_key.get((original.domain, original.sequence))
                if not self.check.expect(target is not None and target.tag is not None,
                                         f"answer to {original}: no CPU packet in the model"):
                    continue
                tag = target.tag
                if answer.tag.pack() != original.pack():
                    # a deliberately changed tag keeps the same change in the model's tag
                    fields = CpuTag.unpack(tag)
                    for name in ("slot", "epoch", "domain", "sequence"):
                        change = getattr(answer.tag, name) ^ getattr(original, name)
                        setattr(fields, name, getattr(fields, name) ^ change)
                    tag = fields.pack()
                if answer.kind == "return":
                    model.host_return(tag, answer.port, answer.frame, time)
                else:
                    model.host_discard(tag, time)
        model.advance(core_time(bench.sim.now) + 10 * model.timeout)
        self.replay = model

    def _cpu_frames(self):
        """Every CPU packet reached the host once, bit-exact, with its tag fields."""
        check = self.check
        cpu = [(p, s, d) for p, s, d in self.packets if d.path == "cpu"]
        by_frame = defaultdict(list)
        for received in self.cpu.received:
            by_frame[received.frame].append(received)
        model_cpu = {m.index: m for m in self.model_packets if m.path == "cpu"}
        outstanding = {}
        for number, (packet, sent, decision) in enumerate(self.packets):
            model = self.model_packets[number] if number < len(self.model_packets) else None
            if decision.path != "cpu" or model is None:
                continue
            copies = by_frame.get(sent.frame, [])
            if model.path != "cpu":
                check.expect(not copies, f"frame {sent.index}: a CPU-queue drop in the model "
                                         f"reached the host")
                continue
            if not check.expect(len(copies) == 1, f"frame {sent.index}: reached the host "
                                                  f"{len(copies)} times"):
                continue
            tag = copies[0].tag
            want = dict(domain=packet["domain"], sequence=packet["seq"],
                        generation=packet["generation"], port=sent.port,
                        error=int(decision.error), no_match=int(decision.no_match),
                        rule=decision.rule)
            got = dict(domain=tag.domain, sequence=tag.sequence, generation=tag.generation,
                       port=tag.port, error=tag.error, no_match=tag.no_match, rule=copies[0].rule)
            differ = {k: (got[k], want[k]) for k in want if got[k] != want[k]}
            check.expect(not differ, f"frame {sent.index}: CPU tag got/model {differ}")
            check.expect(tag.slot < 1024, f"frame {sent.index}: slot {tag.slot}")
        # a slot is never given to two CPU packets that are outstanding at once
        answered = {s.received.tag.pack(): s.time for s in self.cpu.sent}
        for received in self.cpu.received:
            previous = outstanding.get(received.tag.slot)
            if previous is not None and answered.get(previous.tag.pack(), 1 << 62) > received.time:
                timed_out = received.time - previous.time > self.replay.timeout * CORE_PS
                check.expect(timed_out or previous.tag.epoch != received.tag.epoch,
                             f"slot {received.tag.slot} given to two outstanding packets")
            outstanding[received.tag.slot] = received
        check.counts["cpu_frames"] = len(self.cpu.received)
        check.expect(len(self.cpu.received) == sum(1 for m in model_cpu.values()),
                     f"{len(self.cpu.received)} CPU frames at the host, model "
                     f"{len(model_cpu)}")

    def _egress(self, relaxed):
        """Per port, the frames on the wire are the model's egress frames, bit for bit, and
        within each order domain in the model's order. Frames of different domains may
        interleave by a few places, since the replay knows the return times only to within the
        bridge latency. relaxed ports only need an in-order subset without duplicates."""
        check = self.check
        for port in range(4):
            want = [record.frame for record in self.replay.egress[port]]
            got = [frame for _, state, frame in self.tx[port]]
            bad = [state for _, state, _ in self.tx[port] if state != "ok"]
            check.expect(not bad, f"tx port {port}: {len(bad)} frames not ok")
            check.counts["tx_frames"] += len(got)
            check.expect(len(set(got)) == len(got), f"tx port {port}: a frame left twice")
            want_domains, got_domains = by_domain(want, port), by_domain(got, port)
            if port in relaxed:
                # frames that went to the host may be late; every other frame keeps its
                # domain's ingress order
                cpu = {r.frame for r in self.cpu.received}
                order = {s.frame: n for n, (_, s, _) in enumerate(self.packets)}
                for domain, frames in got_domains.items():
                    places = [order.get(f, -1) for f in frames if f not in cpu]
                    check.expect(-1 not in places and places == sorted(places),
                                 f"tx port {port} domain {domain}: frames out of ingress order "
                                 f"or never sent")
                continue
            check.expect(sorted(got) == sorted(want),
                         f"tx port {port}: {len(got)} frames, model {len(want)}, "
                         f"{len(set(got) - set(want))} not in the model, "
                         f"{len(set(want) - set(got))} missing")
            for domain, frames in want_domains.items():
                if got_domains.get(domain, []) != frames:
                    first = next((n for n, (a, b) in enumerate(zip(got_domains.get(domain, []),
                                                                   frames)) if a != b), None)
                    check.expect(False, f"tx port {port} domain {domain}: order differs from "
                                        f"the model at frame {first}")

    def _counters(self, values, relaxed):
        check = self.check
        model = self.replay
        for name, address in GLOBAL_COUNTERS.items():
            if name in UNCHECKED and name not in relaxed:
                continue
            want, got = model.counter(name), values.get(address)
            if name in relaxed:
                low, high = relaxed[name]
                check.expect(got is not None and low <= got <= high,
                             f"counter {name} reads {got}, expected {low} to {high} "
                             f"(model {want})")
            else:
                check.expect(got == want, f"counter {name} (0x{address:04X}) reads {got}, "
                                          f"model {want}")
        for port in range(4):
            for number, name in enumerate(PORT_COUNTERS):
                key = f"{name}{port}"
                want = model.port_counter(port, name)
                got = values.get(0x0100 + 32 * port + number)
                if name in ("link_loss",):
                    continue
                if key in relaxed:
                    low, high = relaxed[key]
                    check.expect(got is not None and low <= got <= high,
                                 f"port {port} counter {name} reads {got}, expected {low} to "
                                 f"{high} (model {want})")
                else:
                    check.expect(got == want, f"port {port} counter {name} reads {got}, "
                                              f"model {want}")
        # every packet took one path, on every port
        read = values[GLOBAL_COUNTERS["packets_read"]]
        paths = sum(values[GLOBAL_COUNTERS[n]] for n in ("bypass", "cpu", "rule_drops",
                                                          "cpu_queue_drops",
                                                          "hold_overflow_drops"))
        check.expect(read == paths == len(self.packets),
                     f"packets read {read}, by path {paths}, dispatched {len(self.packets)}")
        answers = Counter(s.kind for s in self.cpu.sent)
        check.expect(values[GLOBAL_COUNTERS["returns_matched"]]
                     + values[GLOBAL_COUNTERS["late_returns"]]
                     + values[GLOBAL_COUNTERS["discards_matched"]]
                     == answers["return"] + answers["discard"],
                     f"{answers} answers, counters {values[GLOBAL_COUNTERS['returns_matched']]} "
                     f"matched, {values[GLOBAL_COUNTERS['late_returns']]} late, "
                     f"{values[GLOBAL_COUNTERS['discards_matched']]} discards")
        rules = Counter()
        for _, _, decision in self.packets:
            if not decision.error:
                rules[decision.rule] += 1
        for rule, want in rules.items():
            got = values.get(0x1000 + rule)
            check.expect(got == want, f"rule {rule} counter reads {got}, model {want}")

    def run(self, values, relaxed_ports=(), relaxed_counters=None, follow_cpu_drops=False):
        self.cpu_frames = {r.frame for r in self.cpu.received}
        self._decisions()
        self._replay(follow_cpu_drops)
        self._cpu_frames()
        self._egress(set(relaxed_ports))
        self._counters(values, relaxed_counters or {})
        if self.bench.cells is not None:
            free, in_flight = self.bench.cells
            self.check.expect(free + in_flight == 512 and in_flight <= 2,
                              f"frame store after the run: {free} cells free, "
                              f"{in_flight} in flight")
        return self.check


def by_domain(frames, port):
    groups = defaultdict(list)
    for frame in frames:
        groups[parse(frame, port).domain].append(frame)
    return groups


def counter_addresses(rules):
    addresses = list(GLOBAL_COUNTERS.values())
    addresses += [0x0100 + 32 * p + c for p in range(4) for c in range(len(PORT_COUNTERS))]
    addresses += [0x1000 + r for r in sorted(set(rules) | {0})]
    return addresses
