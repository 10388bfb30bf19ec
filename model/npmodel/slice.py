from dataclasses import dataclass
from fractions import Fraction

from . import ecc, order, remark
from .engines import LookupInfo, dest_probe, flow_probe, walk
from .merge import PATH_CODES, ActionInfo, Decision, merge
from .packet import Context, parse
from .tables import DEST, FLOW, TREE, Tables, TABLE_WORDS

PORTS = 4
RULES = 2048
COUNTER_MASK = (1 << 36) - 1
MAX_STAGED = 256
CORE_HZ = 50_000_000
IDENTITY = 0x4E500102
SWEEP_CYCLES = 2048

# commit status
APPLIED = 0
NUMBER_MISMATCH = 1
COUNT_MISMATCH = 2
STAGING_OVERFLOW = 3
NO_TRANSACTION = 4
DISCARDED_BY_RESET = 5

GLOBAL_COUNTERS = {
    'bypass': 0x20, 'cpu': 0x21, 'rule_drops': 0x22, 'cpu_queue_drops': 0x23,
    'hold_overflow_drops': 0x24, 'timeouts': 0x25, 'late_returns': 0x26, 'returns_matched': 0x27,
    'discards_matched': 0x28, 'returned_frame_drops': 0x29, 'no_match': 0x2A, 'engine_errors': 0x2B,
    'commits_applied': 0x2C, 'commits_refused': 0x2D, 'transactions_aborted': 0x2E,
    'host_messages_discarded': 0x2F, 'ecc_single_walker0': 0x30, 'ecc_single_walker1': 0x31,
    'ecc_single_flow': 0x32, 'ecc_single_dest': 0x33, 'ecc_single_action': 0x34,
    'ecc_double_walkers': 0x35, 'ecc_double_flow': 0x36, 'ecc_double_dest': 0x37,
    'ecc_double_action': 0x38, 'writebacks_applied': 0x39, 'writebacks_lost': 0x3A,
    'trace_lost': 0x3B, 'packets_read': 0x3C, 'tree_words_dropped': 0x3D, 'ecc_single_reorder': 0x3E,
    'ecc_double_reorder': 0x3F, 'host_events_dropped': 0x40, 'remark_unchanged': 0x41,
}

PORT_COUNTERS = ['rx_frames', 'rx_bytes', 'fcs_errors', 'runts', 'oversize', 'cut', 'rx_overflows',
                 'rx_er', 'tx_frames', 'tx_bytes', 'egress_full', 'egress_link_down',
                 'egress_tx_reset', 'link_loss', 'wrong_mode']

DROP_COUNTERS = {order.DROP_RULE: 'rule_drops', order.DROP_CPU_QUEUE: 'cpu_queue_drops',
                 order.DROP_HOLD_OVERFLOW: 'hold_overflow_drops'}


@dataclass
class Packet:
    """One packet through the slice."""
    index: int
    time: float
    port: int
    frame: bytes
    walker: int
    generation: int
    ctx: Context
    decision: Decision
    seq: int = 0
    path: str = ''
    drop_reason: int = 0
    slot: int | None = None
    tag: int | None = None
    egress_drop: int = 0
    wire: bytes = b''

    @property
    def domain(self) -> int:
        return self.ctx.domain


@dataclass
class CpuFrame:
    """A CPU frame message to the host."""
    tag: int
    rule: int
    frame: bytes
    time: float
    packet: Packet


def pack_tag(slot, epoch, domain, seq, generation, port, error, no_match) -> int:
    return (slot & 0x3FF | (epoch & 0xFF) << 10 | (domain & 0xFFF) << 18 | (seq & 0xFFFF) << 30
            | (generation & 0xFF) << 46 | (port & 3) << 54 | int(error) << 56 | int(no_match) << 57)


def unpack_tag(tag: int) -> dict:
    return {'slot': tag & 0x3FF, 'epoch': tag >> 10 & 0xFF, 'domain': tag >> 18 & 0xFFF,
            'seq': tag >> 30 & 0xFFFF, 'generation': tag >> 46 & 0xFF, 'port': tag >> 54 & 3,
            'error': bool(tag >> 56 & 1), 'no_match': bool(tag >> 57 & 1)}


TRACE_FIELDS = [  # name, low bit, width
    ('timestamp', 0, 32), ('kind', 32, 4), ('port', 36, 2), ('path', 38, 2), ('rule', 40, 12),
    ('generation', 52, 8), ('domain', 60, 12), ('seq', 72, 16), ('length', 88, 11), ('slot', 99, 10),
    ('flags', 109, 8), ('engine_valid', 117, 3), ('engine_error', 120, 3), ('drop_reason', 123, 4),
    ('trigger', 127, 1), ('tree_rule', 128, 12), ('flow_rule', 140, 12), ('dest_rule', 152, 12),
    ('gap_count', 164, 32),
]


def pack_trace(record: dict) -> int:
    """The 256-bit trace record word of a dict of fields."""
    word = 0
    for name, low, width in TRACE_FIELDS:
        word |= (int(record.get(name, 0)) & ((1 << width) - 1)) << low
    return word


def unpack_trace(word: int) -> dict:
    return {name: word >> low & ((1 << width) - 1) for name, low, width in TRACE_FIELDS}


def packet_record(packet: Packet, time) -> dict:
    """The trace record of one dispatched packet."""
    tree, flow, dest = packet.decision.engines
    engines = (tree, flow, dest)
    return {
        'timestamp': int(time), 'kind': 0, 'port': packet.port, 'path': PATH_CODES[packet.path],
        'rule': packet.decision.rule, 'generation': packet.generation, 'domain': packet.domain,
        'seq': packet.seq, 'length': len(packet.frame), 'slot': packet.slot or 0,
        'flags': packet.ctx.flags,
        'engine_valid': sum(int(r is not None and r.valid) << i for i, r in enumerate(engines)),
        'engine_error': sum(int(r is not None and r.error) << i for i, r in enumerate(engines)),
        'drop_reason': packet.drop_reason,
        'tree_rule': tree.rule if tree else 0, 'flow_rule': flow.rule if flow else 0,
        'dest_rule': dest.rule if dest else 0,
    }


def dispatch_counts(ctx: Context, decision: Decision) -> list[tuple[str, int]]:
    """The global counters that the dispatcher counts for one packet as it takes it; the rule
    counters count decision.rule with the frame's length unless decision.error."""
    counts = [('packets_read', 1)]
    if decision.error:
        counts.append(('engine_errors', 1))
    elif decision.no_match:
        counts.append(('no_match', 1))
    if remark.unchanged(decision, ctx.flags):
        counts.append(('remark_unchanged', 1))
    return counts


class Slice:
    """The slice at transaction level; times are in core cycles."""

    def __init__(self, tables: Tables | None = None, cycles_per_byte: Fraction | None = Fraction(2, 5), auto_fetch: bool = True):
        self.tables = tables if tables is not None else Tables()
        self.cycles_per_byte = cycles_per_byte
        self.auto_fetch = auto_fetch
        self.packets: list[Packet] = []
        self.cpu_frames: list[CpuFrame] = []
        self.trace: list[dict] = []
        self.transaction: int | None = None
        self.staged: list[tuple[int, int, int]] = []
        self.staging_overflow = False
        self.reset_core()

    def reset_core(self, time=0) -> None:
        """Core domain reset: registers, counters, domain and hold state; tables and staging stay."""
        # an accepted commit is applied at once here, so only an open transaction is left to discard
        self.transaction = None
        self.staged = []
        self.staging_overflow = False
        self.generation = 0
        self.holding = False
        self.timeout = 50_000
        self.domain_hold_limit = 128
        self.total_hold_limit = 192
        self.egress_cap = 64
        self.inject_control = 0
        self.inject_pattern = [0, 0, 0]
        self.counter_high = 0
        self.tree_lone = 0
        self.counters = {address: 0 for address in GLOBAL_COUNTERS.values()}
        self.port_counters = [[0] * len(PORT_COUNTERS) for _ in range(PORTS)]
        self.rule_counters = [0] * RULES
        self.rule_bytes = [0] * RULES
        self.paired_bytes = 0
        self.sweep_end = None
        self.next_seq: dict[int, int] = {}
        self.issued = 0
        self.to_host: list[CpuFrame] = []
        self.order = order.Reorder(self)
        self.order.now = time

    # counters
    def counting(self) -> bool:
        """False while a statistics reset sweeps the counters, whose increments are lost."""
        return self.sweep_end is None or self.order.now >= self.sweep_end

    def count(self, name: str, amount: int = 1) -> None:
        if not self.counting():
            return
        address = GLOBAL_COUNTERS[name]
        self.counters[address] = (self.counters[address] + amount) & COUNTER_MASK

    def count_port(self, port: int, counter: int, amount: int = 1) -> None:
        if not self.counting():
            return
        self.port_counters[port][counter] = (self.port_counters[port][counter] + amount) & COUNTER_MASK

    def count_rule(self, rule: int, length: int) -> None:
        if not self.counting():
            return
        self.rule_counters[rule] = (self.rule_counters[rule] + 1) & COUNTER_MASK
        self.rule_bytes[rule] = (self.rule_bytes[rule] + length) & COUNTER_MASK

    def counter(self, name: str) -> int:
        return self.counters[GLOBAL_COUNTERS[name]]

    def port_counter(self, port: int, name: str) -> int:
        return self.port_counters[port][PORT_COUNTERS.index(name)]

    def rule_counter(self, rule: int) -> int:
        return self.rule_counters[rule]

    def rule_byte_counter(self, rule: int) -> int:
        return self.rule_bytes[rule]

    def clear_statistics(self, time=None) -> None:
        """Statistics reset: every counter, the counter high register and the paired byte count
        are cleared, and increments until the end of the sweep are lost."""
        if time is not None:
            self.order.run(time)
        self.counters = {address: 0 for address in GLOBAL_COUNTERS.values()}
        self.port_counters = [[0] * len(PORT_COUNTERS) for _ in range(PORTS)]
        self.rule_counters = [0] * RULES
        self.rule_bytes = [0] * RULES
        self.counter_high = 0
        self.paired_bytes = 0
        self.sweep_end = self.order.now + SWEEP_CYCLES

    # lookups
    def classify(self, frame: bytes, port: int, walker: int):
        """Parse and look up one frame against the current tables; return (ctx, decision, infos)."""
        ctx = parse(frame, port)
        tree, tree_info = walk(self.tables, walker, ctx.slots)
        flow_info = LookupInfo(table=FLOW)
        dest_info = LookupInfo(table=DEST)
        flow = flow_probe(self.tables, ctx, flow_info)
        dest = dest_probe(self.tables, ctx, dest_info)
        action_info = ActionInfo()
        decision = merge(self.tables, ctx, tree, flow, dest, action_info)
        infos = {'tree': tree_info, 'flow': flow_info, 'dest': dest_info, 'action': action_info}
        return ctx, decision, infos

    def _ecc(self, infos) -> None:
        tree = infos['tree']
        self.count('ecc_single_walker1' if tree.walker else 'ecc_single_walker0', tree.single_words)
        self.count('ecc_double_walkers', tree.double_words)
        self.count('ecc_single_flow', infos['flow'].single_words)
        self.count('ecc_double_flow', infos['flow'].double_words)
        self.count('ecc_single_dest', infos['dest'].single_words)
        self.count('ecc_double_dest', infos['dest'].double_words)
        self.count('ecc_single_action', infos['action'].single_words)
        self.count('ecc_double_action', infos['action'].double_words)

        # corrected words go back before the next packet's lookups, every corrected tree row
        # but only the first corrected row of each probe and the first action word
        written = 0
        for row, value in tree.singles:
            self.tables.tree[row] = value
            written += 1
        for name, rows in (('flow', self.tables.flow), ('dest', self.tables.dest), ('action', self.tables.action)):
            if infos[name].singles:
                row, value = infos[name].singles[0]
                rows[row] = value
                written += 1
        self.count('writebacks_applied', written)

    # ingress and dispatch
    def ingress(self, frame: bytes, port: int, time) -> Packet:
        """One committed frame enters the core at time; it is looked up and dispatched at once."""
        if time < self.order.now:
            raise ValueError(f'ingress at {time} before the model time {self.order.now}')
        self.order.run(time)
        frame = bytes(frame)
        index = len(self.packets)
        walker = self.issued & 1
        self.issued += 1
        ctx, decision, infos = self.classify(frame, port, walker)
        self._ecc(infos)

        seq = self.next_seq.get(ctx.domain, 0)
        self.next_seq[ctx.domain] = (seq + 1) & order.SEQ_MASK
        packet = Packet(index, time, port & 3, frame, walker, self.generation, ctx, decision, seq)
        self.packets.append(packet)

        packet.wire = remark.egress_frame(frame, decision, ctx.flags)
        for name, amount in dispatch_counts(ctx, decision):
            self.count(name, amount)
        self.count_port(packet.port, 0)
        self.count_port(packet.port, 1, len(frame))
        if not decision.error:
            self.count_rule(decision.rule, len(frame))

        path, reason, slot = self.order.dispatch(packet, time)
        packet.path, packet.drop_reason, packet.slot = path, reason, slot
        if path == 'bypass':
            self.count('bypass')
        elif path == 'cpu':
            self.count('cpu')
            entry = self.order.slots[slot]
            packet.tag = pack_tag(slot, entry.epoch, ctx.domain, seq, self.generation, packet.port,
                                  decision.error, decision.no_match)
            message = CpuFrame(packet.tag, decision.rule, frame, time, packet)
            self.cpu_frames.append(message)
            self.to_host.append(message)
            if self.auto_fetch:
                self.order.host_fetched(len(frame))
        elif reason in DROP_COUNTERS:
            self.count(DROP_COUNTERS[reason])
        elif decision.path == 'bypass':
            self.count('bypass')
        self._trace_packet(packet, time)
        return packet

    def host_fetch(self) -> list[CpuFrame]:
        """The host reads every CPU frame waiting in the to-host queue (with auto_fetch its cells are
        already free)."""
        frames, self.to_host = self.to_host, []
        if not self.auto_fetch:
            for message in frames:
                self.order.host_fetched(len(message.frame))
        return frames

    def host_return(self, tag: int, port: int, frame: bytes, time) -> str:
        """The host returns a CPU frame to be sent on port."""
        fields = unpack_tag(tag)
        answer = self.order.host_return(fields['slot'], fields['epoch'], fields['domain'], fields['seq'],
                                        port, frame, time)
        if answer in ('matched', 'dropped'):
            self.count('returns_matched')
        else:
            self.count('late_returns')
            self._trace_late(fields, port, frame, time)
        if answer in ('dropped', 'late-dropped'):
            self.count('returned_frame_drops')
        return answer

    def host_discard(self, tag: int, time) -> str:
        fields = unpack_tag(tag)
        answer = self.order.host_discard(fields['slot'], fields['epoch'], fields['domain'], fields['seq'], time)
        if answer == 'matched':
            self.count('discards_matched')
        else:
            self.count('late_returns')
            self._trace_late(fields, fields['port'], b'', time)
        return answer

    def advance(self, time) -> None:
        """Let time pass: timeouts and egress reads."""
        self.order.run(time)

    def set_link(self, port: int, up: bool) -> None:
        self.order.link[port] = bool(up)

    @property
    def egress(self) -> list[list[order.EgressRecord]]:
        return self.order.egress

    def egress_frames(self, port: int) -> list[bytes]:
        return [record.frame for record in self.order.egress[port]]

    # trace
    def _trace_packet(self, packet: Packet, time) -> None:
        self.trace.append(packet_record(packet, time))

    def trace_fault(self, entry, slot: int, time) -> None:
        packet = entry.packet
        self.trace.append({
            'timestamp': int(time), 'kind': 1, 'port': packet.port if packet else 0, 'path': 1,
            'rule': 0, 'generation': packet.generation if packet else 0,
            'domain': entry.domain, 'seq': entry.seq, 'length': len(entry.frame), 'slot': slot,
            'flags': 0,
        })

    def _trace_late(self, fields: dict, port: int, frame: bytes, time) -> None:
        self.trace.append({
            'timestamp': int(time), 'kind': 2, 'port': port & 3, 'path': 1, 'generation': fields['generation'],
            'domain': fields['domain'], 'seq': fields['seq'], 'length': len(frame), 'slot': fields['slot'],
        })

    # transactions
    def begin(self, number: int) -> None:
        if self.transaction is not None:
            self.count('transactions_aborted')
        self.transaction = number & 0xFFFF
        self.staged = []
        self.staging_overflow = False

    def write(self, table: int, word_addr: int, data: int) -> bool:
        """Stage one table write; False when it is discarded as a bad message or has no transaction."""
        if table not in TABLE_WORDS or not 0 <= word_addr < TABLE_WORDS[table] or self.transaction is None:
            self.count('host_messages_discarded')
            return False
        if len(self.staged) >= MAX_STAGED:
            self.staging_overflow = True
        else:
            self.staged.append((table, word_addr, data & ((1 << 64) - 1)))
        return True

    def commit(self, number: int, count: int) -> tuple[int, int]:
        """Close the open transaction; return (status, generation). Bit 15 of count asks for a
        held commit, applied without moving the generation."""
        held = bool(count >> 15 & 1)
        count &= 0x7FFF
        if self.transaction is None:
            status = NO_TRANSACTION
        elif self.transaction != number & 0xFFFF:
            status = NUMBER_MISMATCH
        elif self.staging_overflow:
            status = STAGING_OVERFLOW
        elif len(self.staged) != count:
            status = COUNT_MISMATCH
        else:
            status = APPLIED
        if status == APPLIED:
            self._apply_staged()
            if not held:
                self.generation = (self.generation + 1) & 0xFF
            self.holding = held
            self.count('commits_applied')
        else:
            self.count('commits_refused')
        self.transaction = None
        self.staged = []
        self.staging_overflow = False
        return status, self.generation

    def abort(self, number: int) -> bool:
        if self.transaction is None or self.transaction != number & 0xFFFF:
            return False
        self.transaction = None
        self.staged = []
        self.staging_overflow = False
        self.count('transactions_aborted')
        return True

    def reset_host(self) -> None:
        """A USB or host port reset before the commit is accepted."""
        if self.transaction is not None:
            self.count('transactions_aborted')
        self.transaction = None
        self.staged = []
        self.staging_overflow = False

    def _apply_staged(self) -> None:
        # tree words are written as whole rows, so a word whose partner is not the next write is dropped
        held = None
        for table, word_addr, data in self.staged:
            if held is not None:
                if table == TREE and word_addr == held[1] ^ 1:
                    self._apply(*held)
                    self._apply(table, word_addr, data)
                    held = None
                    continue
                self.tree_lone += 1
                self.count('tree_words_dropped')
                held = None
            if table == TREE:
                held = (table, word_addr, data)
            else:
                self._apply(table, word_addr, data)
        if held is not None:
            self.tree_lone += 1
            self.count('tree_words_dropped')

    def _apply(self, table: int, word_addr: int, data: int) -> None:
        if not self.inject_control & 1:
            self.tables.write_word(table, word_addr, data)
            return
        pattern = (self.inject_pattern[0] & 0xFFFFFFFF | (self.inject_pattern[1] & 0xFFFFFFFF) << 32
                   | (self.inject_pattern[2] & 0xFF) << 64)
        self.tables.write_word(table, word_addr, data, flip=pattern)
        self.inject_control &= ~1

    def readback(self, table: int, word_addr: int) -> tuple[int, int]:
        """Table readback: (codeword as stored, status 0 clean, 1 single, 2 double)."""
        Tables.check_address(table, word_addr)
        codeword = self.tables.read_word(table, word_addr)
        _, status = ecc.decode(codeword)
        return codeword, {'clean': 0, 'single': 1, 'double': 2}[status]

    # registers
    def read_register(self, address: int) -> int:
        if address == 0x0000:
            return IDENTITY
        if address == 0x0001:
            return sum(int(up) << port for port, up in enumerate(self.order.link)) | 0xF0 | 1 << 8
        if address == 0x0002:
            return self.generation
        if address == 0x0004:
            return self.timeout
        if address == 0x0005:
            return self.domain_hold_limit
        if address == 0x0006:
            return self.total_hold_limit
        if address == 0x0007:
            return self.egress_cap
        if address == 0x0008:
            return self.inject_control & 1
        if 0x0009 <= address <= 0x000B:
            return self.inject_pattern[address - 0x0009]
        if address == 0x000C:
            return self.counter_high
        if address == 0x000F:
            value = self.paired_bytes
        else:
            value = self._counter_at(address)
        if value is None:
            return 0
        # a rule packet counter read latches the byte counter of the same rule
        if 0x1000 <= address < 0x1000 + RULES:
            self.paired_bytes = self.rule_bytes[address - 0x1000]
        self.counter_high = value >> 32 & 0xF
        return value & 0xFFFFFFFF

    def _counter_at(self, address: int) -> int | None:
        if address in self.counters:
            return self.counters[address]
        if 0x0100 <= address < 0x0100 + 32 * PORTS:
            port, counter = divmod(address - 0x0100, 32)
            return self.port_counters[port][counter] if counter < len(PORT_COUNTERS) else None
        if 0x1000 <= address < 0x1000 + RULES:
            return self.rule_counters[address - 0x1000]
        if 0x2000 <= address < 0x2000 + RULES:
            return self.rule_bytes[address - 0x2000]
        return None

    def write_register(self, address: int, value: int, time=None) -> None:
        """A register write; of the domain reset register only bit 9 (statistics reset) is
        modelled here, the domain resets by reset_core and reset_host."""
        value &= 0xFFFFFFFF
        if address == 0x0003:
            if value >> 9 & 1:
                self.clear_statistics(time)
        elif address == 0x0004:
            self.timeout = min(max(value, 1), 275_000)
        elif address == 0x0005:
            self.domain_hold_limit = min(value, 128)
        elif address == 0x0006:
            self.total_hold_limit = min(value, 192)
        elif address == 0x0007:
            self.egress_cap = min(value, 64)
        elif address == 0x0008:
            self.inject_control = value & 1
        elif 0x0009 <= address <= 0x000B:
            self.inject_pattern[address - 0x0009] = value & (0xFF if address == 0x000B else 0xFFFFFFFF)
