#!/usr/bin/env python3
"""Routing demand of a placed or routed design from nextpnr's --write JSON.

Estimates each tile's wire demand with RUDY (each net's bounding-box wire length spread evenly
over its box) and, for a routed JSON, counts the routing wires actually used per tile. Prints
the demand per region, the units and nets that make it in the busiest regions, and the longest
nets by unit, and writes a small PNG of the demand per tile.
"""
import argparse
import bisect
import collections
import importlib.util
import json
import os
import re
import sys

REGION = 16
TILE = re.compile(r"^X(\d+)/Y(\d+)/")

# Cheng's wire length factor for a net's pin count, against its half perimeter
STEINER_PINS = [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 15, 20, 25, 30, 35, 40, 45, 50]
STEINER_FACTOR = [1.0, 1.0, 1.0, 1.0828, 1.1536, 1.2206, 1.2823, 1.3385, 1.3991, 1.4493, 1.6899,
                  1.8924, 2.0743, 2.2334, 2.3826, 2.5199, 2.6498, 2.7790]


def load_module(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(os.path.dirname(__file__), "..", "syn", name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def steiner_factor(pins):
    if pins >= STEINER_PINS[-1]:
        return STEINER_FACTOR[-1] + 0.02616 * (pins - STEINER_PINS[-1])
    i = bisect.bisect_right(STEINER_PINS, pins) - 1
    if STEINER_PINS[i] == pins:
        return STEINER_FACTOR[i]
    span = STEINER_PINS[i + 1] - STEINER_PINS[i]
    return STEINER_FACTOR[i] + (STEINER_FACTOR[i + 1] - STEINER_FACTOR[i]) * (pins - STEINER_PINS[i]) / span


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr --write JSON of a placed or routed run")
    parser.add_argument("--png", help="demand picture to write")
    parser.add_argument("--grid", help="write the demand per tile as x,y,rudy,wires lines")
    parser.add_argument("--long", type=int, default=40, help="half perimeter in tiles from which a net counts as long")
    parser.add_argument("--groups", type=int, default=25, help="long net groups to list")
    parser.add_argument("--window", help="x0,y0,x1,y1: list the nets with most demand inside this box")
    args = parser.parse_args()

    placement_png = load_module("placement_png")
    units = [(re.compile(pattern), label) for pattern, label, _ in placement_png.UNITS]

    def unit_of(name):
        for pattern, label in units:
            if pattern.match(name):
                return label
        return None

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("route_demand.py: cannot read %s: %s" % (args.netlist, error))
    tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if not tops:
        sys.exit("route_demand.py: %s has no top module" % args.netlist)
    top = tops[0]

    # pins of every net bit, with the cell's tile
    driver = {}
    sinks = collections.defaultdict(list)
    cell_unit = {}
    placed = 0
    for name, cell in top["cells"].items():
        match = TILE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match is None:
            continue
        placed += 1
        tile = (int(match.group(1)), int(match.group(2)))
        cell_unit[name] = unit_of(name)
        for port, bits in cell.get("connections", {}).items():
            output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if output:
                    driver[bit] = (name, tile)
                else:
                    sinks[bit].append((name, tile))
    if placed == 0:
        sys.exit("route_demand.py: %s has no placed cell" % args.netlist)

    names = {}
    routing = {}
    for name, info in top.get("netnames", {}).items():
        attributes = info.get("attributes", {})
        if attributes.get("ECP5_IS_GLOBAL") and int(str(attributes["ECP5_IS_GLOBAL"]), 2):
            continue
        for bit in info.get("bits", []):
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name
        if "ROUTING" in attributes and len(info.get("bits", [])) == 1:
            routing[info["bits"][0]] = attributes["ROUTING"]

    # net role: the unit named by the net, else by its driver, else by most of its sinks
    def net_unit(bit, name):
        unit = unit_of(name)
        if unit is None and bit in driver:
            unit = cell_unit.get(driver[bit][0])
        if unit is None:
            votes = collections.Counter(cell_unit.get(cell) for cell, _ in sinks[bit])
            votes.pop(None, None)
            unit = votes.most_common(1)[0][0] if votes else "other"
        return unit

    rudy = collections.Counter()
    rudy_unit = collections.defaultdict(collections.Counter)
    net_demand = collections.Counter()
    net_info = {}
    long_nets = collections.Counter()
    long_length = collections.Counter()
    long_groups = collections.defaultdict(list)
    window = tuple(int(v) for v in args.window.split(",")) if args.window else None
    for bit, (cell, tile) in driver.items():
        if bit not in sinks or bit not in names:
            continue
        tiles = [tile] + [t for _, t in sinks[bit]]
        x0, x1 = min(t[0] for t in tiles), max(t[0] for t in tiles)
        y0, y1 = min(t[1] for t in tiles), max(t[1] for t in tiles)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        if width == 1 and height == 1:
            continue
        name = names[bit]
        unit = net_unit(bit, name)
        length = (width + height - 2) * steiner_factor(len(tiles))
        density = length / (width * height)
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                rudy[(x, y)] += density
                rudy_unit[(x // REGION, y // REGION)][unit] += density
        if window:
            wx0, wy0, wx1, wy1 = window
            overlap_x = max(0, min(x1, wx1) - max(x0, wx0) + 1)
            overlap_y = max(0, min(y1, wy1) - max(y0, wy0) + 1)
            if overlap_x and overlap_y:
                net_demand[name] += density * overlap_x * overlap_y
                net_info[name] = (unit, len(tiles), (x0, y0, x1, y1))
        if width + height - 2 >= args.long:
            long_nets[unit] += 1
            long_length[unit] += length
            long_groups[(unit, re.sub(r"\[\d+\]", "[]", re.sub(r"^\$\S*\$", "", name)))].append(length)

    # wires actually used, by the tile in the wire's name
    wires = collections.Counter()
    for bit, text in routing.items():
        fields = text.split(";")
        for wire in fields[0::3]:
            match = TILE.match(wire)
            if match:
                wires[(int(match.group(1)), int(match.group(2)))] += 1

    total = sum(rudy.values())
    print("%s: %d placed cells, RUDY demand %.0f wire-tiles%s" % (
        args.netlist, placed, total, ", %d routing wires used" % sum(wires.values()) if wires else ""))
    peak = max(rudy.values())
    ordered = sorted(rudy.values(), reverse=True)
    print("tile demand: peak %.1f, 99th percentile %.1f, 95th %.1f, median %.1f" % (
        peak, ordered[len(ordered) // 100], ordered[len(ordered) // 20], ordered[len(ordered) // 2]))

    regions = collections.Counter()
    region_wires = collections.Counter()
    for (x, y), value in rudy.items():
        regions[(x // REGION, y // REGION)] += value
    for (x, y), value in wires.items():
        region_wires[(x // REGION, y // REGION)] += value
    print("\ndemand per %dx%d-tile region (x, y of the top left tile), largest first, and its units" % (REGION, REGION))
    for (rx, ry), value in regions.most_common(8):
        shares = rudy_unit[(rx, ry)]
        top_units = ", ".join("%s %.0f%%" % (u, 100.0 * v / value) for u, v in shares.most_common(4))
        used = "  wires %6d" % region_wires[(rx, ry)] if wires else ""
        print("  x %3d y %3d  %7.0f%s  (%s)" % (rx * REGION, ry * REGION, value, used, top_units))

    print("\nlong nets (half perimeter of %d tiles or more) by unit: count, estimated wire length" % args.long)
    for unit, count in long_nets.most_common():
        print("  %-20s %6d %9.0f" % (unit, count, long_length[unit]))

    print("\nlongest net groups (bit indices folded): unit, nets, mean length, name")
    groups = sorted(long_groups.items(), key=lambda item: -sum(item[1]))
    for (unit, name), lengths in groups[:args.groups]:
        print("  %-20s %5d %6.0f  %s" % (unit, len(lengths), sum(lengths) / len(lengths), name))

    if window:
        print("\nnets with most demand inside x %d-%d y %d-%d" % (window[0], window[2], window[1], window[3]))
        by_unit = collections.Counter()
        for name, value in net_demand.items():
            by_unit[net_info[name][0]] += value
        share_total = sum(by_unit.values())
        for unit, value in by_unit.most_common():
            print("  %-20s %7.0f  %4.1f%%" % (unit, value, 100.0 * value / share_total))
        for name, value in net_demand.most_common(30):
            unit, pins, box = net_info[name]
            print("  %7.1f  %-20s pins %4d  box x %d-%d y %d-%d  %s" % (value, unit, pins, box[0], box[2], box[1], box[3], name))

    if args.grid:
        with open(args.grid, "w") as handle:
            for (x, y) in sorted(set(rudy) | set(wires)):
                handle.write("%d,%d,%.2f,%d\n" % (x, y, rudy.get((x, y), 0.0), wires.get((x, y), 0)))

    if args.png:
        scale = 4
        width, height = placement_png.WIDTH * scale, placement_png.HEIGHT * scale
        pixels = [(255, 255, 255)] * (width * height)
        # the 99th percentile is full colour, so one hot tile does not wash out the rest
        full = ordered[len(ordered) // 100]
        for (x, y), value in rudy.items():
            if x >= placement_png.WIDTH or y >= placement_png.HEIGHT:
                continue
            level = min(1.0, value / full)
            colour = (255, int(255 * (1 - level)), int(255 * (1 - level))) if level > 0.5 else \
                (int(255 * 2 * level), int(255 * 2 * level), 255)
            for dy in range(scale):
                row = (y * scale + dy) * width + x * scale
                pixels[row:row + scale] = [colour] * scale
        placement_png.write_png(args.png, pixels, width, height)
        print("\n%s written (%d bytes)" % (args.png, os.path.getsize(args.png)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
