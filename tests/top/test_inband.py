import json
import os
import shutil
import time

import pytest

from harness import BYTE_PS, ROOT, US, Bench, Checker, build
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet

DRIFT = [(70, -50), (-80, 60), (40, -90), (-60, 20)]
LONG = bool(os.environ.get("TBTOP_LONG"))
FRAMES = 200
PORT = 2
GIGABIT = 0xD
CUT, LINK_LOSS, WRONG_MODE, EGRESS_LINK_DOWN = 5, 13, 14, 11

# in-band status steps of the port under test: microseconds after the previous step, nibble;
# then the loss-of-link and wrong-mode counts that the port must show
CASES = {
    "100M": ([(30, 0xB), (25, GIGABIT)], 1, 1),
    "10M": ([(30, 0x9), (25, GIGABIT)], 1, 1),
    "half_duplex": ([(30, 0x5), (25, GIGABIT)], 1, 1),
    "link_bit_clear": ([(30, 0xC), (25, GIGABIT)], 1, 0),
    "sequence": ([(30, 0xB), (8, 0x9), (8, 0x5), (8, 0x0), (8, 0xB), (10, GIGABIT)], 1, 2),
}


def frame_time(frame):
    return (len(frame) + 8 + 12) * BYTE_PS


def ring():
    return RuleSet([Rule(p + 1, priority=10, action="bypass", port=(p + 1) % 4, in_port=p)
                    for p in range(4)])


def minimum_frames(generator, count):
    return [generator.frame("ipv4_udp" if n % 3 else "ipv4_tcp", vlan=None, padding=0, ihl=5)
            for n in range(count)]


def run_case(simulator, run_dir, steps, loss, wrong, seed):
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.host.timeout = 120.0
    bench.drift(DRIFT, osc=15)
    bench.start()
    rules = ring()
    bench.load(compile_rules(rules))
    generator = Generator(seed=seed)
    begin = bench.sim.now + 2 * US
    lines = [bench.send(port, frame, not_before=begin)
             for port in range(4) for frame in minimum_frames(generator, FRAMES)]
    bench.queue(lines)

    changes, link_status = [], []
    bench.sim.run(begin)
    for delay, nibble in steps:
        bench.sim.advance(delay * US)
        bench.sim.command(f"inband {PORT} {nibble}")
        changes.append((bench.sim.now, nibble))
        if len(steps) == 2:
            bench.sim.advance(5 * US)
            link_status.append(bench.host.read_register(0x0001))
    bench.expected_link_loss[PORT] = loss
    bench.expected_wrong_mode[PORT] = wrong
    bench.drain()

    values = bench.read_counters(Checker.counter_addresses([r.number for r in rules]))
    simulated = bench.sim.now
    result = bench.finish()
    checker = Checker(bench, *result)
    check = checker.run(values)
    window = (changes[0][0], changes[-1][0])
    summary = dict(check.counts, failures=len(check.failures), simulated_us=simulated / US,
                   wall_s=round(time.monotonic() - started, 1), changes=changes,
                   link_status=[hex(s) for s in link_status],
                   counters={f"0x{a:04X}": v for a, v in sorted(values.items()) if v},
                   first_failures=check.failures[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    assert not check.failures, checker.fail_summary()
    return bench, checker, values, window, link_status


@pytest.mark.parametrize("case", CASES)
def test_wrong_speed_or_duplex(simulator, run_dir, case):
    """The port whose PHY reports anything but link up at 1000 Mb/s full duplex between frames
    is down: the frames it receives are cut, nothing is sent to it, its loss-of-link and
    wrong-mode counters rise, the other three ports carry on at line rate, and 0xD brings it
    back."""
    check_case(simulator, run_dir, case)


def check_case(simulator, run_dir, case):
    steps, loss, wrong = CASES[case]
    bench, checker, values, window, link_status = run_case(
        simulator, run_dir, steps, loss, wrong, seed=60 + list(CASES).index(case))
    start, end = window
    spacing = frame_time(bench.by_port[0][0].frame)
    base = 0x0100 + 32 * PORT

    # the port under test
    cut = [s for s in bench.by_port[PORT] if s.outcome == "cut"]
    assert len(cut) >= (end - start) // spacing - 2, (len(cut), (end - start) // spacing)
    assert all(start - spacing <= s.end <= end + spacing for s in cut), \
        [s.end for s in cut if not start - spacing <= s.end <= end + spacing]
    assert values[base + CUT] == len(cut)
    assert values[base + LINK_LOSS] == loss and values[base + WRONG_MODE] == wrong
    assert values[base + EGRESS_LINK_DOWN] > 0
    later = [s for s in bench.by_port[PORT] if s.end > end + spacing]
    assert later and all(s.outcome == "ok" for s in later), len(later)
    sent_after = [t for t, state, _ in checker.tx[PORT] if t > end and state == "ok"]
    assert len(sent_after) >= 10, len(sent_after)
    if link_status:
        assert link_status[0] & 0xF == 0xF & ~(1 << PORT), hex(link_status[0])
        assert link_status[1] & 0xF == 0xF, hex(link_status[1])

    # the other ports
    for port in range(4):
        if port == PORT:
            continue
        assert all(s.outcome == "ok" for s in bench.by_port[port]), port
        assert values[0x0100 + 32 * port] == FRAMES, port
        for counter in (CUT, LINK_LOSS, WRONG_MODE, EGRESS_LINK_DOWN):
            assert values[0x0100 + 32 * port + counter] == 0, (port, counter)
    # ports 1 and 0 transmit what ports 0 and 3 receive, back to back through the window
    for port in (0, 1):
        inside = [t for t, state, _ in checker.tx[port] if start <= t < end and state == "ok"]
        assert len(inside) >= (end - start) // spacing - 2, (port, len(inside))


if LONG:
    @pytest.mark.long
    def test_planted_link_bit_only(run_dir):
        """A copy of the receive MAC that takes the link bit alone as the link state keeps a
        100 Mb/s port up, and the 100 Mb/s case must fail on it."""
        path = os.path.join(ROOT, "rtl", "mac", "mac_rx.sv")
        text = open(path).read()
        good = "wire status_ok = data[0] && data[2:1] == 2'b10 && data[3];"
        assert text.count(good) == 1, good
        overlay = os.path.join(ROOT, "build", "inband", "planted_top")
        shutil.rmtree(overlay, ignore_errors=True)
        os.makedirs(overlay)
        with open(os.path.join(overlay, "mac_rx.sv"), "w") as planted:
            planted.write(text.replace(good, "wire status_ok = data[0];"))
        with pytest.raises(AssertionError):
            check_case(build(overlay), run_dir, "100M")
