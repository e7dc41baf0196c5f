#!/usr/bin/env python3
"""Table of the out-of-context runs of every unit: routed Fmax of each clock on each seed.

Reads build/ooc/<unit>/seed_<n>/pnr.log as syn/ooc/ooc.sh leaves them. Fails when a unit or a
seed has no log, a log has no routed figure for a clock, or a clock misses on more than one
seed of four.
"""
import argparse
import os
import re
import sys

UNITS = ["tm_mac", "tm_classifier", "tm_packer", "tm_desc", "tm_reasm", "tm_egress_sched",
         "tm_sdram_ctrl", "tm_host", "tm_trace"]
FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
LUTS = re.compile(r"Total LUT4s: +(\d+)/")
BRAM = re.compile(r"DP16KD: +(\d+)/")


def routed_figures(path):
    lines = open(path).read().splitlines()
    # the last block of Fmax lines is the routed one
    blocks, block = [], []
    for line in lines:
        match = FMAX.search(line)
        if match:
            block.append(match.groups())
        elif block:
            blocks.append(block)
            block = []
    if block:
        blocks.append(block)
    if len(blocks) < 2:
        return None, None, None
    luts = LUTS.findall("\n".join(lines))
    brams = BRAM.findall("\n".join(lines))
    return blocks[-1], luts[-1] if luts else "?", brams[-1] if brams else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/ooc")
    parser.add_argument("--seeds", default="1 2 3 4")
    args = parser.parse_args()
    seeds = args.seeds.split()

    failures = []
    print("| Unit | Clock | Target (MHz) | " + " | ".join("Seed %s" % s for s in seeds)
          + " | Met | LUT4 | DP16KD |")
    print("|---|---|---|" + "---|" * len(seeds) + "---|---|---|")
    for unit in UNITS:
        per_clock = {}
        luts = brams = "?"
        for seed in seeds:
            path = os.path.join(args.build, unit, "seed_" + seed, "pnr.log")
            if not os.path.exists(path):
                failures.append("%s seed %s: no log %s" % (unit, seed, path))
                continue
            figures, luts, brams = routed_figures(path)
            if figures is None:
                failures.append("%s seed %s: no routed figures in %s" % (unit, seed, path))
                continue
            for clock, fmax, result, target in figures:
                per_clock.setdefault(clock, {})[seed] = (float(fmax), float(target))
        for clock, results in sorted(per_clock.items()):
            target = max(t for _, t in results.values())
            met = sum(1 for f, t in results.values() if f >= t)
            cells = ["%.1f" % results[s][0] if s in results else "-" for s in seeds]
            print("| %s | %s | %.0f | %s | %d of %d | %s | %s |" % (
                unit, clock.replace("$glbnet$", ""), target, " | ".join(cells), met, len(seeds),
                luts, brams))
            if met < len(seeds) - 1 or len(results) < len(seeds):
                failures.append("%s %s: met on %d of %d seeds" % (unit, clock, met, len(seeds)))
    for failure in failures:
        print("table.py: " + failure, file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
