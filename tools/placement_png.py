#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 design as a small PNG, one colour a unit.

usage: placement_png.py ROUTED_JSON OUT_PNG [TOP]
"""
import json
import re
import struct
import sys
import zlib

SCALE = 4

# unit by hierarchical name prefix, first match wins
UNITS = [
    ("core.ingress", (230, 159, 0)),
    ("core.lookup.walker", (213, 94, 0)),
    ("core.lookup", (204, 121, 167)),
    ("core.dispatcher", (0, 114, 178)),
    ("core.cpu", (0, 60, 120)),
    ("core.egress_bus", (86, 180, 233)),
    ("core.frame_store", (86, 180, 233)),
    ("core.host", (0, 158, 115)),
    ("core.counters", (240, 228, 66)),
    ("core.trace", (120, 94, 240)),
    ("core.readout", (120, 94, 240)),
    ("core", (150, 150, 150)),
    ("port[", (200, 60, 60)),
    ("trace_memory", (170, 140, 255)),
    ("sdram", (170, 140, 255)),
    ("usb", (0, 200, 150)),
    ("", (90, 90, 90)),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return UNITS[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    design = json.load(open(argv[0]))
    modules = design["modules"]
    top = argv[2] if len(argv) > 2 else next(iter(modules))
    tiles = {}
    for name, cell in modules[top]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        tiles.setdefault((x, y), {}).setdefault(colour_of(name), 0)
        tiles[(x, y)][colour_of(name)] += 1
    if not tiles:
        sys.exit("placement_png.py: no placed cells in the design")

    width = max(x for x, _ in tiles) + 2
    height = max(y for _, y in tiles) + 2
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(argv[1], width * SCALE, height * SCALE, pixels)
    print(f"{len(tiles)} tiles drawn, {width} x {height}")


if __name__ == "__main__":
    main(sys.argv[1:])
