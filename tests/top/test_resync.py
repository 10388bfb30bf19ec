import json
import os
import random
import time

import pytest

from harness import US, Bench, SimLink, read_cycles
from nphost import framing
from nphost.compiler import compile as compile_rules
from nphost.framing import CpuTag
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from npmodel.slice import Slice

CORE, USB, HOST_PORT = 5, 7, 8
DOMAIN_RESET = 0x0003
TRACE_CONTROL = 0x0010
DISCARDED, EVENTS_DROPPED = 0x002F, 0x0040
SWEEP_CYCLES = 2048
HOST_COUNTERS = {"commits_applied": 0x002C, "commits_refused": 0x002D,
                 "transactions_aborted": 0x002E, "host_messages_discarded": 0x002F}
IDLE_RUN_TO_HOST = 32776
IDLE_RUN_TO_DEVICE = 1534
TRANSACTION = 0x4A4A
CPU_FRAMES = 200
CPU_SPACING = 2 * US


def rules():
    """Port 0 goes to the CPU and the others around the ring."""
    ruleset = RuleSet([Rule(1, priority=10, action="cpu", in_port=0)])
    for port in range(1, 4):
        ruleset.add(Rule(port + 1, priority=10, action="bypass", port=(port + 1) % 4,
                         in_port=port))
    return ruleset


RULES = rules()


def staged_words():
    """256 action words of rules that no packet reaches. Every address and data byte lies in
    0x04 to 0x07 or 0x40 to 0x7F, which no message type uses, so bytes read out of alignment
    mostly form headers of unknown types."""
    rng = random.Random(5)
    addresses = [high << 8 | low for high in range(4, 8) for low in range(0x40, 0x80)]
    return [(3, address, int.from_bytes(bytes(rng.randrange(0x40, 0x80) for _ in range(8)),
                                        "little")) for address in addresses]


class RecordingLink(SimLink):
    """SimLink that keeps every byte sent and received."""

    def __init__(self, sim):
        super().__init__(sim)
        self.sent = bytearray()
        self.received = bytearray()

    def send(self, data: bytes):
        self.sent += data
        super().send(data)

    def recv(self, timeout: float) -> bytes:
        data = super().recv(timeout)
        self.received += data
        return data

    def received_so_far(self) -> int:
        return len(self.received) + len(self.sim.pending)


def read_codewords(host, words):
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
            assert isinstance(reply, framing.TableData), reply
            stored[table, address] = reply.codeword
    return stored


def image_words(image):
    return [(table, address, data) for table in sorted(image)
            for address, data in sorted(image[table].items())]


class Replay:
    """The host messages that the host port parsed, read from the bytes it accepted (usbi)
    by the interface's rules with a fresh parser after every reset of the host port, and
    played into the model. The model then holds the tables and host counters that the device
    must show."""

    def __init__(self, own):
        self.model = Slice(cycles_per_byte=None)
        self.own = own
        self.own_bytes = {m.encode() for m in own}
        self.decoder = framing.Decoder("to_device")
        self.reset = None
        self.messages = []
        self.foreign = []
        self.restarts = []
        self.released = None

    def run(self, cycles, skip=None):
        accepted = 0
        for cycle, name, values in cycles:
            if name == "usbi":
                if accepted != skip:
                    for message in self.decoder.feed(bytes(values)):
                        self.apply(cycle, message)
                accepted += 1
            elif (name == "usbr" and values[0] == 1) or name == "resetin":
                self.restart(cycle)
            elif name == "reset":
                self.released = cycle
        return self

    def restart(self, cycle):
        self.decoder = framing.Decoder("to_device")
        self.restarts.append(cycle)
        if self.reset == CORE:
            # the core reset also resets the USB bridge's core side, which discards an open
            # transaction as a board reset does (specification, Clocks and resets)
            self.model.reset_host()
            self.model.reset_core()
        elif self.reset in (USB, HOST_PORT):
            self.model.reset_host()
        self.reset = None

    def apply(self, cycle, message):
        # the counters are swept for 2,048 cycles after a core reset, and what they would
        # count in that time is lost
        if self.released is not None and cycle - self.released < SWEEP_CYCLES:
            kept = dict(self.model.counters)
            self._apply(cycle, message)
            self.model.counters.update({a: kept[a] for a in HOST_COUNTERS.values()})
            return
        self._apply(cycle, message)

    def _apply(self, cycle, message):
        model = self.model
        self.messages.append((cycle, message))
        if isinstance(message, framing.Discarded):
            model.count("host_messages_discarded")
            return
        kind = type(message)
        if kind in (framing.RegisterWrite, framing.Begin, framing.Commit, framing.Abort) \
                and message.encode() not in self.own_bytes:
            self.foreign.append((cycle, message))
        if kind is framing.RegisterWrite:
            if message.address == DOMAIN_RESET:
                self.reset = {1 << CORE: CORE, 1 << USB: USB, 1 << HOST_PORT: HOST_PORT}.get(
                    message.data)
            model.write_register(message.address, message.data)
        elif kind is framing.Begin:
            model.begin(message.transaction)
        elif kind is framing.TableWrite:
            model.write(message.table, message.address, message.data)
        elif kind is framing.Commit:
            model.commit(message.transaction, message.count)
        elif kind is framing.Abort:
            model.abort(message.transaction)
        elif kind is framing.TableReadback:
            if message.table > 3 or message.address >= (4096, 6144, 6144, 2048)[message.table]:
                model.count("host_messages_discarded")


def single_gap(longer: bytes, shorter: bytes):
    """(position, length) of the one run of bytes that longer has and shorter lacks, or None
    when shorter is not longer with one run taken out."""
    lost = len(longer) - len(shorter)
    if lost < 0:
        return None
    same = 0
    while same < len(shorter) and longer[same] == shorter[same]:
        same += 1
    # the run can start anywhere in a row of equal bytes before the first difference
    for position in range(same, max(same - 64, 0) - 1, -1):
        if longer[position + lost:] == shorter[position:]:
            return position, lost
    return None


def check_sync(stream: bytes, tag: int):
    """The device's own stream, from a point where it is aligned, holds whole messages only,
    and the sync reply with the tag follows exactly 32,776 idle bytes and a whole message."""
    decoder = framing.Decoder("to_host")
    reply = framing.SyncReply(tag).encode()
    position = stream.find(bytes(IDLE_RUN_TO_HOST) + reply)
    assert position >= 0, f"no sync reply with tag 0x{tag:08X} after a run of {IDLE_RUN_TO_HOST}"
    before = decoder.feed(stream[:position])
    assert decoder.pending() == 0, f"the run starts {decoder.pending()} bytes into a message"
    assert decoder.idle == 0, f"{decoder.idle} idle bytes before the run"
    assert decoder.feed(bytes(IDLE_RUN_TO_HOST)) == [] and decoder.idle == IDLE_RUN_TO_HOST
    after = decoder.feed(stream[position + IDLE_RUN_TO_HOST:])
    assert after[0] == framing.SyncReply(tag), after[:1]
    messages = before + after
    bad = [m for m in messages if isinstance(m, framing.Discarded)]
    assert not bad, f"the device sent {len(bad)} messages that do not parse: {bad[:3]}"
    return messages


class Case:
    """CPU frames going out while a long transaction, CPU returns and a trace read go in, one
    event that breaks the alignment, a sync, and a commit and readback after it."""

    def __init__(self, simulator, run_dir, seed):
        self.started = time.monotonic()
        self.run_dir = run_dir
        self.bench = bench = Bench(simulator, run_dir)
        self.link = RecordingLink(bench.sim)
        self.host = host = bench.host
        host.link = self.link
        host.timeout = 120.0
        bench.start()
        self.image = compile_rules(RULES)
        bench.load(self.image)
        host.write_register(TRACE_CONTROL, 1)
        self.words = staged_words()
        self.summary = {}

        generator = Generator(seed=seed)
        begin = bench.sim.now + 2 * US
        self.cpu_frames = set()
        lines = []
        for number in range(CPU_FRAMES):
            frame = generator.frame("ipv4_udp", vlan=None, padding=72, ihl=5)
            self.cpu_frames.add(frame)
            lines.append(bench.send(0, frame, not_before=begin + number * CPU_SPACING))
        for port in range(1, 4):
            for number in range(150):
                frame = generator.frame("ipv4_udp" if number % 3 else "ipv4_tcp", vlan=None,
                                        padding=0, ihl=5)
                lines.append(bench.send(port, frame, not_before=begin))
        bench.queue(lines)
        bench.sim.run(begin + 40 * US)
        host.poll()
        received = list(host.cpu_frames)
        host.cpu_frames.clear()
        assert len(received) >= 8, len(received)
        self.returns = [framing.CpuReturn(m.tag, 1, m.frame) for m in received[:8]]

    def stream(self, reset=None):
        """The bytes in flight toward the device, with the reset write in the middle of the
        transaction when one is given. The trace read comes first, and the port reads nothing
        else until its answer has gone."""
        head = [framing.TraceRead(0, 256), framing.Begin(TRANSACTION)]
        head += [framing.TableWrite(*word) for word in self.words[:128]]
        tail = [framing.TableWrite(*word) for word in self.words[128:]]
        tail += [framing.Commit(TRANSACTION, len(self.words)), *self.returns]
        tail += [framing.RegisterRead(0x0000, 200 + n) for n in range(4)]
        middle = [framing.RegisterWrite(DOMAIN_RESET, 1 << reset)] if reset is not None else []
        messages = head + middle + tail
        offsets, position = [], 0
        for message in messages:
            offsets.append(position)
            position += len(message.encode())
        return messages, offsets

    def send(self, messages):
        self.stream_start = len(self.link.sent)
        self.link.send(b"".join(m.encode() for m in messages))
        self.stream_end = len(self.link.sent)

    def settle(self):
        """Runs until the chip holds no byte for the device, and 40 us more."""
        sim = self.bench.sim
        for _ in range(300):
            sim.advance(10 * US)
            if int(sim.command("status").split()[10]) == 0:
                sim.advance(40 * US)
                return
        raise AssertionError("the host's bytes never left the USB chip")

    def recover(self):
        """Sync, then the atomic check of the cut transaction, the transaction again and the
        readback of every word the host has written."""
        bench, host = self.bench, self.host
        self.settle()
        self.tag = host.sync()
        assert self.tag in host.sync_replies
        self.summary["host_discarded_before_reply"] = len(host.discarded)
        for queue in (host.replies, host.commits, host.cpu_frames, host.trace_data, host.events):
            queue.clear()

        # the cut transaction is in the tables whole or not at all
        model = bench.model
        old = {(t, a): model.readback(t, a)[0] for t, a, _ in self.words}
        model.begin(0)
        for word in self.words:
            model.write(*word)
        model.commit(0, len(self.words))
        new = {(t, a): model.readback(t, a)[0] for t, a, _ in self.words}
        stored = read_codewords(host, self.words)
        applied = sum(stored[key] == new[key] for key in stored)
        kept = sum(stored[key] == old[key] for key in stored)
        self.summary["in_flight_transaction"] = dict(applied=applied, kept=kept)
        assert (applied, kept) in ((len(self.words), 0), (0, len(self.words))), (applied, kept)

        status = host.write_words(self.words)
        assert status.status == 0, status
        self.readback = read_codewords(host, self.words + image_words(self.image))
        for key, codeword in self.readback.items():
            assert codeword == model.readback(*key)[0], f"table {key[0]} word {key[1]}"
        self.values = bench.read_counters([*HOST_COUNTERS.values(), EVENTS_DROPPED])

        # CPU frames after the reply are whole
        bench.sim.advance(50 * US)
        host.poll()
        frames = list(host.cpu_frames)
        for message in frames:
            CpuTag.unpack(message.tag)
            assert bytes(message.frame) in self.cpu_frames, bytes(message.frame[:16]).hex()
        self.summary["cpu_frames_after_sync"] = len(frames)
        bench.sim.close()

        self.cycles = read_cycles(os.path.join(self.run_dir, "cycles.txt"))
        self.accepted = bytes(v[0] for _, name, v in self.cycles if name == "usbi")
        self.taken = bytes(v[0] for _, name, v in self.cycles if name == "usbo")
        own = framing.Decoder("to_device").feed(bytes(self.link.sent))
        assert not [m for m in own if isinstance(m, framing.Discarded)]
        self.replay = Replay(own).run(self.cycles)

    def check_replay(self, replay=None):
        """Tables and host counters as the model has them after the parsed messages."""
        replay = replay or self.replay
        assert not replay.foreign, f"bytes out of alignment formed {replay.foreign[:3]}; " \
                                   f"the test's stream must be changed"
        for key, codeword in self.readback.items():
            assert codeword == replay.model.readback(*key)[0], f"table {key[0]} word {key[1]}"
        for name, address in HOST_COUNTERS.items():
            want = replay.model.counter(name)
            assert self.values[address] == want, f"{name} (0x{address:04X}) reads " \
                                                 f"{self.values[address]}, model {want}"

    def events_identity(self, messages):
        """Every discarded message raised an event that was sent or dropped and counted."""
        events = [m for m in messages if isinstance(m, framing.Event) and m.code == 1]
        assert self.values[DISCARDED] == len(events) + self.values[EVENTS_DROPPED], \
            (self.values[DISCARDED], len(events), self.values[EVENTS_DROPPED])
        return len(events)

    def save(self):
        values = getattr(self, "values", {})
        parsed = [m for _, m in self.replay.messages] if hasattr(self, "replay") else []
        self.summary.update(wall_s=round(time.monotonic() - self.started, 1),
                            simulated_us=self.bench.sim.now / US,
                            counters={f"0x{a:04X}": v for a, v in values.items()},
                            parsed=len(parsed),
                            discarded=sum(isinstance(m, framing.Discarded) for m in parsed))
        with open(os.path.join(self.run_dir, "summary.json"), "w") as file:
            json.dump(self.summary, file, indent=1)


@pytest.mark.parametrize("domain", [USB, HOST_PORT, CORE], ids=["usb", "host_port", "core"])
def test_reset_in_flight(simulator, run_dir, domain):
    """A reset of the USB domain, the host port or the core, written in the middle of a table
    transaction while CPU frames go out, and the sync that restores alignment."""
    case = Case(simulator, run_dir, seed=70 + domain)
    messages, offsets = case.stream(reset=domain)
    case.send(messages)
    if domain == CORE:
        case.bench.model.reset_core()
    else:
        case.bench.model.reset_host()
    try:
        case.recover()

        # the reset came while the host still had bytes of the stream to send, and the device
        # was in the middle of a message to the host
        cycles, replay = case.cycles, case.replay
        written = next(c for c, m in replay.messages
                       if isinstance(m, framing.RegisterWrite) and m.address == DOMAIN_RESET)
        entry = min(c for c in replay.restarts if c > written)
        before = sum(1 for c, name, _ in cycles if name == "usbi" and c < entry)
        gap = single_gap(bytes(case.link.sent), case.accepted)
        assert gap is not None, "the bytes the device accepted are not the host's less one run"
        case.summary.update(reset_cycle=entry, lost_to_device=gap)
        reads = sum(len(m.encode()) for m in messages if isinstance(m, framing.RegisterRead))
        assert before + reads < case.stream_end, \
            f"the reset came after the host's stream ({before} of {case.stream_end} bytes read)"
        decoder = framing.Decoder("to_host")
        decoder.feed(bytes(v[0] for c, name, v in cycles if name == "usbo" and c < entry))
        case.summary["to_host_cut_at"] = decoder.pending()
        assert decoder.pending() > 0, "no message to the host was in progress at the reset"

        release = max(c for c, name, v in cycles if c > entry and (
            (name == "usbr" and v[0] == 0) or name == "reset"))
        after = bytes(v[0] for c, name, v in cycles if name == "usbo" and c > release)
        check_sync(after, case.tag)
        case.check_replay()
    finally:
        case.save()


@pytest.mark.parametrize("where", ["header", "payload"])
def test_byte_lost_to_device(simulator, run_dir, where):
    """One byte of a table write lost on its way to the device, in the header or the payload."""
    case = Case(simulator, run_dir, seed=80 + len(where))
    messages, offsets = case.stream()
    index = 2 + (100 if where == "header" else 200)
    lost = offsets[index] + (1 if where == "header" else 6)
    assert int(case.bench.sim.command("status").split()[10]) == 0
    case.bench.sim.command(f"usbdrop todevice {lost}")
    case.send(messages)
    try:
        case.recover()

        position = case.stream_start + lost
        sent = bytes(case.link.sent)
        assert case.accepted == sent[:position] + sent[position + 1:], \
            single_gap(sent, case.accepted)
        events = [line.split() for line in open(os.path.join(run_dir, "events.txt"))]
        drops = [e for e in events if e[1] == "44"]
        assert drops == [[drops[0][0], "44", "1", str(sent[position])]], drops
        messages_out = check_sync(case.taken, case.tag)
        case.summary["events"] = case.events_identity(messages_out)
        case.check_replay()
        assert case.values[DISCARDED] > 0
    finally:
        case.save()


@pytest.mark.parametrize("count", [1, 2000], ids=["first", "trace"])
def test_byte_lost_to_host(simulator, run_dir, count):
    """One byte lost on its way to the host, in the message being sent when the trace read
    goes in, or inside the trace answer."""
    case = Case(simulator, run_dir, seed=90 + count % 7)
    messages, _ = case.stream()
    case.send(messages)
    position = case.link.received_so_far() + count
    case.bench.sim.command(f"usbdrop tohost {count}")
    try:
        case.recover()

        taken, received = case.taken, bytes(case.link.received)
        assert received == taken[:position] + taken[position + 1:len(received) + 1], \
            single_gap(taken, received)
        events = [line.split() for line in open(os.path.join(run_dir, "events.txt"))]
        assert [e[1:] for e in events if e[1] == "44"] == [["44", "0", str(taken[position])]]
        decoder = framing.Decoder("to_host")
        decoder.feed(taken[:position])
        kind = taken[position - decoder.pending()] if decoder.pending() else taken[position]
        case.summary["lost_at"] = dict(position=position, into=decoder.pending(), type=kind)
        if count > 1:
            assert kind == framing.TraceData.TYPE, f"the byte lost was in a message of type {kind}"
        messages_out = check_sync(taken, case.tag)
        case.summary["events"] = case.events_identity(messages_out)
        case.check_replay()
        assert case.values[DISCARDED] == 0
    finally:
        case.save()


def plain_bench(simulator, run_dir):
    bench = Bench(simulator, run_dir)
    link = RecordingLink(bench.sim)
    bench.host.link = link
    bench.host.timeout = 120.0
    bench.start()
    return bench, link


def finish_plain(bench, run_dir):
    values = bench.read_counters([*HOST_COUNTERS.values(), EVENTS_DROPPED])
    bench.sim.close()
    cycles = read_cycles(os.path.join(run_dir, "cycles.txt"))
    return values, cycles


def test_idle_bytes_anywhere(simulator, run_dir):
    """Runs of idle bytes of any length between messages are ignored and not counted."""
    bench, link = plain_bench(simulator, run_dir)
    host = bench.host
    rng = random.Random(11)
    words = staged_words()[:40]
    messages = [framing.RegisterWrite(0x0004, 12_345), framing.Begin(7)]
    messages += [framing.TableWrite(*word) for word in words]
    messages += [framing.Commit(7, len(words)), framing.RegisterRead(0x0004, 9)]
    data = bytearray()
    for message in messages:
        data += bytes(rng.choice([0, 1, 2, 3, 7, 100, 1600])) + message.encode()
    link.send(bytes(data) + bytes(5))
    reply = host._wait(lambda: host.replies.pop(9, None), "register data")
    assert reply.data == 12_345
    status = host._wait(lambda: host.commits.pop(7, None), "commit status")
    assert status.status == 0
    stored = read_codewords(host, words)
    bench.model.begin(7)
    for word in words:
        bench.model.write(*word)
    bench.model.commit(7, len(words))
    assert all(stored[t, a] == bench.model.readback(t, a)[0] for t, a, _ in words)
    values, cycles = finish_plain(bench, run_dir)
    assert values[DISCARDED] == 0 and values[EVENTS_DROPPED] == 0, values
    assert not host.events and not host.discarded


def test_over_long_length(simulator, run_dir):
    """A length over 1,531 discards the header alone and the next byte is read as a type byte,
    while a bad message no longer than that is discarded with its payload. Each raises an
    event with its type and length."""
    bench, link = plain_bench(simulator, run_dir)
    host = bench.host
    inner = framing.RegisterRead(0x0000, 31).encode()
    # the first three lose their header alone, so the register read behind each is read
    cases = [
        bytes([0x55]) + (1532).to_bytes(2, "little"),
        bytes([framing.CpuReturn.TYPE]) + (1532).to_bytes(2, "little"),
        bytes([0x7E]) + (0xFFFF).to_bytes(2, "little"),
        bytes([0x55]) + (1531).to_bytes(2, "little") + inner + bytes(1531 - len(inner)),
        bytes([framing.RegisterWrite.TYPE, 5, 0]) + bytes([4, 0, 1, 0, 0]),
        bytes([framing.Sync.TYPE, 5, 0]) + bytes(5),
        bytes([framing.CpuReturn.TYPE, 9, 0]) + bytes(9),
    ]
    for number, data in enumerate(cases):
        events = len(host.events)
        tag = 40 + number
        link.send(data + framing.RegisterRead(0x0000, tag).encode())
        reply = host._wait(lambda: host.replies.pop(tag, None), "register data")
        assert reply.data == 0x4E500102
        host._wait(lambda: True if len(host.events) > events else None, "event")
        event = host.events[-1]
        length = int.from_bytes(data[1:3], "little")
        assert (event.code, event.argument) == (1, data[0] | length << 8), (number, event)
    assert 31 not in host.replies
    assert host.read_register(0x0004) == 50_000
    assert not host.sync_replies

    # a burst of bad headers: each event is sent or counted as dropped
    events = len(host.events)
    link.send(bytes([0x55, 0xFF, 0xFF]) * 10)
    assert host.read_register(0x0000) == 0x4E500102
    bench.sim.advance(20 * US)
    host.poll()
    values, cycles = finish_plain(bench, run_dir)
    sent_events = len(host.events) - events
    assert values[DISCARDED] == len(cases) + 10, values
    assert sent_events + values[EVENTS_DROPPED] == 10, (sent_events, values[EVENTS_DROPPED])
    taken = bytes(v[0] for _, name, v in cycles if name == "usbo")
    out = framing.Decoder("to_host").feed(taken)
    assert sum(isinstance(m, framing.Event) for m in out) == len(cases) + sent_events


def test_sync_reply_tags(simulator, run_dir):
    """Each sync reply carries the host's tag after exactly 32,776 idle bytes, follows a trace
    answer in progress whole, and comes before the answer to a message sent behind the sync."""
    bench, link = plain_bench(simulator, run_dir)
    host = bench.host
    tags = [0x00000000, 0xFFFFFFFF, 0x89ABCDEF]
    for tag in tags:
        assert host.sync(tag=tag) == tag

    host.send(framing.TraceRead(0, 1024))
    assert host.sync(tag=0x13579BDF) == 0x13579BDF
    traces = list(host.trace_data)
    assert len(traces) == 1 and len(traces[0].records) == 32 * 1024

    link.send(bytes(IDLE_RUN_TO_DEVICE) + framing.Sync(0x2468ACE0).encode()
              + framing.RegisterRead(0x0000, 77).encode())
    reply = host._wait(lambda: host.replies.pop(77, None), "register data")
    assert reply.data == 0x4E500102 and host.sync_replies[-1] == 0x2468ACE0
    values, cycles = finish_plain(bench, run_dir)
    assert values[DISCARDED] == 0

    taken = bytes(v[0] for _, name, v in cycles if name == "usbo")
    assert bytes(link.received) == taken[:len(link.received)]
    out = framing.Decoder("to_host").feed(taken)
    kinds = [type(m).__name__ for m in out]
    replies = [n for n, m in enumerate(out) if isinstance(m, framing.SyncReply)]
    assert [out[n].tag for n in replies] == tags + [0x13579BDF, 0x2468ACE0]
    assert kinds[replies[3] - 1] == "TraceData", kinds[replies[3] - 3:replies[3] + 1]
    assert out[replies[4] + 1] == framing.RegisterData(77, 0x4E500102)
    decoder = framing.Decoder("to_host")
    position = 0
    for tag in tags + [0x13579BDF, 0x2468ACE0]:
        reply = framing.SyncReply(tag).encode()
        end = taken.index(reply, position)
        decoder.feed(taken[position:end])
        assert decoder.pending() == 0 and decoder.idle == IDLE_RUN_TO_HOST, (tag, decoder.idle)
        assert taken[end - IDLE_RUN_TO_HOST:end] == bytes(IDLE_RUN_TO_HOST)
        decoder = framing.Decoder("to_host")
        decoder.feed(reply)
        position = end + len(reply)


def test_checks_see_planted_faults(simulator, run_dir):
    """The sync and replay checks fail on a wrong expected tag and on a replay that is one
    accepted byte short."""
    case = Case(simulator, run_dir, seed=99)
    messages, offsets = case.stream()
    lost = offsets[102] + 1
    case.bench.sim.command(f"usbdrop todevice {lost}")
    case.send(messages)
    case.recover()
    check_sync(case.taken, case.tag)
    case.check_replay()
    with pytest.raises(AssertionError, match="no sync reply with tag"):
        check_sync(case.taken, case.tag ^ 1)
    skipped = Replay(case.replay.own).run(case.cycles, skip=case.stream_start + offsets[60] + 1)
    with pytest.raises(AssertionError, match="host_messages_discarded"):
        case.check_replay(skipped)
