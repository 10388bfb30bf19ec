import json
import os
import shutil
import time

import pytest

from cpu_host import Answer
from harness import BYTE_PS, ROOT, US, Bench, Checker, build
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from npmodel.trace import KIND_GAP, KIND_PACKET, KIND_TIMEOUT, ON_FAULT, ON_PORT, ON_RULE, RUN, STOP
from trace_check import (compare, expected_capture, read_dump, read_part, read_ring, sdram_report,
                         simulator_args)

TRIGGER_RULE, DROP_RULE, CPU_RULE = 30, 31, 40
DRIFT = [(80, -60), (-90, 40), (30, 100), (-100, -20)]
LONG = bool(os.environ.get("TBTOP_LONG"))
TRACE_CONTROL, TRACE_RULE, TRACE_POST, TRACE_STATUS, TRACE_INDEX, TRACE_RING = range(0x10, 0x16)
TRACE_LOST = 0x003B
# an SDRAM refresh is due every 7.5 us
REFRESH_PS = 7500 * 1000


def trace_rules():
    rules = RuleSet([Rule(p + 1, priority=10, action="bypass", port=(p + 1) % 4, in_port=p)
                     for p in range(4)])
    rules.add(Rule(TRIGGER_RULE, priority=20, action="bypass", port=2, dst="10.30.0.1/32"))
    rules.add(Rule(DROP_RULE, priority=20, action="drop", dst="10.31.0.1/32"))
    rules.add(Rule(CPU_RULE, priority=20, action="cpu", dst="10.40.0.1/32"))
    return rules


RULES = trace_rules()
NUMBERS = [rule.number for rule in RULES]


def wire_time(frame):
    return (len(frame) + 8 + 12) * BYTE_PS


def frames(generator, count, special=None):
    """Minimum frames, with the destination of frame n set to special[n]."""
    special = special or {}
    out = []
    for number in range(count):
        if number in special:
            out.append(generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5,
                                       dst=special[number]))
        else:
            kind = "ipv4_udp" if number % 3 else "ipv4_tcp"
            out.append(generator.frame(kind, vlan=None, padding=0, ihl=5))
    return out


def start(simulator, run_dir, **knobs):
    bench = Bench(simulator, run_dir, args=simulator_args(run_dir, **knobs))
    bench.drift(DRIFT)
    bench.start()
    bench.load(compile_rules(RULES))
    return bench


def arm(bench, control, rule=0, post=0, ring=20):
    """Trigger registers and ring size, then the run bit; the capture runs once the status
    says so."""
    bench.host.write_register(TRACE_RULE, rule)
    bench.host.write_register(TRACE_POST, post)
    bench.host.write_register(TRACE_RING, ring)
    bench.host.write_register(TRACE_CONTROL, control)
    status = bench.host.read_register(TRACE_STATUS)
    assert status & 0b1111 == 0b0001, f"trace status 0x{status:x} after the start"
    return dict(control=control, rule=rule, post=post, ring=ring)


def queue(bench, per_port, not_before, spacing=1):
    """Frames on every port given, back to back at line rate when spacing is 1."""
    lines = []
    for port, frame_list in per_port.items():
        at = not_before
        for frame in frame_list:
            lines.append(bench.send(port, frame, not_before=at))
            at += spacing * wire_time(frame)
    bench.queue(lines)


def finish(bench, run_dir, registers, started, stop=False):
    """Stops the capture if asked, reads the ring over the host port, checks every packet
    with the checker and every record with the trace model."""
    if stop:
        bench.host.write_register(TRACE_CONTROL, STOP)
    status = bench.host.read_register(TRACE_STATUS)
    index = bench.host.read_register(TRACE_INDEX)
    got = read_ring(bench.host)
    values = bench.read_counters(Checker.counter_addresses(NUMBERS))
    simulated = bench.sim.now
    result = bench.finish()
    checker = Checker(bench, *result)
    check = checker.run(values, {"trace_lost": (0, 1 << 36)})
    received = bench.cpu.received if bench.cpu else ()
    capture = expected_capture(checker, checker.events, registers, received=received)
    want = capture.readout()
    failures = list(check.failures)
    failures += compare(got, want)
    if (status, index) != (capture.status, capture.index):
        failures.append(f"trace status 0x{status:x} index {index}, model 0x{capture.status:x} "
                        f"index {capture.index}")
    if values[TRACE_LOST] != capture.lost:
        failures.append(f"trace records lost reads {values[TRACE_LOST]}, model {capture.lost}")
    sdram = sdram_report(run_dir)
    summary = dict(check.counts, failures=len(failures), simulated_us=simulated / US,
                   wall_s=round(time.monotonic() - started, 1), records=len(got),
                   status=status, index=index, lost=capture.lost,
                   gaps=[(r["index"], r["gap_count"]) for r in capture.written
                         if r["kind"] == KIND_GAP],
                   sdram=sdram, first_failures=failures[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    assert not failures, "\n".join(failures[:15])
    # the SDRAM model checked the refresh intervals of the whole run
    assert sdram["errors"] == 0 and sdram["checked_refreshes"] >= simulated // REFRESH_PS - 30, sdram
    return checker, capture, got, values


def test_trigger_on_rule(simulator, run_dir):
    """The first record of rule 30 fires the trigger and the capture stops 57 records later,
    while four ports run at line rate."""
    rule_case(simulator, run_dir)


def rule_case(simulator, run_dir):
    started = time.monotonic()
    bench = start(simulator, run_dir)
    registers = arm(bench, RUN | ON_RULE, rule=TRIGGER_RULE, post=57)
    generator = Generator(seed=31)
    special = {1: {20: "10.31.0.1"}, 2: {40: "10.30.0.1", 70: "10.30.0.1"}}
    queue(bench, {port: frames(generator, 100, special.get(port)) for port in range(4)},
          bench.sim.now + 2 * US)
    bench.drain()
    checker, capture, got, values = finish(bench, run_dir, registers, started)
    triggers = [record for _, record in got if record.trigger]
    assert len(triggers) == 1 and triggers[0].rule == TRIGGER_RULE, triggers
    assert got[-58][1] is triggers[0] and capture.stopped
    assert any(record.path == 2 and record.drop_reason == 1 for _, record in got)


def test_trigger_on_port(simulator, run_dir):
    """Port 3 starts 20 us after the other three; its first packet fires the trigger and 100
    records follow."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    registers = arm(bench, RUN | ON_PORT | 3 << 6, post=100)
    generator = Generator(seed=32)
    begin = bench.sim.now + 2 * US
    queue(bench, {port: frames(generator, 80) for port in range(3)}, begin)
    queue(bench, {3: frames(generator, 60)}, begin + 20 * US)
    bench.drain()
    checker, capture, got, values = finish(bench, run_dir, registers, started)
    triggers = [record for _, record in got if record.trigger]
    assert len(triggers) == 1 and triggers[0].port == 3, triggers
    assert all(record.port != 3 for _, record in got[:-101])
    assert len(got) - got.index((triggers[0].index, triggers[0])) == 101


def test_trigger_on_sequence_fault(simulator, run_dir):
    """A CPU packet answered after the timeout: its timeout record fires the trigger and the
    capture stops 10 records later, before the late return comes back."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    bench.write_register(0x0004, 10_000)
    host = bench.attach_cpu(lambda received: Answer("return", 300 * US, received.tag.port))
    registers = arm(bench, RUN | ON_FAULT, post=10)
    generator = Generator(seed=33)
    queue(bench, {0: frames(generator, 60, {2: "10.40.0.1"})}, bench.sim.now + 2 * US, spacing=10)
    bench.drain()
    checker, capture, got, values = finish(bench, run_dir, registers, started)
    triggers = [record for _, record in got if record.trigger]
    assert len(triggers) == 1 and triggers[0].kind == KIND_TIMEOUT, triggers
    assert got[-11][1] is triggers[0]
    assert len(host.sent) == 1 and values[0x0025] == 1 and values[0x0026] == 1


def test_wrapped_ring(simulator, run_dir):
    """A ring of 64 records wraps three times before the rule trigger; after the stop the
    host reads the whole ring from the write index, which holds the 23 records before the
    trigger, the trigger and the 40 after it."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    registers = arm(bench, RUN | ON_RULE, rule=TRIGGER_RULE, post=40, ring=6)
    generator = Generator(seed=35)
    queue(bench, {port: frames(generator, 80, {60: "10.30.0.1"} if port == 1 else None)
                  for port in range(4)}, bench.sim.now + 2 * US)
    bench.drain()
    checker, capture, got, values = finish(bench, run_dir, registers, started)
    assert capture.wrapped and len(got) == 64 and capture.index == got[0][0] != 0
    assert [index for index, _ in got] == [(capture.index + n) % 64 for n in range(64)]
    assert got[23][1].trigger and got[23][1].rule == TRIGGER_RULE


def overflow_run(simulator, run_dir, stall):
    """Four ports at line rate for 200 us, and from 20 us to 150 us after the first frame the
    SDRAM controller only refreshes, so the record FIFO fills and records are dropped."""
    begin = 400 * US
    window = (begin + 20 * US, begin + 150 * US) if stall else None
    bench = start(simulator, run_dir, refresh_window=window)
    registers = arm(bench, RUN)
    assert bench.sim.now < begin - 5 * US, bench.sim.now
    generator = Generator(seed=34)
    queue(bench, {port: frames(generator, 300, {150: "10.31.0.1"}) for port in range(4)}, begin)
    bench.drain()
    return bench, registers


def test_overflow_gap(simulator, run_dir):
    """Records dropped at a full FIFO are reported by gap records with their exact count, and
    the datapath is not held up: every packet is dispatched in the same cycle as in the same
    run without the stall."""
    overflow_case(simulator, run_dir)


def overflow_case(simulator, run_dir):
    started = time.monotonic()
    reference_dir = run_dir + "_reference"
    reference, _ = overflow_run(simulator, reference_dir, stall=False)
    reference.finish()
    bench, registers = overflow_run(simulator, run_dir, stall=True)
    checker, capture, got, values = finish(bench, run_dir, registers, started, stop=True)
    gaps = [record for _, record in got if record.kind == KIND_GAP]
    assert gaps and sum(r.gap_count for r in gaps) == values[TRACE_LOST] > 100, gaps
    assert sum(record.kind == KIND_PACKET for _, record in got) + values[TRACE_LOST] == 1200
    with open(os.path.join(reference_dir, "dispatch.txt")) as first, \
            open(os.path.join(run_dir, "dispatch.txt")) as second:
        assert first.read() == second.read(), "the stall moved a dispatch"
    with open(os.path.join(reference_dir, "tx.txt")) as first, \
            open(os.path.join(run_dir, "tx.txt")) as second:
        assert first.read() == second.read(), "the stall moved a transmitted frame"


def ring_wrap_case(simulator, run_dir, ring_bits):
    """A ring of 2^ring_bits records wraps at line rate on four ports. The whole ring is
    compared with the model through the SDRAM model's memory file, and the oldest and newest
    2,048 records (or the whole ring if smaller) are also read over the host port."""
    started = time.monotonic()
    ring = 1 << ring_bits
    per_port = ring // 4 + 256
    part = min(2048, ring)
    bench = Bench(simulator, run_dir, args=simulator_args(run_dir, dump_records=ring))
    bench.drift(DRIFT)
    bench.start()
    bench.load(compile_rules(RULES))
    registers = arm(bench, RUN, ring=ring_bits)
    generator = Generator(seed=36)
    queue(bench, {port: frames(generator, per_port, {per_port // 2: "10.31.0.1"})
                  for port in range(4)}, bench.sim.now + 2 * US)
    bench.drain(limit=per_port * 700_000 + 200 * US)
    bench.host.write_register(TRACE_CONTROL, STOP)
    status = bench.host.read_register(TRACE_STATUS)
    index = bench.host.read_register(TRACE_INDEX)
    oldest = read_part(bench.host, index, part, ring)
    newest = read_part(bench.host, (index - part) % ring, part, ring)
    values = bench.read_counters(Checker.counter_addresses(NUMBERS))
    simulated = bench.sim.now
    result = bench.finish()
    checker = Checker(bench, *result)
    check = checker.run(values)
    capture = expected_capture(checker, checker.events, registers)
    want = capture.readout()
    failures = list(check.failures)
    failures += compare(read_dump(run_dir, 0, ring, ring), sorted(want, key=lambda w: w[0]))
    failures += compare(oldest, want[:part]) + compare(newest, want[-part:])
    if (status, index) != (capture.status, capture.index):
        failures.append(f"trace status 0x{status:x} index {index}, model "
                        f"0x{capture.status:x} index {capture.index}")
    sdram = sdram_report(run_dir)
    summary = dict(check.counts, failures=len(failures), simulated_us=simulated / US,
                   wall_s=round(time.monotonic() - started, 1), written=len(capture.written),
                   status=status, index=index, lost=capture.lost, sdram=sdram,
                   first_failures=failures[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    assert not failures, "\n".join(failures[:15])
    assert capture.wrapped and capture.lost == 0 and values[TRACE_LOST] == 0
    assert sdram["errors"] == 0 and sdram["checked_refreshes"] >= simulated // REFRESH_PS - 30


if LONG:
    @pytest.mark.long
    def test_full_ring_wrap(simulator, run_dir):
        ring_wrap_case(simulator, run_dir, 20)


# faults planted in copies of the RTL, each caught by a case above: the controller refreshes
# every 8 us instead of 7.5 us, a refused record stays in its register instead of being
# dropped, and the capture writes one record more than the post count
PLANTED = [
    ("refresh", "rtl/mem/sdram_ctrl.sv", "parameter int T_REFI      = 750,",
     "parameter int T_REFI      = 800,", "overflow", r"refresh interval"),
    ("refusal", "rtl/core/trace/trace_capture.sv", "assign drop_all   = running && !rec_ready;",
     "assign drop_all   = 1'b0;", "overflow", r"got/model|records read|lost reads"),
    ("post", "rtl/core/trace/trace_capture.sv", "(triggered && post_left == 32'd1)",
     "(triggered && post_left == 32'd0)", "rule", r"records read|index"),
]

if LONG:
    @pytest.mark.long
    @pytest.mark.parametrize("name, path, good, bad, case, message", PLANTED,
                             ids=[row[0] for row in PLANTED])
    def test_planted_fault_caught(run_dir, name, path, good, bad, case, message):
        text = open(os.path.join(ROOT, path)).read()
        assert text.count(good) == 1, good
        overlay = os.path.join(run_dir, "planted_rtl")
        shutil.rmtree(overlay, ignore_errors=True)
        os.makedirs(overlay)
        with open(os.path.join(overlay, os.path.basename(path)), "w") as planted:
            planted.write(text.replace(good, bad))
        simulator = build(overlay)
        run = {"overflow": overflow_case, "rule": rule_case}[case]
        with pytest.raises((AssertionError, RuntimeError), match=message):
            run(simulator, run_dir)
