import dataclasses
import struct
from dataclasses import dataclass
from typing import ClassVar


class FramingError(ValueError):
    pass


MAX_PAYLOAD = 0xFFFF
MAX_FRAME = 1522
RECORDS_PER_MESSAGE = 1024

# alignment (Interface, Host port): a type byte of zero is an idle byte, and a
# discarded header whose length exceeds the longest payload of its direction
# is dropped alone
IDLE = 0x00
LONGEST_TO_DEVICE = 9 + MAX_FRAME
LONGEST_TO_HOST = 4 + 32 * RECORDS_PER_MESSAGE
IDLE_RUN_TO_DEVICE = LONGEST_TO_DEVICE + 3
IDLE_RUN_TO_HOST = LONGEST_TO_HOST + 4


def _fields(cls):
    return [f.name for f in dataclasses.fields(cls)]


@dataclass
class Message:
    TYPE: ClassVar[int] = -1
    FORMAT: ClassVar[str] = ""
    TAIL: ClassVar[str | None] = None
    TAIL_LENGTHS: ClassVar[tuple] = (0, MAX_PAYLOAD)

    def payload(self) -> bytes:
        names = _fields(self)
        head = names[:-1] if self.TAIL else names
        data = struct.pack("<" + self.FORMAT, *(getattr(self, name) for name in head))
        if self.TAIL:
            data += bytes(getattr(self, self.TAIL))
        return data

    def encode(self) -> bytes:
        body = self.payload()
        if len(body) > MAX_PAYLOAD:
            raise FramingError(f"{type(self).__name__}: payload of {len(body)} bytes")
        return struct.pack("<BH", self.TYPE, len(body)) + body

    @classmethod
    def fixed_length(cls) -> int:
        return struct.calcsize("<" + cls.FORMAT)

    @classmethod
    def length_ok(cls, length: int) -> bool:
        if cls.TAIL is None:
            return length == cls.fixed_length()
        low, high = cls.TAIL_LENGTHS
        return low <= length - cls.fixed_length() <= high

    @classmethod
    def from_payload(cls, payload: bytes):
        if not cls.length_ok(len(payload)):
            raise FramingError(f"{cls.__name__}: impossible length {len(payload)}")
        size = cls.fixed_length()
        values = list(struct.unpack("<" + cls.FORMAT, payload[:size]))
        if cls.TAIL:
            values.append(bytes(payload[size:]))
        return cls(*values)


# host to device

@dataclass
class RegisterWrite(Message):
    TYPE = 0x01
    FORMAT = "HI"
    address: int
    data: int


@dataclass
class RegisterRead(Message):
    TYPE = 0x02
    FORMAT = "HB"
    address: int
    tag: int


@dataclass
class Begin(Message):
    TYPE = 0x10
    FORMAT = "H"
    transaction: int


@dataclass
class TableWrite(Message):
    TYPE = 0x11
    FORMAT = "BHQ"
    table: int
    address: int
    data: int


@dataclass
class Commit(Message):
    TYPE = 0x12
    FORMAT = "HH"
    transaction: int
    count: int


@dataclass
class Abort(Message):
    TYPE = 0x13
    FORMAT = "H"
    transaction: int


@dataclass
class TableReadback(Message):
    TYPE = 0x14
    FORMAT = "BHB"
    table: int
    address: int
    tag: int


@dataclass
class CpuReturn(Message):
    TYPE = 0x20
    FORMAT = "QB"
    TAIL = "frame"
    TAIL_LENGTHS = (1, MAX_FRAME)
    tag: int
    port: int
    frame: bytes


@dataclass
class CpuDiscard(Message):
    TYPE = 0x21
    FORMAT = "Q"
    tag: int


@dataclass
class TraceRead(Message):
    TYPE = 0x30
    FORMAT = "IH"
    first: int
    count: int


@dataclass
class Sync(Message):
    TYPE = 0x03
    FORMAT = "I"
    tag: int


# device to host

@dataclass
class RegisterData(Message):
    TYPE = 0x81
    FORMAT = "BI"
    tag: int
    data: int


@dataclass
class CommitStatus(Message):
    TYPE = 0x90
    FORMAT = "HBB"
    transaction: int
    status: int
    generation: int


@dataclass
class TableData(Message):
    TYPE = 0x94
    FORMAT = "BQBB"
    tag: int
    data: int
    check: int
    status: int

    @property
    def codeword(self) -> int:
        return self.data | self.check << 64


@dataclass
class CpuFrame(Message):
    TYPE = 0xA0
    FORMAT = "QH"
    TAIL = "frame"
    TAIL_LENGTHS = (1, MAX_FRAME)
    tag: int
    rule: int
    frame: bytes


@dataclass
class TraceData(Message):
    TYPE = 0xB0
    FORMAT = "I"
    TAIL = "records"
    first: int
    records: bytes

    @classmethod
    def length_ok(cls, length):
        return 4 <= length <= LONGEST_TO_HOST and (length - 4) % 32 == 0


@dataclass
class Event(Message):
    TYPE = 0xC0
    FORMAT = "BI"
    code: int
    argument: int


@dataclass
class SyncReply(Message):
    TYPE = 0x83
    FORMAT = "I"
    tag: int


@dataclass
class Discarded:
    """A message the decoder could not accept: unknown type or impossible length. With
    header_only the length exceeded the longest payload of the direction, so only the three
    header bytes were dropped and payload is empty."""
    type: int
    payload: bytes
    reason: str
    length: int = 0
    header_only: bool = False


TO_DEVICE = {cls.TYPE: cls for cls in (RegisterWrite, RegisterRead, Begin, TableWrite, Commit,
                                        Abort, TableReadback, CpuReturn, CpuDiscard, TraceRead,
                                        Sync)}
TO_HOST = {cls.TYPE: cls for cls in (RegisterData, CommitStatus, TableData, CpuFrame,
                                      TraceData, Event, SyncReply)}
ALL = {**TO_DEVICE, **TO_HOST}

COMMIT_STATUS = {0: "applied", 1: "transaction number mismatch", 2: "word count mismatch",
                 3: "staging overflow", 4: "no open transaction", 5: "discarded by reset"}
READBACK_STATUS = {0: "clean", 1: "single error", 2: "double error"}


def encode(message: Message) -> bytes:
    return message.encode()


def decode_payload(kind: int, payload: bytes, types=ALL):
    cls = types.get(kind)
    if cls is None:
        raise FramingError(f"unknown message type 0x{kind:02X}")
    return cls.from_payload(payload)


def decode(data: bytes, types=ALL):
    if len(data) < 3:
        raise FramingError("message shorter than its header")
    kind, length = struct.unpack_from("<BH", data)
    if len(data) != 3 + length:
        raise FramingError(f"message of {len(data)} bytes, header says {3 + length}")
    return decode_payload(kind, data[3:], types)


class Decoder:
    """Streaming decoder; feed() takes byte chunks of any size and returns whole messages.

    direction selects the accepted types ('to_host', 'to_device' or None for both) and the
    longest payload. The stream is read as the device reads it: an idle byte where a type byte
    is due is skipped and counted in idle. A message with an unknown type or impossible length
    is returned as a Discarded record, or raises FramingError when strict is set. Its payload
    goes with it when the length is at most the longest payload of the direction, and
    otherwise only its three header bytes are dropped.
    """

    LONGEST = {"to_host": LONGEST_TO_HOST, "to_device": LONGEST_TO_DEVICE, None: LONGEST_TO_HOST}

    def __init__(self, direction=None, strict=False):
        self.types = {"to_host": TO_HOST, "to_device": TO_DEVICE, None: ALL}[direction]
        self.longest = self.LONGEST[direction]
        self.strict = strict
        self.buffer = bytearray()
        self.discarded = 0
        self.idle = 0

    def feed(self, chunk) -> list:
        self.buffer += chunk
        out = []
        while self.buffer:
            if self.buffer[0] == IDLE:
                run = len(self.buffer) - len(self.buffer.lstrip(bytes([IDLE])))
                del self.buffer[:run]
                self.idle += run
                continue
            if len(self.buffer) < 3:
                break
            kind, length = struct.unpack_from("<BH", self.buffer)
            cls = self.types.get(kind)
            if cls is None:
                reason = f"unknown message type 0x{kind:02X}"
            elif not cls.length_ok(length):
                reason = f"{cls.__name__}: impossible length {length}"
            else:
                if len(self.buffer) < 3 + length:
                    break
                out.append(cls.from_payload(bytes(self.buffer[3:3 + length])))
                del self.buffer[:3 + length]
                continue
            if self.strict:
                raise FramingError(reason)
            if length > self.longest:
                del self.buffer[:3]
                out.append(Discarded(kind, b"", reason, length, True))
            else:
                if len(self.buffer) < 3 + length:
                    break
                out.append(Discarded(kind, bytes(self.buffer[3:3 + length]), reason, length))
                del self.buffer[:3 + length]
            self.discarded += 1
        return out

    def pending(self) -> int:
        return len(self.buffer)


# CPU tag

@dataclass
class CpuTag:
    slot: int = 0
    epoch: int = 0
    domain: int = 0
    sequence: int = 0
    generation: int = 0
    port: int = 0
    error: int = 0
    no_match: int = 0

    LAYOUT: ClassVar[tuple] = (("slot", 0, 10), ("epoch", 10, 8), ("domain", 18, 12),
                               ("sequence", 30, 16), ("generation", 46, 8), ("port", 54, 2),
                               ("error", 56, 1), ("no_match", 57, 1))

    def pack(self) -> int:
        return pack_fields(self, self.LAYOUT, 64)

    def to_bytes(self) -> bytes:
        return self.pack().to_bytes(8, "little")

    @classmethod
    def unpack(cls, value):
        if isinstance(value, (bytes, bytearray)):
            if len(value) != 8:
                raise FramingError(f"CPU tag of {len(value)} bytes")
            value = int.from_bytes(value, "little")
        if value >> 58:
            raise FramingError(f"CPU tag 0x{value:016X} has bits [63:58] set")
        return cls(**unpack_fields(value, cls.LAYOUT))


def pack_fields(obj, layout, width) -> int:
    value = 0
    for name, low, size in layout:
        field = int(getattr(obj, name))
        if field < 0 or field >> size:
            raise FramingError(f"{type(obj).__name__}.{name} = {field} does not fit {size} bits")
        value |= field << low
    assert value >> width == 0
    return value


def unpack_fields(value, layout) -> dict:
    return {name: value >> low & ((1 << size) - 1) for name, low, size in layout}


def pack_cpu_tag(**fields) -> int:
    return CpuTag(**fields).pack()


def unpack_cpu_tag(value) -> CpuTag:
    return CpuTag.unpack(value)


def pack_trace(record) -> bytes:
    from .trace import TraceRecord
    return TraceRecord.to_bytes(record)


def unpack_trace(data: bytes):
    from .trace import TraceRecord
    return TraceRecord.from_bytes(data)
