import os
from fractions import Fraction

import pytest

from npmodel.slice import Slice
from order_cases import (LINE_RATE_CYCLES, HostAnswer, ModelHost, case_files, check_case,
                         expiry_cycle, frame, load_case, load_tables, path_dscp, run_case, stream)


@pytest.mark.parametrize("path", case_files(), ids=lambda p: os.path.basename(p)[:-5])
def test_order_case(path):
    """Order-protocol chapter, Directed test cases: each case file on the model."""
    case = load_case(path)
    failures = check_case(case, run_case(case))
    assert not failures, "\n".join(failures)


def test_case_files_present():
    assert len(case_files()) >= 13


# directed tests of the design review rows; times are core cycles at 50 MHz

US = 50
TIMEOUT = 50_000


def slice_model(timeout=TIMEOUT, wire=True, auto_fetch=True):
    model = Slice(cycles_per_byte=Fraction(2, 5) if wire else None, auto_fetch=auto_fetch)
    load_tables(model)
    model.write_register(0x0004, timeout)
    return model


def egress_names(model, port, packets):
    by_frame = {packet.frame: name for name, packet in packets.items()}
    return [by_frame[r.frame] + ("-late" if r.kind == "late" else "") for r in model.egress[port]]


def in_order(delivered, sent):
    """delivered is a subsequence of sent."""
    position = iter(sent)
    return all(name in position for name in delivered)


def accounting(model, packets):
    """Packets read equal bypass, CPU and the three dispatch drops, overall and per port."""
    read = model.counter("packets_read")
    paths = ("bypass", "cpu", "rule_drops", "cpu_queue_drops", "hold_overflow_drops")
    assert read == sum(model.counter(name) for name in paths) == len(packets)
    for port in range(4):
        mine = [p for p in packets.values() if p.port == port]
        assert model.port_counter(port, "rx_frames") == len(mine)
        assert len(mine) == sum(p.path in ("bypass", "cpu") or p.drop_reason in (1, 2, 3, 4, 5)
                                for p in mine)
    for port in range(4):
        sent = model.port_counter(port, "tx_frames")
        assert sent == len(model.egress[port])


def test_r1_two_cpu_packets_one_flow():
    """Design review R1: one timeout entry per CPU packet. C1 is returned within the timeout,
    C3 of the same flow is dispatched 500 us later and returned past its own timeout."""
    model = slice_model()
    paths = lambda n: "cpu" if n in (0, 50) else "bypass"
    arrivals = stream(1, 100, 0, 0, 240, spacing=10 * US, paths=paths)
    delays = {"f1.0": 900 * US, "f1.50": 1100 * US}
    host = ModelHost(model, lambda name, packet: HostAnswer("return", delays[name], 0))
    packets = host.run(arrivals, 4000 * US)

    assert host.answers == {"f1.0": "matched", "f1.50": "late"}
    assert model.counter("timeouts") == 1 and model.counter("late_returns") == 1
    assert model.counter("returns_matched") == 1 and model.counter("hold_overflow_drops") == 0
    fault = [r for r in model.trace if r.get("kind") == 1]
    assert len(fault) == 1 and fault[0]["seq"] == packets["f1.50"].seq
    # the second CPU packet is skipped one timeout after its own dispatch, not the first one's
    assert fault[0]["timestamp"] >= packets["f1.50"].time + TIMEOUT

    got = egress_names(model, 0, packets)
    order = [a.name for a in arrivals if a.name != "f1.50"]
    assert [name for name in got if name != "f1.50-late"] == order
    assert got.count("f1.50-late") == 1
    late = next(r for r in model.egress[0] if r.kind == "late")
    assert late.time >= packets["f1.50"].time + delays["f1.50"]
    for record in model.egress[0]:
        if record.kind == "held":
            assert record.released - record.packet.time <= TIMEOUT + 64, record.packet.index


@pytest.mark.parametrize("round_trip,overflow", [(50, False), (200, True)], ids=["50us", "200us"])
def test_r2_flow_switches_cpu_to_bypass(round_trip, overflow):
    """Design review R2: a line-rate flow whose first packet goes to the CPU and the rest to
    bypass. Inside the envelope (rate x round trip under 128 cells) nothing is lost; past it the
    excess is counted as hold overflow and what is delivered stays in order. Other flows, one
    with holds of its own, are untouched."""
    model = slice_model()
    count = 120 if not overflow else 350
    heavy = stream(1, 200, 0, 10 * US, count, paths=lambda n: "cpu" if n == 0 else "bypass")
    steady = stream(2, 201, 1, 0, 500)
    light = stream(3, 202, 2, 0, 40, spacing=10 * US,
                   paths=lambda n: "cpu" if n % 10 == 0 else "bypass")
    delays = lambda name, packet: HostAnswer("return", (round_trip if name.startswith("f1.")
                                                       else 60) * US, packet.port)
    host = ModelHost(model, delays)
    packets = host.run(heavy + steady + light, 2000 * US)

    sent = [a.name for a in heavy]
    got = egress_names(model, 0, packets)
    drops = model.counter("hold_overflow_drops")
    if overflow:
        expected_drops = int(round_trip * US / LINE_RATE_CYCLES) - 128
        assert abs(drops - expected_drops) <= 2, drops
        assert in_order(got, sent) and len(got) + drops == count
        dropped = [n for n in sent if n not in got]
        assert all(packets[n].drop_reason == 3 for n in dropped)
    else:
        assert drops == 0 and got == sent
    assert egress_names(model, 1, packets) == [a.name for a in steady]
    assert egress_names(model, 2, packets) == [a.name for a in light]
    assert model.counter("cpu_queue_drops") == model.counter("timeouts") == 0
    assert sum(model.port_counter(p, "egress_full") for p in range(4)) == 0
    accounting(model, packets)


def test_r3_hold_on_a_line_rate_port():
    """Design review R3: four ports at line rate, one CPU packet holds port 1's flow for 60 us.
    The released backlog stands in port 1's queue and ends in egress drops there only."""
    model = slice_model()
    arrivals = []
    for port in range(4):
        paths = (lambda n: "cpu" if n == 20 else "bypass") if port == 1 else None
        arrivals += stream(10 + port, 300 + port, port, port * 7, 600, paths=paths)
    host = ModelHost(model, lambda name, packet: HostAnswer("return", 60 * US, packet.port))
    packets = host.run(arrivals, 1000 * US)

    for port in (0, 2, 3):
        assert egress_names(model, port, packets) == [a.name for a in arrivals if a.port == port]
        assert model.port_counter(port, "egress_full") == 0
    full = model.port_counter(1, "egress_full")
    got = egress_names(model, 1, packets)
    assert full > 0 and len(got) + full == 600
    assert in_order(got, [a.name for a in arrivals if a.port == 1])
    assert model.counter("hold_overflow_drops") == 0
    accounting(model, packets)


def test_r4_unmatched_line_rate_flow():
    """Design review R4: an unmatched flow at line rate fills the to-host queue, whose host reads
    one 64-byte CPU frame (77 bytes with its message) every 4.8 us, 16 MB/s. The excess is
    counted as CPU-queue drops and every packet is accounted for on its port."""
    model = slice_model(auto_fetch=False)
    flood = stream(20, 400, 2, 0, 744, paths=lambda n: "unmatched")
    other = stream(21, 401, 0, 3, 744)
    host = ModelHost(model, lambda name, packet: HostAnswer("return", 20 * US, 3),
                     fetch_cycles=Fraction(77 * 50, 16))
    packets = host.run(flood + other, 3000 * US)

    drops = model.counter("cpu_queue_drops")
    cpu = model.counter("cpu")
    assert drops > 0 and cpu + drops == 744
    assert model.counter("no_match") == 744 and model.read_register(0x1000) == 744
    # frames at the back of a full queue reach the host after about 1.2 ms, past the timeout
    matched, late = model.counter("returns_matched"), model.counter("late_returns")
    assert matched + late == cpu and late == model.counter("timeouts") > 0
    assert len(model.egress[3]) == cpu
    delivered = egress_names(model, 3, packets)
    assert in_order([n for n in delivered if not n.endswith("-late")], [a.name for a in flood])
    assert egress_names(model, 0, packets) == [a.name for a in other]
    accounting(model, packets)


def test_s1_drop_tokens_behind_a_timeout():
    """Design review S1: behind one CPU packet that times out, a line-rate flow leaves about
    1,360 hold-overflow drop tokens, which take no hold slots, while another domain keeps using
    the CPU path."""
    model = slice_model()
    heavy = stream(30, 500, 0, 0, 1530, paths=lambda n: "cpu" if n == 0 else "bypass")
    other = stream(31, 501, 1, 5, 120, spacing=10 * US,
                   paths=lambda n: "cpu" if n % 4 == 0 else "bypass")
    answer = lambda name, packet: None if name == "f30.0" else HostAnswer("return", 30 * US, 1)
    host = ModelHost(model, answer)
    packets = host.run(heavy + other, 3000 * US)

    drops = model.counter("hold_overflow_drops")
    assert 1350 <= drops <= 1370, drops
    assert host.peak_slots <= 128 + 1 + 8, host.peak_slots
    assert model.counter("timeouts") == 1 and model.counter("cpu_queue_drops") == 0
    assert egress_names(model, 1, packets) == [a.name for a in other]
    got = egress_names(model, 0, packets)
    assert in_order(got, [a.name for a in heavy]) and len(got) + drops == 1529
    accounting(model, packets)


def test_s3_returns_never_blocked():
    """Design review S3: return cells are reserved at dispatch. 256 CPU packets of one domain
    fill the returned-frame area, the next is a CPU-queue drop, and returns in reverse order are
    all matched although the later frames wait for the first."""
    model = slice_model(wire=False)
    arrivals = stream(40, 600, 2, 0, 257, spacing=40, paths=lambda n: "cpu")
    answer = lambda name, packet: HostAnswer("return", 1000 * US - 10 * int(name.split(".")[1]), 2)
    host = ModelHost(model, answer)
    packets = host.run(arrivals, 2000 * US)

    assert packets["f40.256"].path == "drop" and packets["f40.256"].drop_reason == 2
    assert set(host.answers.values()) == {"matched"} and len(host.answers) == 256
    assert model.counter("returned_frame_drops") == 0 and model.counter("cpu_queue_drops") == 1
    assert egress_names(model, 2, packets) == [a.name for a in arrivals[:256]]
    assert model.order.return_cells == 0


def test_s4_long_frames_released_on_an_idle_port():
    """Design review S4: five held 1,518-byte frames (120 cells) are released at once into an
    idle port's queue and are all delivered, because released frames are not charged to the
    egress cap."""
    model = slice_model()
    arrivals = stream(50, 700, 3, 0, 1, paths=lambda n: "cpu")
    arrivals += stream(50, 700, 3, 100, 5, spacing=13 * US, length=1518, first=1)
    host = ModelHost(model, lambda name, packet: HostAnswer("return", 100 * US, 3))
    packets = host.run(arrivals, 1000 * US)

    assert [cells for cells in (p.ctx.length for p in packets.values())] == [64] + [1518] * 5
    assert egress_names(model, 3, packets) == [a.name for a in arrivals]
    assert model.port_counter(3, "egress_full") == 0 and model.counter("hold_overflow_drops") == 0


def two_packets(model, hold=1):
    c0 = model.ingress(frame(1, 800, 60, 64, path_dscp("cpu", 0)), 0, 0)
    held = [model.ingress(frame(2 + n, 800, 60, 64, path_dscp("bypass", 0)), 0, 10 + n)
            for n in range(hold)]
    return c0, held


@pytest.mark.parametrize("when", ["timeout-1", "timeout", "expiry-1", "expiry", "timeout+65"])
def test_collision_return_against_timeout(when):
    """Interface, Collisions: a return in the cycle of its slot's expiry loses to the timeout,
    and a packet is never both delivered in order and skipped. The entry is due 1 to 64 cycles
    after the packet's age reaches the timeout (order-protocol chapter, Timeout)."""
    probe = slice_model(timeout=1000, wire=False)
    c0, _ = two_packets(probe)
    expiry = expiry_cycle(probe, c0, 1000)
    assert expiry is not None and 1000 < expiry <= 1064, expiry

    model = slice_model(timeout=1000, wire=False)
    c0, (b1,) = two_packets(model)
    at = {"timeout-1": 999, "timeout": 1000, "expiry-1": expiry - 1, "expiry": expiry,
          "timeout+65": 1065}[when]
    answer = model.host_return(c0.tag, 0, c0.frame, at)
    model.advance(5000)
    kinds = [(record.frame, record.kind) for record in model.egress[0]]
    timeouts, late = model.counter("timeouts"), model.counter("late_returns")
    if answer == "matched":
        assert kinds == [(c0.frame, "returned"), (b1.frame, "held")] and timeouts == late == 0
    else:
        assert kinds == [(b1.frame, "held"), (c0.frame, "late")] and timeouts == late == 1
    assert answer == ("late" if when in ("expiry", "timeout+65") else "matched")


@pytest.mark.parametrize("arrival_first", [True, False])
def test_collision_return_against_dispatch(arrival_first):
    """Interface, Collisions: a return and a new dispatch into its domain in one cycle. The new
    packet is held while an older packet of its domain is outstanding, and otherwise leaves in
    order behind the returned frame."""
    model = slice_model(wire=False)
    c0, (b1,) = two_packets(model)
    c2 = model.ingress(frame(3, 800, 60, 64, path_dscp("cpu", 0)), 0, 20)
    data = frame(4, 800, 60, 64, path_dscp("bypass", 0))
    if arrival_first:
        b3 = model.ingress(data, 0, 500)
        model.host_return(c0.tag, 0, c0.frame, 500)
    else:
        model.host_return(c0.tag, 0, c0.frame, 500)
        b3 = model.ingress(data, 0, 500)
    model.advance(600)
    assert [r.frame for r in model.egress[0]] == [c0.frame, b1.frame]
    model.host_return(c2.tag, 0, c2.frame, 700)
    b4 = model.ingress(frame(5, 800, 60, 64, path_dscp("bypass", 0)), 0, 700)
    model.advance(800)
    assert [r.frame for r in model.egress[0]] == [c0.frame, b1.frame, c2.frame, b3.frame, b4.frame]
    assert [r.kind for r in model.egress[0]][3:] == ["held", "direct"]


@pytest.mark.parametrize("limit_reached", [False, True])
def test_collision_release_against_arrival(limit_reached):
    """Interface, Collisions: a hold release against a new arrival in the same domain. The
    arrival is issued first in its cycle (order-protocol chapter, Read-modify-write pipeline), so
    it is appended behind the held packets, and is a counted hold-overflow drop when the domain
    limit is reached."""
    model = slice_model(wire=False)
    if limit_reached:
        model.write_register(0x0005, 5)
    c0, held = two_packets(model, hold=5)
    late = model.ingress(frame(9, 800, 60, 64, path_dscp("bypass", 0)), 0, 500)
    model.host_return(c0.tag, 0, c0.frame, 500)
    model.advance(600)
    got = [r.frame for r in model.egress[0]]
    assert got[:6] == [c0.frame] + [p.frame for p in held]
    if limit_reached:
        assert late.drop_reason == 3 and got == got[:6] and model.counter("hold_overflow_drops") == 1
    else:
        assert got[6:] == [late.frame] and model.counter("hold_overflow_drops") == 0
