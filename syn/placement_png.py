#!/usr/bin/env python3
"""Draw a small PNG of a placed design from nextpnr's --write JSON: one block per tile, coloured
by the unit that owns most of its cells and shaded by how full the tile is, with the floorplan
regions outlined. Uses only the standard library."""
import argparse
import collections
import importlib.util
import json
import os
import re
import struct
import sys
import zlib

# unit name prefix, label, colour
UNITS = [
    (r"u_chip\.g_mac\[\d\]\.|g_rgmii\[\d\]\.", "MAC", (60, 100, 230)),
    (r"u_chip\.g_sdram\[\d\]\.|u_sdram[01]\.", "SDRAM controller", (240, 140, 30)),
    (r"u_chip\.g_side\[\d\]\.u_packer\.", "packer", (215, 50, 50)),
    (r"u_chip\.g_side\[\d\]\.u_reasm\.", "reassembler", (40, 160, 70)),
    (r"u_chip\.g_side\[\d\]\.g_sched\[\d\]\.", "scheduler", (225, 200, 40)),
    (r"u_chip\.u_classifier\.", "classifier", (140, 70, 200)),
    (r"u_chip\.u_desc\.", "descriptor manager", (30, 185, 200)),
    (r"u_chip\.u_trace\.", "trace", (235, 110, 185)),
    (r"u_chip\.u_host\.", "host", (140, 95, 55)),
]
OTHER = (120, 120, 120)
EMPTY = (235, 235, 235)
OUTLINE = (20, 20, 20)
WIDTH, HEIGHT = 127, 96
patterns = [(re.compile(pattern), colour) for pattern, _, colour in UNITS]


def colour_of(name):
    for pattern, colour in patterns:
        if pattern.match(name):
            return colour
    return None


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                   for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr --write JSON of a placed or routed run")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile")
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("floorplan", os.path.join(os.path.dirname(__file__), "floorplan.py"))
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("placement_png.py: cannot read %s: %s" % (args.netlist, error))
    tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if not tops:
        sys.exit("placement_png.py: %s has no top module" % args.netlist)
    top = tops[0]
    bit_names = collections.defaultdict(list)
    for name, info in top.get("netnames", {}).items():
        for bit in info.get("bits", []):
            bit_names[bit].append(name)

    # cells per tile and unit; a renamed cell takes the unit that most of its nets name
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in top.get("cells", {}).items():
        if cell.get("type") not in ("TRELLIS_COMB", "DP16KD"):
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match is None:
            continue
        colour = colour_of(name)
        if colour is None:
            votes = collections.Counter()
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    for net in bit_names.get(bit, []):
                        net_colour = colour_of(net)
                        if net_colour is not None:
                            votes[net_colour] += 1
            colour = votes.most_common(1)[0][0] if votes else OTHER
        weight = 8 if cell["type"] == "DP16KD" else 1
        tiles[(int(match.group(1)), int(match.group(2)))][colour] += weight
        placed += 1
    if placed == 0:
        sys.exit("placement_png.py: %s has no placed logic or block RAM cell" % args.netlist)

    scale = args.scale
    width, height = WIDTH * scale, HEIGHT * scale
    pixels = [EMPTY] * (width * height)
    for (x, y), counts in tiles.items():
        colour, count = counts.most_common(1)[0]
        fill = min(1.0, sum(counts.values()) / 8.0)
        shade = tuple(int(255 - (255 - c) * (0.35 + 0.65 * fill)) for c in colour)
        for dy in range(scale - 1):
            row = (y * scale + dy) * width + x * scale
            pixels[row:row + scale - 1] = [shade] * (scale - 1)

    # region outlines
    for x0, y0, x1, y1 in floorplan.REGIONS.values():
        left, right = x0 * scale, (x1 + 1) * scale - 1
        upper, lower = y0 * scale, (y1 + 1) * scale - 1
        for x in range(left, right + 1):
            pixels[upper * width + x] = OUTLINE
            pixels[lower * width + x] = OUTLINE
        for y in range(upper, lower + 1):
            pixels[y * width + left] = OUTLINE
            pixels[y * width + right] = OUTLINE

    write_png(args.png, pixels, width, height)
    print("placement_png.py: %d cells drawn, %s (%d bytes)" % (placed, args.png, os.path.getsize(args.png)))


if __name__ == "__main__":
    main()
