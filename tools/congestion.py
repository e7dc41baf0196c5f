#!/usr/bin/env python3
"""Where router2's overuse is: its heatmaps of one iteration against the placed design.

Reads the --router2-heatmap files of an iteration (wires by overuse per tile, per net and per
wire type) and, when given, a placed or routed JSON of the same placement. Prints overuse per
region of the die, the units whose nets use overused wires, the overused wire types, logic
cell density per region, and where the distributed RAM of each unit sits. Writes a small PNG
of the overuse per tile.
"""
import argparse
import collections
import importlib.util
import json
import os
import re
import sys

REGION = 16


def load_module(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(os.path.dirname(__file__), "..", "syn", name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def unit_of(name, units):
    for pattern, label, _ in units:
        if re.match(pattern, name):
            return label
    return "other"


def read_csv_rows(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n").rstrip(",").split(",") for line in handle if line.strip()]
    except OSError as error:
        sys.exit("congestion.py: cannot read %s: %s" % (path, error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="the --router2-heatmap prefix")
    parser.add_argument("--iteration", type=int, help="router2 iteration, the last one written by default")
    parser.add_argument("--placed", help="nextpnr --write JSON of the same placement")
    parser.add_argument("--png", help="overuse picture to write")
    args = parser.parse_args()

    placement_png = load_module("placement_png")
    units = placement_png.UNITS

    iteration = args.iteration
    if iteration is None:
        folder, base = os.path.split(args.prefix)
        found = [int(m.group(1)) for f in os.listdir(folder or ".")
                 for m in [re.match(re.escape(base) + r"_congestion_by_coordinate_(\d+)\.csv$", f)] if m]
        if not found:
            sys.exit("congestion.py: no heatmap under %s" % args.prefix)
        iteration = max(found)

    # overuse per tile, rows by x
    rows = read_csv_rows("%s_congestion_by_coordinate_%d.csv" % (args.prefix, iteration))
    grid = {}
    for x, row in enumerate(rows):
        for y, value in enumerate(row):
            if value.strip() and int(value):
                grid[(x, y)] = int(value)
    total = sum(grid.values())
    print("iteration %d: %d overused wire uses in %d tiles" % (iteration, total, len(grid)))
    if total == 0:
        print("no overuse")

    regions = collections.Counter()
    for (x, y), value in grid.items():
        regions[(x // REGION, y // REGION)] += value
    print("\noveruse per %dx%d-tile region (x, y of the top left tile), largest first" % (REGION, REGION))
    for (rx, ry), value in regions.most_common(8):
        print("  x %3d-%3d y %3d-%3d  %6d  %4.1f%%" % (rx * REGION, rx * REGION + REGION - 1, ry * REGION,
                                                      ry * REGION + REGION - 1, value, 100.0 * value / max(total, 1)))

    # wire types
    rows = read_csv_rows("%s_congestion_by_wiretype_%d.csv" % (args.prefix, iteration))
    header = rows[0]
    over = collections.Counter()
    for row in rows[1:]:
        for column, value in zip(header[1:], row[1:]):
            match = re.match(r"bound=(\d+)", column)
            if match and int(match.group(1)) >= 2 and value.strip():
                over[row[0]] += int(value) * (int(match.group(1)) - 1)
    print("\noverused wires by type")
    for kind, value in over.most_common(8):
        print("  %-22s %6d" % (kind, value))

    # nets
    rows = read_csv_rows("%s_congestion_by_net_%d.csv" % (args.prefix, iteration))
    by_unit = collections.Counter()
    nets_by_unit = collections.Counter()
    for row in rows:
        if len(row) < 2 or not row[-1].strip().isdigit():
            continue
        unit = unit_of(",".join(row[:-1]), units)
        by_unit[unit] += int(row[-1])
        nets_by_unit[unit] += 1
    net_total = sum(by_unit.values())
    print("\ncongestion by the unit that names the net (nets, congestion score, share)")
    for unit, value in by_unit.most_common():
        print("  %-20s %6d %8d  %4.1f%%" % (unit, nets_by_unit[unit], value, 100.0 * value / max(net_total, 1)))

    if args.placed:
        try:
            with open(args.placed) as handle:
                netlist = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit("congestion.py: cannot read %s: %s" % (args.placed, error))
        tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
        if not tops:
            sys.exit("congestion.py: %s has no top module" % args.placed)
        logic = collections.Counter()
        dpram = collections.Counter()
        dpram_region = collections.defaultdict(collections.Counter)
        dpram_in_hot = collections.Counter()
        hot = {region for region, _ in regions.most_common(4)}
        for name, cell in tops[0].get("cells", {}).items():
            match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match is None:
                continue
            region = (int(match.group(1)) // REGION, int(match.group(2)) // REGION)
            if cell.get("type") == "TRELLIS_COMB":
                logic[region] += 1
                if cell.get("parameters", {}).get("MODE") == "DPRAM":
                    unit = unit_of(name, units)
                    dpram[unit] += 1
                    dpram_region[unit][region] += 1
                    if region in hot:
                        dpram_in_hot[unit] += 1
        # a 16x16 region has 256 tiles of 8 logic cells, fewer where block RAM or I/O sit
        print("\nlogic cells (LUT, carry and RAM halves) per region, the busiest first, and the overuse there")
        for region, count in logic.most_common(8):
            print("  x %3d y %3d  %5d cells  %4.0f%% of 2,048 sites  overuse %5d" % (
                region[0] * REGION, region[1] * REGION, count, 100.0 * count / 2048, regions.get(region, 0)))
        print("\ndistributed RAM cells (DPRAM halves, four per TRELLIS_DPR16X4) by unit, and how many sit in the"
              " four most overused regions")
        for unit, count in dpram.most_common():
            spread = ", ".join("x%d y%d: %d" % (r[0] * REGION, r[1] * REGION, n) for r, n in dpram_region[unit].most_common(3))
            print("  %-20s %5d  in hot regions %5d  (%s)" % (unit, count, dpram_in_hot[unit], spread))
        all_dpram = sum(dpram.values())
        print("  total %d, %d in the four most overused regions" % (all_dpram, sum(dpram_in_hot.values())))

    if args.png:
        scale = 4
        width, height = placement_png.WIDTH * scale, placement_png.HEIGHT * scale
        pixels = [(255, 255, 255)] * (width * height)
        peak = max(grid.values()) if grid else 1
        for (x, y), value in grid.items():
            if x >= placement_png.WIDTH or y >= placement_png.HEIGHT:
                continue
            level = min(1.0, value / peak)
            colour = (255, int(230 * (1 - level)), int(230 * (1 - level)))
            for dy in range(scale):
                row = (y * scale + dy) * width + x * scale
                pixels[row:row + scale] = [colour] * scale
        placement_png.write_png(args.png, pixels, width, height)
        print("\n%s written (%d bytes)" % (args.png, os.path.getsize(args.png)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
