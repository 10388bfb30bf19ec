#!/usr/bin/env python3
"""Random receive frames and their expected contexts for the ingress testbench.

Each frame is written as a header line "port length flags domain key" (hex,
key as 128 hex digits, slot 0 last) followed by one line per 16-byte beat with
byte 0 in the least significant position. Expected values come from the
bit-exact model (model/npmodel).
"""
import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

from npmodel.packet import parse  # noqa: E402


def mac(rng):
    return bytes(rng.getrandbits(8) for _ in range(6))


def pick_length(rng, minimum):
    roll = rng.random()
    if roll < 0.55:
        length = 64
    elif roll < 0.85:
        length = rng.randint(65, 128)
    elif roll < 0.97:
        length = rng.randint(129, 400)
    else:
        length = rng.randint(1400, 1522)
    return max(length, minimum)


def ipv4_header(rng, payload_protocol, body_length):
    ihl = rng.choice([5] * 6 + list(range(6, 16)))
    options = bytes(rng.getrandbits(8) for _ in range(4 * ihl - 20))
    version = 4
    roll = rng.random()
    total = 4 * ihl + body_length
    fragment = 0
    if roll < 0.05:
        version = rng.choice([0, 5, 6, 15])
    elif roll < 0.10:
        ihl = rng.randint(0, 4)
    elif roll < 0.15:
        total = rng.randint(0, max(4 * ihl - 1, 0))
    elif roll < 0.25:
        fragment = 0x2000
    elif roll < 0.35:
        fragment = rng.choice([0, 0x2000]) | rng.randint(1, 0x1FFF)
    elif roll < 0.40:
        fragment = 0x4000
    tos = rng.getrandbits(8)
    header = bytes([version << 4 | ihl, tos]) + total.to_bytes(2, 'big') + \
        rng.getrandbits(16).to_bytes(2, 'big') + fragment.to_bytes(2, 'big') + \
        bytes([rng.getrandbits(8), payload_protocol]) + rng.getrandbits(16).to_bytes(2, 'big') + \
        bytes(rng.getrandbits(8) for _ in range(8))
    return header + options


def ipv6_header(rng, next_header, body_length):
    version = 6 if rng.random() > 0.06 else rng.choice([4, 0, 7])
    traffic_class = rng.getrandbits(8)
    first = version << 28 | traffic_class << 20 | rng.getrandbits(20)
    return first.to_bytes(4, 'big') + body_length.to_bytes(2, 'big') + \
        bytes([next_header, rng.getrandbits(8)]) + bytes(rng.getrandbits(8) for _ in range(32))


def transport(rng, protocol):
    if protocol == 6:
        header = rng.getrandbits(32).to_bytes(4, 'big') + bytes(rng.getrandbits(8) for _ in range(9)) + \
            bytes([rng.getrandbits(8)]) + bytes(rng.getrandbits(8) for _ in range(6))
    else:
        header = bytes(rng.getrandbits(8) for _ in range(8))
    return header


def make_frame(rng, fixed_length=None):
    vlan = rng.random() < 0.35
    head = mac(rng) + mac(rng)
    if vlan:
        head += b'\x81\x00' + rng.getrandbits(16).to_bytes(2, 'big')
    kind = rng.random()
    if kind < 0.45:
        protocol = rng.choice([6, 6, 17, 17, 1, 47, rng.getrandbits(8)])
        body = transport(rng, protocol)
        payload = b'\x08\x00' + ipv4_header(rng, protocol, len(body)) + body
    elif kind < 0.75:
        protocol = rng.choice([6, 6, 17, 17, 58, 44, 0, rng.getrandbits(8)])
        body = transport(rng, protocol)
        payload = b'\x86\xdd' + ipv6_header(rng, protocol, len(body)) + body
    elif kind < 0.80:
        payload = b'\x81\x00' + rng.getrandbits(16).to_bytes(2, 'big') + b'\x08\x00' + \
            bytes(rng.getrandbits(8) for _ in range(40))
    else:
        ethertype = rng.choice([0x0806, 0x88CC, 0x88A8, 0x0042, rng.getrandbits(16)])
        payload = ethertype.to_bytes(2, 'big') + bytes(rng.getrandbits(8) for _ in range(30))
    data = head + payload
    # sometimes cut the headers short at the end of the frame
    if fixed_length:
        length = fixed_length
        data = data[:length - 4]
    elif rng.random() < 0.15:
        length = rng.randint(64, 100)
        data = data[:length - 4]
    else:
        length = pick_length(rng, len(data) + 4)
    data += bytes(rng.getrandbits(8) for _ in range(length - 4 - len(data)))
    return data + zlib.crc32(data).to_bytes(4, 'little')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--frames', type=int, default=1600)
    parser.add_argument('--length', type=int, help='give every frame this length')
    parser.add_argument('--flows', type=int, help='draw every frame from this many distinct frames')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    flows = []
    items = []
    while len(items) < args.frames:
        # repeat earlier frames now and then so that domains see runs of packets,
        # sometimes on all four ports at once so that they meet back to back
        if flows and (rng.random() < 0.3 or args.flows and len(flows) >= args.flows):
            frame = rng.choice(flows)
        else:
            frame = make_frame(rng, args.length)
            flows.append(frame)
        if rng.random() < 0.1:
            items += [(frame, port) for port in range(4)]
        else:
            items.append((frame, rng.randrange(4)))

    with open(args.output, 'w') as output:
        for frame, port in items[:args.frames]:
            context = parse(frame, port)
            output.write(f'{port:x} {len(frame):x} {context.flags:02x} {context.domain:03x} '
                         f'{context.key():0128x}\n')
            for beat in range(0, len(frame), 16):
                chunk = frame[beat:beat + 16]
                output.write(f'{int.from_bytes(chunk, "little"):032x}\n')


if __name__ == '__main__':
    main()
