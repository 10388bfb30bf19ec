import pytest

from npmodel import slice as model_slice
from nphost import framing, trace
from nphost.framing import (Abort, Begin, Commit, CommitStatus, CpuDiscard, CpuFrame, CpuReturn, CpuTag,
                            Event, RegisterData, RegisterRead, RegisterWrite, TableData, TableReadback,
                            TableWrite, TraceData, TraceRead)

TAG = 0x0123_4567_89AB_CDEF & ((1 << 58) - 1)
TAG_BYTES = TAG.to_bytes(8, "little")

HAND = [
    (RegisterWrite(address=0x0004, data=50000), "01 0600 0400 50c30000"),
    (RegisterRead(address=0x1000, tag=9), "02 0300 0010 09"),
    (Begin(transaction=0x1234), "10 0200 3412"),
    (TableWrite(table=2, address=0x0ABC, data=0x0123456789ABCDEF), "11 0b00 02 bc0a efcdab8967452301"),
    (Commit(transaction=0x1234, count=16), "12 0400 3412 1000"),
    (Abort(transaction=0x0102), "13 0200 0201"),
    (TableReadback(table=0, address=0x07FF, tag=0x80), "14 0400 00 ff07 80"),
    (CpuReturn(tag=TAG, port=2, frame=b"\xaa\xbb"), "20 0b00 " + TAG_BYTES.hex() + " 02 aabb"),
    (CpuDiscard(tag=TAG), "21 0800 " + TAG_BYTES.hex()),
    (TraceRead(first=0x000F4240, count=2047), "30 0600 40420f00 ff07"),
    (RegisterData(tag=9, data=0x4E500100), "81 0500 09 0001504e"),
    (CommitStatus(transaction=7, status=3, generation=0x42), "90 0400 0700 03 42"),
    (TableData(tag=5, data=0x1122334455667788, check=0xA5, status=1), "94 0b00 05 8877665544332211 a5 01"),
    (CpuFrame(tag=TAG, rule=310, frame=b"\x01\x02\x03"), "a0 0d00 " + TAG_BYTES.hex() + " 3601 010203"),
    (TraceData(first=3, records=bytes(range(32))), "b0 2400 03000000 " + bytes(range(32)).hex()),
    (Event(code=3, argument=0xDEADBEEF), "c0 0500 03 efbeadde"),
]


@pytest.mark.parametrize("message,text", HAND, ids=[type(m).__name__ for m, _ in HAND])
def test_message_bytes(message, text):
    """Interface, Host port: type byte, 16-bit little-endian length, payload fields little-endian."""
    data = bytes.fromhex(text.replace(" ", ""))
    assert message.encode() == data
    assert framing.encode(message) == data
    assert framing.decode(data) == message


def test_table_data_codeword():
    """Interface, Device to host: table data codeword is data 8 bytes then check bits 1 byte."""
    message = TableData(tag=5, data=0x1122334455667788, check=0xA5, status=1)
    assert message.codeword == 0xA5 << 64 | 0x1122334455667788


def test_stream_decoder_in_pieces():
    """Interface, Host port: a byte stream of messages split anywhere decodes message by message."""
    stream = b"".join(message.encode() for message, _ in HAND)
    for size in (1, 2, 3, 7, 64):
        decoder = framing.Decoder(None)
        got = []
        for start in range(0, len(stream), size):
            got += decoder.feed(stream[start:start + size])
        assert got == [message for message, _ in HAND]


def test_unknown_type_and_bad_length_discarded():
    """Interface, Host port: an unknown type or impossible length is discarded with its payload."""
    stream = (bytes.fromhex("55 0200 aaaa".replace(" ", "")) + bytes.fromhex("10 0300 010203".replace(" ", ""))
              + Begin(transaction=1).encode())
    got = framing.Decoder("to_device").feed(stream)
    assert len(got) == 3
    assert isinstance(got[0], framing.Discarded) and got[0].type == 0x55
    assert isinstance(got[1], framing.Discarded) and got[1].type == 0x10
    assert got[2] == Begin(transaction=1)


def test_direction_filter():
    """Interface, Host port: a device-to-host type is unknown in the host-to-device stream."""
    got = framing.Decoder("to_device").feed(Event(code=1, argument=2).encode())
    assert isinstance(got[0], framing.Discarded)


TAG_FIELDS = [  # name, high bit, low bit, as in the interface table
    ("slot", 9, 0), ("epoch", 17, 10), ("domain", 29, 18), ("sequence", 45, 30),
    ("generation", 53, 46), ("port", 55, 54), ("error", 56, 56), ("no_match", 57, 57),
]
TAG_MASKS = {"slot": 0x3FF, "epoch": 0x3FC00, "domain": 0x3FFC0000, "sequence": 0x3FFF_C000_0000,
             "generation": 0x3F_C000_0000_0000, "port": 0xC0_0000_0000_0000,
             "error": 0x100_0000_0000_0000, "no_match": 0x200_0000_0000_0000}
MODEL_NAMES = {"sequence": "seq"}


@pytest.mark.parametrize("name,high,low", TAG_FIELDS)
def test_cpu_tag_fields(name, high, low):
    """Interface, CPU tag: each field at its bit positions."""
    top = (1 << (high - low + 1)) - 1
    assert top << low == TAG_MASKS[name]
    tag = CpuTag(**{name: top})
    assert tag.pack() == TAG_MASKS[name]
    assert tag.to_bytes() == TAG_MASKS[name].to_bytes(8, "little")
    assert getattr(CpuTag.unpack(TAG_MASKS[name]), name) == top
    args = dict(slot=0, epoch=0, domain=0, seq=0, generation=0, port=0, error=0, no_match=0)
    args[MODEL_NAMES.get(name, name)] = top
    assert model_slice.pack_tag(**args) == TAG_MASKS[name]


def test_cpu_tag_hand_value():
    """Interface, CPU tag: a whole tag worked by hand."""
    tag = CpuTag(slot=0x155, epoch=0xA5, domain=0xABC, sequence=0x1234, generation=0x7E, port=2,
                 error=1, no_match=0)
    value = 0x155 + 0xA5 * 2**10 + 0xABC * 2**18 + 0x1234 * 2**30 + 0x7E * 2**46 + 2 * 2**54 + 2**56
    assert tag.pack() == value
    assert CpuTag.unpack(value.to_bytes(8, "little")) == tag
    assert model_slice.unpack_tag(value)["domain"] == 0xABC


def test_cpu_tag_top_bits_rejected():
    """Interface, CPU tag: bits [63:58] are zero."""
    with pytest.raises(framing.FramingError):
        CpuTag.unpack(1 << 58)


TRACE_LAYOUT = [  # name, high bit, low bit, as in the interface table
    ("timestamp", 31, 0), ("kind", 35, 32), ("port", 37, 36), ("path", 39, 38), ("rule", 51, 40),
    ("generation", 59, 52), ("domain", 71, 60), ("sequence", 87, 72), ("length", 98, 88),
    ("slot", 108, 99), ("flags", 116, 109), ("engine_valid", 119, 117), ("engine_error", 122, 120),
    ("drop_reason", 126, 123), ("trigger", 127, 127), ("tree_rule", 139, 128),
    ("flow_rule", 151, 140), ("dest_rule", 163, 152), ("gap_count", 195, 164),
]


def test_trace_layout_covers_bits():
    """Interface, Trace record: the fields tile bits [195:0] and [255:196] are zero."""
    used = 0
    for _, high, low in TRACE_LAYOUT:
        mask = ((1 << (high - low + 1)) - 1) << low
        assert used & mask == 0
        used |= mask
    assert used == (1 << 196) - 1


@pytest.mark.parametrize("name,high,low", TRACE_LAYOUT)
def test_trace_record_fields(name, high, low):
    """Interface, Trace record: each field at its bit positions, bytes 0 to 31 of the word."""
    top = (1 << (high - low + 1)) - 1
    record = trace.TraceRecord(**{name: top})
    assert record.pack() == top << low
    assert record.to_bytes() == (top << low).to_bytes(32, "little")
    assert getattr(trace.TraceRecord.from_bytes(record.to_bytes(), 0), name) == top
    assert model_slice.pack_trace({MODEL_NAMES.get(name, name): top}) == top << low


def test_trace_record_bytes_by_hand():
    """Interface, Trace record: a record worked byte by byte."""
    record = trace.TraceRecord(timestamp=0x01020304, kind=3, port=2, path=1, gap_count=0xFFFFFFFF)
    data = bytearray(32)
    data[0:4] = bytes([4, 3, 2, 1])
    data[4] = 0x3 | 2 << 4 | 1 << 6
    data[20] = 0xF0
    data[21:24] = b"\xff\xff\xff"
    data[24] = 0x0F
    assert record.to_bytes() == bytes(data)
