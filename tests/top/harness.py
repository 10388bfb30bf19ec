import os
import subprocess
import time
import zlib
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

from nphost import framing
from nphost.compiler import diff
from nphost.device import Host
from nphost.framing import CpuTag
from npmodel.engines import LookupInfo, dest_probe, flow_probe, walk
from npmodel import ecc
from npmodel.merge import ACT_REMARK, ActionInfo, action_fields, merge
from npmodel.order import (DESC_DIRECT, DESC_HELD, DESC_RETURNED, Arrival, CycleReorder, Message,
                           cells)
from npmodel.packet import parse
from npmodel.slice import GLOBAL_COUNTERS, PORT_COUNTERS, Slice
from npmodel.tables import DEST, FLOW

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
NS = 1000
US = 1000 * NS
BYTE_PS = 8000
CORE_PS = 20_000
MASK64 = (1 << 64) - 1
IDENTITY = 0x4E500102
RULES = 2048
COUNTER_MASK = (1 << 36) - 1
SWEEP_CYCLES = 2048
REMARK_UNCHANGED = 0x0041
PAIRED_BYTES = 0x000F
COUNTER_HIGH = 0x000C
# rules whose counters are read over the host port in every case besides those in use, so the
# address decode of both rule counter blocks is seen end to end
SAMPLED_RULES = (1, 2, 3, 5, 8, 13, 63, 64, 100, 255, 256, 511, 512, 1000, 1023, 1024, 1500,
                 2046, 2047)
ORDER_COUNTERS = ("cpu", "cpu_queue_drops", "hold_overflow_drops", "timeouts", "late_returns",
                  "returns_matched", "discards_matched", "returned_frame_drops", "bypass")
EGRESS_COUNTERS = ("tx_frames", "tx_bytes", "egress_full", "egress_link_down", "egress_tx_reset")


# simulators built with files laid over the RTL, whose core is not the one under comparison
OVERLAID = set()


def build(overlay=None) -> str:
    """Build the simulator (or find it in the cache) and return its path."""
    command = [os.path.join(ROOT, "tb", "top", "build.sh")]
    if overlay:
        command.append(overlay)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("testbench build failed:\n" + result.stderr[-4000:])
    binary = result.stdout.strip().splitlines()[-1]
    if overlay:
        OVERLAID.add(binary)
    return binary


def fcs(body: bytes) -> bytes:
    return zlib.crc32(body).to_bytes(4, "little")


class Simulator:
    """The Verilator image in its own process, stepped by line commands on a pipe."""

    def __init__(self, binary, out, step=1 * US, args=()):
        os.makedirs(out, exist_ok=True)
        self.out = out
        self.step = step
        # core port recording for the equivalence bench; a planted copy of the RTL is
        # not recorded
        if os.environ.get("TBTOP_RECORD") and binary not in OVERLAID:
            args = (*args, "+core_record=" + os.path.join(out, "core.rec"))
        self.process = subprocess.Popen([binary, "--out", out, *args], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.now = 0
        self.errors = 0
        self.pending = bytearray()
        self.wall = time.monotonic()
        # called after every step while a CPU host is attached
        self.hook = None

    def command(self, line: str) -> str:
        self.process.stdin.write(line + "\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline()
        if not answer:
            raise RuntimeError(f"simulator ended on '{line[:40]}'")
        if not answer.startswith(("ok", "status", "bye")):
            # an assertion or $fatal of the design prints before the simulator stops; stdin
            # is closed first so that a simulator still running ends and the read returns
            self.process.stdin.close()
            rest = self.process.stdout.read(4000)
            raise RuntimeError(f"simulator at {self.now} ps: {answer}{rest}")
        return answer.strip()

    def run(self, until: int):
        while True:
            target = until if self.hook is None else min(until, self.now + self.step)
            words = self.command(f"run {int(target)}").split()
            self.now = int(words[1])
            self.errors = int(words[2])
            if words[3] != "-":
                self.pending += bytes.fromhex(words[3])
            if self.hook is not None:
                self.hook()
            if self.now >= until:
                return

    def advance(self, duration: int):
        self.run(self.now + duration)

    def take(self) -> bytes:
        data, self.pending = bytes(self.pending), bytearray()
        return data

    def status(self):
        words = self.command("status").split()
        self.cells = (int(words[-2]), int(words[-1]))
        return [int(w) for w in words[2:6]], [int(w) for w in words[6:10]]

    def close(self):
        self.hook = None
        if self.process.poll() is None:
            # a failed command has closed stdin already, and the simulator is ending
            if not self.process.stdin.closed:
                try:
                    self.command("quit")
                except RuntimeError:
                    pass
                self.process.stdin.close()
            self.process.wait(timeout=60)
        self.wall = time.monotonic() - self.wall


class SimLink:
    """Byte link for nphost.device.Host: recv steps the simulation."""

    def __init__(self, sim: Simulator):
        self.sim = sim

    def send(self, data: bytes):
        self.sim.command("usb " + data.hex())

    def recv(self, timeout: float) -> bytes:
        if not self.sim.pending:
            self.sim.advance(self.sim.step)
        return self.sim.take()


@dataclass
class Sent:
    index: int
    port: int
    frame: bytes
    error_at: int = -1
    outcome: str = ""
    code: int = 0
    end: int = 0


def mac_code(sent: Sent) -> int:
    """Receive event code the MAC should give, first condition first."""
    frame = sent.frame
    if sent.outcome == "cut":
        return 4
    if sent.error_at >= 0:
        return 6
    if len(frame) > 1522:
        return 3
    if len(frame) < 64:
        return 2
    if len(frame) < 8 or fcs(frame[:-4]) != frame[-4:]:
        return 1
    return 0


def classify(tables, frame: bytes, port: int, walker: int):
    ctx = parse(frame, port)
    tree, tree_info = walk(tables, walker, ctx.slots)
    flow = flow_probe(tables, ctx, LookupInfo(table=FLOW))
    dest = dest_probe(tables, ctx, LookupInfo(table=DEST))
    decision = merge(tables, ctx, tree, flow, dest, ActionInfo())
    return ctx, decision, tree_info


def remark_action(tables, decision):
    """The DSCP of a packet whose deciding rule remarks it, else None."""
    if decision.error or decision.no_match or decision.path != "bypass":
        return None
    data, _ = ecc.decode(tables.action[decision.rule])
    fields = action_fields(data)
    return fields["dscp"] if fields["action"] == ACT_REMARK else None


def remark_wire(stored: bytes, flags: int, dscp: int) -> bytes:
    """The model's bytes on the wire for a frame remarked to dscp: stored is the frame as the
    frame store holds it, FCS included, and flags its parse flags as received."""
    from npmodel.remark import remark_frame
    return remark_frame(stored, dscp, flags)


def engine_bits(result) -> tuple:
    if result is None:
        return (0, 0, 0)
    return (int(result.valid), int(result.error), result.rule if result.valid else 0)


@dataclass
class Check:
    name: str
    failures: list = field(default_factory=list)
    counts: Counter = field(default_factory=Counter)

    def expect(self, condition, message):
        self.counts["checks"] += 1
        if not condition:
            self.failures.append(message)
        return condition


class Bench:
    """One simulation with the host library on its USB port and the model beside it."""

    PATHS = {0: "bypass", 1: "cpu", 2: "drop"}

    def __init__(self, binary, out, args=()):
        self.sim = Simulator(binary, out, args=args)
        self.host = Host(SimLink(self.sim), timeout=900.0)
        self.model = Slice(cycles_per_byte=None)
        self.snapshots = {0: self.model.tables.copy()}
        self.epochs = [(0, self.snapshots)]
        self.sent = []
        self.by_port = defaultdict(list)
        self.expected_link_loss = [0] * 4
        self.expected_wrong_mode = [0] * 4
        self.cells = None
        self.cpu = None
        self.counters_read_at = None
        # frame-store bits flipped by the test, by frame index: (frame byte, bit)
        self.damage = defaultdict(list)
        # every rule counter read through the testbench backdoor as the run ends
        self.backdoor = None
        # byte counts of the paired reads, by rule
        self.pairs = {}
        # the value each counter address held where the model's count starts (a preloaded
        # counter, or minus the count read before a statistics reset); a counter is compared
        # as (read - base) modulo 2^36
        self.counter_base = {}

    def attach_cpu(self, policy):
        """Software on the host port that takes every CPU frame as the simulation runs and
        answers it as policy(received) says."""
        from cpu_host import CpuHost
        self.cpu = CpuHost(self, policy)
        self.sim.hook = self._serve_cpu
        return self.cpu

    def _serve_cpu(self):
        self.cpu._collect()
        self.cpu._answer()

    # set-up

    def start(self):
        self.sim.run(150 * US)
        identity = self.host.read_register(0x0000)
        if identity != IDENTITY:
            raise AssertionError(f"id register reads 0x{identity:08X}")

    def drift(self, ppms, osc=0.0, usb=0.0, ramp=7000 * US):
        for port, (start, end) in enumerate(ppms):
            self.sim.command(f"ppm {port} {start} {end} {ramp}")
        self.sim.command(f"ppm osc {osc} {osc} 1")
        self.sim.command(f"ppm usb {usb} {usb} 1")

    # tables

    def commit(self, words, check=True):
        """One transaction through the host port, mirrored in the model."""
        words = list(words)
        status = self.host.write_words(words, check=check)
        number = status.transaction
        self.model.begin(number)
        for table, address, data in words:
            self.model.write(table, address, data)
        model_status, generation = self.model.commit(number, len(words))
        if model_status != status.status:
            raise AssertionError(f"commit status {status.status}, model {model_status}")
        if status.status == 0:
            self.snapshots[generation] = self.model.tables.copy()
        return status

    def load(self, image, previous=None):
        writes = diff(previous or {}, image)
        for start in range(0, len(writes), 256):
            self.commit(writes[start:start + 256])

    def core_reset(self, settle=120 * US):
        """A host reset of the core domain. The tables stay and the generation starts again
        at zero, so the packets after it form an epoch of their own."""
        self.host.write_register(0x0003, 1 << 5)
        self.sim.advance(2 * US)
        self.model.reset_core()
        self.snapshots = {0: self.model.tables.copy()}
        self.epochs.append((self.sim.now, self.snapshots))
        self.sim.advance(settle)

    def write_register(self, address, value):
        self.host.write_register(address, value)
        self.model.write_register(address, value)

    # traffic

    def send(self, port, frame, not_before=0, error_at=-1):
        sent = Sent(len(self.sent), port, bytes(frame), error_at)
        self.sent.append(sent)
        self.by_port[port].append(sent)
        return f"frame {port} {int(not_before)} {error_at} {sent.frame.hex()}"

    def queue(self, lines):
        path = os.path.join(self.sim.out, f"traffic{len(self.sent)}.txt")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        answer = self.sim.command(f"load {path}")
        if int(answer.split()[1]) != len(lines):
            raise AssertionError(f"simulator loaded {answer}, {len(lines)} frames sent")

    def drain(self, limit=20_000 * US, settle=20 * US):
        """Run until every port has sent its frames and egress has been quiet for a while."""
        if self.cpu is not None:
            self.cpu.drain(limit, max(settle, 50 * US))
            return
        deadline = self.sim.now + limit
        last, quiet_since = None, self.sim.now
        while self.sim.now < deadline:
            self.sim.advance(5 * US)
            queued, sent = self.sim.status()
            state = (tuple(queued), tuple(sent))
            if state != last:
                last, quiet_since = state, self.sim.now
            if not any(queued) and self.sim.now - quiet_since >= settle:
                self.cells = self.sim.cells
                return
        raise AssertionError(f"traffic did not drain within {limit / US:.0f} us: {last}")

    # counters

    def read_counters(self, addresses):
        """Counter reads pipelined through the host port, low word then the high latch. A rule
        packet counter is read with its pair (packet counter, high, paired byte count, high),
        and the byte count goes into self.pairs."""
        values = {}
        self.counters_read_at = self.sim.now
        addresses = list(addresses)
        for start in range(0, len(addresses), 40):
            tags = []
            for address in addresses[start:start + 40]:
                reads = [address, COUNTER_HIGH]
                if 0x1000 <= address < 0x1000 + RULES:
                    reads += [PAIRED_BYTES, COUNTER_HIGH]
                numbers = []
                for read in reads:
                    numbers.append(self.host._next_tag())
                    self.host.send(framing.RegisterRead(read, numbers[-1]))
                tags.append((address, numbers))
            for address, numbers in tags:
                data = [self.host._wait(lambda: self.host.replies.pop(n, None), "counter").data
                        for n in numbers]
                values[address] = (data[1] & 0xF) << 32 | data[0]
                if len(data) == 4:
                    self.pairs[address - 0x1000] = (data[3] & 0xF) << 32 | data[2]
        return values

    def read_pair(self, rule):
        """The paired read sequence of one rule: (packets, bytes) from one cycle."""
        numbers = []
        for read in (0x1000 + rule, COUNTER_HIGH, PAIRED_BYTES, COUNTER_HIGH):
            numbers.append(self.host._next_tag())
            self.host.send(framing.RegisterRead(read, numbers[-1]))
        data = [self.host._wait(lambda: self.host.replies.pop(n, None), "counter").data
                for n in numbers]
        return (data[1] & 0xF) << 32 | data[0], (data[3] & 0xF) << 32 | data[2]

    def read_backdoor(self):
        """Every rule packet and byte counter straight from the counter memories."""
        path = os.path.join(self.sim.out, "counters.txt")
        self.sim.command(f"counters {path}")
        self.sim.advance(1 * US)
        values = {}
        for line in open(path):
            rule, packets, octets = (int(w) for w in line.split())
            values[rule] = (packets, octets)
        if len(values) != RULES:
            raise AssertionError(f"backdoor gave {len(values)} rule counters")
        return values

    def flip(self, frame_index, byte, bit):
        """Inverts one bit of the first cell of a frame while it sits in the frame store. The
        frame must have been dispatched and still be held there; its head cell comes from the
        dispatch probe, matched by its place among the frames of its port, which must all have
        been good."""
        sent = self.sent[frame_index]
        position = [s.index for s in self.by_port[sent.port]].index(frame_index)
        packets = [line.split() for line in open(os.path.join(self.sim.out, "dispatch.txt"))]
        mine = [words for words in packets if int(words[1]) == sent.port]
        if position >= len(mine) or byte >= 64:
            raise AssertionError(f"frame {frame_index} not dispatched or byte {byte} past its "
                                 f"first cell")
        row = 4 * int(mine[position][5]) + byte // 16
        # one backdoor request is served per core clock
        self.sim.command(f"flip {row} {8 * (byte % 16) + bit}")
        self.sim.advance(100 * NS)
        self.damage[frame_index].append((byte, bit))

    def preload(self, kind, rule, value):
        """Loads a rule's packet or byte counter through the backdoor."""
        self.sim.command(f"preload {kind} {rule} {value}")
        self.sim.advance(1 * US)

    # results

    def finish(self):
        if self.sim.process.poll() is None:
            self.backdoor = self.read_backdoor()
        self.sim.close()
        return self.collect()

    def collect(self):
        out = self.sim.out
        for line in open(os.path.join(out, "rx.txt")):
            port, index, start, end, outcome = line.split()
            self.sent[int(index)].outcome = outcome
            self.sent[int(index)].end = int(end)
        dispatch = []
        for line in open(os.path.join(out, "dispatch.txt")):
            w = line.split()
            dispatch.append(dict(time=int(w[0]), port=int(w[1]), length=int(w[2]),
                                 domain=int(w[3]), seq=int(w[4]), head=int(w[5]), path=int(w[6]),
                                 out_port=int(w[7]), rule=int(w[8]), error=int(w[9]),
                                 no_match=int(w[10]), generation=int(w[11]),
                                 engines=int(w[12], 16), flags=int(w[13])))
        tx = defaultdict(list)
        for line in open(os.path.join(out, "tx.txt")):
            # a frame cut by a transmit reset right after its SFD has no data field
            fields = line.split()
            if len(fields) == 3:
                fields.append("")
            port, start, state, data = fields
            tx[int(port)].append((int(start), state, bytes.fromhex(data)))
        errors = open(os.path.join(out, "errors.txt")).read().splitlines()
        events = [tuple(int(w) for w in line.split())
                  for line in open(os.path.join(out, "events.txt"))]
        # epochs start where the core domain reset was released
        releases = [event[0] for event in events if event[1] == 5][1:]
        for number, release in enumerate(releases[:len(self.epochs) - 1]):
            self.epochs[number + 1] = (release, self.epochs[number + 1][1])
        return dispatch, tx, errors, events


HEX_VALUES = {"rx": 2, "rxend": 1}


def read_cycles(path):
    """The core cycle probe: (cycle, name, values); the first beat of rx lines and the frame
    hash of rxend lines are hexadecimal."""
    lines = []
    for line in open(path):
        words = line.split()
        hexadecimal = HEX_VALUES.get(words[1])
        lines.append((int(words[0]), words[1],
                      [int(w, 16 if n == hexadecimal else 10) for n, w in enumerate(words[2:])]))
    return lines


def frame_hash(frame: bytes) -> int:
    """The testbench's hash of a frame taken by the core: each 16-byte beat, little-endian,
    folded into 64 bits and xored into the hash rotated left by one."""
    value = 0
    for start in range(0, len(frame), 16):
        beat = int.from_bytes(frame[start:start + 16], "little")
        value = ((value << 1 | value >> 63) & MASK64) ^ (beat & MASK64) ^ beat >> 64
    return value


PATH_NAMES = {0: "bypass", 1: "cpu", 2: "drop"}
RX_CODES = {0: "rx_frames", 1: "fcs_errors", 2: "runts", 3: "oversize", 4: "cut", 5: "rx_overflows",
            6: "rx_er", 7: "wrong_mode"}
DONE_KINDS = {DESC_DIRECT: "direct", DESC_HELD: "held", DESC_RETURNED: "returned"}


class CycleReplay:
    """The model's reorder (npmodel.order.CycleReorder) fed with the arrivals and host messages at
    the cycles the reorder's ports saw them, the cells that egress gave back and the to-host rows
    of every CPU frame message the USB side took. Its operation schedule, decisions, egress
    queues and faults are compared with the image's, entry by entry and cycle by cycle."""

    def __init__(self, checker, cycles):
        self.checker = checker
        self.check = checker.check
        self.cycles = cycles
        self.results = [None] * len(checker.packets)
        self.frames = [[] for _ in range(4)]
        self.trace = []
        self.counts = Counter()
        self.port_counts = [Counter() for _ in range(4)]
        self.timeout = checker.bench.model.timeout

    def counter(self, name):
        return self.counts[name]

    def port_counter(self, port, name):
        return self.port_counts[port][name]

    def run(self):
        check, bench = self.check, self.checker.bench
        by_name = defaultdict(list)
        for cycle, name, values in self.cycles:
            by_name[name].append((cycle, *values))
        resets = [cycle for cycle, *_ in by_name["reset"]]
        if not check.expect(bool(resets), "cycle probe: no core reset release"):
            return

        def epoch_of(cycle):
            return max(0, sum(1 for r in resets if r <= cycle) - 1)

        # arrivals in issue order, paired with the dispatched packets
        arrivals = defaultdict(list)
        # the cycle at which the reorder's time count was zero, in each epoch
        offsets = {}
        packets = self.checker.packets
        position = 0
        for cycle, domain, seq, path, port, length, head, now in by_name["arr"]:
            while position < len(packets):
                packet = packets[position][0]
                if (packet["domain"], packet["seq"], packet["path"], packet["length"]) == \
                        (domain, seq, path, length):
                    break
                # only a core reset can take a dispatched packet before the reorder issues it
                check.expect(self.checker.epoch_of[position] < epoch_of(cycle),
                             f"packet {position}: dispatched but never issued to the reorder")
                position += 1
            if not check.expect(position < len(packets),
                                f"cycle {cycle}: arrival {domain}/{seq} matches no packet"):
                break
            packet, sent, ctx, decision = packets[position]
            arrivals[epoch_of(cycle)].append(Arrival(
                cycle, domain, seq, PATH_NAMES[path], port, sent.port, length, head,
                packet["generation"], position))
            offsets.setdefault(epoch_of(cycle), cycle - now)
            position += 1

        # host messages in the order the host sent them
        answers = list(bench.cpu.sent) if bench.cpu else []
        messages = defaultdict(list)
        taken = 0
        for cycle, discard, tag, port, length, has_head, head in by_name["msg"]:
            while taken < len(answers) and not (
                    answers[taken].tag.pack() == tag and (answers[taken].kind == "discard") == discard):
                taken += 1
            if not check.expect(taken < len(answers),
                                f"cycle {cycle}: host message {tag:x} the host never sent"):
                break
            fields = CpuTag.unpack(tag)
            messages[epoch_of(cycle)].append(Message(
                cycle, bool(discard), fields.slot, fields.epoch, fields.domain, fields.sequence,
                fields.generation, fields.port, port, length, bool(has_head), head,
                answers[taken]))
            taken += 1

        charges = defaultdict(list)
        dones = defaultdict(list)
        for cycle, port, kind, cells_, flush, link, head in by_name["done"]:
            charges[epoch_of(cycle)].append((cycle, DONE_KINDS[kind], cells_, port))
            dones[epoch_of(cycle)].append((cycle, port, kind, cells_, flush, link, head))
        # the to-host rows of a CPU frame message come back in the cycle after the USB side
        # takes its last byte (checked against the host port in boundary())
        for cycle, rows in self.rows_sent():
            charges[epoch_of(cycle)].append((cycle, "rows", rows, 0))
        states = [(cycle, port, up, reset) for cycle, port, up, reset in by_name["txs"]]
        last = self.cycles[-1][0] if self.cycles else 0

        # an epoch ends in the cycle before the core reset is asserted
        asserted = [cycle for cycle, *_ in by_name["resetin"]]
        model = bench.model
        for epoch, start in enumerate(resets):
            later = [cycle for cycle in asserted if cycle > start]
            end = later[0] - 1 if later else last + 8
            reorder = CycleReorder(model.timeout, model.domain_hold_limit, model.total_hold_limit,
                                   model.egress_cap, offsets.get(epoch, start))
            reorder.run(arrivals[epoch], messages[epoch], charges[epoch],
                        [s for s in states if s[0] <= end], end)
            window = [(c, n, v) for c, n, v in self.cycles if start <= c <= end]
            final = epoch == len(resets) - 1
            self._compare(epoch, reorder, arrivals[epoch], window, dones[epoch], final)
            if final:
                self.counts.update(reorder.counts)
                for port in range(4):
                    self.port_counts[port].update(reorder.port_counts[port])

    def boundary(self):
        """The reorder's inputs from the host port against the bytes at the core's USB port. The
        rows of a CPU frame message come back in the cycle after its last byte is taken, and a
        return or discard reaches the reorder no earlier than two cycles after its tag (and, for
        a return, its port byte) is accepted."""
        by_name = defaultdict(list)
        for cycle, name, values in self.cycles:
            by_name[name].append((cycle, *values))
        self._stream("to-host rows given back", self.rows_sent(),
                     [tuple(s) for s in by_name["sent"]])

        answers = []
        for kind, length, _, last in self._messages("usbi"):
            if kind == 0x20 and 10 <= length <= 1531:
                answers.append((0, last[8]))
            elif kind == 0x21 and length == 8:
                answers.append((1, last[7]))
        offers = [(values[0], cycle) for cycle, *values in by_name["msg"]]
        self.check.expect(len(answers) == len(offers),
                          f"{len(answers)} returns and discards at the USB port, {len(offers)} "
                          f"at the reorder")
        early = [(tag, offer) for (kind, tag), (discard, offer) in zip(answers, offers)
                 if kind != discard or offer < tag + 2]
        self.check.expect(not early, f"host messages at the reorder before the USB port gave "
                                     f"them: {early[:3]}")

    def rows_sent(self):
        """(cycle, rows) for every CPU frame message that the USB side took whole."""
        return [(last + 1, 1 + -(-(length - 10) // 16))
                for kind, length, last, _ in self._messages("usbo") if kind == 0xA0]

    def _messages(self, name):
        """Complete messages in one direction of the USB port as (type, length, cycle of the last
        byte, cycles of the payload bytes). A reset of the host port drops the partial one."""
        messages, current = [], []
        for cycle, kind, values in self.cycles:
            if kind == "usbr":
                current = []
            elif kind == name:
                current.append((cycle, values[0]))
                if len(current) >= 3:
                    length = current[1][1] | current[2][1] << 8
                    if len(current) == 3 + length:
                        messages.append((current[0][1], length, cycle,
                                         [c for c, _ in current[3:]]))
                        current = []
        return messages

    def _stream(self, label, mine, image):
        first = next((n for n, (a, b) in enumerate(zip(mine, image)) if a != b),
                     None if len(mine) == len(image) else min(len(mine), len(image)))
        self.check.counts["cycle_entries"] += len(image)
        if first is not None:
            self.check.expect(False, f"{label}: {len(image)} in the image, {len(mine)} in the model, "
                                     f"first difference at {first}: image "
                                     f"{image[first] if first < len(image) else '-'}, model "
                                     f"{mine[first] if first < len(mine) else '-'}")
        else:
            self.check.expect(True, label)

    def _compare(self, epoch, reorder, arrivals, window, dones, final):
        checker = self.checker
        image = defaultdict(list)
        for cycle, name, values in window:
            image[name].append((cycle, *values))
        self._stream(f"epoch {epoch} reorder issue", [tuple(i) for i in reorder.issues],
                     [tuple(i) for i in image["iss"]])
        self._stream(f"epoch {epoch} outcomes",
                     [(o.cycle, {"bypass": 0, "cpu": 1, "drop": 2}[o.path], o.reason, o.slot)
                      for o in reorder.outcomes],
                     [(c, path, reason, slot) for c, path, reason, slot, _, _ in image["out"]])
        self._stream(f"epoch {epoch} egress queue writes",
                     [(e.cycle, e.port, e.kind, e.head, e.length) for e in reorder.enqueues],
                     [tuple(e) for e in image["enq"]])
        self._stream(f"epoch {epoch} sequence faults and late returns",
                     [(f.cycle, int(f.late), f.domain, f.seq, f.slot) for f in reorder.faults],
                     [tuple(f) for f in image["fault"]])

        # decisions per packet, and the packet trace records of the last epoch
        for arrival, outcome in zip(arrivals, reorder.outcomes):
            self.results[arrival.packet] = outcome
            packet, sent, ctx, decision = checker.packets[arrival.packet]
            tree, flow, dest = decision.engines
            engines = (tree, flow, dest)
            self.trace.append(dict(
                kind=0, port=sent.port, path={"bypass": 0, "cpu": 1, "drop": 2}[outcome.path],
                rule=decision.rule, generation=packet["generation"], domain=ctx.domain,
                seq=packet["seq"], length=len(sent.frame), slot=outcome.slot, flags=ctx.flags,
                engine_valid=sum(int(r is not None and r.valid) << i for i, r in enumerate(engines)),
                engine_error=sum(int(r is not None and r.error) << i for i, r in enumerate(engines)),
                drop_reason=outcome.reason, tree_rule=tree.rule if tree else 0,
                flow_rule=flow.rule if flow else 0, dest_rule=dest.rule if dest else 0))
        for fault in reorder.faults:
            record = dict(kind=2 if fault.late else 1, port=fault.port, path=1,
                          generation=fault.generation, domain=fault.domain, seq=fault.seq,
                          length=fault.length, slot=fault.slot)
            if fault.reason:
                record["drop_reason"] = fault.reason
            self.trace.append(record)

        # egress takes each port's queue in order; a frame ends sent, flushed or dropped for link
        queues = [deque() for _ in range(4)]
        for entry in reorder.enqueues:
            queues[entry.port].append(entry)
        for cycle, port, kind, cells_, flush, link, head in dones:
            if not self.check.expect(bool(queues[port]), f"cycle {cycle}: egress port {port} ended "
                                                         f"a frame the model never queued"):
                continue
            entry = queues[port].popleft()
            self.check.expect((entry.kind, entry.head, cells(entry.length)) == (kind, head, cells_),
                              f"cycle {cycle}: egress port {port} ended {DONE_KINDS[kind]} frame "
                              f"at {head} of {cells_} cells, model {DONE_KINDS[entry.kind]} at "
                              f"{entry.head} of {cells(entry.length)}")
            source = entry.source
            frame = source.answer.frame if isinstance(source, Message) else \
                checker.wire_frame(source.packet)
            if not link and not flush:
                self.frames[port].append(frame)
            if not final:
                continue
            if link:
                self.port_counts[port]["egress_link_down"] += 1
            elif flush:
                self.port_counts[port]["egress_tx_reset"] += 1
            else:
                self.port_counts[port]["tx_frames"] += 1
                self.port_counts[port]["tx_bytes"] += len(frame)
        # a core reset empties the egress queues without ending their frames
        for port in range(4):
            self.check.expect(not final or not queues[port],
                              f"epoch {epoch}: {len(queues[port])} frames queued on port {port} "
                              f"that egress never ended")


class Checker:
    """Compares one run with the model: paths, order, frames and counters."""

    def __init__(self, bench: Bench, dispatch, tx, errors, events, cycles=None):
        self.bench = bench
        self.dispatch = dispatch
        self.tx = tx
        self.errors = errors
        self.events = events
        if cycles is None:
            cycles = read_cycles(os.path.join(bench.sim.out, "cycles.txt"))
        self.cycles = cycles
        self.check = Check("top")
        self.expected = []
        self.generation_changes = []
        self.lossy = {}
        self.tx_lossy = {}
        self.tx_cut = defaultdict(int)
        self.lost = defaultdict(list)
        self.epoch_of = []
        self.packets = []
        self.replay = None
        self.handed = [0] * 4

    def fail_summary(self, limit=12):
        # counter mismatches first, since a lost frame shifts every later packet
        ordered = sorted(self.check.failures, key=lambda f: not f.startswith(("port", "counter")))
        lines = ordered[:limit]
        more = len(self.check.failures) - len(lines)
        return "\n".join(lines + ([f"... {more} more"] if more > 0 else []))

    def run(self, counters=None, ecc_tolerance=None):
        check = self.check
        bench = self.bench
        # a frame cut by a reset of the transmit domain ends with TX_ER and a bad FCS
        damaged = len(bench.damage)
        for error in self.errors:
            words = error.split()
            allowed = words[1:3] == ["tx", "port"] and int(words[3]) in self.tx_lossy
            # a frame damaged in the frame store leaves with a wrong FCS, which _wire checks
            if words[1:3] == ["tx", "port"] and words[4:6] == ["bad", "FCS,"] and damaged > 0:
                allowed, damaged = True, damaged - 1
            check.expect(allowed, f"testbench: {error}")

        # frames the MAC must commit, per port in order
        good = defaultdict(list)
        for sent in bench.sent:
            if not sent.outcome:
                continue
            sent.code = mac_code(sent)
            if sent.code == 0:
                good[sent.port].append(sent)
        check.expect(all(sent.outcome for sent in bench.sent),
                     f"{sum(not s.outcome for s in bench.sent)} frames never left their PHY")

        # on a port whose receive domain or the core was reset, the frames that the core took
        # from the bridge, each known by its hash
        entered = self._entered(good)

        # every dispatched packet against the model, with the tables of its generation
        taken = defaultdict(int)
        sequence = defaultdict(int)
        last_generation = 0
        epoch, first = 0, 0
        for index, packet in enumerate(self.dispatch):
            port = packet["port"]
            # a core reset restarts the walker alternation, the sequence numbers and the
            # generation
            while epoch + 1 < len(bench.epochs) and packet["time"] >= bench.epochs[epoch + 1][0]:
                epoch, first = epoch + 1, index
                sequence.clear()
                last_generation = 0
            snapshots = bench.epochs[epoch][1]
            frames = entered[port] if port in self.lossy else good[port]
            if not check.expect(taken[port] < len(frames),
                                f"packet {index}: port {port} dispatched more than it received"):
                continue
            sent = frames[taken[port]]
            taken[port] += 1
            # a frame taken by the core is lost only if ingress abandons it or a core reset
            # catches it before dispatch
            while port in self.lossy and not self._same(sent, packet):
                self.lost[port].append(sent)
                if taken[port] == len(frames):
                    break
                sent = frames[taken[port]]
                taken[port] += 1
            if not check.expect(self._same(sent, packet) or port not in self.lossy,
                                f"packet {index}: port {port} frame of {packet['length']} "
                                f"bytes matches no frame sent"):
                continue
            generation = packet["generation"]
            check.expect(generation >= last_generation,
                         f"packet {index}: generation {generation} after {last_generation}")
            if generation != last_generation:
                self.generation_changes.append((index, generation))
            last_generation = generation
            tables = snapshots.get(generation)
            if not check.expect(tables is not None, f"packet {index}: unknown generation {generation}"):
                continue
            ctx, decision, _ = classify(tables, sent.frame, port, (index - first) & 1)
            seq = sequence[ctx.domain]
            sequence[ctx.domain] = (seq + 1) & 0xFFFF
            path = Bench.PATHS.get(packet["path"], "?")
            got = dict(length=packet["length"], domain=packet["domain"], seq=packet["seq"],
                       flags=packet["flags"], path=path, rule=packet["rule"],
                       error=packet["error"], no_match=packet["no_match"],
                       port=packet["out_port"] if path == "bypass" else 0,
                       tree=self._engine(packet["engines"], 0),
                       flow=self._engine(packet["engines"], 1),
                       dest=self._engine(packet["engines"], 2))
            want = dict(length=len(sent.frame), domain=ctx.domain, seq=seq, flags=ctx.flags,
                        path=decision.path, rule=decision.rule, error=int(decision.error),
                        no_match=int(decision.no_match),
                        port=decision.port if decision.path == "bypass" else 0,
                        tree=engine_bits(decision.engines[0]),
                        flow=engine_bits(decision.engines[1]),
                        dest=engine_bits(decision.engines[2]))
            differ = {k: (got[k], want[k]) for k in want if got[k] != want[k]}
            check.expect(not differ, f"packet {index} (port {port}, frame {sent.index}, "
                                     f"generation {generation}): got/model {differ}")
            self.expected.append((sent, decision, generation))
            self.epoch_of.append(epoch)
            self.packets.append((packet, sent, ctx, decision))
        for port in range(4):
            if port in self.lossy:
                self.lost[port] += entered[port][taken[port]:]
                kept = {id(sent) for sent in entered[port]}
                self.lost[port] += [sent for sent in good[port] if id(sent) not in kept]
                continue
            check.expect(taken[port] == len(good[port]),
                         f"port {port}: {len(good[port])} good frames, {taken[port]} dispatched")
        check.counts["packets"] = len(self.dispatch)
        self._handover(good)

        # the reorder replayed cycle by cycle gives every path after the reorder, the CPU
        # frames, the egress order of every port and the order and egress counters
        self.replay = CycleReplay(self, self.cycles)
        self.replay.run()
        self.replay.boundary()
        self.replayed = self.replay.results
        self._cpu_frames()
        self._wire()
        self._free_cells()
        if counters is not None:
            self.counters(counters, ecc_tolerance or {})
        return check

    def _rx_counts(self):
        """Receive counters as the core counts the MAC's events at its ports, each good frame
        with the length of the last frame that the core finished taking from that port."""
        counts = [Counter() for _ in range(4)]
        resets = [cycle for cycle, name, _ in self.cycles if name == "reset"]
        start = resets[-1] if resets else 0
        length = [0] * 4
        # the length taken at the latest end of frame, and the one before it
        taken = [((-1, 0), (-1, 0)) for _ in range(4)]
        for cycle, name, values in self.cycles:
            port = values[0] if values else 0
            if name == "rx":
                length[port] = values[1]
            elif name == "rxend":
                taken[port] = ((cycle, length[port]), taken[port][0])
            elif name == "rxe" and cycle >= start + SWEEP_CYCLES:
                # the counters are swept for 2,048 cycles after a core reset, and the events
                # of that time are lost
                code = values[1]
                counts[port][RX_CODES[code]] += 1
                if code == 0:
                    latest, before = taken[port]
                    counts[port]["rx_bytes"] += latest[1] if latest[0] < cycle else before[1]
        return counts

    def _entered(self, good):
        """Per port, the MAC's good frames that the core took whole, by the hash of each frame
        at the core port, in order."""
        entered = defaultdict(list)
        position = defaultdict(int)
        for cycle, name, values in self.cycles:
            if name != "rxend":
                continue
            port, value = values
            frames = good[port]
            while position[port] < len(frames) and frame_hash(frames[position[port]].frame) != value:
                position[port] += 1
            if not self.check.expect(position[port] < len(frames),
                                     f"cycle {cycle}: port {port} took a frame that the MAC never "
                                     f"committed"):
                continue
            entered[port].append(frames[position[port]])
            position[port] += 1
        return entered

    def _handover(self, good):
        """The frames that the core took from each receive bridge, seen at the core ports, are
        the MAC's good frames in order less those lost in the bridge, and every one of them was
        dispatched unless ingress abandoned it or a core reset caught it before dispatch."""
        check = self.check
        resets = [cycle for cycle, name, _ in self.cycles if name == "reset"]
        handed = defaultdict(list)
        for cycle, name, values in self.cycles:
            if name == "rx":
                handed[values[0]].append((cycle, values[1], values[2]))
        aborts = sum(1 for event in self.events if event[1] == 3)
        last = max(0, len(resets) - 1)
        dispatched = Counter((packet["port"], epoch)
                             for (packet, _, _, _), epoch in zip(self.packets, self.epoch_of))
        missing = 0
        for port in range(4):
            position = 0
            for cycle, length, beat in handed[port]:
                while position < len(good[port]) and (
                        len(good[port][position].frame), int.from_bytes(
                            good[port][position].frame[:16], "little")) != (length, beat):
                    position += 1
                if not check.expect(position < len(good[port]),
                                    f"cycle {cycle}: port {port} handed over a frame of "
                                    f"{length} bytes that the MAC never committed"):
                    break
                position += 1
            self.handed[port] = len(handed[port])
            check.expect(port in self.lossy or len(handed[port]) == len(good[port]),
                         f"port {port}: {len(good[port])} good frames, "
                         f"{len(handed[port])} taken by the core")
            # a core reset discards every frame inside the core, so only the last epoch must
            # dispatch what it took
            taken = Counter(max(0, sum(1 for r in resets if r <= cycle) - 1)
                            for cycle, _, _ in handed[port])
            for epoch in range(last + 1):
                short = taken[epoch] - dispatched[port, epoch]
                check.expect(short >= 0, f"port {port}: {dispatched[port, epoch]} packets "
                                         f"dispatched in epoch {epoch}, {taken[epoch]} taken")
                if epoch == last:
                    missing += short
        check.expect(missing <= aborts, f"{missing} frames taken by the core and never "
                                        f"dispatched, {aborts} abandoned by ingress")

    def _free_cells(self):
        # every frame-store cell is back on the free list or held by ingress as a spare
        if self.bench.cells is not None:
            free, in_flight = self.bench.cells
            self.check.expect(free + in_flight == 512 and in_flight <= 2,
                              f"frame store after the run: {free} cells free, "
                              f"{in_flight} in flight")

    def _cpu_frames(self):
        """Every CPU packet of the replay reached the host once, bit for bit, with its tag."""
        check = self.check
        cpu = self.bench.cpu
        received = defaultdict(list)
        for message in (cpu.received if cpu else []):
            tag = message.tag
            received[tag.domain, tag.sequence, tag.slot, tag.epoch].append(message)
        expected = 0
        for (packet, sent, ctx, decision), result in zip(self.packets, self.replay.results):
            if result is None or result.path != "cpu":
                continue
            expected += 1
            copies = received.pop((packet["domain"], packet["seq"], result.slot, result.epoch), [])
            if not check.expect(len(copies) == 1, f"frame {sent.index}: CPU packet in slot "
                                                  f"{result.slot} reached the host "
                                                  f"{len(copies)} times"):
                continue
            tag = copies[0].tag
            check.expect(copies[0].frame == sent.frame,
                         f"frame {sent.index}: differs at the host ({len(copies[0].frame)} "
                         f"against {len(sent.frame)} bytes)")
            want = dict(generation=packet["generation"], port=sent.port,
                        error=int(decision.error), no_match=int(decision.no_match),
                        rule=decision.rule)
            got = dict(generation=tag.generation, port=tag.port, error=tag.error,
                       no_match=tag.no_match, rule=copies[0].rule)
            differ = {k: (got[k], want[k]) for k in want if got[k] != want[k]}
            check.expect(not differ, f"frame {sent.index}: CPU tag got/model {differ}")
        check.expect(not received, f"{sum(map(len, received.values()))} CPU frames at the host "
                                   f"that the model did not send")
        check.counts["cpu_frames"] = expected

    def _wire(self):
        """Per port the frames on the wire are the frames that the replay's egress sent, bit for
        bit and in its order."""
        check = self.check
        for port in range(4):
            want = self.replay.frames[port]
            got = self.tx[port]
            if port in self.tx_lossy:
                self._tx_subsequence(port, got, want)
                continue
            # only a frame damaged in the frame store may leave with a wrong FCS
            bad = [state for _, state, _ in got if state not in ("ok", "fcs")]
            check.expect(not bad, f"tx port {port}: {len(bad)} frames not ok")
            wrong = sum(state != "ok" for _, state, _ in got)
            expected = sum(frame[-4:] != fcs(frame[:-4]) for frame in want)
            check.expect(wrong == expected, f"tx port {port}: {wrong} frames with a wrong FCS, "
                                            f"{expected} damaged")
            frames = [frame for _, _, frame in got]
            first = next((n for n, (a, b) in enumerate(zip(frames, want)) if a != b),
                         None if len(frames) == len(want) else min(len(frames), len(want)))
            check.expect(first is None, f"tx port {port}: {len(frames)} frames, model "
                                        f"{len(want)}, first difference at frame {first}")
            check.counts["tx_frames"] += len(frames)

    def _tx_subsequence(self, port, got, want):
        # A reset of the transmit domain flushes the bridge and cuts the frame on the wire, which
        # the core does not see. The frames that do leave are whole, unchanged and in the
        # replay's order, at most the given number are cut, and the frames lost in the bridge
        # fit in its 512 rows of 8 bytes.
        check = self.check
        position, lost_rows = 0, 0
        for number, (start, state, frame) in enumerate(got):
            if state != "ok":
                self.tx_cut[port] += 1
                continue
            while position < len(want) and want[position] != frame:
                lost_rows += -(-len(want[position]) // 8)
                position += 1
            if not check.expect(position < len(want),
                                f"tx port {port} frame {number}: not in the replay's order"):
                return
            position += 1
            check.counts["tx_frames"] += 1
        lost_rows += sum(-(-len(frame) // 8) for frame in want[position:])
        check.expect(self.tx_cut[port] <= self.tx_lossy[port],
                     f"tx port {port}: {self.tx_cut[port]} frames cut on the wire")
        check.expect(lost_rows <= 512 * max(1, self.tx_lossy[port]),
                     f"tx port {port}: {lost_rows} rows of frames sent by egress never left")

    def tables_of(self, index):
        packet = self.packets[index][0]
        return self.bench.epochs[self.epoch_of[index]][1][packet["generation"]]

    def wire_frame(self, index):
        """The bytes that packet index must leave with: the frame as received, with the bits
        that the test flipped in the frame store, rewritten by the model when its rule
        remarks it."""
        packet, sent, ctx, decision = self.packets[index]
        frame = bytearray(sent.frame)
        for byte, bit in self.bench.damage.get(sent.index, ()):
            frame[byte] ^= 1 << bit
        dscp = remark_action(self.tables_of(index), decision)
        if dscp is None:
            return bytes(frame)
        return remark_wire(bytes(frame), ctx.flags, dscp)

    @staticmethod
    def _same(sent, packet):
        ctx = parse(sent.frame, sent.port)
        return (len(sent.frame) == packet["length"] and ctx.domain == packet["domain"]
                and ctx.flags == packet["flags"])

    @staticmethod
    def _engine(engines, which):
        bits = engines >> (14 * which) & 0x3FFF
        valid, error, rule = bits >> 13 & 1, bits >> 12 & 1, bits & 0xFFF
        return (valid, error, rule if valid else 0)

    def expected_counters(self):
        bench = self.bench
        globals_ = Counter()
        ports = [Counter() for _ in range(4)]
        rules = Counter()
        rule_bytes = Counter()
        reset_at = bench.epochs[-1][0]
        for sent in bench.sent:
            if not sent.outcome or sent.end < reset_at:
                continue
            name = {0: "rx_frames", 1: "fcs_errors", 2: "runts", 3: "oversize", 4: "cut",
                    6: "rx_er"}[sent.code]
            ports[sent.port][name] += 1
            if sent.code == 0:
                ports[sent.port]["rx_bytes"] += len(sent.frame)
        last = len(bench.epochs) - 1
        for index, ((sent, decision, generation), epoch) in enumerate(zip(self.expected,
                                                                          self.epoch_of)):
            if epoch != last:
                continue
            globals_["packets_read"] += 1
            if decision.error:
                globals_["engine_errors"] += 1
            else:
                rules[decision.rule] += 1
                rule_bytes[decision.rule] += len(sent.frame)
                if decision.no_match:
                    globals_["no_match"] += 1
                well_formed = self.packets[index][2].flags & 0b110
                if remark_action(self.tables_of(index), decision) is not None and not well_formed:
                    globals_["remark_unchanged"] += 1
            if decision.path == "bypass":
                globals_["bypass"] += 1
                ports[decision.port]["tx_frames"] += 1
                ports[decision.port]["tx_bytes"] += len(sent.frame)
            elif decision.path == "drop":
                globals_["rule_drops"] += 1
            else:
                globals_["cpu"] += 1
        model = bench.model
        for name in ("commits_applied", "commits_refused", "transactions_aborted",
                     "host_messages_discarded"):
            globals_[name] = model.counter(name)
        for port in range(4):
            ports[port]["link_loss"] = bench.expected_link_loss[port]
            ports[port]["wrong_mode"] = bench.expected_wrong_mode[port]
        if self.replay is not None:
            # paths after the reorder, CPU answers and egress come from the replay
            for name in ORDER_COUNTERS:
                globals_[name] = self.replay.counter(name)
            for port in range(4):
                for name in EGRESS_COUNTERS:
                    ports[port][name] = self.replay.port_counter(port, name)
        self.rule_bytes = rule_bytes
        return globals_, ports, rules

    def counters(self, values, ecc_tolerance):
        check = self.check
        globals_, ports, rules = self.expected_counters()
        rule_bytes = self.rule_bytes
        base = self.bench.counter_base

        def rebased(address, value):
            if value is None or address not in base:
                return value
            return (value - base[address]) & COUNTER_MASK

        values = {address: rebased(address, value) for address, value in values.items()}
        pairs = {rule: rebased(0x2000 + rule, value) for rule, value in self.bench.pairs.items()}
        names = dict(GLOBAL_COUNTERS)
        if REMARK_UNCHANGED not in names.values():
            names["remark_unchanged"] = REMARK_UNCHANGED
        else:
            own = next(n for n, a in names.items() if a == REMARK_UNCHANGED)
            globals_[own] = globals_.pop("remark_unchanged", 0)
        for name, address in names.items():
            want = globals_.get(name, 0)
            got = values.get(address)
            if name in ecc_tolerance:
                low, high = ecc_tolerance[name]
                check.expect(got is not None and low <= got <= high,
                             f"counter {name} (0x{address:04X}) reads {got}, "
                             f"expected {low} to {high}")
            else:
                check.expect(got == want, f"counter {name} (0x{address:04X}) reads {got}, "
                                          f"model {want}")
        received = self._rx_counts()
        for port in range(4):
            for number, name in enumerate(PORT_COUNTERS):
                address = 0x0100 + 32 * port + number
                want = ports[port].get(name, 0)
                got = values.get(address)
                if port in self.lossy and (name in RX_CODES.values() or name == "rx_bytes"):
                    # a reset of the receive domain or the core decides which frames the MAC
                    # reports, so these follow its events at the core port
                    want = received[port][name]
                check.expect(got == want, f"port {port} counter {name} (0x{address:04X}) "
                                          f"reads {got}, model {want}")
        # rule counters read over the host port: the rules in use and a sample, each packet
        # counter with its paired byte count and each byte counter alone
        for address, got in values.items():
            if 0x1000 <= address < 0x1000 + RULES:
                rule = address - 0x1000
                check.expect(got == rules.get(rule, 0),
                             f"rule {rule} packet counter reads {got}, model {rules.get(rule, 0)}")
                paired = pairs.get(rule)
                check.expect(paired == rule_bytes.get(rule, 0),
                             f"rule {rule} paired byte count reads {paired}, model "
                             f"{rule_bytes.get(rule, 0)}")
            elif 0x2000 <= address < 0x2000 + RULES:
                rule = address - 0x2000
                check.expect(got == rule_bytes.get(rule, 0),
                             f"rule {rule} byte counter reads {got}, model "
                             f"{rule_bytes.get(rule, 0)}")
        missing = [r for r in rules if 0x1000 + r not in values or 0x2000 + r not in values]
        check.expect(not missing, f"rules {missing[:8]} counted by the model but not read")
        # every rule counter of both memories through the testbench backdoor
        backdoor = self.bench.backdoor
        if backdoor is not None:
            backdoor = {rule: (rebased(0x1000 + rule, packets), rebased(0x2000 + rule, octets))
                        for rule, (packets, octets) in backdoor.items()}
        if check.expect(backdoor is not None, "rule counters never read through the backdoor"):
            differ = [(rule, backdoor[rule], (rules.get(rule, 0), rule_bytes.get(rule, 0)))
                      for rule in range(RULES)
                      if backdoor[rule] != (rules.get(rule, 0), rule_bytes.get(rule, 0))]
            check.counts["backdoor_rules"] = RULES
            check.expect(not differ, f"{len(differ)} rule counters in memory differ from the "
                                     f"model (rule, packets and bytes, model): {differ[:4]}")

    @staticmethod
    def counter_addresses(rule_numbers):
        return counter_addresses(rule_numbers)


def counter_addresses(rule_numbers):
    """Every global and port counter, and both counters of the rules given, rule 0 and the
    sampled rules."""
    addresses = list(dict.fromkeys([*GLOBAL_COUNTERS.values(), REMARK_UNCHANGED]))
    addresses += [0x0100 + 32 * p + c for p in range(4) for c in range(len(PORT_COUNTERS))]
    rules = sorted(set(rule_numbers) | {0} | set(SAMPLED_RULES))
    addresses += [0x1000 + r for r in rules] + [0x2000 + r for r in rules]
    return addresses
