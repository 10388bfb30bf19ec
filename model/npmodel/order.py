from collections import deque
from dataclasses import dataclass, field

CELL_BYTES = 64
SEQ_MASK = 0xFFFF
HOLD_SLOTS = 1024
EPOCH_MASK = 0xFF
RETURN_CELLS = 256
TO_HOST_CELLS = 256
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
        self.to_host_cells = 0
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
            if not state.entries:
                state.expected = (packet.seq + 1) & SEQ_MASK
                reason = self._enqueue(Descriptor('direct', decision.port, packet.frame, size, ctx.domain,
                                                  packet.seq, self.now, packet))
                return ('bypass', 0, None) if not reason else ('drop', reason, None)
            fits = (self.free_slots and state.held_cells + size <= self.slice.domain_hold_limit
                    and self.total_cells + size <= self.slice.total_hold_limit)
            if not fits:
                self._token(state, packet.seq)
                return 'drop', DROP_HOLD_OVERFLOW, None
            self._allocate(Entry(HELD, ctx.domain, packet.seq, size, 0, port=decision.port,
                                 frame=packet.frame, packet=packet))
            state.held_cells += size
            self.total_cells += size
            return 'bypass', 0, None

        fits = (self.free_slots and self.return_cells + size <= RETURN_CELLS
                and self.to_host_cells + size <= TO_HOST_CELLS and len(self.timeouts) < TIMEOUT_FIFO_DEPTH)
        if not fits:
            self._token(state, packet.seq)
            return 'drop', DROP_CPU_QUEUE, None
        slot = self._allocate(Entry(OUT, ctx.domain, packet.seq, size, 0, frame=packet.frame,
                                    dispatch_time=self.now, packet=packet))
        self.return_cells += size
        self.to_host_cells += size
        self.timeouts.append((slot, self.epochs[slot], self.now))
        return 'cpu', 0, slot

    def host_fetched(self, length: int) -> None:
        self.to_host_cells -= cells(length)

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
