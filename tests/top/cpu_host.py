import heapq
import os
import sys
from collections import Counter
from dataclasses import dataclass

from harness import US, Checker
from nphost.framing import CpuTag
from npmodel.slice import GLOBAL_COUNTERS, PORT_COUNTERS

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "python"))

CORE_PS = 20_000
ORDER_COUNTERS = ("cpu", "cpu_queue_drops", "hold_overflow_drops", "timeouts", "late_returns",
                  "returns_matched", "discards_matched", "returned_frame_drops")


@dataclass
class Answer:
    kind: str              # 'return' or 'discard'
    delay: int             # ps after the CPU frame reached the host
    port: int = 0
    frame: bytes | None = None
    tag: CpuTag | None = None


@dataclass
class Received:
    time: int
    tag: CpuTag
    rule: int
    frame: bytes


@dataclass
class Sent:
    time: int
    kind: str
    tag: CpuTag
    port: int
    frame: bytes
    received: Received


class CpuHost:
    """Software standing in for the CPU cluster: takes CPU frames from the host port as the
    simulation runs and answers each one after the delay that policy(received) gives."""

    def __init__(self, bench, policy, step=1 * US):
        self.bench = bench
        self.policy = policy
        self.step = step
        self.received = []
        self.sent = []
        self.due = []
        self.count = 0

    def _collect(self):
        data = self.bench.sim.take()
        if data:
            self.bench.host.feed(data)
        frames = self.bench.host.cpu_frames
        while frames:
            message = frames.popleft()
            received = Received(self.bench.sim.now, CpuTag.unpack(message.tag), message.rule,
                                bytes(message.frame))
            self.received.append(received)
            answer = self.policy(received)
            if answer is not None:
                self.count += 1
                heapq.heappush(self.due, (received.time + answer.delay, self.count, answer, received))

    def _answer(self):
        host = self.bench.host
        while self.due and self.due[0][0] <= self.bench.sim.now:
            _, _, answer, received = heapq.heappop(self.due)
            tag = answer.tag or received.tag
            frame = received.frame if answer.frame is None else answer.frame
            if answer.kind == "return":
                host.return_frame(tag, answer.port, frame)
            else:
                host.discard_frame(tag)
            self.sent.append(Sent(self.bench.sim.now, answer.kind, tag, answer.port, frame, received))

    def run_until(self, until):
        sim = self.bench.sim
        while sim.now < until:
            target = min(until, sim.now + self.step)
            if self.due:
                target = min(target, max(self.due[0][0], sim.now + 1))
            sim.run(target)
            self._collect()
            self._answer()

    def drain(self, limit=20_000 * US, settle=50 * US):
        """Run until every frame has left its PHY, every answer is sent and egress is quiet."""
        sim = self.bench.sim
        deadline = sim.now + limit
        last, quiet_since = None, sim.now
        while sim.now < deadline:
            self.run_until(sim.now + 5 * US)
            queued, sent = sim.status()
            state = (tuple(queued), tuple(sent), len(self.received), len(self.sent))
            if state != last:
                last, quiet_since = state, sim.now
            if not any(queued) and not self.due and sim.now - quiet_since >= settle:
                self.bench.cells = sim.cells
                return
        raise AssertionError(f"traffic did not drain within {limit / US:.0f} us: {last}")


class CpuChecker(Checker):
    """A run whose CPU frames were taken and answered by a CpuHost, checked as Checker does. The
    answers the host sent must all be counted by the reorder."""

    def __init__(self, bench, cpu_host, dispatch, tx, errors, events, cycles=None):
        bench.cpu = cpu_host
        super().__init__(bench, dispatch, tx, errors, events, cycles)
        self.cpu = cpu_host

    def run(self, values, exact_counters=None):
        """exact_counters gives the value of a counter that the model does not keep, as a
        (low, high) range like Checker's tolerance."""
        check = super().run(values, exact_counters)
        answers = Counter(s.kind for s in self.cpu.sent)
        counted = sum(values[GLOBAL_COUNTERS[name]] for name in ("returns_matched", "late_returns",
                                                                 "discards_matched"))
        check.expect(counted == answers["return"] + answers["discard"],
                     f"{dict(answers)} answers, {counted} counted by the reorder")
        return check


def counter_addresses(rules):
    return Checker.counter_addresses(rules)
