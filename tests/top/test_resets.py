import json
import os
import time
from collections import Counter

import pytest

from harness import US, Bench, Checker
from nphost import framing
from nphost.compiler import compile as compile_rules
from nphost.compiler import diff
from nphost.device import COMMIT_HOLD
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet

DRIFT = [(60, -40), (-80, 30), (20, 90), (-90, -10)]
FRAMES = 150

# reset points of the testbench: domain resets as the domain reset register, then the write
# sides of the receive bridges, the USB bridge's host FIFO, the core side of the transmit
# bridges, the trace record FIFO and the SDRAM controller
RX_BRIDGE, USB_FIFO, TX_BRIDGE, TRACE_FIFO, SDRAM = 8, 12, 13, 17, 18
TX, CORE, MEMORY, USB = 4, 5, 6, 7

# registers the host keeps reading while a reset runs, with the value each must return
BUSY_READS = {0x0000: 0x4E500102, 0x0004: 50_000, 0x0005: 128, 0x0006: 192, 0x0007: 64}


def minimum_frames(generator, count):
    return [generator.frame("ipv4_udp" if n % 3 else "ipv4_tcp", vlan=None, padding=0, ihl=5)
            for n in range(count)]


def chain(quiet):
    """Three ports bypass to the next port and the fourth is dropped, so the port whose
    receive domain is reset gets no egress traffic while its link reads down."""
    rules = []
    for step in range(4):
        port = (quiet + step) % 4
        if step < 3:
            rules.append(Rule(port + 1, priority=10, action="bypass", port=(port + 1) % 4,
                              in_port=port))
        else:
            rules.append(Rule(port + 1, priority=10, action="drop", in_port=port))
    return RuleSet(rules)


def ring():
    return RuleSet([Rule(p + 1, priority=10, action="bypass", port=(p + 1) % 4, in_port=p)
                    for p in range(4)])


class ResetCase:
    """Line-rate traffic on four ports, a busy host port and one reset."""

    def __init__(self, simulator, run_dir, rules, seed, frames=FRAMES):
        self.started = time.monotonic()
        self.bench = Bench(simulator, run_dir)
        self.bench.host.timeout = 120.0
        self.bench.drift(DRIFT, osc=10, usb=-20)
        self.bench.start()
        self.rules = rules
        self.bench.load(compile_rules(rules))
        generator = Generator(seed=seed)
        lines = []
        for port in range(4):
            lines += [self.bench.send(port, frame) for frame in minimum_frames(generator, frames)]
        self.bench.queue(lines)
        self.reads = []

    def busy(self, count=24):
        """Register reads sent back to back, whose replies come while the reset runs."""
        host = self.bench.host
        addresses = list(BUSY_READS)
        for number in range(count):
            address = addresses[number % len(addresses)]
            tag = host._next_tag()
            host.send(framing.RegisterRead(address, tag))
            self.reads.append((tag, address))

    def replies(self, lost_allowed=False):
        """Every busy read answered with its register's value, or, where the reset cuts the
        host port, not answered at all."""
        host = self.bench.host
        host.poll()
        for tag, address in self.reads:
            reply = host.replies.pop(tag, None)
            if reply is None:
                assert lost_allowed, f"register 0x{address:04X} (tag {tag}) never answered"
                continue
            assert reply.data == BUSY_READS[address], (address, reply)

    def finish(self, lossy=None, tx_lossy=None, tolerance=None):
        bench = self.bench
        addresses = Checker.counter_addresses([r.number for r in self.rules])
        values = bench.read_counters(addresses)
        simulated = bench.sim.now
        result = bench.finish()
        checker = Checker(bench, *result)
        checker.lossy = dict(lossy or {})
        checker.tx_lossy = dict(tx_lossy or {})
        check = checker.run(values, tolerance)
        self.checker, self.values, self.result = checker, values, result
        summary = dict(check.counts, failures=len(check.failures), simulated_us=simulated / US,
                       wall_s=round(time.monotonic() - self.started, 1), sent=len(bench.sent),
                       lost={p: len(f) for p, f in checker.lost.items()},
                       first_failures=check.failures[:40])
        with open(os.path.join(bench.sim.out, "summary.json"), "w") as file:
            json.dump(summary, file, indent=1)
        assert not check.failures, checker.fail_summary()
        return checker, values

    def taken_identity(self):
        """Receive frames and bytes count exactly the frames the core read, port by port."""
        dispatch = self.result[0]
        epoch = self.bench.epochs[-1][0]
        frames, octets = Counter(), Counter()
        for packet in dispatch:
            if packet["time"] >= epoch:
                frames[packet["port"]] += 1
                octets[packet["port"]] += packet["length"]
        for port in range(4):
            base = 0x0100 + 32 * port
            assert self.values[base] == frames[port], (port, self.values[base], frames[port])
            assert self.values[base + 1] == octets[port], (port, self.values[base + 1])
        assert sum(self.values[0x0100 + 32 * p] for p in range(4)) == self.values[0x003C]

    def aimed_frame(self, events, point, port):
        """The frame the PHY started in the first cycle after the point released, which must
        reach the dispatcher unchanged."""
        starts = [e for e in events if e[1] == 43 and e[2] == point and e[3] == port]
        assert len(starts) == 1, starts
        moment = starts[0][0]
        started = set()
        for line in open(os.path.join(self.bench.sim.out, "rx.txt")):
            line_port, index, start, _, outcome = line.split()
            if int(line_port) == port and int(start) == moment and outcome == "ok":
                started.add(int(index))
        aimed = [sent for sent in self.bench.by_port[port] if sent.index in started]
        assert len(aimed) == 1, f"no whole frame of port {port} started at {moment}"
        assert aimed[0] not in self.checker.lost.get(port, []), "aimed frame lost"
        return aimed[0], moment


def released(events, point):
    """Times at which the point went into and out of reset after the start."""
    into = [e[0] for e in events if e[1] == 40 and e[2] == point and e[0] > 150 * US]
    out = [e[0] for e in events if e[1] == 41 and e[2] == point and e[0] > 150 * US]
    return into, out


def first_transfer(events, point, after):
    return [e[3] for e in events if e[1] == 42 and e[2] == point and e[0] > after]


@pytest.mark.parametrize("port", range(4))
def test_receive_reset(simulator, run_dir, port):
    """A receive domain reset alone, and a frame that starts in the first cycle after it."""
    case = ResetCase(simulator, run_dir, chain(port), seed=40 + port)
    bench = case.bench
    bench.sim.advance(40 * US + 97_000 * port)
    bench.sim.command(f"arm frame {port} {port}")
    case.busy()
    bench.host.write_register(0x0003, 1 << port)
    bench.expected_link_loss[port] = 1
    bench.drain()
    case.replies()
    case.finish(lossy={port: 4})
    events = case.result[3]

    into, out = released(events, port)
    assert len(into) == 1 and len(out) == 1, (into, out)
    _, moment = case.aimed_frame(events, port, port)
    assert 0 < moment - out[0] <= 8_100, moment - out[0]
    case.taken_identity()


def test_receive_clock_stop(simulator, run_dir):
    """Port 3 loses its receive clock in mid-frame and the host resets its domain while the
    clock is away. The domain leaves reset two cycles after the clock returns, and a frame
    starts in the first cycle after that."""
    case = ResetCase(simulator, run_dir, chain(3), seed=49)
    bench = case.bench
    bench.sim.advance(40 * US)
    bench.sim.command("arm frame 3 3")
    bench.sim.command("cut 3 clock")
    bench.sim.advance(3 * US)
    case.busy()
    bench.host.write_register(0x0003, 1 << 3)
    bench.sim.advance(10 * US)
    bench.sim.command("clock 3 1")
    bench.expected_link_loss[3] = 1
    bench.drain()
    case.replies()
    case.finish(lossy={3: 4})
    events = case.result[3]

    into, out = released(events, 3)
    assert len(into) == 1 and len(out) == 1, (into, out)
    _, moment = case.aimed_frame(events, 3, 3)
    assert 0 < moment - out[0] <= 8_100, moment - out[0]
    case.taken_identity()


def test_aimed_transfer_check(simulator, run_dir):
    """The testbench fails a run whose aimed frame or bytes are not there at the release."""
    bench = Bench(simulator, run_dir)
    bench.host.timeout = 120.0
    bench.start()
    bench.sim.command("arm frame 1 1")
    bench.host.write_register(0x0003, 1 << 1)
    bench.sim.advance(10 * US)
    bench.host.write_register(0x0003, 1 << USB)
    bench.sim.command(f"arm usb {USB}")
    bench.sim.advance(10 * US)
    bench.sim.close()
    errors = open(os.path.join(run_dir, "errors.txt")).read()
    assert "port 1: frame aimed at reset point 1 missed the first cycle" in errors, errors
    assert f"usb: bytes aimed at reset point {USB} missing" in errors, errors


def test_transmit_reset(simulator, run_dir):
    """The transmit domain reset alone. Each bridge takes its next frame whole."""
    case = ResetCase(simulator, run_dir, ring(), seed=44)
    bench = case.bench
    bench.sim.advance(45 * US + 300_000)
    case.busy()
    bench.host.write_register(0x0003, 1 << TX)
    bench.drain()
    case.replies()
    _, values = case.finish(tx_lossy={p: 1 for p in range(4)})
    events = case.result[3]

    into, out = released(events, TX)
    assert len(into) == 1 and len(out) == 1, (into, out)
    # each transmit bridge takes its first frame after the flush, whole
    for port in range(4):
        opened = [e[0] for e in events if e[1] == 41 and e[2] == TX_BRIDGE + port and e[0] > out[0]]
        assert opened, f"transmit bridge {port} never reopened"
        assert first_transfer(events, TX_BRIDGE + port, opened[0] - 1), port
    assert sum(values[0x0100 + 32 * p + 12] for p in range(4)) > 0
    case.taken_identity()


def test_core_reset(simulator, run_dir):
    """The core domain reset alone, a frame that starts in the first cycle after port 0's
    receive bridge reopens, and a host message offered when the host FIFO reopens."""
    case = ResetCase(simulator, run_dir, ring(), seed=45)
    bench = case.bench
    bench.sim.advance(50 * US + 170_000)
    bench.sim.command(f"arm frame 0 {RX_BRIDGE}")
    case.busy()
    bench.host.write_register(0x0003, 1 << CORE)
    # the register read that follows waits in the chip for the host FIFO to reopen
    bench.sim.command(f"arm usb {USB_FIFO}")
    tag = bench.host._next_tag()
    bench.host.send(framing.RegisterRead(0x0002, tag))
    bench.sim.advance(2 * US)
    bench.model.reset_core()
    bench.snapshots = {0: bench.model.tables.copy()}
    bench.epochs.append((bench.sim.now, bench.snapshots))
    reply = bench.host._wait(lambda: bench.host.replies.pop(tag, None), "generation")
    assert reply.data == 0
    # ingress waits for the tagger's sweep of 4,096 cycles, in which egress is quiet
    bench.sim.advance(100 * US)
    bench.drain()
    case.replies(lost_allowed=True)
    case.finish(lossy={p: 4 for p in range(4)}, tx_lossy={p: 1 for p in range(4)})
    events = case.result[3]

    into, out = released(events, CORE)
    assert len(into) == 1 and len(out) == 1, (into, out)
    _, moment = case.aimed_frame(events, RX_BRIDGE, 0)
    usb = [e for e in events if e[1] == 43 and e[2] == USB_FIFO]
    assert len(usb) == 1, usb
    assert first_transfer(events, USB_FIFO, usb[0][0] - 20_000)[0] == 4
    case.taken_identity()


def test_memory_reset(simulator, run_dir):
    """The memory domain reset alone while every packet is traced."""
    case = ResetCase(simulator, run_dir, ring(), seed=46)
    bench = case.bench
    bench.write_register(0x0010, 1)
    bench.sim.advance(40 * US + 230_000)
    case.busy()
    bench.host.write_register(0x0003, 1 << MEMORY)
    bench.drain()
    case.replies()

    # the ring holds one record per packet, and one gap record for those the reset dropped
    bench.write_register(0x0010, 2)
    bench.sim.advance(5 * US)
    written = bench.host.read_register(0x0014)
    records = bench.host.read_trace(0, written)
    gaps = [r for r in records if r.is_gap]
    packets = [r for r in records if r.kind_name == "packet"]
    assert len(gaps) == 1, [r.index for r in gaps]
    lost = gaps[0].gap_count

    # the model keeps no trace FIFO, so the lost records are taken from the gap record
    case.finish(tolerance={"trace_lost": (lost, lost)})
    events = case.result[3]
    assert len(packets) + lost == len(case.result[0]), (len(packets), lost)

    into, out = released(events, MEMORY)
    assert len(into) == 1 and len(out) == 1, (into, out)
    # the gap record goes into the record FIFO in the second cycle after its write side opens,
    # since the ready flag is registered, and the controller's warm start issues its first
    # command, a precharge, in the seventh cycle
    assert first_transfer(events, TRACE_FIFO, into[0]) == [2]
    assert first_transfer(events, SDRAM, into[0]) == [7]
    case.taken_identity()


def test_usb_reset(simulator, run_dir):
    """The USB domain reset alone, and a host message offered in the first cycle after it."""
    case = ResetCase(simulator, run_dir, ring(), seed=47)
    bench = case.bench
    bench.sim.advance(40 * US + 110_000)
    case.busy()
    bench.host.write_register(0x0003, 1 << USB)
    bench.sim.command(f"arm usb {USB}")
    tag = bench.host._next_tag()
    bench.host.send(framing.RegisterRead(0x0000, tag))
    bench.model.reset_host()
    bench.sim.advance(30 * US)
    reply = bench.host._wait(lambda: bench.host.replies.pop(tag, None), "identity")
    assert reply.data == 0x4E500102
    bench.drain()
    case.replies(lost_allowed=True)
    case.finish()
    events = case.result[3]

    into, out = released(events, USB)
    assert len(into) == 1 and len(out) == 1, (into, out)
    usb = [e for e in events if e[1] == 43 and e[2] == USB]
    assert len(usb) == 1, usb
    # the bridge reads its first byte in the fourth cycle after its host FIFO reopens: RXF# is
    # seen on a falling edge, then a cycle of OE# before RD#
    assert first_transfer(events, USB_FIFO, usb[0][0]) == [4]
    case.taken_identity()


def large_change():
    """Port rules and 110 destination rules, 220 words in one transaction."""
    rules = ring()
    for number in range(110):
        rules.add(Rule(100 + number, priority=40, action="bypass", port=number % 4,
                       dst=f"10.9.0.{number + 1}/32"))
    return rules


@pytest.mark.parametrize("domain", [USB, CORE], ids=["usb", "core"])
def test_reset_behind_commit(simulator, run_dir, domain):
    """A reset message queued directly behind a commit of 220 words. The host port parses no
    message while a commit waits for its window, so the reset lands after the write phase
    and the transaction is whole, and design review S5 cannot be reached this way."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.host.timeout = 120.0
    bench.drift(DRIFT, osc=-10)
    bench.start()
    before = compile_rules(ring())
    bench.load(before)
    rules = large_change()
    words = diff(before, compile_rules(rules))
    assert 200 <= len(words) <= 256

    generator = Generator(seed=48 + domain)
    lines = []
    for port in range(4):
        for number in range(FRAMES):
            if number % 5 == 0:
                frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5,
                                        dst=f"10.9.0.{1 + (7 * number + port) % 110}")
            else:
                frame = minimum_frames(generator, 1)[0]
            lines.append(bench.send(port, frame))
    bench.queue(lines)
    bench.sim.advance(40 * US)

    # begin, writes, commit and the reset go out back to back
    host = bench.host
    number = host.begin()
    bench.model.begin(number)
    for table, address, data in words:
        host.table_write(table, address, data)
        bench.model.write(table, address, data)
    host.send(framing.Commit(number, len(words)))
    host.write_register(0x0003, 1 << domain)
    status, generation = bench.model.commit(number, len(words))
    assert status == 0
    bench.snapshots[generation] = bench.model.tables.copy()
    bench.sim.advance(100 * US)
    if domain == CORE:
        bench.model.reset_core()
        bench.snapshots = {0: bench.model.tables.copy()}
        bench.epochs.append((bench.sim.now, bench.snapshots))
    else:
        bench.model.reset_host()
    # a status message cut by the reset is dropped with the host's partial input
    host.poll()
    host.decoder = framing.Decoder("to_host")
    host.commits.clear()

    # every word of the transaction is in the tables, written once
    for table, address, data in words:
        stored = host.read_table(table, address)
        want, _ = bench.model.readback(table, address)
        assert stored.codeword == want, f"table {table} word {address}"
    assert host.read_register(0x0002) == (0 if domain == CORE else generation)

    bench.drain()
    addresses = Checker.counter_addresses([r.number for r in rules])
    values = bench.read_counters(addresses)
    result = bench.finish()
    checker = Checker(bench, *result)
    if domain == CORE:
        checker.lossy = {p: 4 for p in range(4)}
        checker.tx_lossy = {p: 1 for p in range(4)}
    check = checker.run(values)
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(dict(check.counts, failures=check.failures[:40],
                       wall_s=round(time.monotonic() - started, 1)), file, indent=1)
    assert not check.failures, checker.fail_summary()

    events = result[3]
    into, _ = released(events, domain)
    assert len(into) == 1, into
    writes = [e[0] for e in events if e[1] == 1 and e[0] > 190 * US]
    assert len(writes) == len(words), (len(writes), len(words))
    assert writes[-1] < into[0], (writes[-1], into[0])


def press_in_write_phase(bench, seen):
    """Presses the button at the first table write that the testbench reports after byte seen
    of events.txt, releases it 1 us later and waits for the board to come up."""
    events = os.path.join(bench.sim.out, "events.txt")
    pressed = None
    while pressed is None and bench.sim.now < 400 * US:
        bench.sim.advance(US // 5)
        with open(events) as file:
            file.seek(seen)
            lines = file.read().splitlines()
        if any(line.split()[1] == "1" for line in lines):
            bench.sim.command("button 0")
            pressed = bench.sim.now
    assert pressed is not None, "the commit never reached its write phase"
    bench.sim.advance(US)
    bench.sim.command("button 1")
    bench.sim.advance(200 * US)
    bench.host.decoder = framing.Decoder("to_host")
    bench.host.replies.clear()
    assert bench.host.read_register(0x0000) == 0x4E500102
    return pressed


def read_words(host, words):
    """Pipelined readback of the words' addresses."""
    stored = {}
    for start in range(0, len(words), 60):
        tags = []
        for table, address, _ in words[start:start + 60]:
            tag = host._next_tag()
            host.send(framing.TableReadback(table, address, tag))
            tags.append((table, address, tag))
        for table, address, tag in tags:
            reply = host._wait(lambda: host.replies.pop(tag, None), "table data")
            stored[table, address] = reply.codeword
    return stored


def rewritten(bench, seen):
    """Table writes after the core's release that follows byte seen of events.txt."""
    with open(os.path.join(bench.sim.out, "events.txt")) as file:
        file.seek(seen)
        lines = [tuple(int(w) for w in line.split()) for line in file.read().splitlines()]
    release = [e[0] for e in lines if e[1] == 41 and e[2] == CORE]
    assert len(release) == 1, release
    return sorted((e[2], e[3]) for e in lines if e[1] == 1 and e[0] > release[0])


class CommitCase:
    """220 changed words staged in one transaction and in the model."""

    def __init__(self, simulator, run_dir):
        self.bench = Bench(simulator, run_dir)
        self.bench.host.timeout = 120.0
        self.bench.start()
        before = compile_rules(ring())
        self.bench.load(before)
        model = self.bench.model
        self.words = diff(before, compile_rules(large_change()))
        self.old = {(t, a): model.readback(t, a)[0] for t, a, _ in self.words}
        self.number = self.bench.host.begin()
        model.begin(self.number)
        for table, address, data in self.words:
            self.bench.host.table_write(table, address, data)
            model.write(table, address, data)
        assert model.commit(self.number, len(self.words))[0] == 0
        self.new = {(t, a): model.readback(t, a)[0] for t, a, _ in self.words}
        self.seen = os.path.getsize(os.path.join(run_dir, "events.txt"))

    def check_whole(self, pressed):
        stored = read_words(self.bench.host, self.words)
        written = [key for key in stored if stored[key] == self.new[key] != self.old[key]]
        kept = [key for key in stored if stored[key] == self.old[key] != self.new[key]]
        changed = [key for key in stored if self.new[key] != self.old[key]]
        assert len(written) == len(changed) and not kept, (
            f"board reset {pressed} ps into the run left {len(written)} of {len(changed)} "
            f"changed words written and {len(kept)} old")

        # every word written again after the core's release, and nothing else
        want = sorted((t, a) for t, a, _ in self.words)
        assert rewritten(self.bench, self.seen) == want, len(want)


def test_board_reset_in_commit_write_phase(simulator, run_dir):
    """A button press timed inside the write phase of a commit of 220 words reaches the window
    of design review S5. The board reset leaves the update engine's configuration-reset state,
    so the accepted commit must be written again in one window after the core's release, and
    the transaction must be in the tables whole."""
    case = CommitCase(simulator, run_dir)
    host = case.bench.host
    host.send(framing.Commit(case.number, len(case.words)))
    pressed = press_in_write_phase(case.bench, case.seen)
    case.check_whole(pressed)

    # the core reset cleared the generation and the rewrite moved it once
    assert host.read_register(0x0002) == 1
    case.bench.sim.close()


def test_board_reset_in_held_commit(simulator, run_dir):
    """A button press in the write phase of a held commit. The commit is written again and the
    hold resumes, since the host may still send the rest of its change, and a commit without
    the hold bit, here an empty one, ends it."""
    case = CommitCase(simulator, run_dir)
    host = case.bench.host
    host.send(framing.Commit(case.number, len(case.words) | COMMIT_HOLD))
    pressed = press_in_write_phase(case.bench, case.seen)
    case.check_whole(pressed)

    # hold cycles count while the window is held, generation 0 until the hold ends
    assert host.read_register(0x0002) == 0
    counted = host.read_register(0x000E)
    case.bench.sim.advance(10 * US)
    assert host.read_register(0x000E) > counted + 400
    status = host.commit(host.begin(), 0)
    assert (status.status, status.generation) == (0, 1)
    counted = host.read_register(0x000E)
    case.bench.sim.advance(10 * US)
    assert host.read_register(0x000E) == counted
    case.bench.sim.close()


def test_board_reset_discards_open_transaction(simulator, run_dir):
    """A board reset with a transaction open and not committed discards it, as a USB reset
    does, so its commit after the reset is refused as not open and no word is written."""
    bench = Bench(simulator, run_dir)
    bench.host.timeout = 120.0
    bench.start()
    before = compile_rules(ring())
    bench.load(before)
    words = diff(before, compile_rules(large_change()))[:40]
    old = {(t, a): bench.model.readback(t, a)[0] for t, a, _ in words}

    host = bench.host
    number = host.begin()
    for table, address, data in words:
        host.table_write(table, address, data)
    bench.sim.advance(20 * US)
    bench.sim.command("button 0")
    bench.sim.advance(US)
    bench.sim.command("button 1")
    bench.sim.advance(200 * US)
    host.decoder = framing.Decoder("to_host")
    host.replies.clear()

    assert host.commit(number, len(words), check=False).status == 4
    assert read_words(host, words) == old
    assert host.read_register(0x0002) == 0
    bench.sim.close()
