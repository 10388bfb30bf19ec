import os
import select
import time
from collections import deque

from . import framing, plan, trace
from .compiler import TABLE_WORDS, Image
from .framing import (Abort, Begin, CommitStatus, CpuDiscard, CpuFrame, CpuReturn, CpuTag,
                      Decoder, Discarded, Event, RegisterData, RegisterRead, RegisterWrite, Sync,
                      SyncReply, TableData, TableReadback, TableWrite, TraceData, TraceRead)

TRANSACTION_WORDS = 256
COMMIT_HOLD = 0x8000
REG_COUNTER_HIGH = 0x000C
REG_GENERATION = 0x0002
REG_HOLD_CYCLES = 0x000E
REG_TRACE_CONTROL = 0x0010
REG_TRACE_STATUS = 0x0013
REG_TRACE_WRITE_INDEX = 0x0014
REG_TRACE_RING = 0x0015
REG_MDIO_COMMAND = 0x0018
REG_MDIO_STATUS = 0x0019
MDIO_POLLS = 200


class DeviceError(Exception):
    pass


class CommitError(DeviceError):
    def __init__(self, status: CommitStatus):
        self.status = status
        name = framing.COMMIT_STATUS.get(status.status, f"status {status.status}")
        super().__init__(f"transaction {status.transaction} not applied: {name}")


class SocketLink:
    """Byte link over a connected socket."""

    def __init__(self, sock):
        self.sock = sock

    def send(self, data: bytes):
        self.sock.sendall(data)

    def recv(self, timeout: float) -> bytes:
        ready, _, _ = select.select([self.sock], [], [], timeout)
        if not ready:
            return b""
        data = self.sock.recv(65536)
        if not data:
            raise DeviceError("link closed")
        return data


class PipeLink:
    """Byte link over a pair of file descriptors (pipes or a pty to a testbench)."""

    def __init__(self, read_fd, write_fd):
        import os
        self.os = os
        self.read_fd, self.write_fd = read_fd, write_fd

    def send(self, data: bytes):
        view = memoryview(data)
        while view:
            view = view[self.os.write(self.write_fd, view):]

    def recv(self, timeout: float) -> bytes:
        ready, _, _ = select.select([self.read_fd], [], [], timeout)
        if not ready:
            return b""
        data = self.os.read(self.read_fd, 65536)
        if not data:
            raise DeviceError("link closed")
        return data


class Host:
    """Host side of the host port over a byte link.

    The link needs send(bytes) and recv(timeout) -> bytes (empty when nothing arrived).
    A testbench that runs the device in the same process can implement recv by stepping
    the simulation, or push bytes itself with feed() and pass recv=None links.
    """

    def __init__(self, link, timeout=5.0):
        self.link = link
        self.timeout = timeout
        self.decoder = Decoder("to_host")
        self.tag = 0
        self.transaction = 0
        self.replies = {}
        self.commits = {}
        self.trace_data = deque()
        self.cpu_frames = deque()
        self.events = deque()
        self.discarded = []
        self.sync_replies = []
        # a random start keeps the tags of a new session apart from those of an earlier one
        self.sync_tag = int.from_bytes(os.urandom(4), "little")
        # the tables as this host last wrote them, empty after power-up
        self.image = Image()
        self.plan = None
        self.switch_index = None
        self.holding = False

    # link

    def send(self, message):
        self.link.send(message.encode())

    def feed(self, data: bytes):
        for message in self.decoder.feed(data):
            if isinstance(message, (RegisterData, TableData)):
                self.replies[message.tag] = message
            elif isinstance(message, CommitStatus):
                self.commits[message.transaction] = message
            elif isinstance(message, CpuFrame):
                self.cpu_frames.append(message)
            elif isinstance(message, TraceData):
                self.trace_data.append(message)
            elif isinstance(message, Event):
                self.events.append(message)
            elif isinstance(message, Discarded):
                self.discarded.append(message)
            elif isinstance(message, SyncReply):
                self.sync_replies.append(message.tag)

    def poll(self, timeout=0.0):
        recv = getattr(self.link, "recv", None)
        if recv is not None:
            data = recv(timeout)
            if data:
                self.feed(data)

    def _wait(self, ready, what):
        deadline = time.monotonic() + self.timeout
        while True:
            result = ready()
            if result is not None:
                return result
            left = deadline - time.monotonic()
            if left <= 0:
                raise DeviceError(f"no {what} within {self.timeout} s")
            self.poll(min(left, 0.05))

    def sync(self, tag=None, timeout=None) -> int:
        """Restore alignment in both directions (Interface, Host port, Alignment): idle bytes
        that end any message the device can be reading, a sync with a fresh tag (or the one
        given), then the device's stream read by the same rules until the sync reply with that
        tag. Messages decoded before the reply stay in their queues, although bytes read out
        of alignment can form one. Returns the tag."""
        if tag is None:
            self.sync_tag = (self.sync_tag + 1) & 0xFFFFFFFF
            tag = self.sync_tag
        seen = len(self.sync_replies)
        self.link.send(bytes(framing.IDLE_RUN_TO_DEVICE) + Sync(tag).encode())
        saved, self.timeout = self.timeout, self.timeout if timeout is None else timeout
        try:
            self._wait(lambda: True if tag in self.sync_replies[seen:] else None,
                       f"sync reply with tag 0x{tag:08X}")
        finally:
            self.timeout = saved
        return tag

    def _next_tag(self) -> int:
        self.tag = (self.tag + 1) & 0xFF
        self.replies.pop(self.tag, None)
        return self.tag

    # registers

    def write_register(self, address: int, data: int):
        self.send(RegisterWrite(address, data & 0xFFFFFFFF))

    def read_register(self, address: int) -> int:
        tag = self._next_tag()
        self.send(RegisterRead(address, tag))
        reply = self._wait(lambda: self.replies.pop(tag, None), f"register data for 0x{address:04X}")
        if not isinstance(reply, RegisterData):
            raise DeviceError(f"tag {tag} answered by {type(reply).__name__}")
        return reply.data

    def read_counter(self, address: int) -> int:
        """A 36-bit counter: the low read latches the high bits into the counter high register."""
        low = self.read_register(address)
        return (self.read_register(REG_COUNTER_HIGH) & 0xF) << 32 | low

    # phy management

    def _mdio_idle(self) -> int:
        for _ in range(MDIO_POLLS):
            status = self.read_register(REG_MDIO_STATUS)
            if not status >> 16 & 1:
                return status
        raise DeviceError(f"MDIO still busy after {MDIO_POLLS} status reads")

    def _mdio_command(self, opcode: int, phy: int, register: int, data: int) -> int:
        if not (0 <= phy < 32 and 0 <= register < 32 and 0 <= data <= 0xFFFF):
            raise DeviceError(f"MDIO access to PHY {phy} register {register} out of range")
        # a command written while a transfer runs is ignored
        self._mdio_idle()
        self.write_register(REG_MDIO_COMMAND, opcode << 30 | phy << 25 | register << 20 | data)
        return self._mdio_idle()

    def mdio_write(self, phy: int, register: int, data: int):
        self._mdio_command(1, phy, register, data)

    def mdio_read(self, phy: int, register: int, check=True) -> int:
        """A clause 22 read. A PHY that does not drive the turnaround raises DeviceError, or
        reads as 0xFFFF with check=False."""
        status = self._mdio_command(2, phy, register, 0)
        if check and status >> 17 & 1:
            raise DeviceError(f"no PHY answers at MDIO address {phy}")
        return status & 0xFFFF

    # transactions

    def begin(self, transaction=None) -> int:
        if transaction is None:
            self.transaction = (self.transaction + 1) & 0xFFFF
            transaction = self.transaction
        self.commits.pop(transaction, None)
        self.send(Begin(transaction))
        return transaction

    def table_write(self, table: int, address: int, data: int):
        if table not in TABLE_WORDS or not 0 <= address < TABLE_WORDS[table]:
            raise DeviceError(f"word {address} outside table {table}")
        self.send(TableWrite(table, address, data))

    def commit(self, transaction: int, count: int, check=True, hold=False) -> CommitStatus:
        self.send(framing.Commit(transaction, count | (COMMIT_HOLD if hold else 0)))
        status = self._wait(lambda: self.commits.pop(transaction, None),
                            f"commit status for transaction {transaction}")
        if status.status == 0:
            self.holding = hold
        if check and status.status:
            raise CommitError(status)
        return status

    def abort(self, transaction: int):
        self.send(Abort(transaction))

    def write_words(self, words, check=True, hold=False) -> CommitStatus:
        """One transaction of (table, address, data) writes, at most 256. With hold the
        device applies them and keeps lookups closed until a commit without hold."""
        words = list(words)
        if len(words) > TRANSACTION_WORDS:
            raise DeviceError(f"{len(words)} words exceed one transaction of {TRANSACTION_WORDS}")
        transaction = self.begin()
        for table, address, data in words:
            self.table_write(table, address, data)
        return self.commit(transaction, len(words), check, hold)

    def load_image(self, image, previous=None, hold=True) -> list:
        """Change the tables to image atomically, from previous or else from Host.image.

        The writes come from plan.plan: staged words no lookup reaches, one switch, and
        cleanup words. A switch over 256 words holds lookups closed across its transactions,
        or raises PlanError before any message when hold is false. Returns the commit
        statuses; Host.switch_index gives the one whose generation starts the new tables."""
        current = self.image if previous is None else previous
        result = plan.plan(current, image, hold=hold)
        self.plan = result
        device = plan.copy_image(current)
        transactions = result.transactions()
        if self.holding:
            # a change cut short inside a hold is finished under the same hold, because
            # lookups must not reopen on its part-written tables
            transactions = [(writes, True) for writes, _ in transactions[:-1]] + transactions[-1:]
            self.switch_index = len(transactions) - 1
        else:
            self.switch_index = result.switch_index()
        statuses = []
        try:
            for writes, held in transactions:
                statuses.append(self.write_words(writes, hold=held))
                for table, address, data in writes:
                    device[table][address] = data
        finally:
            self.image = Image({table: {a: d for a, d in words.items() if d}
                                for table, words in device.items()})
        return statuses

    def read_table(self, table: int, address: int) -> TableData:
        tag = self._next_tag()
        self.send(TableReadback(table, address, tag))
        reply = self._wait(lambda: self.replies.pop(tag, None),
                           f"table data for table {table} word {address}")
        if not isinstance(reply, TableData):
            raise DeviceError(f"tag {tag} answered by {type(reply).__name__}")
        return reply

    # CPU path

    def receive_cpu(self, timeout=None):
        """Next CPU frame as (CpuTag, rule, frame), or None after timeout."""
        saved, self.timeout = self.timeout, self.timeout if timeout is None else timeout
        try:
            message = self._wait(lambda: self.cpu_frames.popleft() if self.cpu_frames else None,
                                 "CPU frame")
        except DeviceError:
            return None
        finally:
            self.timeout = saved
        return CpuTag.unpack(message.tag), message.rule, message.frame

    def return_frame(self, tag, port: int, frame: bytes):
        value = tag.pack() if isinstance(tag, CpuTag) else tag
        self.send(CpuReturn(value, port, bytes(frame)))

    def discard_frame(self, tag):
        self.send(CpuDiscard(tag.pack() if isinstance(tag, CpuTag) else tag))

    # trace

    def read_trace(self, first: int, count: int, ring=trace.RING_RECORDS) -> list:
        records = []
        for start, size in trace.chunks(first, count, ring):
            self.send(TraceRead(start, size))
            got = 0
            while got < size:
                message = self._wait(lambda: self.trace_data.popleft() if self.trace_data
                                     else None, f"trace data from record {start}")
                part = trace.split_records(message.records, message.first, ring)
                records += part
                got += len(part)
        return records

    def read_capture(self, ring=None) -> list:
        """Every record of a stopped capture, oldest first. The ring size is read from the
        device unless given; it must not have been written since the capture started."""
        if ring is None:
            ring = 1 << self.read_register(REG_TRACE_RING)
        status = self.read_register(REG_TRACE_STATUS)
        index = self.read_register(REG_TRACE_WRITE_INDEX)
        first, count = trace.readout_range(index, bool(status >> 3 & 1), ring)
        return self.read_trace(first, count, ring)
