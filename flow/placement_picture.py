#!/usr/bin/env python3
"""Placement picture of a routed design"""

import argparse
import json
import struct
import sys
import zlib

# Colour by the first level of the cell's instance name
UNITS = [
    ("port[0]", (230, 80, 60)),
    ("port[1]", (240, 160, 40)),
    ("port[2]", (60, 150, 230)),
    ("port[3]", (90, 200, 220)),
    ("lookup", (70, 180, 80)),
    ("crossings", (40, 110, 60)),
    ("bank[", (160, 90, 200)),
    ("host", (200, 200, 60)),
    ("builder", (230, 110, 180)),
    ("records", (230, 110, 180)),
]
OTHER = (150, 150, 150)
EMPTY = (24, 24, 24)


def unit_colour(name):
    name = name.lstrip("$")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    # Count the cells of each unit in every tile
    design = json.load(open(args.routed))
    module = next(iter(design["modules"].values()))
    tiles = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        tiles.setdefault((x, y), {}).setdefault(unit_colour(name), 0)
        tiles[(x, y)][unit_colour(name)] += 1
    if not tiles:
        sys.exit("placement_picture: no placed cell in " + args.routed)

    # Paint each tile in the colour of its largest unit
    width = (max(x for x, _ in tiles) + 1) * args.scale
    height = (max(y for _, y in tiles) + 1) * args.scale
    rows = [list(EMPTY) * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(args.scale):
            row = rows[y * args.scale + dy]
            for dx in range(args.scale):
                row[(x * args.scale + dx) * 3:(x * args.scale + dx) * 3 + 3] = colour
    write_png(args.png, width, height, rows)
    print(f"placement_picture: {len(tiles)} tiles, {width} x {height} pixels")


if __name__ == "__main__":
    main()
