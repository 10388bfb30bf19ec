import json
import os
import time

from harness import BYTE_PS, US, Bench, Checker
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet

DRIFT = [(60, -40), (-80, 30), (20, 90), (-90, -10)]
PORT = 0
LONG_FRAME = 1000
CUT_AFTER_SFD = 300
GAP = 15 * US
STATUS = 0x0001
PORT_BASE = 0x0100 + 32 * PORT
FCS_ERRORS, CUT, LINK_LOSS = PORT_BASE + 2, PORT_BASE + 5, PORT_BASE + 13
# ports 1 to 3 up with their clocks, PLL locked and no domain in reset
OTHERS_UP = 0x1EE


def quiet_port_rules():
    """Each port bypasses to the next and port 3 is dropped, so nothing is sent to the port
    whose clock is lost while its link reads down."""
    rules = [Rule(p + 1, priority=10, action="bypass", port=p + 1, in_port=p) for p in range(3)]
    rules.append(Rule(4, priority=10, action="drop", in_port=3))
    return RuleSet(rules)


def minimum_frames(generator, count):
    return [generator.frame("ipv4_udp" if n % 3 else "ipv4_tcp", vlan=None, padding=0, ihl=5)
            for n in range(count)]


def port_counters(bench):
    return bench.read_counters([FCS_ERRORS, CUT, LINK_LOSS])


def clock_stop(bench, index):
    """The time at which the PHY stopped RXC inside frame index, from its rx.txt line."""
    for line in open(os.path.join(bench.sim.out, "rx.txt")):
        port, number, _, end, outcome = line.split()
        if int(number) == index:
            assert (int(port), outcome) == (PORT, "cut"), line
            return int(end)
    return None


def describe(status):
    return (f"0x{status:X} (links {status & 15:04b}, clocks {status >> 4 & 15:04b}, "
            f"lock {status >> 8 & 1}, in reset {status >> 9 & 0xFF:08b})")


def test_receive_clock_lost_in_frame(simulator, run_dir):
    """Port 0 loses RXC 300 bytes into a 1,000-byte frame with no host reset. The receive
    domain is held in reset while the clock is missing, the frame is reported cut once the
    clock is back, the next frame is taken, and the other three ports run on."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.host.timeout = 120.0
    bench.drift(DRIFT, osc=10, usb=-20)
    bench.start()
    rules = quiet_port_rules()
    bench.load(compile_rules(rules))
    problems = []

    status = bench.host.read_register(STATUS)
    if status != OTHERS_UP | 1 << PORT | 1 << 4 + PORT:
        problems.append(f"status before the loss reads {describe(status)}")
    before = port_counters(bench)

    # line-rate traffic on the other ports through the loss, and the long frame on port 0
    generator = Generator(seed=61)
    lines = []
    for port in range(1, 4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, 120)]
    start = bench.sim.now + 10 * US
    lines += [bench.send(PORT, frame, not_before=start - 5 * US)
              for frame in minimum_frames(generator, 4)]
    long_frame = generator.frame("ipv4_udp", vlan=None, padding=LONG_FRAME - 46, ihl=5)
    assert len(long_frame) == LONG_FRAME
    lines.append(bench.send(PORT, long_frame, not_before=start))
    index = len(bench.sent) - 1
    bench.queue(lines)
    bench.sim.command(f"cut {PORT} clock {CUT_AFTER_SFD}")

    stop = None
    while stop is None:
        assert bench.sim.now < start + 20 * US, "the long frame was never cut"
        bench.sim.advance(500_000)
        stop = clock_stop(bench, index)

    # status read inside the gap, well after the monitor finds the clock missing
    bench.sim.run(stop + 3 * US)
    gap_status = bench.host.read_register(STATUS)
    read_at = bench.sim.now
    assert read_at < stop + GAP - 1 * US, f"status read ended {(read_at - stop) / US:.1f} us " \
                                          f"into the gap"
    if gap_status != OTHERS_UP | 1 << 9 + PORT:
        problems.append(f"status in the gap reads {describe(gap_status)}, expected "
                        f"{describe(OTHERS_UP | 1 << 9 + PORT)}")

    # the clock comes back with the link up, and a minimum frame follows
    bench.sim.run(stop + GAP)
    back = bench.sim.now
    bench.sim.command(f"clock {PORT} 1 0")
    short_frame = minimum_frames(generator, 1)[0]
    bench.queue([bench.send(PORT, short_frame, not_before=back + 2 * US)])
    short_index = len(bench.sent) - 1
    bench.expected_link_loss[PORT] = 1
    bench.drain()

    status = bench.host.read_register(STATUS)
    if status != OTHERS_UP | 1 << PORT | 1 << 4 + PORT:
        problems.append(f"status after the return reads {describe(status)}")
    after = port_counters(bench)
    for address, name, rise in ((CUT, "frames cut", 1), (FCS_ERRORS, "FCS errors", 0),
                                (LINK_LOSS, "loss-of-link events", 1)):
        if after[address] - before[address] != rise:
            problems.append(f"port {PORT} {name} (0x{address:04X}) rose by "
                            f"{after[address] - before[address]}, expected {rise}")

    values = bench.read_counters(Checker.counter_addresses([r.number for r in rules]))
    simulated = bench.sim.now
    result = bench.finish()
    checker = Checker(bench, *result)
    check = checker.run(values)
    problems += check.failures
    dispatch = result[0]

    # the frame after the return is taken whole, and the others ran through the gap
    outcome = bench.sent[short_index].outcome
    taken = [p for p in dispatch if p["port"] == PORT and p["time"] > back]
    if outcome != "ok" or len(taken) != 1 or taken[0]["length"] != len(short_frame):
        problems.append(f"frame after the return: {outcome or 'never sent'} on the wire, "
                        f"{[p['length'] for p in taken]} dispatched from port {PORT} after it")
    for port in range(1, 4):
        during = sum(1 for p in dispatch if p["port"] == port and stop < p["time"] < back)
        expected = GAP // (84 * BYTE_PS) - 2
        if during < expected:
            problems.append(f"port {port}: {during} packets dispatched in the gap, at least "
                            f"{expected} expected at line rate")
        if values[0x0100 + 32 * port] != 120:
            problems.append(f"port {port}: {values[0x0100 + 32 * port]} good frames counted")

    summary = dict(check.counts, failures=len(problems), simulated_us=simulated / US,
                   wall_s=round(time.monotonic() - started, 1), gap_status=f"0x{gap_status:X}",
                   counters_before=before, counters_after=after, first_failures=problems[:40])
    with open(os.path.join(run_dir, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1, default=str)
    assert not problems, "\n".join(problems[:16])
