"""Frames for the egress rewrite testbench and the reference rewrite, written from the
interface document (section Remarked frames)."""
import random
import struct
import sys
import zlib

NONE, IPV4, IPV6 = 0, 1, 2


def add(a, b):
    """one's-complement sum with end-around carry"""
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def header_sum(header):
    total = 0
    for i in range(0, len(header), 2):
        total = add(total, (header[i] << 8) | header[i + 1])
    return total


def fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)))


def fcs_good(frame):
    return bytes(frame[-4:]) == fcs(frame[:-4])


def rewrite(frame, kind, dscp):
    """the frame as it must leave, with the bytes stored in the frame store as input"""
    out = bytearray(frame)
    if kind == NONE:
        return out
    h = 18 if frame[12:14] == b"\x81\x00" else 14
    m = (frame[h] << 8) | frame[h + 1]
    if kind == IPV4:
        out[h + 1] = (dscp << 2) | (frame[h + 1] & 0x03)
    else:
        out[h] = (frame[h] & 0xF0) | (dscp >> 2)
        out[h + 1] = ((dscp & 0x03) << 6) | (frame[h + 1] & 0x3F)
    if kind == IPV4:
        m_new = (out[h] << 8) | out[h + 1]
        old = (frame[h + 10] << 8) | frame[h + 11]
        new = ~add(add(~old & 0xFFFF, ~m & 0xFFFF), m_new) & 0xFFFF
        out[h + 10], out[h + 11] = new >> 8, new & 0xFF
    data, data_new = frame[:-4], out[:-4]
    correction = bytes(a ^ b ^ c for a, b, c in zip(frame[-4:], fcs(data), fcs(data_new)))
    out[-4:] = correction
    return out


def ethernet(rng, tag, ethertype):
    head = bytes(rng.randrange(256) for _ in range(12))
    if tag:
        head += b"\x81\x00" + struct.pack(">H", rng.randrange(65536))
    return bytearray(head + struct.pack(">H", ethertype))


def ipv4_frame(rng, length, tag, ihl, checksum=None, tos=None):
    frame = ethernet(rng, tag, 0x0800)
    h = len(frame)
    header = bytearray(rng.randrange(256) for _ in range(4 * ihl))
    header[0] = 0x40 | ihl
    header[1] = rng.randrange(256) if tos is None else tos
    total = length - 4 - h
    header[2:4] = struct.pack(">H", max(total, 4 * ihl))
    header[10:12] = b"\x00\x00"
    if checksum is None:
        header[10:12] = struct.pack(">H", ~header_sum(header) & 0xFFFF)
    else:
        header[10:12] = struct.pack(">H", checksum)
    frame += header
    frame += bytes(rng.randrange(256) for _ in range(length - 4 - len(frame)))
    return frame + fcs(frame)


def ipv4_fold_frame(rng, length, tag, dscp):
    """an IPv4 frame whose rewritten header sums to 0xFFFF, so its new checksum is 0x0000"""
    while True:
        frame = bytearray(ipv4_frame(rng, length, tag, 5))
        h = 18 if tag else 14
        header = bytearray(frame[h:h + 20])
        header[1] = (dscp << 2) | (header[1] & 3)
        header[10:12] = b"\x00\x00"
        header[4:6] = b"\x00\x00"
        rest = header_sum(header)
        ident = (0xFFFF - rest) & 0xFFFF
        header[4:6] = struct.pack(">H", ident)
        if header_sum(header) != 0xFFFF:
            continue
        frame[h + 4:h + 6] = header[4:6]
        old = bytearray(frame[h:h + 20])
        old[10:12] = b"\x00\x00"
        frame[h + 10:h + 12] = struct.pack(">H", ~header_sum(old) & 0xFFFF)
        frame[-4:] = fcs(frame[:-4])
        return frame


def ipv6_frame(rng, length, tag):
    frame = ethernet(rng, tag, 0x86DD)
    header = bytearray(rng.randrange(256) for _ in range(40))
    header[0] = 0x60 | (header[0] & 0x0F)
    frame += header
    frame += bytes(rng.randrange(256) for _ in range(length - 4 - len(frame)))
    return frame + fcs(frame)


def other_frame(rng, length, tag):
    frame = ethernet(rng, tag, rng.choice([0x88B5, 0x0806, 0x88CC, 0x1234]))
    frame += bytes(rng.randrange(256) for _ in range(length - 4 - len(frame)))
    return frame + fcs(frame)


def random_length(rng, least):
    pick = rng.randrange(10)
    if pick < 5:
        return rng.randrange(max(64, least), 100)
    if pick < 6:
        return rng.choice([1518, 1521, 1522])
    return rng.randrange(max(64, least), 1523)


def generate(seed, count):
    """frames as (port, kind given to egress, dscp, stored bytes, flipped, note)"""
    rng = random.Random(seed)
    frames = []
    for n in range(count):
        port = rng.randrange(4)
        tag = rng.randrange(2) == 1
        dscp = rng.randrange(64)
        pick = rng.randrange(16)
        flipped = False
        if pick < 5:
            ihl = rng.choice([5, 5, 5, 6, 9, 15])
            length = random_length(rng, 4 + (18 if tag else 14) + 4 * ihl)
            frame, kind, note = ipv4_frame(rng, length, tag, ihl), IPV4, f"ipv4 ihl {ihl}"
        elif pick == 5:
            checksum = rng.choice([0x0000, 0xFFFF])
            frame = ipv4_frame(rng, random_length(rng, 64), tag, 5, checksum=checksum)
            kind, note = IPV4, f"ipv4 stored checksum {checksum:04x}"
        elif pick == 6:
            frame, kind = ipv4_fold_frame(rng, random_length(rng, 64), tag, dscp), IPV4
            note = "ipv4 new sum 0xffff"
        elif pick < 10:
            length = random_length(rng, 4 + (18 if tag else 14) + 40)
            frame, kind, note = ipv6_frame(rng, length, tag), IPV6, "ipv6"
        elif pick < 12:
            frame, kind, note = other_frame(rng, random_length(rng, 64), tag), NONE, "other"
        elif pick < 13:
            frame, kind, note = ipv4_frame(rng, random_length(rng, 64), tag, 5), NONE, "ipv4 kept"
        else:
            # a byte changed after the receive check, outside the rewritten bytes
            kind = rng.choice([IPV4, IPV6])
            frame = (ipv4_frame(rng, random_length(rng, 64), tag, 5) if kind == IPV4
                     else ipv6_frame(rng, random_length(rng, 80), tag))
            frame = bytearray(frame)
            h = 18 if tag else 14
            changed = {12, 13, h, h + 1, h + 10, h + 11}
            where = rng.choice([b for b in range(len(frame) - 4) if b not in changed])
            frame[where] ^= 1 << rng.randrange(8)
            flipped, note = True, f"byte {where} flipped"
        frames.append((port, kind, dscp, bytes(frame), flipped, f"{note}, tag {int(tag)}"))
    return frames


def write_stimulus(path, frames):
    with open(path, "w") as out:
        out.write(f"{len(frames)}\n")
        for port, kind, dscp, frame, _, _ in frames:
            out.write(f"{port} {kind} {dscp} {len(frame)} " + " ".join(f"{b:02x}" for b in frame) + "\n")


def check(frames, output):
    """compare what the bench wrote with the reference; return the error lines"""
    errors = []
    got = {p: [] for p in range(4)}
    with open(output) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "frame":
                got[int(fields[1])].append(bytes(int(b, 16) for b in fields[3:]))
    expect = {p: [] for p in range(4)}
    for n, (port, kind, dscp, frame, flipped, note) in enumerate(frames):
        expect[port].append((n, kind, dscp, frame, flipped, note))
    for port in range(4):
        if len(got[port]) != len(expect[port]):
            errors.append(f"port {port}: {len(got[port])} frames out, {len(expect[port])} in")
        for (n, kind, dscp, frame, flipped, note), out in zip(expect[port], got[port]):
            want = rewrite(frame, kind, dscp)
            if out != want:
                first = next((i for i in range(min(len(out), len(want))) if out[i] != want[i]),
                             min(len(out), len(want)))
                errors.append(f"frame {n} ({note}, kind {kind}, dscp {dscp}, length {len(frame)})"
                              f": byte {first} differs")
                continue
            if fcs_good(out) == flipped:
                errors.append(f"frame {n} ({note}): FCS {'right' if flipped else 'wrong'} on output")
            if kind == IPV4 and not flipped:
                h = 18 if frame[12:14] == b"\x81\x00" else 14
                ihl = frame[h] & 0x0F
                old_good = header_sum(frame[h:h + 4 * ihl]) == 0xFFFF
                new_good = header_sum(out[h:h + 4 * ihl]) == 0xFFFF
                if new_good != old_good:
                    errors.append(f"frame {n} ({note}): header check changed from {old_good}")
                if old_good:
                    header = bytearray(out[h:h + 4 * ihl])
                    header[10:12] = b"\x00\x00"
                    full = ~header_sum(header) & 0xFFFF
                    if full != (out[h + 10] << 8) | out[h + 11]:
                        errors.append(f"frame {n} ({note}): checksum {out[h + 10]:02x}"
                                      f"{out[h + 11]:02x}, full recomputation {full:04x}")
    return errors


if __name__ == "__main__":
    command, seed, path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 800
    frames = generate(seed, count)
    if command == "stimulus":
        write_stimulus(path, frames)
    else:
        errors = check(frames, path)
        kinds = {}
        for _, kind, _, _, flipped, note in frames:
            key = note.split(",")[0] if not flipped else "flipped"
            kinds[key] = kinds.get(key, 0) + 1
        print("frames by case:", ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
        for line in errors[:20]:
            print("ERROR", line)
        print(f"{len(frames)} frames, {len(errors)} errors")
        print("PASS" if not errors else "FAIL")
        sys.exit(1 if errors else 0)
