import glob
import heapq
import os
import struct
import zlib
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

import yaml

from nphost.compiler import compile as compile_rules
from nphost.compiler import diff
from nphost.framing import CpuTag
from nphost.rules import Rule, RuleSet
from npmodel import order
from npmodel.crc import H0_POLY, crc32
from npmodel.slice import Slice

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
ORDER_CASES = os.path.join(ROOT, "tests", "cases", "order")

# the path of a test packet is chosen by its DSCP, so that one flow can switch paths
DSCP_CPU, DSCP_DROP, DSCP_BYPASS = 10, 20, 30
DSCP_UNMATCHED = 0
RULE_CPU, RULE_DROP = 1, 2
DST = 0x0A020009
SRC_BASE = 0x0A010000
DPORT = 5000

CASE_FIELDS = {"name", "origin", "config", "events", "expect"}
CONFIG_FIELDS = {"timeout_cycles", "domain_hold_limit", "total_hold_limit", "hold_slots",
                 "return_cells"}
EXPECT_FIELDS = {"egress", "counters", "trace", "hold_slots_peak"}
ORDER_COUNTERS = ("timeout", "late_return", "late_return_drop", "late_discard", "host_discard",
                  "hold_overflow", "cpu_queue_drop", "egress_drop", "policy_drop")

# case counter names and the model's registers; late_discard has no register of its own
COUNTER_REGISTERS = {"timeout": "timeouts", "late_return": "late_returns",
                     "late_return_drop": "returned_frame_drops", "host_discard": "discards_matched",
                     "hold_overflow": "hold_overflow_drops", "cpu_queue_drop": "cpu_queue_drops",
                     "policy_drop": "rule_drops"}


def path_rules() -> RuleSet:
    """Tree rules on the DSCP slot: one for the CPU, one drop and one bypass per port."""
    rules = [Rule(RULE_CPU, priority=10, action="cpu", dscp=DSCP_CPU),
             Rule(RULE_DROP, priority=10, action="drop", dscp=DSCP_DROP)]
    rules += [Rule(3 + port, priority=10, action="bypass", port=port, dscp=DSCP_BYPASS + port)
              for port in range(4)]
    return RuleSet(rules)


def path_dscp(path: str, port: int) -> int:
    return {"cpu": DSCP_CPU, "drop": DSCP_DROP, "bypass": DSCP_BYPASS + port,
            "unmatched": DSCP_UNMATCHED}[path]


def _domain(src: int, dst: int) -> int:
    return crc32(0x01 << 256 | src << 224 | dst << 192, 264, H0_POLY) & 0xFFF


_sources: dict = {}


def source_for(domain: int, dst: int = DST) -> int:
    """An IPv4 source address that puts (source, dst) into the given order domain.

    The domain CRC has no initial value or final inversion, so it is linear in the key bits
    and the low 16 source bits can be solved for directly."""
    if (domain, dst) in _sources:
        return _sources[domain, dst]
    base = _domain(SRC_BASE, dst)
    columns = [_domain(SRC_BASE ^ 1 << bit, dst) ^ base for bit in range(16)]
    target = (domain ^ base) & 0xFFF
    pivots = []
    for bit, column in enumerate(columns):
        value, chosen = column, 1 << bit
        for pivot_value, pivot_chosen in pivots:
            if value ^ pivot_value < value:
                value, chosen = value ^ pivot_value, chosen ^ pivot_chosen
        if value:
            pivots.append((value, chosen))
            pivots.sort(reverse=True)
    choice = 0
    for pivot_value, pivot_chosen in pivots:
        if target ^ pivot_value < target:
            target, choice = target ^ pivot_value, choice ^ pivot_chosen
    if target:
        raise ValueError(f"no source address reaches domain {domain}")
    src = SRC_BASE ^ choice
    assert _domain(src, dst) == domain
    _sources[domain, dst] = src
    return src


def frame(number: int, domain: int, flow: int, length: int, dscp: int) -> bytes:
    """An IPv4 TCP frame of the given length with its FCS, unique through its IP identification
    and payload, in the order domain given."""
    src = source_for(domain)
    payload_length = length - 14 - 20 - 20 - 4
    if payload_length < 4:
        raise ValueError(f"frame of {length} bytes is too short")
    payload = struct.pack(">I", number) + bytes((number + i) & 0xFF for i in range(payload_length - 4))
    tcp = struct.pack(">HHIIBBHHH", 40000 + flow, DPORT, number, 0, 5 << 4, 0x18, 1024, 0, 0)
    ip = struct.pack(">BBHHHBBHII", 0x45, dscp << 2, 40 + payload_length, number & 0xFFFF, 0, 64, 6,
                     0, src, DST)
    body = bytes.fromhex("020000000001020000000002") + b"\x08\x00" + ip + tcp + payload
    return body + struct.pack("<I", zlib.crc32(body))


def cells(length: int) -> int:
    return max(1, -(-length // 64))


def load_tables(model: Slice, rules: RuleSet | None = None) -> None:
    words = diff({}, compile_rules(rules or path_rules()))
    model.begin(1)
    for word in words:
        model.write(*word)
    status, _ = model.commit(1, len(words))
    assert status == 0, status


# case files

def case_files() -> list:
    return sorted(glob.glob(os.path.join(ORDER_CASES, "*.yaml")))


def load_case(path: str) -> dict:
    with open(path) as file:
        case = yaml.safe_load(file)
    unknown = set(case) - CASE_FIELDS
    if unknown:
        raise ValueError(f"{path}: unknown keys {sorted(unknown)}")
    unknown = set(case.get("config") or {}) - CONFIG_FIELDS
    if unknown:
        raise ValueError(f"{path}: unknown config {sorted(unknown)}")
    unknown = set(case.get("expect") or {}) - EXPECT_FIELDS
    if unknown:
        raise ValueError(f"{path}: unknown expectation {sorted(unknown)}")
    unknown = set((case.get("expect") or {}).get("counters") or {}) - set(ORDER_COUNTERS)
    if unknown:
        raise ValueError(f"{path}: unknown counters {sorted(unknown)}")
    times = [event["at"] for event in case["events"]]
    if times != sorted(times):
        raise ValueError(f"{path}: events out of time order")
    return case


def case_frames(case: dict) -> dict:
    """Name to (frame, ingress event) for every packet of a case, with the frame's DSCP chosen
    by the packet's dispatch path."""
    paths = {}
    for event in case["events"]:
        if "dispatch" in event:
            paths[event["dispatch"]["packet"]] = event["dispatch"]["path"]
    frames = {}
    for number, event in enumerate(e for e in case["events"] if "ingress" in e):
        packet = event["ingress"]
        name = packet["packet"]
        if name not in paths:
            raise ValueError(f"{case['name']}: packet {name} is never dispatched")
        dscp = path_dscp(paths[name], packet["port"])
        length = 64 * packet["cells"]
        frames[name] = (frame(number + 1, packet["domain"], packet["flow"], length, dscp), packet)
    return frames


@dataclass
class CaseResult:
    egress: dict
    counters: dict
    sequence_faults: int
    hold_slots_peak: int
    expiries: dict
    answers: dict
    problems: list = field(default_factory=list)


class _Patched:
    """Shrinks the model's returned-frame area for one run; the model has no size parameter."""

    def __init__(self, return_cells):
        self.return_cells = return_cells

    def __enter__(self):
        self.saved = order.RETURN_CELLS
        if self.return_cells is not None:
            order.RETURN_CELLS = self.return_cells

    def __exit__(self, *exc):
        order.RETURN_CELLS = self.saved


def stale_tag(tag: int) -> int:
    fields = CpuTag.unpack(tag)
    fields.epoch = (fields.epoch - 1) & 0xFF
    return fields.pack()


def expiry_cycle(model: Slice, packet, due: int):
    """The cycle in which the model expires packet's slot, searched from due on."""
    for cycle in range(due, due + 65):
        model.advance(cycle)
        if any(r.get("kind") == 1 and r["domain"] == packet.ctx.domain and r["seq"] == packet.seq
               for r in model.trace):
            return cycle
    return None


def run_case(case: dict, drain: int | None = None) -> CaseResult:
    """Run one case file on the model; times are core cycles, as in the case."""
    config = case.get("config") or {}
    frames = case_frames(case)
    with _Patched(config.get("return_cells")):
        model = Slice(cycles_per_byte=None)
        load_tables(model)
        timeout = config.get("timeout_cycles", 50_000)
        model.write_register(0x0004, timeout)
        if "domain_hold_limit" in config:
            model.write_register(0x0005, config["domain_hold_limit"])
        if "total_hold_limit" in config:
            model.write_register(0x0006, config["total_hold_limit"])
        if "hold_slots" in config:
            model.order.free_slots = deque(range(config["hold_slots"]))

        ingress_order = [e["ingress"]["packet"] for e in case["events"] if "ingress" in e]
        problems = []
        packets, answers = {}, {}
        late_discards = 0
        peak = 0
        dispatched = 0
        for event in case["events"]:
            at = event["at"]
            if "dispatch" in event:
                name = event["dispatch"]["packet"]
                # the model looks a packet up and dispatches it in one step, in ingress order
                if dispatched >= len(ingress_order) or ingress_order[dispatched] != name:
                    problems.append(f"{name} dispatched out of ingress order at {at}")
                dispatched += 1
                data, packet = frames[name]
                result = model.ingress(data, packet["port"], at)
                packets[name] = result
                if result.decision.path != event["dispatch"]["path"]:
                    problems.append(f"{name}: model path {result.decision.path}, case "
                                    f"{event['dispatch']['path']}")
                if result.ctx.domain != packet["domain"]:
                    problems.append(f"{name}: domain {result.ctx.domain}, case {packet['domain']}")
            elif "return" in event or "discard" in event:
                kind = "return" if "return" in event else "discard"
                message = event[kind]
                name = message["packet"]
                packet = packets.get(name)
                if packet is None or packet.tag is None:
                    problems.append(f"{kind} of {name}, which has no CPU tag")
                    continue
                tag = stale_tag(packet.tag) if message.get("tag") == "stale" else packet.tag
                if any("expire" in e and e["expire"]["packet"] == name and e["at"] == at
                       for e in case["events"]):
                    # a return in the cycle of its own expiry is presented in the cycle the
                    # entry actually expires, which is 1 to 64 cycles after its age reaches
                    # the timeout
                    at = expiry_cycle(model, packet, at)
                    if at is None:
                        problems.append(f"{name}: no expiry within 64 cycles of {event['at']}")
                        continue
                if kind == "return":
                    port = message.get("port", frames[name][1]["port"])
                    answers[name] = model.host_return(tag, port, frames[name][0], at)
                else:
                    answers[name] = model.host_discard(tag, at)
                    late_discards += answers[name] == "late"
            elif "expire" in event:
                model.advance(at)
            peak = max(peak, order.HOLD_SLOTS - len(model.order.free_slots)
                       if "hold_slots" not in config
                       else config["hold_slots"] - len(model.order.free_slots))

        end = case["events"][-1]["at"] + (drain if drain is not None else 2 * timeout + 1000)
        model.advance(end)

        names_by_frame = {frames[name][0]: name for name in frames}
        egress = {}
        for port in range(4):
            names = []
            for record in model.egress[port]:
                name = names_by_frame.get(record.frame, "?")
                names.append(name + "-late" if record.kind == "late" else name)
            if names:
                egress[port] = names

        counters = {name: model.counter(register) for name, register in COUNTER_REGISTERS.items()}
        counters["late_return"] -= late_discards
        counters["late_discard"] = late_discards
        counters["egress_drop"] = sum(model.port_counter(port, name) for port in range(4)
                                      for name in ("egress_full", "egress_link_down",
                                                   "egress_tx_reset"))
        faults = [record for record in model.trace if record.get("kind") == 1]
        by_key = {(p.ctx.domain, p.seq): name for name, p in packets.items()}
        expiries = {by_key.get((r["domain"], r["seq"]), "?"): r["timestamp"] for r in faults}

        # every packet once, and nothing left behind
        read = model.counter("packets_read")
        taken = sum(model.counter(n) for n in ("bypass", "cpu", "rule_drops", "cpu_queue_drops",
                                               "hold_overflow_drops"))
        if read != taken or read != len(packets):
            problems.append(f"{read} packets read, {taken} by path, {len(packets)} dispatched")
        if model.order.outstanding() or model.order.held() or model.order.return_cells:
            problems.append(f"after the run: outstanding {model.order.outstanding()}, "
                            f"held {model.order.held()} cells, return cells {model.order.return_cells}")
    return CaseResult(egress, counters, len(faults), peak, expiries, answers, problems)


def check_case(case: dict, result: CaseResult, tolerance: int = 64) -> list:
    """Differences between a case's expectations and a run, as readable lines."""
    expect = case["expect"]
    failures = list(result.problems)
    want_egress = {int(port): list(names) for port, names in (expect.get("egress") or {}).items()}
    for port in range(4):
        if result.egress.get(port, []) != want_egress.get(port, []):
            failures.append(f"egress port {port}: {result.egress.get(port, [])}, "
                            f"expected {want_egress.get(port, [])}")
    want_counters = expect.get("counters") or {}
    for name in ORDER_COUNTERS:
        if result.counters[name] != want_counters.get(name, 0):
            failures.append(f"counter {name}: {result.counters[name]}, "
                            f"expected {want_counters.get(name, 0)}")
    if "trace" in expect:
        want = (expect["trace"] or {}).get("sequence_fault", 0)
        if result.sequence_faults != want:
            failures.append(f"sequence-fault records: {result.sequence_faults}, expected {want}")
    if "hold_slots_peak" in expect and result.hold_slots_peak != expect["hold_slots_peak"]:
        failures.append(f"hold slots in use at most {result.hold_slots_peak}, "
                        f"expected {expect['hold_slots_peak']}")

    # an expire event names the cycle in which a live entry's age reaches the timeout, and the
    # entry is due 1 to 64 cycles later; an entry whose packet was answered before that cycle
    # is stale and must expire nothing
    for event in case["events"]:
        if "expire" not in event:
            continue
        name, at = event["expire"]["packet"], event["at"]
        answered = any(("return" in e and e["return"]["packet"] == name
                        or "discard" in e and e["discard"]["packet"] == name) and e["at"] < at
                       for e in case["events"])
        fired = result.expiries.get(name)
        if answered and fired is not None:
            failures.append(f"{name}: stale timeout entry expired it at {fired}")
        elif not answered and fired is None:
            failures.append(f"{name}: no timeout at {at}, answer {result.answers.get(name)}")
        elif not answered and not at < fired <= at + tolerance:
            failures.append(f"{name}: expired at {fired}, expected {at + 1} to {at + tolerance}")
    return failures


# directed traffic

@dataclass(order=True)
class Arrival:
    time: Fraction
    port: int
    name: str = field(compare=False)
    frame: bytes = field(compare=False)
    flow: int = field(compare=False, default=0)


LINE_RATE_CYCLES = Fraction(84 * 8 * 50, 1000)   # 672 ns of a 64-byte frame, in core cycles


def stream(flow, domain, port, start, count, spacing=LINE_RATE_CYCLES, length=64, paths=None,
           first=0):
    """count frames of one flow from port at start + n * spacing cycles; paths(n) gives each
    frame's path, bypass to port by default."""
    arrivals = []
    for n in range(count):
        path = paths(n) if paths else "bypass"
        number = flow << 20 | (first + n)
        size = length(n) if callable(length) else length
        arrivals.append(Arrival(Fraction(start) + n * Fraction(spacing), port, f"f{flow}.{first + n}",
                                frame(number, domain, flow, size, path_dscp(path, port)), flow))
    return arrivals


@dataclass
class HostAnswer:
    kind: str          # 'return' or 'discard'
    delay: float       # core cycles after the frame reaches the host
    port: int = 0


class ModelHost:
    """Runs arrivals through the model with a host that answers each CPU frame after a delay.

    fetch_cycles limits the host to one CPU frame every that many cycles, standing for the
    to-host bandwidth of the bridge; the model frees a to-host cell when the host reads it."""

    def __init__(self, model: Slice, answer, fetch_cycles=None):
        self.model = model
        self.answer = answer
        self.fetch_cycles = fetch_cycles
        self.pending = []
        self.count = 0
        self.sent = {}
        self.answers = {}
        self.fetch_free = 0
        self.peak_slots = 0

    def _due(self, time):
        while self.pending and self.pending[0][0] <= time:
            at, _, kind, name, tag, port, data = heapq.heappop(self.pending)
            if kind == "fetch":
                self._fetch(at)
            elif kind == "return":
                self.answers[name] = self.model.host_return(tag, port, data, at)
            else:
                self.answers[name] = self.model.host_discard(tag, at)

    def _push(self, at, kind, name, tag=0, port=0, data=b""):
        self.count += 1
        heapq.heappush(self.pending, (at, self.count, kind, name, tag, port, data))

    def _fetch(self, at):
        queue = self.model.to_host
        if not queue:
            return
        message = queue.pop(0)
        self.model.order.host_fetched(len(message.frame))
        self.fetch_free = at + self.fetch_cycles
        self._schedule(message.packet, at)
        if queue:
            self._push(at + self.fetch_cycles, "fetch", "")

    def _schedule(self, packet, at):
        name = self.names[packet.index]
        decision = self.answer(name, packet)
        if decision is None:
            return
        self._push(at + decision.delay, decision.kind, name, packet.tag, decision.port, packet.frame)

    def run(self, arrivals, end):
        self.names = {}
        packets = {}
        for arrival in sorted(arrivals):
            self._due(arrival.time)
            packet = self.model.ingress(arrival.frame, arrival.port, arrival.time)
            self.names[packet.index] = arrival.name
            packets[arrival.name] = packet
            in_use = order.HOLD_SLOTS - len(self.model.order.free_slots)
            self.peak_slots = max(self.peak_slots, in_use)
            if packet.path == "cpu":
                self.sent[arrival.name] = arrival.time
                if self.fetch_cycles is None:
                    self._schedule(packet, arrival.time)
                elif len(self.model.to_host) == 1:
                    self._push(max(arrival.time, self.fetch_free), "fetch", "")
        self._due(end)
        self.model.advance(end)
        return packets


def frame_number(data: bytes) -> int:
    """The number that frame() put into the TCP sequence field."""
    return struct.unpack(">I", data[38:42])[0]
