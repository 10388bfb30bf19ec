#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 design as a small PNG, one colour a unit,
and print its legend with the tiles, columns and rows that each colour takes.

usage: placement_png.py ROUTED_JSON OUT_PNG [TOP]
       placement_png.py --legend PNG
"""
import json
import re
import struct
import sys
import zlib

SCALE = 4

# unit by hierarchical name prefix, first match wins; a tile takes the colour of most of its cells
UNITS = [
    ("core.ingress", (230, 159, 0), "orange", "ingress: arbiter, parser, tagger"),
    ("core.lookup.walker", (213, 94, 0), "vermilion", "tree walkers"),
    ("core.lookup", (204, 121, 167), "pink", "lookup: ring, probes, tree nodes, merge, action table"),
    ("core.dispatcher", (0, 114, 178), "blue", "dispatcher and reorder"),
    ("core.cpu", (0, 60, 120), "dark blue", "CPU path and packet buffer"),
    ("core.egress_bus", (86, 180, 233), "sky blue", "egress queues and frame store"),
    ("core.frame_store", (86, 180, 233), "sky blue", "egress queues and frame store"),
    ("core.host", (0, 158, 115), "teal", "host port and update engine"),
    ("core.counters", (240, 228, 66), "yellow", "statistics"),
    ("core.trace", (120, 94, 240), "violet", "trace capture and readout"),
    ("core.readout", (120, 94, 240), "violet", "trace capture and readout"),
    ("core", (150, 150, 150), "grey", "rest of the core (MDIO master, glue)"),
    ("port[", (200, 60, 60), "red", "RGMII MACs, bridges and I/O cells"),
    ("trace_memory", (170, 140, 255), "lilac", "trace FIFO and SDRAM controller with its pins"),
    ("sdram", (170, 140, 255), "lilac", "trace FIFO and SDRAM controller with its pins"),
    ("usb", (0, 200, 150), "green", "USB FIFO bridge"),
    ("", (90, 90, 90), "dark grey", "clocks, resets and the rest of the top level"),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour_of(name):
    for prefix, colour, _, _ in UNITS:
        if name.startswith(prefix):
            return colour
    return UNITS[-1][1]


def read_png(path):
    """Pixels of a PNG as this script writes it (8-bit RGB, filter 0 on every row)."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"placement_png.py: {path} is not a PNG")
    width, height = struct.unpack(">II", data[16:24])
    chunks, at = b"", 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        if kind == b"IDAT":
            chunks += data[at + 8:at + 8 + length]
        at += 12 + length
    raw = zlib.decompress(chunks)
    stride = 1 + 3 * width
    if any(raw[r * stride] != 0 for r in range(height)):
        sys.exit(f"placement_png.py: {path} was not written by this script")
    return [[tuple(raw[r * stride + 1 + 3 * x:r * stride + 4 + 3 * x]) for x in range(width)]
            for r in range(height)]


def legend(tile_colours):
    """One line a colour: name, units, tiles, columns and rows, in the order of UNITS."""
    lines = ["| Colour | Units | Tiles | Columns | Rows |", "|---|---|---|---|---|"]
    seen = set()
    for _, colour, name, units in UNITS:
        if colour in seen:
            continue
        seen.add(colour)
        tiles = [xy for xy, c in tile_colours.items() if c == colour]
        if not tiles:
            lines.append(f"| {name} | {units} | 0 | | |")
            continue
        xs, ys = sorted(x for x, _ in tiles), sorted(y for _, y in tiles)
        # middle 90% of the tiles, so that a few stray cells do not stretch the extent
        low, high = len(tiles) // 20, len(tiles) - 1 - len(tiles) // 20
        lines.append(f"| {name} | {units} | {len(tiles)} | {xs[low]} to {xs[high]} | {ys[low]} to {ys[high]} |")
    return "\n".join(lines)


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
    if len(argv) == 2 and argv[0] == "--legend":
        pixels = read_png(argv[1])
        tiles = {}
        for y in range(0, len(pixels), SCALE):
            for x in range(0, len(pixels[0]), SCALE):
                if pixels[y][x] != (255, 255, 255):
                    tiles[(x // SCALE, y // SCALE)] = pixels[y][x]
        print(legend(tiles))
        return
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
    tile_colours = {}
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        tile_colours[(x, y)] = colour
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(argv[1], width * SCALE, height * SCALE, pixels)
    print(f"{len(tiles)} tiles drawn, {width} x {height}")
    print(legend(tile_colours))


if __name__ == "__main__":
    main(sys.argv[1:])
