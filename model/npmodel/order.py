from collections import deque
from dataclasses import dataclass, field

CELL_BYTES = 64
SEQ_MASK = 0xFFFF
HOLD_SLOTS = 1024
EPOCH_MASK = 0xFF
RETURN_CELLS = 256
TO_HOST_ROWS = 1024
ROW_BYTES = 16
TIMEOUT_FIFO_DEPTH = 1024
PORTS = 4

# entry kinds
OUT = 'out'
RETURNED = 'returned'
HELD = 'held'
VOID = 'void'

# drop reasons, as carried in the trace record
DROP_NONE = 0
DROP_RULE = 1
DROP_CPU_QUEUE = 2
DROP_HOLD_OVERFLOW = 3
DROP_EGRESS_FULL = 4
DROP_LINK_DOWN = 5
DROP_RETURNED_FRAME = 6


def cells(length: int) -> int:
    return max(1, -(-length // CELL_BYTES))


def to_host_rows(length: int) -> int:
    """Rows of the to-host queue taken by the CPU frame message of a frame: a header row and the
    frame's rows."""
    return 1 + -(-length // ROW_BYTES)


@dataclass
class Entry:
    kind: str
    domain: int
    seq: int
    cells: int
    epoch: int
    drops: int = 0
    port: int = 0
    frame: bytes = b''
    dispatch_time: float = 0
    packet: object = None


@dataclass
class DomainState:
    expected: int = 0
    held_cells: int = 0
    entries: deque = field(default_factory=deque)


@dataclass
class Descriptor:
    kind: str            # 'direct', 'held', 'returned' or 'late'
    port: int
    frame: bytes
    cells: int
    domain: int
    seq: int
    time: float
    packet: object = None
    number: int = 0


@dataclass
class EgressRecord:
    """One frame read by a port's egress; number is its place in the release order of all ports."""
    time: float
    frame: bytes
    kind: str
    domain: int
    seq: int
    packet: object = None
    number: int = 0
    released: float = 0


class Reorder:
    """Dispatch, holds, host returns, timeouts and egress queues of the slice."""

    def __init__(self, slice_):
        self.slice = slice_
        self.domains: dict[int, DomainState] = {}
        self.slots: list[Entry | None] = [None] * HOLD_SLOTS
        self.epochs = [0] * HOLD_SLOTS
        self.free_slots = deque(range(HOLD_SLOTS))
        self.total_cells = 0
        self.return_cells = 0
        self.to_host_rows = 0
        self.timeouts: deque = deque()
        self.queues = [deque() for _ in range(PORTS)]
        self.direct_cells = [0] * PORTS
        self.busy_until = [0] * PORTS
        self.link = [True] * PORTS
        self.egress = [[] for _ in range(PORTS)]
        self.released = 0
        self.now = 0

    # registers
    @property
    def timeout(self) -> int:
        return self.slice.timeout

    def domain(self, number: int) -> DomainState:
        state = self.domains.get(number)
        if state is None:
            state = self.domains[number] = DomainState()
        return state

    # events up to a time
    def run(self, time) -> None:
        """Process timeouts and egress reads due at or before time."""
        while True:
            candidates = []
            if self.timeouts:
                candidates.append((self._expiry_time(), 0, None))
            for port in range(PORTS):
                if self.queues[port]:
                    start = max(self.queues[port][0].time, self.busy_until[port])
                    candidates.append((start, 1, port))
            due = [c for c in candidates if c[0] <= time]
            if not due:
                break
            event_time, kind, port = min(due, key=lambda c: (c[0], c[1], -1 if c[2] is None else c[2]))
            self.now = max(self.now, event_time)
            if kind == 0:
                self._expire()
            else:
                self._read(port, event_time)
        self.now = max(self.now, time)

    def _expiry_time(self):
        slot, epoch, dispatch_time = self.timeouts[0]
        entry = self.slots[slot]
        if entry is None or entry.kind != OUT or self.epochs[slot] != epoch:
            return -1
        # a packet expires once it has been out longer than the timeout
        return dispatch_time + self.timeout + 1

    def _expire(self) -> None:
        slot, epoch, _ = self.timeouts.popleft()
        entry = self.slots[slot]
        if entry is None or entry.kind != OUT or self.epochs[slot] != epoch:
            return
        entry.kind = VOID
        self.return_cells -= entry.cells
        self.slice.count('timeouts')
        self.slice.trace_fault(entry, slot, self.now)
        self._release(entry.domain)

    # egress
    def _wire_time(self, length: int):
        rate = self.slice.cycles_per_byte
        return 0 if rate is None else (length + 20) * rate

    def _read(self, port: int, time) -> None:
        descriptor = self.queues[port].popleft()
        if descriptor.kind == 'direct':
            self.direct_cells[port] -= descriptor.cells
        elif descriptor.kind == 'held':
            self.total_cells -= descriptor.cells
        else:
            self.return_cells -= descriptor.cells
        self.busy_until[port] = time + self._wire_time(len(descriptor.frame))
        self.egress[port].append(EgressRecord(time, descriptor.frame, descriptor.kind, descriptor.domain,
                                              descriptor.seq, descriptor.packet, descriptor.number,
                                              descriptor.time))
        self.slice.count_port(port, 8)
        self.slice.count_port(port, 9, len(descriptor.frame))

    def _enqueue(self, descriptor: Descriptor) -> int:
        """Put a frame in its port's egress queue; return a drop reason or DROP_NONE."""
        port = descriptor.port
        if not self.link[port]:
            self._unreserve(descriptor)
            self.slice.count_port(port, 11)
            return DROP_LINK_DOWN
        if descriptor.kind == 'direct':
            if self.direct_cells[port] + descriptor.cells > self.slice.egress_cap:
                self.slice.count_port(port, 10)
                return DROP_EGRESS_FULL
            self.direct_cells[port] += descriptor.cells
        descriptor.number = self.released
        self.released += 1
        self.queues[port].append(descriptor)
        self._drain(port, self.now)
        return DROP_NONE

    def _drain(self, port: int, time) -> None:
        queue = self.queues[port]
        while queue and max(queue[0].time, self.busy_until[port]) <= time:
            self._read(port, max(queue[0].time, self.busy_until[port]))

    def _unreserve(self, descriptor: Descriptor) -> None:
        if descriptor.kind == 'held':
            self.total_cells -= descriptor.cells
        elif descriptor.kind in ('returned', 'late'):
            self.return_cells -= descriptor.cells

    # domain lists
    def _token(self, state: DomainState, seq: int) -> None:
        if state.entries:
            self.slots[state.entries[-1]].drops += 1
        else:
            state.expected = (seq + 1) & SEQ_MASK

    def _allocate(self, entry: Entry) -> int:
        slot = self.free_slots.popleft()
        entry.epoch = self.epochs[slot]
        self.slots[slot] = entry
        self.domain(entry.domain).entries.append(slot)
        return slot

    def _free(self, slot: int) -> None:
        self.slots[slot] = None
        self.epochs[slot] = (self.epochs[slot] + 1) & EPOCH_MASK
        self.free_slots.append(slot)

    def _release(self, domain: int) -> None:
        state = self.domain(domain)
        while state.entries:
            slot = state.entries[0]
            entry = self.slots[slot]
            if entry.kind == OUT:
                break
            state.entries.popleft()
            state.expected = (entry.seq + entry.drops + 1) & SEQ_MASK
            self._free(slot)
            if entry.kind == HELD:
                state.held_cells -= entry.cells
                reason = self._enqueue(Descriptor('held', entry.port, entry.frame, entry.cells, domain,
                                                  entry.seq, self.now, entry.packet))
            elif entry.kind == RETURNED:
                reason = self._enqueue(Descriptor('returned', entry.port, entry.frame, entry.cells, domain,
                                                  entry.seq, self.now, entry.packet))
            else:
                reason = DROP_NONE
            if reason and entry.packet is not None:
                entry.packet.egress_drop = reason

    # dispatch
    def dispatch(self, packet, time) -> tuple[str, int, int | None]:
        """Dispatch one packet in ingress order; return (path taken, drop reason, hold slot)."""
        self.run(time)
        ctx, decision = packet.ctx, packet.decision
        state = self.domain(ctx.domain)
        size = cells(ctx.length)

        if decision.path == 'drop':
            self._token(state, packet.seq)
            return 'drop', DROP_RULE, None

        if decision.path == 'bypass':
            # a remark packet leaves rewritten
            frame = getattr(packet, 'wire', b'') or packet.frame
            if not state.entries:
                state.expected = (packet.seq + 1) & SEQ_MASK
                reason = self._enqueue(Descriptor('direct', decision.port, frame, size, ctx.domain,
                                                  packet.seq, self.now, packet))
                return ('bypass', 0, None) if not reason else ('drop', reason, None)
            fits = (self.free_slots and state.held_cells + size <= self.slice.domain_hold_limit
                    and self.total_cells + size <= self.slice.total_hold_limit)
            if not fits:
                self._token(state, packet.seq)
                return 'drop', DROP_HOLD_OVERFLOW, None
            self._allocate(Entry(HELD, ctx.domain, packet.seq, size, 0, port=decision.port,
                                 frame=frame, packet=packet))
            state.held_cells += size
            self.total_cells += size
            return 'bypass', 0, None

        fits = (self.free_slots and self.return_cells + size <= RETURN_CELLS
                and self.to_host_rows + to_host_rows(ctx.length) <= TO_HOST_ROWS
                and len(self.timeouts) < TIMEOUT_FIFO_DEPTH)
        if not fits:
            self._token(state, packet.seq)
            return 'drop', DROP_CPU_QUEUE, None
        slot = self._allocate(Entry(OUT, ctx.domain, packet.seq, size, 0, frame=packet.frame,
                                    dispatch_time=self.now, packet=packet))
        self.return_cells += size
        self.to_host_rows += to_host_rows(ctx.length)
        self.timeouts.append((slot, self.epochs[slot], self.now))
        return 'cpu', 0, slot

    def host_fetched(self, length: int) -> None:
        self.to_host_rows -= to_host_rows(length)

    # host answers
    def match(self, slot: int, epoch: int, domain: int, seq: int) -> Entry | None:
        entry = self.slots[slot] if 0 <= slot < HOLD_SLOTS else None
        if (entry is not None and entry.kind == OUT and entry.epoch == epoch and self.epochs[slot] == epoch
                and entry.domain == domain and entry.seq == seq):
            return entry
        return None

    def host_return(self, slot, epoch, domain, seq, port, frame, time) -> str:
        """Return a CPU frame; the answer is 'matched', 'late', 'dropped' or 'late-dropped'."""
        self.run(time)
        size = cells(len(frame))
        entry = self.match(slot, epoch, domain, seq)
        if entry is None:
            if self.return_cells + size > RETURN_CELLS:
                return 'late-dropped'
            self.return_cells += size
            self._enqueue(Descriptor('late', port & 3, bytes(frame), size, domain, seq, self.now))
            return 'late'

        # a returned frame larger than its reservation needs the difference
        extra = max(0, size - entry.cells)
        if self.return_cells + extra > RETURN_CELLS:
            self.return_cells -= entry.cells
            entry.kind = VOID
            self._release(domain)
            return 'dropped'
        self.return_cells += extra
        entry.cells = max(size, entry.cells)
        entry.kind = RETURNED
        entry.port = port & 3
        entry.frame = bytes(frame)
        self._release(domain)
        return 'matched'

    def host_discard(self, slot, epoch, domain, seq, time) -> str:
        self.run(time)
        entry = self.match(slot, epoch, domain, seq)
        if entry is None:
            return 'late'
        self.return_cells -= entry.cells
        entry.kind = VOID
        self._release(domain)
        return 'matched'

    # state for checks
    def outstanding(self) -> list[int]:
        return [slot for slot, entry in enumerate(self.slots) if entry is not None and entry.kind == OUT]

    def held(self, domain: int | None = None) -> int:
        if domain is None:
            return self.total_cells
        return self.domain(domain).held_cells


# operation kinds of the reorder pipeline, in the RTL's encoding
OP_BYPASS, OP_CPU, OP_DROP, OP_RETURN, OP_DISCARD, OP_TIMEOUT, OP_RELEASE = range(7)
CREATORS = (OP_RETURN, OP_DISCARD, OP_TIMEOUT, OP_RELEASE)
PATH_OPS = {'bypass': OP_BYPASS, 'cpu': OP_CPU, 'drop': OP_DROP, 'remark': OP_BYPASS}
DESC_DIRECT, DESC_HELD, DESC_RETURNED = range(3)
DROP_TX_RESET = 7
NOW_BITS = 21


@dataclass
class Arrival:
    """A dispatched packet as the reorder takes it, at its issue cycle."""
    cycle: int
    domain: int
    seq: int
    path: str
    port: int
    in_port: int
    length: int
    head: int
    generation: int = 0
    packet: object = None


@dataclass
class Message:
    """A host return or discard, offered to the reorder at cycle."""
    cycle: int
    discard: bool
    slot: int
    epoch: int
    domain: int
    seq: int
    generation: int
    tag_port: int
    port: int
    length: int
    has_head: bool
    head: int
    answer: object = None


@dataclass
class Outcome:
    cycle: int
    path: str
    reason: int
    slot: int = 0
    epoch: int = 0

    @property
    def drop_reason(self) -> int:
        return self.reason


@dataclass
class Enqueue:
    """A descriptor written to a port's egress queue; source is the arrival or the message."""
    cycle: int
    port: int
    kind: int
    head: int
    length: int
    source: object


@dataclass
class Fault:
    cycle: int
    late: bool
    port: int
    generation: int
    domain: int
    seq: int
    slot: int
    length: int
    reason: int = 0


@dataclass
class Slot:
    kind: str
    domain: int
    seq: int
    epoch: int
    cells: int
    length: int = 0
    port: int = 0
    head: int = 0
    generation: int = 0
    time_unit: int = 0
    source: object = None


class CycleReorder:
    """The reorder as the RTL schedules it: one operation issued per core cycle (an arrival, a
    release step, an expiry, a host message), decided two cycles later in issue order, with the
    charges that egress and the host port end at the cycles given. Arrivals and host messages
    come with the cycles at which the reorder's ports saw them."""

    def __init__(self, timeout, domain_hold_limit, total_hold_limit, egress_cap, now_offset,
                 hold_slots=HOLD_SLOTS, return_cells=RETURN_CELLS, to_host_rows=TO_HOST_ROWS,
                 timeout_depth=TIMEOUT_FIFO_DEPTH):
        self.timeout = timeout
        self.domain_hold_limit = domain_hold_limit
        self.total_hold_limit = total_hold_limit
        self.egress_cap = egress_cap
        self.now_offset = now_offset
        self.hold_slots = hold_slots
        self.return_limit = return_cells
        self.rows_limit = to_host_rows
        self.timeout_depth = timeout_depth

        self.lists: dict[int, deque] = {}
        self.held_cells: dict[int, int] = {}
        self.slots: dict[int, Slot] = {}
        self.fresh = 0
        self.free = deque()
        self.total_cells = 0
        self.return_cells = 0
        self.host_rows = 0
        self.port_cells = [0] * PORTS
        self.link = [True] * PORTS
        self.in_reset = [False] * PORTS
        self.expiries = deque()
        self.expiry_count = 0
        self.requests = deque()
        self.pipeline = deque()
        self.expired_last = False
        self.expiry_last = False
        self.messages = deque()

        self.issues = []
        self.outcomes = []
        self.enqueues = []
        self.faults = []
        self.counts = {}
        self.port_counts = [dict() for _ in range(PORTS)]

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def count_port(self, port, name, amount=1):
        self.port_counts[port][name] = self.port_counts[port].get(name, 0) + amount

    def now(self, cycle):
        return (cycle - self.now_offset) & ((1 << NOW_BITS) - 1)

    # schedule

    def run(self, arrivals, messages, charges, states, end):
        """Every cycle from the first event to end. charges are (cycle, kind, value, port) with kind
        'direct', 'held', 'returned' (cells read by egress) or 'rows' (to-host rows sent);
        states are (cycle, port, link up, in reset)."""
        by_cycle = {}
        for arrival in arrivals:
            if arrival.cycle in by_cycle:
                raise ValueError(f'two arrivals at cycle {arrival.cycle}')
            by_cycle[arrival.cycle] = arrival
        pending = deque(sorted(messages, key=lambda m: m.cycle))
        charges = deque(sorted(charges, key=lambda c: c[0]))
        states = deque(sorted(states, key=lambda s: s[0]))
        starts = [a.cycle for a in arrivals] + [m.cycle for m in messages]
        if not starts:
            return
        cycle = min(starts)
        while charges and charges[0][0] < cycle:
            self._charge(*charges.popleft())
        while states and states[0][0] <= cycle:
            self._state(*states.popleft())
        while cycle <= end:
            while states and states[0][0] == cycle:
                self._state(*states.popleft())
            while pending and pending[0].cycle <= cycle:
                self.messages.append(pending.popleft())
            self._cycle(cycle, by_cycle.get(cycle))
            while charges and charges[0][0] == cycle:
                self._charge(*charges.popleft())
            cycle += 1

    def _state(self, cycle, port, up, reset):
        self.link[port] = bool(up)
        self.in_reset[port] = bool(reset)

    def _charge(self, cycle, kind, value, port=0):
        if kind == 'direct':
            self.port_cells[port] -= value
        elif kind == 'held':
            self.total_cells -= value
        elif kind == 'returned':
            self.return_cells -= value
        else:
            self.host_rows -= value

    def _cycle(self, cycle, arrival):
        # the expiry compare is registered, and ignored in the cycle after an expiry issue
        request = self.expired_last and not self.expiry_last
        self.expired_last = self._expired(cycle)
        creators = not self.requests and not any(op[1] in CREATORS for op in self.pipeline)

        issued = None
        if arrival is not None:
            issued = (cycle, PATH_OPS[arrival.path], arrival)
        elif self.requests:
            issued = (cycle, OP_RELEASE, self.requests.popleft())
        elif request and creators:
            issued = (cycle, OP_TIMEOUT, self.expiries.popleft())
            self.expiry_count -= 1
        elif self.messages and creators:
            message = self.messages.popleft()
            issued = (cycle, OP_DISCARD if message.discard else OP_RETURN, message)
        self.expiry_last = issued is not None and issued[1] == OP_TIMEOUT
        if issued is not None:
            self.issues.append((cycle, issued[1], self._op_domain(issued), self._op_slot(issued)))
            self.pipeline.append(issued)

        if self.pipeline and self.pipeline[0][0] == cycle - 2:
            self._modify(cycle, *self.pipeline.popleft()[1:])

    @staticmethod
    def _op_domain(issued):
        _, kind, item = issued
        if kind == OP_RELEASE:
            return item[0]
        if kind == OP_TIMEOUT:
            return item[2]
        return item.domain

    @staticmethod
    def _op_slot(issued):
        _, kind, item = issued
        if kind == OP_RELEASE:
            return item[1]
        if kind == OP_TIMEOUT:
            return item[0]
        if kind in (OP_RETURN, OP_DISCARD):
            return item.slot
        return 0

    def _expired(self, cycle):
        if not self.expiries or self.expiries[0][4] > cycle:
            return False
        mask = (1 << NOW_BITS) - 1
        age = (self.now(cycle) - ((self.expiries[0][3] + 1) << 6)) & mask
        return age >= self.timeout and not age >> (NOW_BITS - 1)

    # slots

    def _slot_available(self, cycle):
        return self.fresh < self.hold_slots or (self.free and self.free[0][2] <= cycle)

    def _allocate(self, entry):
        if self.fresh < self.hold_slots:
            slot, epoch = self.fresh, 0
            self.fresh += 1
        else:
            slot, epoch, _ = self.free.popleft()
        entry.epoch = epoch
        self.slots[slot] = entry
        self.lists.setdefault(entry.domain, deque()).append(slot)
        return slot

    def _retire(self, cycle, domain, slot):
        entries = self.lists[domain]
        entries.popleft()
        entry = self.slots.pop(slot)
        # the freed slot is pushed by the write stage and can be taken by the next but one
        self.free.append((slot, (entry.epoch + 1) & EPOCH_MASK, cycle + 2))
        if entries:
            self.requests.append((domain, entries[0]))
            if len(self.requests) > 2:
                raise AssertionError(f'cycle {cycle}: release queue overflow')

    def _at_head(self, domain, slot):
        entries = self.lists.get(domain)
        return bool(entries) and entries[0] == slot

    def _enqueue(self, cycle, port, kind, head, length, source):
        self.enqueues.append(Enqueue(cycle + 1, port, kind, head, length, source))
        if kind == DESC_DIRECT:
            self.port_cells[port] += cells(length)

    def _fault(self, cycle, late, port, generation, domain, seq, slot, length, reason=0):
        self.faults.append(Fault(cycle + 1, late, port, generation, domain, seq, slot, length, reason))

    # decisions, atomic in issue order

    def _modify(self, cycle, kind, item):
        if kind in (OP_BYPASS, OP_CPU, OP_DROP):
            self._arrival(cycle, kind, item)
        elif kind in (OP_RETURN, OP_DISCARD):
            self._message(cycle, kind, item)
        elif kind == OP_TIMEOUT:
            self._timeout(cycle, item)
        else:
            self._release(cycle, *item)

    def _arrival(self, cycle, kind, arrival):
        size = cells(arrival.length)
        entries = self.lists.get(arrival.domain)
        if kind == OP_DROP:
            self.count('rule_drops')
            self.outcomes.append(Outcome(cycle + 1, 'drop', DROP_RULE))
            return

        if kind == OP_BYPASS:
            if not entries:
                port = arrival.port
                self.count('bypass')
                if self.in_reset[port]:
                    reason = DROP_TX_RESET
                    self.count_port(port, 'egress_tx_reset')
                elif not self.link[port]:
                    reason = DROP_LINK_DOWN
                    self.count_port(port, 'egress_link_down')
                elif self.port_cells[port] + size > self.egress_cap:
                    reason = DROP_EGRESS_FULL
                    self.count_port(port, 'egress_full')
                else:
                    reason = DROP_NONE
                    self._enqueue(cycle, port, DESC_DIRECT, arrival.head, arrival.length, arrival)
                self.outcomes.append(Outcome(cycle + 1, 'drop' if reason else 'bypass', reason))
                return
            held = self.held_cells.get(arrival.domain, 0)
            if (self._slot_available(cycle) and held + size <= self.domain_hold_limit
                    and self.total_cells + size <= self.total_hold_limit):
                self._allocate(Slot(HELD, arrival.domain, arrival.seq, 0, size, arrival.length,
                                    arrival.port, arrival.head, source=arrival))
                self.held_cells[arrival.domain] = held + size
                self.total_cells += size
                self.count('bypass')
                self.outcomes.append(Outcome(cycle + 1, 'bypass', DROP_NONE))
            else:
                self.count('hold_overflow_drops')
                self.outcomes.append(Outcome(cycle + 1, 'drop', DROP_HOLD_OVERFLOW))
            return

        rows = to_host_rows(arrival.length)
        if (self._slot_available(cycle) and self.return_cells + size <= self.return_limit
                and self.host_rows + rows <= self.rows_limit
                and self.expiry_count < self.timeout_depth):
            unit = self.now(cycle) >> 6 & 0x7FFF
            entry = Slot(OUT, arrival.domain, arrival.seq, 0, size, arrival.length,
                         arrival.in_port, arrival.head, arrival.generation, unit, arrival)
            slot = self._allocate(entry)
            self.return_cells += size
            self.host_rows += rows
            # the entry reaches the head of the timeout FIFO two cycles after the decision
            self.expiries.append((slot, entry.epoch, arrival.domain, unit, cycle + 2))
            self.expiry_count += 1
            self.count('cpu')
            self.outcomes.append(Outcome(cycle + 1, 'cpu', DROP_NONE, slot, entry.epoch))
        else:
            self.count('cpu_queue_drops')
            self.outcomes.append(Outcome(cycle + 1, 'drop', DROP_CPU_QUEUE))

    def _matched(self, message):
        entry = self.slots.get(message.slot)
        return (entry is not None and entry.kind == OUT and entry.epoch == message.epoch
                and entry.domain == message.domain and entry.seq == message.seq)

    def _message(self, cycle, kind, message):
        size = cells(message.length)
        if not self._matched(message):
            self.count('late_returns')
            if kind == OP_DISCARD:
                self._fault(cycle, True, message.tag_port, message.generation, message.domain,
                            message.seq, message.slot, 0)
                return
            reason = 0
            if message.has_head and self.return_cells + size <= self.return_limit:
                self.return_cells += size
                self._enqueue(cycle, message.port, DESC_RETURNED, message.head, message.length,
                              message)
            else:
                self.count('returned_frame_drops')
                reason = DROP_RETURNED_FRAME
            self._fault(cycle, True, message.port, message.generation, message.domain,
                        message.seq, message.slot, message.length, reason)
            return

        entry = self.slots[message.slot]
        at_head = self._at_head(message.domain, message.slot)
        if kind == OP_DISCARD:
            self.count('discards_matched')
            self.return_cells -= entry.cells
            self._void(cycle, entry, message.slot, at_head)
            return
        self.count('returns_matched')
        extra = size - entry.cells
        if not message.has_head or (extra > 0 and self.return_cells + extra > self.return_limit):
            self.count('returned_frame_drops')
            self.return_cells -= entry.cells
            self._void(cycle, entry, message.slot, at_head)
            return
        self.return_cells += extra
        if at_head:
            self._enqueue(cycle, message.port, DESC_RETURNED, message.head, message.length, message)
            self._retire(cycle, entry.domain, message.slot)
        else:
            entry.kind = RETURNED
            entry.head = message.head
            entry.length = message.length
            entry.cells = size
            entry.port = message.port
            entry.source = message

    def _void(self, cycle, entry, slot, at_head):
        if at_head:
            self._retire(cycle, entry.domain, slot)
        else:
            entry.kind = VOID

    def _timeout(self, cycle, item):
        slot, epoch, domain, unit, _ = item
        entry = self.slots.get(slot)
        if entry is None or entry.kind != OUT or entry.epoch != epoch or entry.time_unit != unit:
            return
        self.count('timeouts')
        self._fault(cycle, False, entry.port, entry.generation, entry.domain, entry.seq, slot,
                    entry.length)
        self.return_cells -= entry.cells
        self._void(cycle, entry, slot, self._at_head(domain, slot))

    def _release(self, cycle, domain, slot):
        entry = self.slots.get(slot)
        if entry is None or not self._at_head(domain, slot) or entry.kind == OUT:
            return
        if entry.kind == HELD:
            self.held_cells[domain] -= entry.cells
            self._enqueue(cycle, entry.port, DESC_HELD, entry.head, entry.length, entry.source)
        elif entry.kind == RETURNED:
            self._enqueue(cycle, entry.port, DESC_RETURNED, entry.head, entry.length, entry.source)
        self._retire(cycle, domain, slot)
