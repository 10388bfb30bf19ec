"""Receive delay: a register write moves one port's cells tap by tap under traffic, and a
bring-up sweep of one port finds the sampling window of the testbench's timing."""
import os
from collections import defaultdict

import pytest

from harness import ROOT, US, Bench, build, read_cycles
from nphost import bringup
from nphost.compiler import compile as compile_rules
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet

CORE_PS = 20_000
# port p to port ROUTE[p], so nothing leaves on port 0
ROUTE = {0: 1, 1: 2, 2: 3, 3: 1}
COUNTER_NAMES = {0: "frames", 2: "fcs", 3: "runts", 4: "oversize", 5: "cut", 6: "overflow",
                 7: "rx_er", 13: "link_losses", 14: "wrong_mode"}


def setup(simulator, run_dir, frames, spacing, ports=range(4)):
    bench = Bench(simulator, run_dir)
    bench.start()
    rules = RuleSet([Rule(p + 1, priority=10, action="bypass", port=ROUTE[p], in_port=p)
                     for p in range(4)])
    bench.load(compile_rules(rules))
    generator = Generator(seed=7)
    start = bench.sim.now + 5 * US
    lines = []
    for port in ports:
        for number in range(frames):
            frame = generator.frame("ipv4_udp", vlan=None, padding=0, ihl=5)
            lines.append(bench.send(port, frame, not_before=start + number * spacing))
    bench.queue(lines)
    return bench


def counters(bench, port):
    base = 0x0100 + 32 * port
    return {name: bench.host.read_counter(base + number) for number, name in COUNTER_NAMES.items()}


def delay_events(run_dir):
    steps = defaultdict(list)
    for line in open(os.path.join(run_dir, "events.txt")):
        time, kind, a, b = (int(word) for word in line.split())
        # the first report of each cell is its start value
        if kind == 45 and time > 0:
            steps[a].append((time, b))
    return steps


def test_register_moves_one_port(simulator, run_dir):
    bench = setup(simulator, run_dir, frames=150, spacing=1 * US)
    bench.sim.advance(20 * US)
    before = {port: counters(bench, port) for port in range(4)}
    assert bench.sim.command("taps 0") == "ok 81 81 81 81 81"

    written = bench.sim.now
    bench.host.write_register(0x001C, 60)
    state = bench.host.read_register(0x001C)
    assert state & 0x7F == 60 and state >> 16 & 1, hex(state)
    status_seen = []
    while bench.host.read_register(0x001C) >> 16 & 1:
        status_seen.append(bench.host.read_register(0x0001) & 1)
    assert bench.host.read_register(0x001C) == 60 << 8 | 60
    assert 0 in status_seen
    released = bench.sim.now
    assert bench.sim.command("taps 0") == "ok 60 60 60 60 60"
    for port in range(1, 4):
        assert bench.sim.command(f"taps {port}") == "ok 81 81 81 81 81"

    bench.drain(limit=400 * US)
    after = {port: counters(bench, port) for port in range(4)}
    bench.finish()
    errors = open(os.path.join(run_dir, "errors.txt")).read()
    assert not errors, errors

    # every cell of port 0, and no other, one tap a step, 12 core cycles apart at least
    steps = delay_events(run_dir)
    assert sorted(steps) == [0, 1, 2, 3, 4], sorted(steps)
    reference = steps[0]
    assert [b for _, b in reference] == list(range(80, 59, -1)), reference
    for cell in range(1, 5):
        assert steps[cell] == reference
    gaps = [b[0] - a[0] for a, b in zip(reference, reference[1:])]
    assert min(gaps) >= 12 * CORE_PS - 1000, gaps
    assert written + 16 * CORE_PS < reference[0][0] < released

    # port 0 went down once and its frames in the hold were cut; the others lost nothing
    delta = {p: {n: after[p][n] - before[p][n] for n in after[p]} for p in range(4)}
    assert delta[0]["link_losses"] == 1, delta[0]
    assert delta[0]["cut"] >= 1, delta[0]
    assert after[0]["frames"] + after[0]["cut"] == 150, after[0]
    for name in ("fcs", "runts", "oversize", "overflow", "rx_er", "wrong_mode"):
        assert delta[0][name] == 0, delta[0]
    cycles = read_cycles(os.path.join(run_dir, "cycles.txt"))
    assert any(line[1] == "txs" and line[2][:2] == [0, 0] for line in cycles), "port 0 never down"
    for port in range(1, 4):
        assert after[port]["frames"] == 150, (port, after[port])
        assert not any(after[port][name] for name in COUNTER_NAMES.values() if name != "frames")
        assert not any(line[1] == "txs" and line[2][0] == port for line in cycles[1:]
                       if line[0] > written // CORE_PS), port


def test_bringup_sweep(simulator, run_dir):
    bench = setup(simulator, run_dir, frames=4000, spacing=1 * US // 2, ports=[0])
    bench.sim.advance(10 * US)
    chosen, table = bringup.sweep_delay(bench.host, 0, step=16, dwell=10e-6,
                                        wait=lambda seconds: bench.sim.advance(int(seconds * 1e12)))
    with open(os.path.join(run_dir, "sweep.md"), "w") as file:
        file.write(bringup.format_table(table) + "\n")
    good = [setting.taps for setting in table if setting.good]
    # the window of the testbench's timing is 45 to 117 taps
    assert good == [48, 64, 80, 96, 112], bringup.format_table(table)
    assert chosen == 80
    assert bench.sim.command("taps 0") == "ok 80 80 80 80 80"
    before = counters(bench, 0)
    bench.sim.advance(20 * US)
    after = counters(bench, 0)
    bench.sim.close()
    errors = open(os.path.join(run_dir, "errors.txt")).read()
    assert not errors, errors
    assert after["frames"] - before["frames"] >= 30
    assert all(after[name] == before[name] for name in after if name != "frames")


def test_planted_sequence_fault(tmp_path, run_dir):
    """MOVE raised one cycle after DIRECTION changes must stop the run with an error."""
    source = open(os.path.join(ROOT, "rtl", "top", "rx_delay.sv")).read()
    planted = source.replace("STEP_RISE = 4'd2", "STEP_RISE = 4'd1")
    assert planted != source
    (tmp_path / "rx_delay.sv").write_text(planted)
    bench = Bench(build(str(tmp_path)), run_dir)
    bench.start()
    bench.host.write_register(0x001C, 60)
    with pytest.raises(RuntimeError):
        bench.sim.advance(20 * US)
    bench.sim.close()
    errors = open(os.path.join(run_dir, "errors.txt")).read()
    assert "receive delay: " in errors and "port[0].pins" in errors, errors
    assert "MOVE rose too soon after DIRECTION changed" in errors, errors
