import json
import os
import time
from fractions import Fraction

import pytest

from cpu_host import CORE_PS, ORDER_COUNTERS, Answer, CpuChecker, CpuHost, counter_addresses
from harness import US, Bench
from nphost.compiler import compile as compile_rules
from order_cases import (LINE_RATE_CYCLES, Arrival, case_files, case_frames, frame_number,
                         load_case, path_rules, stream)

RULES = path_rules()
NUMBERS = [rule.number for rule in RULES]
TIMEOUT = 50_000
GAP = 5 * US


def number_of(received):
    return frame_number(received.frame)


def start(simulator, run_dir, registers=None):
    bench = Bench(simulator, run_dir)
    bench.start()
    bench.load(compile_rules(RULES))
    for address, value in (registers or {}).items():
        bench.write_register(address, value)
    return bench


def queue(bench, arrivals):
    """Frames onto their PHYs, each not before its arrival time in core cycles."""
    begin = bench.sim.now + GAP
    bench.queue([bench.send(a.port, a.frame, not_before=begin + int(a.time * CORE_PS))
                 for a in sorted(arrivals)])
    return begin


def finish(bench, host, run_dir, started, exact_counters=None):
    values = bench.read_counters(counter_addresses(NUMBERS))
    simulated = bench.sim.now
    result = bench.finish()
    checker = CpuChecker(bench, host, *result)
    check = checker.run(values, exact_counters)
    summary = dict(check.counts, failures=len(check.failures), simulated_us=simulated / US,
                   wall_s=round(time.monotonic() - started, 1), sent=len(bench.sent),
                   cpu_frames=len(host.received), answers=len(host.sent),
                   counters={f"0x{a:04X}": v for a, v in sorted(values.items()) if v},
                   model={name: checker.replay.counter(name) for name in ORDER_COUNTERS},
                   model_egress_full=[checker.replay.port_counter(p, "egress_full")
                                      for p in range(4)],
                   first_failures=check.failures[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    assert not check.failures, checker.fail_summary()
    return checker, values


def by_number(delays, port=None, kind="return"):
    """A host that answers the frames whose number is in delays after that many ps."""
    def policy(received):
        delay = delays.get(number_of(received))
        if delay is None:
            return None
        return Answer(kind, delay, received.tag.port if port is None else port)
    return policy


# the order cases, played through the host port

CASE_SCALE = 5


def case_arrivals(case):
    """Frames at their case times, and host answers measured from the frame's dispatch in
    the case. An answer that the case places within 20 us of the timeout is moved 20 us to the
    side the case intends, because a return crosses the bridge in a few microseconds that the
    case does not model."""
    timeout = case_timeout(case)
    frames = case_frames(case)
    dispatched = {e["dispatch"]["packet"]: e["at"] for e in case["events"] if "dispatch" in e}
    arrivals, answers = [], {}
    for event in case["events"]:
        if "ingress" in event:
            name = event["ingress"]["packet"]
            data, packet = frames[name]
            arrivals.append(Arrival(Fraction(event["at"], CASE_SCALE), packet["port"], name, data))
        for kind in ("return", "discard"):
            if kind in event:
                name = event[kind]["packet"]
                delay = (event["at"] - dispatched[name]) // CASE_SCALE
                expired = any("expire" in e and e["expire"]["packet"] == name
                              and e["at"] <= event["at"] for e in case["events"])
                if abs(delay - timeout) < 1000:
                    delay = timeout + 1000 if expired else timeout - 1000
                answers[frame_number(frames[name][0])] = (kind, delay * CORE_PS,
                                                          frames[name][1]["port"])
    return arrivals, answers


def case_timeout(case):
    return (case.get("config") or {}).get("timeout_cycles", TIMEOUT) // CASE_SCALE


@pytest.mark.parametrize("path", case_files(), ids=lambda p: os.path.basename(p)[:-5])
def test_order_case(simulator, run_dir, path):
    """Order-protocol chapter, Directed test cases, on the image with every time and the
    timeout divided by five. The hold-slot and returned-frame sizes of a case are not applied,
    because the image is built at full size."""
    started = time.monotonic()
    case = load_case(path)
    timeout = case_timeout(case)
    bench = start(simulator, run_dir, {0x0004: timeout})
    arrivals, answers = case_arrivals(case)

    def policy(received):
        answer = answers.get(number_of(received))
        if answer is None:
            return None
        kind, delay, port = answer
        return Answer(kind, delay, port)

    host = CpuHost(bench, policy)
    queue(bench, arrivals)
    host.drain(limit=4 * timeout * CORE_PS + 2000 * US)
    host.run_until(bench.sim.now + timeout * CORE_PS + 20 * US)
    finish(bench, host, run_dir, started)


# traffic inside the CPU budget and the hold envelope, checked exactly

def test_cpu_budget(simulator, run_dir):
    """Four ports at 90% load, eight flows each in their own domains, 2% of packets to the CPU
    with frames of 64 to 118 bytes, returned after 40 us. Every packet is checked exactly."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    arrivals = []
    spacing = LINE_RATE_CYCLES * 10 / 9
    for port in range(4):
        for flow in range(8):
            number = 8 * port + flow
            cpu = lambda n, f=flow: (n + 3 * f) % 50 == 7
            arrivals += stream(number, 1000 + 37 * number, port, flow * spacing + 7 * port,
                               125, spacing=8 * spacing,
                               paths=lambda n, cpu=cpu: "cpu" if cpu(n) else "bypass",
                               length=lambda n, cpu=cpu: 64 + (n * 7) % 55 if cpu(n) else 64)
    host = CpuHost(bench, lambda r: Answer("return", 40 * US, r.tag.port))
    queue(bench, arrivals)
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    assert values[0x0021] == sum(1 for a in arrivals if a.frame[15] >> 2 == 10)
    assert values[0x0021] >= 60 and values[0x0027] == values[0x0021]


def test_cpu_frame_sizes(simulator, run_dir):
    """CPU frames from 64 to 118 bytes, each returned to another port, checked bit for bit."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    arrivals = []
    for n, length in enumerate(range(64, 119, 3)):
        arrivals += stream(100 + n, 1200 + n, n % 4, n * 400, 1, length=length,
                           paths=lambda k: "cpu")
        arrivals += stream(100 + n, 1200 + n, n % 4, n * 400 + 40, 3, first=1)
    host = CpuHost(bench, lambda r: Answer("return", 20 * US, r.tag.port))
    queue(bench, arrivals)
    host.drain()
    finish(bench, host, run_dir, started)


def test_r1_two_cpu_packets_one_flow(simulator, run_dir):
    """Design review R1, scaled to a 200 us timeout: two CPU packets of one flow outstanding; the
    first is returned within the timeout and the second, dispatched 100 us later, past its own
    timeout."""
    started = time.monotonic()
    timeout = 10_000
    bench = start(simulator, run_dir, {0x0004: timeout})
    arrivals = stream(1, 100, 0, 0, 48, spacing=500,
                      paths=lambda n: "cpu" if n in (0, 10) else "bypass")
    numbers = [frame_number(a.frame) for a in arrivals]
    host = CpuHost(bench, by_number({numbers[0]: 180 * US, numbers[10]: 220 * US}))
    queue(bench, arrivals)
    host.drain(limit=2000 * US)
    checker, values = finish(bench, host, run_dir, started)
    assert (values[0x0025], values[0x0026], values[0x0027]) == (1, 1, 1)

    # the frames held behind the second CPU packet leave one timeout after its dispatch, and
    # no frame waits longer than that
    dispatch = {frame_number(s.frame): p["time"] for p, s, _, _ in checker.packets}
    tx = {frame_number(frame): start for start, _, frame in checker.tx[0]}
    second = dispatch[numbers[10]]
    first_after = min(tx[n] for n in numbers[11:] if tx[n] > second + 100 * US)
    assert second + timeout * CORE_PS <= first_after <= second + (timeout + 64) * CORE_PS + 5 * US
    for n in numbers[1:10] + numbers[11:]:
        assert tx[n] - dispatch[n] <= (timeout + 64) * CORE_PS + 5 * US, n


@pytest.mark.parametrize("round_trip,overflow", [(50, False), (200, True)], ids=["50us", "200us"])
def test_r2_flow_switches_cpu_to_bypass(simulator, run_dir, round_trip, overflow):
    """Design review R2: a line-rate flow whose first packet goes to the CPU. With a 50 us
    round trip nothing is lost; with 200 us the excess is counted as hold overflow, delivered
    order is kept and the other flows are untouched."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    count = 120 if not overflow else 350
    heavy = stream(1, 200, 0, 500, count, paths=lambda n: "cpu" if n == 0 else "bypass")
    steady = stream(2, 201, 1, 0, 500)
    light = stream(3, 202, 2, 0, 40, spacing=500, paths=lambda n: "cpu" if n % 10 == 0 else "bypass")
    first = frame_number(heavy[0].frame)

    def policy(received):
        # the frame reaches the host about 4 us after dispatch
        delay = (round_trip - 4) * US if number_of(received) == first else 60 * US
        return Answer("return", delay, received.tag.port)

    host = CpuHost(bench, policy)
    queue(bench, heavy + steady + light)
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    if overflow:
        # the 128 packets after the CPU packet fill the domain limit, and the run of drops
        # starts at the next one
        assert values[0x0024] + values[0x0100 + 8] == count
        delivered = {frame_number(f) for _, _, f in checker.tx[0]}
        missing = [n for n, a in enumerate(heavy) if frame_number(a.frame) not in delivered]
        assert missing == list(range(129, 129 + values[0x0024])), missing[:3]
    else:
        assert values[0x0024] == 0 and values[0x0100 + 8] == count


def test_r3_hold_on_a_line_rate_port(simulator, run_dir):
    """Design review R3: four ports at line rate. Port 1 carries four flows in their own
    domains, and one CPU packet of each holds its flow for about 120 us at the same time, so
    about 180 cells are held. The released frames stand in port 1's queue, which has no spare
    rate, and end in egress drops counted at port 1 only; the other three lose nothing."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    arrivals = []
    for port in (0, 2, 3):
        arrivals += stream(10 + port, 300 + port, port, port * 7, 700)
    for flow in range(4):
        arrivals += stream(20 + flow, 311 + 10 * flow, 1, 7 + flow * LINE_RATE_CYCLES, 175,
                           spacing=4 * LINE_RATE_CYCLES,
                           paths=lambda n: "cpu" if n == 20 else "bypass")
    host = CpuHost(bench, lambda r: Answer("return", 116 * US, r.tag.port))
    queue(bench, arrivals)
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    full = [values[0x0100 + 32 * port + 10] for port in range(4)]
    assert full[0] == full[2] == full[3] == 0 and full[1] > 0
    assert values[0x0100 + 32 + 8] + full[1] == 700 and values[0x0024] == 0


def test_r4_unmatched_line_rate_flow(simulator, run_dir):
    """Design review R4: an unmatched flow at line rate fills the to-host queue. The excess is
    counted as CPU-queue drops, every packet is accounted for, and a commit is answered while
    the to-host stream is saturated."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    flood = stream(20, 400, 2, 0, 744, paths=lambda n: "unmatched")
    other = stream(21, 401, 0, 3, 744)
    host = CpuHost(bench, lambda r: Answer("return", 20 * US, 3))
    queue(bench, flood + other)
    host.run_until(bench.sim.now + 300 * US)
    sent_at = bench.sim.now
    status = bench.commit([(3, 3, compile_rules(RULES)[3][3])])
    latency = bench.sim.now - sent_at
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    cpu, drops = values[0x0021], values[0x0023]
    assert drops > 0 and cpu + drops == 744 and values[0x002A] == 744
    assert values[0x0027] + values[0x0026] == cpu == len(host.received)
    assert values[0x0100 + 32 * 3 + 8] == cpu
    assert drops == checker.replay.counter("cpu_queue_drops")
    # the interface gives no figure for this; a commit that waits a whole timeout is starved
    with open(os.path.join(run_dir, "commit_latency.txt"), "w") as file:
        file.write(f"{latency / US:.1f} us\n")
    assert status.status == 0 and latency <= TIMEOUT * CORE_PS, latency / US


def test_s1_drop_tokens_behind_a_timeout(simulator, run_dir):
    """Design review S1: a line-rate flow behind a CPU packet that is never answered leaves
    about 1,360 hold-overflow drop tokens within the 1 ms timeout, and another domain keeps
    using the CPU path without a CPU-queue drop."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    heavy = stream(30, 500, 0, 0, 1530, paths=lambda n: "cpu" if n == 0 else "bypass")
    other = stream(31, 501, 1, 5, 120, spacing=500, paths=lambda n: "cpu" if n % 4 == 0 else "bypass")
    never = frame_number(heavy[0].frame)
    host = CpuHost(bench, lambda r: None if number_of(r) == never else Answer("return", 30 * US, 1))
    queue(bench, heavy + other)
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    assert values[0x0025] == 1 and values[0x0023] == 0
    assert values[0x0024] + values[0x0100 + 8] == 1529
    delivered = {frame_number(f) for _, _, f in checker.tx[0]}
    missing = [n for n, a in enumerate(heavy) if frame_number(a.frame) not in delivered]
    assert missing == [0] + list(range(129, 129 + values[0x0024])), missing[:3]


def test_s3_returns_never_blocked(simulator, run_dir):
    """Design review S3: 256 CPU packets of one domain reserve the whole returned-frame area,
    the next one is a CPU-queue drop, and returns sent in reverse order are all matched. This
    drives the CPU path past its budget on purpose."""
    started = time.monotonic()
    bench = start(simulator, run_dir, {0x0004: 150_000})
    arrivals = stream(40, 600, 2, 0, 257, spacing=100, paths=lambda n: "cpu")
    first = frame_number(arrivals[0].frame)
    host = CpuHost(bench, lambda r: Answer("return", (1000 - 5 * (number_of(r) - first)) * US, 2))
    queue(bench, arrivals)
    host.drain(limit=4000 * US)
    checker, values = finish(bench, host, run_dir, started)
    assert values[0x0023] == 1 and values[0x0027] == 256 and values[0x0029] == 0


def test_s4_long_frames_released_on_an_idle_port(simulator, run_dir):
    """Design review S4: five held 1,518-byte frames (120 cells) released at once on an idle
    port are all delivered."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    arrivals = stream(50, 700, 3, 0, 1, paths=lambda n: "cpu")
    arrivals += stream(50, 700, 3, 100, 5, spacing=13 * 50, length=1518, first=1)
    host = CpuHost(bench, lambda r: Answer("return", 100 * US, 3))
    queue(bench, arrivals)
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    assert values[0x0100 + 32 * 3 + 8] == 6 and values[0x0100 + 32 * 3 + 10] == 0


def test_collision_return_against_timeout(simulator, run_dir):
    """Interface, Collisions: returns sent from 6 us before to 6 us after their slot's timeout,
    one flow each. Every CPU packet is either matched and delivered in order or skipped and
    late, never both, and the counters agree with the egress order."""
    started = time.monotonic()
    bench = start(simulator, run_dir, {0x0004: 10_000})
    offsets = [-6, -3, -1, 0, 1, 3, 6]
    arrivals, delays = [], {}
    for n, offset in enumerate(offsets):
        flow = stream(60 + n, 900 + n, n % 4, n * 2000, 2, spacing=200,
                      paths=lambda k: "cpu" if k == 0 else "bypass")
        arrivals += flow
        # the frame reaches the host about 4 us after dispatch
        delays[frame_number(flow[0].frame)] = (200 - 4 + offset) * US
    host = CpuHost(bench, by_number(delays))
    queue(bench, arrivals)
    host.drain(limit=5000 * US)
    checker, values = finish(bench, host, run_dir, started)
    late = 0
    for n in range(len(offsets)):
        cpu, held = arrivals[2 * n].frame, arrivals[2 * n + 1].frame
        out = [frame for _, _, frame in checker.tx[n % 4] if frame in (cpu, held)]
        assert out in ([cpu, held], [held, cpu]), n
        late += out == [held, cpu]
    assert values[0x0025] == values[0x0026] == late
    assert values[0x0027] == len(offsets) - late


@pytest.mark.parametrize("field", ["epoch", "domain", "sequence", "slot"])
def test_return_with_another_tag_is_late(simulator, run_dir, field):
    """Interface, CPU tag: a return whose tag differs from the outstanding packet's in one field
    is a late return, forwarded at once and counted, and the return with the true tag is then
    matched and releases the held packets in order."""
    import copy
    started = time.monotonic()
    bench = start(simulator, run_dir)
    arrivals = stream(70, 950, 1, 0, 6, spacing=200, paths=lambda n: "cpu" if n == 0 else "bypass")
    first = frame_number(arrivals[0].frame)
    state = {}

    def policy(received):
        if number_of(received) != first:
            return None
        state["tag"] = received.tag
        wrong = copy.copy(received.tag)
        setattr(wrong, field, getattr(wrong, field) ^ 1)
        # the wrong tag goes out at once, the true one 40 us later, both from the same frame
        return Answer("return", 10 * US, 2, frame=received.frame, tag=wrong)

    host = CpuHost(bench, policy)
    queue(bench, arrivals)
    host.run_until(bench.sim.now + 60 * US)
    assert len(host.sent) == 1
    bench.host.return_frame(state["tag"], 1, host.received[0].frame)
    host.sent.append(type(host.sent[0])(bench.sim.now, "return", state["tag"], 1,
                                        host.received[0].frame, host.received[0]))
    host.drain()
    checker, values = finish(bench, host, run_dir, started)
    assert (values[0x0026], values[0x0027], values[0x0025]) == (1, 1, 0)
    assert [f for _, _, f in checker.tx[1]] == [a.frame for a in arrivals]
    assert [f for _, _, f in checker.tx[2]] == [arrivals[0].frame]


def test_discards(simulator, run_dir):
    """Order-protocol chapter, Return, discard and release: a discard of the head releases the
    packets held behind it, a discard of a packet behind an outstanding one voids it in place,
    and a discard after the timeout is counted with the late returns and forwards nothing."""
    started = time.monotonic()
    bench = start(simulator, run_dir, {0x0004: 10_000})
    head = stream(80, 960, 0, 0, 4, spacing=200, paths=lambda n: "cpu" if n == 0 else "bypass")
    inner = stream(81, 961, 1, 100, 5, spacing=200,
                   paths=lambda n: "cpu" if n in (0, 2) else "bypass")
    late = stream(82, 962, 2, 200, 3, spacing=200, paths=lambda n: "cpu" if n == 0 else "bypass")
    number = lambda arrivals, n: frame_number(arrivals[n].frame)
    answers = {number(head, 0): ("discard", 30), number(inner, 0): ("return", 60),
               number(inner, 2): ("discard", 20), number(late, 0): ("discard", 260)}

    def policy(received):
        kind, delay = answers[number_of(received)]
        return Answer(kind, delay * US, received.tag.port)

    host = CpuHost(bench, policy)
    queue(bench, head + inner + late)
    host.drain()
    host.run_until(bench.sim.now + 250 * US)
    checker, values = finish(bench, host, run_dir, started)
    assert (values[0x0028], values[0x0026], values[0x0027], values[0x0025]) == (2, 1, 1, 1)
    assert [f for _, _, f in checker.tx[0]] == [a.frame for a in head[1:]]
    assert [f for _, _, f in checker.tx[1]] == [a.frame for n, a in enumerate(inner) if n != 2]
    assert [f for _, _, f in checker.tx[2]] == [a.frame for a in late[1:]]


TRACE_FIELDS = ("kind", "port", "path", "rule", "generation", "domain", "sequence", "length",
                "flags", "engine_valid", "engine_error", "drop_reason", "tree_rule", "flow_rule",
                "dest_rule")


def test_trace_records(simulator, run_dir):
    """Interface, Trace record: one record per dispatched packet, a sequence-fault record per
    timeout and one per late return, against the model's records. Hold slots are compared with
    the CPU tags that reached the host, since the model numbers its slots on its own."""
    started = time.monotonic()
    bench = start(simulator, run_dir, {0x0004: 10_000})
    bench.host.write_register(0x0010, 1)
    late = stream(90, 970, 0, 0, 4, spacing=200, paths=lambda n: "cpu" if n == 0 else "bypass")
    matched = stream(91, 971, 1, 50, 4, spacing=200,
                     paths=lambda n: ("cpu", "bypass", "drop", "bypass")[n])
    delays = {frame_number(late[0].frame): 260 * US, frame_number(matched[0].frame): 30 * US}
    host = CpuHost(bench, by_number(delays, port=3))
    queue(bench, late + matched)
    host.drain()
    bench.host.write_register(0x0010, 2)
    bench.sim.advance(20 * US)
    status = bench.host.read_register(0x0013)
    records = bench.host.read_capture()
    checker, values = finish(bench, host, run_dir, started)

    assert status & 0b100, f"trace status 0x{status:x}"
    # the ring lives in the SDRAM, so a testbench without a memory behind the SDRAM pins
    # reads back zeros
    assert any(r.pack() for r in records), (f"all {len(records)} trace records read zero; the "
                                           f"testbench has no SDRAM model")
    slots = {(r.tag.domain, r.tag.sequence): r.tag.slot for r in host.received}
    for kind in (0, 1, 2):
        got = [r for r in records if r.kind == kind]
        want = [r for r in checker.replay.trace if r.get("kind", 0) == kind]
        assert len(got) == len(want), (kind, len(got), len(want))
        for record, model in zip(got, want):
            model = dict(model, sequence=model.get("seq", 0))
            differ = {name: (getattr(record, name), model.get(name, 0)) for name in TRACE_FIELDS
                      if getattr(record, name) != model.get(name, 0)}
            assert not differ, (kind, differ)
            slot = slots.get((record.domain, record.sequence))
            if kind or record.path == 1:
                assert record.slot == slot, (kind, record.slot, slot)
    assert [r.kind for r in records if r.kind] == [1, 2]


def test_error_packets_to_cpu(simulator, run_dir):
    """Interface, CPU tag: a double ECC error in the tree root sends every packet to the CPU with
    the error flag and rule 0; the host returns them and they leave in order."""
    started = time.monotonic()
    bench = start(simulator, run_dir)
    image = compile_rules(RULES)
    root = 4 * (image[0].get(1, 0) & 0x1FF)
    for address, value in ((0x0009, 0b11 << 7), (0x000A, 0), (0x000B, 0), (0x0008, 1)):
        bench.write_register(address, value)
    bench.commit([(0, 2 * root, image[0].get(2 * root, 0)),
                  (0, 2 * root + 1, image[0].get(2 * root + 1, 0))])
    arrivals = stream(95, 980, 2, 0, 12, spacing=300)
    host = CpuHost(bench, lambda r: Answer("return", 20 * US, 2))
    queue(bench, arrivals)
    host.drain()
    checker, values = finish(bench, host, run_dir, started,
                             exact_counters={"ecc_double_walkers": (12, 12)})
    assert [(r.tag.error, r.tag.no_match, r.rule) for r in host.received] == [(1, 0, 0)] * 12
    assert values[0x002B] == 12 and values[0x0021] == 12
    assert [f for _, _, f in checker.tx[2]] == [a.frame for a in arrivals]
