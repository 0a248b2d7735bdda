#!/usr/bin/env python3
"""Draw the placement of a routed design as a small PNG, one colour per unit.

Reads the netlist that nextpnr writes with --write (each cell carries its
NEXTPNR_BEL attribute) and colours every tile by the unit that owns most of
its logic cells. Written with zlib only, so no imaging package is needed.
"""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("gate[0]", (214, 39, 40)),
    ("gate[1]", (255, 152, 150)),
    ("memory", (31, 119, 180)),
    ("host", (44, 160, 44)),
    ("tx_path", (255, 127, 14)),
    ("rx_path", (148, 103, 189)),
    ("pending", (23, 190, 207)),
    ("crossing", (140, 86, 75)),
    ("", (127, 127, 127)),
]
BACKGROUND = (255, 255, 255)
SCALE = 6


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return prefix or "other"
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = next(m for m in design["modules"].values() if m.get("cells"))
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
        placed += 1
    if not placed:
        sys.exit("placement_png: no placed cells in the netlist")

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    colours = {prefix or "other": colour for prefix, colour in UNITS}
    pixels = [[BACKGROUND] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.png, width * SCALE, height * SCALE, pixels)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles")


if __name__ == "__main__":
    main()
