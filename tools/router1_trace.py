#!/usr/bin/env python3
"""Which nets router1 keeps routing, and where it rips up, from its --debug-router log.

The log is large, so it is best kept to the lines read here while nextpnr runs:

    nextpnr-ecp5 ... --debug-router 2>&1 | grep -E '^(-- [0-9]+ --|Routing arc|  total number|    ripup|Info: +[0-9]+ [|])'

For every arc that router1 routes it reads the net, the explored wire count and the wires it
rips up. Prints, over the whole log or from a given arc count on, the nets and units whose arcs
are routed most often (an arc routed again was ripped up by another), the nets whose arcs
explore the most wires, and the regions of the die where wires are ripped up.
"""
import argparse
import collections
import importlib.util
import os
import re
import sys

REGION = 16
ITERATION = re.compile(r"^-- (\d+) --")
ARC = re.compile(r"^Routing arc (\d+) on net (.*) \((\d+) arcs total\):")
VISITED = re.compile(r"^  total number of visited nodes: (\d+)")
RIPUP = re.compile(r"^    ripup (wire|pip) X(\d+)/Y(\d+)/(\S+)")
PROGRESS = re.compile(r"^Info: +(\d+) \| +(\d+) +(\d+) \| +(\d+) +(\d+) \| +(\d+)\| +([\d.]+) +([\d.]+)\|")


def load_units():
    spec = importlib.util.spec_from_file_location(
        "placement_png", os.path.join(os.path.dirname(__file__), "..", "syn", "placement_png.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [(re.compile(pattern), label) for pattern, label, _ in module.UNITS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="filtered router1 debug log")
    parser.add_argument("--from-arc", type=int, default=0, help="count only arcs routed from this one on")
    parser.add_argument("--top", type=int, default=20, help="nets to list")
    parser.add_argument("--png", help="picture of the ripups per tile to write")
    args = parser.parse_args()
    units = load_units()

    def unit_of(name):
        for pattern, label in units:
            if pattern.match(name):
                return label
        return "other"

    routes = collections.Counter()
    arcs_seen = collections.defaultdict(set)
    visits = collections.Counter()
    ripups_by = collections.Counter()
    ripup_tiles = collections.Counter()
    ripup_grid = collections.Counter()
    ripup_kinds = collections.Counter()
    fanout = {}
    progress = []
    slowest = []
    iteration = 0
    net = None
    counted = False
    try:
        handle = open(args.log, errors="replace")
    except OSError as error:
        sys.exit("router1_trace.py: cannot read %s: %s" % (args.log, error))
    with handle:
        for line in handle:
            match = ITERATION.match(line)
            if match:
                iteration = int(match.group(1))
                continue
            match = ARC.match(line)
            if match:
                net = match.group(2)
                counted = iteration >= args.from_arc
                if counted:
                    routes[net] += 1
                    arcs_seen[net].add(int(match.group(1)))
                    fanout[net] = int(match.group(3))
                continue
            match = VISITED.match(line)
            if match and net is not None and counted:
                count = int(match.group(1))
                visits[net] += count
                slowest.append((count, iteration, net))
                if len(slowest) > 4000:
                    slowest = sorted(slowest, reverse=True)[:200]
                continue
            match = RIPUP.match(line)
            if match and net is not None and counted:
                ripups_by[net] += 1
                x, y = int(match.group(2)), int(match.group(3))
                ripup_tiles[(x // REGION, y // REGION)] += 1
                ripup_grid[(x, y)] += 1
                ripup_kinds[re.sub(r"\d+$", "", match.group(4))[:3]] += 1
                continue
            match = PROGRESS.match(line)
            if match:
                progress.append((int(match.group(1)), int(match.group(6)), float(match.group(7)), float(match.group(8))))

    if not routes:
        sys.exit("router1_trace.py: no routed arc found in %s from arc %d on" % (args.log, args.from_arc))

    total_routes = sum(routes.values())
    total_visits = sum(visits.values())
    print("%s: %d arc routings from arc %d to %d, %d wires explored, %d ripups" % (
        args.log, total_routes, args.from_arc, iteration, total_visits, sum(ripups_by.values())))
    if progress:
        last = progress[-1]
        print("last progress line: %d arcs routed, %d queued, %.0f s of routing" % (last[0], last[1], last[3]))

    by_unit = collections.Counter()
    unit_visits = collections.Counter()
    unit_repeat = collections.Counter()
    for name, count in routes.items():
        unit = unit_of(name)
        by_unit[unit] += count
        unit_visits[unit] += visits[name]
        unit_repeat[unit] += count - len(arcs_seen[name])
    print("\nby unit: arc routings, of them repeats, wires explored")
    for unit, count in by_unit.most_common():
        print("  %-20s %9d %4.1f%%  repeats %9d  explored %5.1f%%" % (
            unit, count, 100.0 * count / total_routes, unit_repeat[unit], 100.0 * unit_visits[unit] / max(total_visits, 1)))

    print("\nnets routed most often: routings, distinct arcs, fanout, explored share, ripups made")
    for name, count in routes.most_common(args.top):
        print("  %8d %6d %6d %5.1f%% %7d  %s" % (count, len(arcs_seen[name]), fanout[name],
                                               100.0 * visits[name] / max(total_visits, 1), ripups_by[name], name))

    print("\nnets whose arcs explored most wires: share, routings, fanout")
    for name, count in visits.most_common(args.top):
        print("  %5.1f%% %8d %6d  %s" % (100.0 * count / max(total_visits, 1), routes[name], fanout[name], name))

    print("\nslowest single arc routings: wires explored, arc number, net")
    for count, number, name in sorted(slowest, reverse=True)[:10]:
        print("  %9d %9d  %s" % (count, number, name))

    total_ripups = sum(ripup_tiles.values())
    print("\nripped-up wires per %dx%d-tile region (x, y of the top left tile)" % (REGION, REGION))
    for (rx, ry), count in ripup_tiles.most_common(8):
        print("  x %3d y %3d  %8d  %4.1f%%" % (rx * REGION, ry * REGION, count, 100.0 * count / max(total_ripups, 1)))
    print("ripped-up wire types: " + ", ".join("%s %d" % item for item in ripup_kinds.most_common(8)))

    if args.png:
        spec = importlib.util.spec_from_file_location(
            "placement_png", os.path.join(os.path.dirname(__file__), "..", "syn", "placement_png.py"))
        placement_png = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(placement_png)
        scale = 4
        width, height = placement_png.WIDTH * scale, placement_png.HEIGHT * scale
        pixels = [(255, 255, 255)] * (width * height)
        # the 99th percentile tile is full red, so a few hot tiles do not wash out the rest
        ordered = sorted(ripup_grid.values(), reverse=True)
        full = ordered[len(ordered) // 100] if ordered else 1
        for (x, y), count in ripup_grid.items():
            if x >= placement_png.WIDTH or y >= placement_png.HEIGHT:
                continue
            level = min(1.0, count / full)
            colour = (255, int(230 * (1 - level)), int(230 * (1 - level)))
            for dy in range(scale):
                row = (y * scale + dy) * width + x * scale
                pixels[row:row + scale] = [colour] * scale
        placement_png.write_png(args.png, pixels, width, height)
        print("%s written (%d bytes)" % (args.png, os.path.getsize(args.png)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
