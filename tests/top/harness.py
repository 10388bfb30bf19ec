import os
import subprocess
import time
import zlib
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from fractions import Fraction

from nphost import framing
from nphost.compiler import diff
from nphost.device import Host
from npmodel.engines import LookupInfo, dest_probe, flow_probe, walk
from npmodel.merge import ActionInfo, merge
from npmodel.order import RETURN_CELLS, TO_HOST_CELLS, cells
from npmodel.packet import parse
from npmodel.slice import GLOBAL_COUNTERS, PORT_COUNTERS, Slice
from npmodel.tables import DEST, FLOW

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
NS = 1000
US = 1000 * NS
BYTE_PS = 8000
CORE_PS = 20_000
ORDER_COUNTERS = ("cpu", "cpu_queue_drops", "hold_overflow_drops", "timeouts", "late_returns",
                  "returns_matched", "discards_matched", "returned_frame_drops", "bypass")
EGRESS_COUNTERS = ("tx_frames", "tx_bytes", "egress_full", "egress_link_down", "egress_tx_reset")


def build(overlay=None) -> str:
    """Build the simulator (or find it in the cache) and return its path."""
    command = [os.path.join(ROOT, "tb", "top", "build.sh")]
    if overlay:
        command.append(overlay)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("testbench build failed:\n" + result.stderr[-4000:])
    return result.stdout.strip().splitlines()[-1]


def fcs(body: bytes) -> bytes:
    return zlib.crc32(body).to_bytes(4, "little")


class Simulator:
    """The Verilator image in its own process, stepped by line commands on a pipe."""

    def __init__(self, binary, out, step=1 * US):
        os.makedirs(out, exist_ok=True)
        self.out = out
        self.step = step
        self.process = subprocess.Popen([binary, "--out", out], stdin=subprocess.PIPE,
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

    def __init__(self, binary, out):
        self.sim = Simulator(binary, out)
        self.host = Host(SimLink(self.sim), timeout=900.0)
        self.model = Slice(cycles_per_byte=None)
        self.snapshots = {0: self.model.tables.copy()}
        self.epochs = [(0, self.snapshots)]
        self.sent = []
        self.by_port = defaultdict(list)
        self.expected_link_loss = [0] * 4
        self.cells = None
        self.cpu = None
        self.counters_read_at = None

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
        if identity != 0x4E500100:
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
        """Counter reads pipelined through the host port, low word then the high latch."""
        values = {}
        self.counters_read_at = self.sim.now
        addresses = list(addresses)
        for start in range(0, len(addresses), 60):
            tags = []
            for address in addresses[start:start + 60]:
                low, high = self.host._next_tag(), self.host._next_tag()
                self.host.send(framing.RegisterRead(address, low))
                self.host.send(framing.RegisterRead(0x000C, high))
                tags.append((address, low, high))
            for address, low, high in tags:
                low_reply = self.host._wait(lambda: self.host.replies.pop(low, None), "counter")
                high_reply = self.host._wait(lambda: self.host.replies.pop(high, None), "counter")
                values[address] = (high_reply.data & 0xF) << 32 | low_reply.data
        return values

    # results

    def finish(self):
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
            port, start, state, data = line.split()
            tx[int(port)].append((int(start), state, bytes.fromhex(data)))
        errors = open(os.path.join(out, "errors.txt")).read().splitlines()
        events = [tuple(int(w) for w in line.split())
                  for line in open(os.path.join(out, "events.txt"))]
        # epochs start where the core domain reset was released
        releases = [event[0] for event in events if event[1] == 5][1:]
        for number, release in enumerate(releases[:len(self.epochs) - 1]):
            self.epochs[number + 1] = (release, self.epochs[number + 1][1])
        return dispatch, tx, errors, events


class OrderReplay(Slice):
    """The model's dispatch, holds, returns, timeouts and egress queues, fed with the decisions
    the checker has found and the run's own dispatch and answer times."""

    def __init__(self, registers: Slice):
        super().__init__(cycles_per_byte=Fraction(2, 5), auto_fetch=False)
        self.copy_registers(registers)
        self.lookup = None

    def copy_registers(self, registers: Slice):
        for name in ("timeout", "domain_hold_limit", "total_hold_limit", "egress_cap"):
            setattr(self, name, getattr(registers, name))

    def classify(self, frame, port, walker):
        return self.lookup

    def _ecc(self, infos):
        pass


class Checker:
    """Compares one run with the model: paths, order, frames and counters."""

    def __init__(self, bench: Bench, dispatch, tx, errors, events):
        self.bench = bench
        self.dispatch = dispatch
        self.tx = tx
        self.errors = errors
        self.events = events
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
        # CPU packets that the image dropped at the to-host queue, whose occupancy depends on
        # bridge timing the model does not keep, are taken as such when this is set
        self.follow_cpu_drops = False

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
        for error in self.errors:
            words = error.split()
            allowed = words[1:3] == ["tx", "port"] and int(words[3]) in self.tx_lossy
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

        # every dispatched packet against the model, with the tables of its generation
        taken = defaultdict(int)
        sequence = defaultdict(int)
        last_generation = 0
        egress = defaultdict(list)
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
            if not check.expect(taken[port] < len(good[port]),
                                f"packet {index}: port {port} dispatched more than it received"):
                continue
            sent = good[port][taken[port]]
            taken[port] += 1
            # on a port whose receive domain was reset, frames may be lost but never
            # duplicated or cut into fragments
            while port in self.lossy and not self._same(sent, packet):
                self.lost[port].append(sent)
                if taken[port] == len(good[port]):
                    break
                sent = good[port][taken[port]]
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
            if decision.path == "bypass":
                egress[decision.port].append(sent)
        for port in range(4):
            if port in self.lossy:
                self.lost[port] += good[port][taken[port]:]
                continue
            check.expect(taken[port] == len(good[port]),
                         f"port {port}: {len(good[port])} good frames, {taken[port]} dispatched")
        check.counts["packets"] = len(self.dispatch)

        # with CPU packets, the order replay gives the egress frames and the order counters
        if bench.cpu is not None or any(d.path == "cpu" for _, d, _ in self.expected):
            self._replay()
            self._cpu_frames()
            self._replay_egress()
            self._free_cells()
            if counters is not None:
                self.counters(counters, ecc_tolerance or {})
            return check

        # egress: every bypass frame, bit for bit, in dispatch order per port
        for port in range(4):
            want = egress[port]
            got = self.tx[port]
            if port in self.tx_lossy:
                self._tx_subsequence(port, got, want)
                continue
            check.expect(len(got) == len(want),
                         f"tx port {port}: {len(got)} frames, model {len(want)}")
            for number, ((start, state, frame), sent) in enumerate(zip(got, want)):
                check.expect(state == "ok", f"tx port {port} frame {number}: {state}")
                if not check.expect(frame == sent.frame,
                                    f"tx port {port} frame {number}: differs from frame "
                                    f"{sent.index} ({len(frame)} against {len(sent.frame)} bytes)"):
                    break
            check.counts["tx_frames"] += len(got)

        self._free_cells()
        if counters is not None:
            self.counters(counters, ecc_tolerance or {})
        return check

    def _free_cells(self):
        # every frame-store cell is back on the free list or held by ingress as a spare
        if self.bench.cells is not None:
            free, in_flight = self.bench.cells
            self.check.expect(free + in_flight == 512 and in_flight <= 2,
                              f"frame store after the run: {free} cells free, "
                              f"{in_flight} in flight")

    def _replay(self):
        """Feeds the model's reorder with every dispatched packet at its dispatch time, with
        the lookup found above, and with the host's answers at the time they reach the core."""
        bench = self.bench
        cpu = bench.cpu
        sent_answers = cpu.sent if cpu else []
        received = cpu.received if cpu else []
        # an answer takes effect when its tag reaches the reorder, which the testbench reports
        arrivals = defaultdict(list)
        for moment, kind, low, high in self.events:
            if kind == 6:
                arrivals[(high & 0xFFFFFFFF) << 32 | (low & 0xFFFFFFFF)].append(moment)
        events = [(Fraction(p["time"], CORE_PS), 0, n) for n, (p, _, _, _) in enumerate(self.packets)]
        for n, answer in enumerate(sent_answers):
            times = arrivals.get(answer.tag.pack())
            if self.check.expect(bool(times), f"answer to {answer.tag} never reached the reorder"):
                events.append((Fraction(times.pop(0), CORE_PS), 1, n))
        check_left = sum(map(len, arrivals.values()))
        self.check.expect(not check_left, f"{check_left} answers at the reorder that the host "
                                          f"never sent")
        # to-host cells are freed as each frame reaches the host
        events += [(Fraction(r.time, CORE_PS), 2, n) for n, r in enumerate(received)]
        events.sort()
        reached = Counter((r.tag.domain, r.tag.sequence) for r in received)
        replay = OrderReplay(bench.model)
        egress = [[] for _ in range(4)]
        by_key = {}
        self.replayed = []
        epoch = 0
        for moment, kind, number in events:
            if kind == 2:
                if replay.to_host:
                    replay.order.host_fetched(len(replay.to_host.pop(0).frame))
                continue
            if kind == 1:
                answer = sent_answers[number]
                original = answer.received.tag
                target = by_key.get((original.domain, original.sequence))
                # an answer to no CPU packet of the replay keeps its own tag and is late
                tag = target.tag if target is not None and target.tag is not None else original.pack()
                if answer.kind == "return":
                    replay.host_return(tag, answer.port, answer.frame, moment)
                else:
                    replay.host_discard(tag, moment)
                continue
            packet, sent, ctx, decision = self.packets[number]
            if self.epoch_of[number] != epoch:
                # a core reset empties the reorder and starts the counters again
                replay.advance(moment)
                for port in range(4):
                    egress[port] += [r.frame for r in replay.egress[port]]
                epoch = self.epoch_of[number]
                replay.reset_core(moment)
                replay.copy_registers(bench.model)
                by_key.clear()
            replay.generation = packet["generation"]
            replay.lookup = (ctx, decision, None)
            forced = None
            if self.follow_cpu_drops and decision.path == "cpu":
                # the image's choice stands, whether the packet found the to-host queue or the
                # returned-frame area full or not
                state = replay.order
                forced = (state.to_host_cells, state.return_cells)
                size = cells(len(sent.frame))
                taken = reached[ctx.domain, packet["seq"]] > 0
                room = (forced[0] + size <= TO_HOST_CELLS and forced[1] + size <= RETURN_CELLS)
                self.check.counts["cpu_choices_followed"] += room != taken
                state.to_host_cells = 0 if taken else 1 << 20
                state.return_cells = min(forced[1], RETURN_CELLS - size)
            result = replay.ingress(sent.frame, sent.port, moment)
            if forced is not None:
                taken = size if result.path == "cpu" else 0
                state.to_host_cells = forced[0] + taken
                # the image had room, so the model's area is taken as full at most
                state.return_cells = min(forced[1] + taken, max(forced[1], RETURN_CELLS))
            by_key[ctx.domain, result.seq] = result
            self.replayed.append(result)
        end = bench.counters_read_at if bench.counters_read_at is not None else bench.sim.now
        replay.advance(Fraction(end, CORE_PS))
        for port in range(4):
            egress[port] += [r.frame for r in replay.egress[port]]
        self.replay = replay
        self.replay_egress = egress

    def _cpu_frames(self):
        """Every CPU packet of the replay reached the host once, bit for bit, with its tag."""
        check = self.check
        cpu = self.bench.cpu
        received = defaultdict(list)
        for message in (cpu.received if cpu else []):
            received[message.tag.domain, message.tag.sequence].append(message)
        expected = 0
        for (packet, sent, ctx, decision), result in zip(self.packets, self.replayed):
            copies = received.pop((packet["domain"], packet["seq"]), [])
            if result.path != "cpu":
                check.expect(not copies, f"frame {sent.index}: {result.path} in the model, "
                                         f"but reached the host")
                continue
            expected += 1
            if not check.expect(len(copies) == 1, f"frame {sent.index}: CPU packet reached the "
                                                  f"host {len(copies)} times"):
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
            check.expect(tag.slot < 1024, f"frame {sent.index}: slot {tag.slot}")
        check.expect(not received, f"{sum(map(len, received.values()))} CPU frames at the host "
                                   f"match no dispatched packet")
        check.counts["cpu_frames"] = expected

    def _replay_egress(self):
        """Per port the frames on the wire are the replay's, bit for bit. Within each order
        domain they leave in the replay's order, and the frames of domains that never sent a
        packet to the CPU keep the replay's order among themselves. Frames of different
        domains may otherwise interleave by a few places, because the replay knows the answer
        times only to within the bridge latency."""
        check = self.check
        held = {ctx.domain for _, _, ctx, decision in self.packets if decision.path == "cpu"}
        for port in range(4):
            want = self.replay_egress[port]
            got = [frame for _, _, frame in self.tx[port]]
            if port in self.tx_lossy:
                self._tx_subsequence(port, self.tx[port],
                                     [Sent(0, port, frame) for frame in want])
                continue
            bad = [state for _, state, _ in self.tx[port] if state != "ok"]
            check.expect(not bad, f"tx port {port}: {len(bad)} frames not ok")
            check.counts["tx_frames"] += len(got)
            extra, missing = Counter(got) - Counter(want), Counter(want) - Counter(got)
            check.expect(not extra and not missing,
                         f"tx port {port}: {len(got)} frames, model {len(want)}, "
                         f"{sum(extra.values())} not in the model, "
                         f"{sum(missing.values())} missing")
            got_domains, want_domains = self._by_domain(got, port), self._by_domain(want, port)
            for domain in sorted(set(got_domains) | set(want_domains)):
                mine, model = got_domains.get(domain, []), want_domains.get(domain, [])
                first = next((n for n, (a, b) in enumerate(zip(mine, model)) if a != b),
                             min(len(mine), len(model)))
                check.expect(mine == model, f"tx port {port} domain {domain}: order differs from "
                                            f"the model at frame {first}")
            steady = [f for f in got if self._domain(f, port) not in held]
            check.expect(steady == [f for f in want if self._domain(f, port) not in held],
                         f"tx port {port}: frames of domains without CPU packets out of order")

    @staticmethod
    def _domain(frame, port):
        return parse(frame, port).domain

    @classmethod
    def _by_domain(cls, frames, port):
        groups = defaultdict(list)
        for frame in frames:
            groups[cls._domain(frame, port)].append(frame)
        return groups

    def _tx_subsequence(self, port, got, want):
        # after a transmit reset the frames that do leave are whole, unchanged and in
        # order, and at most the given number are cut on the wire
        check = self.check
        position = 0
        for number, (start, state, frame) in enumerate(got):
            if state != "ok":
                self.tx_cut[port] += 1
                continue
            while position < len(want) and want[position].frame != frame:
                position += 1
            if not check.expect(position < len(want),
                                f"tx port {port} frame {number}: not in the model's order"):
                return
            position += 1
            check.counts["tx_frames"] += 1
        check.expect(self.tx_cut[port] <= self.tx_lossy[port],
                     f"tx port {port}: {self.tx_cut[port]} frames cut on the wire")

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
        reset_at = bench.epochs[-1][0]
        for sent in bench.sent:
            if not sent.outcome or sent.end < reset_at:
                continue
            name = {0: "rx_frames", 1: "fcs_errors", 2: "runts", 3: "oversize", 4: "cut",
                    6: "rx_er"}[sent.code]
            if sent.outcome == "cut" and not bench.expected_link_loss[sent.port]:
                pass
            ports[sent.port][name] += 1
            if sent.code == 0:
                ports[sent.port]["rx_bytes"] += len(sent.frame)
        last = len(bench.epochs) - 1
        for (sent, decision, generation), epoch in zip(self.expected, self.epoch_of):
            if epoch != last:
                continue
            globals_["packets_read"] += 1
            if decision.error:
                globals_["engine_errors"] += 1
            else:
                rules[decision.rule] += 1
                if decision.no_match:
                    globals_["no_match"] += 1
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
        if self.replay is not None:
            # paths after the reorder, CPU answers and egress come from the replay
            for name in ORDER_COUNTERS:
                globals_[name] = self.replay.counter(name)
            for port in range(4):
                for name in EGRESS_COUNTERS:
                    ports[port][name] = self.replay.port_counter(port, name)
        return globals_, ports, rules

    def counters(self, values, ecc_tolerance):
        check = self.check
        globals_, ports, rules = self.expected_counters()
        for name, address in GLOBAL_COUNTERS.items():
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
        for port in range(4):
            lost = self.lost.get(port, [])
            for number, name in enumerate(PORT_COUNTERS):
                address = 0x0100 + 32 * port + number
                want = ports[port].get(name, 0)
                got = values.get(address)
                if port in self.tx_lossy and name in ("tx_frames", "tx_bytes", "egress_full",
                                                      "egress_tx_reset"):
                    sent_frames = values.get(0x0100 + 32 * port + 8, 0)
                    dropped = sum(values.get(0x0100 + 32 * port + c, 0) for c in (10, 11, 12))
                    if name == "tx_frames":
                        check.expect(sent_frames + dropped == want,
                                     f"port {port}: {sent_frames} frames sent and {dropped} "
                                     f"dropped at egress, model {want} bypass frames")
                    elif name == "tx_bytes":
                        check.expect(got is not None and got <= want,
                                     f"port {port} counter tx_bytes reads {got}, model {want}")
                    continue
                if port in self.lossy and name in ("rx_frames", "rx_bytes", "cut"):
                    # a frame lost to the reset may have been committed before it, cut by
                    # it, or dropped unseen
                    extra = len(lost) if name != "rx_bytes" else sum(len(s.frame) for s in lost)
                    if name == "rx_frames":
                        low, high = want - extra, want
                    elif name == "rx_bytes":
                        low, high = want - extra, want
                    else:
                        low, high = want, want + self.lossy[port]
                    check.expect(got is not None and low <= got <= high,
                                 f"port {port} counter {name} (0x{address:04X}) reads {got}, "
                                 f"expected {low} to {high}")
                    continue
                check.expect(got == want, f"port {port} counter {name} (0x{address:04X}) "
                                          f"reads {got}, model {want}")
        for rule, want in rules.items():
            got = values.get(0x1000 + rule)
            check.expect(got == want, f"rule {rule} counter reads {got}, model {want}")
        for address, got in values.items():
            if 0x1000 <= address < 0x1800 and (address - 0x1000) not in rules:
                check.expect(got == 0, f"rule {address - 0x1000} counter reads {got}, model 0")

    @staticmethod
    def counter_addresses(rule_numbers):
        addresses = list(GLOBAL_COUNTERS.values())
        addresses += [0x0100 + 32 * p + c for p in range(4) for c in range(len(PORT_COUNTERS))]
        addresses += [0x1000 + r for r in sorted(set(rule_numbers) | {0})]
        return addresses
