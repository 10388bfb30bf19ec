import os
import shutil
import time
from collections import defaultdict

import pytest

from harness import ROOT, US, Bench, build
from nphost import bringup
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from test_top import DRIFT, LONG, finish, minimum_frames, port_rules, wire_time

CORE_PS = 20_000
START_TAPS = 81
REGISTER = 0x001C


def delay_state(bench, port):
    value = bench.host.read_register(REGISTER + port)
    return value & 0x7F, value >> 8 & 0x7F, value >> 16 & 1


def cell_taps(bench, port):
    words = bench.sim.command(f"taps {port}").split()
    assert words[0] == "ok", words
    return [int(word) for word in words[1:]]


def move(bench, port, taps, watch=None):
    """Writes the port's delay and polls until it settles: every state read, and the link
    bit of the port in the status register at each read."""
    bench.host.write_register(REGISTER + port, taps)
    states = []
    for _ in range(4000):
        state = delay_state(bench, port)
        link = bench.host.read_register(0x0001) >> port & 1
        states.append((bench.sim.now, *state, link))
        if watch:
            watch(states)
        if not state[2]:
            return states
    raise AssertionError(f"port {port} still moving: {states[-3:]}")


def steps_of(run_dir, since=0):
    """Receive delay cell steps from the probe (event 45): (time, taps) per port and cell."""
    steps = defaultdict(list)
    for line in open(os.path.join(run_dir, "events.txt")):
        at, kind, a, b = (int(word) for word in line.split())
        if kind == 45 and at > since:
            steps[a >> 3, a & 7].append((at, b))
    return steps


def check_steps(steps, port, path, written):
    """Every cell of the port, and no other, steps one tap at a time along path, all five
    together, at least 12 core cycles apart, the first not before the 16-cycle hold and the
    step sequence."""
    assert sorted(steps) == [(port, cell) for cell in range(5)], sorted(steps)
    first = steps[port, 0]
    assert [taps for _, taps in first] == path, first
    for cell in range(1, 5):
        assert steps[port, cell] == first, cell
    gaps = [b[0] - a[0] for a, b in zip(first, first[1:])]
    assert min(gaps) >= 12 * CORE_PS - 1000, gaps
    assert first[0][0] >= written + (16 + 6) * CORE_PS


def line_rate_bench(simulator, run_dir, frames, seed, moved):
    """Four ports at line rate, the moved port's frames dropped and the other three sent on
    to one another, since a held port's egress reads link down as well."""
    bench = Bench(simulator, run_dir)
    bench.drift(DRIFT, osc=7, ramp=frames * 672_000)
    bench.start()
    others = [port for port in range(4) if port != moved]
    rules = RuleSet([Rule(moved + 1, priority=10, action="drop", in_port=moved)] +
                    [Rule(port + 1, priority=10, action="bypass", in_port=port,
                          port=others[(n + 1) % 3]) for n, port in enumerate(others)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=seed)
    lines = []
    for port in range(4):
        lines += [bench.send(port, frame) for frame in minimum_frames(generator, frames)]
    bench.queue(lines)
    return bench, rules


def test_delay_move_line_rate(simulator, run_dir):
    """Port 2's delay moved down to 60 taps and back to 81 while all four ports run at line
    rate: its cells step together, the port reads link down from the write to the release and
    loses only the frames of the hold, and the other three ports lose nothing."""
    started = time.monotonic()
    bench, rules = line_rate_bench(simulator, run_dir, 400, seed=51, moved=2)
    bench.sim.advance(30 * US)
    assert cell_taps(bench, 2) == [START_TAPS] * 5
    assert delay_state(bench, 2) == (START_TAPS, START_TAPS, 0)
    written = bench.sim.now
    down = move(bench, 2, 60)
    assert all(state[1] == 60 for state in down)
    held = [state[2] for state in down]
    assert held == sorted(held, reverse=True) and held[-1] == 60 and held[0] > 60, held
    # the link bit is read after the delay register, so it must read down wherever the next
    # read still finds the port moving
    assert down[0][3] == 1 and down[-1][3] == 0
    assert all(state[4] == 0 for state, later in zip(down, down[1:]) if later[3]), down
    assert cell_taps(bench, 2) == [60] * 5
    back = move(bench, 2, START_TAPS)
    assert back[-1][1:4] == (START_TAPS, START_TAPS, 0)
    for port in (0, 1, 3):
        assert cell_taps(bench, port) == [START_TAPS] * 5
    bench.expected_link_loss = [0, 0, 2, 0]
    bench.drain()
    steps = steps_of(run_dir)
    check_steps(steps, 2, list(range(80, 59, -1)) + list(range(61, 82)), written)
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started,
                             lossy={2: 1})
    for port in (0, 1, 3):
        assert values[0x0100 + 32 * port] == 400 and values[0x0100 + 32 * port + 8] == 400
    lost = len(checker.lost[2])
    assert 0 < lost < 60 and values[0x0100 + 32 * 2 + 5] > 0, lost


def test_delay_write_while_moving(simulator, run_dir):
    """A second write while the port moves changes its target, and the port stays held, with
    one loss of link, until the new value is reached."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    generator = Generator(seed=52)
    lines = []
    for port in range(4):
        at = bench.sim.now + 2 * US
        for frame in minimum_frames(generator, 150):
            lines.append(bench.send(port, frame, not_before=at))
            at += 2 * wire_time(frame)
    bench.queue(lines)
    bench.sim.advance(20 * US)
    written = bench.sim.now
    bench.host.write_register(REGISTER + 1, 40)
    bench.sim.advance(3 * US)
    turned = delay_state(bench, 1)
    assert turned[0] == 40 and turned[2] == 1 and 40 < turned[1] < START_TAPS, turned
    states = move(bench, 1, 110)
    assert all(state[3] == 1 for state in states[:-1]) and all(s[1] == 110 for s in states)
    assert cell_taps(bench, 1) == [110] * 5
    bench.expected_link_loss = [0, 1, 0, 0]
    bench.drain()
    steps = steps_of(run_dir)
    path = [taps for _, taps in steps[1, 0]]
    low = min(path)
    assert path == list(range(80, low - 1, -1)) + list(range(low + 1, 111)), path
    check_steps(steps, 1, path, written)
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started,
                             lossy={1: 1})
    for port in (0, 2, 3):
        assert values[0x0100 + 32 * port] == 150


def test_delay_core_reset(simulator, run_dir):
    """A core domain reset sets every delay register back to 81 and moves a port that
    differs back to it."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    move(bench, 1, 50)
    move(bench, 3, 100)
    assert cell_taps(bench, 1) == [50] * 5 and cell_taps(bench, 3) == [100] * 5
    bench.core_reset(settle=2 * US)
    reset_at = bench.sim.now
    states = [delay_state(bench, port) for port in range(4)]
    assert [state[0] for state in states] == [START_TAPS] * 4, states
    assert states[1][2] == 1 and states[3][2] == 1, states
    for _ in range(4000):
        if not any(delay_state(bench, port)[2] for port in range(4)):
            break
    assert [delay_state(bench, port) for port in range(4)] == [(START_TAPS, START_TAPS, 0)] * 4
    assert [cell_taps(bench, port) for port in range(4)] == [[START_TAPS] * 5] * 4
    steps = steps_of(run_dir, since=reset_at - 4 * US)
    assert [taps for _, taps in steps[1, 0]] == list(range(51, 82))
    assert [taps for _, taps in steps[3, 0]] == list(range(99, 80, -1))
    # both holds start inside the 2,048-cycle counter sweep of the core reset, whose
    # increments are lost, so the new epoch counts no loss of link
    bench.sim.advance(60 * US)
    generator = Generator(seed=53)
    bench.queue([bench.send(port, frame) for port in range(4)
                 for frame in minimum_frames(generator, 40)])
    bench.drain()
    finish(bench, run_dir, [r.number for r in rules], started=started)


def test_bringup_sweep_line_rate(simulator, run_dir):
    """The bring-up sweep of port 3 with its link partner at line rate while the other three
    ports carry line rate too: the sweep finds the window of the testbench's timing and sets
    its middle, and afterwards port 3 receives every frame whole."""
    started = time.monotonic()
    bench, rules = line_rate_bench(simulator, run_dir, 1200, seed=54, moved=3)
    bench.sim.advance(10 * US)
    chosen, table = bringup.sweep_delay(bench.host, 3, step=16, dwell=10e-6,
                                        wait=lambda seconds: bench.sim.advance(int(seconds * 1e12)))
    with open(os.path.join(run_dir, "sweep.md"), "w") as file:
        file.write(bringup.format_table(table) + "\n")
    good = [setting.taps for setting in table if setting.good]
    assert good == [48, 64, 80, 96, 112] and chosen == 80, bringup.format_table(table)
    assert cell_taps(bench, 3) == [80] * 5
    swept = bench.sim.now
    queued, _ = bench.sim.status()
    assert queued[3] > 50, queued

    # the port's losses of link and wrong in-band states depend on where its sampling fails,
    # so they are taken from the device and bounded: at least one hold for each write
    link_losses = bench.host.read_counter(0x0100 + 32 * 3 + 13)
    wrong_mode = bench.host.read_counter(0x0100 + 32 * 3 + 14)
    assert link_losses >= len(table) + 1
    bench.expected_link_loss = [0, 0, 0, link_losses]
    bench.expected_wrong_mode = [0, 0, 0, wrong_mode]
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started,
                             lossy={3: 1})
    for port in (0, 1, 2):
        assert values[0x0100 + 32 * port] == 1200 and values[0x0100 + 32 * port + 8] == 1200
    late = [sent for sent in checker.lost[3] if sent.end > swept]
    assert not late, f"{len(late)} frames of port 3 lost after the sweep"


# the reset message follows the delay write by these gaps, which place the core reset from
# 7 cycles before the step's MOVE fall to 7 after it
RESET_GAPS = range(340, 630, 10)


def core_reset_after(bench, gap):
    """A core reset written gap ps after the bytes that the host has queued, without a wait."""
    bench.sim.advance(gap)
    bench.host.write_register(0x0003, 1 << 5)
    bench.sim.advance(2 * US)
    bench.model.reset_core()
    bench.snapshots = {0: bench.model.tables.copy()}
    bench.epochs.append((bench.sim.now, bench.snapshots))


def reset_in_step(simulator, run_dir, port=2):
    """A one-tap delay write to port 2, up and down, then a core reset at every cycle of the
    12-cycle step and one either side: afterwards the cells hold the taps that [14:8] reads,
    and the register has moved the port back to 81."""
    started = time.monotonic()
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = port_rules()
    bench.load(compile_rules(rules))
    writes = []
    for target in (START_TAPS - 1, START_TAPS + 1):
        for gap in RESET_GAPS:
            written = bench.sim.now
            bench.host.write_register(REGISTER + port, target)
            core_reset_after(bench, gap * 1000)
            for _ in range(400):
                state = delay_state(bench, port)
                if not state[2]:
                    break
            taps = cell_taps(bench, port)
            assert taps == [state[1]] * 5 and state == (START_TAPS, START_TAPS, 0), \
                f"target {target}, gap {gap} ns: cells {taps}, register {state}"
            writes.append((written, target))
    bench.sim.advance(60 * US)
    generator = Generator(seed=55)
    bench.queue([bench.send(p, frame) for p in range(4) for frame in minimum_frames(generator, 20)])
    bench.drain()
    checker, values = finish(bench, run_dir, [r.number for r in rules], started=started)

    # where each reset fell against the step's MOVE fall, and the steps the cells took
    events = [tuple(int(word) for word in line.split())
              for line in open(os.path.join(run_dir, "events.txt"))]
    resets = [at for at, kind, point, _ in events if kind == 40 and point == 5]
    steps = steps_of(run_dir, since=writes[0][0])
    assert sorted(steps) == [(port, cell) for cell in range(5)], sorted(steps)
    for cell in range(1, 5):
        assert steps[port, cell] == steps[port, 0], cell
    offsets = {START_TAPS - 1: set(), START_TAPS + 1: set()}
    bounds = [at for at, _ in writes[1:]] + [bench.sim.now]
    for (written, target), bound in zip(writes, bounds):
        reset = next(at for at in resets if at > written)
        taken = [(at, taps) for at, taps in steps[port, 0] if written < at < bound]
        if not taken:
            offsets[target].add(None)
            continue
        assert [taps for _, taps in taken] == [target, START_TAPS], (written, taken)
        offsets[target].add(round((reset - taken[0][0]) / CORE_PS))
    # a reset in each of the 12 cycles of the step, and one before the step is decided
    for target, seen in offsets.items():
        assert None in seen and set(range(-6, 6)) <= seen, (target, sorted(seen, key=str))
    with open(os.path.join(run_dir, "offsets.txt"), "w") as file:
        for target, seen in offsets.items():
            file.write(f"{target} {sorted(seen, key=lambda o: -99 if o is None else o)}\n")


def test_delay_core_reset_in_step(simulator, run_dir):
    reset_in_step(simulator, run_dir)


if LONG:
    @pytest.mark.long
    def test_delay_core_reset_in_step_planted(run_dir):
        """A copy of the top level whose delay controller resets with the core domain while
        LOADN stays on the board reset cuts the step, and the case must fail."""
        path = os.path.join(ROOT, "rtl", "top", "napier_top.sv")
        text = open(path).read()
        controller = "rx_delay receive_delay (\n    .clk(core_clk), .rst_n(core_por_n),"
        loadn = ".delay_loadn(rx_delay_loadn),"
        assert text.count(controller) == 1 and text.count(loadn) == 1
        overlay = os.path.join(run_dir, "planted_rtl")
        shutil.rmtree(overlay, ignore_errors=True)
        os.makedirs(overlay)
        with open(os.path.join(overlay, "napier_top.sv"), "w") as planted:
            planted.write(text.replace(controller, controller.replace("core_por_n", "core_rst_n"))
                          .replace(loadn, ".delay_loadn(core_por_n),"))
        with pytest.raises((AssertionError, RuntimeError),
                           match="DELAYF control sequence violated|cells"):
            reset_in_step(build(overlay), run_dir)
